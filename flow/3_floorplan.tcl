# ----------------------------------------------------------------------
# 3_floorplan.tcl     outline, macro columns, keep-out and pins
# ----------------------------------------------------------------------

source flow/common.tcl
read_checkpoint 2_scan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization counts cells and macros against the core outside the
# keep-out. With die height H, width aH, margin m, keep-out width w and
# height s*a*H*H/w, the free core area is quadratic in H.
set ratio    $::env(ASPECT_RATIO)
set share    $::env(KEEPOUT_SHARE)
set margin   $::env(CORE_MARGIN)
set ko_width $::env(KEEPOUT_WIDTH)
set needed   [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]

set quad_a [expr {$ratio * (1.0 - $share * ($ko_width - $margin) / $ko_width)}]
set quad_b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set quad_c [expr {4.0 * $margin * $margin + $margin * ($ko_width - $margin) - $needed}]
set height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]

# core on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(SITE)] ne "NULL"} { set site [$lib findSite $::env(SITE)] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x    [expr {ceil($margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($margin / $row_height) * $row_height}]
set core_width  [expr {round(($ratio * $height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2 * $margin_y) / $row_height) * $row_height}]

# a frozen outline replaces the derived one
if {[llength $::env(DIE_SIZE)] == 2} {
    lassign $::env(DIE_SIZE) frozen_width frozen_height
    set core_width  [expr {round(($frozen_width - 2 * $margin_x) / $site_width) * $site_width}]
    set core_height [expr {round(($frozen_height - 2 * $margin_y) / $row_height) * $row_height}]
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$die_width - $margin_x}]
set core_top    [expr {$die_height - $margin_y}]

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

