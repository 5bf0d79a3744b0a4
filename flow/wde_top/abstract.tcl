# ==============================================================================
# abstract.tcl
# Top LEF and timing view of one corner
# ==============================================================================

# One corner a session, because a session with several gives the fast view
# the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The parasitics come first, so that the port budgets count from the mean
# clock arrival on the extracted wires.
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)

# ---- Views -------------------------------------------------------------------

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name wde_top_$corner $::env(ABSTRACT_DIR)/wde_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/wde_top.lef
}
