# ----------------------------------------------------------------------
# checks.mk     own simulations of scan, BIST and reset values
# ----------------------------------------------------------------------

CHECKS_FLOW   ?= $(if $(FLOW_DIR),$(FLOW_DIR),build/flow)
CHECKS_DIR    ?= build/dft
CHECKS_PYTHON ?= python3

# The final database once it exists, else the latest stitched or synthesized one
SCAN_NETLIST   ?= $(firstword $(wildcard $(CHECKS_FLOW)/final.odb) $(CHECKS_FLOW)/6_dpl.odb)
SCAN_REPORT    ?= $(wildcard $(CHECKS_FLOW)/reports/5_gpl_scan_chains.txt)
BIST_NETLIST   ?= $(firstword $(wildcard $(CHECKS_FLOW)/final.odb) $(CHECKS_FLOW)/1_synth.v)
XCHECK_NETLIST ?= $(firstword $(wildcard $(CHECKS_FLOW)/final.odb) $(CHECKS_FLOW)/1_synth.v)
XCHECK_DESIGN  ?= design.json
RESET_NETLIST  ?= $(SCAN_NETLIST)

.PHONY: scan-sim bist-sim xcheck-sim reset-sim dft-checks

scan-sim:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) \
	    --work $(CHECKS_DIR)/scan

bist-sim:
	$(CHECKS_PYTHON) scripts/bist_sim.py $(BIST_NETLIST) --work $(CHECKS_DIR)/bist

xcheck-sim:
	$(CHECKS_PYTHON) scripts/xcheck_sim.py --design $(XCHECK_DESIGN) \
	    $(foreach netlist,$(XCHECK_NETLIST),--netlist $(netlist)) --work $(CHECKS_DIR)/xcheck

# The chain report is required here, so a missing one fails by name
reset-sim:
	$(CHECKS_PYTHON) scripts/reset_scan_sim.py $(RESET_NETLIST) \
	    --report $(or $(SCAN_REPORT),$(CHECKS_FLOW)/reports/5_gpl_scan_chains.txt) --work $(CHECKS_DIR)/reset

dft-checks: scan-sim bist-sim xcheck-sim reset-sim
