# ==============================================================================
# outline.mk
# Lane outline, read by both levels
# ==============================================================================

# The lane core holds the cells (5,590 um2 synthesized, about 6,900 with scan,
# taps, spares, repair and the tree) and the SRAMs (4,213 um2) at 53%. The
# eight lanes stacked with the top's columns then give a die 1.3 times taller
# than wide.
LANE_WIDTH  = 361.368
LANE_HEIGHT = 61.56

# Core insets: 20 sites at the sides, 1.08 um north, and 2.16 um south so that
# the SRAM pins on the south core edge lie on M4 tracks.
LANE_CORE   = 1.08 2.16 $(shell awk 'BEGIN { print $(LANE_WIDTH) - 1.08, $(LANE_HEIGHT) - 1.08 }')

