# ==============================================================================
# post_global_place.tcl
# Spares, then scan chains, after global placement
# ==============================================================================

source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Port buffers, repair buffers and spares came after the grid.
global_connect
