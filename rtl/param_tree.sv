// Parameter tree of the fit engine. Each SRAM group first sums its lanes' products next to
// the lanes, the root at the centre adds the group sums and the offset a[j] (or the partial sum
// of the same parameter), and the rounded, saturated parameter is broadcast to register copies
// beside every group. a[j] is held from its constant word until the tree needs it.
module param_tree
  import fit_schedule_pkg::*;
#(
  parameter int N_LANES = 12
) (
  input  logic                      clk,
  input  logic                      test_enable,

  // lane products, two cycles after issue
  input  logic [34*N_LANES-1:0]     products,
  input  logic [N_LANES-1:0]        product_param,
  input  logic                      group_valid,

  // root, three cycles after issue
  input  logic                      root_valid,
  input  logic                      root_first,
  input  logic [1:0]                root_param,

  // broadcast, four cycles after issue
  input  logic                      broadcast_valid,
  input  logic [1:0]                broadcast_param,

  // offsets a[j] as they pass in the constant words
  input  logic [3:0]                offset_load,
  input  logic [63:0]               offset_words,

  output logic [15:0]               parameter_value,
  output logic [64*broadcast_regs(N_LANES)-1:0] broadcast
);

  localparam int BROADCAST = broadcast_regs(N_LANES);

  function automatic int group_first(input int group);
    int first;
    first = 0;
    for (int m = 0; m < group; m++) begin
      first = first + N_LANES / 4 + ((m < N_LANES % 4) ? 1 : 0);
    end
    return first;
  endfunction

  // group sums
  logic [35:0] group_sum_q [4];

  for (genvar m = 0; m < 4; m++) begin : g_group
    localparam int FIRST = group_first(m);
    localparam int LAST  = group_first(m + 1);

    logic [35:0] sum;
    logic        group_clk;

    always_comb begin
      logic [33:0] term;
      sum = '0;
      for (int lane = FIRST; lane < LAST; lane++) begin
        term = products[34 * lane +: 34];
        if (lane_param_mask(N_LANES, lane) != 0 && !product_param[lane]) begin
          term = '0;
        end
        if (lane_used(N_LANES, lane) != 0) begin
          sum = sum + {{2{term[33]}}, term};
        end
      end
    end

    clock_gate u_group_gate (
      .clk        (clk),
      .enable     (group_valid),
      .test_enable(test_enable),
      .gated_clk  (group_clk)
    );

    logic [35:0] value_q;

    always_ff @(posedge group_clk) begin
      value_q <= sum;
    end

    assign group_sum_q[m] = value_q;
  end

  // offsets a[j]
  logic [15:0] offset_q [4];

  for (genvar j = 0; j < 4; j++) begin : g_offset
    logic        offset_clk;
    logic [15:0] value_q;

    clock_gate u_offset_gate (
      .clk        (clk),
      .enable     (offset_load[j]),
      .test_enable(test_enable),
      .gated_clk  (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      value_q <= offset_words[16 * j +: 16];
    end

    assign offset_q[j] = value_q;
  end

  // root
  logic [35:0] root_sum_q;
  logic [35:0] start_value;
  logic [35:0] root_next;
  logic        root_clk;
  logic [15:0] offset;

  assign offset = offset_q[root_param];
  assign start_value = {{8{offset[15]}}, offset, 1'b1, 11'd0};

  always_comb begin
    root_next = group_sum_q[0] + group_sum_q[1] + group_sum_q[2] + group_sum_q[3];
    if (param_acc(N_LANES) != 0 && !root_first) begin
      root_next = root_next + root_sum_q;
    end else begin
      root_next = root_next + start_value;
    end
  end

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_valid),
    .test_enable(test_enable),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_sum_q <= root_next;
  end

  // rounding was added with the offset, so the parameter is bits 35:12 saturated
  always_comb begin
    if (root_sum_q[35:27] == '0 || root_sum_q[35:27] == '1) begin
      parameter_value = root_sum_q[27:12];
    end else begin
      parameter_value = root_sum_q[35] ? 16'h8000 : 16'h7fff;
    end
  end

  // broadcast copies, one set per group
  for (genvar m = 0; m < 4; m++) begin : g_broadcast
    for (genvar b = 0; b < BROADCAST; b++) begin : g_register
      logic broadcast_clk;

      clock_gate u_broadcast_gate (
        .clk        (clk),
        .enable     (broadcast_valid && (int'(broadcast_param) % BROADCAST) == b),
        .test_enable(test_enable),
        .gated_clk  (broadcast_clk)
      );

      logic [15:0] value_q;

      always_ff @(posedge broadcast_clk) begin
        value_q <= parameter_value;
      end

      assign broadcast[64 * b + 16 * m +: 16] = value_q;
    end
  end

endmodule
