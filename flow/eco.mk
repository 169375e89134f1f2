# ----------------------------------------------------------------------
# eco.mk     revision-1 functional ECO on the release 1.2 database
# ----------------------------------------------------------------------

ECO        ?= build/eco
ECO_SRC    := $(ECO)/src
ECO_LOGS   := $(ECO)/logs
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TIMED   = /usr/bin/time -f "%e s, %M kB" -o $(ECO_LOGS)/$(basename $(notdir $@)).time

.PHONY: eco-src eco-synth eco-patch eco-antenna eco-timing eco-hold eco-fill eco-gds

eco-src:     $(ECO_SRC)/applied
eco-synth:   $(ECO)/1_synth.v
eco-patch:   $(ECO)/1_patch.odb
eco-antenna: $(ECO)/2_antenna.odb
eco-timing:  $(ECO)/3_timing.odb
eco-hold:    $(ECO)/4_hold.odb
eco-fill:    $(ECO)/5_fill.odb
eco-gds:     $(ECO)/final.gds

$(ECO_LOGS) $(ECO)/reports:
	mkdir -p $@

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# Copies of rtl/, tb/, model/ and tests/ with the patches of eco/ applied; the
# checked-in sources stay those of release 1.2.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/* model/*.py tests/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# The sign-off limits allow 12 bench runs, so test=regs of the patched
# bench also carries out the next-frame checks.
$(ECO)/design.json: $(ECO_SRC)/applied design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) $@

# ----------------------------------------------------------------------
# Patched reference model
# ----------------------------------------------------------------------

.PHONY: eco-model-test

eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) tests/test_model.py

# ----------------------------------------------------------------------
# Patched synthesis, the reference netlist of the ECO
# ----------------------------------------------------------------------

$(ECO)/1_synth.v: $(ECO_SRC)/applied flow/1_synth.tcl $(ABC_SCRIPT) flow/settings.mk | $(ECO_LOGS) $(ECO)/reports
	FLOW_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" $(ECO_TIMED) yosys -q -l $(ECO_LOGS)/1_synth.log -c flow/1_synth.tcl
	$(PYTHON) scripts/count_cells.py $(ECO)/reports/1_synth_cells.txt | tee $(ECO)/reports/1_synth_count.txt

# ----------------------------------------------------------------------
# Layout stages on the base's final database
# ----------------------------------------------------------------------

export ECO_START       ?= $(FLOW)/final.odb
# drivers of the six address selects, each with 7 or 4 loads, and of the
# buffers that keep tapped nets within the fanout limit of sign-off
export ECO_SELECT_CELL  = sg13g2_and3_2
export ECO_FANOUT_BUF   = sg13g2_buf_2
export ECO_MAX_FANOUT   = 8

# margins of the timing step at the slow corner: setup, the slew of SRAM
# inputs (limit 0.5952) and of register clock pins, ns; rounds of sizing
# and incremental routing
export ECO_SETUP_MARGIN   = 0.12
export ECO_MACRO_SLEW     = 0.55
export ECO_CLOCK_PIN_SLEW = 0.16
export TIMING_ROUNDS      = 2

ECO_OPENROAD = FLOW_DIR=$(ECO) $(ECO_TIMED) $(ROUTE_OPENROAD)
ECO_COMMON   = flow/eco/eco.tcl flow/backend.tcl flow/common.tcl

$(ECO)/1_patch.odb: $(ECO_START) flow/eco/1_patch.tcl $(ECO_COMMON) | $(ECO_LOGS) $(ECO)/reports
	$(ECO_OPENROAD) -log $(ECO_LOGS)/1_patch.log flow/eco/1_patch.tcl

$(ECO)/2_antenna.odb: $(ECO)/1_patch.odb flow/eco/2_antenna.tcl $(ECO_COMMON)
	$(ECO_OPENROAD) -log $(ECO_LOGS)/2_antenna.log flow/eco/2_antenna.tcl

$(ECO)/3_timing.odb: $(ECO)/2_antenna.odb flow/eco/3_timing.tcl $(ECO_COMMON)
	$(ECO_OPENROAD) -log $(ECO_LOGS)/3_timing.log flow/eco/3_timing.tcl

