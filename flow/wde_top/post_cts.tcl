# ==============================================================================
# post_cts.tcl
# Taps balanced to the lane latency, then repair
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]


# Hooks are sourced inside a procedure, so the procedures below share these
# through the global namespace.
set ::delay_cells [dict create BUFx2_ASAP7_75t_L 20.0 HB4xp67_ASAP7_75t_L 55.0]
set ::tolerance   $::env(CLOCK_BALANCE_TOLERANCE)

# ---- Lane latency ------------------------------------------------------------

# A lane's registers see its clock pin's arrival plus the insertion that its
# timing view gives, here the middle of its least and greatest rise at the
# slow corner.
proc lane_insertion {library} {
  set text [read [set channel [open $library]]]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 971 "no ${kind}_clock_tree_path in $library"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set lane_library [lsearch -inline -glob $::env(SLOW_LIB_FILES) *wde_lane_slow.lib]
set insertion [lane_insertion $lane_library]
puts [format "post_cts: lane insertion %.1f ps at the slow corner" $insertion]

# ---- Tap arrivals ------------------------------------------------------------

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Clock pins below a tap, through the buffers of its branch
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      } else {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Every tap with the arrival that its registers see
proc tap_arrivals {block insertion} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(lane|west|east|input)_\d+$} [$inst getName] -> kind]} continue
    set sinks [branch_sinks [[$inst findITerm Y] getNet]]
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [arrival $sink]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    if {$kind eq "lane"} {
      set mean [expr {$mean + $insertion}]
    }
    dict set taps [$inst getName] [list [$inst findITerm A] $mean [llength $sinks]]
  }
  return $taps
}

# ---- Balance -----------------------------------------------------------------

