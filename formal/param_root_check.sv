// Miter of the parameter tree and its mutant 15 (runs/mutants-1.rst), at the
// design's lane count. Both take the same inputs. The mutant's copy (module
// param_tree_mutant) is written by sed from rtl/param_tree.sv into
// build/proof (formal/proofs.mk).
//
// related: the two copies' registers are equal, except bits 11:0 of the root
// sum, which may differ in any way. It holds from equal states.
// mismatch: an output differs, or a clock gate of one copy has other inputs
// than the same gate of the other.
//
// The proof (sat -seq 2) assumes related in step 1 and proves that mismatch
// is 0 in both steps and that related holds again in step 2, after every
// register has taken its D input. A register whose gate stays closed keeps
// its value in both copies, since the gates' inputs are equal. So from equal
// states related holds in every cycle, and the outputs never differ.
module param_root_check
  import fit_schedule_pkg::*;
#(
  parameter int N_LANES = trf_pkg::N_LANES_DEFAULT
) (
  input  logic                      clk,
  input  logic                      test_enable,
  input  logic [34*N_LANES-1:0]     products,
  input  logic [N_LANES-1:0]        product_param,
  input  logic                      group_valid,
  input  logic                      root_valid,
  input  logic                      root_first,
  input  logic [1:0]                root_param,
  input  logic                      broadcast_valid,
  input  logic [1:0]                broadcast_param,
  input  logic [3:0]                offset_load,
  input  logic [63:0]               offset_words,
  (* keep *) output logic           related,
  (* keep *) output logic           mismatch
);

  localparam int BROADCAST = broadcast_regs(N_LANES);

  logic [15:0]               value_orig;
  logic [15:0]               value_mut;
  logic [64*BROADCAST-1:0]   broadcast_orig;
  logic [64*BROADCAST-1:0]   broadcast_mut;

  param_tree #(
    .N_LANES(N_LANES)
  ) u_orig (
    .clk, .test_enable, .products, .product_param, .group_valid, .root_valid, .root_first,
    .root_param, .broadcast_valid, .broadcast_param, .offset_load, .offset_words,
    .parameter_value(value_orig),
    .broadcast      (broadcast_orig)
  );

  param_tree_mutant #(
    .N_LANES(N_LANES)
  ) u_mut (
    .clk, .test_enable, .products, .product_param, .group_valid, .root_valid, .root_first,
    .root_param, .broadcast_valid, .broadcast_param, .offset_load, .offset_words,
    .parameter_value(value_mut),
    .broadcast      (broadcast_mut)
  );

  // register pairs, and the inputs of each pair of clock gates
  logic [3:0]           group_same;
  logic [3:0]           offset_same;
  logic [4*BROADCAST-1:0] broadcast_same;
  logic [3:0]           group_gate_same;
  logic [3:0]           offset_gate_same;
  logic [4*BROADCAST-1:0] broadcast_gate_same;
  logic                 root_same;
  logic                 root_gate_same;

  for (genvar m = 0; m < 4; m++) begin : g_group
    assign group_same[m] = u_orig.g_group[m].value_q == u_mut.g_group[m].value_q;
    assign group_gate_same[m] =
      {u_orig.g_group[m].u_group_gate.clk, u_orig.g_group[m].u_group_gate.enable, u_orig.g_group[m].u_group_gate.test_enable} ==
      {u_mut.g_group[m].u_group_gate.clk, u_mut.g_group[m].u_group_gate.enable, u_mut.g_group[m].u_group_gate.test_enable};
  end

  for (genvar j = 0; j < 4; j++) begin : g_offset
    assign offset_same[j] = u_orig.g_offset[j].value_q == u_mut.g_offset[j].value_q;
    assign offset_gate_same[j] =
      {u_orig.g_offset[j].u_offset_gate.clk, u_orig.g_offset[j].u_offset_gate.enable, u_orig.g_offset[j].u_offset_gate.test_enable} ==
      {u_mut.g_offset[j].u_offset_gate.clk, u_mut.g_offset[j].u_offset_gate.enable, u_mut.g_offset[j].u_offset_gate.test_enable};
  end

  for (genvar m = 0; m < 4; m++) begin : g_broadcast
    for (genvar b = 0; b < BROADCAST; b++) begin : g_register
      assign broadcast_same[BROADCAST * m + b] =
        u_orig.g_broadcast[m].g_register[b].value_q == u_mut.g_broadcast[m].g_register[b].value_q;
      assign broadcast_gate_same[BROADCAST * m + b] =
        {u_orig.g_broadcast[m].g_register[b].u_broadcast_gate.clk, u_orig.g_broadcast[m].g_register[b].u_broadcast_gate.enable,
         u_orig.g_broadcast[m].g_register[b].u_broadcast_gate.test_enable} ==
        {u_mut.g_broadcast[m].g_register[b].u_broadcast_gate.clk, u_mut.g_broadcast[m].g_register[b].u_broadcast_gate.enable,
         u_mut.g_broadcast[m].g_register[b].u_broadcast_gate.test_enable};
    end
  end

  // the rounding keeps bits 35:12 of the root sum, so bits 11:0 may differ
  assign root_same = u_orig.root_sum_q[35:12] == u_mut.root_sum_q[35:12];
  assign root_gate_same =
    {u_orig.u_root_gate.clk, u_orig.u_root_gate.enable, u_orig.u_root_gate.test_enable} ==
    {u_mut.u_root_gate.clk, u_mut.u_root_gate.enable, u_mut.u_root_gate.test_enable};

  assign related = &group_same && &offset_same && &broadcast_same && root_same;
  assign mismatch = value_orig != value_mut || broadcast_orig != broadcast_mut
                 || !(&group_gate_same && &offset_gate_same && &broadcast_gate_same && root_gate_same);

endmodule
