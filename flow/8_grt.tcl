# ----------------------------------------------------------------------
# 8_grt.tcl     global routing, antenna repair and routed timing
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 7_cts
read_built_constraints
set_corner_rc

# Clock nets take every signal layer. Held to Metal4 and Metal5, the
# capture trees of the key bands overflowed Metal4 there (909 of 1,107).
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_repair_dont_use

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# The passes are capped and any overflow left in the key bands is
# reported, so that the router's own result shows what is left.
set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
congestion_report 8_grt_congestion
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) {*}$congestion -verbose

estimate_parasitics -global_routing
stage_report 8_grt_initial

# ----------------------------------------------------------------------
# Routed timing repair
# ----------------------------------------------------------------------

# Detours around the west column leave slew and load misses that the
# placement estimate did not see, so the design is repaired first. The
# margins cover the estimate's spread against the extraction (a few
# percent by net length, run record r10), so that the routed block needs
# no electrical repair, which could only estimate the nets it adds.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)

# Diodes and jumpers go in before the timing repair, so that the repair
# sees the routes they change. Placed after it in run r11b, they moved
# round-unit cells and took setup from -0.274 to -0.611 ns.
congestion_report 8_grt_congestion_antennas
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN) {*}$congestion
estimate_parasitics -global_routing

# Setup is closed here with a margin, on the global-route estimate, which
# follows the extraction (run record r10). The routed stage then only
# sizes cells and repairs hold. Each round routes the changes again, and
# the next one repairs against the new routes.
proc slow_setup {} { return [sta::worst_slack_scene [sta::find_scene slow] max] }
proc worst_hold {} {
    return [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                      [sta::worst_slack_scene [sta::find_scene fast] min])}]
}
set setup_margin [expr {$::env(GRT_SETUP_MARGIN) * 1e-9}]
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
for {set round 0} {$round < $::env(GRT_REPAIR_ROUNDS)} {incr round} {
    puts [format "grt round %d: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $round \
              [expr {[slow_setup] * 1e9}] [expr {[worst_hold] * 1e9}] [electrical_misses]]
    if {[slow_setup] >= $setup_margin && [worst_hold] >= 0 && [electrical_misses] == 0} break

    # The hold buffers of a round can drive long nets (up to 0.36 pF on a
    # 0.30 pF limit in run r11a, where delay cells have no stronger size),
    # so the next round repairs them first.
    if {$round > 0} {
        repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
    }
    if {[slow_setup] < $setup_margin} {
        repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_utilization 70
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5 -max_utilization 70
    global_route -start_incremental
    detailed_placement
    congestion_report 8_grt_congestion_round_$round
    global_route -end_incremental {*}$congestion
    estimate_parasitics -global_routing
}
puts [format "grt repair: setup %.3f ns, hold %.3f ns" [expr {[slow_setup] * 1e9}] [expr {[worst_hold] * 1e9}]]

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

check_placement
check_antennas -report_file $reports/8_grt_antennas.txt

global_connect
estimate_parasitics -global_routing

stage_report 8_grt

write_db $flow_dir/8_grt.odb
