# ==============================================================================
# eco_electrical.tcl
# Slew repeaters and shift hold cells on the routed top
# ==============================================================================

# Extraction drops the router's patches from the session's database, so the
# extraction (ECO_STEP extract) and the listing (list) run apart from the
# edits (apply), which are made on a fresh copy.
set start   [clock seconds]
set listing $::env(RESULTS_DIR)/5_7_electrical.txt
set spef    $::env(RESULTS_DIR)/5_7_electrical.spef

source $::env(SCRIPTS_DIR)/load.tcl

if {$::env(ECO_STEP) eq "extract"} {
  load_design $::env(ECO_INPUT) 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# ---- Listing, one mode and corner a session ----------------------------------

# Each session reads the mode's own constraints after the wires, so that the
# port budgets count from the built tree's mean arrival, as sign-off counts
# them. The constraints of the routed database (scan_en held low, the scan
# inputs false) stay out of it.
if {$::env(ECO_STEP) eq "list"} {
  set mode   $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/wde_top_$mode.sdc
  set file [open $::env(RESULTS_DIR)/5_7_electrical_${mode}_$corner.txt w]

  # Slew over ECO_DATA_SLEW at SS, by net. The lanes' pins are left out,
  # because their views set no slew limit: the lanes' reset pins read up to
  # 570 ps, and repeaters on that net cost 880 ps of setup in run 024.
  if {$corner eq "slow"} {
    set slew_nets [dict create]
    foreach pin [get_pins -hierarchical *] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::env(ECO_DATA_SLEW)} continue
      if {[get_property $pin is_clock]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "wde_lane"} continue
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      dict set slew_nets [get_full_name $net] 1
      puts [format "eco_electrical: %s %s slew %s %.1f ps" $mode $corner [get_full_name $pin] $slew]
    }
    foreach net [dict keys $slew_nets] {
      puts $file [list slew $net]
    }
  }

  # A BUFx2 adds about 10 ps at the fast corner and more at the others.
  if {$mode eq "shift"} {
    set hold_pins 0
    set worst {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_HOLD_MARGIN)] {
      set pin   [get_property $path endpoint]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {[get_property $pin is_port]} {
        puts [format "eco_electrical: %s %s hold at port %s %.1f ps, not mended" $mode $corner \
          [get_full_name $pin] $slack]
        continue
      }
      set buffers [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / 10.0))}]
      puts $file [list hold [get_full_name $pin] $buffers [format %.1f $slack]]
      puts [format "eco_electrical: %s %s hold %s %.1f ps" $mode $corner [get_full_name $pin] $slack]
      incr hold_pins
    }
    puts "eco_electrical: $mode $corner, $hold_pins hold pins under $::env(ECO_HOLD_MARGIN) ps,\
      worst [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]"
  }

  # The func session at SS comes last. It merges the lists and keeps a hold
  # pin only where its setup slack in func carries 40 ps a buffer.
  if {$mode eq "func"} {
    set slew_nets [dict create]
    set hold_pins [dict create]
    foreach part [glob $::env(RESULTS_DIR)/5_7_electrical_*.txt] {
      if {[file tail $part] eq "5_7_electrical_func_slow.txt"} continue
      set input [open $part]
      while {[gets $input line] >= 0} {
        lassign $line kind name buffers
        if {$kind eq "slew"} {
          dict set slew_nets $name 1
        } elseif {![dict exists $hold_pins $name] || [dict get $hold_pins $name] < $buffers} {
          dict set hold_pins $name $buffers
        }
      }
      close $input
    }
    close $file
    set input [open $::env(RESULTS_DIR)/5_7_electrical_func_slow.txt]
    while {[gets $input line] >= 0} {
      dict set slew_nets [lindex $line 1] 1
    }
    close $input

    set output [open $listing w]
    foreach net [dict keys $slew_nets] {
      puts $output [list slew $net]
    }
    set kept 0
    dict for {name buffers} $hold_pins {
      set setup [get_property [get_pins $name] slack_max]
      if {[string is double -strict $setup] && $setup < 40.0 * $buffers} {
        puts [format "eco_electrical: hold %s left, setup slack %.1f ps in func at SS" $name $setup]
        continue
      }
      puts $output [list hold $name $buffers]
      incr kept
    }
    close $output
    puts "eco_electrical: [dict size $slew_nets] slew nets, $kept of [dict size $hold_pins] shift hold pins"
    exit
  }
  close $file
  exit
}

# ---- Fill, after the routing passes ------------------------------------------

