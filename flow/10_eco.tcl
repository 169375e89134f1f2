# ----------------------------------------------------------------------
# 10_eco.tcl     timing and electrical repair on the routed block
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 9_drt
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_repair_dont_use

set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/9_drt_$corner.spef
}
stage_report 10_eco_initial

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# Cells are recorded by location and master, so that only the nets of
# new, moved or resized cells lose their wires.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The repair estimates the nets that it adds as wire-load nets (EST-0027),
# so a long net that it buffers can still miss its slew once routed: in
# run r07 one round found 157 slew misses and left 234. Each further round
# repairs against the extraction of the round before.
set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set misses [electrical_count]
    set setup  [sta::worst_slack_scene [sta::find_scene slow] max]
    puts [format "eco round %d: %d slew and capacitance misses, setup %.3f ns" $round $misses [expr {$setup * 1e9}]]
    if {$round > 0 && $misses == 0 && $setup >= 0} break

    remove_fillers
    set before [cell_places]
    global_route -start_incremental

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    repair_timing -setup -setup_margin 0.0 -max_utilization 75
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -max_utilization 75
    detailed_placement
    check_placement

    set after [cell_places]
    set touched [dict create]
    dict for {name place} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }

    # Nets that the router left with markers are routed again as well.
    if {$round == 0} {
        set markers [lindex [lsort [glob $reports/9_drt_drc*.rpt]] end]
    } else {
        set markers $reports/10_eco_drc_[expr {$round - 1}].rpt
    }
    set channel [open $markers]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
    close $channel

    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco round $round: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

    global_route -end_incremental -congestion_report_file $reports/10_eco_congestion_$round.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args -output_drc $reports/10_eco_drc_$round.rpt

    # the next round and the report read the new extraction
    extract_corners $flow_dir/10_eco_$round
}

# ----------------------------------------------------------------------
# Antennas and results
# ----------------------------------------------------------------------

route_antennas 10_eco $route_args
check_placement

write_db  $flow_dir/10_eco.odb
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/final.v

extract_corners $flow_dir/final
stage_report 10_eco
