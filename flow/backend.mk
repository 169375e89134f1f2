# ----------------------------------------------------------------------
# backend.mk     clock tree, routing and stream-out stages
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Tree buffers of the builder. With buf_16 as root buffer it took buf_16
# for every branch of every gated net (1,263 of them, run r12c).
export CTS_ROOT_BUF         = sg13g2_buf_8
export CTS_TREE_BUF         = sg13g2_buf_8
export CTS_LEAF_BUF         = sg13g2_buf_4
export CTS_BUFFERS          = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
# clock gates whose registers spread wider are cloned, one a group
export CTS_GATE_GROUP       = 16
export CTS_GATE_SPAN        = 150
# At 200 um the builder put a second, single-load buffer on each long
# trunk segment, and the register tree ran 10 levels deep (run r10c).
export CTS_BUF_DISTANCE     = 400
export CTS_SPLIT_BUF        = sg13g2_buf_8
# root of each band's own tree, at the band's mouth
export CTS_BAND_BUF         = sg13g2_buf_16
export CTS_DELAY_BUF        = sg13g2_buf_2
# delay of one chain stage at the slow corner, ns
export CTS_DELAY_STEP       = 0.12
# share of the registers left later than the balancing target
export CTS_LATE_SHARE       = 0.05
# registers below one balance point without a gate
export CTS_POINT_REGISTERS  = 64

# macro clock pins lead the registers by this much at the slow corner
export MACRO_CLOCK_EARLY    = 0.75
export MACRO_CLOCK_SEGMENT  = 300
export MACRO_CLOCK_BUF      = sg13g2_buf_8

# registers whose clock pin is delayed after the tree (7_cts.tcl, section
# on late clocks), and how far after the registers' mean at the slow corner
export CTS_LATE_REGISTERS   = up_ready?_DFF_*
export CTS_LATE_OFFSET      = 0.35

export SETUP_MARGIN         = 0.05
export HOLD_MARGIN          = 0.04

# rounds of sizing, hold repair, routing and extraction on the routed block
export ECO_ROUNDS           = 2
# buffer beside a macro output pin over its capacitance limit, routed stage
export MACRO_OUTPUT_BUF     = sg13g2_buf_4
# margins of the routed repair at the slow corner: setup, ns, the slew of
# SRAM inputs (limit 0.5952) and of register clock pins, ns
export ECO_SETUP_MARGIN     = 0.12
export ECO_MACRO_SLEW       = 0.55
export ECO_CLOCK_PIN_SLEW   = 0.16
# setup slack at a late register's D pin below which the last stage
# lengthens its clock chain, ns at the slow corner
export ECO_LATE_SETUP       = 0.25

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export ROUTE_THREADS        = 8
export MIN_CLOCK_LAYER      = Metal2
export GRT_ADJUST_METAL2    = 0.15
export GRT_ADJUST_METAL3    = 0.3
export GRT_ADJUST_UPPER     = 0.0
# With the macros obstructed, 10 passes left nets running over the top key
# macro where no track is free; 60 passes rerouted them around the column
# (45 overflow left, at the key band's mouth, run r05 tree database).
export GRT_CONGESTION_ITERATIONS = 50
export GRT_ALLOW_CONGESTION = 1
export GRT_SLEW_MARGIN      = 20
export GRT_CAP_MARGIN       = 20
# setup is closed at global route with this margin, ns, in up to this
# many rounds of repair and incremental routing
export GRT_SETUP_MARGIN     = 0.1
export GRT_REPAIR_ROUNDS    = 4
export ANTENNA_DIODE        = sg13g2_antennanp
# beside a gate that the diode rounds leave over the rule; its input gate
# area is 2.6 times that of a one-drive logic input
export ANTENNA_BUFFER       = sg13g2_buf_8
export ANTENNA_ITERATIONS   = 5
export ANTENNA_MARGIN       = 15
# The router reached 89 markers by pass 10, and pass 18 stalled for
# over 25 minutes (run r05), so the passes are capped.
export DRT_END_ITER         = 15
# one round left 2 nets over the ratio after the routed repair (run r07);
# the second cleared the 2 left after detailed routing (run r08)
export ANTENNA_ROUNDS       = 2
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES            = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

