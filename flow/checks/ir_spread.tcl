# ==============================================================================
# ir_spread.tcl
# Static drop of one top rail, lane current spread
# ==============================================================================

# A lane's current is drawn along its M6 supply straps, which its M5 straps
# feed every 2.7 um. The lane's abstract gives each strap as one shape, and a
# drop analysis puts a block's whole current at the centre of each of its pin
# shapes, 62 mA into 11 points a rail. This check writes each strap as
# segments of IR_SEGMENT um in a copy of the abstract, so that the current
# enters along the strap, and analyses the rail with the pads of the supply
# table as its only sources. A missing input, an unparsed line or a failed
# analysis stops the check with status 1.

set net_name $::env(IR_NET)
set work     $::env(IR_WORK)
set limit    $::env(IR_LIMIT)
set segment  $::env(IR_SEGMENT)
set volts    0.7

proc stop {message} {
  puts "RESULT  ir_spread  $::net_name  cannot run: $message  FAIL"
  exit 1
}

foreach file [list $work/top.def $work/libraries.txt $::env(IR_LANE_LEF) $::env(IR_SUPPLY) \
                $::env(IR_POWER) $::env(IR_LANE_REPORT)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

# ---- Lane abstract in segments -----------------------------------------------

set handle [open $::env(IR_LANE_LEF)]
set lines [split [read $handle] "\n"]
close $handle
set out {}
set pin ""
set split 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
    set pin ""
  }
  if {$pin ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set count [expr {max(1, round(($x2 - $x1) / $segment))}]
    set step  [expr {($x2 - $x1) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set right [expr {$i == $count - 1 ? $x2 : $x1 + ($i + 1) * $step}]
      lappend out [format "%sRECT %.4f %s %.4f %s ;" $indent [expr {$x1 + $i * $step}] $y1 $right $y2]
    }
    incr split
    continue
  }
  lappend out $line
}
if {$split == 0} {
  stop "no supply strap in $::env(IR_LANE_LEF)"
}
set lane_lef $work/wde_lane_segments.lef
set handle [open $lane_lef w]
puts $handle [join $out "\n"]
close $handle

# ---- Layout ------------------------------------------------------------------

set platform [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $platform asap7_tech_1x_201209.lef]
set handle [open $work/libraries.txt]
foreach library [split [string trim [read $handle]] "\n"] {
  if {$library eq "wde_lane"} {
    read_lef $lane_lef
  } elseif {[file readable [file join $platform $library.lef]]} {
    read_lef [file join $platform $library.lef]
  } else {
    stop "no LEF for the library $library"
  }
}
close $handle
read_def $work/top.def

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Ohms a square for metal and ohms a cut for vias, the kit's figures that
# the sign-off analysis of asap7 also takes
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# ---- Power -------------------------------------------------------------------

# The top's cells take the sign-off run's power, and each lane the power of
# the lane's own sign-off run.
set handle [open $::env(IR_LANE_REPORT)]
set report [read $handle]
close $handle
if {![regexp {"power_mw":\s*\{[^\}]*"value":\s*([0-9.eE+-]+)} $report -> lane_mw] &&
    ![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> lane_mw]} {
  stop "no power_mw in $::env(IR_LANE_REPORT)"
}

# The layout escapes the brackets of bus names, the power table does not.
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}

set handle [open $::env(IR_POWER)]
gets $handle header
if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
  stop "unexpected header in $::env(IR_POWER): $header"
}
set top_watts 0.0
set lanes 0
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    stop "unparsed line in $::env(IR_POWER): $line"
  }
  lassign $fields name cell
  set watts [lindex $fields end]
  if {![info exists by_name($name)]} {
    stop "the instance $name of the power table is not in the layout"
  }
  set inst $by_name($name)
  if {$cell eq "wde_lane"} {
    set watts [expr {$lane_mw / 1000.0}]
    incr lanes
  } else {
    set top_watts [expr {$top_watts + $watts}]
  }
  if {$watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}
close $handle
if {$lanes != 8} {
  stop "$lanes lanes in the power table"
}
puts [format "ir_spread: top cells %.2f mW, eight lanes at %.2f mW" [expr {$top_watts * 1000}] $lane_mw]

# ---- Pads --------------------------------------------------------------------

# The rail's pins become plain wires, and the pads' points of the supply
# table become its only pin, each a square of the strap's width.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net pads]
}
set bpin [odb::dbBPin_create $bterm]

set handle [open $::env(IR_SUPPLY)]
set points 0
set inside 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set inside [expr {$name eq $net_name}]
    continue
  }
  if {[regexp {^\]} $line]} {
    set inside 0
    continue
  }
  if {!$inside} continue
  if {![regexp {^\s*\["(M\d)",\s*([0-9.]+),\s*([0-9.]+)\],?\s*$} $line -> layer x y]} {
    stop "unparsed line in $::env(IR_SUPPLY): $line"
  }
  set half [expr {round(0.96 * $units)}]
  set xc [expr {round($x * $units)}]
  set yc [expr {round($y * $units)}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$xc - $half}] [expr {$yc - $half}] \
    [expr {$xc + $half}] [expr {$yc + $half}]
  incr points
}
close $handle
if {$points == 0} {
  stop "no points for $net_name in $::env(IR_SUPPLY)"
}
$bpin setPlacementStatus FIRM
puts "ir_spread: $points pad points on $net_name"

# ---- Analysis ----------------------------------------------------------------

if {[catch {analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv} message]} {
  stop "analyze_power_grid: $message"
}

# The worst node of the rail, from the voltage table of every pin
set handle [open $work/$net_name.voltage.csv]
gets $handle header
set worst 0.0
set place ""
set nodes 0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  if {![string is double -strict $voltage]} {
    stop "unparsed line in $work/$net_name.voltage.csv: $line"
  }
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  if {$drop > $worst} {
    set worst $drop
    set place "$inst ($x, $y)"
  }
  incr nodes
}
close $handle
if {$nodes == 0} {
  stop "no node in $work/$net_name.voltage.csv"
}
set percent [expr {100.0 * $worst / $volts}]
puts [format "RESULT  ir_spread  %s  %.2f %% (%.1f mV at %s, %d pins, at most %s %%)  %s" \
  $net_name $percent [expr {1000 * $worst}] $place $nodes $limit [expr {$percent <= $limit ? "PASS" : "FAIL"}]]
if {$percent > $limit} {
  exit 2
}
