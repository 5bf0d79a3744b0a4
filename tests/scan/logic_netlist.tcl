# ==============================================================================
# logic_netlist.tcl
# Netlist of a database without physical-only cells
# ==============================================================================

read_db $::env(SCAN_ODB)

# Taps, fillers, decaps and diodes have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match CORE_ANTENNACELL [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "[llength $physical] physical-only masters left out"
