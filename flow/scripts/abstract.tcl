# ==============================================================================
# abstract.tcl
# Lane LEF and timing view of one corner
# ==============================================================================

# One corner a session, because a session with several gives the fast view
# the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

# The timer does not use a view's clock tree path groups, so a view of a
# lane with its tree is written with the clock propagated, and its arcs
# then carry the lane's insertion.
if {$::env(ABSTRACT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- Parasitics --------------------------------------------------------------

if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ---- Views -------------------------------------------------------------------

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name wde_lane_$corner $::env(ABSTRACT_DIR)/wde_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/wde_lane.lef
}
