# ===========================================================================
# config.mk : 1.2 GHz grade flow settings
# ===========================================================================

include flow/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard build/grade/source/rtl/*.sv))
export BPS_FUNC_PERIOD        = 833

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 833

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline and pins of the released block, so that the grade drops into the
# same place on the die. The core size is the one that release 1.0 derived
# from its cell area, before initialization snapped it to the rows and sites
# (core 2.052 to 206.010 by 2.160 to 147.690 um, die 208.012 x 149.800 um).
export BPS_CORE_SIZE          = 204.012 145.800
export BPS_PIN_TABLE          = grade/pin_table.tcl

export POST_FLOORPLAN_TCL     = grade/floorplan.tcl

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Core M5 straps in the band between the SRAM rows reach the outermost rail
# at each SRAM halo (pdn.tcl), so that no rail there is fed from its ends.
export BPS_CHANNEL_STRAPS     = 1

# ---------------------------------------------------------------------------
# Threshold voltage plan
# ---------------------------------------------------------------------------

# Every RVT cell becomes LVT. The register groups below, with the logic of
# their fan-in cones, become SLVT: the accumulator's saturating add into
# the word register and the flags, the front end's status counters, each
# lane's operand, final-add and tree outputs, the best-pair compare and
# the egress credit counters. These were the groups under 40 ps of slack
# at the first global placement with LVT in place of RVT.
export BPS_SLVT_GROUPS        = accumulator.acc_wdata* accumulator.saturated_q* \
                                ingress.vector_count_q* ingress.user_count_q* ingress.error_count_q* \
                                search.g_lane*.lane_unit.factor_row* search.g_lane*.lane_unit.factor_column* \
                                search.g_lane*.lane_unit.metric* search.best_* \
                                egress.credits* egress.count*
export BPS_SLVT_PLAN_LIMIT    = 28

# The first tree stage had 160 ps more slack than the worst stage at the
# first placement with this plan, against the 124 ps balance window, so its
# groups and their partial-product logic go back to RVT.
export BPS_RVT_GROUPS         = search.g_lane*.lane_unit.partial_sum* search.g_lane*.lane_unit.row_reduce* \
                                search.g_lane*.lane_unit.column_reduce* search.g_lane*.lane_unit.valid_reduce*
