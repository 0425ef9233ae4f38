# Mutant 15 of runs/mutants-1.rst: bit 8 of the group sums' total stuck at 0
# where the root adds the offset with its rounding (input A, bit 8, of the
# adder 'root_next + start_value' in rtl/param_tree.sv)
s/root_next = root_next + start_value;/root_next = (root_next \& ~(36'd1 << 8)) + start_value;/
