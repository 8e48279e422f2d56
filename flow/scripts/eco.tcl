# ===========================================================================
# eco.tcl : timing and electrical repair on the routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set clock_slew   $::env(ECO_CLOCK_SLEW)
set summary      $::env(REPORTS_DIR)/eco_summary.txt
set started      [clock seconds]

proc step {name} {
  utl::info FLW 940 [format "eco: %s at %d s, %.1f GB resident" $name \
    [expr {[clock seconds] - $::started}] [expr {[exec ps -o rss= -p [pid]] / 1048576.0}]]
}

# ---------------------------------------------------------------------------
# Database, constraints and parasitics
# ---------------------------------------------------------------------------

# The flow's slow and fast corners, and the typical corner at which
# sign-off judges the slew at clock pins. The typical views are the slow
# corner's files with TT in place of SS; a name without SS (the SRAMs'
# views, which have one corner) stays as it is.
define_corners slow typ fast
foreach corner {slow typ fast} {
  if {$corner eq "typ"} {
    set files [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
  } else {
    set files $::env([string toupper $corner]_LIB_FILES)
  }
  foreach file $files {
    if {![file isfile $file]} {
      utl::error FLW 947 "eco: Liberty file $file of the $corner corner not found"
    }
    read_liberty -corner $corner $file
  }
}

read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The constraints are read as after the tree, in the flow's merged mode, so
# that hold on the shift paths is repaired along with the functional paths.
set ::clock_tree_built 1
foreach sdc $::env(BPS_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Sign-off extracts one RC corner. Each file is still read for its own
# corner, because a single read_spef leaves the fast corner's hold a few ps
# away from sign-off's.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner typ  $::env(ECO_SPEF_TYP)
read_spef -corner fast $::env(ECO_SPEF_FAST)
step "parasitics read"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, as in
# sign-off. Slew, capacitance and fanout count over every corner, and the
# slew at clock pins at the typical corner against the ECO's aim.
proc figures {} {
  set clock_pins [clock_slew_misses $::clock_slew]
  return [dict create \
    clock_slew_pins  [llength $clock_pins] \
    clock_slew_worst [clock_slew_worst] \
    setup_slow  [worst_slack -corner slow -max] \
    setup_fast  [worst_slack -corner fast -max] \
    hold_slow   [worst_slack -corner slow -min] \
    hold_fast   [worst_slack -corner fast -min] \
    tns_setup   [total_negative_slack -corner slow -max] \
    tns_hold    [total_negative_slack -corner fast -min] \
    slew        [violations -max_slew] \
    capacitance [violations -max_capacitance] \
    fanout      [violations -max_fanout]]
}

# Register and SRAM clock pins whose slew at the typical corner, rising or
# falling, is over the aim (ps), with that slew
proc clock_pin_slew {pin} {
  set scene [sta::find_scene typ]
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3])}]
  }
  return $slew
}

proc clock_slew_misses {aim} {
  set misses {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [clock_pin_slew $pin]
    if {$slew > $aim} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return $misses
}

proc clock_slew_worst {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [clock_pin_slew $pin])}]
  }
  return $worst
}