# The routes run the router with pin access, which writes access points
# back only for the pins that it routed and drops those of every other pin
# (run 027 kept none on 64,457 pins of the first 20,000 cells). The A1 ECO
# reads them, so pin_access writes them for every pin again, as the flow's
# global route step does.
if {$::env(ECO_STEP) eq "fill"} {
  read_db $::env(RESULTS_DIR)/5_7_electrical_route.odb
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  source $::env(FASTROUTE_TCL)
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  set without 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {![llength [$iterm getPrefAccessPoints]]} {
        incr without
      }
    }
  }
  puts "eco_electrical: $without connected signal pins without an access point"
  write_db $::env(RESULTS_DIR)/5_7_electrical.odb
  exit
}

# ---- Edits -------------------------------------------------------------------

load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

# ECO_KINDS chooses the kinds of fix taken from the listing.
# The ready cone's listing (cone_hold.tcl) adds two kinds: resizer hold
# cells to take out (unbuffer) and delay cells at pins (cone).
set slew_nets [dict create]
set hold_pins [dict create]
set cone_pins [dict create]
set unbuffer {}
set file [open $listing]
while {[gets $file line] >= 0} {
  lassign $line kind name buffers
  if {$kind ni $::env(ECO_KINDS)} continue
  switch -- $kind {
    slew     { dict set slew_nets $name 1 }
    hold     { dict set hold_pins $name $buffers }
    cone     { dict set cone_pins $name $buffers }
    unbuffer { lappend unbuffer $name }
    default  { utl::error FLW 1102 "unknown kind $kind in $listing" }
  }
}
close $file
puts "eco_electrical: [dict size $slew_nets] slew nets, [dict size $hold_pins] hold pins,\
  [llength $unbuffer] cells out and [dict size $cone_pins] cone pins taken ($::env(ECO_KINDS))"
remove_fillers
set before [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set before_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# A buffer comes out by moving its loads onto its input net, whose wires
# are then routed again.
set hold_nets {}
set input_nets {}
foreach name $unbuffer {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1103 "no instance $name to take out"
  }
  set input_net  NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
    utl::error FLW 1104 "$name is no buffer between two internal nets"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend input_nets [$input_net getName]
}

# A chain of two such cells leaves only the first one's input net.
foreach net_name [lsort -unique $input_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    lappend hold_nets $net
  }
}

# The M7 supply straps. Under them the grid's via stacks from the M2 rails
# close M3 at every rail of the strap's supply, and among held wires the
# router found no way to or past the pins of new cells there: in run 035
# every router marker that three routes left lay at a new hold cell or
# repeater under or beside a strap (shorts with the stacks on M3, with a
# lane on M6 and with a strap on M7). New cells keep ECO_STRAP_MARGIN um
# clear of them.
set ::strap_margin [expr {round($::env(ECO_STRAP_MARGIN) * [$block getDbUnitsPerMicron])}]
set ::strap_boxes {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend ::strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Where a delay cell for a pin goes: at the pin, or, for a pin under or
# beside a strap, at the driver of a net that has no other load, so that
# the delay cell's output net can take the way that the routed net took to
# the pin, whose wires are destroyed with it. In run 035 a hold cell for a
# flop's D pin under a VDD strap went to the row above, across a VDD rail
# whose stack closes M3, where the net's routed wire had reached the pin
# from the row below; three routes left a spacing fault at the stack.
# Otherwise the cell goes to the pin's row just outside the strap's margin
# on its nearer side. A driver under or beside a strap is moved likewise.
proc delay_location {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]] && [strap_place $iterm] ne ""} {
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isOutputSignal]} {
        set iterm $other
      }
    }
  }
  set place [strap_place $iterm]
  if {$place ne ""} {
    return $place
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Beside the strap whose margin holds the pin, or empty
proc strap_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  foreach strap $::strap_boxes {
    lassign $strap x1 y1 x2 y2
    set west [expr {$x1 - $::strap_margin}]
    set east [expr {$x2 + $::strap_margin}]
    if {$x > $west && $x < $east && $y >= $y1 && $y <= $y2} {
      # the cell's origin, so that a BUFx2 (270 nm wide) ends at the margin
      if {$x - $west < $east - $x} {
        return [list [expr {$west - 270}] $y]
      }
      return [list $east $y]
    }
  }
  return {}
}

