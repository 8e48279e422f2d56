# ===========================================================================
# register_fanout.tcl : search register fanout and clone list
# ===========================================================================

source [file join [file dirname [info script]] check_common.tcl]
set check_name register_fanout
run_in_openroad

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

set usage {tclsh scripts/register_fanout.tcl --db DATABASE [--out FOLDER] [--spef FILE] [--limit LOADS] [--count loads|pins] [--document FILE --run NAME]}
set options [read_options $usage [dict create --db "" --out build/checks --spef "" --limit 24 --count loads \
  --document "" --run ""]]
set database [dict get $options --db]
set out      [dict get $options --out]
set spef     [dict get $options --spef]
set limit    [dict get $options --limit]
set counting [dict get $options --count]
set document [dict get $options --document]
set run      [dict get $options --run]
if {$document ne "" && $run eq ""} {
  give_up "a document needs the run's name, --run"
}
if {$spef ne "" && ![file isfile $spef]} {
  give_up "no parasitics at '$spef'"
}
if {![string is integer -strict $limit]} {
  give_up "limit '$limit' is not a whole number"
}
if {$counting ni {loads pins}} {
  give_up "count '$counting' is neither loads nor pins"
}
if {[catch {file mkdir $out} message]} {
  give_up "cannot make $out: $message"
}
require_constraints

# ---------------------------------------------------------------------------
# Slow corner, functional mode
# ---------------------------------------------------------------------------

lassign [open_slow_functional $database] block tree_built
set parasitics [read_parasitics $spef]

# ---------------------------------------------------------------------------
# Search registers and copies
# ---------------------------------------------------------------------------

# Names are matched with the netlist's escapes removed, for example
# search.g_lane[0].lane_unit.exponent_limit[2]$_DFF_P_
set search_pattern {^(search\.|context_store\.(srch_rdata[01]|search_read_q|context_bank\[\d\]\.sram\[\d\]\.search_ctx_q)\M)}

# Copies that the RTL plans, by family
set lane {^search\.g_lane\[\d+\]\.lane_unit\.}
set planned [dict create \
  "exponent, shifters" {^search\.normalizer\.(exponent|exponent_lane|shift_power|shift_noise)\M} \
  "noise, lane"        {^search\.normalizer\.noise_scaled\M} \
  "one-hot select"     "${lane}(row_select|column_select)\\M" \
  "entry select"       {^search\.(g_direct\.word_select|g_aligned\.aligner\.g_select\[\d+\]\.source_select|lane_slot|lane_parity)\M} \
  "pair index"         {^search\.g_lane\[\d+\]\.lane_pair\M} \
  "multiplier operand" "${lane}(real_norm|imag_norm|factor_row|factor_column)\\M" \
  "metric valid"       "${lane}valid_add\\M" \
  "read-data pick"     {^context_store\.context_bank\[\d\]\.sram\[\d\]\.search_ctx_q\M} \
]

# Clones from timing repair or from the project's own cloning carry one of
# these marks in their names.
set tool_pattern {(?i)clone|_copy\d*$|_dup\d*$}

proc is_buffer {inst} {
  regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads on the net itself, and the cell inputs and ports reached through
# buffers and inverters
proc net_loads {net depth} {
  if {$net eq "NULL"} {
    return {0 0}
  }
  if {$depth > 64} {
    give_up "buffer chain deeper than 64 at net [$net getName]"
  }
  set direct [llength [$net getBTerms]]
  set leaves $direct
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr direct
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr leaves [lindex [net_loads [output_net $inst] [expr {$depth + 1}]] 1]
    } else {
      incr leaves
    }
  }
  return [list $direct $leaves]
}

proc pin_slack {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    return ""
  }
  set slack [get_property $found slack_max]
  if {![string is double -strict $slack]} {
    give_up "no slack at [get_full_name $found]: '$slack'"
  }
  if {abs($slack) > 1e20} {
    return ""
  }
  return [format %.1f $slack]
}

