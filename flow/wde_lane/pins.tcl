# ==============================================================================
# pins.tcl
# Lane pin sides for the pin placer
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Port bits whose names match any of the patterns
proc port_bits {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# ---- West: link and status ---------------------------------------------------

set_io_pin_constraint -region left:* \
  -pin_names [port_bits $block {lnk_* lane_status*}]

# ---- East: rows --------------------------------------------------------------

set_io_pin_constraint -region right:* \
  -pin_names [port_bits $block {row_*}]

# ---- South: clock, reset and scan under the central region -------------------

# The central region lies between the second and the third stream buffer.
set buffer_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  lappend buffer_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set buffer_edges [lsort -integer -index 0 $buffer_edges]
set central_west [expr {double([lindex $buffer_edges 1 1]) / $units + 2.0}]
set central_east [expr {double([lindex $buffer_edges 2 0]) / $units - 2.0}]

set_io_pin_constraint -region bottom:$central_west-$central_east \
  -pin_names [port_bits $block {clk rst_n scan_*}]
