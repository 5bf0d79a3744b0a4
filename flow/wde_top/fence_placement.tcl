# ==============================================================================
# fence_placement.tcl
# Detailed placement that keeps new cells in their fence
# ==============================================================================

# Clock, hold and repair buffers belong to no group, and the detailed placer
# pushes every such cell out of the fences, tens of microns from its net.
# The placer is wrapped here, so that each call first lets the new cells join
# the fence they sit in. The stock stages call it between their own steps,
# where no hook runs.
if {[info commands ::fenceless_detailed_placement] eq ""} {
  rename ::detailed_placement ::fenceless_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(TOP_FLOW)/fence_members.tcl
    ::fenceless_detailed_placement {*}$args
  }
}
