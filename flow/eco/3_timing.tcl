# ----------------------------------------------------------------------
# 3_timing.tcl     setup, SRAM-input and clock-pin margins by sizing
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/eco/eco.tcl
read_checkpoint 2_antenna
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_repair_dont_use

set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/2_antenna_$corner.spef
}

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

# SRAM data, address and control inputs stay under ECO_MACRO_SLEW and
# register clock pins under ECO_CLOCK_PIN_SLEW at the slow corner. A pin
# over its margin counts as a miss and its driver is sized up. Release
# 1.2 reached 0.5673 ns on a FIFO input against the limit of 0.5952, and
# 143.6 ps at the typical corner on a key-band clock pin.
set margin_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {$pin ni {A_CLK A_BIST_CLK}} { lappend margin_pins [list $iterm $::env(ECO_MACRO_SLEW)] }
        } elseif {$pin eq "CLK" && [string match sg13g2_sdf* [$master getName]]} {
            lappend margin_pins [list $iterm $::env(ECO_CLOCK_PIN_SLEW)]
        }
    }
}

proc margin_misses {} {
    set found {}
    foreach entry $::margin_pins {
        lassign $entry iterm bound
        set slew [get_property [iterm_pin $iterm] slew_max]
        if {$slew > $bound} { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return $found
}

proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The driver of each net that misses a slew, capacitance or margin bound
# takes the next stronger cell of its family (sg13g2_buf_4 to _8, and so
# on). A macro output cannot be sized and is reported.
proc size_drivers {extra} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set names $extra
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+.*VIOLATED} $line match name]} { lappend names $name }
    }
    set sized 0
    set done {}
    foreach name $names {
        set slash [string last / $name]
        set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { error "size_drivers: no pin $name" }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst getName] in $done} continue
        lappend done [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            puts "size_drivers: $name is driven by macro pin [$inst getName]/[[$driver getMTerm] getName]"
            continue
        }
        if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] match family drive]} continue
        foreach stronger {2 4 8 16} {
            if {$stronger <= $drive} continue
            if {[$db findMaster ${family}_$stronger] eq "NULL"} continue
            replace_cell [$inst getName] ${family}_$stronger
            incr sized
            break
        }
    }
    puts "size_drivers: $sized drivers sized up"
}

stage_report 3_timing_initial

# ----------------------------------------------------------------------
# Sizing rounds
# ----------------------------------------------------------------------

# Only sizing: buffers added on routed nets would be estimated as
# wire-load nets (EST-0027). A resized cell stays locked at its origin
# where the wider cell fits beside its neighbours; otherwise the placer
# moves it to the nearest free sites.
set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
set routed 0
for {set round 0} {$round < $::env(TIMING_ROUNDS)} {incr round} {
    set margins [margin_misses]
    set misses [expr {[electrical_count] + [llength $margins]}]
    set setup  [sta::worst_slack_scene [sta::find_scene slow] max]
    puts [format "timing round %d: %d slew, capacitance and margin misses, setup %.3f ns" \
              $round $misses [expr {$setup * 1e9}]]
    if {$misses == 0 && $setup >= $::env(ECO_SETUP_MARGIN) * 1e-9} break

    remove_fillers
    set before [cell_places]
    global_route -start_incremental

    if {$misses > 0} { size_drivers $margins }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -max_utilization 75

    set in_place [lock_resized_in_place $before]
    legalize_changed $before
    foreach inst $in_place { $inst setPlacementStatus PLACED }
    check_placement

    set touched [touched_nets $before]
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "timing round $round: [llength $in_place] resized in place, [dict size $touched] nets rerouted"
    write_touched $reports/3_timing_nets_$round.txt $touched

    congestion_report 3_timing_congestion_$round
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args -output_drc $reports/3_timing_drc_$round.rpt
    check_placement

    # Extraction drops the router's patches from the wires in memory, so
    # the database is written first.
    write_db $flow_dir/3_timing.odb
    set routed 1
    extract_corners $flow_dir/3_timing
}

if {!$routed} {
    write_db $flow_dir/3_timing.odb
    extract_corners $flow_dir/3_timing
}
report_changes 3_timing
stage_report 3_timing
