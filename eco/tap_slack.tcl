# ===========================================================================
# tap_slack.tcl : setup slack through the release registers that the flag
#                 ECO reads, on one routed database
# ===========================================================================
#
# Reads a routed database with the slow-corner parasitics that sign-off
# extracted from it and the project's functional constraints, and prints,
# for each register that eco/flag.tcl reads, its load count and the worst
# setup slack of any path through its output, then the same for each of its
# loads. Run on release 1.0's and release 1.1's databases, it shows what
# the ECO's new loads cost the release's paths.
#
#   TAP_DB=.../6_final.odb TAP_SPEF=.../SS.spef \
#     openroad -exit -no_init -no_splash -threads 4 eco/tap_slack.tcl
#
# The slow-corner Liberty files are the platform's NLDM views that
# sign-off's slow corner reads (SS, every Vt) and the two SRAM views.

foreach name {TAP_DB TAP_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "tap_slack: $name is not set or not readable"
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsearch -all -inline -regexp [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*]] \
  {asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_S?[LR]VT_SS_nldm_[0-9]+\.lib}]
if {[llength $libs] != 15} {
  error "tap_slack: [llength $libs] slow-corner cell views in $lib_dir, 15 expected"
}
foreach lib [concat $libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]] {
  read_liberty $lib
}
read_db $::env(TAP_DB)
read_spef $::env(TAP_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/constraints/bps.sdc
source $root/constraints/bps_scan.sdc
set_propagated_clock [all_clocks]

proc slack_through {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  if {$path eq ""} {
    return "unconstrained"
  }
  return [format %.1f [expr {[$path slack] * 1e12}]]
}

set registers {accumulator.s4_meta_q[14] accumulator.s4_meta_q[12] accumulator.ctx_done_ctx
               accumulator.imag_lane[1] accumulator.imag_lane[2] accumulator.s4_meta_q[3]}
foreach bit {4 5 6 7 8 9 10} {
  lappend registers "accumulator.s4_meta_q\[$bit\]"
}
foreach register $registers {
  set cells [get_cells "${register}\$*"]
  if {[llength $cells] != 1} {
    error "tap_slack: [llength $cells] cells named $register"
  }
  set output [get_pins -of_objects $cells -filter "direction==output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  puts [format "%-30s loads %2d  slack %s ps" $register [llength $loads] [slack_through $output]]
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set load_output [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {$load_output eq ""} continue
    puts [format "    %-40s %-24s slack %s ps" [get_full_name $cell] [get_property $cell ref_name] \
      [slack_through $load_output]]
  }
}
