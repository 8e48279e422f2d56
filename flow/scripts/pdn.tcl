# ===========================================================================
# pdn.tcl : core and SRAM power grid up to M7
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M7 straps are the block's supply pins. The top's M8 straps cross them,
# and nothing of the block lies above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, against the rule's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across the whole macro. M5 straps cross
# each SRAM and join those rails to the core's M6.
set sram_halo {2 2 2 2}

# pdngen ends a core strap one M5 spacing short of an SRAM grid's halo. With
# a 2 um halo the outermost rail below the north row and above the south row
# gets no strap over each SRAM's width and is fed only from its ends. A
# 1.5 um halo above and below lets the band's straps reach that rail. At
# 1 um they run on to the M6 strap inside the north halo, where pdngen
# places no via (PDN-0110).
if {[info exists ::env(BPS_CHANNEL_STRAPS)] && $::env(BPS_CHANNEL_STRAPS) == 1} {
  set sram_halo {2 1.5 2 1.5}
}

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x64} -halo $sram_halo

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
