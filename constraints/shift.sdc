# ----------------------------------------------------------------------
# shift.sdc     scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk     -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift: every flop takes its scan input, every clock gate is open and
# the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan chains (chain 0 is the reg_clk chain)
set_input_delay  {*}$register_edge -max 10.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$register_edge -min 0.0  [get_ports {scan_in[0]}]
set_output_delay {*}$register_edge -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$register_edge -min 0.0  [get_ports {scan_out[0]}]
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max 10.0 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0  $core_scan_in
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0  $core_scan_out

# BIST result
set_output_delay {*}$core_edge -max 10.0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_edge -min 0.0  [get_ports {bist_done bist_fail}]

# functional ports on clk
set core_in  [get_ports {up_valid up_data* up_sof dn0_ready dn1_ready fuse_ack fuse_rdata*}]
set core_out [get_ports {up_ready dn0_valid dn0_data* dn0_sof dn1_valid dn1_data* dn1_sof fuse_req fuse_addr*}]
set_input_delay  {*}$core_edge -max 10.0 $core_in
set_input_delay  {*}$core_edge -min 0.0  $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0  $core_out

# register port
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$register_edge -max 10.0 $register_in
set_input_delay  {*}$register_edge -min 0.0  $register_in
set_output_delay {*}$register_edge -max 10.0 $register_out
set_output_delay {*}$register_edge -min 0.0  $register_out

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

# In test mode the resets reach every flop directly, and the tester holds
# them steady while shifting, so a wire bound of a fifth of the shift
# period is kept.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Reset release is not timed against the shift clock edge.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# bist_en enters through its own synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports bist_en]
# No hold relation exists for an asynchronous level.
set_false_path -hold -from [get_ports bist_en]

# ----------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------

# The chains never cross domains, and functional crossings keep the same
# handshake as in mission mode, so a fifth of the shift period bounds them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
