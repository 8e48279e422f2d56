# ===========================================================================
# flag.tcl : saturation-flag ECO on release 1.0's routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set summary      $::env(REPORTS_DIR)/flag_summary.txt
set started      [clock seconds]

proc step {name} {
  utl::info FLW 960 [format "flag: %s at %d s, %.1f GB resident" $name \
    [expr {[clock seconds] - $::started}] [expr {[exec ps -o rss= -p [pid]] / 1048576.0}]]
}

# ---------------------------------------------------------------------------
# Database, constraints and parasitics
# ---------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

read_db $::env(FLAG_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
foreach sdc $::env(BPS_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Release 1.0's sign-off extraction. The new and rerouted nets take their
# parasitics from the incremental global routes.
read_spef -corner slow $::env(FLAG_SPEF_SLOW)
read_spef -corner fast $::env(FLAG_SPEF_FAST)
step "parasitics read"

# Nets of the release found by eco/find_nets.py
source $::env(FLAG_NETS)

set block [ord::get_db_block]
set db    [ord::get_db]

proc figures {} {
  return [dict create \
    setup_slow [worst_slack -corner slow -max] \
    hold_fast  [worst_slack -corner fast -min] \
    hold_slow  [worst_slack -corner slow -min] \
    tns_setup  [total_negative_slack -corner slow -max] \
    tns_hold   [total_negative_slack -corner fast -min]]
}

set before [figures]
utl::info FLW 961 [format "flag: before, setup %.2f ps (slow), hold %.2f ps (fast)" \
  [dict get $before setup_slow] [dict get $before hold_fast]]

# ---------------------------------------------------------------------------
# Lookup
# ---------------------------------------------------------------------------

# A register is named as in the RTL, with the suffix that synthesis gives
# its cell type. The database keeps the brackets of a name escaped.
proc register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 962 "flag: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 963 "flag: [$inst getName]/$pin has no net"
  }
  return $net
}

# A register's state is taken where the new load costs the release least:
# from its output net, or from the output of a non-inverting buffer that the
# output already drives, whichever driver has the most setup slack. The
# scan flops drive weakly, and a new pin with its wire on a register's own
# output slows every path through it; the buffers behind a register often
# drive only paths with hundreds of picoseconds to spare.
proc setup_slack_through {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {![llength $found]} {
    utl::error FLW 969 "flag: no timing pin [$inst getName]/$pin"
  }
  set path [lindex [find_timing_paths -through $found -path_delay max] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [expr {[$path slack] * 1e12}]
}

proc register_tap {name pin} {
  set inst [register $name]
  set best_net [pin_net $inst $pin]
  set best_slack [setup_slack_through $inst $pin]
  set best_driver "[$inst getName]/$pin"
  foreach iterm [$best_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![$iterm isInputSignal]} continue
    if {![regexp {^BUF} [[$load getMaster] getName]]} continue
    set slack [setup_slack_through $load Y]
    if {$slack > $best_slack} {
      set best_net [pin_net $load Y]
      set best_slack $slack
      set best_driver "[$load getName]/Y"
    }
  }
  utl::info FLW 968 [format "flag: %s/%s taken from %s (%s), setup slack %.1f ps" \
    $name $pin $best_driver [$best_net getName] $best_slack]
  dict set ::taps "$name/$pin" [list $best_driver $best_slack]
  return $best_net
}

proc found_net {label} {
  set net [[ord::get_db_block] findNet $::flag_net($label)]
  if {$net eq "NULL"} {
    utl::error FLW 964 "flag: net $::flag_net($label) ($label) not in the database"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register of a group nearest to a point
proc nearest {pattern point} {
  set best ""
  set distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "flag: no register matches $pattern"
  }
  return $best
}

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

set added {}
set touched {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 966 "flag: net $name exists"
  }
  return $net
}

# A gate goes to the middle of the cells that drive its inputs, or of those
# that drive the nets given as its anchor; the legalizer then finds it a
# site there. Its output net is created with it.
proc gate {name master inputs {anchor {}}} {
  set cell_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
  }
  if {![llength $anchor]} {
    set anchor [dict values $inputs]
  }
  foreach net $anchor {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isOutputSignal]} continue
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    utl::error FLW 972 "flag: no input of $name has a driver yet"
  }
  set output [new_net "${name}_out"]
  [$inst findITerm Y] connect $output
  dict set ::touched [$output getName] 1
  $inst setLocation [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}] \
    [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $output
}

