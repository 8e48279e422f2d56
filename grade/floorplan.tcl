# ===========================================================================
# floorplan.tcl : grade floorplan with its threshold voltage plan
# ===========================================================================

source $::env(BPS_FLOW)/floorplan.tcl
source grade/vt_plan.tcl
