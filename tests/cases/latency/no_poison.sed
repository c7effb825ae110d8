# file: rtl/top/fecrx_lane_map.v
# run: erase_change
# expect: not poisoned after the mark
s/> 7'd4;/> 7'd5;/
