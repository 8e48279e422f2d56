# ===========================================================================
# handoff_check.tcl : checks of the hand-off views
# ===========================================================================

source [file join [file dirname [info script]] check_common.tcl]
set check_name handoff_check

set check  $::env(HANDOFF_CHECK)
set folder $::env(HANDOFF)
set report $::env(HANDOFF_REPORTS)
if {$check ni {abstract netlists constraints model_block model_view model_compare}} {
  give_up "unknown check '$check'"
}
file mkdir $report

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "  fail: $message"
}

proc read_text {file} {
  if {![file isfile $file]} {
    give_up "$file not found"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc verdict {summary} {
  if {[llength $::failures]} {
    puts "$::check_name: FAIL ($::check: [llength $::failures] failures, first: [lindex $::failures 0])"
    exit 1
  }
  puts "$::check_name: PASS ($::check: $summary)"
  exit 0
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Pins inside the outline and on its edge, supplies on M7 only, every
# routing layer of the block obstructed, no obstruction over a pin, and
# nothing on any other layer
if {$check eq "abstract"} {
  set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$folder/bps.lef"}]
  set routing_layers {M1 M2 M3 M4 M5 M6 M7}

  set width ""
  set pins [dict create]
  set uses [dict create]
  set obstructions [dict create]
  set section ""
  set layer ""
  foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} continue
    if {[regexp {^  PIN (\S+)$} $line -> section]} {
      dict set pins $section {}
      continue
    }
    if {$line eq "  OBS"} {
      set section OBS
      continue
    }
    if {[regexp {^  END\M} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} continue
    if {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set uses $section $use
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$section eq "OBS"} {
        dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
      } else {
        dict lappend pins $section [list $layer $x1 $y1 $x2 $y2]
      }
    } elseif {[regexp {^\s*(POLYGON|VIA)\M} $line]} {
      fail "$section has a shape the check does not read: [string trim $line]"
    }
  }
  if {$width eq "" || ![dict size $pins]} {
    give_up "no SIZE or no PIN in $lef"
  }

  set epsilon 0.0005
  foreach {pin shapes} $pins {
    set use [expr {[dict exists $uses $pin] ? [dict get $uses $pin] : "SIGNAL"}]
    if {![llength $shapes]} {
      fail "pin $pin has no shape"
    }
    set on_edge 0
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$x1 < -$epsilon || $y1 < -$epsilon || $x2 > $width + $epsilon || $y2 > $height + $epsilon} {
        fail "pin $pin reaches outside the outline on $layer: $x1 $y1 $x2 $y2"
      }
      if {$layer ni $routing_layers} {
        fail "pin $pin has a shape on $layer"
      }
      if {$use in {POWER GROUND} && $layer ne "M7"} {
        fail "supply pin $pin has a shape on $layer"
      }
      if {abs($x1) < $epsilon || abs($y1) < $epsilon || abs($x2 - $width) < $epsilon || abs($y2 - $height) < $epsilon} {
        set on_edge 1
      }
    }
    if {$use eq "SIGNAL" && !$on_edge} {
      fail "signal pin $pin does not reach the edge of the outline"
    }
  }
  foreach use {POWER GROUND} {
    if {[lsearch -exact [dict values $uses] $use] < 0} {
      fail "no $use pin"
    }
  }

  set outline [expr {$width * $height}]
  foreach layer [lsort -unique [concat $routing_layers [dict keys $obstructions]]] {
    if {$layer ni $routing_layers} {
      fail "obstruction on $layer"
      continue
    }
    if {![dict exists $obstructions $layer]} {
      fail "no obstruction on $layer"
      continue
    }
    set covered 0.0
    foreach shape [dict get $obstructions $layer] {
      lassign $shape x1 y1 x2 y2
      set covered [expr {$covered + ($x2 - $x1) * ($y2 - $y1)}]
      if {$x1 < -$epsilon || $y1 < -$epsilon || $x2 > $width + $epsilon || $y2 > $height + $epsilon} {
        fail "obstruction on $layer reaches outside the outline: $x1 $y1 $x2 $y2"
      }
    }

    # What is left open on a layer is the clearance around its pins, at most
    # 0.2 um on each side of a pin shape
    set allowed 0.0
    foreach {pin shapes} $pins {
      foreach shape $shapes {
        lassign $shape pin_layer px1 py1 px2 py2
        if {$pin_layer ne $layer} continue
        set allowed [expr {$allowed + ($px2 - $px1 + 0.4) * ($py2 - $py1 + 0.4)}]
        foreach obstruction [dict get $obstructions $layer] {
          lassign $obstruction x1 y1 x2 y2
          if {$x1 < $px2 - $epsilon && $px1 < $x2 - $epsilon && $y1 < $py2 - $epsilon && $py1 < $y2 - $epsilon} {
            fail "obstruction $x1 $y1 $x2 $y2 on $layer covers pin $pin"
          }
        }
      }
    }
    if {$outline - $covered > $allowed + $epsilon} {
      fail [format "%.3f um2 of %s left open, more than the %.3f um2 around its pins" \
        [expr {$outline - $covered}] $layer $allowed]
    }
  }

  set supply 0
  foreach {pin use} $uses {
    if {$use in {POWER GROUND}} {
      incr supply [llength [dict get $pins $pin]]
    }
  }
  verdict "[dict size $pins] pins in $width x $height um, $supply supply straps,\
obstructions on [join [lsort [dict keys $obstructions]] {, }]"
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The plain netlist has no physical-only cell and no supply; the LVS netlist
# has both
if {$check eq "netlists"} {
  set physical {^\s*(FILLER|DECAP|TAPCELL)\w*\s}
  set counts [dict create]
  foreach {view file} [list plain $folder/bps.v lvs $folder/bps_lvs.v] {
    set physical_count 0
    set instances 0
    foreach line [split [read_text $file] \n] {
      if {[regexp {^\s*[A-Za-z]\w*_ASAP7_\w+\s|^\s*fakeram\w*\s} $line]} {
        incr instances
      }
      if {[regexp $physical $line]} {
        incr physical_count
      }
    }
    dict set counts $view [list $instances $physical_count]
  }
  lassign [dict get $counts plain] plain_cells plain_physical
  lassign [dict get $counts lvs] lvs_cells lvs_physical
  if {$plain_physical} {
    fail "bps.v has $plain_physical physical-only cells"
  }
  if {!$lvs_physical} {
    fail "bps_lvs.v has no physical-only cell"
  }
  if {$lvs_cells - $lvs_physical != $plain_cells} {
    fail "bps_lvs.v has $lvs_cells cells, $lvs_physical physical-only, against $plain_cells in bps.v"
  }
  if {![regexp {\.VDD\(VDD\)} [read_text $folder/bps_lvs.v]]} {
    fail "bps_lvs.v connects no VDD pin"
  }
  if {[regexp {\.VDD\(} [read_text $folder/bps.v]]} {
    fail "bps.v connects supply pins"
  }
  verdict "bps.v $plain_cells cells, bps_lvs.v $lvs_cells with $lvs_physical physical-only"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The written SDC must stand alone and read back without a message, and the
# timing with it must equal the timing with the project's constraints at
# both corners
if {$check eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  set sdc  $folder/bps_$mode.sdc

  # Braced names may hold a $ (yosys register names), so braces are dropped
  # before the search for variables and commands
  set line_number 0
  foreach line [split [read_text $sdc] \n] {
    incr line_number
    set bare [regsub -all {\{[^\}]*\}} $line {{}}]
    if {[regexp {^\s*(source|set|if|proc|foreach|puts)\s} $bare] || [regexp {\$|\[expr\M} $bare]} {
      fail "$sdc line $line_number is not a plain constraint: [string range $line 0 80]"
    }
  }

  define_corners slow fast
  foreach {corner tag spef} [list slow SS $::env(HANDOFF_SPEF_SLOW) fast FF $::env(HANDOFF_SPEF_FAST)] {
    rename ::read_liberty ::read_liberty_untagged
    proc ::read_liberty {file} "::read_liberty_untagged -corner $corner \$file"
    read_libraries $tag
    rename ::read_liberty {}
    rename ::read_liberty_untagged ::read_liberty
  }
  read_design $::env(HANDOFF_DB)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
  read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

  # with_output_to_variable runs its script in a procedure of its own and
  # drops any error, so the path is put into the script, and the clock is
  # looked for afterwards
  with_output_to_variable messages "read_sdc [list $sdc]"
  if {![llength [all_clocks]]} {
    give_up "read_sdc $sdc defined no clock"
  }
  foreach line [split [string trim $messages] \n] {
    fail "message from read_sdc: $line"
  }

  # check_setup must say what it says with the project's constraints. In
  # shift, OpenSTA passes no clock through a clock gate whose test enable is
  # held at 1, so the registers behind the gates are reported unconstrained
  # with either SDC.
  with_output_to_variable setup_report "check_setup -verbose"
  set expected_report [read_text [file rootname $::env(HANDOFF_REFERENCE)]_check_setup.txt]
  if {[string trim $setup_report] ne [string trim $expected_report]} {
    fail "check_setup differs from its report with the project's constraints"
  }
  with_output_to_variable path_report "report_checks -path_delay min_max -format end"

  set log [open $report/readback_$mode.log w]
  puts $log "read_sdc $sdc:"
  puts $log $messages
  puts $log "check_setup -verbose, [expr {$setup_report eq "" ? "silent" : "as with the project's constraints"}]:"
  puts $log $setup_report
  puts $log "report_checks:"
  puts $log $path_report
  close $log
  puts "read_sdc: [expr {[string trim $messages] eq "" ? "no message" : $messages}]"
  puts "check_setup: [lindex [split [string trim $setup_report] \n] 0]"
  puts $path_report

  set reference [dict create]
  foreach line [split [string trim [read_text $::env(HANDOFF_REFERENCE)]] \n] {
    lassign $line corner kind slack
    dict set reference "$corner $kind" $slack
  }
  set figures {}
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
      set slack [format %.3f [sta::time_sta_ui [$path slack]]]
      set expected [dict get $reference "$corner $kind"]
      lappend figures "$corner $kind $slack"
      if {abs($slack - $expected) > 0.001} {
        fail "$corner $kind slack $slack ps with the written SDC, $expected ps with the project's"
      }
    }
  }
  verdict "read_sdc silent, check_setup and worst slack as with the project's constraints:\
[join $figures {, }] ps"
}

