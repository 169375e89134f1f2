# ----------------------------------------------------------------------
# 11_antenna.tcl     last antenna round on the routed block
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 10_eco
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

# The routed repair reroutes long nets, which can break the antenna
# rule again after its own rounds (2 nets in run r07). Each round here
# places diodes and routes only what changed.
set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
route_antennas 11_antenna $route_args
check_placement

write_db  $flow_dir/11_antenna.odb
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/final.v

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

extract_corners $flow_dir/final
stage_report 11_antenna