$(ECO)/4_hold.odb: $(ECO)/3_timing.odb flow/eco/4_hold.tcl $(ECO_COMMON)
	$(ECO_OPENROAD) -log $(ECO_LOGS)/4_hold.log flow/eco/4_hold.tcl

$(ECO)/5_fill.odb: $(ECO)/4_hold.odb flow/eco/5_fill.tcl $(ECO_COMMON)
	$(ECO_OPENROAD) -log $(ECO_LOGS)/5_fill.log flow/eco/5_fill.tcl

$(ECO)/final.gds: $(ECO)/5_fill.odb scripts/stream_gds.py
	$(ECO_TIMED) $(PYTHON_EXE) scripts/stream_gds.py $(ECO)/final.def $@ \
	    --tech $(KLAYOUT_TECH)/sg13g2.lyt --map $(KLAYOUT_TECH)/sg13g2.map \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS)

$(ECO)/final.png: $(ECO)/final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $< $@ $(KLAYOUT_TECH)/sg13g2.lyp

# placement with the patch's cells marked
$(ECO)/patch.png: $(ECO)/5_fill.odb scripts/patch_image.py
	$(PYTHON_EXE) scripts/patch_image.py $(ECO)/final.def $@ --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# written with 11_antenna.odb by the base's last routed stage
$(FLOW)/final.odb: $(FLOW)/11_antenna.odb ;

# ----------------------------------------------------------------------
# SRAM input slew margin
# ----------------------------------------------------------------------

# Every SRAM pin's slew at least SRAM_SLEW_MARGIN under its Liberty limit
# at each corner, from the stage's own extraction.
SLEW_FLOW        ?= $(ECO)
SRAM_SLEW_MARGIN ?= 0.05

.PHONY: sram-slew
sram-slew:
	$(PYTHON) scripts/sram_slew.py $(SLEW_FLOW)/final.odb --sdc constraints/func.sdc --margin $(SRAM_SLEW_MARGIN) \
	    --corner slow $(SLOW_CELL_LIB) $(SLEW_FLOW)/final_slow.spef "$(SLOW_SRAM_LIBS)" \
	    --corner typ $(TYP_CELL_LIB) $(SLEW_FLOW)/final.spef "$(TYP_SRAM_LIBS)" \
	    --corner fast $(FAST_CELL_LIB) $(SLEW_FLOW)/final_fast.spef "$(FAST_SRAM_LIBS)" \
	    --work $(SLEW_FLOW)/sram_slew

# ----------------------------------------------------------------------
# Routing rule on the ECO database
# ----------------------------------------------------------------------

# The heat map of a fresh global route of the final placement, held to
# the rule of the base (congestion target of backend.mk).
.PHONY: eco-congestion
eco-congestion: $(ECO)/congestion/congestion.txt

$(ECO)/congestion/congestion.txt: $(ECO)/5_fill.odb scripts/congestion_dump.tcl scripts/congestion_map.py
	rm -rf $(ECO)/congestion
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO) CONGESTION_STAGE=final CONGESTION_OUT=$(ECO)/congestion \
	    timeout 1800 openroad -gui -threads $(THREADS) -no_init -no_splash -log $(ECO_LOGS)/congestion.log scripts/congestion_dump.tcl
	$(PYTHON) scripts/congestion_map.py $(ECO)/congestion --rule

# ----------------------------------------------------------------------
# Hand-off views of the ECO database
# ----------------------------------------------------------------------

# The hand-off rules read FLOW_DIR. The ECO's final files are marked old
# (-o) so that the base's stage rules never try to remake them there.
# Reached only through the hand-off's pattern rules, the corner
# parasitics counted as intermediate files and were deleted after the
# copy (run r14d), so they are kept as secondary.
.SECONDARY: $(ECO)/final_slow.spef $(ECO)/final_fast.spef
.PHONY: eco-handoff
eco-handoff: $(ECO)/final.gds
	$(MAKE) handoff FLOW_DIR=$(ECO) $(foreach file,final.odb final.gds final.spef final_slow.spef final_fast.spef,-o $(ECO)/$(file))
