# ==============================================================================
# wde_clock.tcl
# Core clock, uncertainty and derates for both levels
# ==============================================================================

# ---- Clock -------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- On-chip variation -------------------------------------------------------

# A partition's timing views are written without derates, because the level
# above applies its own to every arc of the view.
if {![info exists apply_derates] || $apply_derates} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05

  # The SRAM macros have only a typical view, so their delays carry 10% instead of 5%.
  set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
  if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
  }
}
