// Stub store: two stub lanes into six layer SRAMs, two event slots by tag parity.
// Each lane checks its markers against the expected tag and feeds its three layer
// buffers. A slot is always claimed for the oldest event with stubs in flight or
// the one after it, and handed to the next event of its parity when released. An
// event is closed for dispatch once both lanes have written all of its stubs.
module stub_store
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // stub lanes
  input  logic         stub_a_valid,
  input  logic [39:0]  stub_a_data,
  input  logic         stub_b_valid,
  input  logic [39:0]  stub_b_data,

  // event query from dispatch
  input  logic [7:0]   query_tag,
  output logic         query_closed,
  output logic         query_incomplete,
  output logic         store_hold,

  // fetch reads
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_tag,
  input  logic [41:0]  fetch_pointers,
  output logic [203:0] fetch_data,
  output logic [5:0]   fetch_hit,
  output logic [5:0]   fetch_lost,

  // slot release after an event's last reads
  input  logic         release_valid,
  input  logic [7:0]   release_tag,

  // counter increments
  output logic         stubs_dropped_a,
  output logic         stubs_dropped_b,
  output logic         marker_error_a,
  output logic         marker_error_b
);

  // true when event a is one to 127 events after event b
  function automatic logic after(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance != 8'd0 && !distance[7];
  endfunction

  function automatic logic [7:0] older(input logic [7:0] a, input logic [7:0] b);
    return after(a, b) ? b : a;
  endfunction

  // lane port registers
  logic [1:0]  lane_valid;
  logic [39:0] lane_a_data;
  logic [39:0] lane_b_data;
  logic [39:0] lane_data [2];
  logic [1:0]  lane_clk;

  clock_gate u_lane_a_gate (
    .clk        (clk),
    .enable     (stub_a_valid),
    .test_enable(test_enable),
    .gated_clk  (lane_clk[0])
  );

  clock_gate u_lane_b_gate (
    .clk        (clk),
    .enable     (stub_b_valid),
    .test_enable(test_enable),
    .gated_clk  (lane_clk[1])
  );

  always_ff @(posedge lane_clk[0]) begin
    lane_a_data <= stub_a_data;
  end

  always_ff @(posedge lane_clk[1]) begin
    lane_b_data <= stub_b_data;
  end

  assign lane_data[0] = lane_a_data;
  assign lane_data[1] = lane_b_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {stub_b_valid, stub_a_valid};
    end
  end

  // marker check per lane
  logic [1:0] synced;
  logic [7:0] expected [2];
  logic [1:0] skip_valid;
  logic [7:0] skip_first [2];
  logic [7:0] skip_last [2];
  logic [1:0] lane_stub;
  logic [1:0] event_end;
  logic [1:0] marker_error;
  logic [1:0] code [2];

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic       marker;
    logic [7:0] marker_tag;
    logic [7:0] distance;
    logic       marker_first;
    logic       marker_normal;
    logic       marker_skip;
    logic       marker_stale;

    assign code[k] = lane_data[k][39:38];
    assign marker = lane_valid[k] && code[k] == STUB_CODE_MARKER;
    assign marker_tag = lane_data[k][37:30];
    assign distance = marker_tag - expected[k];
    assign marker_first = marker && !synced[k];
    assign marker_normal = marker && synced[k] && distance == 8'd0;
    assign marker_skip = marker && synced[k] && after(marker_tag, expected[k]);
    assign marker_stale = marker && synced[k] && distance[7];

    assign lane_stub[k] = lane_valid[k] && code[k] != STUB_CODE_MARKER && synced[k];
    assign event_end[k] = marker_first || marker_normal || marker_skip;
    assign marker_error[k] = marker_skip || marker_stale;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        synced[k] <= 1'b0;
        expected[k] <= '0;
        skip_valid[k] <= 1'b0;
        skip_first[k] <= '0;
        skip_last[k] <= '0;
      end else begin
        if (marker_first) begin
          synced[k] <= 1'b1;
        end
        if (marker_first || marker_skip) begin
          expected[k] <= marker_tag + 8'd1;
        end else if (marker_normal) begin
          expected[k] <= expected[k] + 8'd1;
        end

        // lost markers close events E to T as incomplete
        if (marker_skip) begin
          skip_valid[k] <= 1'b1;
          skip_first[k] <= expected[k];
          skip_last[k] <= marker_tag;
        end
      end
    end
  end

  // next owner of each slot, bits 7:1
  logic        target_valid;
  logic [13:0] target_high;

  // layers
  logic [5:0] stale_waiting;
  logic [5:0] stale_enable;
  logic [5:0] stale_drop;
  logic [5:0] arrival_drop;
  logic [7:0] oldest [6];
  logic [5:0] hold;
  logic [5:0] ram_enable;
  logic [5:0] ram_write;
  logic [7:0] ram_address [6];
  logic [33:0] ram_write_data [6];
  logic [33:0] ram_read_data [6];

  // A lane reports one drop a cycle, so stale heads go one at a time, lowest
  // layer first, in cycles without a stub word.
  for (genvar k = 0; k < 2; k++) begin : g_stale
    logic [2:0] waiting;

    assign waiting = stale_waiting[3*k +: 3];
    assign stale_enable[3*k +: 3] = lane_stub[k] ? 3'd0 : waiting & (~waiting + 3'd1);
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int LANE = l / 3;
    localparam int CODE = l % 3;

    stub_buffer u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .arrival_valid (lane_stub[LANE] && code[LANE] == 2'(CODE)),
      .arrival_data  (lane_data[LANE][33:0]),
      .lane_event    (expected[LANE]),
      .lane_event_end(event_end[LANE]),
      .stale_enable  (stale_enable[l]),
      .stale_waiting (stale_waiting[l]),
      .stale_drop    (stale_drop[l]),
      .arrival_drop  (arrival_drop[l]),
      .release_valid (release_valid),
      .release_tag   (release_tag),
      .target_valid  (target_valid),
      .target_high   (target_high),
      .fetch_valid   (fetch_valid),
      .fetch_tag     (fetch_tag),
      .fetch_pointer (fetch_pointers[7*l +: 7]),
      .fetch_data    (fetch_data[34*l +: 34]),
      .fetch_hit     (fetch_hit[l]),
      .fetch_lost    (fetch_lost[l]),
      .oldest_event  (oldest[l]),
      .hold          (hold[l]),
      .ram_enable    (ram_enable[l]),
      .ram_write     (ram_write[l]),
      .ram_address   (ram_address[l]),
      .ram_write_data(ram_write_data[l]),
      .ram_read_data (ram_read_data[l])
    );
  end

  // layer SRAMs
  stub_ram u_stub_ram_0 (
    .clk       (clk),
    .enable    (ram_enable[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(ram_write_data[0]),
    .read_data (ram_read_data[0])
  );

  stub_ram u_stub_ram_1 (
    .clk       (clk),
    .enable    (ram_enable[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(ram_write_data[1]),
    .read_data (ram_read_data[1])
  );

  stub_ram u_stub_ram_2 (
    .clk       (clk),
    .enable    (ram_enable[2]),
    .write     (ram_write[2]),
    .address   (ram_address[2]),
    .write_data(ram_write_data[2]),
    .read_data (ram_read_data[2])
  );

  stub_ram u_stub_ram_3 (
    .clk       (clk),
    .enable    (ram_enable[3]),
    .write     (ram_write[3]),
    .address   (ram_address[3]),
    .write_data(ram_write_data[3]),
    .read_data (ram_read_data[3])
  );

  stub_ram u_stub_ram_4 (
    .clk       (clk),
    .enable    (ram_enable[4]),
    .write     (ram_write[4]),
    .address   (ram_address[4]),
    .write_data(ram_write_data[4]),
    .read_data (ram_read_data[4])
  );

  stub_ram u_stub_ram_5 (
    .clk       (clk),
    .enable    (ram_enable[5]),
    .write     (ram_write[5]),
    .address   (ram_address[5]),
    .write_data(ram_write_data[5]),
    .read_data (ram_read_data[5])
  );

  // event query; the oldest events lag the buffers by a cycle, which only delays
  logic [1:0] synced_seen;
  logic [1:0] lane_passed;
  logic [1:0] lane_covers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_seen <= '0;
    end else begin
      synced_seen <= synced;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_query
    logic [7:0] skip_offset;
    logic [7:0] skip_span;

    assign lane_passed[k] = synced_seen[k] && after(oldest[3*k], query_tag) && after(oldest[3*k+1], query_tag) && after(oldest[3*k+2], query_tag);
    assign skip_offset = query_tag - skip_first[k];
    assign skip_span = skip_last[k] - skip_first[k];
    assign lane_covers[k] = skip_valid[k] && skip_offset <= skip_span;
  end

  assign query_closed = lane_passed[0] && lane_passed[1];
  assign query_incomplete = |lane_covers;

  // oldest event still in flight over the synchronized lanes
  logic [7:0] lane_oldest [2];
  logic [1:0] lane_oldest_valid;
  logic [7:0] oldest_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_oldest[0] <= '0;
      lane_oldest[1] <= '0;
      lane_oldest_valid <= '0;
    end else begin
      lane_oldest[0] <= older(older(oldest[0], oldest[1]), oldest[2]);
      lane_oldest[1] <= older(older(oldest[3], oldest[4]), oldest[5]);
      lane_oldest_valid <= synced_seen;
    end
  end

  always_comb begin
    if (&lane_oldest_valid) begin
      oldest_event = older(lane_oldest[0], lane_oldest[1]);
    end else if (lane_oldest_valid[0]) begin
      oldest_event = lane_oldest[0];
    end else begin
      oldest_event = lane_oldest[1];
    end
  end

  // The two slots serve the oldest event in flight and the one after it, so
  // the odd slot's owner has the oldest event's upper bits in either case.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_high <= '0;
    end else begin
      target_valid <= |lane_oldest_valid;
      target_high[6:0] <= oldest_event[7:1] + 7'(oldest_event[0]);
      target_high[13:7] <= oldest_event[7:1];
    end
  end

  // hold and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_hold <= 1'b0;
      stubs_dropped_a <= 1'b0;
      stubs_dropped_b <= 1'b0;
      marker_error_a <= 1'b0;
      marker_error_b <= 1'b0;
    end else begin
      store_hold <= |hold;
      stubs_dropped_a <= |arrival_drop[2:0] || |stale_drop[2:0];
      stubs_dropped_b <= |arrival_drop[5:3] || |stale_drop[5:3];
      marker_error_a <= marker_error[0];
      marker_error_b <= marker_error[1];
    end
  end

  // each lane counts at most one dropped stub a cycle
  logic [5:0] drops_a;
  logic [5:0] drops_b;

  assign drops_a = {arrival_drop[2:0], stale_drop[2:0]};
  assign drops_b = {arrival_drop[5:3], stale_drop[5:3]};

  a_one_drop_a : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (drops_a & (drops_a - 6'd1)) == 6'd0);
  a_one_drop_b : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (drops_b & (drops_b - 6'd1)) == 6'd0);

endmodule