# ---------------------------------------------------------------------------
# Timing model against the block
# ---------------------------------------------------------------------------

# Four figures of one input and one output path, in ps: the setup and hold
# time of srs_valid at the clk pin, and the latest and earliest clk to
# rsp_valid. Both ports get a delay of 0 against clk, so the external
# budgets do not enter.
proc port_figures {} {
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_ports srs_valid] -path_delay $delay] 0]
    if {$path eq ""} {
      give_up "no $delay path from srs_valid"
    }
    set slack($kind) [sta::time_sta_ui [$path slack]]
    set path [lindex [find_timing_paths -to [get_ports rsp_valid] -path_delay $delay] 0]
    if {$path eq ""} {
      give_up "no $delay path to rsp_valid"
    }
    set arrival($kind) [sta::time_sta_ui [$path data_arrival_time]]
  }
  return [list \
    input_setup  [expr {$period - $::uncertainty(setup) - $slack(setup)}] \
    input_hold   [expr {-$slack(hold) - $::uncertainty(hold)}] \
    output_late  $arrival(setup) \
    output_early $arrival(hold)]
}

proc write_figures {file figures} {
  set channel [open $file w]
  dict for {name value} $figures {
    puts $channel [format "%s %.1f" $name $value]
  }
  close $channel
}

