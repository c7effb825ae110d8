# file: rtl/lanes/fecrx_lanes.v
# run: erase_skew_ends
# expect: DEAD
s/parameter EB_DEPTH = 32/parameter EB_DEPTH = 8/
