# ----------------------------------------------------------------------
# handoff.mk     views of the final block for chip integration
# ----------------------------------------------------------------------

HANDOFF         := $(FLOW)/handoff
HANDOFF_WORK    := $(FLOW)/handoff_work
HANDOFF_MODES   := func shift bist
HANDOFF_CORNERS := slow typ fast
STA             := sta -threads $(THREADS) -no_init -no_splash -exit
HANDOFF_TIMED    = /usr/bin/time -f "%e s, %M kB" -o $(LOGS)/handoff_$(basename $(notdir $@)).time

# views and parasitics by corner
CELL_LIB_slow   := $(SLOW_CELL_LIB)
CELL_LIB_typ    := $(TYP_CELL_LIB)
CELL_LIB_fast   := $(FAST_CELL_LIB)
SRAM_LIBS_slow  := $(SLOW_SRAM_LIBS)
SRAM_LIBS_typ   := $(TYP_SRAM_LIBS)
SRAM_LIBS_fast  := $(FAST_SRAM_LIBS)
SPEF_slow       := $(FLOW)/final_slow.spef
SPEF_typ        := $(FLOW)/final.spef
SPEF_fast       := $(FLOW)/final_fast.spef

HANDOFF_VIEWS := $(HANDOFF)/hrc_cipher.gds $(HANDOFF)/hrc_cipher.lef \
                 $(HANDOFF)/hrc_cipher.v $(HANDOFF)/hrc_cipher_pg.v \
                 $(HANDOFF)/hrc_cipher_slow.spef $(HANDOFF)/hrc_cipher_fast.spef \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/hrc_cipher_$(mode).sdc) \
                 $(HANDOFF_WORK)/liberty.txt
HANDOFF_READS := $(foreach view,gds lef netlist liberty sdc,$(HANDOFF_WORK)/read_$(view).ok)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS)
	@echo "handoff: views in $(HANDOFF) read back without fault"

$(HANDOFF) $(HANDOFF_WORK):
	mkdir -p $@

# ----------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------

# final.gds already holds the kit's cell and macro layouts.
$(HANDOFF)/hrc_cipher.gds: $(FLOW)/final.gds | $(HANDOFF)
	cp $< $@

$(HANDOFF)/hrc_cipher.lef $(HANDOFF)/hrc_cipher.v $(HANDOFF)/hrc_cipher_pg.v &: \
        $(FLOW)/final.odb scripts/handoff_abstract.tcl | $(HANDOFF) $(LOGS)
	$(HANDOFF_TIMED) $(OPENROAD) -log $(LOGS)/handoff_abstract.log scripts/handoff_abstract.tcl
	$(PYTHON) scripts/handoff_check.py log $(LOGS)/handoff_abstract.log

$(HANDOFF)/hrc_cipher_%.spef: $(FLOW)/final_%.spef | $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

$(HANDOFF)/hrc_cipher_%.sdc: constraints/%.sdc $(FLOW)/final.odb $(SPEF_slow) $(SPEF_fast) \
        scripts/handoff_sdc.tcl | $(HANDOFF) $(LOGS)
	HANDOFF_MODE=$* $(HANDOFF_TIMED) $(OPENROAD) -log $(LOGS)/handoff_sdc_$*.log scripts/handoff_sdc.tcl
	$(PYTHON) scripts/handoff_check.py log $(LOGS)/handoff_sdc_$*.log

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

# one session a corner and mode, into $(HANDOFF_WORK)/MODE_CORNER.lib
handoff_model = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_CELL_LIB=$(CELL_LIB_$(2)) \
    HANDOFF_SRAM_LIBS="$(SRAM_LIBS_$(2))" HANDOFF_SPEF=$(SPEF_$(2)) \
    $(HANDOFF_TIMED) $(OPENROAD) -log $(LOGS)/handoff_model_$(1)_$(2).log scripts/handoff_model.tcl && \
    $(PYTHON) scripts/handoff_check.py log $(LOGS)/handoff_model_$(1)_$(2).log

