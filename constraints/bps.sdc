# ===========================================================================
# bps.sdc : Ozona-BPS clock and functional port constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Sign-off names the mode. The flow runs in func with scan_en left free, so
# that the scan shift paths get hold repair along with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set bps_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set bps_mode $::env(SIGNOFF_MODE)
} else {
  set bps_mode func
}
set bps_signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$bps_mode ni {func shift}} {
  error "bps.sdc: unknown mode $bps_mode"
}

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

# The functional period is 888 ps, or the grade's BPS_FUNC_PERIOD (833 ps
# for 1.2 GHz), from sign-off's mode variables or the flow's environment.
if {[info exists ::BPS_FUNC_PERIOD]} {
  set bps_func_period $::BPS_FUNC_PERIOD
} elseif {[info exists ::env(BPS_FUNC_PERIOD)]} {
  set bps_func_period $::env(BPS_FUNC_PERIOD)
} else {
  set bps_func_period 888
}
set bps_period [dict get [list func $bps_func_period shift 10000] $bps_mode]

create_clock -name clk -period $bps_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

if {$bps_signoff && $bps_mode eq "func"} {
  # Scan shift is off in operation: scan_en is held low by the SoC.
  set_case_analysis 0 [get_ports scan_en]
}
if {$bps_signoff && $bps_mode eq "shift"} {
  # Shift mode times the chains alone: scan_en is held high by the tester.
  set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so the SRAMs carry twice the derate.
set bps_srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $bps_srams
set_timing_derate -late  1.10 -cell_delay $bps_srams

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 2 [get_ports {srs_ready scan_out[*]}]
set_load 5 [get_ports {rsp_valid rsp_data[*]}]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. The 25 ps
# added on each side covers the neighbours' mean insertion differing from
# this block's.
source /opt/signoff/sdc.tcl
set bps_clock      [at_mean_arrival clk]
set bps_tolerance  25
set bps_west       [dict get {func 355 shift 2000} $bps_mode]
set bps_east       [dict get {func 445 shift 2000} $bps_mode]

set bps_west_in    [get_ports {rst_n srs_valid srs_data[*] srs_last}]
set bps_west_out   [get_ports {srs_ready}]
set bps_east_in    [get_ports {rsp_ready}]
set bps_east_out   [get_ports {rsp_valid rsp_data[*]}]

set_input_delay  {*}$bps_clock -max [expr {$bps_west + $bps_tolerance}] $bps_west_in
set_input_delay  {*}$bps_clock -min [expr {-$bps_tolerance}]            $bps_west_in
set_output_delay {*}$bps_clock -max [expr {$bps_west + $bps_tolerance}] $bps_west_out
set_output_delay {*}$bps_clock -min [expr {-$bps_tolerance}]            $bps_west_out

set_input_delay  {*}$bps_clock -max [expr {$bps_east + $bps_tolerance}] $bps_east_in
set_input_delay  {*}$bps_clock -min [expr {-$bps_tolerance}]            $bps_east_in
set_output_delay {*}$bps_clock -max [expr {$bps_east + $bps_tolerance}] $bps_east_out
set_output_delay {*}$bps_clock -min [expr {-$bps_tolerance}]            $bps_east_out