# The timer's own fanout count crashes where no fanout limit is set, so
# every kind is counted from its report.
proc violations {kind} {
  sta::redirect_string_begin
  report_check_types $kind -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

# Master, location and the net on each pin, by instance name.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

set before [figures]
utl::info FLW 941 [format "eco: before, setup %.2f ps (slow), hold %.2f ps (fast), %d slew, %d capacitance, %d fanout violations, %d clock pins over %s ps at typical (worst %.2f ps)" \
  [dict get $before setup_slow] [dict get $before hold_fast] [dict get $before slew] \
  [dict get $before capacitance] [dict get $before fanout] \
  [dict get $before clock_slew_pins] $clock_slew [dict get $before clock_slew_worst]]

set violating [expr {[dict get $before setup_slow] < $setup_margin
                     || [dict get $before hold_fast] < $hold_margin
                     || [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0
                     || [dict get $before clock_slew_pins] > 0}]

set added    {}
set removed  {}
set resized  {}
set moved    {}
set rerouted {}
set centred  {}
set route_mode "incremental"
set after    $before

if {$violating} {
  # -------------------------------------------------------------------------
  # Repair
  # -------------------------------------------------------------------------

  remove_fillers

  # The router judges the routed clock wires at their pins against the
  # tree's double-spacing rule, which it cannot repair on wires that it
  # keeps (run 12: 205 violations between clock nets and the rails, left
  # after 64 iterations). The rule is taken off the nets, and their wires
  # stay as drawn.
  set relaxed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend relaxed $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 950 "eco: non-default rule taken off [expr {[llength $relaxed] / 2}] nets"

  set original [snapshot]
  global_route -start_incremental
  step "incremental routing started"

  # A clock net whose sinks see too much slew is one whose buffer sits at
  # one end of a long spread of sinks, as at a branch point of the tree's
  # H-structure. The buffer moves to the middle of its sinks' bounding box,
  # which halves the longest wire behind it; the legalizer then finds it a
  # site there. Timing repair below runs with that net's old parasitics,
  # and the figures after repair come from a new extraction.
  set block [ord::get_db_block]
  foreach miss [clock_slew_misses $clock_slew] {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $miss 0]]]
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $centred [$driver getName]] >= 0} continue
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      utl::warn FLW 948 "eco: [lindex $miss 0] is over the clock slew aim behind $master, which is not moved"
      continue
    }
    set xs {}
    set ys {}
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set box [[$sink getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [[$driver getMaster] getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [[$driver getMaster] getHeight]) / 2}]
    utl::info FLW 949 [format "eco: %s (%s) drives %s with %.1f ps at a clock pin; moved from %s to %s" \
      [$driver getName] $master [$net getName] [lindex $miss 1] [$driver getLocation] [list $x $y]]
    $driver setLocation $x $y
    lappend centred [$driver getName]
  }
  if {[llength $centred]} {
    step "clock buffers centred"
  }

  # The repair of slew and capacitance runs only where sign-off's parasitics
  # show a violation, and before any parasitics source is set, because on
  # the detailed-routed nets it finds no global routes to rebuffer along.
  # Its nets then carry no wire load until they are extracted again. It
  # repairs to the limits themselves, since the flow's 20% margins would
  # reopen hundreds of nets that sign-off passes.
  if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design -slew_margin 0 -cap_margin 0 -verbose
    step "electrical repair done"
  }

  # Changed nets take their parasitics from incremental global routes, and
  # every other net keeps sign-off's. Rebuffering, cloning and buffer
  # removal need global routes of nets that only have detailed wires, so
  # setup is repaired by sizing and pin swaps alone.
  est::set_parasitics_src detailed_routing
  set skipped {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
  repair_timing -setup -setup_margin $setup_margin {*}$skipped -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$skipped -verbose
  step "timing repair done"

  set repaired [snapshot]
  dict for {name cell} $repaired {
    if {![dict exists $original $name]} {
      lappend added $name
    } elseif {[lindex $cell 0] ne [lindex [dict get $original $name] 0]} {
      lappend resized $name
    }
  }
  dict for {name cell} $original {
    if {![dict exists $repaired $name]} {
      lappend removed $name
    }
  }

  # -------------------------------------------------------------------------
  # Placement
  # -------------------------------------------------------------------------

  # Only new and resized cells may move. The rest are locked for the
  # legalizer and released afterwards.
  set changed {}
  foreach name [concat $added $resized $centred] {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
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

  # -------------------------------------------------------------------------
  # Wires of changed nets
  # -------------------------------------------------------------------------

  # A net is rerouted when a cell on it was added, removed, resized, moved
  # or had a pin connected elsewhere. Every other wire stays as routed.
  set placed [snapshot]
  set touched {}
  dict for {name cell} $placed {
    lassign $cell master location nets
    if {[dict exists $original $name]} {
      set old [dict get $original $name]
      if {$master eq [lindex $old 0] && $location eq [lindex $old 1]} {
        # A cell that stays where it was keeps the wires of its other pins,
        # and only a pin moved to another net takes both nets along.
        set old_nets [lindex $old 2]
        foreach {pin net} $nets {
          if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net} {
            dict set touched $net 1
            if {[dict exists $old_nets $pin]} {
              dict set touched [dict get $old_nets $pin] 1
            }
          }
        }
        continue
      }
      if {$location ne [lindex $old 1] && ![dict exists $changed $name]} {
        lappend moved $name
      }
      foreach {pin net} [lindex $old 2] {
        dict set touched $net 1
      }
    }
    foreach {pin net} $nets {
      dict set touched $net 1
    }
  }
  foreach name $removed {
    foreach {pin net} [lindex [dict get $original $name] 2] {
      dict set touched $net 1
    }
  }

  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  utl::info FLW 942 [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets to reroute" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
  if {[llength $moved]} {
    utl::warn FLW 943 "eco: cells moved although unchanged: [lrange $moved 0 9]"
  }

  # -------------------------------------------------------------------------
  # Routing
  # -------------------------------------------------------------------------

  if {[llength $rerouted]} {
    global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    step "global routing done"

    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]

    # The router keeps the routed wires and works on the changed nets and
    # on whatever it finds in their way, for at most ECO_ROUTE_ITERATIONS
    # iterations. It can stop with DRT-1231 on a pin of a net that the
    # repair never touched. That net's wires are destroyed as well and the
    # router runs again, once.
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
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco: DRT-1231 names $pin, which has no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        utl::warn FLW 944 "eco: $pin has no access point, [$net getName] is rerouted"
      }
    }
    step "incremental detailed routing done"

    # Otherwise every signal wire is destroyed and the design is routed
    # again from the global routes, as in the flow's own detailed route.
    if {$violations != 0} {
      set reason [expr {$violations < 0 ? "DRT-1231 twice" : "$violations violations"}]
      utl::warn FLW 951 "eco: the incremental route ended with $reason, so every signal wire is routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      foreach {net rule} $relaxed {
        $net setNonDefaultRule $rule
      }
      set route_mode "full, after $reason in the incremental route"
      set full_args $route_args
      if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend full_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
      }
      detailed_route {*}$full_args
      set violations [drt::detailed_route_num_drvs]
      step "full detailed routing done"
    }

    if {$violations > 0} {
      utl::error FLW 946 "eco: $violations routing violations remain, listed in eco_route_drc.rpt"
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  step "fill done"

  # The database is written ahead of the extraction, because the extractor
  # reorders every wire into paths and drops the router's patches (run 13:
  # 22,093 M2 minimum-area markers in a database written after it).
  write_db $::env(RESULTS_DIR)/6_1_fill.odb

  # -------------------------------------------------------------------------
  # Figures after repair
  # -------------------------------------------------------------------------

  # The changed nets have no sign-off parasitics yet, so the whole database
  # is extracted with the platform's rules for the figures after repair.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef -corner slow $::env(RESULTS_DIR)/eco.spef
  read_spef -corner fast $::env(RESULTS_DIR)/eco.spef
  read_spef -corner typ  $::env(RESULTS_DIR)/eco.spef
  set after [figures]
  step "extracted"
} else {
  utl::info FLW 945 [format "eco: nothing to change, setup %.2f ps against %s, hold %.2f ps against %s, no slew, capacitance or fanout violation, no clock pin over %s ps" \
    [dict get $before setup_slow] $setup_margin [dict get $before hold_fast] $hold_margin $clock_slew]
}

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

