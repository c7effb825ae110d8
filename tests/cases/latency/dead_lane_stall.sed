# file: rtl/top/fecrx_deskew_writer.v
# run: erase_skew_ends
# expect: at the end of the skew window
s/(!link_up | pop_window)/(!link_up | pop_window \& !dead)/
