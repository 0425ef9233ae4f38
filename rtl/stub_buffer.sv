// One stub layer: write buffer, write counts and lost flags per slot, fetch check.
// A stub goes straight into the SRAM when the buffer is empty and its slot serves
// its event, and waits in the buffer otherwise, tagged with its event. The head is
// written once its slot serves it, and a fetch read always takes the port first.
module stub_buffer
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // stub of the lane's current event
  input  logic        arrival_valid,
  input  logic [33:0] arrival_data,
  input  logic [7:0]  lane_event,
  input  logic        lane_event_end,

  // heads of an event older than their slot's owner
  input  logic        stale_enable,
  output logic        stale_waiting,
  output logic        stale_drop,
  output logic        arrival_drop,

  // slot release and the next owner of each slot
  input  logic        release_valid,
  input  logic [7:0]  release_tag,
  input  logic        target_valid,
  input  logic [13:0] target_high,

  // fetch read
  input  logic        fetch_valid,
  input  logic [7:0]  fetch_tag,
  input  logic [6:0]  fetch_pointer,
  output logic [33:0] fetch_data,
  output logic        fetch_hit,
  output logic        fetch_lost,

  // progress and dispatch hold
  output logic [7:0]  oldest_event,
  output logic        hold,

  // SRAM port
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [33:0] ram_write_data,
  input  logic [33:0] ram_read_data
);

  function automatic logic slot_serves(input logic [1:0] valid, input logic [15:0] tags, input logic [7:0] event_tag);
    logic [7:0] owner;
    owner = event_tag[0] ? tags[15:8] : tags[7:0];
    return valid[event_tag[0]] && owner == event_tag;
  endfunction

  // true when the slot of the event serves a later event
  function automatic logic slot_later(input logic [1:0] valid, input logic [15:0] tags, input logic [7:0] event_tag);
    logic [7:0] owner;
    logic [7:0] distance;
    owner = event_tag[0] ? tags[15:8] : tags[7:0];
    distance = owner - event_tag;
    return valid[event_tag[0]] && distance != 8'd0 && !distance[7];
  endfunction

  // Every layer keeps its own copy of the slot owners, all updated alike. A
  // release frees each slot that serves its event or an older one and hands it
  // to the slot's next event at once, and a free slot is claimed the same way.
  // Bit 0 of an owner's tag is its slot, so only bits 7:1 are kept.
  logic [1:0]  seen_valid;
  logic [15:0] seen_tag;
  logic [1:0]  release_hit;

  for (genvar s = 0; s < 2; s++) begin : g_owner
    logic [6:0] owner_high;
    logic [7:0] distance;

    assign seen_tag[8*s +: 8] = {owner_high, 1'(s)};
    assign distance = seen_tag[8*s +: 8] - release_tag;
    assign release_hit[s] = release_valid && seen_valid[s] && (distance == 8'd0 || distance[7]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen_valid[s] <= 1'b0;
        owner_high <= '0;
      end else if (release_hit[s] || !seen_valid[s]) begin
        seen_valid[s] <= target_valid;
        owner_high <= target_high[7*s +: 7];
      end
    end
  end

  // buffer state
  logic [33:0]             entry_data [BUFFER_DEPTH];
  logic [7:0]              entry_tag [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] entry_lost;
  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [6:0]              arrival_count;
  logic                    arrival_lost;
  logic [6:0]              write_count [2];
  logic [1:0]              slot_lost;

  logic        empty;
  logic [33:0] head_data;
  logic [7:0]  head_tag;
  logic        head_lost;
  logic [7:0]  tail_tag;
  logic        head_serves;
  logic        head_write;
  logic        head_later;
  logic        pop;
  logic        room;
  logic        accept;
  logic        arrival_serves;
  logic        through;
  logic        push;
  logic        tail_mark;
  logic        direct_lost;
  logic        write_now;
  logic        write_slot;
  logic        write_lost;

  assign empty = occupancy == '0;
  assign head_data = entry_data[read_index];
  assign head_lost = entry_lost[read_index];
  assign tail_tag = entry_tag[write_index - 1'b1];

  // head of the buffer
  assign head_serves = !empty && slot_serves(seen_valid, seen_tag, head_tag);
  assign head_write = head_serves && !fetch_valid;
  assign head_later = !empty && slot_later(seen_valid, seen_tag, head_tag);
  assign stale_drop = stale_waiting && stale_enable;
  assign pop = head_write || stale_drop;

  // arriving stub
  assign room = occupancy != COUNT_BITS'(BUFFER_DEPTH) || pop;
  assign accept = arrival_valid && arrival_count != 7'(STUBS_PER_LAYER) && room;
  assign arrival_drop = arrival_valid && !accept;
  assign arrival_serves = slot_serves(seen_valid, seen_tag, lane_event);
  assign through = accept && empty && !fetch_valid && arrival_serves;
  assign push = accept && !through;

  // A drop marks the event's lost flag at once if its slot is ready, else on
  // the newest buffered stub of the event, which carries it into the slot.
  assign direct_lost = arrival_drop && arrival_serves;
  assign tail_mark = arrival_drop && !arrival_serves && !empty && tail_tag == lane_event;

  // SRAM port, fetch read first
  assign write_now = head_write || through;
  assign write_slot = head_write ? head_tag[0] : lane_event[0];
  assign write_lost = head_write ? head_lost : arrival_lost;
  assign ram_enable = fetch_valid || write_now;
  assign ram_write = write_now;
  assign ram_address = fetch_valid ? {fetch_tag[0], fetch_pointer} : {write_slot, write_count[write_slot]};
  assign ram_write_data = head_write ? head_data : arrival_data;

  // buffer entries
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [33:0] data;
    logic [7:0]  tag;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_index == INDEX_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= arrival_data;
      tag <= lane_event;
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;

    always_ff @(posedge clk) begin
      if (push && write_index == INDEX_BITS'(i)) begin
        entry_lost[i] <= arrival_lost;
      end else if (tail_mark && write_index - 1'b1 == INDEX_BITS'(i)) begin
        entry_lost[i] <= 1'b1;
      end
    end
  end

  // The head tag has its own register, so the slot compare starts from a flop
  // and not from the entry multiplexer.
  logic [7:0] next_head_tag;

  always_comb begin
    if (pop && occupancy != COUNT_BITS'(1)) begin
      next_head_tag = entry_tag[read_index + 1'b1];
    end else if (push && (empty || pop)) begin
      next_head_tag = lane_event;
    end else begin
      next_head_tag = head_tag;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      occupancy <= '0;
      head_tag <= '0;
      stale_waiting <= 1'b0;
    end else begin
      head_tag <= next_head_tag;
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      occupancy <= occupancy + COUNT_BITS'(push) - COUNT_BITS'(pop);
      stale_waiting <= head_later && !pop;
    end
  end

  // stubs of the current event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= '0;
      arrival_lost <= 1'b0;
    end else if (lane_event_end) begin
      arrival_count <= '0;
      arrival_lost <= 1'b0;
    end else begin
      if (accept) begin
        arrival_count <= arrival_count + 7'd1;
      end
      if (arrival_drop) begin
        arrival_lost <= 1'b1;
      end
    end
  end

  // write counts and lost flags per slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n || release_hit[s]) begin
        write_count[s] <= '0;
        slot_lost[s] <= 1'b0;
      end else begin
        if (write_now && write_slot == 1'(s)) begin
          write_count[s] <= write_count[s] + 7'd1;
        end
        if ((write_now && write_slot == 1'(s) && write_lost) || (direct_lost && lane_event[0] == 1'(s))) begin
          slot_lost[s] <= 1'b1;
        end
      end
    end
  end

  // fetch check, aligned with the read data
  logic fetch_serves;
  logic check_hit;
  logic check_lost;
  logic read_done;
  logic data_clk;

  assign fetch_serves = slot_serves(seen_valid, seen_tag, fetch_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_hit <= 1'b0;
      check_lost <= 1'b0;
      read_done <= 1'b0;
      fetch_hit <= 1'b0;
      fetch_lost <= 1'b0;
    end else begin
      check_hit <= fetch_valid && fetch_serves && fetch_pointer < write_count[fetch_tag[0]];
      check_lost <= fetch_valid && fetch_serves && slot_lost[fetch_tag[0]];
      read_done <= fetch_valid;
      fetch_hit <= check_hit;
      fetch_lost <= check_lost;
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fetch_data <= ram_read_data;
  end

  // oldest event with stubs still to write, and the hold of a draining buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_event <= '0;
      hold <= 1'b0;
    end else begin
      oldest_event <= empty ? lane_event : head_tag;
      hold <= occupancy >= COUNT_BITS'(BUFFER_HOLD) && head_serves;
    end
  end

  // a read never waits, and no stub of the fetched event is still buffered
  a_read_first : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_valid |-> ram_enable && !ram_write);
  a_fetch_drained : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_valid && !empty |-> head_tag != fetch_tag);
  a_head_tag : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !empty |-> head_tag == entry_tag[read_index]);
  a_clear_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_now && release_hit[write_slot]));

endmodule
