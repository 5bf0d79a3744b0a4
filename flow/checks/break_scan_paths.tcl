# ==============================================================================
# break_scan_paths.tcl
# Copy with a scan input and output in logic
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The first scan flop's D pin moves to the net of scan_in[0], as if a chain
# were stitched into the data path.
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set data [$inst findITerm D]
  $data disconnect
  $data connect $net
  puts "break_scan_paths: [$inst getName]/D on scan_in\[0\]"
  break
}

# scan_out[0] moves onto the output of a NAND2, as if a chain ended in logic.
foreach inst [$block getInsts] {
  if {![string match NAND2* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set port [$block findBTerm {scan_out[0]}]
  $port disconnect
  $port connect $net
  puts "break_scan_paths: scan_out\[0\] on [$inst getName]/Y"
  break
}

write_db $::env(BROKEN_ODB)