# Delay cells in front of pins, named after their kind
proc pin_delays {pins name} {
  set block [ord::get_db_block]
  set nets {}
  set moved 0
  dict for {pin_name buffers} $pins {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found px py
    lassign [delay_location $iterm] x y
    if {$x != $px || $y != $py} {
      incr moved
    }
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                       [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    lappend nets [$iterm getNet]
    for {set k 0} {$k < $buffers} {incr k} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name $name -net_name ${name}_net
    }
  }
  puts "eco_electrical: [dict size $pins] $name pins, $moved of them under or beside a strap"
  return $nets
}
lappend hold_nets {*}[pin_delays $hold_pins shift_hold]
lappend hold_nets {*}[pin_delays $cone_pins cone_hold]

# Repair reaches only the listed nets and their cells: every other net and
# cell is held by dont_touch. Placement parasitics serve the new wires, so
# the wire length bound, not the slew estimate, decides most repeaters.
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
foreach name [dict keys $slew_nets] {
  set net [get_nets $name]
  unset_dont_touch $net
  unset_dont_touch [get_cells -of_objects [get_pins -of_objects $net]]
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_WIRE_LENGTH) -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

# New and resized cells move in legalisation, the rest stay.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Legalisation first keeps every changed cell off the straps themselves,
# so that a cell resized in place can stay where it is, and then moves new
# cells out of the straps' margins too, with the resized cells held. Hard
# placement blockages do both and go again before the database is written.
proc strap_blockages {margin} {
  set block [ord::get_db_block]
  set blockages {}
  foreach strap $::strap_boxes {
    lassign $strap x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2]
  }
  return $blockages
}
set blockages [strap_blockages 0]
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
set held_resized {}
foreach inst $changed {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_resized $inst
  }
}
set blockages [strap_blockages $::strap_margin]
puts "eco_electrical: [llength $blockages] placement blockages over the M7 straps,\
  $::env(ECO_STRAP_MARGIN) um wider for [expr {[llength $changed] - [llength $held_resized]}] new cells"
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held_resized {
  $inst setPlacementStatus PLACED
}
set under 0
foreach inst $changed {
  set box [$inst getBBox]
  set margin [expr {[dict exists $before [$inst getName]] ? 0 : $::strap_margin}]
  foreach strap $::strap_boxes {
    lassign $strap x1 y1 x2 y2
    if {[$box xMax] > $x1 - $margin && [$box xMin] < $x2 + $margin && [$box yMax] > $y1 && [$box yMin] < $y2} {
      puts "eco_electrical: [$inst getName] lies within [expr {double($margin) / [$block getDbUnitsPerMicron]}] um of an M7 strap"
      incr under
      break
    }
  }
}
if {$under} {
  utl::error FLW 1105 "$under new or resized cells lie under the M7 straps or new ones within their margin"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_electrical: [llength $changed] new or resized cells"

# A cell resized in place keeps the wires of a pin whose shapes in the
# new master cover those of the old one, since the old landing still lies
# on the pin. In run 035 the resize of output3087 (BUFx2 to BUFx3, the A
# pin unchanged) sent its input net, which crosses lane 3 on M7 from a
# driver under a strap, to be routed again, and three routes left it
# shorted with the strap and the lane.
proc pin_covered {old_master new_master pin_name} {
  set old_boxes {}
  foreach pin [[$old_master findMTerm $pin_name] getMPins] {
    foreach box [$pin getGeometry] {
      lappend old_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set new_boxes {}
  foreach pin [[$new_master findMTerm $pin_name] getMPins] {
    foreach box [$pin getGeometry] {
      lappend new_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach old $old_boxes {
    lassign $old layer x1 y1 x2 y2
    set inside 0
    foreach new $new_boxes {
      lassign $new new_layer nx1 ny1 nx2 ny2
      if {$new_layer eq $layer && $nx1 <= $x1 && $ny1 <= $y1 && $nx2 >= $x2 && $ny2 >= $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return [llength $old_boxes]
}
set db [ord::get_db]
set touched $hold_nets
set kept_pins 0
foreach inst $changed {
  set name [$inst getName]
  set in_place [expr {[dict exists $before $name] && \
    [dict get $before_place $name] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$in_place && [pin_covered [$db findMaster [dict get $before $name]] [$inst getMaster] \
          [[$iterm getMTerm] getName]]} {
      incr kept_pins
      continue
    }
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
puts "eco_electrical: $kept_pins pins of cells resized in place keep their wires"

# The nets to route go to top_route.tcl, which routes them among held wires
# in a session of its own, as do its marker and corner repair passes.
set handle [open $::env(RESULTS_DIR)/5_7_electrical_nets.txt w]
foreach net $touched {
  puts $handle "net [$net getName]"
}
close $handle
puts "eco_electrical: [llength $touched] nets to route"
write_db $::env(RESULTS_DIR)/5_7_electrical_edit.odb
