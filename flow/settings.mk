# ----------------------------------------------------------------------
# settings.mk     flow settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

export PDK_ROOT           ?= /opt/pdk
export KIT_REF             = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF            = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF            = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_MACROS         = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_LEFS           = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
# Standard-cell timing views: the copies in OpenROAD-flow-scripts'
# ihp-sg13g2 platform, which the sign-off command reads. The kit's own
# copies are a later revision (0.1.4 against 0.1.3) whose input
# capacitance ranges give up to 13% more load, so the flow read setup
# 164 ps worse than sign-off on the same parasitics (run r07; run record
# r10, section 1).
export FLOW_HOME          ?= /opt/orfs/flow
export VIEW_LIB            = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export SLOW_CELL_LIB       = $(VIEW_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
export TYP_CELL_LIB        = $(VIEW_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
export FAST_CELL_LIB       = $(VIEW_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
# The platform's SRAM views write the output load limit as a string in
# farads ("6.4e-14"), which OpenROAD reads as 0 pF (RSZ-0169); the kit's
# copies differ from them only there (0.064 pF), and are read instead.
export SLOW_SRAM_LIBS      = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export TYP_SRAM_LIBS       = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export FAST_SRAM_LIBS      = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

export THREADS             = 4

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export TOP                 = hrc_cipher
# registers that synthesis must not merge with their equals
export UNMERGED_REGISTERS  = *.u_bist_port.*_q
export ROUND_UNITS        ?= 2
export SYNTH_DELAY_PS      = 6500
export ABC_SCRIPT          = flow/abc_timing.script
export CLOCK_GATE          = sg13g2_slgcp_1
export TIE_HIGH            = sg13g2_tiehi L_HI
export TIE_LOW             = sg13g2_tielo L_LO
# one flop type keeps the scan swap a one-to-one map
export DONT_USE            = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
                             sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_SWAP           = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_1:sg13g2_sdfrbp_1
export SCAN_ENABLE         = scan_en
export SCAN_CHAINS         = 8
export SCAN_CLOCKS         = reg_clk clk
export SCAN_BALANCE        = 0.05
export SCAN_STRIP          = 40
export SYNC_FIRST          = *.meta*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export UTILIZATION         = 0.46
# room for buffers and resizing that placement adds before the tree
export UTILIZATION_GROWTH  = 0.03
# die width and height in um once the outline is frozen; empty derives it
export DIE_SIZE            = 2455.20 1534.68
# starting utilization of the netlist the outline was frozen on (run r10c)
export FROZEN_UTILIZATION  = 0.460
export ASPECT_RATIO        = 1.6
export KEEPOUT_SHARE       = 0.15
export KEEPOUT_WIDTH       = 840
export KEEPOUT_LAYERS      = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
export CORE_MARGIN         = 15.12
export SITE                = CoreSite
export MACRO_BAND          = 130
export MACRO_HALO          = 4
# open strip along each macro's pin edge on Metal2, um (pins are 0.26 um deep)
export MACRO_PIN_STRIP     = 1.0
export TRACK_PITCH_X       = 0.48
export TRACK_PITCH_Y       = 0.42
export SIGNAL_LAYERS       = Metal1 Metal2 Metal3 Metal4 Metal5
export MIN_SIGNAL_LAYER    = Metal2
export MAX_SIGNAL_LAYER    = Metal5
export PIN_LAYER_H         = Metal3
export PIN_LAYER_V         = Metal2

# free strip between each macro column and the engine
export ENGINE_CLEARANCE    = 100
export ENGINE_FLOPS        = u_engine.*

# macro columns, south to north, in pairs facing across a band
export WEST_COLUMN         = *g_stream??0??.u_ks_fifo.u_upper.* *g_stream??0??.u_ks_fifo.u_lower.* \
                             *u_key_store.g_bank??1??.upper.*   *u_key_store.g_bank??1??.lower.* \
                             *u_key_store.g_bank??0??.upper.*   *u_key_store.g_bank??0??.lower.*
export EAST_COLUMN         = *g_stream??1??.u_ks_fifo.u_upper.* *g_stream??1??.u_ks_fifo.u_lower.* \
                             *g_stream??2??.u_ks_fifo.u_upper.* *g_stream??2??.u_ks_fifo.u_lower.*

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

export GRID_TM1_WIDTH      = 2.2
export GRID_TM1_PITCH      = 60.0
export GRID_TM2_WIDTH      = 5.0
export GRID_TM2_PITCH      = 20.0
export GRID_M5_WIDTH       = 2.0
export GRID_M5_PITCH       = 15.0
export GRID_TAP_LENGTH     = 20.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
# soft blockage over the mouth end of each key band, um
export KEY_BAND_MOUTH_BLOCK = 200
export KEY_MACRO           = RM_IHPSG13_1P_64x64_c2_bm_bist
# A global route of the plain timing-driven placement had no overflow, and
# the routability mode only inflated cells, so it is off.
export PLACE_ROUTABILITY   = 0

# loads that share one tie cell: the kit's fanout limit, and their span, um
export TIE_FANOUT          = 8
export TIE_SPAN            = 60

# port drivers and the electrical margins of every repair
export PORT_BUFFER         = sg13g2_buf_4
# one for each part of a net's loads that a macro separates
export SPLIT_NET_BUFFER    = sg13g2_buf_4
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
