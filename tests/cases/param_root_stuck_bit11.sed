# Bad case of make param-root-proof-case: bit 11 of the group sums' total
# stuck at 0 before the root adds the offset. Bit 11 meets the rounding bit
# of the offset word, so its carry reaches bit 12, the parameter's lowest bit.
s/root_next = root_next + start_value;/root_next = (root_next \& ~(36'd1 << 11)) + start_value;/
