# ==============================================================================
# flat_timing.tcl
# Flat setup and hold of the top with its lanes
# ==============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set lanes   $::env(FLAT_LANES)
set reports $::env(FLAT_REPORTS)
set label   "$mode $corner"

# A session that cannot read or constrain its inputs ends with status 1, and
# one whose slack misses ends with status 2.
proc stop {message} {
  puts "FAIL  $::label cannot run: $message"
  exit 1
}

# ---- Inputs ------------------------------------------------------------------

set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
if {![dict exists {slow SS fast FF} $corner]} {
  stop "corner $corner is neither slow nor fast"
}
set process [dict get {slow SS fast FF} $corner]

set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries [file join $kit asap7sc7p5t_[format $group $vt $process]]
  }
}
set srams {fakeram_256x64 fakeram7_256x32}
foreach sram $srams {
  lappend libraries [file join $kit $sram.lib]
}

set netlists [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST)]
set sdc      [expr {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" ? $::env(FLAT_SDC) : "constraints/wde_top_$mode.sdc"}]
foreach file [concat $libraries $netlists $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $sdc] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
file mkdir $reports

# ---- Libraries and netlists --------------------------------------------------

# The kit's cells come first, because the first library sets the units of
# the constraints (ps and fF); the SRAM views are in ns and pF.
set started [clock seconds]
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "$library: $message"
  }
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes wde_top} message]} {
  stop "link: $message"
}

set lane_cells [get_cells -quiet $lanes]
if {[llength $lane_cells] != [llength $lanes]} {
  stop "[llength $lane_cells] of the instances $lanes are in the netlist"
}
foreach cell $lane_cells {
  if {[get_property $cell ref_name] ne "wde_lane" || [get_property $cell is_hierarchical] != 1} {
    stop "[get_full_name $cell] is no hierarchical wde_lane"
  }
}

# ---- Parasitics --------------------------------------------------------------

# The lane's extraction serves every instance, each under its own path. A
# node that the reader cannot place is a fault of the inputs, since the
# net's network then falls apart.
sta::redirect_string_begin
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
set spef_messages [sta::redirect_string_end]
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
if {$spef_warnings > 0} {
  set handle [open $reports/spef_warnings.txt w]
  puts -nonewline $handle $spef_messages
  close $handle
  puts [join [lrange [split $spef_messages "\n"] 0 9] "\n"]
  regexp -line {^Warning.*} $spef_messages first
  stop "$spef_warnings warnings while reading the SPEF, the first: $first (list in $reports/spef_warnings.txt)"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $reports/annotation.txt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation report"
}

# Spare cells and unused inputs drive no load, so their nets carry no
# parasitics; a driver with loads must have them.
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    # An unconnected output gives a null net.
    set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $driver] NULL]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > [llength $driver]} {
    lappend loaded $name
  }
}
puts "parasitics: $unannotated drivers unannotated ([llength $loaded] with loads), $partial partially"
if {[llength $loaded] || $partial > 0} {
  stop "[llength $loaded] drivers with loads and $partial drivers in part have no parasitics (list in $reports/annotation.txt)"
}

# ---- Constraints -------------------------------------------------------------

# The port budgets are the top's contract with its neighbours. The top's
# sign-off counts them from the mean clock arrival of the top's own
# registers, since the lanes are blocks there. Read flat, the same procedure
# would count them from the mean of every register, the lanes' 64,000
# among them, which moved every budget by 36 to 53 ps in run 025 (a lane
# register as the reference) and is no effect of the hierarchy. While the
# constraints are read, each lane's clock is therefore cut at its first
# cell, so that only the top's registers are clocked, and the cuts are
# removed before any timing.
set lane_clock_pins {}
foreach lane $lanes {
  set found 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend lane_clock_pins $pin
      incr found
    }
  }
  if {!$found} {
    stop "no cell on the clock of $lane"
  }
}
set_disable_timing $lane_clock_pins
puts "lane clocks cut at [llength $lane_clock_pins] pins while the constraints are read"

# Every query of the constraints must match in the flat netlist too.
set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
unset_disable_timing $lane_clock_pins
# OpenSTA keeps the clock network that it found with the cuts, which left
# the lanes' 62,528 register clock pins unclocked, until the clocks are
# propagated again.
set_propagated_clock [all_clocks]
puts -nonewline $sdc_messages
if {$code} {
  stop "$sdc: $message"
}
if {[regexp -line {^Warning.*} $sdc_messages warning]} {
  stop "$sdc: $warning"
}
puts [format "read in %d s" [expr {[clock seconds] - $started}]]