ROUTE_OPENROAD := openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit
KLAYOUT_TECH    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
export CELL_GDS  = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS  = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

.PHONY: cts grt drt repair antenna gds final congestion

cts:   $(FLOW)/7_cts.odb
grt:   $(FLOW)/8_grt.odb
drt:   $(FLOW)/9_drt.odb
repair: $(FLOW)/10_eco.odb
antenna: $(FLOW)/11_antenna.odb
gds:   $(FLOW)/final.gds
final: gds $(FLOW)/final.png

$(FLOW)/7_cts.odb: $(FLOW)/6_dpl.odb flow/7_cts.tcl flow/backend.tcl flow/common.tcl constraints/func.sdc
	$(TIMED) $(OPENROAD) -log $(LOGS)/7_cts.log flow/7_cts.tcl

$(FLOW)/8_grt.odb: $(FLOW)/7_cts.odb flow/8_grt.tcl flow/backend.tcl
	$(TIMED) $(OPENROAD) -log $(LOGS)/8_grt.log flow/8_grt.tcl

$(FLOW)/9_drt.odb: $(FLOW)/8_grt.odb flow/9_drt.tcl flow/backend.tcl
	$(TIMED) $(ROUTE_OPENROAD) -log $(LOGS)/9_drt.log flow/9_drt.tcl

$(FLOW)/10_eco.odb: $(FLOW)/9_drt.odb flow/10_eco.tcl flow/backend.tcl
	$(TIMED) $(ROUTE_OPENROAD) -log $(LOGS)/10_eco.log flow/10_eco.tcl

$(FLOW)/11_antenna.odb: $(FLOW)/10_eco.odb flow/11_antenna.tcl flow/backend.tcl
	$(TIMED) $(ROUTE_OPENROAD) -log $(LOGS)/11_antenna.log flow/11_antenna.tcl

# The router's congestion map of the global-route database, with the
# figures of the strip beside each macro column, held to the routing rule
# of the specification (section 7.1): no gcell over 100% in the strips or
# bands. The heat map is filled only in the GUI, which runs off-screen
# and stays open after an error, so a time-out ends it.
congestion: $(FLOW)/congestion/congestion.txt

$(FLOW)/congestion/congestion.txt: $(FLOW)/8_grt.odb scripts/congestion_dump.tcl scripts/congestion_map.py
	rm -rf $(FLOW)/congestion
	QT_QPA_PLATFORM=offscreen CONGESTION_STAGE=8_grt CONGESTION_OUT=$(FLOW)/congestion \
	    timeout 1800 openroad -gui -threads $(THREADS) -no_init -no_splash -log $(LOGS)/congestion.log scripts/congestion_dump.tcl
	$(PYTHON) scripts/congestion_map.py $(FLOW)/congestion --rule

# Every SRAM pin's slew at least SRAM_SLEW_MARGIN under its Liberty limit
# at each corner, from the final extraction
SRAM_SLEW_MARGIN ?= 0.05

.PHONY: sram-slew
sram-slew:
	$(PYTHON) scripts/sram_slew.py $(FLOW)/final.odb --sdc constraints/func.sdc --margin $(SRAM_SLEW_MARGIN) \
	    --corner slow $(SLOW_CELL_LIB) $(FLOW)/final_slow.spef "$(SLOW_SRAM_LIBS)" \
	    --corner typ $(TYP_CELL_LIB) $(FLOW)/final.spef "$(TYP_SRAM_LIBS)" \
	    --corner fast $(FAST_CELL_LIB) $(FLOW)/final_fast.spef "$(FAST_SRAM_LIBS)" \
	    --work $(FLOW)/sram_slew

$(FLOW)/final.gds: $(FLOW)/11_antenna.odb scripts/stream_gds.py
	$(TIMED) $(PYTHON_EXE) scripts/stream_gds.py $(FLOW)/final.def $@ \
	    --tech $(KLAYOUT_TECH)/sg13g2.lyt --map $(KLAYOUT_TECH)/sg13g2.map \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS)

$(FLOW)/final.png: $(FLOW)/final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $< $@ $(KLAYOUT_TECH)/sg13g2.lyp
