# ===========================================================================
# floorplan.tcl : outline, SRAM placement and halos
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The core is sized from the scan netlist's cell and SRAM area. Its height
# is a whole number of row pairs and its width a whole number of sites.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site       [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin     $::env(CORE_MARGIN)

set core_area   [expr {$cell_area / $::env(BPS_UTILIZATION)}]
set core_width  [expr {sqrt($core_area * $::env(BPS_ASPECT))}]
set core_height [expr {$core_width / $::env(BPS_ASPECT)}]

# The 1.2 GHz grade keeps the released outline, so its core size is given
if {[info exists ::env(BPS_CORE_SIZE)] && $::env(BPS_CORE_SIZE) ne ""} {
  lassign $::env(BPS_CORE_SIZE) core_width core_height
}
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      [$site getName]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
utl::info FLW 910 [format "floorplan: core %.3f x %.3f um, cell area %.1f um2, utilization %.1f%%" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area \
  [expr {100.0 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# ---------------------------------------------------------------------------
# SRAM placement
# ---------------------------------------------------------------------------

# Every fakeram has its pins on the west edge in R0, with rd_out lowest.
# The input buffer faces east from the north-west corner. The context SRAMs
# face the centre channel, and the south row is turned so that its read data
# also lies next to the band between the rows.
set input_buffer {}
set context {}
set pattern $::env(BPS_CONTEXT_SRAM_PATTERN)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend input_buffer $inst
  } elseif {$master eq "fakeram7_64x256"} {
    if {![regexp $pattern [$inst getName] -> ctx sram] || $ctx ni {0 1} || $sram ni {0 1}} {
      utl::error FLW 911 "floorplan: [$inst getName] gives no context and SRAM index"
    }
    dict set context $ctx,$sram $inst
  }
}
if {[llength $input_buffer] != 1 || [dict size $context] != 4} {
  utl::error FLW 912 "floorplan: expected one fakeram_256x64 and four fakeram7_64x256"
}

# The SRAM pins sit on M4 at the macro's own pitch, which need not match the
# block's M4 tracks. Each SRAM is moved by less than one track pitch, away
# from the core edge it abuts, until its first read-data pin lies on a track.
# Off-track pins left the router unable to reach them cleanly.
proc place_sram {inst x y orientation away} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set pin    [[$inst findITerm {rd_out[0]}] getBBox]
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set offset [expr {($centre - $origin) % $pitch}]
  if {$offset} {
    set shift [expr {$away eq "down" ? -$offset : $pitch - $offset}]
    lassign [$inst getLocation] lx ly
    $inst setPlacementStatus PLACED
    $inst setLocation $lx [expr {$ly + $shift}]
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 913 [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

set buffer_master [[lindex $input_buffer 0] getMaster]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
place_sram [lindex $input_buffer 0] $core_x0 [expr {$core_y1 - $buffer_height}] MY down

set sram_master [[dict get $context 0,0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set centre      [expr {($core_x0 + $core_x1) / 2}]
set west_x      [expr {$centre - $::env(BPS_CHANNEL) / 2.0 - $sram_width}]
set east_x      [expr {$centre + $::env(BPS_CHANNEL) / 2.0}]
set north_y     [expr {$core_y1 - $sram_height}]

place_sram [dict get $context 0,0] $west_x $north_y  MY   down
place_sram [dict get $context 0,1] $east_x $north_y  R0   down
place_sram [dict get $context 1,0] $west_x $core_y0  R180 up
place_sram [dict get $context 1,1] $east_x $core_y0  MX   up

# ---------------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------------

# A hard placement blockage covers each SRAM and its halo. The rows under
# them are cut at the tap cell step with the same halo.
set halo [expr {round($::env(BPS_HALO) * $dbu)}]
foreach inst [concat $input_buffer [dict values $context]] {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}
