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
# SLVT by register group
# ---------------------------------------------------------------------------

# Each entry of BPS_SLVT_GROUPS is a register name pattern. The registers
# that match, and the logic of their fan-in cones back to the previous
# registers, are swapped to SLVT.
set vt_targets {}
foreach inst [$vt_block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach pattern $::env(BPS_SLVT_GROUPS) {
    if {[string match $pattern [$inst getName]]} {
      lappend vt_targets $inst
      break
    }
  }
}

set vt_cone [dict create]
set vt_pending {}
foreach inst $vt_targets {
  dict set vt_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend vt_pending [$iterm getNet]
    }
  }
}
set vt_seen [dict create]
while {[llength $vt_pending]} {
  set net [lindex $vt_pending end]
  set vt_pending [lreplace $vt_pending end end]
  if {[dict exists $vt_seen [$net getName]]} continue
  dict set vt_seen [$net getName] 1
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[vt_is_stop $driver] || [dict exists $vt_cone [$driver getName]]} continue
    dict set vt_cone [$driver getName] $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend vt_pending [$input getNet]
      }
    }
  }
}

set vt_slvt 0
dict for {name inst} $vt_cone {
  set master [$inst getMaster]
  if {[string match *_ASAP7_75t_SL [$master getName]]} continue
  set twin [vt_twin $master SL]
  if {$twin ne ""} {
    $inst swapMaster $twin
    incr vt_slvt
  }
}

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
  [llength $vt_targets] $vt_slvt $vt_slvt_cells $vt_cells $vt_share]
if {$vt_share > $::env(BPS_SLVT_PLAN_LIMIT)} {
  utl::error FLW 942 [format "vt_plan: SLVT share %.2f%% is over the plan's %s%%" $vt_share $::env(BPS_SLVT_PLAN_LIMIT)]
}
