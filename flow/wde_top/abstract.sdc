# ==============================================================================
# abstract.sdc
# Top constraints for its timing views
# ==============================================================================

# No clock driver and no derates, since the level above adds both to the
# view's arcs. The scan enable stays free, so that the views keep the shift
# arcs.

set clock_period       1111
set west_budget        550
set east_budget        420
set south_budget       550
set scan_output_budget 420
set apply_derates      0

source constraints/wde_clock.tcl

# The top's port file drives every input, the clock too, and a driven clock
# port adds its driver's delay to every arc of the view. The file is read
# with the clock port left out of its driving cells.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set unclocked [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $unclocked} {
      lappend ports $port
    }
  }
  set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
source constraints/wde_top_ports.tcl
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell
