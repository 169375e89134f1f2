# ----------------------------------------------------------------------
# 4_pdn.tcl     power grid and supply taps
# ----------------------------------------------------------------------

source flow/common.tcl
read_checkpoint 3_floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# TopMetal1 straps drop via stacks to the rails. Their pitch keeps the
# stacks off at least 85% of the Metal2 to Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) -pitch $::env(GRID_TM1_PITCH) \
    -offset [expr {$::env(GRID_TM1_PITCH) / 4}]
add_pdn_stripe  -grid core -layer TopMetal2 -width $::env(GRID_TM2_WIDTH) -pitch $::env(GRID_TM2_PITCH) \
    -offset [expr {$::env(GRID_TM2_PITCH) / 4 - $::env(GRID_TM2_WIDTH) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros' supply pins run upright on Metal4, so Metal5 stripes cross
# them and carry the supply up to TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -orient {R0 MX} -halo 2 -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $::env(GRID_M5_WIDTH) -pitch $::env(GRID_M5_PITCH) \
    -offset [expr {$::env(GRID_M5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------

# Five TopMetal2 taps a rail: three on the south edge and two on the north
# edge west of the keep-out. Each tap is a stub from its rail's edge strap
# out to the die edge, covered by the pin. At each place the rail of the
# outermost strap keeps the nominal x, and the other rail's tap sits east
# of it, its stub passing through a gap cut in the outer strap. A chip
# wire thus reaches every tap from the die edge without crossing the other
# rail.
set top_metal2 [$tech findLayer TopMetal2]
set die        [$block getDieArea]
set ko_left    [$die xMax]
foreach obstruction [keepout_obstructions] {
    set ko_left [expr {min($ko_left, [[$obstruction getBBox] xMin])}]
}
# centres on twice the manufacturing grid, so both pin edges are on it
set grid       [expr {2 * [$tech getManufacturingGrid]}]
set south_taps [lmap share {0.17 0.50 0.83} {expr {round([$die xMax] * $share / $grid) * $grid}}]
set north_taps [lmap share {0.25 0.75} {expr {round($ko_left * $share / $grid) * $grid}}]
set tap_width  [um $::env(GRID_TAP_LENGTH)]
set half       [expr {$tap_width / 2}]
# The stubs are wider than 5 um, so they keep the kit's wide-line space
# (TM2.bR, 5 um) from the cut strap ends, although the ends run beside
# them for less than the rule's 50 um and the plain space (TM2.b) is 2 um.
set tap_space  [um 5.0]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the net's TopMetal2 strap nearest the edge that spans x0 to x1
proc edge_strap {net layer edge x0 x1} {
    set found NULL
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
            if {$found eq "NULL"
                || ($edge eq "south" && [$box yMin] < [$found yMin])
                || ($edge eq "north" && [$box yMax] > [$found yMax])} {
                set found $box
            }
        }
    }
    if {$found eq "NULL"} {
        error "pdn: no [$net getName] TopMetal2 strap on the $edge edge spans x [microns $x0] to [microns $x1]"
    }
    return $found
}

proc via_top_layer {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [$via getTopLayer]
}

# Splits the strap into two boxes around the gap, and removes the vias
# whose TopMetal2 pad would stand in the gap.
proc cut_strap {strap low high} {
    set swire [$strap getSWire]
    set layer [$strap getTechLayer]
    set type  [$strap getWireShapeType]
    set x0 [$strap xMin]; set y0 [$strap yMin]; set x1 [$strap xMax]; set y1 [$strap yMax]
    if {$low <= $x0 || $high >= $x1} {
        error "pdn: gap [microns $low] to [microns $high] is not inside its strap"
    }
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $swire $layer $x0 $y0 $low $y1 $type
    odb::dbSBox_create $swire $layer $high $y0 $x1 $y1 $type
    set removed 0
    foreach box [$swire getWires] {
        if {![$box isVia] || [via_top_layer $box] ne $layer} continue
        if {[$box xMax] <= $low || [$box xMin] >= $high || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        odb::dbSBox_destroy $box
        incr removed
    }
    return $removed
}

# stub and pin from the strap to the die edge; returns the feed point
proc add_tap {block layer name edge x width strap} {
    set die  [$block getDieArea]
    set net  [$block findNet $name]
    set x0   [expr {$x - $width / 2}]
    set x1   [expr {$x + $width / 2}]
    set y0   [expr {$edge eq "south" ? [$die yMin] : [$strap yMin]}]
    set y1   [expr {$edge eq "south" ? [$strap yMax] : [$die yMax]}]
    odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x0 $y0 $x1 $y1 STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    set feed_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
    puts [format "tap  %-3s %-5s pin x %8.2f to %8.2f, y %8.2f to %8.2f, feed point %8.2f %8.2f" $name $edge \
        [microns $x0] [microns $x1] [microns $y0] [microns $y1] [microns $x] [microns $feed_y]]
    return [list $x $feed_y]
}

# x ranges of a net's TopMetal1 straps
proc top_metal1_straps {net} {
    set layer  [[ord::get_db_tech] findLayer TopMetal1]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend straps [list [$box xMin] [$box xMax]] }
        }
    }
    return [lsort -integer -index 0 $straps]
}

# The inner rail's tap sits over one of its own TopMetal1 straps east of
# the outer tap, where the gap that it needs in the outer strap holds no
# TopMetal1 strap of the outer rail. The outer strap then keeps all its
# TopVia2 arrays and is fed on both sides of its tap. In run r11a the gaps
# stood right beside the VDD taps and took three VDD TopVia2 arrays, and
# the VDD drop rose from 1.21% to 1.69%.
proc inner_tap_x {block inner outer start half space} {
    set margin [um 3.0]
    foreach strap [top_metal1_straps [$block findNet $inner]] {
        set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
        set low    [expr {$centre - $half - $space}]
        set high   [expr {$centre + $half + $space}]
        if {$low < $start} continue
        set clear 1
        foreach other [top_metal1_straps [$block findNet $outer]] {
            if {[lindex $other 1] + $margin > $low && [lindex $other 0] - $margin < $high} { set clear 0 }
        }
        if {$clear} { return $centre }
    }
    error "pdn: no place for a $inner tap east of x [microns $start]"
}

foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create [$block findNet $name] $name] }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set feeds($name) {}
}

