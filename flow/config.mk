# ===========================================================================
# config.mk : Ozona-BPS OpenROAD-flow-scripts configuration
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export PLATFORM            = asap7
export DESIGN_NAME         = bps
export DESIGN_NICKNAME     = bps

export BPS_FLOW            = flow/scripts
export BPS_SDC             = constraints/bps.sdc constraints/bps_scan.sdc

export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE           ?= $(WORK_HOME)/bps_flow.sdc

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ---------------------------------------------------------------------------
# Corners and cells
# ---------------------------------------------------------------------------

export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS also bars DFFHQx4, which has no scan twin. The platform
# assigns the list outright, so the value is given on make's command line.

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND  = slang
export ABC_CLOCK_PERIOD_IN_PS = 888
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The hook floorplan.tcl sets the final outline. These give the same
# targets to the flow's first initialization.
export CORE_UTILIZATION    = 54
export CORE_ASPECT_RATIO   = 0.714
export CORE_MARGIN         = 2

export BPS_UTILIZATION     = 0.54
export BPS_ASPECT          = 1.4
export BPS_CHANNEL         = 25
export BPS_HALO            = 2
export BPS_CONTEXT_SRAM_PATTERN = (\d+)\D+(\d+)\D*$$

export PRE_FLOORPLAN_TCL   = $(BPS_FLOW)/scan.tcl
export POST_FLOORPLAN_TCL  = $(BPS_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = $(BPS_HALO)
export MACRO_ROWS_HALO_Y   = $(BPS_HALO)
export PDN_TCL             = $(BPS_FLOW)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(BPS_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(BPS_FLOW)/scan.tcl
export PLACE_DENSITY_LB_ADDON = 0.20

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

export CTS_BUF_LIST        = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL         = $(BPS_FLOW)/pre_cts.tcl
export POST_CTS_TCL        = $(BPS_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN   = 10

# The SRAM clock buffers tap the register tree two levels above the leaf
# buffers' input nets. The SRAMs are then clocked about 45 ps earlier than
# from the leaf buffers' inputs, ahead of most registers, which takes about
# 20 ps off the worst hold miss at their inputs.
export SRAM_CLOCK_TAP_LEVELS = 2

# The root buffer beside the clock pin sets where the mean and the latest
# sink fall. With BUFx4_ASAP7_75t_L (run 12) the slow corner read 346.3 ps
# of insertion with a mean of 294.2 ps; a BUFx12 there moved every sink
# 29 ps earlier, below the mean window. BUFx8_ASAP7_75t_L, swapped into run
# 12's routed database and timed with its sign-off parasitics, read 332.1 ps
# of insertion with a mean of 280.5 ps (fast corner 184.7 ps), inside both
# the 335 ps aim and the 300 +- 25 ps window.
export CLOCK_ROOT_BUFFER   = BUFx8_ASAP7_75t_L

# Setup repair aims 15 ps past zero, and slew and capacitance repair 20%
# inside the limits, to leave room for the change from estimated to
# extracted parasitics after detailed routing.
export SETUP_SLACK_MARGIN  = 15
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
