# ===========================================================================
# slvt_share.tcl : SLVT share of the standard cells
# ===========================================================================

source [file join [file dirname [info script]] check_common.tcl]
set check_name slvt_share
run_in_openroad

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

set usage {tclsh scripts/slvt_share.tcl --db DATABASE [--limit PERCENT]}
set options [read_options $usage [dict create --db "" --limit 32]]
set database [dict get $options --db]
set limit    [dict get $options --limit]
if {![string is double -strict $limit]} {
  give_up "limit '$limit' is not a number"
}

# ---------------------------------------------------------------------------
# Cell count by threshold voltage
# ---------------------------------------------------------------------------

set block [read_design $database]

# Taps, fillers and decaps are physical only. ASAP7 gives fillers and
# decaps the same LEF class, so the names tell them apart.
array set count {SLVT 0 LVT 0 RVT 0 SRAM 0}
array set excluded {taps 0 fillers 0 decaps 0 macros 0}
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    incr excluded(macros)
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr excluded(taps)
  } elseif {[string match DECAP* $name]} {
    incr excluded(decaps)
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    incr excluded(fillers)
  } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
    incr count([dict get {SL SLVT L LVT R RVT SRAM SRAM} $flavour])
  } else {
    lappend unparsed "[$inst getName] ($name)"
  }
}
if {[llength $unparsed]} {
  give_up "[llength $unparsed] cells of no known flavour, first: [lindex $unparsed 0]"
}

set total [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(SRAM)}]
if {$total == 0} {
  give_up "$database has no standard cells"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "SLVT share of $database"
puts "Taps, fillers and decaps are physical-only cells and are not counted."
puts ""
puts [format "%-8s %8s %8s" Flavour Cells Share]
puts [format "%-8s %8s %8s" ------- ----- -----]
foreach flavour {SLVT LVT RVT SRAM} {
  puts [format "%-8s %8d %7.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "%-8s %8d %7.2f%%" total $total 100.0]
puts ""
puts [format "Not counted: %d taps, %d fillers, %d decaps, %d macros" \
  $excluded(taps) $excluded(fillers) $excluded(decaps) $excluded(macros)]
puts ""

set share [expr {100.0 * $count(SLVT) / $total}]
if {$share <= $limit} {
  puts [format "slvt_share: PASS (SLVT %.2f%% of %d cells, limit %g%%)" $share $total $limit]
  exit 0
}
puts [format "slvt_share: FAIL (SLVT %.2f%% of %d cells, over the limit of %g%%)" $share $total $limit]
exit 1
