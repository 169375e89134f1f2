# ----------------------------------------------------------------------
# hrc_cipher_eco.toml     sign-off of the revision-1 ECO
# ----------------------------------------------------------------------

include = "signoff/hrc_cipher.limits.toml"
name    = "hrc_cipher_eco"
design  = "build/eco/design.json"

# a flat block of about 40,000 cells with ten macros; tool time-outs x3
patience = 3

# the patched RTL synthesized by the base's script, and the patched layout
[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/final.odb"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# The ECO starts from release 1.2's final database, and the read-path
# patch only adds cells, so ports, pins, outline, placement and clock
# tree stay as they were.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["gated_leaf_10", "gated_leaf_24", "gated_leaf_26", "gated_leaf_39", "gated_leaf_48", "gated_leaf_54",
          "gated_leaf_60", "gated_leaf_67", "gated_leaf_216", "gated_leaf_217", "gated_leaf_453", "gated_leaf_471",
          "register_leaf_0", "register_leaf_6", "register_leaf_97", "_49142_"]
reason = "the timing step sizes up the clock leaves whose register clock pins exceed 0.16 ns at the slow corner (buf_4 to buf_8, toward 120 ps at typical); where the wider cell has no room at its origin, the leaf and one sized logic cell (_49142_) move to the nearest free sites"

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
model = ["build/eco/src/tb/hrc_macro_faults.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "build/eco/src/tb/hrc_sram_model.sv", "build/eco/src/tb/hrc_sram_macros.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/src/tb/hrc_macro_faults.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "build/eco/src/tb/hrc_sram_model.sv", "build/eco/src/tb/hrc_sram_macros.sv"]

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
# Targets of the ECO
# ----------------------------------------------------------------------

# no start cell removed, about 500 cells added at most
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 500

# release 1.3: setup margin at the slow corner, hold met everywhere,
# register clock pins at the typical corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.1

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "clock_slew_ps"
max    = 120
