# ==============================================================================
# check_lane.tcl
# Holds the placed lane to its floorplan and scan targets
# ==============================================================================

read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set faults 0

proc fault {message} {
  upvar #0 faults faults
  puts "FAULT: $message"
  incr faults
}

proc um {value} {
  upvar #0 units units
  return [expr {double($value) / $units}]
}

# ---- Routing layers ----------------------------------------------------------

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} {
  if {$::env($name) ne $expected} {
    fault "$name is $::env($name), not $expected"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply && $layer ne "M6"} {
        fault "supply pin [$bterm getName] on $layer, not M6"
      }
      if {!$supply && $layer ni {M2 M3 M4 M5 M6}} {
        fault "pin [$bterm getName] on $layer"
      }
    }
  }
}

# ---- Utilization -------------------------------------------------------------

set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > 53.0} {
  fault [format "utilization %.1f%% is over 53%%" $utilization]
}

# ---- Macro row ---------------------------------------------------------------

proc decoder_order {insts} {
  set keyed {}
  foreach inst $insts {
    regexp {(\d+)} [$inst getName] -> index
    lappend keyed [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set buffers {}
set tables  {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend buffers $inst }
    fakeram7_256x32 { lappend tables $inst }
    default         { fault "unexpected macro [$inst getName]" }
  }
}
set row [concat [decoder_order $buffers] [decoder_order $tables]]
set expected_orient {R0 MY R0 MY MY R0 MY R0}
if {[llength $row] != 8} {
  fault "[llength $row] SRAMs, not 8"
}

set previous_east [$core xMin]
foreach inst $row orient $expected_orient {
  if {$inst eq ""} break
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    fault "$name is [$inst getOrient], not $orient"
  }
  if {[$box yMin] != [$core yMin]} {
    fault "$name is not flush with the south core edge"
  }
  if {[$box xMin] < $previous_east} {
    fault "$name is out of the west-to-east order"
  }
  set previous_east [$box xMax]
}

# Pin edges face at least 14 um of logic, and backs abut.
set edges [lsort -integer -index 0 [lmap inst $row {
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getOrient] [$inst getName]
}]]
set count [llength $edges]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $edges $i] x0 x1 orient name
  if {$orient eq "R0"} {
    set facing [expr {$i == 0 ? [$core xMin] : [lindex $edges [expr {$i - 1}] 1]}]
    set gap    [um [expr {$x0 - $facing}]]
    set back   [expr {$i == $count - 1 ? "" : [lindex $edges [expr {$i + 1}] 0]}]
    set back_gap [expr {$back eq "" ? "" : [um [expr {$back - $x1}]]}]
  } else {
    set facing [expr {$i == $count - 1 ? [$core xMax] : [lindex $edges [expr {$i + 1}] 0]}]
    set gap    [um [expr {$facing - $x1}]]
    set back   [expr {$i == 0 ? "" : [lindex $edges [expr {$i - 1}] 1]}]
    set back_gap [expr {$back eq "" ? "" : [um [expr {$x0 - $back}]]}]
  }
  if {$gap < 14.0} {
    fault [format "%s faces %.2f um of logic, under 14 um" $name $gap]
  }
  if {$back_gap ne "" && $back_gap > 0.0 && $back_gap < 14.0} {
    fault [format "%s leaves a %.2f um row at its back" $name $back_gap]
  }
}

# ---- Keep-outs ---------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]

proc in_keep_out {box macros halo_x halo_y} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      return [$macro getName]
    }
  }
  return ""
}

foreach row [$block getRows] {
  set macro [in_keep_out [$row getBBox] $macros $halo_x $halo_y]
  if {$macro ne ""} {
    fault "row [$row getName] reaches into the keep-out of $macro"
  }
}

# Before legalization cells may still overlap, so only a legal placement is
# held to the keep-outs cell by cell.
if {$::env(CHECK_LEGAL)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set macro [in_keep_out [$inst getBBox] $macros $halo_x $halo_y]
    if {$macro eq ""} continue
    incr intruders
    if {$intruders <= 5} {
      fault "[$inst getName] lies in the keep-out of $macro"
    }
  }
  if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells lie in macro keep-outs"
  }
}

# ---- Pin sides ---------------------------------------------------------------

set south_west [[[lindex [decoder_order $buffers] 1] getBBox] xMax]
set south_east [[[lindex [decoder_order $buffers] 2] getBBox] xMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    fault "pin $name is not placed"
    continue
  }
  set box [$bpin getBBox]
  switch -glob $name {
    lnk_* - lane_status* { set side west }
    row_*                { set side east }
    default              { set side south }
  }
  set ok [switch $side {
    west  { expr {[$box xMin] == [$die xMin]} }
    east  { expr {[$box xMax] == [$die xMax]} }
    south { expr {[$box yMin] == [$die yMin] && [$box xMin] >= $south_west && [$box xMax] <= $south_east} }
  }]
  if {!$ok} {
    fault "pin $name is not on the $side side"
  }
}

# ---- Spares ------------------------------------------------------------------

# Spares by kind, binned on a 20 um grid
set bin [expr {20 * $units}]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend spares($kind,[expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y]
  set kinds($kind) 1
}
set cell_area $area
foreach macro $macros {
  set cell_area [expr {$cell_area - [um [[$macro getMaster] getWidth]] * [um [[$macro getMaster] getHeight]]}]
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares %.2f%% of the cell area" $share]
if {$share < 2.0} {
  fault [format "spares take %.2f%% of the cell area, under 2%%" $share]
}
foreach kind {nand nor inv xor mux mux_inv buf flop} {
  if {![info exists kinds($kind)]} {
    fault "no spare of kind $kind"
  }
}

# Every fourth row, every 4 um: distance to the nearest spare of each kind
set reach [expr {20.0 * $units}]
set far 0
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % 4 != 1} continue
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {4 * $units}]} {
    foreach kind [array names kinds] {
      set nearest 1e12
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set key $kind,[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]
          if {![info exists spares($key)]} continue
          foreach spare $spares($key) {
            lassign $spare sx sy
            set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
          }
        }
      }
      if {$nearest > $reach} {
        incr far
        if {$far <= 5} {
          fault [format "(%.1f, %.1f) lies %.1f um from the nearest spare %s" [um $x] [um $y] \
            [expr {$nearest > 1e11 ? 999.0 : [um $nearest]}] $kind]
        }
      }
    }
  }
}
if {$far > 5} {
  fault "[expr {$far - 5}] more points lie over 20 um from a spare"
}

# ---- Scan chains -------------------------------------------------------------

set chains $::env(SCAN_CHAINS)
set limit  $::env(SCAN_CHAIN_LIMIT)
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set unchained([$inst getName]) 1
  }
}

# Loads of a net, seen through the buffers that repair inserted
proc loads_through_buffers {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set reaches_out 0
  while {$length <= $scan_flops} {
    set next ""
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "port" && $object eq "scan_out\[$k\]"} {
        set reaches_out 1
      }
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        set next [$object getInst]
      }
    }
    if {$next eq ""} break
    incr length
    unset -nocomplain unchained([$next getName])
    set net [[$next findITerm QN] getNet]
  }
  puts "chain $k: $length flops"
  if {!$reaches_out} {
    fault "chain $k does not end on scan_out\[$k\]"
  }
  if {$length > $limit} {
    fault "chain $k holds $length flops, over $limit"
  }
}
if {[array size unchained]} {
  fault "[array size unchained] scan flops are in no chain"
}

puts "check_lane: $faults faults"
if {$faults > 0} {
  exit 1
}
