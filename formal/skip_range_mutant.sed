# The stub store's skipped ranges (skip_first and skip_last of both lanes)
# reset to all ones instead of zeros: every bit of their reset value inverted.
s/^\(        skip_first\[k\] <= \)'0;$/\1'1;/
s/^\(        skip_last\[k\] <= \)'0;$/\1'1;/