# Delay cells go in front of an entry pin, or come out again where a pass
# overshoots, by their typical delay at the slow corner. Arrivals are read
# again only between passes.
proc delay_entry {entry gap} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  while {$gap < -$::tolerance} {
    set driver [[[$entry getNet] getFirstOutput] getInst]
    if {![string match clock_delay* [$driver getName]]} break
    set gap [expr {$gap + [dict get $::delay_cells [[$driver getMaster] getName]]}]
    remove_buffers [$driver getName]
    incr added -1
  }
  while {$gap > $::tolerance && $added < 12} {
    set cell [expr {$gap > 70.0 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set step [dict get $::delay_cells $cell]
    if {$gap < 0.6 * $step} break
    lassign [$entry getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $entry] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clock_delay -net_name clock_delay
    set gap [expr {$gap - $step}]
    incr added
  }
  return $added
}

# Long branch wires are buffered first, so that no leaf sees a slow edge.
repair_clock_nets -max_wire_length 60

# Leaves of a branch are first evened out among themselves, up to the
# ninetieth percentile of their means, so that one stray leaf does not delay
# the whole branch.
foreach pass {1 2} {
  estimate_parasitics -placement
  set added 0
  foreach tap [$block getInsts] {
    if {![regexp {^clock_(west|east|input)_\d+$} [$tap getName]]} continue
    set leaves [dict create]
    foreach sink [branch_sinks [[$tap findITerm Y] getNet]] {
      set driver [[[$sink getNet] getFirstOutput] getInst]
      if {$driver ne $tap} {
        dict lappend leaves [$driver findITerm A] [arrival $sink]
      }
    }
    if {[dict size $leaves] < 2} continue
    set means {}
    dict for {entry arrivals} $leaves {
      lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set sorted [lsort -real $means]
    set latest [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    foreach entry [dict keys $leaves] mean $means {
      incr added [delay_entry $entry [expr {$latest - $mean}]]
    }
  }
  puts [format "post_cts: leaf pass %d, %+d delay cells" $pass $added]
}

# ---- Input registers early ---------------------------------------------------

# A stream input's hold counts from the mean register arrival, through a
# reference pin that shares no clock path with the capture register, so the
# 5% derates act on the whole tree (about 50 ps at the fast corner) and each
# input needed several hold buffers. The input and skid registers therefore
# hang on taps of their own, balanced CLOCK_INPUT_ADVANCE ps ahead of the
# other taps above. Their enables from the holders' busy flags kept 65 to
# 100 ps of setup at placement (run 019), which pays for it.

# Each tap is then delayed to the latest one, the input taps to the
# latest one less the advance.
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set taps [tap_arrivals $block $insertion]
  set target 0.0
  dict for {name tap} $taps {
    set mean [lindex $tap 1]
    if {[string match clock_input_* $name]} {
      set mean [expr {$mean + $::env(CLOCK_INPUT_ADVANCE)}]
    }
    set target [expr {max($target, $mean)}]
  }
  set added 0
  dict for {name tap} $taps {
    lassign $tap entry mean count
    set goal [expr {[string match clock_input_* $name] ? $target - $::env(CLOCK_INPUT_ADVANCE) : $target}]
    if {$pass == 1 || $pass == 4} {
      puts [format "post_cts: pass %d %-14s %5d sinks %7.1f ps %+7.1f" $pass $name $count $mean [expr {$mean - $goal}]]
    }
    if {$pass < 4} {
      incr added [delay_entry $entry [expr {$goal - $mean}]]
    }
  }
  if {$pass < 4} {
    puts [format "post_cts: pass %d, target %.1f ps, %+d delay cells" $pass $target $added]
  }
}

# Delay, hold and repair cells stay out of the fences. Joined to them, the
# hold cells of the stream inputs crowded the input stripe until a skid
# register found no site within the placer's reach (run 019).
proc legalize {stage} {
  if {![catch {detailed_placement} message]} {
    return
  }
  write_db $::env(RESULTS_DIR)/4_1_${stage}_failed.odb
  puts "post_cts: legalization after $stage failed ($message), tried again with twice the reach"
  detailed_placement -max_displacement {1000 200}
}
legalize balance
global_connect

# ---- Chains by leaf ----------------------------------------------------------

# With the leaves known, each chain is ordered so that its hops stay on one
# leaf where they can, before the shift-mode hold repair sizes its buffers.
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# The new order leaves some scan-in wires long (947 ps of slew on a spare
# flop's SI in run 018), so the design rules are repaired again.
estimate_parasitics -placement
repair_design_helper

# ---- Repair on the built tree ------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again. Hold is repaired first in mode shift, so that
# the chains get their hold buffers, then setup and hold in mode func. The
# flow's own constraints, with scan_en free at the functional period, would
# block hold repair on every path that the scan enable reaches.
# The hold delay cells, which the platform's *xp* pattern bars, serve the
# hold repair here: one HB4xp67 replaces about three BUFx2 (run 018).
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]

# Hold delay on a stream input's pin net also delays the ready cone behind
# its port buffer (run 020: s_axis_tdest[0] and s_axis_tvalid carried hold
# cells ahead of their buffers, and the ready register began its repair at
# -367 ps). rst_n also feeds the ready register, and its pin net took the
# first hold cell of the reset registers' input (run 022). These nets are
# kept untouched, so that the repair puts its delay after the port buffer,
# on the branch to the short path's sink.
set protected 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(s_axis_t|rst_n$)} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} continue
  $net setDoNotTouch 1
  incr protected
}
puts "post_cts: $protected stream input and reset pin nets kept out of repair"

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing_helper -hold

read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -setup
repair_timing_helper -setup

# Hold is repaired first where HOLD_SETUP_GUARD ps of setup slack stays,
# then by delay cells at the sink pins, and the rest as before.
source $::env(TOP_FLOW)/sink_hold.tcl
repair_timing_helper -hold -setup_margin $::env(HOLD_SETUP_GUARD)
sink_hold_delay $::env(HOLD_SLACK_MARGIN) $::env(HOLD_SETUP_GUARD)
repair_timing_helper -hold

set_dont_use [get_lib_cells HB*xp67_ASAP7*]

legalize repair
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
