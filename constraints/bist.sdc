# ----------------------------------------------------------------------
# bist.sdc     memory BIST mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk     -period 7.142 [get_ports clk]
create_clock -name reg_clk -period 20.0  [get_ports reg_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# A BIST run holds bist_en high from start to result, in mission mode
# with scan idle.
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# upstream link
set upstream_in [get_ports {up_valid up_data* up_sof}]
set_input_delay  {*}$core_edge -max 2.9 $upstream_in
set_input_delay  {*}$core_edge -min 0.0 $upstream_in
set_output_delay {*}$core_edge -max 2.9 [get_ports up_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports up_ready]

# downstream links
set downstream_in  [get_ports {dn0_ready dn1_ready}]
set downstream_out [get_ports {dn0_valid dn0_data* dn0_sof dn1_valid dn1_data* dn1_sof}]
set_input_delay  {*}$core_edge -max 3.6 $downstream_in
set_input_delay  {*}$core_edge -min 0.0 $downstream_in
set_output_delay {*}$core_edge -max 3.6 $downstream_out
set_output_delay {*}$core_edge -min 0.0 $downstream_out

# fuse bus
set fuse_in  [get_ports {fuse_ack fuse_rdata*}]
set fuse_out [get_ports {fuse_req fuse_addr*}]
set_input_delay  {*}$core_edge -max 2.6 $fuse_in
set_input_delay  {*}$core_edge -min 0.0 $fuse_in
set_output_delay {*}$core_edge -max 2.6 $fuse_out
set_output_delay {*}$core_edge -min 0.0 $fuse_out

# register port
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$register_edge -max 9.0 $register_in
set_input_delay  {*}$register_edge -min 0.0 $register_in
set_output_delay {*}$register_edge -max 9.0 $register_out
set_output_delay {*}$register_edge -min 0.0 $register_out

# test ports (chain 0 is the reg_clk chain)
set_input_delay  {*}$register_edge -max 2.9 [get_ports {scan_in[0]}]
set_input_delay  {*}$register_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$register_edge -max 2.9 [get_ports {scan_out[0]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              bist_done bist_fail}]
set_input_delay  {*}$core_edge -max 2.9 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2.9 $core_test_out
set_output_delay {*}$core_edge -min 0.0 $core_test_out

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

# Both resets assert asynchronously and release through two-flop
# synchronizers, so only a wire bound of one core period is kept.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Reset release is resolved by the synchronizers, not by a hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------

# The clocks are asynchronous. Held address, data and acknowledge words
# are sampled only after a two-flop handshake, so one core period bounds
# their skew.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
