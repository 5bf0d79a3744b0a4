# ==============================================================================
# figures.tcl
# Area, Vt share, utilization and slack of a stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FIGURES_ODB)

# After the tree the clocks are propagated and port budgets follow its arrival.
set ::clock_tree_built $::env(FIGURES_TREE)
read_sdc $::env(FIGURES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- Cells -------------------------------------------------------------------

set cells       0
set cell_area   0.0
set slvt        0
set physical    0
set scan_flops  0
set clock_gates 0
set spare_area  0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    incr physical
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match ICG* $name]} { incr clock_gates }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

puts [format "figure cells           %8d" $cells]
puts [format "figure physical_cells  %8d" $physical]
puts [format "figure cell_area_um2   %10.1f" $cell_area]
puts [format "figure macro_area_um2  %10.1f" $macro_area]
puts [format "figure core_area_um2   %10.1f" $core_area]
puts [format "figure utilization_pct %8.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "figure slvt_pct        %8.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts [format "figure scan_flops      %8d" $scan_flops]
puts [format "figure clock_gates     %8d" $clock_gates]
puts [format "figure spare_pct       %8.2f" [expr {100.0 * $spare_area / $cell_area}]]

# ---- Slack -------------------------------------------------------------------

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "figure %s_wns_%s_ps %10.1f" $check $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts [format "figure %s_tns_%s_ps %10.1f" $check $corner \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

if {$::clock_tree_built} {
  report_clock_skew -setup
  report_clock_min_period
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
check_setup -verbose
