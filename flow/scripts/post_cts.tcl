# ===========================================================================
# post_cts.tcl : clock root, SRAM clocks, scan order and repair
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock root buffer
# ---------------------------------------------------------------------------

# The tree builder drives the macro tree and the register tree straight
# from the port, so the port's driving cell sees the whole wire up the
# centre channel. A buffer on the bottom row beside the pin takes that wire
# over, and detailed placement after repair makes it legal.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set pin_box [$clock_port getBBox]
set core    [$block getCoreArea]
set root [odb::dbInst_create $block $root_master clkbuf_root]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$root_master getWidth]) / 2}] [$core yMin]
$root setPlacementStatus PLACED

set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM clock pin is fed from the ungated tree, so that the SRAM is
# clocked with the registers around it. Nets behind a clock gate are passed
# over, since the SRAM would stop with that gate.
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

# Leaf buffers are tree buffers whose output net clocks registers. An SRAM
# is fed from the tree net SRAM_CLOCK_TAP_LEVELS levels above the leaf
# buffers' input nets, so that it is clocked ahead of the registers that
# drive its inputs and its 25 fF pin stays off the tree. Nets that feed only
# clock gates are passed over, since their arrival lies a gate and a
# subtree earlier.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set tap_levels $::env(SRAM_CLOCK_TAP_LEVELS)
set taps [dict create]
foreach net $ungated {
  if {![clocks_registers $net]} continue
  set leaf [tree_driver $net]
  if {$leaf eq ""} continue
  set tap [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $tap_levels && $tap ne "NULL"} {incr level} {
    set driver [tree_driver $tap]
    set tap [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
  if {$tap eq "NULL" || [tree_driver $tap] eq ""} continue
  dict set taps $tap [tree_driver $tap]
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_count 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {net driver} $taps {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "post_cts: no tree net to clock [$inst getName] from"
  }

  # Two buffers in series: one beside the tap net's driver, which drives
  # the long wire, and one 3 um outside the macro's pin edge, which drives
  # the pin. A single buffer at either end would put a long wire on the
  # tree net or under the 25 fF pin. Detailed placement after repair makes
  # both legal.
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {$pin_x > $centre_x ? 3 * $dbu : -3 * $dbu}]
  set height [$sram_buffer getHeight]
  lassign [$best_driver getLocation] driver_x driver_y
  set places [list \
    [list [expr {$driver_x + [[$best_driver getMaster] getWidth]}] $driver_y] \
    [list [expr {$pin_x + $offset - [$sram_buffer getWidth] / 2}] [expr {$pin_y - $pin_y % $height}]]]

  set input $best
  foreach place $places stage {0 1} {
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_${sram_count}_$stage]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_sram_${sram_count}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set input $net
  }
  $pin connect $net
  utl::info FLW 931 [format "post_cts: %s clk buffered from %s, %.1f um from the pin" \
    [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr sram_count
}

# ---------------------------------------------------------------------------
# Scan chain order
# ---------------------------------------------------------------------------

# The chains were stitched in placement order before the tree existed, so
# neighbours in a chain often hang on different leaf nets, and the shift
# path from one to the next needs hold buffers wherever the second clock
# arrives later. Each chain keeps its flops and ends, and the flops on one
# leaf net now follow each other, in the order of the first of them.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set net $head
  while {[set load [scan_load $net]] ne ""} {
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  # The chain ends at the scan_out port or its buffer, which placement
  # repair may have set behind buffers of its own on the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      set tail [$buffer findITerm A]
    }
  }
  set reached [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach found $reached {
      foreach iterm [$found getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
          lappend reached [[$buffer findITerm Y] getNet]
        }
      }
    }
    set reached [lsort -unique $reached]
  }
  if {![llength $flops] || [$tail getNet] ni $reached} {
    utl::error FLW 932 "post_cts: scan chain $chain does not run from scan_in to scan_out"
  }

  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set previous $head
  foreach {leaf members} $groups {
    foreach flop $members {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  set old_tail [$tail getNet]
  $tail disconnect
  $tail connect $previous

  # A repair buffer left without loads goes
  while {[llength [$old_tail getITerms]] == 1 && ![llength [$old_tail getBTerms]]} {
    set buffer [[lindex [$old_tail getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_tail
    set old_tail $input
  }
  utl::info FLW 933 "post_cts: scan chain $chain, [llength $flops] flops on [dict size $groups] leaf nets"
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

source scripts/hold_classes.tcl
report_hold_classes "before repair" $::env(HOLD_SLACK_MARGIN)

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_hold_classes "after repair" $::env(HOLD_SLACK_MARGIN)

# Tree and repair buffers come without supply connections.
global_connect
