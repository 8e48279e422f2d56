# ===========================================================================
# post_cts.tcl : SRAM clock pins, port budgets and repair after the tree
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest net of the ungated tree that clocks
# registers or clock gates, so that it is clocked with the logic around it.
# Nets behind a clock gate are passed over, since the SRAM would stop with
# that gate. The south centre holds only gated logic, so there the SRAM
# shares the net that feeds the local clock gates.
set ungated {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set leaves {}
foreach net $ungated {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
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
