# ==============================================================================
# lane_invalid_flag.tcl
# Change 2 of stepping A1 on the routed lane
# ==============================================================================

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set start [clock seconds]

# ---- Lookup ------------------------------------------------------------------

# A register is found by its name up to the suffix that synthesis appends,
# without the escapes that the netlist puts before brackets.
proc find_cell {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "[llength $found] cells begin with $prefix, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "[$inst getName]/$pin is open"
  }
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net behind a chain of buffers, as repair left them
proc unbuffered {net} {
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return $net
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# ---- Existing nets -----------------------------------------------------------

# The flops keep only QN, and the flow maps each register so that QN is its
# complement. The late registers therefore offer ~take_late and
# ~no_match_late. The no_match_late flop must load the kept no_match net, or
# that reading of the netlist is wrong. Hold and repair buffers may stand
# between them.
set decoders 4
for {set k 0} {$k < $decoders} {incr k} {
  set take_flop($k)  [find_cell $block "g_decoder\[$k\].u_decoder.take_late\$"]
  set match_flop($k) [find_cell $block "g_decoder\[$k\].u_decoder.no_match_late\$"]
  set kept [string map {\\ ""} [[unbuffered [pin_net $match_flop($k) D]] getName]]
  if {$kept ne "g_decoder\[$k\].u_decoder.no_match"} {
    utl::error FLW 953 "[$match_flop($k) getName] loads $kept, not the kept no_match net"
  }
  set not_take($k)  [pin_net $take_flop($k) QN]
  set not_match($k) [pin_net $match_flop($k) QN]
}

# The reset register's QN is the lane's active-high reset. Every net of the
# opposite phase, behind inverters and buffers of its tree, can serve as
# ~reset, and the one nearest to the new logic is taken later.
set reset_flop [find_cell $block "reset_n\$"]
set queue [list [list [pin_net $reset_flop QN] 1]]
set not_reset_nets {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net phase
  set queue [lrange $queue 1 end]
  if {!$phase} {
    lappend not_reset_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[string match INV* [$master getName]]} {
      lappend queue [list [$output getNet] [expr {!$phase}]]
    } elseif {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      lappend queue [list [$output getNet] $phase]
    }
  }
}
if {![llength $not_reset_nets]} {
  utl::error FLW 954 "no net carries ~reset"
}

# The tie cell of the reserved status bit
set status_net [[$block findBTerm "lane_status\[3\]"] getNet]
set status_tie [driver $status_net]
if {$status_tie eq "NULL" || ![string match TIELO* [[$status_tie getMaster] getName]]} {
  utl::error FLW 955 "lane_status\[3\] is not driven by a tie cell"
}

# ---- Spares ------------------------------------------------------------------

# spares.tcl names each cell spare_INDEX_KIND. A spare flop qualifies when its
# clock is a leaf of the built tree and it sits in a scan chain, with SI from
# a chain and QN into one.
array set pool {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} continue
  if {$kind eq "flop"} {
    set clock [[$inst findITerm CLK] getNet]
    set chain_in [[$inst findITerm SI] getNet]
    set chain_out [[$inst findITerm QN] getNet]
    if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} continue
    if {$chain_in eq "NULL" || $chain_out eq "NULL"} continue
    set feeds_chain 0
    foreach iterm [$chain_out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out* [[$iterm getInst] getName]]} {
        set feeds_chain 1
      }
    }
    if {!$feeds_chain && ![llength [$chain_out getBTerms]]} continue
  }
  lappend pool($kind) $inst
}
foreach kind {nand nor inv mux buf flop} {
  if {![info exists pool($kind)]} {
    utl::error FLW 956 "no spare of kind $kind"
  }
}

