// One MAC lane of the fit engine. Each cycle it runs the operation that its row of the
// schedule table gives for the slot: a parameter product, a prediction product accumulated
// into the lane's own sum, or the weighting of a residual, whose square goes to the plane sums.
// The table also says which constant word field or hold register feeds the coefficient.
module fit_lane
  import fit_schedule_pkg::*;
#(
  parameter int N_LANES = 12,
  parameter int LANE    = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // schedule position
  input  logic [4:0]                   next_slot,
  input  logic                         next_head,
  input  logic                         next_tail,
  input  logic                         next_start_tail,
  input  logic                         coord_valid,

  // coordinates, of the current track until the next one starts
  input  logic [191:0]                 coord,
  input  logic [191:0]                 x_held,
  input  logic [5:0]                   coord_mask,
  input  logic [5:0]                   mask_held,

  // parameters and constants
  input  logic [16*broadcast_regs(N_LANES)-1:0] broadcast,
  input  logic                         word_valid,
  input  logic [2:0]                   word_index,
  input  logic [63:0]                  word,

  // to the parameter tree
  output logic [33:0]                  product,
  output logic                         product_param,

  // to the plane sums
  output logic [31:0]                  square,
  output logic                         square_valid,
  output logic                         square_plane
);

  localparam lane_ops_t   OPS      = lane_ops(N_LANES, LANE);
  localparam hold_loads_t LOADS    = hold_loads(N_LANES, LANE);
  localparam int          HOLDS    = lane_holds(N_LANES, LANE);
  localparam int          ACCS     = lane_accs(N_LANES, LANE);
  localparam int          RREGS    = lane_rregs(N_LANES, LANE);
  localparam int          HOLD_REGS = (HOLDS > 0) ? HOLDS : 1;

  // operation of this cycle
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] data_source;
    logic [3:0] data_index;
    logic       coef_hold;
    logic [3:0] coef_index;
    logic [0:0] acc;
    logic       first;
    logic       last;
    logic [3:0] b_hold;
    logic [0:0] rreg;
    logic       residual_hold;
    logic       plane;
    logic [3:0] coordinate;
  } control_t;

  localparam int CONTROL_BITS = $bits(control_t);

  typedef logic [CONTROL_BITS-1:0] control_bits_t;

  function automatic control_t control(input lane_op_t entry, input logic head, input logic tail);
    control_t value;
    value = '{kind: (entry.tail ? tail : head) ? entry.kind : KIND_NONE, data_source: entry.data_source,
              data_index: entry.data_index, coef_hold: entry.coef_hold, coef_index: entry.coef_index,
              acc: entry.acc, first: entry.first, last: entry.last, b_hold: entry.b_hold,
              rreg: entry.rreg, residual_hold: entry.residual_hold, plane: entry.plane,
              coordinate: entry.coordinate};
    return value;
  endfunction

  // Fields that an operation reads: the operands for any operation, the sum
  // fields for a prediction, the residual fields for its last step and the
  // plane for a weighting. An index into a single register is not read.
  function automatic control_t read_fields(input logic [1:0] kind, input logic [1:0] source,
                                           input logic first, input logic last);
    control_t mask;
    mask = '0;
    mask.kind = '1;
    if (kind != KIND_NONE) begin
      mask.data_source = '1;
      mask.coef_hold = 1'b1;
      mask.coef_index = '1;
      if (source == DATA_COORD || source == DATA_X) begin
        mask.data_index = '1;
      end
      if (source == DATA_P && broadcast_regs(N_LANES) > 1) begin
        mask.data_index = '1;
      end
      if (source == DATA_R && RREGS > 1) begin
        mask.data_index = '1;
      end
    end
    if (kind == KIND_PRED) begin
      mask.acc = '1;
      mask.first = 1'b1;
      mask.last = 1'b1;
      if (first) begin
        mask.b_hold = '1;
      end
      if (last) begin
        mask.rreg = '1;
        mask.residual_hold = 1'b1;
        mask.coordinate = '1;
      end
    end
    if (kind == KIND_WEIGHT) begin
      mask.plane = 1'b1;
    end
    return mask;
  endfunction

  // value of each bit in the first slot that reads it
  function automatic control_t fixed_value();
    control_t value;
    control_t seen;
    control_t mask;
    value = '0;
    seen = '0;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      mask = read_fields(OPS[slot].kind, OPS[slot].data_source, OPS[slot].first, OPS[slot].last);
      value = value | (control(OPS[slot], 1'b1, 1'b1) & mask & ~seen);
      seen = seen | mask;
    end
    return value;
  endfunction

  // bits that differ between slots that read them
  function automatic control_t varying_bits();
    control_t value;
    control_t mask;
    control_t varying;
    value = fixed_value();
    varying = '0;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      mask = read_fields(OPS[slot].kind, OPS[slot].data_source, OPS[slot].first, OPS[slot].last);
      varying = varying | (mask & (control(OPS[slot], 1'b1, 1'b1) ^ value));
    end
    return varying;
  endfunction

  // Only the bits that vary are registered. The others are fixed by the
  // lane's row of the table, and a register would hold a constant.
  localparam control_t FIXED   = fixed_value();
  localparam control_t VARYING = varying_bits();

  // the bits of a control word under a mask, packed from bit 0
  function automatic control_bits_t gather(input control_t value, input control_t mask);
    control_bits_t bits;
    int            count;
    bits = '0;
    count = 0;
    for (int b = 0; b < CONTROL_BITS; b++) begin
      if (mask[b]) begin
        bits[count] = value[b];
        count++;
      end
    end
    return bits;
  endfunction

  // a control word from its packed bits, with the fixed value elsewhere
  function automatic control_t scatter(input control_bits_t bits, input control_t mask);
    control_t value;
    int       count;
    value = FIXED;
    count = 0;
    for (int b = 0; b < CONTROL_BITS; b++) begin
      if (mask[b]) begin
        value[b] = bits[count];
        count++;
      end
    end
    return value;
  endfunction

  localparam int CONTINUE_BITS = $countones(VARYING);

  lane_op_t                 next_entry;
  logic [CONTINUE_BITS-1:0] continue_q;
  logic                     start_tail_q;
  control_t                 continue_op;
  control_t                 start_op;
  control_t                 op;

  assign next_entry = OPS[next_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continue_q   <= '0;
      start_tail_q <= 1'b0;
    end else begin
      continue_q   <= CONTINUE_BITS'(gather(control(next_entry, next_head, next_tail), VARYING));
      start_tail_q <= next_start_tail;
    end
  end

  // A new track starts with slot 0 of the row, which needs a register only
  // for an operation of the second interval.
  assign start_op = (control(OPS[0], 1'b1, start_tail_q) & VARYING) | (FIXED & ~VARYING);
  assign continue_op = scatter(CONTROL_BITS'(continue_q), VARYING);
  assign op = coord_valid ? start_op : continue_op;

  // constant hold registers
  logic [15:0] hold [HOLD_REGS];

  for (genvar h = 0; h < HOLDS; h++) begin : g_hold
    logic [2:0] load;
    logic [1:0] field;
    logic       hold_clk;

    assign load = LOADS[h][word_index];
    assign field = 2'(load - 3'd1);

    clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (word_valid && load != 3'd0),
      .test_enable(test_enable),
      .gated_clk  (hold_clk)
    );

    logic [15:0] value_q;

    always_ff @(posedge hold_clk) begin
      value_q <= word[16 * field +: 16];
    end

    assign hold[h] = value_q;
  end

  if (HOLDS == 0) begin : g_no_hold
    assign hold[0] = '0;
  end

  // residual registers
  logic [16:0] residual [RREGS];

  // coordinate buses padded to 16 fields, so every table index stays inside
  logic [255:0] coord_fields;
  logic [255:0] held_fields;

  assign coord_fields = {64'd0, coord};
  assign held_fields = {64'd0, x_held};

  // operands
  logic [15:0] coef;
  logic [16:0] data;
  logic [15:0] operand;

  always_comb begin
    operand = '0;
    data = '0;
    case (op.data_source)
      DATA_COORD, DATA_X: operand = coord_fields[16 * op.data_index +: 16];
      DATA_P:             operand = broadcast[16 * (int'(op.data_index) % broadcast_regs(N_LANES)) +: 16];
      default:            operand = '0;
    endcase
    if (op.data_source == DATA_R) begin
      data = residual[int'(op.data_index) % RREGS];
    end else begin
      data = {operand[15], operand};
    end
    if (op.coef_hold) begin
      coef = hold[int'(op.coef_index) % HOLD_REGS];
    end else begin
      coef = word[16 * op.coef_index[1:0] +: 16];
    end
  end

  // Multiply, first stage. A residual lies within +-65535, so even a
  // weighting with its rounding fits 32 bits, and the carry-save halves and
  // the product register stop there.
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;

  fit_multiplier #(
    .DATA_WIDTH   (17),
    .PRODUCT_WIDTH(32)
  ) u_multiplier (
    .clk  (clk),
    .coef (coef),
    .data (data),
    .round(op.kind == KIND_WEIGHT),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  // Pipeline of the operation fields. Stage 3 drops the fields of the sum's
  // start, and each stage registers only the bits that vary.
  localparam control_t STAGE_FIELDS = '{kind: '1, data_source: '0, data_index: '0, coef_hold: 1'b0,
                                        coef_index: '0, acc: '1, first: 1'b1, last: 1'b1, b_hold: '1,
                                        rreg: '1, residual_hold: 1'b1, plane: 1'b1, coordinate: '1};
  localparam control_t LATE_FIELDS  = '{kind: '1, data_source: '0, data_index: '0, coef_hold: 1'b0,
                                        coef_index: '0, acc: '1, first: 1'b0, last: 1'b1, b_hold: '0,
                                        rreg: '1, residual_hold: 1'b1, plane: 1'b1, coordinate: '1};
  localparam control_t STAGE_MASK   = STAGE_FIELDS & VARYING;
  localparam control_t LATE_MASK    = LATE_FIELDS & VARYING;
  localparam int       STAGE_BITS   = $countones(STAGE_MASK);
  localparam int       LATE_BITS    = $countones(LATE_MASK);

  logic [STAGE_BITS-1:0] stage1_q;
  logic [STAGE_BITS-1:0] stage2_q;
  logic [LATE_BITS-1:0]  stage3_q;
  logic [1:0]            stage4_kind_q;
  logic                  stage4_plane_q;

  // a stage reads only some of its fields
  // verilator lint_off UNUSEDSIGNAL
  control_t              stage1;
  control_t              stage2;
  control_t              stage3;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q       <= '0;
      stage2_q       <= '0;
      stage3_q       <= '0;
      stage4_kind_q  <= KIND_NONE;
      stage4_plane_q <= 1'b0;
    end else begin
      stage1_q       <= STAGE_BITS'(gather(op, STAGE_MASK));
      stage2_q       <= stage1_q;
      stage3_q       <= LATE_BITS'(gather(stage2, LATE_MASK));
      stage4_kind_q  <= stage3.kind;
      stage4_plane_q <= stage3.plane;
    end
  end

  assign stage1 = scatter(CONTROL_BITS'(stage1_q), STAGE_MASK);
  assign stage2 = scatter(CONTROL_BITS'(stage2_q), STAGE_MASK);
  assign stage3 = scatter(CONTROL_BITS'(stage3_q), LATE_MASK);

  // multiply, second stage
  logic [31:0] product_next;
  logic [31:0] product_q;
  logic [25:0] scaled;
  logic [15:0] weighted;

  assign product_next = partial_sum + partial_carry;
  assign scaled = {{2{product_next[31]}}, product_next[31:8]};

  always_comb begin
    if (scaled[25:15] == '0 || scaled[25:15] == '1) begin
      weighted = scaled[15:0];
    end else begin
      weighted = scaled[25] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product_next;
  end

  assign product = {{2{product_q[31]}}, product_q};

  assign product_param = stage2.kind == KIND_PARAM;

  // weighted residual, held for the squarer
  logic        weighted_clk;
  logic [15:0] weighted_q;

  clock_gate u_weighted_gate (
    .clk        (clk),
    .enable     (stage1.kind == KIND_WEIGHT),
    .test_enable(test_enable),
    .gated_clk  (weighted_clk)
  );

  always_ff @(posedge weighted_clk) begin
    weighted_q <= weighted;
  end

  // prediction sums
  logic [35:0] acc [ACCS];

  for (genvar a = 0; a < ACCS; a++) begin : g_acc
    logic        acc_clk;
    logic [35:0] start_value;
    logic [15:0] offset;

    assign offset = hold[int'(stage2.b_hold) % HOLD_REGS];
    assign start_value = {{8{offset[15]}}, offset, 1'b1, 11'd0};

    clock_gate u_acc_gate (
      .clk        (clk),
      .enable     (stage2.kind == KIND_PRED && stage2.acc == a),
      .test_enable(test_enable),
      .gated_clk  (acc_clk)
    );

    logic [35:0] sum_q;

    always_ff @(posedge acc_clk) begin
      sum_q <= (stage2.first ? start_value : sum_q) + {{2{product[33]}}, product};
    end

    assign acc[a] = sum_q;
  end

  // residual of the finished prediction
  logic [23:0] prediction_sum;
  logic [15:0] prediction;
  logic [15:0] x_value;
  logic        present;
  logic [16:0] residual_next;
  logic [7:0]  layers_current;
  logic [7:0]  layers_held;

  assign layers_current = {2'b00, coord_mask};
  assign layers_held = {2'b00, mask_held};

  assign prediction_sum = acc[int'(stage3.acc) % ACCS][35:12];

  always_comb begin
    if (prediction_sum[23:15] == '0 || prediction_sum[23:15] == '1) begin
      prediction = prediction_sum[15:0];
    end else begin
      prediction = prediction_sum[23] ? 16'h8000 : 16'h7fff;
    end
    if (stage3.residual_hold) begin
      x_value = held_fields[16 * stage3.coordinate +: 16];
      present = layers_held[stage3.coordinate[3:1]];
    end else begin
      x_value = coord_fields[16 * stage3.coordinate +: 16];
      present = layers_current[stage3.coordinate[3:1]];
    end
    residual_next = present ? {x_value[15], x_value} - {prediction[15], prediction} : '0;
  end

  for (genvar r = 0; r < RREGS; r++) begin : g_residual
    logic residual_clk;

    clock_gate u_residual_gate (
      .clk        (clk),
      .enable     (stage3.kind == KIND_PRED && stage3.last && stage3.rreg == r),
      .test_enable(test_enable),
      .gated_clk  (residual_clk)
    );

    logic [16:0] value_q;

    always_ff @(posedge residual_clk) begin
      value_q <= residual_next;
    end

    assign residual[r] = value_q;
  end

  // Square of the weighted residual. It is at most 2^30, so bit 31 is never
  // set and is not kept.
  logic [30:0] square_sum;
  logic [30:0] square_carry;
  logic [30:0] square_next;
  logic [30:0] square_q;
  logic        square_clk;

  fit_multiplier #(
    .DATA_WIDTH   (16),
    .PRODUCT_WIDTH(31)
  ) u_squarer (
    .clk  (clk),
    .coef (weighted_q),
    .data (weighted_q),
    .round(1'b0),
    .sum  (square_sum),
    .carry(square_carry)
  );

  assign square_next = square_sum + square_carry;

  clock_gate u_square_gate (
    .clk        (clk),
    .enable     (stage3.kind == KIND_WEIGHT),
    .test_enable(test_enable),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_q <= square_next;
  end

  assign square = {1'b0, square_q};

  assign square_valid = stage4_kind_q == KIND_WEIGHT;
  assign square_plane = stage4_plane_q;

endmodule
