# Slice placement settings

# Place for timing. Without it, the placement of slice run 11 on the RTL of commit 504f4d3 took
# the detector's correction path across the die twice (coef_ready near the middle, the pick logic
# at the north-west corner, the lanes' coefficient muxes at the south edge): -82.7 ps after
# placement and -43.5 ps after the clock tree, against -1.8 and -19.0 ps with it (slice run 12).
set timing_driven_placement 1
