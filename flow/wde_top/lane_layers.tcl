# ==============================================================================
# lane_layers.tcl
# Global routing over the lanes on M7
# ==============================================================================

# The global router blocks every routing layer over an instance of a BLOCK
# master, M7 too, although the lane's abstract obstructs only M1 to M6. Each
# global route therefore runs with the lane master marked COVER, so that only
# its obstructions count, and the master is a BLOCK again before anything
# else sees it. Pin access runs before, on the BLOCK. Incremental routes
# keep the congestion that the first route leaves to the detailed router.
if {[info commands ::blocked_global_route] eq ""} {
  rename ::global_route ::blocked_global_route
  proc ::global_route {args} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [lsearch -exact $masters $master] < 0} {
        lappend masters $master
      }
    }
    foreach master $masters {
      $master setType COVER
    }
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    catch {::blocked_global_route {*}$args} message options
    foreach master $masters {
      $master setType BLOCK
    }
    return -options $options $message
  }
}
