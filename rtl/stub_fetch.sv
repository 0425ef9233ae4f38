// Stub fetch and conversion to sector-local coordinates.
// A dispatched track reads its six stubs in the cycle after dispatch, and an
// end token, or a track that ends its event, releases the event's slot in that
// cycle. The read results come back two cycles later, when the pointer check
// trims the mask and the stubs are shifted by the layer origins.
module stub_fetch
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // dispatched token
  input  logic         dispatch_valid,
  input  token_t       dispatch_token,

  // stub store reads
  output logic         fetch_valid,
  output logic [7:0]   fetch_tag,
  output logic [41:0]  fetch_pointers,
  input  logic [203:0] fetch_data,
  input  logic [5:0]   fetch_hit,
  input  logic [5:0]   fetch_lost,
  output logic         release_valid,
  output logic [7:0]   release_tag,

  // layer origins
  input  logic [101:0] origin_phi,
  input  logic [101:0] origin_z,

  // sector-local coordinates, FETCH_LATENCY cycles after dispatch
  output logic         coord_valid,
  output logic [191:0] coord,
  output token_t       coord_token,

  // counter increments
  output logic         pointer_miss,
  output logic         empty_track
);

  function automatic logic [15:0] sat16(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  // token fields carried to the coordinate register
  typedef struct packed {
    logic        is_track;
    logic        last;
    logic [7:0]  tag;
    logic [4:0]  track_class;
    logic [5:0]  mask;
    logic [41:0] pointers;
    logic        incomplete;
    logic        class_off;
  } carried_t;

  carried_t token_read;
  carried_t token_wait;
  carried_t token_back;
  logic     valid_read;
  logic     valid_wait;
  logic     valid_back;
  logic     read_clk;
  logic     wait_clk;
  logic     back_clk;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (dispatch_valid),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  clock_gate u_wait_gate (
    .clk        (clk),
    .enable     (valid_read),
    .test_enable(test_enable),
    .gated_clk  (wait_clk)
  );

  clock_gate u_back_gate (
    .clk        (clk),
    .enable     (valid_wait),
    .test_enable(test_enable),
    .gated_clk  (back_clk)
  );

  always_ff @(posedge read_clk) begin
    token_read.is_track <= dispatch_token.is_track;
    token_read.last <= dispatch_token.last;
    token_read.tag <= dispatch_token.tag;
    token_read.track_class <= dispatch_token.track_class;
    token_read.mask <= dispatch_token.mask;
    token_read.pointers <= dispatch_token.pointers;
    token_read.incomplete <= dispatch_token.quality[Q_INCOMPLETE];
    token_read.class_off <= dispatch_token.quality[Q_CLASS_OFF];
  end

  always_ff @(posedge wait_clk) begin
    token_wait <= token_read;
  end

  always_ff @(posedge back_clk) begin
    token_back <= token_wait;
  end

  // The store applies a release after the reads of the same cycle, so the
  // slot is free for the event two ahead one cycle after the last track's reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
      valid_wait <= 1'b0;
      valid_back <= 1'b0;
      fetch_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      valid_read <= dispatch_valid;
      valid_wait <= valid_read;
      valid_back <= valid_wait;
      fetch_valid <= dispatch_valid && dispatch_token.is_track;
      release_valid <= dispatch_valid && dispatch_token.last;
    end
  end

  assign fetch_tag = token_read.tag;
  assign fetch_pointers = token_read.pointers;
  assign release_tag = token_read.tag;

  // pointer check and lost stubs
  logic [5:0] final_mask;
  logic       missing;
  logic       lost;
  logic       emptied;
  logic       track_out;

  assign final_mask = token_back.mask & fetch_hit;
  assign missing = (token_back.mask & ~fetch_hit) != 6'd0;
  assign lost = (final_mask & fetch_lost) != 6'd0;
  assign emptied = token_back.is_track && final_mask == 6'd0;
  assign track_out = token_back.is_track && !emptied;

  // conversion, zero on masked layers
  logic [191:0] local_coord;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic [16:0] phi_raw;
    logic [16:0] z_raw;
    logic [17:0] phi_shifted;
    logic [17:0] z_shifted;

    assign phi_raw = fetch_data[34*l+17 +: 17];
    assign z_raw = fetch_data[34*l +: 17];
    assign phi_shifted = {phi_raw[16], phi_raw} - {origin_phi[17*l+16], origin_phi[17*l +: 17]};
    assign z_shifted = {z_raw[16], z_raw} - {origin_z[17*l+16], origin_z[17*l +: 17]};
    assign local_coord[32*l +: 16] = final_mask[l] ? sat16(phi_shifted) : 16'd0;
    assign local_coord[32*l+16 +: 16] = final_mask[l] ? sat16(z_shifted) : 16'd0;
  end

  // coordinate register
  logic       coord_clk;
  logic       out_track;
  logic       out_last;
  logic [7:0] out_tag;
  logic [4:0] out_class;
  logic [5:0] out_mask;
  logic [41:0] out_pointers;
  logic       out_incomplete;
  logic       out_class_off;
  logic       out_missing;
  logic       out_lost;

  clock_gate u_coord_gate (
    .clk        (clk),
    .enable     (valid_back),
    .test_enable(test_enable),
    .gated_clk  (coord_clk)
  );

  // A track that loses every layer leaves as a null token, or as its event's
  // end token when it carries last, with only the INCOMPLETE bit kept.
  always_ff @(posedge coord_clk) begin
    coord <= local_coord;
    out_track <= track_out;
    out_last <= token_back.last;
    out_tag <= token_back.tag;
    out_class <= track_out ? token_back.track_class : 5'd0;
    out_mask <= final_mask;
    out_pointers <= token_back.pointers;
    out_incomplete <= token_back.incomplete;
    out_class_off <= track_out && token_back.class_off;
    out_missing <= track_out && missing;
    out_lost <= track_out && lost;
  end

  always_comb begin
    coord_token.is_track = out_track;
    coord_token.last = out_last;
    coord_token.tag = out_tag;
    coord_token.track_class = out_class;
    coord_token.mask = out_mask;
    coord_token.pointers = out_pointers;
    coord_token.quality = '0;
    coord_token.quality[Q_INCOMPLETE] = out_incomplete;
    coord_token.quality[Q_CLASS_OFF] = out_class_off;
    coord_token.quality[Q_LAYER_MISSING] = out_missing;
    coord_token.quality[Q_STUB_LOST] = out_lost;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
      pointer_miss <= 1'b0;
      empty_track <= 1'b0;
    end else begin
      coord_valid <= valid_back;
      pointer_miss <= valid_back && token_back.is_track && missing;
      empty_track <= valid_back && emptied;
    end
  end

endmodule
