# ===========================================================================
# placed_timing.tcl : slow-corner slack by unit, register group and port
# ===========================================================================

source [file join [file dirname [info script]] check_common.tcl]
set check_name placed_timing
run_in_openroad

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

set usage {tclsh scripts/placed_timing.tcl --db DATABASE [--spef FILE] [--paths N]}
set options [read_options $usage [dict create --db "" --spef "" --paths 3]]
set database [dict get $options --db]
set spef     [dict get $options --spef]
set paths    [dict get $options --paths]
if {$spef ne "" && ![file isfile $spef]} {
  give_up "no parasitics at '$spef'"
}
require_constraints

# ---------------------------------------------------------------------------
# Slow corner, functional mode
# ---------------------------------------------------------------------------

lassign [open_slow_functional $database] block tree_built
# The flow estimates the tree's wires on M5, as it routes them there
set_wire_rc -clock -layer M5
set parasitics [read_parasitics $spef]

# ---------------------------------------------------------------------------
# Endpoint groups
# ---------------------------------------------------------------------------

# Register groups are matched on names with the netlist's escapes removed.
# The first pattern that matches takes the register.
set register_groups {
  "accumulator word register"  {^accumulator\.acc_wdata\[}
  "accumulator"                {^accumulator\.}
  "front end"                  {^ingress\.}
  "input buffer"               {^input_buffer\.}
  "context store read data"    {^context_store\.srch_rdata}
  "context store"              {^context_store\.}
  "pair aligner"               {^search\.g_aligned\.}
  "search lanes"               {^search\.g_lane\[}
  "normalizer"                 {^search\.normalizer\.}
  "best pair"                  {^search\.(best_|winner_)}
  "search control"             {^search\.}
  "egress"                     {^egress\.}
  "top"                        {.}
}
set port_groups {
  "west inputs"   {rst_n srs_valid srs_data* srs_last scan_en scan_in*}
  "west outputs"  {srs_ready scan_out*}
  "east inputs"   {rsp_ready}
  "east outputs"  {rsp_valid rsp_data*}
}

set members [dict create]
foreach {group pattern} $register_groups {
  dict set members $group {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach {group pattern} $register_groups {
    if {[regexp $pattern $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI SE ENA}} {
          dict lappend members $group [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Worst path of each group
# ---------------------------------------------------------------------------

proc path_row {group kind objects} {
  if {![llength $objects]} {
    return [list $group 0 "-" "-" "-"]
  }
  set found [find_timing_paths {*}$kind -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    return [list $group [llength $objects] "unconstrained" "-" "-"]
  }
  set path [lindex $found 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  return [list $group [llength $objects] [format %.1f $slack] $start $end]
}

set rows {}
dict for {group pins} $members {
  if {![llength $pins]} continue
  lappend rows [path_row $group [list -to $pins] $pins]
}
foreach {group names} $port_groups {
  set ports [get_ports -quiet $names]
  if {[string match "*inputs" $group]} {
    lappend rows [path_row $group [list -from $ports] $ports]
  } else {
    lappend rows [path_row $group [list -to $ports] $ports]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "Setup slack by endpoint group, slow corner, functional mode"
puts "Database $database, parasitics [string map {\n { }} $parasitics], clock tree [expr {$tree_built ? {built} : {ideal}}]"
puts ""
set format "%-26s %9s %9s  %-60s %s"
puts [format $format Group Endpoints Slack Startpoint Endpoint]
set worst ""
foreach row $rows {
  lassign $row group count slack start end
  puts [format $format $group $count $slack $start $end]
  if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
    set worst $slack
  }
}
puts ""
report_tns
report_wns

puts ""
puts "Worst $paths paths of the port groups and the word register"
foreach {group names} $port_groups {
  set ports [get_ports -quiet $names]
  if {[string match "*inputs" $group]} {
    report_checks -from $ports -path_delay max -group_path_count $paths -format end
    report_checks -from $ports -path_delay max -fields {fanout cap slew} -digits 1
  } else {
    report_checks -to $ports -path_delay max -group_path_count $paths -format end
    report_checks -to $ports -path_delay max -fields {fanout cap slew} -digits 1
  }
}
set word [dict get $members "accumulator word register"]
if {[llength $word]} {
  report_checks -to $word -path_delay max -fields {fanout cap slew} -digits 1
}

if {$worst ne "" && $worst >= 0} {
  puts [format "placed_timing: PASS (worst group slack %.1f ps)" $worst]
  exit 0
}
puts [format "placed_timing: FAIL (worst group slack %s ps)" $worst]
exit 1
