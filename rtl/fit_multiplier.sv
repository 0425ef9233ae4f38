// Signed 16 x DATA_WIDTH multiply, first stage: radix-4 Booth rows reduced to carry-save form.
// The caller adds sum and carry in the second stage. Both are modulo 2^PRODUCT_WIDTH.
module fit_multiplier #(
  parameter int DATA_WIDTH    = 17,
  parameter int PRODUCT_WIDTH = 16 + DATA_WIDTH + 1
) (
  input  logic                     clk,
  input  logic [15:0]              coef,
  input  logic [DATA_WIDTH-1:0]    data,
  input  logic                     round,
  output logic [PRODUCT_WIDTH-1:0] sum,
  output logic [PRODUCT_WIDTH-1:0] carry
);

  localparam int ROWS = 9;

  typedef logic [PRODUCT_WIDTH-1:0] row_t;

  // sign extension of every row folded into one constant
  function automatic row_t sign_constant();
    row_t constant;
    constant = '0;
    for (int k = 0; k < 8; k++) begin
      constant = constant - (row_t'(1) << (DATA_WIDTH + 1 + 2 * k));
    end
    return constant;
  endfunction

  localparam row_t SIGN_CONSTANT = sign_constant();

  function automatic void compress(input row_t a, input row_t b, input row_t c, output row_t s, output row_t k);
    s = a ^ b ^ c;
    k = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Booth rows
  row_t rows [ROWS];

  always_comb begin
    logic [DATA_WIDTH:0] single;
    logic [DATA_WIDTH:0] double;
    logic [DATA_WIDTH:0] magnitude;
    logic [DATA_WIDTH:0] signed_row;
    logic                previous;
    logic                negative;
    logic                one;
    logic                two;
    row_t                corrections;

    single = {data[DATA_WIDTH-1], data};
    double = {data, 1'b0};
    corrections = SIGN_CONSTANT;
    corrections[7] = corrections[7] | round;
    for (int k = 0; k < 8; k++) begin
      previous = (k == 0) ? 1'b0 : coef[2 * k - 1];
      negative = coef[2 * k + 1];
      one = coef[2 * k] ^ previous;
      two = (coef[2 * k + 1] & ~coef[2 * k] & ~previous) | (~coef[2 * k + 1] & coef[2 * k] & previous);
      magnitude = one ? single : (two ? double : '0);
      signed_row = magnitude ^ {(DATA_WIDTH + 1){negative}};
      rows[k] = row_t'({~signed_row[DATA_WIDTH], signed_row}) << (2 * k);
      corrections[2 * k] = negative;
    end
    rows[8] = corrections;
  end

  // carry-save tree, 9 rows to 2
  row_t level1 [6];
  row_t level2 [4];
  row_t level3 [3];
  row_t sum_next;
  row_t carry_next;

  always_comb begin
    compress(rows[0], rows[1], rows[2], level1[0], level1[1]);
    compress(rows[3], rows[4], rows[5], level1[2], level1[3]);
    compress(rows[6], rows[7], rows[8], level1[4], level1[5]);
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    level3[2] = level2[3];
    compress(level3[0], level3[1], level3[2], sum_next, carry_next);
  end

  always_ff @(posedge clk) begin
    sum   <= sum_next;
    carry <= carry_next;
  end

endmodule
