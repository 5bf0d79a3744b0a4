# ==============================================================================
# outline.mk
# Lane outline, read by both levels
# ==============================================================================

# The lane core holds the cells and the SRAMs (4,213 um2) at 53% with spares.
# The five-slot link FIFO, the side-by-side drain and the skip counts added
# 488 um2 of cells after synthesis (10,292 against 9,804 um2 with the SRAMs),
# so the lane grows from 361.368 x 62.64 um (7,104 um2 of cells routed in run
# 022, 53.4%) by 160 sites and 6 rows: a core of 367.848 x 61.02 um (226 rows)
# holds about 11,940 um2 at 53.2%. The top, which keeps its west column and
# its ratio of 1.3, then stays inside its 273,000 um2 (272,934 um2 with 9.948
# um channels). The die is 23,777 um2.

LANE_WIDTH  = 370.008
LANE_HEIGHT = 64.26
# Core insets: 20 sites at the sides, 1.08 um north, and 2.16 um south so that
# the SRAM pins on the south core edge lie on M4 tracks.
LANE_CORE   = 1.08 2.16 $(shell awk 'BEGIN { print $(LANE_WIDTH) - 1.08, $(LANE_HEIGHT) - 1.08 }')