if {$check in {model_block model_view}} {
  set tag    $::env(HANDOFF_CORNER)
  set corner [dict get {SS slow FF fast} $tag]
  set sdc    [split [read_text $folder/bps_func.sdc] \n]
  set uncertainty(setup) ""
  foreach line $sdc {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+)} $line -> kind value]} {
      set uncertainty($kind) $value
    }
  }
  if {$uncertainty(setup) eq ""} {
    give_up "no clock uncertainty in bps_func.sdc"
  }
  set compared {{[get_ports {srs_valid}]} {[get_ports {rsp_valid}]}}
  set port_delays {
    set_input_delay  0 -clock clk [get_ports srs_valid]
    set_output_delay 0 -clock clk [get_ports rsp_valid]
  }
}

# The block with the hand-off SDC, first without driving cells and derates,
# as the model is written, then with them, as it is signed off
if {$check eq "model_block"} {
  read_libraries $tag
  read_design $::env(HANDOFF_DB)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  read_spef $folder/bps_$corner.spef

  set held {}
  set model_file $report/model_${corner}_block.sdc
  set channel [open $model_file w]
  foreach line $sdc {
    if {[regexp {^(set_driving_cell|set_timing_derate)} $line]} {
      lappend held $line
    } elseif {![regexp {^set_(input|output)_delay } $line]
              || [string first [lindex $compared 0] $line] < 0 && [string first [lindex $compared 1] $line] < 0} {
      puts $channel $line
    }
  }
  puts $channel $port_delays
  close $channel
  read_sdc $model_file
  set modelled [port_figures]

  set held_file $report/model_${corner}_held.sdc
  set channel [open $held_file w]
  puts $channel [join $held \n]
  close $channel
  read_sdc $held_file
  set signed [port_figures]

  set figures {}
  dict for {name value} $modelled {
    dict set figures modelled_$name $value
    dict set figures signed_$name [dict get $signed $name]
  }
  write_figures $report/model_${corner}_block.txt $figures
  verdict "block figures at the $corner corner: $figures"
}

