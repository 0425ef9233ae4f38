// Linearized track fit on N_LANES MAC lanes that follow the modulo schedule of fit_schedule_pkg.
// A track starts when its coordinates arrive and its constant words stream in from the same
// cycle. Operations in the first interval run at their slot; those in the second run at their
// slot too unless the next track has started, in which case they run in the matching slot of
// the next track's interval. The token and the parameters wait in a small FIFO for the chi-square.
module fit_engine
  import trf_pkg::*;
  import fit_schedule_pkg::*;
#(
  parameter int N_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // coordinates and token from the stub fetch
  input  logic         coord_valid,
  input  logic [191:0] coord,
  input  token_t       coord_token,

  // constant words
  input  logic         const_valid,
  input  logic [255:0] const_words,

  // fitted track
  output logic         result_valid,
  output fit_result_t  result
);

  localparam int INTERVAL  = interval(N_LANES);
  localparam int SPAN      = 2 * INTERVAL;
  localparam int BROADCAST = broadcast_regs(N_LANES);
  localparam int DEPTH     = fifo_depth(N_LANES);
  localparam int FINAL     = final_param(N_LANES);

  localparam logic [5:0] LAST_SLOT = 6'(INTERVAL - 1);
  localparam logic [5:0] CYCLES    = 6'(INTERVAL);
  localparam logic [5:0] IDLE_AGE  = 6'(SPAN);

  // schedule position
  logic [5:0] age_q;
  logic [5:0] gap_q;
  logic [5:0] age;
  logic [5:0] gap;
  logic [5:0] slot;
  logic       head;
  logic       tail;
  logic [5:0] next_age;
  logic [5:0] next_slot;
  logic       next_head;
  logic       next_tail;
  logic       next_start_tail;

  always_comb begin
    age = coord_valid ? 6'd0 : age_q;
    gap = coord_valid ? age_q : gap_q;
    head = age < CYCLES;
    slot = head ? age : age - CYCLES;
    tail = head ? (slot + CYCLES >= gap) : (age < IDLE_AGE);
    next_age = (age == IDLE_AGE) ? age : age + 6'd1;
    next_head = next_age < CYCLES;
    next_slot = next_head ? next_age : next_age - CYCLES;
    next_tail = next_head ? (next_slot + CYCLES >= gap) : (next_age < IDLE_AGE);
    next_start_tail = next_age <= CYCLES;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= IDLE_AGE;
      gap_q <= IDLE_AGE;
    end else begin
      age_q <= next_age;
      gap_q <= gap;
    end
  end

  // constant word count
  logic [2:0] word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (const_valid) begin
      word_index <= word_index + 3'd1;
    end
  end

  // Copy of the coordinates that outlives the next track's arrival. The stub
  // fetch holds coord and the token from one coord_valid to the next, so the
  // port itself serves as the current track's copy.
  logic [191:0] x_held;
  logic [5:0]   mask_held;
  logic         held_clk;
  logic         hold_now;

  assign hold_now = age == LAST_SLOT;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (hold_now),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    x_held    <= coord;
    mask_held <= coord_token.mask;
  end

  // tree and plane-sum control, by cycles after issue
  typedef struct packed {
    logic       valid;
    logic [1:0] param;
    logic       first;
    logic       last;
  } param_step_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } weight_step_t;

  param_step_t  param_issue;
  weight_step_t weight_issue;
  param_step_t  param_step [1:4];
  weight_step_t weight_step [1:5];
  logic [4:0]   param_entry;
  logic [3:0]   weight_entry;

  always_comb begin
    param_entry = param_slot(N_LANES, int'(slot[4:0]));
    weight_entry = weight_slot(N_LANES, int'(slot[4:0]));
    param_issue = '{valid: param_entry[4] && head, param: param_entry[3:2],
                    first: param_entry[1], last: param_entry[0]};
    weight_issue = '{valid: weight_entry[3] && (weight_entry[2] ? tail : head),
                     first: weight_entry[1], last: weight_entry[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        param_step[k] <= '0;
      end
      for (int k = 1; k <= 5; k++) begin
        weight_step[k] <= '0;
      end
    end else begin
      param_step[1]  <= param_issue;
      weight_step[1] <= weight_issue;
      for (int k = 2; k <= 4; k++) begin
        param_step[k] <= param_step[k - 1];
      end
      for (int k = 2; k <= 5; k++) begin
        weight_step[k] <= weight_step[k - 1];
      end
    end
  end

  // lanes
  logic [34*N_LANES-1:0]     products;
  logic [N_LANES-1:0]        product_param;
  logic [32*N_LANES-1:0]     squares;
  logic [N_LANES-1:0]        square_valid;
  logic [N_LANES-1:0]        square_plane;
  logic [64*BROADCAST-1:0]   broadcast;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    localparam int GROUP = (lane < (N_LANES % 4) * (N_LANES / 4 + 1))
                         ? lane / (N_LANES / 4 + 1)
                         : N_LANES % 4 + (lane - (N_LANES % 4) * (N_LANES / 4 + 1)) / (N_LANES / 4);

    if (lane_used(N_LANES, lane) != 0) begin : g_used
      logic [16*BROADCAST-1:0] lane_broadcast;

      for (genvar b = 0; b < BROADCAST; b++) begin : g_copy
        assign lane_broadcast[16 * b +: 16] = broadcast[64 * b + 16 * GROUP +: 16];
      end

      fit_lane #(
        .N_LANES(N_LANES),
        .LANE   (lane)
      ) u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .next_slot      (next_slot[4:0]),
        .next_head      (next_head),
        .next_tail      (next_tail),
        .next_start_tail(next_start_tail),
        .coord_valid    (coord_valid),
        .coord          (coord),
        .x_held         (x_held),
        .coord_mask     (coord_token.mask),
        .mask_held      (mask_held),
        .broadcast      (lane_broadcast),
        .word_valid     (const_valid),
        .word_index     (word_index),
        .word           (const_words[64 * GROUP +: 64]),
        .product        (products[34 * lane +: 34]),
        .product_param  (product_param[lane]),
        .square         (squares[32 * lane +: 32]),
        .square_valid   (square_valid[lane]),
        .square_plane   (square_plane[lane])
      );
    end else begin : g_idle
      assign products[34 * lane +: 34] = '0;
      assign product_param[lane]       = 1'b0;
      assign squares[32 * lane +: 32]  = '0;
      assign square_valid[lane]        = 1'b0;
      assign square_plane[lane]        = 1'b0;
    end
  end

  // parameter tree
  logic [15:0] parameter_value;
  logic [3:0]  offset_load;
  logic [63:0] offset_words;

  for (genvar j = 0; j < 4; j++) begin : g_offset
    localparam logic [7:0] WHERE = offset_word(N_LANES, j);

    assign offset_load[j] = const_valid && word_index == WHERE[4:2];
    assign offset_words[16 * j +: 16] = const_words[64 * WHERE[6:5] + 16 * WHERE[1:0] +: 16];
  end

  param_tree #(
    .N_LANES(N_LANES)
  ) u_param_tree (
    .clk            (clk),
    .test_enable    (test_enable),
    .products       (products),
    .product_param  (product_param),
    .group_valid    (param_step[2].valid),
    .root_valid     (param_step[3].valid),
    .root_first     (param_step[3].first),
    .root_param     (param_step[3].param),
    .broadcast_valid(param_step[4].valid && param_step[4].last),
    .broadcast_param(param_step[4].param),
    .offset_load    (offset_load),
    .offset_words   (offset_words),
    .parameter_value(parameter_value),
    .broadcast      (broadcast)
  );

  // plane sums
  logic [19:0] chi2_phi;
  logic [19:0] chi2_z;

  chi2_tree #(
    .N_LANES(N_LANES)
  ) u_chi2_tree (
    .clk         (clk),
    .test_enable (test_enable),
    .squares     (squares),
    .square_valid(square_valid),
    .square_plane(square_plane),
    .group_valid (weight_step[4].valid),
    .total_valid (weight_step[5].valid),
    .total_first (weight_step[5].first),
    .chi2_phi    (chi2_phi),
    .chi2_z      (chi2_z)
  );

  // token and parameter FIFO
  localparam int                     POINTER    = $clog2(DEPTH);
  localparam logic [POINTER-1:0]     LAST_ENTRY = POINTER'(DEPTH - 1);

  logic [POINTER-1:0]         write_q;
  logic [POINTER-1:0]         param_write_q;
  logic [POINTER-1:0]         read_q;
  token_t                     token_q  [DEPTH];
  logic [63:0]                params_q [DEPTH];
  logic                       param_done;
  logic                       finish;

  assign param_done = param_step[4].valid && param_step[4].last;
  assign finish = weight_step[5].valid && weight_step[5].last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q       <= '0;
      param_write_q <= '0;
      read_q        <= '0;
    end else begin
      if (coord_valid) begin
        write_q <= (write_q == LAST_ENTRY) ? '0 : write_q + 1'b1;
      end
      if (param_done && param_step[4].param == 2'(FINAL)) begin
        param_write_q <= (param_write_q == LAST_ENTRY) ? '0 : param_write_q + 1'b1;
      end
      if (finish) begin
        read_q <= (read_q == LAST_ENTRY) ? '0 : read_q + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic token_clk;

    clock_gate u_token_gate (
      .clk        (clk),
      .enable     (coord_valid && write_q == POINTER'(e)),
      .test_enable(test_enable),
      .gated_clk  (token_clk)
    );

    token_t token_value_q;

    always_ff @(posedge token_clk) begin
      token_value_q <= coord_token;
    end

    assign token_q[e] = token_value_q;

    for (genvar j = 0; j < 4; j++) begin : g_param
      logic param_clk;

      clock_gate u_param_gate (
        .clk        (clk),
        .enable     (param_done && param_write_q == POINTER'(e) && param_step[4].param == 2'(j)),
        .test_enable(test_enable),
        .gated_clk  (param_clk)
      );

      logic [15:0] value_q;

      always_ff @(posedge param_clk) begin
        value_q <= parameter_value;
      end

      // parameter 0 is the most significant field
      assign params_q[e][16 * (3 - j) +: 16] = value_q;
    end
  end

  // result; a token without a track carries zero parameters and chi-square
  logic   result_clk;
  token_t token_out;

  logic [63:0] params_out;

  always_comb begin
    token_out = token_q[0];
    params_out = params_q[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_q == POINTER'(e)) begin
        token_out = token_q[e];
        params_out = params_q[e];
      end
    end
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result.token    <= token_out;
    result.params   <= token_out.is_track ? params_out : '0;
    result.chi2_phi <= token_out.is_track ? chi2_phi : '0;
    result.chi2_z   <= token_out.is_track ? chi2_z : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= finish;
    end
  end

  // word 0 of a track's constants arrives with its coordinates
  always_ff @(posedge clk) begin
    if (rst_n && coord_valid) begin
      assert (const_valid && word_index == 3'd0);
    end
  end

endmodule
