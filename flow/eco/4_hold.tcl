# ----------------------------------------------------------------------
# 4_hold.tcl     hold repair after the sizing step
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/eco/eco.tcl
read_checkpoint 3_timing
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_repair_dont_use

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/3_timing_$corner.spef
}

set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                    [sta::worst_slack_scene [sta::find_scene fast] min])}]
puts [format "hold before repair: %.3f ns" [expr {$hold * 1e9}]]

# ----------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------

# The router runs even with nothing to repair, because it restores the
# patches that the last extraction dropped.
remove_fillers
set before [cell_places]
global_route -start_incremental
if {$hold < $::env(HOLD_MARGIN) * 1e-9} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -max_utilization 75
}
legalize_changed $before
check_placement

set touched [touched_nets $before]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold: [dict size $touched] nets rerouted"
write_touched $reports/4_hold_nets.txt $touched

congestion_report 4_hold_congestion
global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route {*}$route_args -output_drc $reports/4_hold_drc.rpt
eco_route_antennas 4_hold $route_args
check_placement

report_changes 4_hold
write_db $flow_dir/4_hold.odb
extract_corners $flow_dir/4_hold
stage_report 4_hold
