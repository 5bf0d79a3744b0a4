# ==============================================================================
# write_def.tcl
# Writes the DEF of a saved database
# ==============================================================================

read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
