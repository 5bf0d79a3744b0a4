# ==============================================================================
# pins.tcl
# Top pin sides, beside the logic that each port meets
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Port bits whose names match any of the patterns
proc port_bits {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc microns {value units} {
  return [format %.3f [expr {double($value) / $units}]]
}

# Span of a fence, from its region boxes
proc fence_span {block name} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 961 "no fence $name"
  }
  set y0 {}
  set y1 {}
  foreach box [$region getBoundaries] {
    lappend y0 [$box yMin]
    lappend y1 [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$y1]]
}

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_(\d+)$} [$inst getName] -> index]} {
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]

# ---- West: stream input and ready --------------------------------------------

# The stream pins are spread over the input stripe at STREAM_PIN_PITCH,
# alternating M4 and M6, so that each layer carries a pin every two pitches
# and the router can escape between them. The pins take the order of their
# loads along the stripe after the placement without pins.
set stream_pins [port_bits $block {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tdest* s_axis_tlast s_axis_tvalid}]
set ordered {}
foreach name $stream_pins {
  set net [[$block findBTerm $name] getNet]
  set sum 0.0
  set count 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  lappend ordered [list $name [expr {$count ? $sum / $count : 0.0}]]
}
set ordered [lsort -real -index 1 $ordered]

lassign [fence_span $block input] y0 y1
set pitch  [expr {round($::env(STREAM_PIN_PITCH) * $units)}]
set span   [expr {[llength $ordered] * $pitch}]
set stream_y0 [expr {($y0 + $y1 - $span) / 2}]
if {$stream_y0 < $y0 || $stream_y0 + $span > $y1} {
  utl::error FLW 963 "[llength $ordered] stream pins at [microns $pitch $units] um overrun the input stripe"
}
set tracks {M4 {0.048 0.012 {0.084 0.024}} M6 {0.064 0.016 {0.128 0.032}}}
set index 0
foreach entry $ordered {
  set layer  [expr {$index % 2 ? "M6" : "M4"}]
  lassign [dict get $tracks $layer] track_pitch track_offset size
  set track_pitch  [expr {round($track_pitch * $units)}]
  set track_offset [expr {round($track_offset * $units)}]
  set y [expr {$stream_y0 + round(($index + 0.5) * $pitch)}]
  set y [expr {$track_offset + round(double($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name [lindex $entry 0] -layer $layer -location [list 0 [microns $y $units]] \
    -pin_size $size -force_to_die_boundary
  incr index
}
puts [format "pins: %d stream pins from %.3f to %.3f um" [llength $ordered] \
  [expr {double($stream_y0) / $units}] [expr {double($stream_y0 + $span) / $units}]]

# s_axis_tready sits at mid height on an M4 track.
set track  [expr {round(0.048 * $units)}]
set offset [expr {round(0.012 * $units)}]
set lane_middle [expr {([[[lindex $lanes end 1] getBBox] yMin] + [[[lindex $lanes 0 1] getBBox] yMax]) / 2}]
set ready_y [expr {$offset + round(double($lane_middle - $offset) / $track) * $track}]
place_pin -pin_name s_axis_tready -layer M4 -location [list 0 [microns $ready_y $units]] \
  -pin_size {0.084 0.024} -force_to_die_boundary

# ---- West: status stream -----------------------------------------------------

lassign [fence_span $block status] y0 y1
set_io_pin_constraint -region left:[microns $y0 $units]-[microns $y1 $units] \
  -pin_names [port_bits $block {m_axis_status_*}]

# ---- East: rows beside their lane --------------------------------------------

foreach entry $lanes {
  lassign $entry index inst
  set box [$inst getBBox]
  set names {}
  foreach {port width} {east_row 256 east_valid 1 east_tag 4 east_scale 16} {
    for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  set_io_pin_constraint -region right:[microns [$box yMin] $units]-[microns [$box yMax] $units] \
    -pin_names $names
}

# ---- South: clock, scan enable and lane chains -------------------------------

# The lane's south pins lie under its central region, and clk sits right
# under the lane clock pins, where the trunk starts.
set lane   [lindex $lanes end 1]
set master [$lane getMaster]
set lane_x [[$lane getBBox] xMin]
set chain_xs {}
foreach mterm [$master getMTerms] {
  set box [$mterm getBBox]
  set x [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2}]
  if {[$mterm getName] eq "clk"} {
    set clock_x $x
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} [$mterm getName] -> kind chain]} {
    lappend chain_xs [list $x $kind $chain]
  }
}
set chain_xs [lsort -integer -index 0 $chain_xs]
set cluster_x0 [lindex $chain_xs 0 0]
set cluster_x1 [lindex $chain_xs end 0]

place_pin -pin_name clk -layer M5 -location [list [microns $clock_x $units] 0] \
  -pin_size {0.024 0.084} -force_to_die_boundary

set_io_pin_constraint -region bottom:[microns [expr {$cluster_x0 - round(1.0 * $units)}] $units]-[microns [expr {$cluster_x1 + round(1.0 * $units)}] $units] \
  -pin_names scan_en

# Over the lanes only M7 is free, and it runs north to south, so a lane's
# chain wires can move sideways only in the channel below that lane. Each
# lane's chain pins therefore get a band of the south edge of their own,
# west and east of the lane pins in turn, in the order of the lane pins.
set pin_pitch  [expr {round(0.192 * $units)}]
set band_gap   [expr {round(2.0 * $units)}]
set band_width [expr {[llength $chain_xs] * $pin_pitch}]
set west_edge  [expr {$cluster_x0 - $band_gap}]
set east_edge  [expr {$cluster_x1 + $band_gap}]
foreach entry $lanes {
  lassign $entry index inst
  if {$index % 2 == 0} {
    set x [expr {$west_edge - $band_width}]
    set west_edge [expr {$x - $band_gap}]
  } else {
    set x $east_edge
    set east_edge [expr {$x + $band_width + $band_gap}]
  }
  set x [expr {$cluster_x0 + (($x - $cluster_x0) / $pin_pitch) * $pin_pitch}]
  foreach item $chain_xs {
    lassign $item lane_pin kind chain
    place_pin -pin_name "scan_$kind\[[expr {24 + 17 * $index + $chain}]\]" -layer M5 \
      -location [list [microns $x $units] 0] -pin_size {0.024 0.084} -force_to_die_boundary
    incr x $pin_pitch
  }
}
puts [format "pins: lane chain bands from %.3f to %.3f um" [expr {double($west_edge + $band_gap) / $units}] \
  [expr {double($east_edge - $band_gap) / $units}]]

# ---- South: top chains -------------------------------------------------------

# Chains are stitched west to east, so the chains of the east port registers
# take the highest numbers. Their share follows the register count.
set east_flops 0
set all_flops  0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr all_flops
  if {[string match {g_east*} [$inst getName]]} {
    incr east_flops
  }
}
set east_chains [expr {round(24.0 * $east_flops / $all_flops)}]
set west_pins {}
set east_pins {}
for {set chain 0} {$chain < 24} {incr chain} {
  if {$chain < 24 - $east_chains} {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

set west_x1 [expr {[[$lane getBBox] xMin] - round(4.0 * $units)}]
set east_x0 [expr {[[$lane getBBox] xMax] + round(4.0 * $units)}]
# Top chains of the west column enter at its foot.
set_io_pin_constraint -region bottom:[microns [$die xMin] $units]-[microns $west_x1 $units] \
  -pin_names $west_pins
set_io_pin_constraint -region bottom:[microns $east_x0 $units]-[microns [$die xMax] $units] \
  -pin_names $east_pins
puts "pins: $east_chains of 24 top chains at the east end, from $east_flops of $all_flops scan flops"

# ---- Reset registers ---------------------------------------------------------

# The reset registers sit on the south rows just east of the lane chain
# bands, near the middle of the die. Left free, the placer pulled them 186 um
# from rst_n, and fixed at the west column's foot, their wire to the far east
# strip missed by 139 ps at global route (run 018). rst_n itself enters
# below the input stripe, because the raw pin also drops the ready register
# at the stripe's middle, whose path from the middle of the die missed by
# 88 ps after the tree (run 022). The registers' own input is hold-bound
# (275 ps of hold cells there in run 022) and takes the longer wire in place
# of hold delay.
set reset_x [expr {$offset + round(double($east_edge + $band_gap) / $track) * $track}]
set reset_pin_x [expr {[$die xMin] + round((6.0 + $::env(INPUT_WIDTH) / 2.0) * $units)}]
set reset_pin_x [expr {$offset + round(double($reset_pin_x) / $track) * $track}]
place_pin -pin_name rst_n -layer M5 -location [list [microns $reset_pin_x $units] 0] \
  -pin_size {0.024 0.084} -force_to_die_boundary
puts [format "pins: rst_n at %.3f um" [expr {double($reset_pin_x) / $units}]]
set core    [$block getCoreArea]
set site    [[[lindex [$block getRows] 0] getSite] getWidth]
set reset_x [expr {[$core xMin] + (($reset_x - [$core xMin]) / $site) * $site}]
foreach {name row} {u_reset.reset_top_n$_DFF_P_ 0 u_reset.reset_lane_n$_DFF_P_ 1} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "no reset register $name"
  }
  set row [lindex [$block getRows] $row]
  set y   [[$row getBBox] yMin]
  set x   $reset_x
  # Step east past any fixed cell (a tap) in the way.
  set width [[$inst getMaster] getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isFixed]} continue
      set box [$other getBBox]
      if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] <= $y && [$box yMax] > $y} {
        set x [expr {[$core xMin] + (([$box xMax] - [$core xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
