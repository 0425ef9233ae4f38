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

  // coordinates
  input  logic [191:0]                 coord,
  input  logic [191:0]                 x_current,
  input  logic [191:0]                 x_held,
  input  logic [5:0]                   mask_current,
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

  function automatic control_t control(input lane_op_t entry, input logic head, input logic tail);
    control_t value;
    value = '{kind: (entry.tail ? tail : head) ? entry.kind : KIND_NONE, data_source: entry.data_source,
              data_index: entry.data_index, coef_hold: entry.coef_hold, coef_index: entry.coef_index,
              acc: entry.acc, first: entry.first, last: entry.last, b_hold: entry.b_hold,
              rreg: entry.rreg, residual_hold: entry.residual_hold, plane: entry.plane,
              coordinate: entry.coordinate};
    return value;
  endfunction

  lane_op_t next_entry;
  lane_op_t start_entry;
  control_t continue_q;
  control_t start_q;
  control_t op;

  assign next_entry = OPS[next_slot];
  assign start_entry = OPS[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continue_q <= '0;
      start_q    <= '0;
    end else begin
      continue_q <= control(next_entry, next_head, next_tail);
      start_q    <= control(start_entry, 1'b1, next_start_tail);
    end
  end

  assign op = coord_valid ? start_q : continue_q;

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
  logic [255:0] current_fields;
  logic [255:0] held_fields;

  assign coord_fields = {64'd0, coord};
  assign current_fields = {64'd0, x_current};
  assign held_fields = {64'd0, x_held};

  // operands
  logic [15:0] coef;
  logic [16:0] data;
  logic [15:0] operand;

  always_comb begin
    operand = '0;
    data = '0;
    case (op.data_source)
      DATA_COORD: operand = coord_fields[16 * op.data_index +: 16];
      DATA_X:     operand = current_fields[16 * op.data_index +: 16];
      DATA_P:     operand = broadcast[16 * (int'(op.data_index) % broadcast_regs(N_LANES)) +: 16];
      default:    operand = '0;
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

  // multiply, first stage
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;

  fit_multiplier #(
    .DATA_WIDTH(17)
  ) u_multiplier (
    .clk  (clk),
    .coef (coef),
    .data (data),
    .round(op.kind == KIND_WEIGHT),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  // pipeline of the operation fields
  typedef struct packed {
    logic [1:0] kind;
    logic [0:0] acc;
    logic       first;
    logic       last;
    logic [3:0] b_hold;
    logic [0:0] rreg;
    logic       residual_hold;
    logic       plane;
    logic [3:0] coordinate;
  } stage_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [0:0] acc;
    logic       last;
    logic [0:0] rreg;
    logic       residual_hold;
    logic       plane;
    logic [3:0] coordinate;
  } late_stage_t;

  stage_t      stage1_q;
  stage_t      stage2_q;
  late_stage_t stage3_q;
  logic [1:0]  stage4_kind_q;
  logic        stage4_plane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q       <= '0;
      stage2_q       <= '0;
      stage3_q       <= '0;
      stage4_kind_q  <= KIND_NONE;
      stage4_plane_q <= 1'b0;
    end else begin
      stage1_q <= '{kind: op.kind, acc: op.acc, first: op.first, last: op.last, b_hold: op.b_hold,
                    rreg: op.rreg, residual_hold: op.residual_hold, plane: op.plane,
                    coordinate: op.coordinate};
      stage2_q <= stage1_q;
      stage3_q <= '{kind: stage2_q.kind, acc: stage2_q.acc, last: stage2_q.last, rreg: stage2_q.rreg,
                    residual_hold: stage2_q.residual_hold, plane: stage2_q.plane,
                    coordinate: stage2_q.coordinate};
      stage4_kind_q  <= stage3_q.kind;
      stage4_plane_q <= stage3_q.plane;
    end
  end

  // multiply, second stage
  logic [33:0] product_next;
  logic [25:0] scaled;
  logic [15:0] weighted;

  assign product_next = partial_sum + partial_carry;
  assign scaled = product_next[33:8];

  always_comb begin
    if (scaled[25:15] == '0 || scaled[25:15] == '1) begin
      weighted = scaled[15:0];
    end else begin
      weighted = scaled[25] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  assign product_param = stage2_q.kind == KIND_PARAM;

  // weighted residual, held for the squarer
  logic        weighted_clk;
  logic [15:0] weighted_q;

  clock_gate u_weighted_gate (
    .clk        (clk),
    .enable     (stage1_q.kind == KIND_WEIGHT),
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

    assign offset = hold[int'(stage2_q.b_hold) % HOLD_REGS];
    assign start_value = {{8{offset[15]}}, offset, 1'b1, 11'd0};

    clock_gate u_acc_gate (
      .clk        (clk),
      .enable     (stage2_q.kind == KIND_PRED && stage2_q.acc == a),
      .test_enable(test_enable),
      .gated_clk  (acc_clk)
    );

    logic [35:0] sum_q;

    always_ff @(posedge acc_clk) begin
      sum_q <= (stage2_q.first ? start_value : sum_q) + {{2{product[33]}}, product};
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

  assign layers_current = {2'b00, mask_current};
  assign layers_held = {2'b00, mask_held};

  assign prediction_sum = acc[int'(stage3_q.acc) % ACCS][35:12];

  always_comb begin
    if (prediction_sum[23:15] == '0 || prediction_sum[23:15] == '1) begin
      prediction = prediction_sum[15:0];
    end else begin
      prediction = prediction_sum[23] ? 16'h8000 : 16'h7fff;
    end
    if (stage3_q.residual_hold) begin
      x_value = held_fields[16 * stage3_q.coordinate +: 16];
      present = layers_held[stage3_q.coordinate[3:1]];
    end else begin
      x_value = current_fields[16 * stage3_q.coordinate +: 16];
      present = layers_current[stage3_q.coordinate[3:1]];
    end
    residual_next = present ? {x_value[15], x_value} - {prediction[15], prediction} : '0;
  end

  for (genvar r = 0; r < RREGS; r++) begin : g_residual
    logic residual_clk;

    clock_gate u_residual_gate (
      .clk        (clk),
      .enable     (stage3_q.kind == KIND_PRED && stage3_q.last && stage3_q.rreg == r),
      .test_enable(test_enable),
      .gated_clk  (residual_clk)
    );

    logic [16:0] value_q;

    always_ff @(posedge residual_clk) begin
      value_q <= residual_next;
    end

    assign residual[r] = value_q;
  end

  // square of the weighted residual
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square_next;
  logic        square_clk;

  fit_multiplier #(
    .DATA_WIDTH   (16),
    .PRODUCT_WIDTH(32)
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
    .enable     (stage3_q.kind == KIND_WEIGHT),
    .test_enable(test_enable),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square <= square_next;
  end

  assign square_valid = stage4_kind_q == KIND_WEIGHT;
  assign square_plane = stage4_plane_q;

endmodule
