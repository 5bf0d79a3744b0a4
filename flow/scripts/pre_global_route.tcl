# ==============================================================================
# pre_global_route.tcl
# Plain routing rules below the clock gates
# ==============================================================================

# The tree builder gives each gated subtree's root a double-spacing rule.
# Sixteen link flit trunks then cross the west link area in parallel and
# overflow it, so nets below a clock gate are routed with the default rule.
set block [ord::get_db_block]
set queue {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend queue [[$inst findITerm GCLK] getNet]
  }
}

set cleared 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend queue [[$inst findITerm Y] getNet]
  }
}
puts "pre_global_route: default rule on $cleared gated clock nets"
