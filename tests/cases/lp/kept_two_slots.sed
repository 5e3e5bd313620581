# Bad input of the side-by-side check: lp/rtl.patch with the accumulator keeping the older sums of slots 0 and 1 only
s/^+      writing_small <= write_slot < 9'd3;/+      writing_small <= write_slot < 9'd2;/
