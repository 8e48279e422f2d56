# ===========================================================================
# vt_plan.tcl : threshold voltage plan of the 1.2 GHz grade
# ===========================================================================

set vt_block [ord::get_db_block]
set vt_db    [ord::get_db]

proc vt_twin {master flavor} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavor" twin]} {
    return ""
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    return ""
  }
  return $twin_master
}

proc vt_is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# ---------------------------------------------------------------------------
# LVT in place of RVT
# ---------------------------------------------------------------------------

# LVT is unrestricted, so every RVT cell that synthesis chose for area is
# given its LVT twin of the same footprint.
set vt_lvt 0
foreach inst [$vt_block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_R [$master getName]]} continue
  set twin [vt_twin $master L]
  if {$twin ne ""} {
    $inst swapMaster $twin
    incr vt_lvt
  }
}
utl::info FLW 940 "vt_plan: $vt_lvt RVT cells swapped to LVT"

# ---------------------------------------------------------------------------
# Register groups and their fan-in cones
# ---------------------------------------------------------------------------

# The registers that match any of the name patterns, and the logic of their
# fan-in cones back to the previous registers
proc vt_cone {patterns} {
  set block [ord::get_db_block]
  set cone [dict create]
  set pending {}
  set registers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        incr registers
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
        break
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[vt_is_stop $driver] || [dict exists $cone [$driver getName]]} continue
      dict set cone [$driver getName] $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [list $registers $cone]
}

proc vt_swap_cone {cone flavor} {
  set swapped 0
  dict for {name inst} $cone {
    set master [$inst getMaster]
    if {[string match *_ASAP7_75t_$flavor [$master getName]]} continue
    set twin [vt_twin $master $flavor]
    if {$twin ne ""} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

# ---------------------------------------------------------------------------
# RVT on the fastest stage
# ---------------------------------------------------------------------------

# A stage much faster than the others breaks the stage balance as surely as
# a slow one, so the groups of BPS_RVT_GROUPS go back to RVT.
lassign [vt_cone $::env(BPS_RVT_GROUPS)] vt_registers vt_recovered
set vt_rvt [vt_swap_cone $vt_recovered R]
utl::info FLW 943 "vt_plan: $vt_registers registers in the RVT groups, $vt_rvt cells swapped to RVT"

# ---------------------------------------------------------------------------
# SLVT by register group
# ---------------------------------------------------------------------------

lassign [vt_cone $::env(BPS_SLVT_GROUPS)] vt_registers vt_critical
set vt_slvt [vt_swap_cone $vt_critical SL]

# ---------------------------------------------------------------------------
# Share
# ---------------------------------------------------------------------------

set vt_cells 0
set vt_slvt_cells 0
foreach inst [$vt_block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} continue
  incr vt_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr vt_slvt_cells
  }
}
set vt_share [expr {100.0 * $vt_slvt_cells / $vt_cells}]
utl::info FLW 941 [format "vt_plan: %d registers in the SLVT groups, %d cells swapped to SLVT, %d of %d cells SLVT (%.2f%%)" \
  $vt_registers $vt_slvt $vt_slvt_cells $vt_cells $vt_share]
if {$vt_share > $::env(BPS_SLVT_PLAN_LIMIT)} {
  utl::error FLW 942 [format "vt_plan: SLVT share %.2f%% is over the plan's %s%%" $vt_share $::env(BPS_SLVT_PLAN_LIMIT)]
}
