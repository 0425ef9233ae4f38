# Bad case of make skip-range-proof-case: mutant 98 of runs/mutants-1.rst as
# drawn, the write enable of the reset value of lane B's skip_first stuck at
# 1. The reset write then happens in every cycle, and only the skip's own
# write in the same cycle takes precedence, so the range starts at 0 from the
# cycle after a skip while skip_valid is 1.
/begin : g_lane$/,/skip_first\[k\] <= '0;/{
  /^    always_ff @(posedge clk) begin$/a\
      if (k == 1) skip_first[k] <= '0;
}
