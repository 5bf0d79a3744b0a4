# ==============================================================================
# sink_hold.tcl
# Hold delay cells at the sink pins
# ==============================================================================

# The resizer puts a hold delay where the failing path starts, so a net that
# also feeds the ready cone carries the delay on its long path too (run 022:
# an HB4xp67 of 87 ps behind the s_axis_tdest[1] port buffer, the ready
# register at -4.0 ps). Endpoints that the guarded repair leaves get delay
# cells in front of their own pin instead, where their setup slack pays for
# them at the slow corner.
proc sink_hold_delay {margin guard} {
  set cell_name  HB4xp67_ASAP7_75t_L
  set fast_delay 30.0
  set slow_delay 60.0
  set units      [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  set skipped 0
  foreach pass {1 2} {
    # Paths are read out before anything is timed again, which ends them.
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      lappend misses [get_full_name $pin] [get_property $path slack]
    }
    set fixes {}
    foreach {name slack} $misses {
      set count [expr {int(ceil(($margin - $slack) / $fast_delay))}]
      set setup [get_property [get_pins $name] slack_max]
      if {$setup eq "" || $setup < $count * $slow_delay + $guard} {
        incr skipped
        continue
      }
      lappend fixes $name $count
    }
    foreach {name count} $fixes {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $cell_name -load_pins [get_pins $name] -location $location \
          -buffer_name sink_hold -net_name sink_hold_net
        incr added
      }
    }
    estimate_parasitics -placement
    puts "sink_hold: pass $pass, $added delay cells, $skipped endpoints left to the resizer"
    set skipped 0
  }
}
