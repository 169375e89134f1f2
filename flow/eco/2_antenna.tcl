# ----------------------------------------------------------------------
# 2_antenna.tcl     antenna repair after the read-path patch
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/eco/eco.tcl
read_checkpoint 1_patch
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
eco_route_antennas 2_antenna $route_args
check_placement
report_changes 2_antenna

write_db $flow_dir/2_antenna.odb
extract_corners $flow_dir/2_antenna
stage_report 2_antenna
