# ----------------------------------------------------------------------
# 9_drt.tcl     detailed routing, fill and final views
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 8_grt
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route {*}$route_args -output_drc $reports/9_drt_drc.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# Each round moves diodes and reroutes only the nets that changed.
for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
    check_antennas -report_file $reports/9_drt_antennas_$round.txt
    if {![ant::antenna_violation_count]} break
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
        -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    detailed_route {*}$route_args -output_drc $reports/9_drt_drc_$round.rpt
}
check_antennas -report_file $reports/9_drt_antennas.txt

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break M1.b beside
# routed Metal1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $flow_dir/9_drt.odb
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/final.v

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# The kit's rules are nominal. Each corner takes their capacitance spread
# as sign-off does: 1.12 at slow, 0.88 at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/final.spef
set spef [read [set channel [open $flow_dir/final.spef]]]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $flow_dir/final_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    close $channel
    read_spef -corner $corner $flow_dir/final_$corner.spef
}
stage_report 9_drt
