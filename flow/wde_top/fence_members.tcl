# ==============================================================================
# fence_members.tcl
# Fences taken away after global placement
# ==============================================================================

set block [ord::get_db_block]

# Every fence goes once global placement has put its cells in place.
# The detailed placer packs a fence's members against the fence's edges: in
# run 023 it moved 2,377 parser cells over 5 um, out to the edges, which
# left the parser fence at full density in a ring around an empty diamond,
# and the router's markers gathered there (runs 020 and 021). Without the
# fences every cell is legalized beside its place, and new port, repair and
# clock cells sit beside their nets. The input stripe's fence had already
# gone for the same reason (DPL-0017 on its registers, run 019).
set removed 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr removed
}
if {$removed > 0} {
  puts "fence_members: $removed fences taken away after global placement"
}