foreach layer $::env(SIGNAL_LAYERS) {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
# grid layers keep the technology pitch
foreach layer {TopMetal1 TopMetal2} {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
    make_tracks $layer -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# The fuse bank sits in the north-east corner. Its bottom edge falls on a
# row boundary so the rows below stay whole.
set ko_height [expr {$share * $die_width * $die_height / $ko_width}]
set ko_left   [expr {$core_left + round(($die_width - $ko_width - $core_left) / $site_width) * $site_width}]
set ko_bottom [expr {$core_bottom + round(($die_height - $ko_height - $core_bottom) / $row_height) * $row_height}]
set ko_box    [list $ko_left $ko_bottom $die_width $die_height]
set ko_area   [expr {($die_width - $ko_left) * ($die_height - $ko_bottom)}]

odb::dbBlockage_create $block {*}[lmap v $ko_box {um $v}]
foreach layer $::env(KEEPOUT_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap v $ko_box {um $v}]
}

# ----------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------

# Pins sit on the bottom edge in R0. Each pair is stacked as MX below R0 so
# both pin edges face the band between them.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: macro pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

set band_rows [expr {int(ceil($::env(MACRO_BAND) / $row_height))}]
set band      [expr {$band_rows * $row_height}]

# place one column of pairs from the core's south edge; returns the bands
proc place_column {patterns x} {
    upvar band band core_bottom core_bottom row_height row_height dbu dbu
    set y $core_bottom
    set bands {}
    foreach {south north} $patterns {
        set lower [find_macro $south]
        set upper [find_macro $north]
        set lower_height [expr {double([[$lower getMaster] getHeight]) / $dbu}]
        set upper_height [expr {double([[$upper getMaster] getHeight]) / $dbu}]
        place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX
        set band_bottom [snap_up [expr {$y + $lower_height}] $core_bottom $row_height]
        set band_top    [expr {$band_bottom + $band}]
        place_macro -macro_name [$upper getName] -location [list $x $band_top] -orientation R0
        lappend bands [list $band_bottom $band_top]
        set y [snap_up [expr {$band_top + $upper_height}] $core_bottom $row_height]
    }
    return [list $bands $y]
}

lassign [place_column $::env(WEST_COLUMN) $core_left] west_bands west_top

set east_macro   [find_macro [lindex $::env(EAST_COLUMN) 0]]
set column_width [expr {double([[$east_macro getMaster] getWidth]) / $dbu}]
# place_macro moves a macro by up to a track to put its pins on tracks,
# so the east column starts two tracks short of the core edge.
set east_x       [expr {$core_right - $column_width - 2 * $::env(TRACK_PITCH_X)}]
lassign [place_column $::env(EAST_COLUMN) $east_x] east_bands east_top

if {$east_top > $ko_bottom - $::env(MACRO_HALO)} {
    error "floorplan: east column reaches [format %.1f $east_top] um, keep-out starts at [format %.1f $ko_bottom] um"
}
if {$east_x < $ko_left} {
    error "floorplan: east column starts west of the keep-out"
}

# halos keep cells off the macro edges and pins
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [um $halo], [um $core_left])}] [expr {max([$box yMin] - [um $halo], [um $core_bottom])}] \
        [expr {min([$box xMax] + [um $halo], [um $core_right])}] [expr {min([$box yMax] + [um $halo], [um $core_top])}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# cut_rows leaves the keep-out's rows, so they are trimmed to its west edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um $ko_bottom] || [$box xMax] <= [um $ko_left]} continue
    set sites [expr {([um $ko_left] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] row_x row_y
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# ----------------------------------------------------------------------
# Engine clearance
# ----------------------------------------------------------------------

# The round units' XOR logic congests Metal2 to Metal4, and the macro
# columns block those layers, so no cell may sit within the clearance of
# a column's inner edge. Placement regions would serve better, but the
# global placer counts every fixed macro inside a region and diverges.
set clearance $::env(ENGINE_CLEARANCE)
set west_inner [expr {$core_left + $column_width + $halo}]
set east_inner [expr {$east_x - $halo}]
set clearances [list \
    [list $west_inner $core_bottom [expr {$west_inner + $clearance}] $west_top] \
    [list [expr {$east_inner - $clearance}] $core_bottom $east_inner $east_top]]
foreach box $clearances {
    odb::dbBlockage_create $block {*}[lmap v $box {um $v}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [string map {\\ {}} [$bterm getName]]
            if {[string match $pattern $name]} { lappend matched $name }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

# North edge, west of the keep-out: register port, then clocks and
# resets, then the fuse bus beside the keep-out.
set north  [expr {$ko_left - $core_left}]
set middle [expr {$die_width / 2}]
proc north_span {from to} {
    upvar core_left core_left north north
    return [span [expr {$core_left + $from * $north}] [expr {$core_left + $to * $north}]]
}

set groups [dict create]
dict set groups upstream    [list left   [span {*}[lindex $west_bands 0]] [ports up_*]]
dict set groups downstream0 [list right  [span {*}[lindex $east_bands 0]] [ports dn0_*]]
dict set groups downstream1 [list right  [span {*}[lindex $east_bands 1]] [ports dn1_*]]
dict set groups register    [list top    [north_span 0.05 0.55] [ports reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*]]
dict set groups clocks      [list top    [north_span 0.60 0.70] [ports reg_clk reg_rst_n clk rst_n]]
dict set groups fuse        [list top    [north_span 0.78 0.98] [ports fuse_*]]
dict set groups test        [list bottom [span [expr {$middle - 200}] [expr {$middle + 200}]] \
                                 [ports test_mode scan_en bist_en bist_done bist_fail scan_in* scan_out*]]

set placed {}
dict for {group spec} $groups {
    lassign $spec edge range names
    if {![llength $names]} { error "floorplan: pin group $group is empty" }
    set_io_pin_constraint -pin_names $names -region $edge:$range -group -order
    lappend placed {*}$names
}
set loose {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $placed} { lappend loose $name }
}
if {[llength $loose]} { error "floorplan: ports without an edge: $loose" }

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set free_core [expr {$core_width * $core_height - ($core_right - $ko_left) * ($core_top - $ko_bottom)}]
set report [open $reports/3_floorplan.txt w]
foreach {label value} [list \
    "cell area um2"         [format %.0f $cell_area] \
    "macro area um2"        [format %.0f $macro_area] \
    "die um"                [format "%.2f x %.2f" $die_width $die_height] \
    "core um"               [format "%.2f x %.2f" $core_width $core_height] \
    "aspect ratio"          [format %.3f [expr {$die_width / $die_height}]] \
    "keep-out um"           [format "%.2f x %.2f" [expr {$die_width - $ko_left}] [expr {$die_height - $ko_bottom}]] \
    "keep-out share"        [format %.3f [expr {$ko_area / ($die_width * $die_height)}]] \
    "utilization"           [format %.3f [expr {($cell_area + $macro_area) / $free_core}]] \
    "band um"               [format %.2f $band] \
    "west column top um"    [format %.2f $west_top] \
    "east column top um"    [format %.2f $east_top] \
    "engine clearance um"   $clearance] {
    puts $report [format "%-24s %s" $label $value]
}
close $report
puts [exec cat $reports/3_floorplan.txt]

# later checks hold the outline to the cell area it was sized for
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

write_db $flow_dir/3_floorplan.odb