# A new register takes the clock net and scan enable of its group's nearest
# register and enters the scan chain just ahead of it.
proc flop {name master neighbour data state} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm CLK] connect [pin_net $neighbour CLK]
  [$inst findITerm SE] connect [pin_net $neighbour SE]
  [$inst findITerm D] connect $data
  set scan_in [pin_net $neighbour SI]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm QN] connect $state
  [$neighbour findITerm SI] connect $state
  foreach net [list [pin_net $neighbour CLK] $scan_in $data $state] {
    dict set ::touched [$net getName] 1
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  utl::info FLW 967 "flag: $name clocked by [[pin_net $neighbour CLK] getName], scan ahead of [$neighbour getName]"
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
step "incremental routing started"

# Registers of the release
set taps {}
set first_n     [register_tap accumulator.s4_meta_q\[14\] QN]
set context_n   [register_tap accumulator.s4_meta_q\[12\] QN]
set done_n      [register_tap accumulator.ctx_done_ctx QN]
set word_n      {}
foreach bit {4 5 6 7 8 9 10} {
  lappend word_n [register_tap accumulator.s4_meta_q\[$bit\] QN]
}
set slot_n [list [register_tap accumulator.imag_lane\[1\] QN] \
  [register_tap accumulator.imag_lane\[2\] QN] \
  [register_tap accumulator.s4_meta_q\[3\] QN]]

# Flag registers, named as the patched synthesis names them. Their outputs
# feed back into their own next-state gates, so the nets come first.
set names [dict create \
  flag0   {accumulator.saturated_q\[0\]$_DFFE_PP_} \
  flag1   {accumulator.saturated_q\[1\]$_DFFE_PP_} \
  pending {search.pending_saturated$_DFFE_PP_} \
  active  {search.active_saturated$_DFFE_PP_}]
set flag0_n   [new_net flag_saturated0_n]
set flag1_n   [new_net flag_saturated1_n]
set pending_n [new_net flag_pending_n]
set active_n  [new_net flag_active_n]

# Registers, each beside its group: the accumulator's flags on the word
# register's clock, the search's beside the tag's queue slot 0 and active tag.
proc place_flop {key master group data state} {
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set point [inst_centre [$iterm getInst]]
    }
  }
  flop [dict get $::names $key] $master [nearest $group $point] $data $state
}

# Accumulator: an entry saturates when either adder's clamp select is set.
# The first entry of a user's first vector (first set, word and slot 0)
# loads its context's flag, and every later entry ORs into it.
set saturated [gate flag_saturated NAND2x2_ASAP7_75t_L [list A [found_net real_in_range] B [found_net imag_in_range]]]
set zero_low  [gate flag_zero_low AND5x1_ASAP7_75t_L [list A [lindex $word_n 0] B [lindex $word_n 1] C [lindex $word_n 2] D [lindex $word_n 3] E [lindex $word_n 4]]]
set zero_high [gate flag_zero_high AND5x1_ASAP7_75t_L [list A [lindex $word_n 5] B [lindex $word_n 6] C [lindex $slot_n 0] D [lindex $slot_n 1] E [lindex $slot_n 2]]]
set nonzero   [gate flag_nonzero NAND2x1_ASAP7_75t_L [list A $zero_low B $zero_high]]
set first     [gate flag_first_entry NOR2x1_ASAP7_75t_L [list A $first_n B $nonzero]]
set context   [gate flag_context INVx1_ASAP7_75t_L [list A $context_n]]

# The in-range nets arrive late, so each next state is one AO21 behind the
# saturation gate, and both sit beside the adders. A flag is kept unless
# the first entry of its context clears it.
set clear0 [gate flag_clear0 AND2x2_ASAP7_75t_L [list A $context_n B $first]]
set keep0  [gate flag_keep0 NOR2x1_ASAP7_75t_L [list A $flag0_n B $clear0] [list $saturated]]
set next0  [gate flag_next0 AO21x2_ASAP7_75t_L [list A1 $context_n A2 $saturated B $keep0] [list $saturated]]
set clear1 [gate flag_clear1 AND2x2_ASAP7_75t_L [list A $context B $first]]
set keep1  [gate flag_keep1 NOR2x1_ASAP7_75t_L [list A $flag1_n B $clear1] [list $saturated]]
set next1  [gate flag_next1 AO21x2_ASAP7_75t_L [list A1 $context A2 $saturated B $keep1] [list $saturated]]
place_flop flag0 SDFHx1_ASAP7_75t_L {^accumulator\.acc_wdata} $next0 $flag0_n
place_flop flag1 SDFHx1_ASAP7_75t_L {^accumulator\.acc_wdata} $next1 $flag1_n

# The closed context's flag, inverted, as the search takes it
set done       [gate flag_done_context INVx1_ASAP7_75t_L [list A $done_n]]
set presented  [gate flag_presented_n AO22x1_ASAP7_75t_L [list A1 $done B1 $done_n A2 $flag1_n B2 $flag0_n]]

# Search: slot 0 loads from the accumulator whenever the tag's slot 0
# loads, and the active register at a search start.
set load_n       [gate flag_pending_load_n INVx1_ASAP7_75t_L [list A [found_net pending_load]]]
set next_pending [gate flag_next_pending AOI22x1_ASAP7_75t_L \
  [list A1 [found_net pending_load] A2 $presented B1 $load_n B2 $pending_n]]
