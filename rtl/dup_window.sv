// Duplicate removal over the tracks of one event. Tokens wait in a 4-entry
// buffer until decided. Stage 1 compares the head token with every entry of
// the window, live or dead (shared stubs against the threshold, rank by class
// enable and then chi-square), and stage 2 kills the beaten live entries and shifts the new track
// in, dead if it was beaten. Live entries leave through the send register when
// the window overflows and at the event end, followed by the end-of-event word.
module dup_window
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         graded_valid,
  input  logic [95:0]  graded_word,
  input  logic [20:0]  graded_chi2,
  // the word carries the tag, class, mask and quality
  // verilator lint_off UNUSEDSIGNAL
  input  token_t       graded_token,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]   dup_threshold,
  output logic         credit_return,

  output logic         send_valid,
  output logic [95:0]  send_word,
  input  logic         send_ready,

  output logic         duplicate_removed
);

  // output word fields
  localparam int MASK_LSB    = 18;
  localparam int QUALITY_LSB = 8;

  typedef struct packed {
    logic [95:0] word;
    logic [20:0] chi2;
    logic [41:0] pointers;
  } held_t;

  typedef struct packed {
    logic  is_track;
    logic  last;
    held_t track;
  } queued_t;

  // token buffer, head in entry 0
  queued_t                   buffer [OUTPUT_CREDITS];
  logic [OUTPUT_CREDITS-1:0] buffer_valid;
  queued_t                   incoming;
  queued_t                   head;
  logic                      pop;

  // window, oldest in entry 0
  held_t                   window [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] window_valid;
  logic [WINDOW_DEPTH-1:0] window_live;

  // decision stage
  logic                    decide_valid;
  logic [WINDOW_DEPTH-1:0] decide_remove;
  logic [WINDOW_DEPTH-1:0] decide_beaten;
  logic                    flushing;
  logic                    send_free;

  assign incoming.is_track       = graded_token.is_track;
  assign incoming.last           = graded_token.last;
  assign incoming.track.word     = graded_word;
  assign incoming.track.chi2     = graded_chi2;
  assign incoming.track.pointers = graded_token.pointers;

  assign head = buffer[0];

  // Buffer. A token stays until its decision, so a credit covers it from
  // dispatch to the window.
  for (genvar i = 0; i < OUTPUT_CREDITS; i++) begin : g_buffer
    logic    first_free;
    logic    load;
    logic    buffer_clk;
    queued_t next;
    queued_t entry;

    if (i == 0) begin : g_head
      assign first_free = ~buffer_valid[0];
    end else begin : g_body
      assign first_free = ~buffer_valid[i] & buffer_valid[i-1];
    end

    if (i == OUTPUT_CREDITS - 1) begin : g_tail
      assign next = incoming;
    end else begin : g_shift
      assign next = (pop & buffer_valid[i+1]) ? buffer[i+1] : incoming;
    end

    assign load = pop ? buffer_valid[i] : graded_valid & first_free;

    clock_gate u_buffer_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry <= next;
    end

    assign buffer[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else if (graded_valid & ~pop) begin
      buffer_valid <= {buffer_valid[OUTPUT_CREDITS-2:0], 1'b1};
    end else if (pop & ~graded_valid) begin
      buffer_valid <= {1'b0, buffer_valid[OUTPUT_CREDITS-1:1]};
    end
  end

  // Stage 1: compare the oldest undecided token with every window entry. An
  // empty buffer passes the arriving token straight to the compare.
  held_t                   candidate;
  logic                    candidate_track;
  logic                    compare;
  logic [LAYERS-1:0]       candidate_mask;
  logic [LAYERS-1:0]       shared [WINDOW_DEPTH];
  logic [2:0]              shared_count [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] match;
  logic [WINDOW_DEPTH-1:0] held_higher;

  // A track of a disabled class ranks below every enabled one, since its
  // constants may have been half loaded.

  assign candidate       = buffer_valid[0] ? head.track : incoming.track;
  assign candidate_track = buffer_valid[0] ? head.is_track : incoming.is_track;
  assign candidate_mask  = candidate.word[MASK_LSB +: LAYERS];
  assign compare         = (buffer_valid[0] | graded_valid) & ~decide_valid & ~flushing;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int l = 0; l < LAYERS; l++) begin
        shared[i][l] = candidate_mask[l]
                     & window[i].word[MASK_LSB + l]
                     & (candidate.pointers[7*l +: 7] == window[i].pointers[7*l +: 7]);
      end
      shared_count[i] = 3'd0;
      for (int l = 0; l < LAYERS; l++) begin
        shared_count[i] = shared_count[i] + {2'b00, shared[i][l]};
      end
      match[i] = window_valid[i]
               & candidate_track
               & (dup_threshold != 3'd0)
               & (shared_count[i] >= dup_threshold);
      held_higher[i] = {window[i].word[QUALITY_LSB + Q_CLASS_OFF], window[i].chi2}
                     > {candidate.word[QUALITY_LSB + Q_CLASS_OFF], candidate.chi2};
    end
  end

  logic compare_clk;

  clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare),
    .test_enable(test_enable),
    .gated_clk  (compare_clk)
  );

  // only a live entry can be removed, but a dead one still drops the new track
  always_ff @(posedge compare_clk) begin
    decide_remove <= match & window_live & held_higher;
    decide_beaten <= match & ~held_higher;
  end

  // Stage 2: remove and drop, then enter at the newest end. A full window
  // shifts by one and the oldest entry leaves.
  logic                    drop;
  logic                    enter;
  logic                    full;
  logic                    evict;
  logic                    go;
  logic                    flush_step;
  logic                    shift;
  logic                    update;
  logic [WINDOW_DEPTH-1:0] kept;
  logic [WINDOW_DEPTH-1:0] first_free;
  logic [WINDOW_DEPTH-1:0] window_load;
  logic [WINDOW_DEPTH-1:0] window_valid_next;
  logic [WINDOW_DEPTH-1:0] window_live_next;

  assign drop  = |decide_beaten;
  assign enter = decide_valid & head.is_track;
  assign full  = window_valid[WINDOW_DEPTH-1];
  assign kept  = window_live & ~decide_remove;
  assign evict = enter & full & kept[0];

  // An eviction waits for an empty send register. Taking the port's ready
  // here would put trk_out_ready in front of every buffer and window mux.
  assign go = decide_valid & ~(evict & send_valid);

  // a flush step sends a live oldest entry or discards a dead one
  assign flush_step = flushing & window_valid[0] & (~window_live[0] | send_free);
  assign shift      = flushing | full;
  assign update     = go | flush_step;
  assign pop        = go;

  assign first_free = window_valid ^ {window_valid[WINDOW_DEPTH-2:0], 1'b1};

  always_comb begin
    if (flushing) begin
      window_valid_next = {1'b0, window_valid[WINDOW_DEPTH-1:1]};
      window_live_next = {1'b0, window_live[WINDOW_DEPTH-1:1]};
    end else if (~enter) begin
      window_valid_next = window_valid;
      window_live_next = kept;
    end else if (full) begin
      window_valid_next = window_valid;
      window_live_next = {~drop, kept[WINDOW_DEPTH-1:1]};
    end else begin
      window_valid_next = window_valid | first_free;
      window_live_next = kept | (first_free & {WINDOW_DEPTH{~drop}});
    end
  end

  assign window_load = ({WINDOW_DEPTH{flush_step | (go & enter & full)}} & window_valid)
                     | ({WINDOW_DEPTH{go & enter & ~full}} & first_free);

  for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_window
    logic  window_clk;
    held_t next;
    held_t entry;

    if (j == WINDOW_DEPTH - 1) begin : g_newest
      assign next = head.track;
    end else begin : g_older
      assign next = shift ? window[j+1] : head.track;
    end

    clock_gate u_window_gate (
      .clk        (clk),
      .enable     (window_load[j]),
      .test_enable(test_enable),
      .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
      entry <= next;
    end

    assign window[j] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_live <= '0;
    end else if (update) begin
      window_valid <= window_valid_next;
      window_live <= window_live_next;
    end
  end

  // decision and event-end state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      flushing <= 1'b0;
      credit_return <= 1'b0;
      duplicate_removed <= 1'b0;
    end else begin
      if (compare) begin
        decide_valid <= 1'b1;
      end else if (go) begin
        decide_valid <= 1'b0;
      end
      if (go & head.last) begin
        flushing <= 1'b1;
      end else if (flushing & ~window_valid[0] & send_free) begin
        flushing <= 1'b0;
      end
      credit_return <= go;
      duplicate_removed <= go & (drop | (|decide_remove));
    end
  end

  // tag and skip flag of the ending event
  logic [7:0] end_tag;
  logic       end_incomplete;
  logic       end_clk;

  clock_gate u_end_gate (
    .clk        (clk),
    .enable     (go & head.last),
    .test_enable(test_enable),
    .gated_clk  (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_tag <= head.track.word[7:0];
    end_incomplete <= head.track.word[QUALITY_LSB + Q_INCOMPLETE];
  end

  // send register
  logic [95:0] end_word;
  logic        send_load;
  logic        send_clk;

  always_comb begin
    end_word = '0;
    end_word[QUALITY_LSB + Q_INCOMPLETE] = end_incomplete;
    end_word[7:0] = end_tag;
  end

  assign send_free = ~send_valid | send_ready;
  assign send_load = (go & evict) | (flushing & send_free & ~(window_valid[0] & ~window_live[0]));

  clock_gate u_send_gate (
    .clk        (clk),
    .enable     (send_load),
    .test_enable(test_enable),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_word <= window_valid[0] ? window[0].word : end_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else if (send_free) begin
      send_valid <= send_load;
    end
  end

endmodule
