# ===========================================================================
# placed_timing.tcl : slow-corner timing of a placed database
# ===========================================================================
# Usage: openroad -exit -no_init placed_timing.tcl  (env BPS_ODB, BPS_MODE)

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {L R SL} tag {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]
    foreach file $files {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $::env(BPS_ODB)
set ::env(SIGNOFF_MODE) $::env(BPS_MODE)
read_sdc constraints/bps.sdc
read_sdc constraints/bps_scan.sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
