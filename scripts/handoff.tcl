# ===========================================================================
# handoff.tcl : one hand-off view of the routed block
# ===========================================================================

source [file join [file dirname [info script]] check_common.tcl]
set check_name handoff
require_constraints

set view     $::env(HANDOFF_VIEW)
set database $::env(HANDOFF_DB)
set output   $::env(HANDOFF_OUT)
if {$view ni {abstract netlist lvs_netlist parasitics constraints model}} {
  give_up "unknown view '$view'"
}
file delete $output

# check_common reads one corner's libraries without a corner tag. Here each
# library is tagged, so that one session can hold the slow and fast corners.
proc read_corner_libraries {corner tag} {
  rename ::read_liberty ::read_liberty_untagged
  proc ::read_liberty {file} "::read_liberty_untagged -corner $corner \$file"
  read_libraries $tag
  rename ::read_liberty {}
  rename ::read_liberty_untagged ::read_liberty
}

proc microns {value} {
  regsub {\.?0+$} [format %.3f [expr {$value / 1000.0}]] ""
}

# Liberty table lookup along one axis, extrapolated past its ends
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set upper 1
  while {$upper < $last && [lindex $axis $upper] < $load} {
    incr upper
  }
  set lower [expr {$upper - 1}]
  lassign [lrange $axis $lower $upper] x1 x2
  lassign [lrange $values $lower $upper] y1 y2
  expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The stock abstract obstructs the implant layers too, covers its own pins,
# and reaches past the outline wherever a pin shape does. A pin covered by
# an obstruction has no access in the top's detailed router and stops its
# power grid generator. So pin shapes are clipped to the outline, and each
# routing layer of the block is obstructed over the whole outline except a
# clearance of two tracks around every pin on it. That clearance exceeds the
# wide-metal spacing of 72 nm, and no other wire fits into it.
if {$view eq "abstract"} {
  set block [read_design $database]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    give_up "the die area does not start at the origin"
  }
  set width  [$die xMax]
  set height [$die yMax]

  set routing_layers {M1 M2 M3 M4 M5 M6 M7}
  set cutouts [dict create]
  foreach layer $routing_layers {
    dict set cutouts $layer {}
  }
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $routing_layers} {
          give_up "pin [$port getName] has a shape on $layer"
        }
        set clearance [expr {2 * [[$tech findLayer $layer] getPitch]}]
        dict lappend cutouts $layer [list \
          [expr {max([$box xMin] - $clearance, 0)}] [expr {max([$box yMin] - $clearance, 0)}] \
          [expr {min([$box xMax] + $clearance, $width)}] [expr {min([$box yMax] + $clearance, $height)}]]
      }
    }
  }

  # Vertical slabs between the cutouts' edges, each less the cutouts that
  # span it
  set obstructions "  OBS\n"
  foreach layer $routing_layers {
    append obstructions "    LAYER $layer ;\n"
    set edges [list 0 $width]
    foreach cutout [dict get $cutouts $layer] {
      lappend edges [lindex $cutout 0] [lindex $cutout 2]
    }
    set edges [lsort -integer -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set spans {}
      foreach cutout [dict get $cutouts $layer] {
        lassign $cutout x1 y1 x2 y2
        if {$x1 <= $left && $x2 >= $right} {
          lappend spans [list $y1 $y2]
        }
      }
      set bottom 0
      foreach span [concat [lsort -integer -index 0 $spans] [list [list $height $height]]] {
        lassign $span y1 y2
        if {$y1 > $bottom} {
          append obstructions "      RECT  [microns $left] [microns $bottom] [microns $right] [microns $y1] ;\n"
        }
        set bottom [expr {max($bottom, $y2)}]
      }
    }
  }
  append obstructions "  END\n"

  set stock_file $output.stock
  write_abstract_lef -bloat_occupied_layers $stock_file
  set channel [open $stock_file]
  set stock [read $channel]
  close $channel
  file delete $stock_file

  set width  [microns $width]
  set height [microns $height]
  set abstract ""
  set pin ""
  set in_obstructions 0
  set obstructions_written 0
  foreach line [split [string trimright $stock \n] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> size_x size_y]
        && ($size_x != $width || $size_y != $height)} {
      give_up "abstract size $size_x x $size_y differs from the die, $width x $height"
    }
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      append abstract $line\n
      continue
    }
    if {$pin ne "" && $line eq "  END $pin"} {
      set pin ""
    }
    if {$line eq "  OBS"} {
      set in_obstructions 1
      continue
    }
    if {$in_obstructions} {
      if {$line eq "  END"} {
        set in_obstructions 0
        append abstract $obstructions
        set obstructions_written 1
      }
      continue
    }
    if {$line eq "END bps" && !$obstructions_written} {
      append abstract $obstructions
      set obstructions_written 1
    }
    if {$pin ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set inside [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      lassign $inside cx1 cy1 cx2 cy2
      if {$cx1 >= $cx2 || $cy1 >= $cy2} {
        give_up "pin $pin has a shape wholly outside the outline: $x1 $y1 $x2 $y2"
      }
      if {$inside ne [list $x1 $y1 $x2 $y2]} {
        puts "handoff: pin $pin clipped to the outline, $x1 $y1 $x2 $y2 to $inside"
      }
      set line "${indent}RECT  $cx1 $cy1 $cx2 $cy2 ;"
    }
    append abstract $line\n
  }
  if {!$obstructions_written} {
    give_up "the stock abstract has no END bps"
  }

  set channel [open $output w]
  puts -nonewline $channel $abstract
  close $channel
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The plain netlist serves timing, simulation and equivalence, so it leaves
# out the supply pins and the physical-only cells (taps, fillers, decaps).
# The LVS netlist keeps both, for the top's LVS.
if {$view eq "netlist"} {
  read_design $database
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $output
}

