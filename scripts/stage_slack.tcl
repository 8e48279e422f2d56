# ===========================================================================
# stage_slack.tcl : search pipeline slack per stage
# ===========================================================================

# Started from tclsh, the script runs itself again inside openroad. A run
# that stops before its verdict line (a Tcl error or a crash) is a failure.
if {[info commands ::ord::get_db] eq ""} {
  set ::env(BPS_CHECK_ARGS) $argv
  set command [list openroad -exit -no_init -no_splash -threads 4 [info script]]
  if {[catch {open "|$command 2>@stderr" r} channel]} {
    puts "stage_slack: FAIL (openroad did not start: $channel)"
    exit 2
  }
  set verdict ""
  while {[gets $channel line] >= 0} {
    puts $line
    if {[regexp {^stage_slack: (PASS|FAIL)} $line]} {
      set verdict $line
    }
  }
  set status 0
  if {[catch {close $channel} message options]} {
    lassign [dict get $options -errorcode] kind process code
    set status [expr {$kind eq "CHILDSTATUS" ? $code : 2}]
  }
  if {$verdict eq ""} {
    puts "stage_slack: FAIL (could not run: openroad stopped with status $status)"
    exit 2
  }
  exit $status
}

proc give_up {message} {
  puts "ERROR: $message"
  puts "stage_slack: FAIL (could not run)"
  exit 2
}

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

# The window is 15% of the 888 ps period
set usage {tclsh scripts/stage_slack.tcl --db DATABASE [--spef FILE] [--window PS]}
set options [dict create --db "" --spef "" --window 133]
set words [expr {[info exists ::env(BPS_CHECK_ARGS)] ? $::env(BPS_CHECK_ARGS) : ""}]
if {[llength $words] % 2} {
  give_up "options come in pairs: $words"
}
foreach {key value} $words {
  if {![dict exists $options $key]} {
    give_up "unknown option $key; usage: $usage"
  }
  dict set options $key $value
}
set database [dict get $options --db]
set spef     [dict get $options --spef]
set window   [dict get $options --window]
if {$database eq "" || ![file isfile $database]} {
  give_up "no database at '$database'; usage: $usage"
}
if {$spef ne "" && ![file isfile $spef]} {
  give_up "no parasitics at '$spef'"
}
if {![string is double -strict $window]} {
  give_up "window '$window' is not a number"
}
foreach sdc {constraints/bps.sdc constraints/bps_scan.sdc} {
  if {![file isfile $sdc]} {
    give_up "$sdc not found: run from the repository root"
  }
}

# ---------------------------------------------------------------------------
# Slow corner, functional mode
# ---------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins, which are harmless
suppress_message STA 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib
foreach library $libraries {
  if {![file isfile $library]} {
    give_up "library $library not found"
  }
  read_liberty $library
}

if {[catch {read_db $database} message]} {
  give_up "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no block"
}

# A built tree has only buffers and inverters on the clock port's net
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  give_up "no clock port clk"
}
set tree_built 1
foreach iterm [[$clock_port getNet] getITerms] {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 0
  }
}

set ::env(SIGNOFF_MODE) func
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/bps.sdc
read_sdc constraints/bps_scan.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/orfs/flow/platforms/asap7/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------

# Names are matched with the netlist's escapes removed, for example
# search.g_lane[0].lane_unit.partial_sum[17]$_DFF_P_
set lane {^search\.g_lane\[\d+\]\.lane_unit\.}
set groups [dict create \
  read_data  {^context_store\.srch_rdata[01]\[} \
  align      {^search\.g_aligned\.aligner\.entry\[} \
  selects    {^search\.(g_aligned\.aligner\.source_select|g_direct\.word_select)\[} \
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
puts $rule
puts [format $format Cycle Stage Counted "Register groups" Endpoints Slack "Above worst" "Worst endpoint"]
puts $rule
foreach row $rows {
  lassign $row stage_cycle stage labels registers timed worst where
  if {$stage_cycle >= $first_cycle} {
    set above [format %.1f [expr {$worst - $lowest}]]
    set in_rule yes
  } else {
    set above "-"
    set in_rule no
  }
  puts [format $format $stage_cycle $stage $in_rule $labels $timed [format %.1f $worst] $above "``$where``"]
}
puts $rule
puts ""

set highest [tcl::mathfunc::max {*}$counted]
set spread  [expr {$highest - $lowest}]
puts [format "Stages counted: %d, worst slack %.1f ps, best stage %.1f ps, spread %.1f ps" \
  [llength $counted] $lowest $highest $spread]
if {$spread <= $window} {
  puts [format "stage_slack: PASS (spread %.1f ps, limit %g ps)" $spread $window]
  exit 0
}
puts [format "stage_slack: FAIL (spread %.1f ps, over the limit of %g ps)" $spread $window]
exit 1
