# ==============================================================================
# pdn.tcl
# Lane supply grid, M1 to M6, pins on M6
# ==============================================================================

# ---- Supply nets -------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard-cell grid ------------------------------------------------------

define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ---- SRAM macros -------------------------------------------------------------

# The macros' supply bars lie on M4, under the lane's M5 straps. The halo
# above the macros stays under the rows' halo (0.54 um), because a rail inside
# it gets no via to M5 and feeds the row above a macro pair over 33 um of M2.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32} -halo {1.0 0.3 1.0 0.3}
add_pdn_connect -grid sram -layers {M4 M5}
