# ==============================================================================
# pdn.tcl
# Top supply grid on M7 to M9, lanes joined on M6
# ==============================================================================

# ---- Supply nets -------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Top grid ----------------------------------------------------------------

# The rails of the top's rows climb straight to the M7 straps, so the
# channels and columns carry no strap of their own below M7. M8 and M9 carry
# no signal, so they are filled with straps just under the widest allowed
# metal (2 um) at the wide-metal spacing. At 0.4 ohm a square, the 1.6-um
# straps on a 25-um pitch of run 024 left the top's cells 53 mV (7.5%) below
# the supply on average.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.92  -spacing 1.04  -pitch 6.0  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.92  -spacing 1.04  -pitch 6.0  -offset 2.0

# V8 arrays at the default pitch fail the stream-out check, so M8 to M9 gets
# a wider cut pitch (16 cuts a crossing). The V6 cuts of the rail stacks
# stood 34 nm apart under the M7 straps of the west column and east strip,
# against 45 nm in the deck (V6.S.1-2-3, run 018), so that stack gets one too.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.5 0.5}

# ---- Lanes -------------------------------------------------------------------

# A lane brings its supply on M6 straps, joined to the M7 straps with the
# same V6 cut pitch as the rail stacks.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {wde_lane} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
