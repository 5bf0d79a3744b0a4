# ==============================================================================
# outline.mk
# Lane outline, read by both levels
# ==============================================================================

# The lane core holds the cells (7,142 um2 routed with taps) and the SRAMs
# (4,213 um2) at about 52%, eight rows taller than the first outline, whose
# 54.2% missed the 53% target.
LANE_WIDTH  = 361.368
LANE_HEIGHT = 63.72

# Core insets: 20 sites at the sides, 1.08 um north, and 2.16 um south so that
# the SRAM pins on the south core edge lie on M4 tracks.
LANE_CORE   = 1.08 2.16 $(shell awk 'BEGIN { print $(LANE_WIDTH) - 1.08, $(LANE_HEIGHT) - 1.08 }')

