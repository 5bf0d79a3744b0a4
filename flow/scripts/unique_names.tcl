# ==============================================================================
# unique_names.tcl
# Nets renamed where they share an instance's name
# ==============================================================================

# Verilog keeps nets and instances in one name space, so a buffer and the
# net it drives must not share a name in the written netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "unique_names: $renamed nets renamed"
