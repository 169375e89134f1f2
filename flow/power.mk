# ----------------------------------------------------------------------
# power.mk     peak load, grid IR drop, current density, TM2 spacing
# ----------------------------------------------------------------------

POWER_DIR      ?= build/power
POWER_DB       ?= $(or $(FLOW),build/flow)/6_dpl.odb
POWER_SDC      ?= constraints/func.sdc
POWER_SPEF     ?=
POWER_ACTIVITY ?=
POWER_SCOPE    ?= hrc_cipher_tb/dut
POWER_LOAD     ?= peak
POWER_GDS      ?=
POWER_PYTHON   ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
POWER_OPENROAD := openroad -threads 4 -no_init -no_splash -exit

.PHONY: peak-load ir-em tm2-spacing

# ----------------------------------------------------------------------
# Peak load
# ----------------------------------------------------------------------

peak-load:
	$(POWER_PYTHON) scripts/peak_load.py --db $(POWER_DB) --sdc $(POWER_SDC) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY) --scope $(POWER_SCOPE)) \
	    --out $(POWER_DIR)/peak

# ----------------------------------------------------------------------
# IR drop and current density
# ----------------------------------------------------------------------

# POWER_LOAD = workload analyses 1.25 times the workload instead of the
# governing peak.
ir-em: peak-load
	IR_DB=$(POWER_DB) IR_OUT=$(POWER_DIR)/ir_$(POWER_LOAD) IR_SUPPLY_V=1.2 \
	IR_POWER=$(POWER_DIR)/peak/$(if $(filter workload,$(POWER_LOAD)),workload_)peak_instances.tsv \
	IR_ENGINE_CELLS='u_engine.*' \
	    $(POWER_OPENROAD) -log $(POWER_DIR)/ir_$(POWER_LOAD).log scripts/ir_em.tcl
	$(POWER_PYTHON) scripts/ir_em_maps.py $(POWER_DIR)/ir_$(POWER_LOAD) --peak $(POWER_DIR)/peak/peak_load.json \
	    --load $(POWER_LOAD)

# ----------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------

tm2-spacing:
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py \
	    $(if $(POWER_GDS),--gds $(POWER_GDS) --top hrc_cipher,--db $(POWER_DB)) \
	    --report $(POWER_DIR)/tm2_spacing.txt
