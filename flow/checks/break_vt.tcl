# ==============================================================================
# break_vt.tcl
# Copy of a level with too many SLVT cells for the check
# ==============================================================================

source [file join [file dirname [info script]] results.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set cells {}
set free  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master] || [is_tap $master]} continue
  lappend cells $inst
  if {![$inst isDoNotTouch]} {
    lappend free $inst
  }
}

# LVT cells with an SLVT twin, up to 40% of the cells
set swapped 0
set wanted [expr {int(0.4 * [llength $cells])}]
foreach inst $free {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr swapped
}
puts "break_vt: $swapped of [llength $cells] cells swapped to SLVT"

write_db $::env(BROKEN_ODB)