# The model alone in a wrapper, as the top would see it, with the latest
# library for max paths and the earliest for min paths
if {$check eq "model_view"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $folder/bps.lef
  foreach {delay library} [list max $folder/bps_$corner.lib min $folder/bps_${corner}_early.lib] {
    if {![file isfile $library]} {
      give_up "$library not found"
    }
    read_liberty -$delay $library
  }
  set wrapper $report/model_${corner}_top.v
  set channel [open $wrapper w]
  puts $channel "module bps_model_top (clk, srs_valid, rsp_valid);"
  puts $channel "  input clk, srs_valid;"
  puts $channel "  output rsp_valid;"
  puts $channel "  bps block (.clk(clk), .srs_valid(srs_valid), .rsp_valid(rsp_valid));"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design bps_model_top

  foreach line $sdc {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock)} $line]} {
      eval $line
    }
    if {[regexp {^set_load .*rsp_valid} $line]} {
      eval $line
    }
  }
  eval $port_delays
  set figures [port_figures]
  write_figures $report/model_${corner}_model.txt $figures
  verdict "model figures at the $corner corner: $figures"
}

# Table of both, and the model held to the block timed as it was modelled
if {$check eq "model_compare"} {
  set names {
    input_setup  "``srs_valid`` setup"
    input_hold   "``srs_valid`` hold"
    output_late  "``clk`` to ``rsp_valid``, latest"
    output_early "``clk`` to ``rsp_valid``, earliest"
  }
  set rows {}
  foreach corner {slow fast} {
    foreach side {block model} {
      foreach line [split [string trim [read_text $report/model_${corner}_$side.txt]] \n] {
        dict set figures $corner $side {*}$line
      }
    }
    foreach {name label} $names {
      set model    [dict get $figures $corner model $name]
      set modelled [dict get $figures $corner block modelled_$name]
      set signed   [dict get $figures $corner block signed_$name]
      lappend rows [list $corner $label $model $modelled $signed [format %.1f [expr {$model - $signed}]]]
      if {abs($model - $modelled) > 2.0} {
        fail "$corner $name: model $model ps, block without driver and derates $modelled ps"
      }
    }
  }

  set widths {6 34 8 14 14 11}
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format "%-6s  %-34s  %8s  %14s  %14s  %11s"
  set table [list $rule [format $format Corner Figure Model "Block, bare" "Block, signed" "Difference"] $rule]
  foreach row $rows {
    lappend table [format $format {*}$row]
  }
  lappend table $rule
  set channel [open $report/model_check.rst w]
  puts $channel [join $table \n]
  close $channel
  puts [join $table \n]
  verdict "the model within 2 ps of the block timed without driver and derates, at both corners"
}
