# ==============================================================================
# pre_cts.tcl
# Clock wire model and SRAM clock pins before the tree
# ==============================================================================

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5.
set_wire_rc -clock -layer M5

# ---- SRAM clock pins off the tree --------------------------------------------

# The tree builder gives macros a tree of their own, clocked well before the
# registers. The SRAM clock pins are taken off here and hung on the register
# tree afterwards, each beside registers of its own clock net.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [[$iterm getInst] getName]
    }
  }
  if {![llength $registers]} {
    utl::error FLW 951 "[$inst getName] shares its clock net with no register"
  }
  lappend ::sram_clocks [list [$inst getName] $registers]
  $pin disconnect
}