if {$view eq "lvs_netlist"} {
  read_design $database
  write_verilog -include_pwr_gnd $output
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The platform has one extraction rule set, so each corner's file is its
# own extraction with the same rules. The header says so.
if {$view eq "parasitics"} {
  set corner [dict get {SS slow FF fast} $::env(HANDOFF_CORNER)]
  set other  [dict get {SS fast FF slow} $::env(HANDOFF_CORNER)]
  read_design $database
  define_process_corner -ext_model_index 0 X
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  set extracted $output.extracted
  write_spef $extracted

  set channel [open $output w]
  puts $channel "// Ozona-BPS parasitics for the $corner corner ($::env(HANDOFF_CORNER)), extracted by"
  puts $channel "// OpenRCX from the routed database with [file tail $rules], the only"
  puts $channel "// extraction rule set of the ASAP7 platform. The $other-corner file is a"
  puts $channel "// separate extraction with the same rules, so both files hold the same"
  puts $channel "// resistances and capacitances."
  set source [open $extracted]
  fcopy $source $channel
  close $source
  close $channel
  file delete $extracted
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Both corners are loaded, so that the port budgets' reference register is
# the one nearest the mean clock arrival at the slow and fast corners
# together. The worst slack at each corner and the report of check_setup are
# kept for the readback check.
if {$view eq "constraints"} {
  define_corners slow fast
  read_corner_libraries slow SS
  read_corner_libraries fast FF
  read_design $database
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
  read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/bps.sdc
  read_sdc constraints/bps_scan.sdc
  set_propagated_clock [all_clocks]

  write_sdc -no_timestamp $output

  with_output_to_variable setup_report "check_setup -verbose"
  set channel [open [file rootname $::env(HANDOFF_REFERENCE)]_check_setup.txt w]
  puts $channel $setup_report
  close $channel

  set channel [open $::env(HANDOFF_REFERENCE) w]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
      puts $channel [format "%s %s %.3f" $corner $check [sta::time_sta_ui [$path slack]]]
    }
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# One corner's Liberty per session, because with several corners loaded the
# model takes the slow delays at every corner. The model is written from the
# functional constraints less set_driving_cell, because write_timing_model
# counts a port's driving cell into every arc from that port. It sets the
# port delays and loads aside by itself, and the derates are left out, as
# the writer would set them aside too.
#
# The writer gives a clocked output one arc, with its latest delay, and
# OpenSTA keeps only the first of two arcs between the same pins and reads
# no retaining tables. So each output's earliest delay goes into a second
# library of the same cell (bps_slow_early.lib beside bps_slow.lib), which
# the top reads with read_liberty -min and this one with -max.
if {$view eq "model"} {
  set corner [dict get {SS slow FF fast} $::env(HANDOFF_CORNER)]
  set early_output [file rootname $output]_early.lib
  file delete $early_output
  read_libraries $::env(HANDOFF_CORNER)
  read_design $database
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  read_spef $::env(HANDOFF_SPEF)

  set channel [open $::env(HANDOFF_SDC)]
  set constraints [read $channel]
  close $channel
  set undriven [join [lsearch -all -inline -not -regexp [split $constraints \n] \
    {^(set_driving_cell|set_timing_derate)}] \n]
  set undriven_file $output.sdc
  set channel [open $undriven_file w]
  puts $channel $undriven
  close $channel
  read_sdc $undriven_file
  file delete $undriven_file

  # The writer gives the cells' area, which a top's utilization would count
  # short, so the area becomes the outline's
  set modelled $output.written
  write_timing_model -library_name bps_$corner $modelled
  set channel [open $modelled]
  set model [read $channel]
  close $channel
  file delete $modelled
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
  if {![regsub {\n(\s*)area : [0-9.]+\s*;?\s*\n} $model "\n\\1area : $outline ;\n" model]} {
    give_up "no area in the written model"
  }
  if {[regexp {timing_type : combinational} $model]} {
    give_up "the model has a combinational arc, whose earliest delay would be its latest"
  }

  # Earliest arrival at every output. The writer sets the port loads aside
  # and puts them back, and after a port load changes, OpenSTA's incremental
  # update on SPEF parasitics does not reach the figures of a fresh session.
  # So the parasitics are read again first.
  read_spef $::env(HANDOFF_SPEF)
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay min] 0]
      if {$path ne ""} {
        set arrival([get_full_name $port],$edge) [sta::time_sta_ui [$path data_arrival_time]]
      }
    }
  }

  # Clocked outputs, with their pin capacitance and delay tables
  set outputs [dict create]
  set pin ""
  set table ""
  foreach line [split $model \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set capacitance 0.0
    }
    regexp {^\s*direction : (\w+)\s*;} $line -> direction
    regexp {^\s*capacitance : ([0-9.]+)\s*;} $line -> capacitance
    if {$pin ne "" && $direction eq "output" && [regexp {timing_type : rising_edge\s*;} $line]} {
      dict set outputs $pin capacitance $capacitance
    }
    if {[dict exists $outputs $pin] && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
      continue
    }
    if {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      dict set outputs $pin ${table}_axis [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
      dict set outputs $pin $table [split [string map {" " ""} $numbers] ,]
      set table ""
    }
  }
  if {![dict size $outputs]} {
    give_up "no clocked output in the written model"
  }

  # Port loads of the functional constraints
  set loads [dict create]
  foreach line [split $constraints \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $line -> load port]} {
      dict set loads $port $load
    }
  }

  # Each output's earliest table is its latest table moved down to the
  # block's earliest arrival at the port's own load, so it keeps the
  # writer's load slope
  dict for {pin data} $outputs {
    set load [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0.0}]
    set total [expr {$load + [dict get $data capacitance]}]
    foreach edge {rise fall} {
      if {![dict exists $data $edge] || ![dict exists $data ${edge}_axis]} {
        give_up "no cell_$edge table at $pin"
      }
      if {![info exists arrival($pin,$edge)]} {
        give_up "no earliest $edge path to $pin"
      }
      set latest [table_value [dict get $data ${edge}_axis] [dict get $data $edge] $total]
      set shift [expr {$latest - $arrival($pin,$edge)}]
      if {$shift < 0} {
        give_up [format "earliest $edge arrival at $pin is %.1f ps after the model's latest" [expr {-$shift}]]
      }
      set earliest($pin,$edge) [lmap value [dict get $data $edge] {format %.5f [expr {$value - $shift}]}]
    }
  }

  # The earliest library is the model with each clocked output's delay
  # values replaced
  set early_model ""
  set replaced 0
  set table ""
  set pin ""
  foreach line [split [string trimright $model \n] \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[dict exists $outputs $pin] && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set line "${indent}values(\"[join $earliest($pin,$table) ,]\");"
      set table ""
      incr replaced
    }
    append early_model $line\n
  }
  if {$replaced != 2 * [dict size $outputs]} {
    give_up "$replaced delay tables replaced for [dict size $outputs] clocked outputs"
  }

  set late_comment  "Ozona-BPS timing model, $corner corner, latest delays (read_liberty -max)"
  set early_comment "Ozona-BPS timing model, $corner corner, earliest output delays (read_liberty -min)"
  if {![regsub {\n(\s*)comment\s*:[^\n]*\n} $model "\n\\1comment : \"$late_comment\";\n" model]
      || ![regsub {\n(\s*)comment\s*:[^\n]*\n} $early_model "\n\\1comment : \"$early_comment\";\n" early_model]
      || ![regsub "^library \\(bps_$corner\\)" $early_model "library (bps_${corner}_early)" early_model]} {
    give_up "no library name or comment in the written model"
  }

  set channel [open $output w]
  puts -nonewline $channel $model
  close $channel
  set channel [open $early_output w]
  puts -nonewline $channel $early_model
  close $channel
  puts "handoff: wrote $early_output, [dict size $outputs] clocked outputs"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {![file isfile $output] || [file size $output] == 0} {
  give_up "$output is missing or empty"
}
puts "handoff: wrote $output, [file size $output] bytes"
