# ===========================================================================
# stage_slack.tcl : search pipeline slack per stage
# ===========================================================================

source [file join [file dirname [info script]] check_common.tcl]
set check_name stage_slack
run_in_openroad

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

# The window is 15% of the 888 ps period
set usage {tclsh scripts/stage_slack.tcl --db DATABASE [--spef FILE] [--window PS] [--document FILE --run NAME]}
set options [read_options $usage [dict create --db "" --spef "" --window 133 --document "" --run ""]]
set database [dict get $options --db]
set spef     [dict get $options --spef]
set window   [dict get $options --window]
set document [dict get $options --document]
set run      [dict get $options --run]
if {$document ne "" && $run eq ""} {
  give_up "a document needs the run's name, --run"
}
if {$spef ne "" && ![file isfile $spef]} {
  give_up "no parasitics at '$spef'"
}
if {![string is double -strict $window]} {
  give_up "window '$window' is not a number"
}
require_constraints

# ---------------------------------------------------------------------------
# Slow corner, functional mode
# ---------------------------------------------------------------------------

lassign [open_slow_functional $database] block tree_built
set parasitics [read_parasitics $spef]

# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------

# Names are matched with the netlist's escapes removed, for example
# search.g_lane[0].lane_unit.partial_sum[17]$_DFF_P_
set lane {^search\.g_lane\[\d+\]\.lane_unit\.}
set groups [dict create \
  read_data  {^context_store\.srch_rdata[01]\[} \
  align      {^search\.g_aligned\.aligner\.entry\[} \
  selects    {^search\.(g_aligned\.aligner\.g_select\[\d+\]\.source_select|g_direct\.word_select)\[} \
  decode     "${lane}(row_decoded|index_low|valid_decoded)\\M" \
  fetch      "${lane}(row_select|column_select|row_fetch|column_fetch|valid_fetch)\\M" \
  normalize  "${lane}(real_norm|imag_norm|factor_row|factor_column|row_tree|column_tree|valid_tree)\\M" \
  tree1      "${lane}(partial_sum|row_reduce|column_reduce|valid_reduce)\\M" \
  tree2      "${lane}(metric_sum|metric_carry|row_add|column_add|valid_add)\\M" \
  final_add  "${lane}(metric|metric_valid|metric_row|metric_column)\\M" \
  best       {^search\.(best_metric|best_row|best_column)\[} \
]

set members [dict map {group pattern} $groups { list }]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  dict for {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend members $group [$inst getName]
      break
    }
  }
}

# The pair aligner adds one stage between the read data and the lanes
set align [expr {[llength [dict get $members align]] ? 1 : 0}]
set cycle [dict create \
  read_data 2 selects 2 align 3 \
  decode    [expr {1 + $align}] \
  fetch     [expr {2 + $align}] \
  normalize [expr {3 + $align}] \
  tree1     [expr {4 + $align}] \
  tree2     [expr {5 + $align}] \
  final_add [expr {6 + $align}] \
  best      [expr {7 + $align}] \
]
foreach group {read_data normalize tree1 tree2 final_add best} {
  if {![llength [dict get $members $group]]} {
    give_up "no registers of group $group ([dict get $groups $group]) in $database"
  }
}

# ---------------------------------------------------------------------------
# Worst slack at each stage's data inputs
# ---------------------------------------------------------------------------

proc worst_slack {names} {
  set worst ""
  set where ""
  set timed 0
  foreach name $names {
    set pin [get_pins -quiet "$name/D"]
    if {$pin eq ""} {
      give_up "register $name has no D pin"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      give_up "no slack at [get_full_name $pin]: '$slack'"
    }
    if {abs($slack) > 1e20} continue
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [list $timed $worst $where]
}

set best_cycle [dict get $cycle best]
set first_cycle [expr {2 + $align}]
set stage_names [dict create 2 access 3 align]
dict set stage_names [dict get $cycle normalize] normalize
dict set stage_names [dict get $cycle tree1] "tree 1"
dict set stage_names [dict get $cycle tree2] "tree 2"
dict set stage_names [dict get $cycle final_add] "final add"
dict set stage_names $best_cycle best

set rows {}
for {set stage_cycle 2} {$stage_cycle <= $best_cycle} {incr stage_cycle} {
  set names {}
  set labels {}
  dict for {group group_cycle} $cycle {
    if {$group_cycle == $stage_cycle && [llength [dict get $members $group]]} {
      set names [concat $names [dict get $members $group]]
      lappend labels $group
    }
  }
  lassign [worst_slack $names] timed worst where
  if {!$timed} {
    give_up "stage at cycle $stage_cycle ([join $labels ,]) has no timed endpoint"
  }
  lappend rows [list $stage_cycle [dict get $stage_names $stage_cycle] [join $labels ,] [llength $names] $timed $worst $where]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

puts "Search pipeline setup slack per stage"
puts "Database:    $database"
puts "Corner:      slow (SS), mode func, [expr {$tree_built ? "propagated clock" : "ideal clock, no tree built"}]"
puts "Parasitics:  $parasitics"
puts "Cycle 0 is the correlation word's address cycle. The access stage ends at"
puts "the read-data registers and is shown for reference only. Above worst is"
puts "a stage's slack less the worst counted stage's. Times in ps."
puts ""

set counted {}
foreach row $rows {
  if {[lindex $row 0] >= $first_cycle} {
    lappend counted [lindex $row 5]
  }
}
set lowest [tcl::mathfunc::min {*}$counted]

# A reStructuredText simple table, ready for a run record
set widths {5 9 7 30 9 8 11 60}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set format "%-5s  %-9s  %-7s  %-30s  %9s  %8s  %11s  %s"
set table [list $rule [format $format Cycle Stage Counted "Register groups" Endpoints Slack "Above worst" "Worst endpoint"] $rule]
foreach row $rows {
  lassign $row stage_cycle stage labels registers timed worst where
  if {$stage_cycle >= $first_cycle} {
    set above [format %.1f [expr {$worst - $lowest}]]
    set in_rule yes
  } else {
    set above "-"
    set in_rule no
  }
  lappend table [format $format $stage_cycle $stage $in_rule $labels $timed [format %.1f $worst] $above "``$where``"]
}
lappend table $rule
puts [join $table \n]
puts ""

set highest [tcl::mathfunc::max {*}$counted]
set spread  [expr {$highest - $lowest}]
set summary [format "Stages counted: %d, worst slack %.1f ps, best stage %.1f ps, spread %.1f ps" \
  [llength $counted] $lowest $highest $spread]
puts $summary

# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

if {$document ne ""} {
  set verdict [expr {$spread <= $window ? "passes" : "fails"}]
  set channel [open $document w]
  puts $channel ".. [string repeat = 75]
.. [file tail $document] : search pipeline setup slack per stage
.. [string repeat = 75]

=======================================
Ozona-BPS search pipeline stage slack
=======================================

The search pipeline of Ozona-BPS is balanced so that the worst setup
slack of every stage from the read-data register on lies within $window ps
of every other such stage's (Ozona-BPS specification, section 7.2). This
document gives that slack for each stage of the routed block.

It is generated by ``scripts/stage_slack.tcl`` from the routed database of
$run with the parasitics that sign-off extracted (``[file tail $spef]``),
and ``make handoff-tables`` regenerates it.

1 Stage slack
=============

The table gives, for each stage, the cycle in which its registers are
loaded, the register groups that end it, the number of timed endpoints,
and the worst setup slack at their data inputs. Cycle 0 is the cycle in
which a correlation word's address is on the SRAM pins. The access stage
ends at the read-data registers and is shown for reference only. Above
worst is a stage's slack less the worst counted stage's. Times are in ps,
at the slow corner (SS) in the functional mode, with the clock
[expr {$tree_built ? "propagated" : "ideal, before the tree"}].

[join $table \n]

2 Result
========

[format "The table counts %d stages. The worst has %.1f ps of slack and the best\n%.1f ps, a spread of %.1f ps, so the block %s the limit of %g ps." \
  [llength $counted] $lowest $highest $spread $verdict $window]"
  close $channel
  puts "Document: $document"
}

if {$spread <= $window} {
  puts [format "stage_slack: PASS (spread %.1f ps, limit %g ps)" $spread $window]
  exit 0
}
puts [format "stage_slack: FAIL (spread %.1f ps, over the limit of %g ps)" $spread $window]
exit 1
