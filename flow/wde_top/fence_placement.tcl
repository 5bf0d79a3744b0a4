# ==============================================================================
# fence_placement.tcl
# Detailed placement without fences
# ==============================================================================

# The placer is wrapped, so that each call first takes away any fence left
# in the database (fence_members.tcl). The stock stages call it between
# their own steps, where no hook runs.
if {[info commands ::fenceless_detailed_placement] eq ""} {
  rename ::detailed_placement ::fenceless_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(TOP_FLOW)/fence_members.tcl
    ::fenceless_detailed_placement {*}$args
  }
}
