# file: rtl/top/fecrx_flit.v
# run: erase_partition
# expect: sequence flag 0
s/sequence_started <= 1'b1;/sequence_started <= sequence_started | !poison_total;/