# Nearest unused spare of a kind, by Manhattan distance
proc take_spare {kind point} {
  global pool
  lassign $point x y
  set best {}
  set best_distance {}
  foreach inst $pool($kind) {
    lassign [centre [list $inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set pool($kind) [lsearch -all -inline -not -exact $pool($kind) $best]
  $best setDoNotTouch 0
  return $best
}

proc nearest_net {nets point} {
  lassign $point x y
  set best {}
  set best_distance {}
  foreach net $nets {
    lassign [centre [list [driver $net]]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ---- Logic -------------------------------------------------------------------

# flag_next = ~reset & (flag | OR over k of take_late(k) & no_match_late(k))
#
# Each product resubstitutes the complemented register outputs, since
# ~(~take_late | ~no_match_late) is the product, so one NOR2 a decoder
# replaces an AND2 and two inverters ("Multilevel Logic Synthesis --
# Algebraic Methods", Application: Algebraic Resubstitution, where a node's
# complement serves as divisor). The four products are decomposed into a
# NOR2 pair and a NAND2, using X and /X as in "Logic Synthesis: Multi-Level",
# Decomposition. The factored form ~reset & (flag | any) is collapsed to its
# two cubes ~reset & flag | ~reset & any, which is exactly the AO22 spare
# ("Logic Synthesis: Multi-Level", Collapsing), so no NOR2 pair and inverter
# are needed for the reset. The flop holds flag, so QN is ~flag and one INV
# gives flag to the feedback and to the port buffer.
proc new_net {name} {
  global block
  return [odb::dbNet_create $block eco_invalid_$name]
}

set touched {}
proc connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

# The flop sits at the centre of the eight late registers and the port.
set late_flops {}
for {set k 0} {$k < $decoders} {incr k} {
  lappend late_flops $take_flop($k) $match_flop($k)
}
set port_box [lindex [[$block findBTerm "lane_status\[3\]"] getBPins] 0]
set port_point [list [[$port_box getBBox] xMin] [[$port_box getBBox] yMin]]
lassign [centre $late_flops] lx ly
set flop_point [list [expr {($lx * 8 + [lindex $port_point 0]) / 9}] [expr {($ly * 8 + [lindex $port_point 1]) / 9}]]
set flop [take_spare flop $flop_point]

# Products, one a decoder, beside its late registers
for {set k 0} {$k < $decoders} {incr k} {
  set gate [take_spare nor [centre [list $take_flop($k) $match_flop($k)]]]
  set product($k) [new_net product_$k]
  connect $gate A $not_take($k)
  connect $gate B $not_match($k)
  connect $gate Y $product($k)
  set product_gate($k) $gate
}

# OR of the four products
set pair_01 [take_spare nor [centre [list $product_gate(0) $product_gate(1)]]]
set none_01 [new_net none_01]
connect $pair_01 A $product(0)
connect $pair_01 B $product(1)
connect $pair_01 Y $none_01

set pair_23 [take_spare nor [centre [list $product_gate(2) $product_gate(3)]]]
set none_23 [new_net none_23]
connect $pair_23 A $product(2)
connect $pair_23 B $product(3)
connect $pair_23 Y $none_23

set any_gate [take_spare nand [centre [list $pair_01 $pair_23 $flop]]]
set any [new_net any]
connect $any_gate A $none_01
connect $any_gate B $none_23
connect $any_gate Y $any

# Flag from QN, next state into D
set flag_gate [take_spare inv [centre [list $flop]]]
set flag [new_net flag]
connect $flag_gate A [[$flop findITerm QN] getNet]
connect $flag_gate Y $flag

set next_gate [take_spare mux [centre [list $flop $any_gate]]]
set not_reset [nearest_net $not_reset_nets [centre [list $next_gate]]]
set next [new_net next]
connect $next_gate A1 $not_reset
connect $next_gate A2 $flag
connect $next_gate B1 $not_reset
connect $next_gate B2 $any
connect $next_gate Y  $next
connect $flop D $next

# Port buffer beside the pin, in place of the tie cell. The flag crosses
# most of the lane to its west pin, so spare buffers repeat it at least
# every 60 um: the INVx1 alone over 177 um gave 591 ps of slew at SS,
# against the limit of 320. The first repeater stands beside the flag's
# inverter, which then drives only the mux and that buffer: driving the
# first 60-um stretch as well, the INVx1 took 120.6 ps at SS (15.4 fF,
# 199 ps of slew), and the path to the port missed by 8.4 ps.
set port_gate [take_spare buf $port_point]
lassign [centre [list $flag_gate]] fx fy
lassign $port_point px py
set stages [expr {int(ceil(double(abs($fx - $px) + abs($fy - $py)) / (60 * $units)))}]
set driven $flag
set repeaters {}
for {set k 0} {$k < $stages} {incr k} {
  set point [list [expr {$fx + ($px - $fx) * $k / $stages}] [expr {$fy + ($py - $fy) * $k / $stages}]]
  set repeater [take_spare buf $point]
  set net [new_net flag_$k]
  connect $repeater A $driven
  connect $repeater Y $net
  set driven $net
  lappend repeaters $repeater
}
[$status_tie findITerm L] disconnect
lappend touched $status_net
connect $port_gate A $driven
connect $port_gate Y $status_net

set used [list $flop $flag_gate $next_gate $any_gate $pair_01 $pair_23 {*}$repeaters $port_gate]
for {set k 0} {$k < $decoders} {incr k} {
  lappend used $product_gate($k)
}
foreach inst $used {
  puts [format "eco: %-22s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [centre [list $inst]] { expr {double($value) / $units} }]]
}
puts "eco: [llength $used] spares used, [$status_tie getName] released from lane_status\[3\], ~reset from [[driver $not_reset] getName]"

# ---- Nets to route -----------------------------------------------------------

# lane_route.tcl routes these nets, and access_points.py gives their pins
# their landings. The tie cell's pin keeps no net, so its A0 landing goes.
set touched [lsort -unique [lmap net $touched { if {[$net getSigType] in {POWER GROUND}} continue; set net }]]
set handle [open $::env(ECO_NETS) w]
foreach net $touched {
  puts $handle "net [$net getName]"
}
puts $handle "released [$status_tie getName] L"
close $handle

foreach inst $used {
  $inst setDoNotTouch 1
}
write_db $::env(ECO_OUTPUT)
puts "eco: [llength $touched] nets to route, written $::env(ECO_OUTPUT) after [expr {[clock seconds] - $start}] s"