set rows {}
set instances [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set kind ""
  dict for {family pattern} $planned {
    if {[regexp $pattern $name]} {
      set kind "planned: $family"
      break
    }
  }
  if {[regexp $tool_pattern $name]} {
    set kind "clone"
  }
  if {$kind eq "" && ![regexp $search_pattern $name]} continue

  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  if {$output eq ""} {
    give_up "register $name has no output pin"
  }
  lassign [net_loads [output_net $inst] 0] direct leaves
  set group [regsub {\$.*$} [regsub -all {\[\d+\]} $name {[*]}] ""]
  set slack_out [pin_slack $inst $output]
  set slack_in  [pin_slack $inst D]
  lappend rows [list $name $group [$master getName] $direct $leaves $slack_out $slack_in $kind]
  dict set instances $name $inst
}
if {![llength $rows]} {
  give_up "no search-pipeline registers in $database"
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

set fanout_file [file join $out register_fanout.tsv]
set clone_file  [file join $out clone_list.tsv]
set header "register\tgroup\tcell\tpin_loads\tloads\tslack_out_ps\tslack_in_ps\tcopy"
set fanout_channel [open $fanout_file w]
set clone_channel  [open $clone_file w]
puts $fanout_channel $header
puts $clone_channel  $header
foreach row $rows {
  puts $fanout_channel [join $row \t]
  if {[lindex $row 7] ne ""} {
    puts $clone_channel [join $row \t]
  }
}
close $fanout_channel
close $clone_channel

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

proc lowest {values} {
  set known [lsearch -all -inline -not -exact $values ""]
  if {![llength $known]} {
    return "-"
  }
  return [tcl::mathfunc::min {*}$known]
}

puts "Search register fanout"
puts "Database:    $database"
puts "Corner:      slow (SS), mode func, [expr {$tree_built ? "propagated clock" : "ideal clock, no tree built"}]"
puts "Parasitics:  $parasitics"
puts "Loads are the cell inputs and ports reached through buffers and"
puts "inverters. Pin loads are those on the register's own output net."
puts "The limit of $limit applies to [expr {$counting eq "pins" ? "pin loads" : "loads"}]."
puts "Slack out is the worst setup slack of the paths the register launches."
puts ""

set column [expr {$counting eq "pins" ? 3 : 4}]
set summary [dict create]
foreach row $rows {
  lassign $row name group cell direct leaves slack_out slack_in kind
  dict lappend summary $group $row
}
set format "%-52s  %5s  %9s  %5s  %5s  %9s"
puts [format $format "Register group" Count "Pin loads" Loads Over "Slack out"]
puts [format $format [string repeat - 52] ----- --------- ----- ----- ---------]
foreach group [lsort [dict keys $summary]] {
  set members [dict get $summary $group]
  set pin_loads [lmap row $members {lindex $row 3}]
  set loads [lmap row $members {lindex $row 4}]
  set counted [lmap row $members {lindex $row $column}]
  set over [llength [lsearch -all -integer -exact [lmap value $counted {expr {$value > $limit}}] 1]]
  puts [format $format $group [llength $members] [tcl::mathfunc::max {*}$pin_loads] \
    [tcl::mathfunc::max {*}$loads] $over [lowest [lmap row $members {lindex $row 5}]]]
}
puts ""

set over_limit [lsort -integer -decreasing -index $column [lsearch -all -inline -exact -not \
  [lmap row $rows {expr {[lindex $row $column] > $limit ? $row : ""}}] ""]]
set format "%-62s  %9s  %5s  %9s"
puts "Registers over the limit: [llength $over_limit]"
if {[llength $over_limit]} {
  puts [format $format Register "Pin loads" Loads "Slack out"]
  puts [format $format [string repeat - 62] --------- ----- ---------]
  foreach row $over_limit {
    lassign $row name group cell direct leaves slack_out
    puts [format $format $name $direct $leaves [expr {$slack_out eq "" ? "-" : $slack_out}]]
  }
}
puts ""

set clones [lsearch -all -inline -not -exact [lmap row $rows {expr {[lindex $row 7] ne "" ? $row : ""}}] ""]
puts "Clone list: [llength $clones] registers"
set format "%-28s  %9s  %11s  %9s"
puts [format $format Copy Registers Loads "Slack out"]
puts [format $format [string repeat - 28] --------- ----------- ---------]
foreach kind [lsort -unique [lmap row $clones {lindex $row 7}]] {
  set members [lsearch -all -inline -index 7 -exact $clones $kind]
  set loads [lmap row $members {lindex $row 4}]
  puts [format $format $kind [llength $members] \
    "[tcl::mathfunc::min {*}$loads] to [tcl::mathfunc::max {*}$loads]" [lowest [lmap row $members {lindex $row 5}]]]
}
puts ""
set format "%-28s  %-62s  %9s  %5s  %9s"
puts [format $format Copy Register "Pin loads" Loads "Slack out"]
puts [format $format [string repeat - 28] [string repeat - 62] --------- ----- ---------]
foreach row [lsort -index 7 [lsort -index 0 $clones]] {
  lassign $row name group cell direct leaves slack_out slack_in kind
  puts [format $format $kind $name $direct $leaves [expr {$slack_out eq "" ? "-" : $slack_out}]]
}
puts ""
puts "Files: $fanout_file, $clone_file"
puts ""

set highest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row $column}]]
if {![llength $over_limit]} {
  set result [format "%d search-pipeline registers are checked. The most loads on one\nregister are %d, against the limit of %d, and no register is over it." \
    [llength $rows] $highest $limit]
} else {
  set result [format "%d search-pipeline registers are checked. %d drive more than %d\nloads, the most %d." \
    [llength $rows] [llength $over_limit] $limit $highest]
}

# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

# Registers that load the same net at the same clock hold the same value, so
# they form one copy set. The net and the clock are each traced back through
# buffers and inverters to their first other driver, with the parity of the
# inverters passed.
proc signal_root {iterm} {
  set parity 0
  for {set depth 0} {$depth <= 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list unconnected $parity]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $parity]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $parity]
    }
    if {[regexp {INV} [[$inst getMaster] getName]]} {
      set parity [expr {!$parity}]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
        break
      }
    }
  }
  give_up "buffer chain deeper than 64 at net [[$iterm getNet] getName]"
}

proc copy_key {inst} {
  set data  [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data eq "NULL" || $clock eq "NULL"} {
    return ""
  }
  return [concat [signal_root $data] [lindex [signal_root $clock] 0]]
}

if {$document ne ""} {
  set sets [dict create]
  foreach row $rows {
    set name [lindex $row 0]
    set key [copy_key [dict get $instances $name]]
    if {$key ne ""} {
      dict lappend sets $key $row
    }
  }

  # A set's source is its first register in name order that carries no
  # clone mark, and every other register of the set is a copy of it
  set copies {}
  set copy_sets [dict create]
  dict for {key members} $sets {
    if {[llength $members] < 2} continue
    set members [lsort -dictionary -index 0 $members]
    set originals [lsearch -all -inline -not -exact -index 7 $members clone]
    if {![llength $originals]} {
      set originals $members
    }
    set source [lindex $originals 0 0]
    foreach member $members {
      if {[lindex $member 0] ne $source} {
        lappend copies [list {*}$member $source]
      }
    }
    set family [lindex [lsearch -inline -exact -index 0 $members $source] 7]
    dict incr copy_sets $family
  }

  set families [dict create]
  foreach row $rows {
    set kind [lindex $row 7]
    if {$kind ne ""} {
      dict lappend families $kind $row
    }
  }
  set family_rule [join [lmap width {28 9 9 6 11 11} {string repeat = $width}] "  "]
  set family_format "%-28s  %9s  %9s  %6s  %11s  %11s"
  set family_table [list $family_rule \
    [format $family_format Family Registers "Copy sets" Copies Loads "Worst slack"] $family_rule]
  foreach kind [lsort [dict keys $families]] {
    set members [dict get $families $kind]
    set loads [lmap row $members {lindex $row 4}]
    set copied [llength [lsearch -all -exact -index 7 $copies $kind]]
    set set_count [expr {[dict exists $copy_sets $kind] ? [dict get $copy_sets $kind] : 0}]
    lappend family_table [format $family_format [regsub {^planned: } $kind ""] [llength $members] \
      $set_count $copied "[tcl::mathfunc::min {*}$loads] to [tcl::mathfunc::max {*}$loads]" \
      [lowest [lmap row $members {lindex $row 5}]]]
  }
  lappend family_table $family_rule

  set name_width 6
  foreach copy $copies {
    set name_width [expr {max($name_width, [string length [lindex $copy 0]] + 4, [string length [lindex $copy end]] + 4)}]
  }
  set copy_rule [join [lmap width [list $name_width $name_width 9 5 7] {string repeat = $width}] "  "]
  set copy_format "%-${name_width}s  %-${name_width}s  %9s  %5s  %7s"
  set copy_table [list $copy_rule [format $copy_format Copy Source "Pin loads" "Loads" "Slack"] $copy_rule]
  foreach copy [lsort -index 7 [lsort -dictionary -index 0 $copies]] {
    lassign $copy name group cell direct leaves slack_out slack_in kind source
    lappend copy_table [format $copy_format "``$name``" "``$source``" $direct $leaves \
      [expr {$slack_out eq "" ? "-" : $slack_out}]]
  }
  lappend copy_table $copy_rule

  set tool_clones [lsearch -all -inline -exact -index 7 $rows clone]
  if {[llength $tool_clones]} {
    set repair_text "[llength $tool_clones] registers carry a clone mark from timing repair or\nfrom the project's own cloning. They are listed among the copies below,\neach against the register it was cloned from."
  } else {
    set repair_text "No register in this database carries a clone mark (``clone``, ``_copy``\nor ``_dup`` in its name), so timing repair cloned no register, and every\ncopy below is planned in the RTL."
  }

  set channel [open $document w]
  puts $channel ".. [string repeat = 75]
.. [file tail $document] : search register copies with loads and slack
.. [string repeat = 75]

=================================
Ozona-BPS register clone list
=================================

After routing, no search-pipeline register of Ozona-BPS may drive more than
$limit loads (Ozona-BPS specification, section 7.3). The broadcast values are
therefore held in copies that the RTL plans, and any register that timing
repair clones joins them. This document lists every copy with its source
register, its loads and its slack.

It is generated by ``scripts/register_fanout.tcl`` from the routed database
of $run with the parasitics that sign-off extracted (``[file tail $spef]``),
and ``make handoff-tables`` regenerates it.

1 Fanout
========

$result

Loads are the cell inputs and ports reached through buffers and inverters,
and pin loads those on the register's own output net. Slack is the worst
setup slack of the paths that a register launches, in ps, at the slow
corner (SS) in the functional mode. A register without a timed path shows
a dash.

2 Copy families
===============

The table counts the registers of each family that the RTL plans, with
their copies, the range of their loads and their worst slack. Registers
that load the same net at the same clock, traced back through buffers and
inverters, form one copy set. The first register of a set in name order is
its source and the others are its copies. A family whose registers form no
set, such as the one-hot selects, holds decoded values rather than copies.

[join $family_table \n]

3 Clones from timing repair
===========================

$repair_text

4 Copies
========

The table lists every copy with its source, its pin loads and loads, and
its slack. Register names are the instance names of the final netlist.
Synthesis flattens a register array, so the copies of one vector appear as
consecutive ranges of one name.

[join $copy_table \n]"
  close $channel
  puts "Document: $document, [llength $copies] copies in [dict size [dict filter $sets script {key members} {expr {[llength $members] > 1}}]] sets"
}

if {![llength $over_limit]} {
  puts "register_fanout: PASS ([llength $rows] registers, most $counting $highest, limit $limit)"
  exit 0
}
puts "register_fanout: FAIL ([llength $over_limit] of [llength $rows] registers over $limit $counting, most $highest)"
exit 1
