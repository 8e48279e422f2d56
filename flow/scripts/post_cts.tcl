# ===========================================================================
# post_cts.tcl : SRAM clock pins, port budgets and repair after the tree
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net of the nearest tree buffer, so that
# it is clocked with the registers around it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "post_cts: no register leaf for [$inst getName]"
  }
  $pin connect $best
  utl::info FLW 931 [format "post_cts: %s clk on %s, %.1f um away" \
    [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Port budgets and repair
# ---------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
foreach sdc $::env(BPS_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# Tree and repair buffers come without supply connections.
global_connect
