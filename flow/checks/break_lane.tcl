# ==============================================================================
# break_lane.tcl
# Faulty copy of the placed lane for the check
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Stream buffer 0 turned to face its back to the link region
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *0* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}

# The first chain cut at its scan input
set scan_in [$block findBTerm "scan_in\[0\]"]
foreach iterm [[$scan_in getNet] getITerms] {
  $iterm disconnect
}

write_db $::env(BROKEN_ODB)
