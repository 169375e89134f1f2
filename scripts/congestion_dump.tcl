# ----------------------------------------------------------------------
# congestion_dump.tcl     global-route congestion of a placed database
# ----------------------------------------------------------------------
# Run in OpenROAD's GUI mode (QT_QPA_PLATFORM=offscreen), since the
# router's congestion heat map is filled only there. Routes the database
# of CONGESTION_STAGE globally with the settings of 8_grt.tcl and writes
# the heat map of each gcell (usage against capacity, in percent, the
# worst layer) and the macro outlines into CONGESTION_OUT.

source flow/common.tcl
source flow/backend.tcl
read_checkpoint $::env(CONGESTION_STAGE)
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)
set out $::env(CONGESTION_OUT)
file mkdir $out
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $out/overflow.rpt

gui::dump_heatmap Routing $out/routing.csv

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel [open $out/macros.txt w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $channel
exit
