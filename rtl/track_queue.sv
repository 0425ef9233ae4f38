// Track input, tag check, queue and dispatch.
// The input register checks each word's tag against the expected event and turns
// it into a token, inserting one end token per skipped event. Tokens wait in a
// head register with the queue SRAM behind it, or go straight to dispatch when
// both are empty. Dispatch takes the head token once the stub store has closed its
// event and the holds, the credit and the interval allow.
module track_queue
  import trf_pkg::*;
#(
  parameter int INTERVAL = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // track input port
  input  logic         trk_in_valid,
  input  logic [63:0]  trk_in_data,
  output logic         trk_in_ready,

  // event state from the stub store
  output logic [7:0]   query_tag,
  input  logic         query_closed,
  input  logic         query_incomplete,
  input  logic         store_hold,

  // holds and credits
  input  logic         const_hold,
  input  logic         credit_return,
  input  logic [31:0]  class_enable,

  // dispatch
  output logic         dispatch_valid,
  output token_t       dispatch_token,

  // counter increments
  output logic         tracks_in,
  output logic         marker_error_track
);

  localparam int QUEUE_DEPTH = 128;

  // true when event a is one to 127 events after event b
  function automatic logic after(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return distance != 8'd0 && !distance[7];
  endfunction

  // input register and skid register
  logic        ready;
  logic        accept;
  logic        input_valid;
  logic [61:0] input_word;
  logic        skid_valid;
  logic [61:0] skid_word;

  assign trk_in_ready = ready && rst_n;
  assign accept = trk_in_valid && trk_in_ready;

  // stream state
  logic       synced;
  logic [7:0] expected;
  logic       skipping;
  logic       skip_valid;
  logic [7:0] skip_first;
  logic [7:0] skip_last;

  // queue state
  logic        head_valid;
  logic [61:0] head_word;
  logic [6:0]  write_index;
  logic [6:0]  read_index;
  logic [7:0]  stored;
  logic        read_now;
  logic        read_returned;
  logic [63:0] ram_read_data;

  // dispatch state
  logic [2:0] credits;
  logic [3:0] interval_count;

  // word in the input register
  logic        word_last;
  logic [7:0]  word_tag;
  logic [5:0]  word_mask;
  logic        word_current;
  logic        word_skip;
  logic        word_stale;
  logic        word_empty;
  logic        emit_valid;
  logic [61:0] emit_word;
  logic        emit_last;

  assign word_last = input_word[61];
  assign word_tag = input_word[60:53];
  assign word_mask = input_word[47:42];
  assign word_current = input_valid && synced && word_tag == expected;
  assign word_skip = input_valid && synced && after(word_tag, expected);
  assign word_stale = input_valid && synced && after(expected, word_tag);
  assign word_empty = word_mask == 6'd0 && !word_last;

  // a skip first emits the end token of the expected event
  assign emit_valid = word_skip || (word_current && !word_empty);
  assign emit_word = word_skip ? {1'b1, expected, 53'd0} : input_word;
  assign emit_last = word_skip || word_last;

  // dispatch candidate: the head register, or the new token on an empty queue
  logic        queue_empty;
  logic        bypass;
  logic        candidate_valid;
  logic [61:0] candidate;
  logic        go;
  logic        dispatch_head;
  logic        dispatch_input;
  logic        to_head;
  logic        to_ram;
  logic        emit_done;
  logic        consume;

  assign queue_empty = !head_valid && stored == 8'd0 && !read_now && !read_returned;
  assign bypass = emit_valid && queue_empty;
  assign candidate_valid = head_valid || bypass;
  assign candidate = head_valid ? head_word : emit_word;
  assign query_tag = head_valid ? head_word[60:53] : expected;

  assign go = candidate_valid && query_closed && !store_hold && !const_hold && credits != 3'd0 && interval_count == 4'd0;
  assign dispatch_head = go && head_valid;
  assign dispatch_input = go && !head_valid;

  assign to_head = bypass && !go;
  assign to_ram = emit_valid && !queue_empty && !read_now && stored != 8'(QUEUE_DEPTH);
  assign emit_done = dispatch_input || to_head || to_ram;

  // A skip word stays until its end tokens are out; every other word leaves
  // once its token is placed or it is dropped.
  assign consume = input_valid && (!synced || (!word_skip && (!emit_valid || emit_done)));

  // input and skid registers
  logic input_free;
  logic input_load;
  logic skid_load;
  logic input_clk;
  logic skid_clk;

  assign input_free = !input_valid || consume;
  assign input_load = input_free && (skid_valid || accept);
  assign skid_load = !input_free && accept;

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (input_load),
    .test_enable(test_enable),
    .gated_clk  (input_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= skid_valid ? skid_word : trk_in_data[61:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= trk_in_data[61:0];
  end

  // ready for the next cycle
  logic       input_valid_next;
  logic       skid_valid_next;
  logic       head_valid_next;
  logic [7:0] stored_next;
  logic       read_next;

  assign input_valid_next = input_free ? skid_valid || accept : 1'b1;
  assign skid_valid_next = input_free ? 1'b0 : skid_valid || accept;
  assign head_valid_next = (head_valid && !dispatch_head) || read_returned || to_head;
  assign stored_next = stored + 8'(to_ram) - 8'(read_now);
  assign read_next = !head_valid_next && !read_now && stored_next != 8'd0;

  // Ready is low in a queue read cycle, with a full queue, while a skip inserts
  // end tokens, and when the input and skid registers could not take a word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= !(input_valid_next && skid_valid_next) && !read_next && stored_next != 8'(QUEUE_DEPTH) && !(!input_free && word_skip);
      input_valid <= input_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // stream tag state
  logic skip_start;

  assign skip_start = word_skip && emit_done && !skipping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      expected <= '0;
      skipping <= 1'b0;
      skip_valid <= 1'b0;
      skip_first <= '0;
      skip_last <= '0;
    end else begin
      if (input_valid && !synced && word_last) begin
        synced <= 1'b1;
        expected <= word_tag + 8'd1;
      end else if (emit_done && emit_last) begin
        expected <= expected + 8'd1;
      end

      if (consume) begin
        skipping <= 1'b0;
      end else if (skip_start) begin
        skipping <= 1'b1;
      end

      // events E to T-1 are closed as incomplete
      if (skip_start) begin
        skip_valid <= 1'b1;
        skip_first <= expected;
        skip_last <= word_tag - 8'd1;
      end
    end
  end

  // queue SRAM
  logic ram_enable;

  assign ram_enable = read_now || to_ram;

  queue_ram u_queue_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (to_ram),
    .address   (read_now ? read_index : write_index),
    .write_data({2'b00, emit_word}),
    .read_data (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      read_now <= 1'b0;
      read_returned <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (to_ram) begin
        write_index <= write_index + 7'd1;
      end
      if (read_now) begin
        read_index <= read_index + 7'd1;
      end
      stored <= stored_next;
      read_now <= read_next;
      read_returned <= read_now;
      head_valid <= head_valid_next;
    end
  end

  // head register
  logic head_clk;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (read_returned || to_head),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= read_returned ? ram_read_data[61:0] : emit_word;
  end

  // credits and interval
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(OUTPUT_CREDITS);
      interval_count <= '0;
    end else begin
      credits <= credits - 3'(go) + 3'(credit_return);
      if (go) begin
        interval_count <= 4'(INTERVAL - 1);
      end else if (interval_count != 4'd0) begin
        interval_count <= interval_count - 4'd1;
      end
    end
  end

  // dispatch token with the quality known at dispatch
  logic [7:0] candidate_tag;
  logic [4:0] candidate_class;
  logic [5:0] candidate_mask;
  logic       candidate_track;
  logic [7:0] skip_offset;
  logic [7:0] skip_span;
  logic       own_skip;
  logic       incomplete;
  logic       class_off;
  logic       token_clk;

  assign candidate_tag = candidate[60:53];
  assign candidate_class = candidate[52:48];
  assign candidate_mask = candidate[47:42];
  assign candidate_track = candidate_mask != 6'd0;
  assign skip_offset = candidate_tag - skip_first;
  assign skip_span = skip_last - skip_first;
  assign own_skip = (skip_valid && skip_offset <= skip_span) || (dispatch_input && word_skip);

  clock_gate u_token_gate (
    .clk        (clk),
    .enable     (go),
    .test_enable(test_enable),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    dispatch_token.is_track <= candidate_track;
    dispatch_token.last <= candidate[61];
    dispatch_token.tag <= candidate_tag;
    dispatch_token.track_class <= candidate_class;
    dispatch_token.mask <= candidate_mask;
    dispatch_token.pointers <= candidate[41:0];
    incomplete <= query_incomplete || own_skip;
    class_off <= candidate_track && !class_enable[candidate_class];
  end

  // the fetch and the fit add the other quality bits
  always_comb begin
    dispatch_token.quality = '0;
    dispatch_token.quality[Q_INCOMPLETE] = incomplete;
    dispatch_token.quality[Q_CLASS_OFF] = class_off;
  end

  // dispatch strobe and counter increments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      tracks_in <= 1'b0;
      marker_error_track <= 1'b0;
    end else begin
      dispatch_valid <= go;
      tracks_in <= accept && trk_in_data[47:42] != 6'd0;
      marker_error_track <= (consume && word_stale) || skip_start;
    end
  end

  // bits 63:62 of the input word and of the queue word carry nothing
  logic [3:0] unused_bits;

  assign unused_bits = {trk_in_data[63:62], ram_read_data[63:62]};

  a_skid_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && skid_valid));
  a_credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 3'(OUTPUT_CREDITS));
  a_queue_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_now && to_ram));

endmodule
