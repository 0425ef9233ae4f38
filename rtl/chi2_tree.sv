// Plane sums of the squared weighted residuals. Each SRAM group adds its lanes' squares per
// plane next to the lanes; the centre adds the group sums (and the partial sum of the same
// track where its weightings span several cycles) and clamps the scaled chi-square.
module chi2_tree
  import fit_schedule_pkg::*;
#(
  parameter int N_LANES = 12
) (
  input  logic                  clk,
  input  logic                  test_enable,

  // lane squares, four cycles after issue
  input  logic [32*N_LANES-1:0] squares,
  input  logic [N_LANES-1:0]    square_valid,
  input  logic [N_LANES-1:0]    square_plane,
  input  logic                  group_valid,

  // centre, five cycles after issue
  input  logic                  total_valid,
  input  logic                  total_first,

  output logic [19:0]           chi2_phi,
  output logic [19:0]           chi2_z
);

  function automatic int group_first(input int group);
    int first;
    first = 0;
    for (int m = 0; m < group; m++) begin
      first = first + N_LANES / 4 + ((m < N_LANES % 4) ? 1 : 0);
    end
    return first;
  endfunction

  function automatic logic [19:0] clamp(input logic [22:0] scaled);
    return (scaled[22:20] != '0) ? 20'hfffff : scaled[19:0];
  endfunction

  // group sums per plane
  logic [32:0] phi_q [4];
  logic [32:0] z_q [4];

  for (genvar m = 0; m < 4; m++) begin : g_group
    localparam int FIRST = group_first(m);
    localparam int LAST  = group_first(m + 1);

    logic [32:0] phi_sum;
    logic [32:0] z_sum;
    logic        group_clk;

    always_comb begin
      logic counted;
      logic plane;
      phi_sum = '0;
      z_sum = '0;
      for (int lane = FIRST; lane < LAST; lane++) begin
        counted = lane_weight(N_LANES, lane) != 0;
        if (lane_square_mask(N_LANES, lane) != 0) begin
          counted = counted && square_valid[lane];
        end
        plane = (lane_plane_fixed(N_LANES, lane) != 0) ? lane_plane(N_LANES, lane) != 0 : square_plane[lane];
        if (counted && !plane) begin
          phi_sum = phi_sum + {1'b0, squares[32 * lane +: 32]};
        end
        if (counted && plane) begin
          z_sum = z_sum + {1'b0, squares[32 * lane +: 32]};
        end
      end
    end

    clock_gate u_group_gate (
      .clk        (clk),
      .enable     (group_valid),
      .test_enable(test_enable),
      .gated_clk  (group_clk)
    );

    logic [32:0] phi_value_q;
    logic [32:0] z_value_q;

    always_ff @(posedge group_clk) begin
      phi_value_q <= phi_sum;
      z_value_q   <= z_sum;
    end

    assign phi_q[m] = phi_value_q;
    assign z_q[m]   = z_value_q;
  end

  // centre
  logic [32:0] phi_total;
  logic [32:0] z_total;

  assign phi_total = phi_q[0] + phi_q[1] + phi_q[2] + phi_q[3];
  assign z_total   = z_q[0] + z_q[1] + z_q[2] + z_q[3];

  if (chi2_acc(N_LANES) != 0) begin : g_partial
    logic [32:0] phi_partial_q;
    logic [32:0] z_partial_q;
    logic [32:0] phi_sum;
    logic [32:0] z_sum;
    logic        partial_clk;

    assign phi_sum = total_first ? phi_total : phi_total + phi_partial_q;
    assign z_sum   = total_first ? z_total : z_total + z_partial_q;

    clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (total_valid),
      .test_enable(test_enable),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      phi_partial_q <= phi_sum;
      z_partial_q   <= z_sum;
    end

    assign chi2_phi = clamp(phi_sum[32:10]);
    assign chi2_z   = clamp(z_sum[32:10]);
  end else begin : g_single
    // a track's weightings share one cycle, so there is no partial sum to keep
    logic unused_control;
    logic [9:0] unused_fraction;

    assign unused_control = total_valid ^ total_first;
    assign unused_fraction = phi_total[9:0] ^ z_total[9:0];
    assign chi2_phi = clamp(phi_total[32:10]);
    assign chi2_z   = clamp(z_total[32:10]);
  end

endmodule
