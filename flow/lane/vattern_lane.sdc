set lane_period 8.316
source $::env(LANE_CONSTRAINTS)/vattern_lane_common.sdc

# scan_en and test_mode are left free here, unlike in both sign-off modes, so
# that the flow also times the shift paths and repairs them for hold.
