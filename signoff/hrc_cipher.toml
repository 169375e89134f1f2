# ----------------------------------------------------------------------
# hrc_cipher.toml     sign-off configuration of the cipher block
# ----------------------------------------------------------------------

include = "signoff/hrc_cipher.limits.toml"
design  = "design.json"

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

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops before the floorplan and the chains are stitched by placement, so scan_in and scan_out are wired only in the layout and scan_en selects the scan path"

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
sources.VDD = [["TopMetal2", 423.10, 17.62], ["TopMetal2", 1244.40, 17.62], ["TopMetal2", 2065.70, 17.62],
               ["TopMetal2", 412.20, 1537.62], ["TopMetal2", 1236.60, 1537.62]]
sources.VSS = [["TopMetal2", 423.10, 27.62], ["TopMetal2", 1244.40, 27.62], ["TopMetal2", 2065.70, 27.62],
               ["TopMetal2", 412.20, 1527.62], ["TopMetal2", 1236.60, 1527.62]]
