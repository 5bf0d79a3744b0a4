# ==============================================================================
# outline.mk
# Lane outline, read by both levels
# ==============================================================================

# The lane core holds the cells (7,076 um2 routed in run 018) and the SRAMs
# (4,213 um2) at 53% with spares: a core of 359.208 x 59.40 um (232 rows
# from die edge to die edge, four fewer than run 018's 51.97%) gives 52.9%
# on run 018's cell area, and a die of 22,636 um2 inside the outline goal of
# 22,150 to 22,800 um2.
LANE_WIDTH  = 361.368
LANE_HEIGHT = 62.64

# Core insets: 20 sites at the sides, 1.08 um north, and 2.16 um south so that
# the SRAM pins on the south core edge lie on M4 tracks.
LANE_CORE   = 1.08 2.16 $(shell awk 'BEGIN { print $(LANE_WIDTH) - 1.08, $(LANE_HEIGHT) - 1.08 }')

