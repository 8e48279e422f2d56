# ===========================================================================
# hold_classes.tcl : hold repair endpoints sorted by class
# ===========================================================================

proc hold_class_sequential {pin} {
  set instance [$pin instance]
  if {$instance eq "NULL"} {
    return 0
  }
  regexp {^(SDFH|DFF|ICG|fakeram)} [[$instance cell] name]
}

proc hold_class {path_end} {
  set end_pin [$path_end pin]
  set pins [[$path_end path] pins]

  # Back along the data path to its start, an input port or the output
  # of a register, clock gate or SRAM
  set start ""
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port] || ([$pin is_driver] && [hold_class_sequential $pin])} {
      set start $pin
      break
    }
  }
  if {$start eq ""} {
    utl::error FLW 941 "hold_classes: no start found for [get_full_name $end_pin]"
  }

  if {[$end_pin is_top_level_port] || [$start is_top_level_port]} {
    return port
  }
  set cell [[$end_pin instance] cell]
  set cell_name [$cell name]
  set port_name [$end_pin port_name]
  if {[string match fakeram* $cell_name]} {
    return sram_input
  }
  if {[string match SDFH* $cell_name] && $port_name eq "SI"} {
    return scan_in
  }
  if {([string match SDFH* $cell_name] && $port_name in {D SE}) \
      || ([string match ICG* $cell_name] && $port_name in {ENA SE})} {
    return register
  }
  utl::error FLW 941 "hold_classes: [get_full_name $end_pin] ($cell_name) from [get_full_name $start] fits no class"
}

# Endpoints below MARGIN ps of hold slack, which are the ones that repair
# works on. An endpoint that fits no class stops the session.
proc report_hold_classes {stage margin} {
  set classes {sram_input scan_in port register}
  foreach class $classes {
    dict set count $class 0
    dict set fast_count $class 0
    dict set fast_negative $class 0
    dict set fast_worst $class ""
  }

  # Every corner, as the repair sees it
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $path_ends {
    dict incr count [hold_class $path_end]
  }

  # Fast corner alone
  set path_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $path_ends {
    set class [hold_class $path_end]
    set slack [expr {[$path_end slack] * 1e12}]
    dict incr fast_count $class
    if {$slack < 0} {
      dict incr fast_negative $class
    }
    set worst [dict get $fast_worst $class]
    if {$worst eq "" || $slack < $worst} {
      dict set fast_worst $class $slack
    }
  }

  utl::info FLW 940 [format "hold_classes %s: endpoints below %s ps hold slack" $stage $margin]
  utl::info FLW 940 [format "hold_classes %-10s  %10s  %9s  %9s  %10s" \
    class "any corner" "fast" "fast < 0" "fast worst"]
  set total 0
  foreach class $classes {
    set worst [dict get $fast_worst $class]
    set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    utl::info FLW 940 [format "hold_classes %-10s  %10d  %9d  %9d  %10s" $class \
      [dict get $count $class] [dict get $fast_count $class] \
      [dict get $fast_negative $class] $worst]
    incr total [dict get $count $class]
  }
  utl::info FLW 940 [format "hold_classes %-10s  %10d" total $total]
}