# The 10% SRAM derate names library cells, so it finds the instances in
# every lane of the flat netlist as long as the SRAM views are read.
set sram_lib_cells [get_lib_cells -quiet [lmap sram $srams {string cat */ $sram}]]
set sram_insts     [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
puts [format "SRAM derate: %d library cells matched, %d SRAM instances" \
  [llength $sram_lib_cells] [llength $sram_insts]]
if {[llength $sram_lib_cells] != [llength $srams]} {
  stop "the SRAM derate query matches [llength $sram_lib_cells] of [llength $srams] library cells"
}

# The budgets' reference is the top register nearest the mean arrival of
# the top's registers, as in the top's sign-off.
set reference ""
foreach key [array names ::clock_arrival::chosen] {
  set reference [lindex [split $key ,] 1]
  puts "port budgets count from $reference"
}
# Constraints without port budgets choose no reference; check_setup then
# names their unconstrained ports.
if {$reference ne "" && [lindex [split $reference /] 0] in $lanes} {
  stop "the port budgets count from $reference, not from a top register"
}

# OpenSTA takes the clock gate's unconditional arc for constant once SE is
# held at 1, so it passes no rising edge and the registers behind the gate
# go untimed. In shift mode the constant therefore moves from the scan_en
# port to the scan flops' SE pins (scan_en reaches nothing else), and the
# gates' enable checks, which the constant removed, are disabled.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
  set_disable_timing -from CLK -to SE  [get_lib_cells */ICG*]
  puts "shift: scan_en held at 1 on [llength $scan_flops] scan flops instead of the port"
}

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $reports/check_setup.txt
set handle [open $reports/check_setup.txt]
set setup_report [string trim [read $handle]]
close $handle

# In mode func the SDC declares the scan inputs false, so the chain heads'
# SI pins that they feed have no constrained path. make check-scan-paths-top
# shows that the scan inputs reach nothing else. These pins, and only they,
# may stand in the report as unconstrained endpoints.
set accepted {}
if {$mode eq "func"} {
  set heads {}
  foreach pin [get_pins -quiet [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend heads [get_full_name $pin]
    }
  }
  set section ""
  set others {}
  foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?} $line]} {
      set section unconstrained
      continue
    }
    if {[string match Warning* $line]} {
      set section other
    }
    set name [string trim $line]
    if {$section eq "unconstrained" && $name ne ""} {
      lappend accepted $name
    } elseif {$name ne ""} {
      lappend others $line
    }
  }
  set unexpected {}
  foreach name $accepted {
    if {$name ni $heads} {
      lappend unexpected $name
    }
  }
  if {[llength $unexpected]} {
    lappend others "unconstrained endpoints that no scan input feeds as SI:" {*}[lrange $unexpected 0 9]
  }
  set setup_report [string trim [join $others "\n"]]
  puts "check_setup: [llength $accepted] unconstrained chain head SI pins of [llength $heads] fed by the false scan inputs"
}
if {$setup_report ne ""} {
  puts [join [lrange [split $setup_report "\n"] 0 20] "\n"]
  stop "check_setup is not clean (report in $reports/check_setup.txt)"
}

# ---- Path groups by level ----------------------------------------------------

