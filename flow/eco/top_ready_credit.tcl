# ==============================================================================
# top_ready_credit.tcl
# Change 1 of stepping A1 on the top
# ==============================================================================

read_db $::env(ECO_INPUT)
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set start    [clock seconds]
set detailed $::env(ECO_DETAILED_ROUTE)

# A routed input needs the detailed route, and one with global routes alone
# must not get it.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed != $detailed} {
  utl::error FLW 1009 "[file tail $::env(ECO_INPUT)] is [expr {$routed ? {} : {not }}]routed, but ECO_DETAILED_ROUTE is $detailed"
}

# ---- Registers ---------------------------------------------------------------

# Registers are found by their names up to the suffix that synthesis appends,
# without the escapes that the netlist puts before brackets.
set ready_flop {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_ready\.g_lane_credit\[(\d)\]\.u_count\.count\[(\d)\]\$} $name -> lane bit]} {
    lappend count_flop($lane,$bit) $inst
  } elseif {[string match {u_ready.s_axis_tready$*} $name]} {
    lappend ready_flop $inst
  }
}
if {[llength $ready_flop] != 1} {
  utl::error FLW 1001 "[llength $ready_flop] ready registers, not one"
}
# Each lane's count has LINK_SLOTS (5) thermometer bits.
set lanes 8
set depth 5
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < $depth} {incr bit} {
    if {![info exists count_flop($lane,$bit)] || [llength $count_flop($lane,$bit)] != 1} {
      utl::error FLW 1002 "lane $lane has no single register for count bit $bit"
    }
  }
}

# ---- Netlist helpers ---------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A register, latch, clock gate or macro ends a cone.
proc boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Buffers keep the phase of their input, inverters turn it.
proc phase_through {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} {
    return 1
  }
  if {[string match INV* $master]} {
    return 0
  }
  return {}
}

# ---- Ready cone --------------------------------------------------------------

set ready_d [[lindex $ready_flop 0] findITerm D]
array set cone {}
set queue [list [$ready_d getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set source [driver $net]
  if {$source eq "NULL"} continue
  set inst [$source getInst]
  if {[info exists cone($inst)] || [boundary $inst]} continue
  set cone($inst) 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# A cone cell is private when everything it drives is the ready register or
# another private cell. Only private cells may change, because the count
# logic, the parser's write issue and the holders share the rest.
array set private [array get cone]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [array names private] {
    set keep 1
    foreach net [outputs $inst] {
      if {[llength [$net getBTerms]]} {
        set keep 0
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm eq $ready_d} continue
        if {![info exists private([$iterm getInst])]} {
          set keep 0
        }
      }
    }
    if {!$keep} {
      unset private($inst)
      set changed 1
    }
  }
}
puts "eco: ready cone of [array size cone] cells, [array size private] of them private"

# ---- Count bits --------------------------------------------------------------

# The flops keep only QN, so each count register offers the complement of
# its bit (phase 0). Buffers and inverters of repair and synthesis carry
# either phase. A walk down each bit stops at a private cone cell, whose pin
# is to move, and collects the nets that stay as they are.
#
# The parser's write issue (send) reads bit 0 in gates that the cone shares
# with the counts and the holders, and those keep their inputs. A write goes
# out only while one is staged, and a staged write clears the ready
# register's next state by itself, so these inputs do not matter to it.
set shared_reads 0
proc walk {lane bit} {
  global count_flop private cone shared_reads
  set flop [lindex $count_flop($lane,$bit) 0]
  set queue [list [list [[$flop findITerm QN] getNet] 0]]
  set stable {}
  set reads {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net phase
    set queue [lrange $queue 1 end]
    lappend stable [list $net $phase]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists private($inst)]} {
        lappend reads [list $iterm $phase]
        continue
      }
      set kept [phase_through $inst]
      if {$kept ne ""} {
        foreach next [outputs $inst] {
          lappend queue [list $next [expr {$kept ? $phase : !$phase}]]
        }
      } elseif {[info exists cone($inst)]} {
        if {$bit != 0} {
          utl::error FLW 1003 "[$inst getName] reads count bit $bit of lane $lane and also feeds other logic"
        }
        incr shared_reads
        puts [format "eco: shared cone cell %-12s %-22s reads count bit 0 of lane %d, drives %s" [$inst getName] \
          [[$inst getMaster] getName] $lane [join [lmap net [outputs $inst] { $net getName }] " "]]
      }
    }
  }
  return [list $stable $reads]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < $depth} {incr bit} {
    lassign [walk $lane $bit] stable($lane,$bit) reads($lane,$bit)
  }
  foreach bit {2 3 4} {
    if {[llength $reads($lane,$bit)]} {
      utl::error FLW 1004 "the ready cone of lane $lane already reads count bit $bit"
    }
  }
  if {![llength $reads($lane,0)] || ![llength $reads($lane,1)]} {
    utl::error FLW 1005 "the ready cone of lane $lane does not read count bits 0 and 1"
  }
}
puts "eco: $shared_reads shared cone cells keep their input from count bit 0"

