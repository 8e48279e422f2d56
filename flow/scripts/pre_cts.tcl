# ===========================================================================
# pre_cts.tcl : clock wire model and SRAM clock pins off the tree
# ===========================================================================

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on
# M4 and M5, so M5's figure is used instead.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net here, and
# post_cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  $pin disconnect
}
