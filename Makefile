# ----------------------------------------------------------------------
# Makefile     build flow of hrc_cipher
# ----------------------------------------------------------------------

include flow/settings.mk

SHELL           := /bin/bash
export FLOW_DIR ?= build/flow
FLOW            := $(FLOW_DIR)
LOGS            := $(FLOW)/logs
REPORTS         := $(FLOW)/reports
PYTHON          ?= python3
PYTHON_EXE      ?= python3
OPENROAD        := openroad -threads $(THREADS) -no_init -no_splash -exit
TIMED            = /usr/bin/time -f "%e s, %M kB" -o $(LOGS)/$(basename $(notdir $@)).time

DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))

.PHONY: synth scan floorplan pdn gpl dpl place ci-flow check-floorplan early clean-flow
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth:     $(FLOW)/1_synth.v
scan:      $(FLOW)/2_scan.odb
floorplan: $(FLOW)/3_floorplan.odb
pdn:       $(FLOW)/4_pdn.odb
gpl:       $(FLOW)/5_gpl.odb
dpl:       $(FLOW)/6_dpl.odb
place:     dpl check-floorplan

$(FLOW) $(LOGS) $(REPORTS):
	mkdir -p $@

$(FLOW)/1_synth.v: $(RTL_FILES) flow/1_synth.tcl $(ABC_SCRIPT) flow/settings.mk | $(LOGS) $(REPORTS)
	$(TIMED) yosys -q -l $(LOGS)/1_synth.log -c flow/1_synth.tcl
	$(PYTHON) scripts/count_cells.py $(REPORTS)/1_synth_cells.txt | tee $(REPORTS)/1_synth_count.txt

$(FLOW)/2_scan.odb: $(FLOW)/1_synth.v flow/2_scan.tcl flow/common.tcl
	$(TIMED) $(OPENROAD) -log $(LOGS)/2_scan.log flow/2_scan.tcl

$(FLOW)/3_floorplan.odb: $(FLOW)/2_scan.odb flow/3_floorplan.tcl flow/common.tcl
	$(TIMED) $(OPENROAD) -log $(LOGS)/3_floorplan.log flow/3_floorplan.tcl

$(FLOW)/4_pdn.odb: $(FLOW)/3_floorplan.odb flow/4_pdn.tcl flow/common.tcl
	$(TIMED) $(OPENROAD) -log $(LOGS)/4_pdn.log flow/4_pdn.tcl

$(FLOW)/5_gpl.odb: $(FLOW)/4_pdn.odb flow/5_gpl.tcl flow/common.tcl flow/backend.tcl constraints/func.sdc
	$(TIMED) $(OPENROAD) -log $(LOGS)/5_gpl.log flow/5_gpl.tcl

$(FLOW)/6_dpl.odb: $(FLOW)/5_gpl.odb flow/6_dpl.tcl flow/common.tcl flow/backend.tcl constraints/func.sdc scripts/layout_image.py
	$(TIMED) $(OPENROAD) -log $(LOGS)/6_dpl.log flow/6_dpl.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW)/6_dpl.def $(FLOW)/6_dpl.png $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

FLOORPLAN_DB ?= $(FLOW)/6_dpl.odb
EARLY_DB     ?= $(FLOW)/6_dpl.odb

check-floorplan: $(FLOORPLAN_DB)
	openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN_DB)

early: $(EARLY_DB)
	signoff run signoff/hrc_cipher.toml --early $(EARLY_DB) --out build/signoff-early

# Global placement leaves cells in the blocked strips until legalization,
# so the checks read the detailed placement.
ci-flow: dpl
	$(MAKE) check-floorplan FLOORPLAN_DB=$(FLOW)/6_dpl.odb
	$(MAKE) early EARLY_DB=$(FLOW)/6_dpl.odb

clean-flow:
	rm -rf $(FLOW)

# ----------------------------------------------------------------------
# Later stages and own checks
# ----------------------------------------------------------------------

-include flow/backend.mk
include flow/checks.mk
include flow/power.mk
include flow/handoff.mk

# ----------------------------------------------------------------------
# Model and continuous integration
# ----------------------------------------------------------------------

.PHONY: model-test cases signoff-ci bench-units ci

model-test:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

signoff-ci:
	signoff run signoff/hrc_cipher.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci

# The testbench's runs at ROUND_UNITS 3, where the third round unit reads the key cache
bench-units:
	$(PYTHON) scripts/bench_units.py --units 3 --work build/bench-units

ci: model-test signoff-ci bench-units ci-flow

# ----------------------------------------------------------------------
# Sign-off of the routed block
# ----------------------------------------------------------------------

# Every check runs even after a failure; the target fails if any did.
.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run signoff/hrc_cipher.toml -j 8 || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(FLOW)/final.odb || status=1; \
	$(MAKE) congestion || status=1; \
	$(MAKE) dft-checks SCAN_NETLIST=$(FLOW)/final.odb BIST_NETLIST=$(FLOW)/final.odb \
	    XCHECK_NETLIST=$(FLOW)/final.odb || status=1; \
	$(MAKE) ir-em POWER_DB=$(FLOW)/final.odb || status=1; \
	$(MAKE) tm2-spacing POWER_GDS=$(FLOW)/final.gds || status=1; \
	$(MAKE) sram-slew || status=1; \
	$(MAKE) bench-units || status=1; \
	exit $$status