# ---- Spares ------------------------------------------------------------------

# spares.tcl names each cell spare_INDEX_KIND. An unused spare drives no load.
set inverters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_inv$} [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  lappend inverters $inst
}

proc take_inverter {point} {
  global inverters
  set best {}
  foreach inst $inverters {
    set length [distance [centre $inst] $point]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 1006 "no spare inverter left"
  }
  set inverters [lsearch -all -inline -not -exact $inverters $best]
  $best setDoNotTouch 0
  return $best
}

# ---- Rewire ------------------------------------------------------------------

# Each pin that reads bit k moves to bit k+1 in the same phase. The nearest
# net of that phase among those that stay is taken. Where bit k+1 has no net
# of that phase, a spare inverter next to the pins makes one from the
# nearest net of the other phase ("Multilevel Logic Synthesis -- Algebraic
# Methods", Algebraic Resubstitution, where a node or its complement serves
# as the divisor).
if {!$detailed} {
  source $::env(FASTROUTE_TCL)
  source $::env(TOP_FLOW)/pre_global_route.tcl
  global_route -start_incremental
}

set touched {}
set used {}
set spares_used {}
set untouchable {}
set moved_pins 0
proc nearest_net {candidates point} {
  set best {}
  foreach net $candidates {
    set source [driver $net]
    set length [distance [centre [$source getInst]] $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  return $best
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach bit {0 1} {
    set next [expr {$bit + 1}]
    foreach phase {0 1} {
      set pins {}
      foreach read $reads($lane,$bit) {
        lassign $read iterm read_phase
        if {$read_phase == $phase} {
          lappend pins $iterm
        }
      }
      if {![llength $pins]} continue

      set same {}
      set other {}
      foreach entry $stable($lane,$next) {
        lassign $entry net net_phase
        if {$net_phase == $phase} {
          lappend same $net
        } else {
          lappend other $net
        }
      }

      set x 0
      set y 0
      foreach iterm $pins {
        lassign [centre [$iterm getInst]] px py
        incr x $px
        incr y $py
      }
      set point [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]

      if {[llength $same]} {
        set target [nearest_net $same $point]
      } else {
        set inverter [take_inverter $point]
        set source [nearest_net $other [centre $inverter]]
        set target [odb::dbNet_create $block eco_ready_lane${lane}_bit${next}_phase${phase}]
        foreach {pin net} [list A $source Y $target] {
          set iterm [$inverter findITerm $pin]
          if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
            $iterm disconnect
          }
          $iterm connect $net
        }
        lappend touched $source $target
        lappend used $inverter
        lappend spares_used $inverter
        puts [format "eco: %-24s %-20s lane %d bit %d phase %d from %s" [$inverter getName] \
          [[$inverter getMaster] getName] $lane $next $phase [$source getName]]
      }

      foreach iterm $pins {
        set inst [$iterm getInst]
        set old [$iterm getNet]
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend untouchable $inst
        }
        $iterm disconnect
        $iterm connect $target
        lappend touched $old $target
        lappend used $inst
        incr moved_pins
        puts [format "eco: %-40s %-4s lane %d bit %d -> %d phase %d, %s -> %s" [$inst getName] \
          [[$iterm getMTerm] getName] $lane $bit $next $phase [$old getName] [$target getName]]
      }
    }
  }
}
# ---- Status bit 3 repeaters --------------------------------------------------

