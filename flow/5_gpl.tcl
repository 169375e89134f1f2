# ----------------------------------------------------------------------
# 5_gpl.tcl     global placement and scan stitching
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 4_pdn
read_flow_constraints
set_corner_rc
set_repair_dont_use
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The placer put round-unit logic into the east end of key band A (about
# 300 cells at x 670 to 730 um in run r11a), whose horizontal tracks the
# band's own macro connections need: 36 gcells overflowed there and the
# detailed route left 20 shorts over the key macro's edge. A soft blockage
# over the mouth end of each key band keeps the global placer out, while
# legalization and repair may still put cells there.
proc key_bands {} {
    set columns [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
                                              [[$inst getMaster] getName]]
    }
    set bands {}
    dict for {x macros} $columns {
        set macros [lsort -integer -index 0 $macros]
        foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
            lassign $lower y0 y1 x0 x1 master
            if {[lindex $upper 0] - $y1 < [um 20]} continue
            if {$master ne $::env(KEY_MACRO) || [lindex $upper 4] ne $::env(KEY_MACRO)} continue
            lappend bands [list $x0 $y1 $x1 [lindex $upper 0]]
        }
    }
    return $bands
}

set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach band [key_bands] {
    lassign $band x0 y0 x1 y1
    if {$x1 < $middle} {
        set x0 [expr {$x1 - [um $::env(KEY_BAND_MOUTH_BLOCK)]}]
    } else {
        set x1 [expr {$x0 + [um $::env(KEY_BAND_MOUTH_BLOCK)]}]
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    puts [format "soft blockage: x %.1f to %.1f um, y %.1f to %.1f um" \
              [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A flop's domain is the clock port behind its clock pin, traced back
# through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni $::env(SCAN_CLOCKS)} { error "scan: [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
}

# Flops are ordered along vertical strips, up one strip and down the next,
# and each chain takes a run of that path.
proc snake {flops} {
    set strip [expr {round($::env(SCAN_STRIP) * $::dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A flop whose reset pin is tied off holds an unknown value after reset.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# A chain ends on a flop with a reset, so scan_out is known after reset
# in mission mode, and never on a synchronizer's first stage.
proc fit_end {inst} {
    return [expr {[has_reset $inst] && ![string match $::env(SYNC_FIRST) [$inst getName]]}]
}

proc settle_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {[fit_end [lindex $chain $index]]} break
    }
    if {$index < 0} { error "scan: no flop with a reset in a chain" }
    set end [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $end]]
}

set register_chains 1
set core_chains [expr {$::env(SCAN_CHAINS) - $register_chains}]
set chains [list [settle_end [snake [dict get $domains reg_clk]]]]
set core_path [snake [dict get $domains clk]]
set core_count [llength $core_path]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $core_count / $core_chains}]
    set last  [expr {($index + 1) * $core_count / $core_chains - 1}]
    lappend chains [settle_end [lrange $core_path $first $last]]
}

# Bus ports keep their bit names; older netlists escaped them.
proc find_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    return $bterm
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [find_port $name]
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block $name] }
    return [$bterm getNet]
}

# scan_out leaves its tie cell and joins the last flop's output
proc drive_port {name net} {
    set bterm [find_port $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || $old eq $net || [llength [$old getBTerms]]} return
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $old
}

set report [open $reports/5_gpl_scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "last flop"]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set previous [port_net [format {scan_in[%d]} $index]]
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    drive_port [format {scan_out[%d]} $index] $previous
    set clock [clock_port [[lindex $chain 0] findITerm CLK]]
    puts $report [format "%-6d %-8s %7d  %s" $index $clock [llength $chain] [[lindex $chain end] getName]]
}
close $report
puts [exec cat $reports/5_gpl_scan_chains.txt]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $flow_dir/5_gpl.odb