# Each lane gets a group for the paths into it, one for the paths out of it
# and one for the paths that stay inside it. The clock's own groups then
# hold the paths of the top alone.
set lane_groups {}
foreach lane $lanes {
  set clock_pin [get_pins $lane/clk]
  set inputs  [lsearch -all -inline -not -exact [get_pins $lane/* -filter "direction == input"] $clock_pin]
  set outputs [get_pins $lane/* -filter "direction == output"]
  set cells   [get_cells $lane/*]
  group_path -name $lane.in     -through $inputs
  group_path -name $lane.out    -through $outputs
  group_path -name $lane.inside -from $cells -to $cells
  lappend lane_groups $lane.in $lane.out $lane.inside
}

# ---- Slack -------------------------------------------------------------------

set failures 0

# Endpoints and slacks of a group's violating paths, one an endpoint, or
# else of its worst path
proc group_slacks {group side} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $paths]} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
  }
  return [lmap path $paths {
    list [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }]
}

# PASS or FAIL against zero slack: the worst slack, the sum of each
# endpoint's negative slack and the count of such endpoints
proc judge {check name slacks} {
  set worst ""
  set endpoint_worst [dict create]
  foreach entry $slacks {
    lassign $entry endpoint slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0 && (![dict exists $endpoint_worst $endpoint] || $slack < [dict get $endpoint_worst $endpoint])} {
      dict set endpoint_worst $endpoint $slack
    }
  }
  if {$worst eq ""} {
    puts [format "      %-11s %-5s %-18s no paths" $::label $check $name]
    return
  }
  set total 0.0
  foreach slack [dict values $endpoint_worst] {
    set total [expr {$total + $slack}]
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "%s  %-11s %-5s %-18s wns %8.1f ps  tns %10.1f ps  %6d endpoints" \
    $verdict $::label $check $name $worst $total [dict size $endpoint_worst]]
}

# OpenSTA crashed (signal 11) on a path group search after its own total
# negative slack or violator count, so every figure comes from the paths.
foreach {check side} {setup max hold min} {
  set all {}
  set top {}
  set by_group [dict create]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set slacks [group_slacks $group $side]
    lappend all {*}$slacks
    if {$group in $lane_groups} {
      dict set by_group $group $slacks
    } else {
      lappend top {*}$slacks
    }
  }
  judge $check all $all
  judge $check top $top
  foreach group $lane_groups {
    judge $check $group [dict get $by_group $group]
  }
}

# ---- Lane input hold for the top's electrical ECO ---------------------------

# The lane's timing views are written without derates (its abstract
# constraints), so their hold check arcs carry no derate of the lane's own
# clock path, about 270 ps from the lane's clock pin to a register at FF.
# The top's sign-off, which reads the views, then reads hold at a lane input
# some 5% of that path better than the flat netlists do (run 028: lane 4's
# link inputs and lane 7's scan inputs missed here and met at the top).
# Each lane input pin on a path into the lane with hold slack under
# FLAT_HOLD_MARGIN is written in the form of the top's ECO listing, with one
# BUFx2 (about 10 ps at FF) for each 10 ps short of the margin, so that
# make eco-electrical-top ECO_FLAT_HOLD=... puts them on the top's side of
# the pin. A path whose lane pin cannot be found stops the session.
set hold_margin $::env(FLAT_HOLD_MARGIN)
set lane_hold [dict create]
foreach lane $lanes {
  foreach path [find_timing_paths -path_group [list $lane.in] -path_delay min \
                  -group_path_count 1000000 -endpoint_path_count 8 -slack_max $hold_margin] {
    set slack  [get_property $path slack]
    set before ""
    set port   ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first "$lane/" [get_full_name $pin]] != 0} {
        set before $pin
        continue
      }
      # The lane's net of a port bears the port's name; failing that, the
      # top's net into the lane must meet exactly one of its input pins.
      set inner [get_nets -quiet -of_objects $pin]
      set found [expr {$inner eq "" ? "" : [get_pins -quiet [get_full_name $inner]]}]
      if {$found eq "" && $before ne ""} {
        set found {}
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $before]] {
          if {[string first "$lane/" [get_full_name $candidate]] == 0} {
            lappend found $candidate
          }
        }
      }
      if {[llength $found] == 1 && [get_property $found is_hierarchical] &&
          [get_property $found direction] eq "input"} {
        set port [get_full_name $found]
      }
      break
    }
    if {$port eq ""} {
      stop "no input pin of $lane found on the hold path to [get_full_name [get_property $path endpoint]]"
    }
    if {![dict exists $lane_hold $port] || $slack < [dict get $lane_hold $port]} {
      dict set lane_hold $port $slack
    }
  }
}
set handle [open $reports/lane_input_hold.txt w]
dict for {port slack} $lane_hold {
  set buffers [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
  puts $handle [list hold $port $buffers [format %.1f $slack]]
}
close $handle
puts [format "flat timing %s: %d lane input pins under %.1f ps of hold slack, listed for the top's ECO" \
  $label [dict size $lane_hold] $hold_margin]

# ---- Worst paths -------------------------------------------------------------

# The worst path of each group in full, and the ten worst endpoints of each
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/hold_endpoints.txt

# ---- Clock -------------------------------------------------------------------

source [file join [file dirname [info script]] flat_clock.tcl]

set peak 0
set handle [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $handle] -> peak
close $handle
puts [format "flat timing %s: %d failed figures, %d s, %.1f GB peak memory" \
  $label $failures [expr {[clock seconds] - $started}] [expr {$peak / 1048576.0}]]
if {$failures > 0} {
  exit 2
}