# Change 2 drives each lane's status bit 3 (the sticky invalid-code flag)
# from a spare BUFx2 inside the lane, where A0 has a tie cell, and the top's
# wire from the lane's west pin to the status reply logic was routed in A0
# without a repeater where it did not run past one. The whole sign-off of
# run A1-11 read 373.4 ps of slew at SS on lane 3's load (216 um from the pin,
# limit 320 ps) and 238.3 ps on lane 4's (148 um). Taken as a fixed part
# and one that grows with the square of the length, those two give about
# 300 ps at 180 um, so a net whose farthest load lies further than
# ECO_STATUS_REPEAT_UM from the lane's pin gets the free spare buffer
# nearest to the middle of that span, which drives all the net's top loads.
set status_limit [expr {round($::env(ECO_STATUS_REPEAT_UM) * $units)}]
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_buf$} [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  lappend buffers $inst
}
set repeaters 0
set repeated_loads 0
set lane_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_insts [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $lane_insts] {
  set lane_inst [lindex $entry 1]
  set lane_pin [$lane_inst findITerm {lane_status[3]}]
  if {$lane_pin eq "NULL" || [$lane_pin getNet] eq "NULL"} {
    utl::error FLW 1010 "[$lane_inst getName] has no net on lane_status\[3\]"
  }
  set net [$lane_pin getNet]
  set box [$lane_pin getBBox]
  set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set loads {}
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $lane_pin || ![$iterm isInputSignal]} continue
    lappend loads $iterm
    set length [distance [centre [$iterm getInst]] $pin_point]
    if {$far eq "" || $length > $far_length} {
      set far $iterm
      set far_length $length
    }
  }
  if {[llength [$net getBTerms]] || ![llength $loads]} {
    utl::error FLW 1011 "[$net getName] from [$lane_inst getName] has no top load or reaches a port"
  }
  set span [format %.1f [expr {double($far_length) / $units}]]
  if {$far_length <= $status_limit} {
    puts "eco: [$lane_inst getName] lane_status\[3\] on [$net getName], farthest load $span um, no repeater"
    continue
  }
  lassign $pin_point px py
  lassign [centre [$far getInst]] fx fy
  set middle [list [expr {($px + $fx) / 2}] [expr {($py + $fy) / 2}]]
  set best {}
  foreach inst $buffers {
    set length [distance [centre $inst] $middle]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 1012 "no spare buffer left for [$net getName]"
  }
  set buffers [lsearch -all -inline -not -exact $buffers $best]
  $best setDoNotTouch 0
  set target [odb::dbNet_create $block eco_status_[$lane_inst getName]_bit3]
  foreach {pin pin_net} [list A $net Y $target] {
    set iterm [$best findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $pin_net
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouchable $inst
    }
    $iterm disconnect
    $iterm connect $target
    lappend used $inst
    incr repeated_loads
  }
  lappend touched $net $target
  lappend used $best
  lappend spares_used $best
  incr repeaters
  lassign [centre $best] bx by
  puts [format "eco: %-24s %-20s repeats %s (farthest load %s um) at %.1f %.1f, %.1f um from the middle, %d loads" \
    [$best getName] [[$best getMaster] getName] [$net getName] $span \
    [expr {double($bx) / $units}] [expr {double($by) / $units}] [expr {double($best_length) / $units}] [llength $loads]]
}
puts "eco: $repeaters status bit 3 repeaters"

set used [lsort -unique $used]
set touched [lsort -unique $touched]

# A spare's tie net may be left with its driver alone, and needs no route.
set to_route [lmap net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set net
}]
puts "eco: $moved_pins count pins and $repeated_loads status loads moved on [expr {[llength $used] - [llength $spares_used]}] cells,\
  [expr {[llength $spares_used] - $repeaters}] spare inverters, $repeaters spare repeaters, [llength $touched] nets touched"

# ---- Global route only -------------------------------------------------------

# On a database with global routes alone the touched nets get new guides
# and every other net keeps its own. The router does not take the A0 guides
# back into its usage, so the new guides see no congestion. Loading them
# first (grt::have_routes) made the router write back the routes of all
# 60,991 nets of the trial top, so that is not done.
if {!$detailed} {
  global_route -end_incremental -verbose
  foreach net $to_route {
    if {![llength [$net getGuides]]} {
      utl::error FLW 1007 "[$net getName] has no global route"
    }
  }
  foreach inst [concat $spares_used $untouchable] {
    $inst setDoNotTouch 1
  }
  write_db $::env(ECO_OUTPUT)
  puts "eco: written $::env(ECO_OUTPUT) after [expr {[clock seconds] - $start}] s"
  exit
}

# ---- Nets to route -----------------------------------------------------------

# access_points.py gives each pin of these nets a landing that keeps M1, and
# top_route.tcl routes them among the held wires.
set handle [open $::env(ECO_NETS) w]
foreach net $to_route {
  puts $handle "net [$net getName]"
}
close $handle

foreach inst [concat $spares_used $untouchable] {
  $inst setDoNotTouch 1
}
write_db $::env(ECO_OUTPUT)
puts "eco: [llength $to_route] nets to route, written $::env(ECO_OUTPUT) after [expr {[clock seconds] - $start}] s"
