# ==============================================================================
# netlist_dump.tcl
# Cells, places and pin nets of a database or netlist
# ==============================================================================

set input  $::env(DUMP_INPUT)
set output $::env(DUMP_OUTPUT)

if {![file isfile $input]} {
  puts "netlist_dump: $input does not exist"
  exit 1
}

# ---- Design ------------------------------------------------------------------

# A netlist is linked against the LEF views alone, so it carries no placement.
if {[file extension $input] eq ".odb"} {
  read_db $input
  set kind odb
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(DESIGN_NAME)
  set kind verilog
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- Dump --------------------------------------------------------------------

set file [open $output.partial w]
puts $file [list KIND $kind [$block getName]]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  puts $file [list PORT [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

set cells 0
foreach inst [$block getInsts] {
  if {$kind eq "odb"} {
    lassign [$inst getLocation] x y
    set place [list [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] \
      [$inst getPlacementStatus]]
  } else {
    set place {- - - -}
  }
  puts $file [list INST [$inst getName] [[$inst getMaster] getName] {*}$place]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $file [list PIN [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  }
  incr cells
}
close $file
file rename -force $output.partial $output
puts "netlist_dump: $cells cells of $kind $input in $output"
