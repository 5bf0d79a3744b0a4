# ==============================================================================
# ir_export.tcl
# Top layout and its cell libraries for the spread IR check
# ==============================================================================

read_db $::env(CHECK_ODB)
file mkdir $::env(IR_WORK)
write_def $::env(IR_WORK)/top.def

set handle [open $::env(IR_WORK)/libraries.txt w]
foreach library [[ord::get_db] getLibs] {
  puts $handle [$library getName]
}
close $handle
