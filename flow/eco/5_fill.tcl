# ----------------------------------------------------------------------
# 5_fill.tcl     fill, supply connection and final views of the ECO
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/eco/eco.tcl
read_checkpoint 4_hold
read_built_constraints
set_corner_rc

# Fill closes any gap that legalization left, and every new cell joins
# the supply nets.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $reports/5_fill_antennas.txt

report_changes 5_fill
write_db  $flow_dir/5_fill.odb
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/final.v

extract_corners $flow_dir/final
stage_report 5_fill
