# ===========================================================================
# bps_scan.sdc : Ozona-BPS scan port constraints
# ===========================================================================

# Read after bps.sdc, whose mode, loads, clock reference and tolerance it
# uses.

set bps_scan_in  [get_ports {scan_en scan_in[*]}]
set bps_scan_out [get_ports {scan_out[*]}]

set_input_delay  {*}$bps_clock -max [expr {$bps_west + $bps_tolerance}] $bps_scan_in
set_input_delay  {*}$bps_clock -min [expr {-$bps_tolerance}]            $bps_scan_in
set_output_delay {*}$bps_clock -max [expr {$bps_west + $bps_tolerance}] $bps_scan_out
set_output_delay {*}$bps_clock -min [expr {-$bps_tolerance}]            $bps_scan_out

# The flow times one merged mode with scan_en free. In operation scan_en is
# a constant, and sign-off times it at 10 ns in shift, so the flow drops only
# its setup check and keeps hold repair on the shift paths.
if {!$bps_signoff} {
  set_false_path -setup -from [get_ports scan_en]
}
