# ----------------------------------------------------------------------
# 6_dpl.tcl     detailed placement and placed timing
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 5_gpl
read_flow_constraints
set_corner_rc
set_repair_dont_use
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# ----------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------

share_tie_cells [list [lindex $::env(TIE_HIGH) 0] [lindex $::env(TIE_LOW) 0]] $::env(TIE_FANOUT) $::env(TIE_SPAN)
detailed_placement
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
split_nets_by_macros $::env(SPLIT_NET_BUFFER)
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 10 -max_utilization 70
strip_buffer_chains
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/6_dpl.odb
write_def $flow_dir/6_dpl.def

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/6_dpl_worst_path.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/6_dpl_endpoints.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/6_dpl_hold_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_dpl_electrical.txt

set report [open $reports/6_dpl_timing.txt w]
foreach {label value} [list \
    "setup wns ns" [sta::worst_slack_cmd max] \
    "setup tns ns" [sta::total_negative_slack_cmd max] \
    "hold wns ns"  [sta::worst_slack_cmd min]] {
    puts $report [format "%-24s %10.3f" $label [expr {$value * 1e9}]]
}
close $report
puts [exec cat $reports/6_dpl_timing.txt]
puts [exec head -80 $reports/6_dpl_worst_path.txt]

# ----------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------

# A global route on the legal placement; its guides are not kept.
global_route -allow_congestion -congestion_report_file $reports/6_dpl_congestion.rpt -verbose
