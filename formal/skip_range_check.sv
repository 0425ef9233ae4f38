// Miter of the stub store and a copy with another skip range logic, both
// taking the same inputs. The copy (module stub_store_mutant) is written by
// sed from rtl/stub_store.sv into build/proof (formal/proofs.mk). The
// instances inside both copies (layer buffers, SRAMs, clock gates) are the
// cut stand-ins of formal/stub_store_cuts.sv, so the miter holds the stub
// store's own logic.
//
// related: the two copies' registers are equal, except that a lane's skipped
// range (skip_first, skip_last) may differ while its skip_valid is 0. It holds
// from equal states, whatever the ranges' reset value.
// identical: related, and the skipped ranges equal too.
// cut_out_same: each pair of cut instances gives equal outputs.
// cut_in_same: each pair of cut instances takes equal inputs.
// mismatch: an output of the stub store differs.
//
// The proof (sat -seq 2) assumes related in step 1 and cut_out_same in both
// steps, and proves cut_in_same and mismatch = 0 in both steps and related
// in step 2, after every register has taken its D input. A register whose
// clock gate stays closed keeps its value in both copies, since the gates'
// inputs are equal. The real instances inside the copies are the same
// modules, start from equal states and have had equal inputs, and no path
// without a register leads from an instance's outputs back to its inputs, so
// their outputs are equal, as assumed. So from equal states related holds in
// every cycle, and the outputs never differ.
//
// The bad case's run from reset assumes identical and a reset in step 1 and
// looks for a mismatch in the cycles after.
module skip_range_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stub_a_valid,
  input  logic [39:0]  stub_a_data,
  input  logic         stub_b_valid,
  input  logic [39:0]  stub_b_data,
  input  logic [7:0]   query_tag,
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_tag,
  input  logic [41:0]  fetch_pointers,
  input  logic         release_valid,
  input  logic [7:0]   release_tag,
  (* keep *) output logic related,
  (* keep *) output logic identical,
  (* keep *) output logic cut_out_same,
  (* keep *) output logic cut_in_same,
  (* keep *) output logic mismatch
);

  logic [222:0] out_orig;
  logic [222:0] out_mut;

  stub_store u_orig (
    .clk, .rst_n, .test_enable, .stub_a_valid, .stub_a_data, .stub_b_valid, .stub_b_data, .query_tag,
    .fetch_valid, .fetch_tag, .fetch_pointers, .release_valid, .release_tag,
    .query_closed    (out_orig[0]),
    .query_incomplete(out_orig[1]),
    .store_hold      (out_orig[2]),
    .fetch_data      (out_orig[206:3]),
    .fetch_hit       (out_orig[212:207]),
    .fetch_lost      (out_orig[218:213]),
    .stubs_dropped_a (out_orig[219]),
    .stubs_dropped_b (out_orig[220]),
    .marker_error_a  (out_orig[221]),
    .marker_error_b  (out_orig[222])
  );

  stub_store_mutant u_mut (
    .clk, .rst_n, .test_enable, .stub_a_valid, .stub_a_data, .stub_b_valid, .stub_b_data, .query_tag,
    .fetch_valid, .fetch_tag, .fetch_pointers, .release_valid, .release_tag,
    .query_closed    (out_mut[0]),
    .query_incomplete(out_mut[1]),
    .store_hold      (out_mut[2]),
    .fetch_data      (out_mut[206:3]),
    .fetch_hit       (out_mut[212:207]),
    .fetch_lost      (out_mut[218:213]),
    .stubs_dropped_a (out_mut[219]),
    .stubs_dropped_b (out_mut[220]),
    .marker_error_a  (out_mut[221]),
    .marker_error_b  (out_mut[222])
  );

  assign mismatch = out_orig != out_mut;

  // registers of the stub store's own logic, but the skipped ranges
  logic others_same;

  assign others_same =
       u_orig.lane_a_data == u_mut.lane_a_data
    && u_orig.lane_b_data == u_mut.lane_b_data
    && u_orig.lane_valid == u_mut.lane_valid
    && u_orig.synced == u_mut.synced
    && u_orig.expected == u_mut.expected
    && u_orig.skip_valid == u_mut.skip_valid
    && u_orig.synced_seen == u_mut.synced_seen
    && u_orig.lane_oldest == u_mut.lane_oldest
    && u_orig.lane_oldest_valid == u_mut.lane_oldest_valid
    && u_orig.target_valid == u_mut.target_valid
    && u_orig.target_high == u_mut.target_high
    && u_orig.store_hold == u_mut.store_hold
    && u_orig.stubs_dropped_a == u_mut.stubs_dropped_a
    && u_orig.stubs_dropped_b == u_mut.stubs_dropped_b
    && u_orig.marker_error_a == u_mut.marker_error_a
    && u_orig.marker_error_b == u_mut.marker_error_b;

  // the skipped range of each lane: equal while it is valid
  logic [1:0] range_same;
  logic [1:0] range_related;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign range_same[k] = u_orig.skip_first[k] == u_mut.skip_first[k] && u_orig.skip_last[k] == u_mut.skip_last[k];
    assign range_related[k] = range_same[k] || !u_orig.skip_valid[k];
  end

  assign related = others_same && &range_related;
  assign identical = others_same && &range_same;

  // cut instances
  logic [5:0] buffer_in_same;
  logic [5:0] buffer_out_same;

  for (genvar l = 0; l < 6; l++) begin : g_layer
    assign buffer_in_same[l] = u_orig.g_layer[l].u_buffer.cut_in == u_mut.g_layer[l].u_buffer.cut_in;
    assign buffer_out_same[l] = u_orig.g_layer[l].u_buffer.cut_out == u_mut.g_layer[l].u_buffer.cut_out;
  end

  logic [5:0] ram_in_same;
  logic [5:0] ram_out_same;

  assign ram_in_same = {
    u_orig.u_stub_ram_5.cut_in == u_mut.u_stub_ram_5.cut_in, u_orig.u_stub_ram_4.cut_in == u_mut.u_stub_ram_4.cut_in,
    u_orig.u_stub_ram_3.cut_in == u_mut.u_stub_ram_3.cut_in, u_orig.u_stub_ram_2.cut_in == u_mut.u_stub_ram_2.cut_in,
    u_orig.u_stub_ram_1.cut_in == u_mut.u_stub_ram_1.cut_in, u_orig.u_stub_ram_0.cut_in == u_mut.u_stub_ram_0.cut_in};
  assign ram_out_same = {
    u_orig.u_stub_ram_5.cut_out == u_mut.u_stub_ram_5.cut_out, u_orig.u_stub_ram_4.cut_out == u_mut.u_stub_ram_4.cut_out,
    u_orig.u_stub_ram_3.cut_out == u_mut.u_stub_ram_3.cut_out, u_orig.u_stub_ram_2.cut_out == u_mut.u_stub_ram_2.cut_out,
    u_orig.u_stub_ram_1.cut_out == u_mut.u_stub_ram_1.cut_out, u_orig.u_stub_ram_0.cut_out == u_mut.u_stub_ram_0.cut_out};

  logic [1:0] gate_in_same;
  logic [1:0] gate_out_same;

  assign gate_in_same = {u_orig.u_lane_b_gate.cut_in == u_mut.u_lane_b_gate.cut_in,
                         u_orig.u_lane_a_gate.cut_in == u_mut.u_lane_a_gate.cut_in};
  assign gate_out_same = {u_orig.u_lane_b_gate.cut_out == u_mut.u_lane_b_gate.cut_out,
                          u_orig.u_lane_a_gate.cut_out == u_mut.u_lane_a_gate.cut_out};

  assign cut_in_same = &buffer_in_same && &ram_in_same && &gate_in_same;
  assign cut_out_same = &buffer_out_same && &ram_out_same && &gate_out_same;

endmodule
