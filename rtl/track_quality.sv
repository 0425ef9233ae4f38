// Chi-square cuts, bins and quality bits, and the output word of each track
module track_quality
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         result_valid,
  input  fit_result_t  result,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t      cfg,
  // verilator lint_on UNUSEDSIGNAL

  output logic         graded_valid,
  output logic [95:0]  graded_word,
  output logic [20:0]  graded_chi2,
  output token_t       graded_token
);

  // bit length of the shifted chi-square, clamped at 15
  function automatic logic [3:0] chi2_bin(input logic [19:0] chi2, input logic [2:0] shift);
    logic [19:0] scaled;
    logic [3:0]  bin;
    scaled = chi2 >> shift;
    bin = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (scaled[i]) begin
        bin = 4'(i + 1);
      end
    end
    if (scaled[19:15] != '0) begin
      bin = 4'd15;
    end
    return bin;
  endfunction

  logic        chi2_cut;
  logic [4:0]  quality;
  logic [95:0] word;

  assign chi2_cut = (result.chi2_phi > cfg.chi2_cut_phi) | (result.chi2_z > cfg.chi2_cut_z);

  // The word has the track layout for every token. Of a token without a
  // track the duplicate window reads only the tag and INCOMPLETE, which are
  // the same in both layouts, and builds the end-of-event word itself.
  always_comb begin
    quality = result.token.quality;
    quality[Q_CHI2_CUT] = chi2_cut;
    word[95:32] = result.params;
    word[31:28] = chi2_bin(result.chi2_phi, cfg.bin_shift_phi);
    word[27:24] = chi2_bin(result.chi2_z, cfg.bin_shift_z);
    word[23:18] = result.token.mask;
    word[17:13] = result.token.track_class;
    word[12:8] = quality;
    word[7:0] = result.token.tag;
  end

  // output register
  logic graded_clk;

  clock_gate u_graded_gate (
    .clk        (clk),
    .enable     (result_valid),
    .test_enable(test_enable),
    .gated_clk  (graded_clk)
  );

  always_ff @(posedge graded_clk) begin
    graded_word <= word;
    graded_chi2 <= {1'b0, result.chi2_phi} + {1'b0, result.chi2_z};
    graded_token <= result.token;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      graded_valid <= 1'b0;
    end else begin
      graded_valid <= result_valid;
    end
  end

endmodule
