# ===========================================================================
# slvt_share.tcl : SLVT share of the standard cells
# ===========================================================================

# Started from tclsh, the script runs itself again inside openroad. A run
# that stops before its verdict line (a Tcl error or a crash) is a failure.
if {[info commands ::ord::get_db] eq ""} {
  set ::env(BPS_CHECK_ARGS) $argv
  set command [list openroad -exit -no_init -no_splash -threads 4 [info script]]
  if {[catch {open "|$command 2>@stderr" r} channel]} {
    puts "slvt_share: FAIL (openroad did not start: $channel)"
    exit 2
  }
  set verdict ""
  while {[gets $channel line] >= 0} {
    puts $line
    if {[regexp {^slvt_share: (PASS|FAIL)} $line]} {
      set verdict $line
    }
  }
  set status 0
  if {[catch {close $channel} message options]} {
    lassign [dict get $options -errorcode] kind process code
    set status [expr {$kind eq "CHILDSTATUS" ? $code : 2}]
  }
  if {$verdict eq ""} {
    puts "slvt_share: FAIL (could not run: openroad stopped with status $status)"
    exit 2
  }
  exit $status
}

proc give_up {message} {
  puts "ERROR: $message"
  puts "slvt_share: FAIL (could not run)"
  exit 2
}

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

set usage {tclsh scripts/slvt_share.tcl --db DATABASE [--limit PERCENT]}
set options [dict create --db "" --limit 32]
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
set limit    [dict get $options --limit]
if {$database eq "" || ![file isfile $database]} {
  give_up "no database at '$database'; usage: $usage"
}
if {![string is double -strict $limit]} {
  give_up "limit '$limit' is not a number"
}

# ---------------------------------------------------------------------------
# Cell count by threshold voltage
# ---------------------------------------------------------------------------

if {[catch {read_db $database} message]} {
  give_up "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no block"
}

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