place_flop pending SDFHx1_ASAP7_75t_L {^search\.pending_tag\\\[0\\\]} $next_pending $pending_n
set next_active  [gate flag_next_active AOI22x1_ASAP7_75t_L \
  [list A1 [found_net start] A2 $pending_n B1 [found_net start_n] B2 $active_n]]
place_flop active SDFHx1_ASAP7_75t_L {^search\.active_tag} $next_active $active_n

# Egress: each entry's bit 34 takes the flag when a selection is written
# into it, and keeps its read-response input otherwise.
set selected [gate flag_selection INVx1_ASAP7_75t_L [list A $active_n]]
set entries {}
for {set entry 0} {$entry < 4} {incr entry} {
  set flop [register "egress.entry_word0\[[expr {64 * $entry + 34}]\]"]
  set response [pin_net $flop D]
  [$flop findITerm D] disconnect
  set bit [gate flag_entry$entry AO21x1_ASAP7_75t_L \
    [list A1 [found_net write_selection_$entry] A2 $selected B $response]]
  [$flop findITerm D] connect $bit
  lappend entries [$flop getName]
}

step "[llength $added] cells added"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every start cell is kept as it is: repair may size the new cells and add
# buffers, and resizes, moves or removes nothing of the release.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
est::set_parasitics_src detailed_routing
set skipped {-skip_gate_cloning -skip_buffer_removal -skip_pin_swap}
repair_timing -setup -setup_margin $setup_margin {*}$skipped -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$skipped -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
step "timing repair done"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step "placement legalized"

set new_cells {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - [llength $new_cells])}]
if {[llength $resized] || [llength $moved] || $removed} {
  utl::error FLW 968 "flag: start cells changed: [llength $resized] resized, [llength $moved] moved, $removed removed"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only the nets that a new pin joined are routed again; every other wire
# stays as the release drew it.
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
utl::info FLW 969 [format "flag: %d cells added, %d nets to route" [llength $new_cells] [llength $rerouted]]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/flag_congestion.rpt
step "global routing done"

set route_args [list -output_drc $::env(REPORTS_DIR)/flag_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/flag_maze.log -verbose 1]

# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That net's wires are destroyed as well and the router runs again, once.
set violations -1
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set violations [drt::detailed_route_num_drvs]
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    utl::warn FLW 970 "flag: $pin has no access point, [$net getName] is rerouted"
  }
}
step "incremental detailed routing done"
if {$violations != 0} {
  utl::error FLW 971 "flag: the incremental route ended with $violations violations, listed in flag_route_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step "fill done"

# Written ahead of the extraction, which reorders the wires into paths and
# drops the router's patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ---------------------------------------------------------------------------
# Figures after the change
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/flag.spef
read_spef -corner slow $::env(RESULTS_DIR)/flag.spef
read_spef -corner fast $::env(RESULTS_DIR)/flag.spef
set after [figures]
step "extracted"

set kinds {}
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}

set file [open $summary w]
puts $file "Saturation-flag ECO on [file normalize $::env(FLAG_START_DB)]"
puts $file "Parasitics before: [file normalize $::env(FLAG_SPEF_SLOW)] (slow), [file normalize $::env(FLAG_SPEF_FAST)] (fast)"
puts $file [format "Margins: setup %s ps, hold %s ps" $setup_margin $hold_margin]
puts $file ""
puts $file [format "%-26s %12s %12s" Figure Before After]
foreach {key label} {
  setup_slow "setup slack, slow (ps)"
  hold_fast  "hold slack, fast (ps)"
  hold_slow  "hold slack, slow (ps)"
  tns_setup  "setup TNS, slow (ps)"
  tns_hold   "hold TNS, fast (ps)"
} {
  puts $file [format "%-26s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
}
puts $file ""
puts $file [format "%-26s %12d" "cells added" [llength $new_cells]]
puts $file [format "%-26s %12d" "start cells resized" [llength $resized]]
puts $file [format "%-26s %12d" "start cells moved" [llength $moved]]
puts $file [format "%-26s %12d" "start cells removed" $removed]
puts $file [format "%-26s %12d" "nets rerouted" [llength [lsort -unique $rerouted]]]
puts $file ""
dict for {master count} $kinds {
  puts $file [format "%-26s %12d" $master $count]
}
puts $file ""
puts $file "After: parasitics extracted from the changed database with the platform's rules."
foreach inst $new_cells {
  puts $file "added   [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $entries {
  puts $file "joined  $name/D"
}
dict for {tap source} $taps {
  puts $file [format "tap     %s from %s, release setup slack %.1f ps" $tap {*}$source]
}
close $file
step "written"