if {!$violating} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

set file [open $summary w]
puts $file "ECO on [file normalize $::env(ECO_DB)]"
puts $file "Parasitics before: [file normalize $::env(ECO_SPEF_SLOW)] (slow), [file normalize $::env(ECO_SPEF_TYP)] (typical), [file normalize $::env(ECO_SPEF_FAST)] (fast)"
puts $file [format "Margins: setup %s ps, hold %s ps; clock pin slew aim %s ps at typical" $setup_margin $hold_margin $clock_slew]
puts $file ""
puts $file [format "%-26s %12s %12s" Figure Before After]
foreach {key label} {
  setup_slow  "setup slack, slow (ps)"
  setup_fast  "setup slack, fast (ps)"
  hold_slow   "hold slack, slow (ps)"
  hold_fast   "hold slack, fast (ps)"
  tns_setup   "setup TNS, slow (ps)"
  tns_hold    "hold TNS, fast (ps)"
  slew        "slew violations"
  capacitance "capacitance violations"
  fanout      "fanout violations"
  clock_slew_pins  "clock pins over the aim"
  clock_slew_worst "clock pin slew, typ (ps)"
} {
  set digits [expr {$key in {slew capacitance fanout clock_slew_pins} ? 0 : 2}]
  puts $file [format "%-26s %12.*f %12.*f" $label $digits [dict get $before $key] $digits [dict get $after $key]]
}
puts $file ""
puts $file [format "%-26s %12d" "cells added" [llength $added]]
puts $file [format "%-26s %12d" "cells removed" [llength $removed]]
puts $file [format "%-26s %12d" "cells resized" [llength $resized]]
puts $file [format "%-26s %12d" "clock buffers centred" [llength $centred]]
puts $file [format "%-26s %12d" "nets rerouted" [llength [lsort -unique $rerouted]]]
puts $file [format "%-26s %s" "detailed route" $route_mode]
if {!$violating} {
  puts $file ""
  puts $file "Nothing to change: the database is written unchanged."
} else {
  puts $file ""
  puts $file "After: parasitics extracted from the repaired database with the platform's rules."
  foreach name $added {
    puts $file "added   $name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
  foreach name $resized {
    puts $file "resized $name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
  foreach name $removed {
    puts $file "removed $name"
  }
  foreach name $centred {
    set inst [[ord::get_db_block] findInst $name]
    puts $file "centred $name [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
close $file
step "written"
