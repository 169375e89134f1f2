# ----------------------------------------------------------------------
# hrc_cipher.toml     sign-off configuration of the cipher block
# ----------------------------------------------------------------------

include = "signoff/hrc_cipher.limits.toml"
design  = "design.json"

# a flat block of about 40,000 cells with ten macros; tool time-outs x3
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Simulation models: the kit's behavioural core inside the bench's own
# shell, which plants faults and checks the macro pins
[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/hrc_macro_faults.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/hrc_sram_model.sv", "tb/hrc_sram_macros.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/hrc_macro_faults.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/hrc_sram_model.sv", "tb/hrc_sram_macros.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops before the floorplan and the chains are stitched by placement, so scan_in and scan_out are wired only in the layout and scan_en selects the scan path"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.xfer_req", "u_reg_port.u_ack_sync.async_in"]
reason = "four-phase handshake between reg_clk and clk: request and acknowledge are levels, each taken through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.xfer_we", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata"]
reason = "held by the front end from before the request rises until the acknowledge has fallen, and sampled by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.xfer_rdata"]
reason = "the core's read-data register is held while the acknowledge is high, and the front end samples it only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.released"]
modes  = ["func", "bist"]
reason = "core reset asserts asynchronously and is released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_port_reset.meta", "u_port_reset.released"]
modes  = ["func", "bist"]
reason = "register-port reset asserts asynchronously and is released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in test mode the resets bypass their synchronizers and come straight from the ports, which the tester holds high while it shifts"

# ----------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------

# Test ports against the core clock in mission and BIST modes
[[timing.port]]
name      = ["scan_in*", "scan_out*", "bist_done", "bist_fail"]
modes     = ["func", "bist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Every clocked port in shift, a fifth of the 50 ns shift period
[[timing.port]]
name      = ["scan_in*", "scan_out*", "bist_done", "bist_fail", "up_*", "dn0_*", "dn1_*", "fuse_*",
             "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The five TopMetal2 taps of each rail from the chip grid, three on the
# south edge and two on the north edge west of the keep-out
[power]
sources.VDD = [["TopMetal2", 417.38, 17.62], ["TopMetal2", 1227.60, 17.62], ["TopMetal2", 2037.82, 17.62],
               ["TopMetal2", 403.80, 1517.62], ["TopMetal2", 1211.40, 1517.62]]
sources.VSS = [["TopMetal2", 480.36, 27.62], ["TopMetal2", 1260.36, 27.62], ["TopMetal2", 2100.36, 27.62],
               ["TopMetal2", 480.36, 1507.62], ["TopMetal2", 1260.36, 1507.62]]

# ----------------------------------------------------------------------
# Release targets
# ----------------------------------------------------------------------

# setup margin at the slow corner, hold met everywhere, register clock
# pins at the typical corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.1

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "clock_slew_ps"
max    = 120
