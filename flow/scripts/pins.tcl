# ===========================================================================
# pins.tcl : port edges and clock pin
# ===========================================================================

# The 1.2 GHz grade takes every pin shape of the released block
if {[info exists ::env(BPS_PIN_TABLE)] && $::env(BPS_PIN_TABLE) ne ""} {
  source $::env(BPS_PIN_TABLE)
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[regexp {^(srs_|scan_|rst_n$)} $name]} {
    lappend west $name
  } elseif {[regexp {^rsp_} $name]} {
    lappend east $name
  } elseif {$name ne "clk"} {
    utl::error FLW 920 "pins: $name has no edge"
  }
}

# The estimator abuts the west edge and the scheduler lies to the east.
set_io_pin_constraint -region left:*  -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east

# The clock enters at the middle of the south edge, below the centre channel,
# on a vertical track of its layer so that the router reaches it on grid.
set clock_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]]
lassign [$clock_grid getGridPatternX 0] clock_origin clock_count clock_pitch
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set centre [expr {$clock_origin + round(double($centre - $clock_origin) / $clock_pitch) * $clock_pitch}]
set centre [expr {double($centre) / $dbu}]

# place_pin centres the shape on the location, so the pin goes half its
# length above the edge to lie wholly inside the outline.
set clock_pin_width  0.024
set clock_pin_length 0.5
place_pin -pin_name clk -layer $::env(IO_PLACER_V) \
  -location [list $centre [expr {$clock_pin_length / 2}]] \
  -pin_size [list $clock_pin_width $clock_pin_length]