foreach {edge places} [list south $south_taps north $north_taps] {
    foreach x $places {
        set vdd  [edge_strap [$block findNet VDD] $top_metal2 $edge [expr {$x - $half}] [expr {$x + $half}]]
        set vss  [edge_strap [$block findNet VSS] $top_metal2 $edge [expr {$x - $half}] [expr {$x + $half}]]
        if {$edge eq "south" ? [$vdd yMin] < [$vss yMin] : [$vdd yMax] > [$vss yMax]} {
            lassign [list VDD VSS $vdd] outer inner outer_strap
        } else {
            lassign [list VSS VDD $vss] outer inner outer_strap
        }

        set inner_x     [inner_tap_x $block $inner $outer [expr {$x + $half}] $half $tap_space]
        set inner_strap [edge_strap [$block findNet $inner] $top_metal2 $edge \
                             [expr {$inner_x - $half}] [expr {$inner_x + $half}]]
        lappend feeds($inner) [add_tap $block $top_metal2 $inner $edge $inner_x $tap_width $inner_strap]

        set low     [expr {$inner_x - $half - $tap_space}]
        set high    [expr {$inner_x + $half + $tap_space}]
        set removed [cut_strap $outer_strap $low $high]
        puts [format "gap  %-3s %-5s x %8.2f to %8.2f, %d TopVia2 array(s) removed" $outer $edge \
            [microns $low] [microns $high] $removed]
        set outer_strap [edge_strap [$block findNet $outer] $top_metal2 $edge [expr {$x - $half}] [expr {$x + $half}]]
        lappend feeds($outer) [add_tap $block $top_metal2 $outer $edge $x $tap_width $outer_strap]
    }
}

# Feed points for the sign-off configuration's power sources, on each tap
# where it joins its strap
set sources [open $reports/4_pdn_sources.toml w]
foreach name {VDD VSS} {
    set points [lmap feed $feeds($name) {
        format {["TopMetal2", %.2f, %.2f]} [microns [lindex $feed 0]] [microns [lindex $feed 1]]
    }]
    puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $sources
puts [exec cat $reports/4_pdn_sources.toml]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Signal wires stay off the layers that the macros fill (common.tcl).
obstruct_macro_routing

write_db $flow_dir/4_pdn.odb
