# ==============================================================================
# cone_hold.tcl
# Ready cone hold delay moved to the short paths
# ==============================================================================

# The resizer puts a hold delay at the driver of a failing path, so the
# stream control inputs' decode nets carry HB4xp67 cells that every path of
# the ready cone crosses (run 030: 90 to 130 ps at SS on the worst path of
# each credit count, +20.0 ps of setup against the plan's 100). The slow
# session lists those cells; the fast session takes them out of the timing,
# finds the min paths that then miss the margin and puts the delay on each
# path's input pin with the most setup slack, which is where the short path
# leaves the long ones. eco_electrical.tcl makes the edits and routes them.
set corner $::env(CONE_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
read_spef $::env(RESULTS_DIR)/5_7_electrical.spef
set ::clock_tree_built 1
read_sdc constraints/wde_top_func.sdc

set inputs   [get_ports {s_axis_tvalid s_axis_tdest*}]
set target   $::env(CONE_SETUP_TARGET)
set margin   $::env(CONE_HOLD_MARGIN)
set cells    $::env(RESULTS_DIR)/5_9_cone_cells.txt
set slacks   $::env(RESULTS_DIR)/5_9_cone_slacks.txt
set listing  $::env(RESULTS_DIR)/5_9_cone.txt

# Only the resizer's own cells (hold<number>) are taken out. The flow's
# other hold cells already sit at their endpoint's pin.
proc resizer_hold {pin} {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
    return ""
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {![regexp {^hold[0-9]+$} $name]} {
    return ""
  }
  return $name
}

# ---- Slow corner: the cells and the setup slack of every pin -----------------

if {$corner eq "slow"} {
  set found [dict create]
  set paths 0
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 8 -slack_max $target] {
    incr paths
    foreach point [get_property $path points] {
      set name [resizer_hold [get_property $point pin]]
      if {$name ne ""} {
        dict set found $name 1
      }
    }
  }
  set handle [open $cells w]
  foreach name [dict keys $found] {
    puts $handle $name
  }
  close $handle

  # Setup slack of each input pin on the min paths that the listed cells
  # carry, where the fast session may put the delay. Paths are read out
  # before anything is timed again, which ends them.
  set names [dict create]
  foreach name [dict keys $found] {
    foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] \
                    -group_path_count 100000 -endpoint_path_count 16] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        dict set names [get_full_name $pin] 1
      }
    }
  }
  # Each pin's setup slack with the cells out: its worst paths through them
  # less their delay, and its worst path that avoids them.
  foreach name [dict keys $names] {
    set through($name) ""
    foreach path [find_timing_paths -path_delay max -through [get_pins $name] \
                    -group_path_count 16 -endpoint_path_count 16] {
      set taken 0.0
      set previous 0.0
      foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[dict exists $found [resizer_hold [get_property $point pin]]]} {
          set taken [expr {$taken + $arrival - $previous}]
        }
        set previous $arrival
      }
      if {$taken > 0} {
        set slack [expr {[get_property $path slack] + $taken}]
        if {$through($name) eq "" || $slack < $through($name)} {
          set through($name) $slack
        }
      }
    }
  }
  if {[dict size $found]} {
    set_disable_timing [get_cells [dict keys $found]]
  }
  set handle [open $slacks w]
  set count 0
  foreach name [dict keys $names] {
    set slack [get_property [get_pins $name] slack_max]
    if {![string is double -strict $slack] || ($through($name) ne "" && $through($name) < $slack)} {
      set slack $through($name)
    }
    if {$slack ne ""} {
      puts $handle [list $name $slack]
      incr count
    }
  }
  close $handle
  puts "cone_hold: $paths paths under $target ps at SS, [dict size $found] resizer hold cells on them,\
    setup slack of $count pins"
  exit
}

# ---- Fast corner: the paths that the removal leaves under the margin ---------

set handle [open $cells]
set removed [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set handle [open $slacks]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  lassign $line name slack
  set setup($name) $slack
}
close $handle

set need [dict create]
set endpoints [dict create]
foreach name $removed {
  foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 100000 \
                  -endpoint_path_count 16 -slack_max [expr {$margin + 200}]] {
    set slack [get_property $path slack]
    set taken 0.0
    set previous 0.0
    set candidates {}
    foreach point [get_property $path points] {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[resizer_hold $pin] in $removed} {
        set taken [expr {$taken + $arrival - $previous}]
        set candidates {}
      } elseif {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
        set pin_name [get_full_name $pin]
        if {[info exists setup($pin_name)]} {
          lappend candidates $pin_name
        }
      }
      set previous $arrival
    }
    set left [expr {$slack - $taken}]
    if {$left >= $margin} continue
    set end [get_full_name [get_property $path endpoint]]
    if {![llength $candidates]} {
      utl::error FLW 1101 "cone_hold: no pin with a setup slack after the last removed cell on the path to $end"
    }
    # Among the pins after the last removed cell, the one with the most setup slack
    set best ""
    foreach candidate $candidates {
      if {$best eq "" || $setup($candidate) > $setup($best)} {
        set best $candidate
      }
    }
    set deficit [expr {$margin - $left}]
    if {![dict exists $need $best] || [dict get $need $best] < $deficit} {
      dict set need $best $deficit
    }
    dict set endpoints $end 1
  }
}

# A BUFx2 adds about 10 ps at the fast corner and 27 at the slow one.
set handle [open $listing w]
foreach name $removed {
  puts $handle [list unbuffer $name]
}
set buffers 0
dict for {pin deficit} $need {
  set count [expr {int(ceil($deficit / 10.0))}]
  incr buffers $count
  puts $handle [list cone $pin $count]
  puts [format "cone_hold: %s %.1f ps short, %d BUFx2, setup slack there %.1f ps without the cells, %.1f ps after" \
    $pin $deficit $count $setup($pin) [expr {$setup($pin) - 27.0 * $count}]]
}
close $handle
puts "cone_hold: [llength $removed] cells out, $buffers BUFx2 on [dict size $need] pins\
  for [dict size $endpoints] endpoints under $margin ps"
