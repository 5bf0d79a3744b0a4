# ==============================================================================
# mode_sdc.tcl
# Self-contained SDC of one mode on the final layout
# ==============================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(MODE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MODE_SPEF)

# The constraints are read as sign-off reads them, on the built tree, and
# written back with every sourced file and variable resolved.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_OUTPUT)
