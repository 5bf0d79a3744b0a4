# ==============================================================================
# pre_cts.tcl
# Clock wires, SRAM clock pins and gate copies before the tree
# ==============================================================================

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5.
set_wire_rc -clock -layer M5

# ---- SRAM clock pins off the tree --------------------------------------------

# The tree builder gives macros a tree of their own, clocked well before the
# registers. The SRAM clock pins are taken off here and hung on the register
# tree afterwards, each beside registers of its own clock net.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [[$iterm getInst] getName]
    }
  }
  if {![llength $registers]} {
    utl::error FLW 951 "[$inst getName] shares its clock net with no register"
  }
  lappend ::sram_clocks [list [$inst getName] $registers]
  $pin disconnect
}

# ---- Clock gates beside their registers --------------------------------------

# A gate whose registers spread along the strip gets a copy for each 60 um
# window of them, so that no gated branch carries a long trunk of its own.
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set window [expr {60 * $units}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  if {[lindex $loads end 0] - [lindex $loads 0 0] <= $::env(CLOCK_GATE_SPAN) * $units} continue

  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $window} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group

  set part 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach load $group {
      lassign [[lindex $load 1] getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    if {[incr part] == 1} {
      $inst setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$part]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_part$part]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      [lindex $load 1] disconnect
      [lindex $load 1] connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts "pre_cts: [$inst getName] split into $part gates"
}
