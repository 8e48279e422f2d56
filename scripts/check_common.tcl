# ===========================================================================
# check_common.tcl : shared steps of the physical-design checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Session and verdict
# ---------------------------------------------------------------------------

# Started from tclsh, the check runs its script again inside openroad. A run
# that stops before its verdict line (a Tcl error or a crash) is a failure.
proc run_in_openroad {} {
  set check $::check_name
  if {[info commands ::ord::get_db] ne ""} {
    return
  }
  set ::env(BPS_CHECK_ARGS) $::argv
  set command [list openroad -exit -no_init -no_splash -threads 4 [info script]]
  if {[catch {open "|$command 2>@stderr" r} channel]} {
    puts "$check: FAIL (openroad did not start: $channel)"
    exit 2
  }
  set verdict ""
  while {[gets $channel line] >= 0} {
    puts $line
    if {[regexp "^$check: (PASS|FAIL)" $line]} {
      set verdict $line
    }
  }
  set status 0
  if {[catch {close $channel} message options]} {
    lassign [dict get $options -errorcode] kind process code
    set status [expr {$kind eq "CHILDSTATUS" ? $code : 2}]
  }
  if {$verdict eq ""} {
    puts "$check: FAIL (could not run: openroad stopped with status $status)"
    exit 2
  }
  exit $status
}

proc give_up {message} {
  puts "ERROR: $message"
  puts "$::check_name: FAIL (could not run)"
  exit 2
}

# Options come from the tclsh command line, or from the session that
# started this one
proc read_options {usage options} {
  if {[info exists ::env(BPS_CHECK_ARGS)]} {
    set words $::env(BPS_CHECK_ARGS)
  } else {
    set words $::argv
  }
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
  if {$database eq "" || ![file isfile $database]} {
    give_up "no database at '$database'; usage: $usage"
  }
  return $options
}

# ---------------------------------------------------------------------------
# Design and corner
# ---------------------------------------------------------------------------

# The corner is the Liberty tag, SS or FF
proc read_libraries {corner} {
  # The kit's Liberty has timing groups on output pins, which are harmless
  suppress_message STA 1212
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib
  foreach library $libraries {
    if {![file isfile $library]} {
      give_up "library $library not found"
    }
    read_liberty $library
  }
}

proc read_design {database} {
  if {[catch {read_db $database} message]} {
    give_up "read_db $database: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up "$database holds no block"
  }
  return $block
}

# A built tree has only buffers and inverters on the clock port's net, so
# the count of other cell pins there is zero
proc unbuffered_clock_pins {block} {
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    give_up "no clock port clk"
  }
  set direct 0
  foreach iterm [[$clock_port getNet] getITerms] {
    if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  return $direct
}

# Libraries, database and functional constraints at the slow corner, with
# the clock propagated once the tree is built. Returns the block and
# whether the tree is built.
proc open_slow_functional {database} {
  read_libraries SS
  set block [read_design $database]
  set tree_built [expr {[unbuffered_clock_pins $block] == 0}]
  read_functional_constraints $tree_built
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  return [list $block $tree_built]
}

proc require_constraints {} {
  foreach sdc {constraints/bps.sdc constraints/bps_scan.sdc} {
    if {![file isfile $sdc]} {
      give_up "$sdc not found: run from the repository root"
    }
  }
}

proc read_functional_constraints {tree_built} {
  set ::env(SIGNOFF_MODE) func
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/bps.sdc
  read_sdc constraints/bps_scan.sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Returns the parasitics' description for the report
proc read_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
    return "SPEF $spef"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