$(HANDOFF_WORK)/%_slow.lib: $(HANDOFF)/hrc_cipher_%.sdc $(SPEF_slow) $(FLOW)/final.odb \
        scripts/handoff_model.tcl | $(HANDOFF_WORK) $(LOGS)
	$(call handoff_model,$*,slow)

$(HANDOFF_WORK)/%_typ.lib: $(HANDOFF)/hrc_cipher_%.sdc $(SPEF_typ) $(FLOW)/final.odb \
        scripts/handoff_model.tcl | $(HANDOFF_WORK) $(LOGS)
	$(call handoff_model,$*,typ)

$(HANDOFF_WORK)/%_fast.lib: $(HANDOFF)/hrc_cipher_%.sdc $(SPEF_fast) $(FLOW)/final.odb \
        scripts/handoff_model.tcl | $(HANDOFF_WORK) $(LOGS)
	$(call handoff_model,$*,fast)

# The func models become the views. Each bist model is handed over too
# only where its arcs differ from the func model at the same corner.
$(HANDOFF_WORK)/liberty.txt: $(foreach mode,func bist,$(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_WORK)/$(mode)_$(corner).lib)) scripts/handoff_check.py
	$(PYTHON) scripts/handoff_check.py liberty $(HANDOFF_WORK) $(HANDOFF) --report $@

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# A session writes its log, which then fails on any error or on a
# warning that marks a broken view.
handoff_read = $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; $(PYTHON) scripts/handoff_check.py log $(2) || exit 1

$(HANDOFF_WORK)/read_gds.ok: $(HANDOFF)/hrc_cipher.gds scripts/handoff_check.py | $(HANDOFF_WORK) $(LOGS)
	$(PYTHON_EXE) scripts/handoff_check.py gds $< --top $(TOP)
	touch $@

$(HANDOFF_WORK)/read_lef.ok: $(HANDOFF)/hrc_cipher.lef scripts/handoff_read_lef.tcl scripts/handoff_check.py \
        | $(HANDOFF_WORK) $(LOGS)
	$(call handoff_read,$(OPENROAD) scripts/handoff_read_lef.tcl,$(LOGS)/handoff_read_lef.log)
	touch $@

$(HANDOFF_WORK)/read_netlist.ok: $(HANDOFF)/hrc_cipher.v $(HANDOFF)/hrc_cipher_pg.v \
        scripts/handoff_read_netlist.tcl scripts/handoff_check.py | $(HANDOFF_WORK) $(LOGS)
	$(foreach netlist,hrc_cipher hrc_cipher_pg,$(call handoff_read,HANDOFF_NETLIST=$(HANDOFF)/$(netlist).v \
	    $(OPENROAD) scripts/handoff_read_netlist.tcl,$(LOGS)/handoff_read_$(netlist).log);)
	touch $@

$(HANDOFF_WORK)/read_liberty.ok: $(HANDOFF_WORK)/liberty.txt $(wildcard $(HANDOFF)/*.lib) \
        scripts/handoff_read_liberty.tcl scripts/handoff_check.py | $(LOGS)
	for view in $(HANDOFF)/*.lib; do \
	    name=$$(basename $$view .lib); \
	    $(call handoff_read,HANDOFF_LIBERTY=$$view $(STA) scripts/handoff_read_liberty.tcl,$(LOGS)/handoff_read_$$name.log); \
	done
	touch $@

$(HANDOFF_WORK)/read_sdc.ok: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/hrc_cipher_$(mode).sdc) \
        $(HANDOFF)/hrc_cipher.v $(HANDOFF)/hrc_cipher_slow.spef $(HANDOFF)/hrc_cipher_fast.spef \
        scripts/handoff_read_sdc.tcl scripts/handoff_check.py | $(HANDOFF_WORK) $(LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_read,HANDOFF_MODE=$(mode) \
	    $(STA) scripts/handoff_read_sdc.tcl,$(LOGS)/handoff_read_sdc_$(mode).log);)
	touch $@
