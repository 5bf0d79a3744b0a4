# ==============================================================================
# final_layers.tcl
# Supply layer resistance and unique names
# ==============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there (PSM-0021). The values are those of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Buffers and their nets share names where reset_tree.tcl made them.
source $::env(FLOW_SCRIPTS)/unique_names.tcl
