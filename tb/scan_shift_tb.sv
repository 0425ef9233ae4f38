`timescale 1ns/1ps

// Shift through every scan chain of a trf_slice netlist, both clocks at 100 MHz
module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int  LEAD      = 24;
  localparam int  TAIL      = 64;

  // chain table from the netlist: length and inversion count per chain
  string       table_file = "build/checks/scan/chains.hex";
  logic [31:0] table_words [0:2*CHAINS-1];
  int          length [CHAINS];
  bit          inverts [CHAINS];
  int          cycles = 0;

  // Each chain gets a single 1 at its own position in the lead-in, then 0011
  // repeated at its own phase, so that a chain shorted into another one or
  // shifted by any number of flops shows a difference.
  function automatic logic pattern(int chain, int step);
    if (step < LEAD) return step == chain;
    return ((step + chain) % 4) >= 2;
  endfunction

  // tester clocks in phase
  logic clk = 1'b0;
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        trk_in_ready;
  logic        trk_out_valid;
  logic [95:0] trk_out_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // Resets are held released: with scan_mode at 1 they act on the registers'
  // own reset logic, which scan_en bypasses during shift.
  trf_slice dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .clk_fab      (clk),
    .rst_fab_n    (1'b1),
    .stub_a_valid (1'b0),
    .stub_a_data  (40'h0),
    .stub_b_valid (1'b0),
    .stub_b_data  (40'h0),
    .trk_in_valid (1'b0),
    .trk_in_data  (64'h0),
    .trk_in_ready (trk_in_ready),
    .trk_out_valid(trk_out_valid),
    .trk_out_data (trk_out_data),
    .trk_out_ready(1'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (16'h0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'h0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int first_error [CHAINS];
  int errors [CHAINS];
  int failed_chains = 0;

  task automatic drive(int step);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, step);
  endtask

  // scan_out after a given number of shift edges
  task automatic sample(int edges);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges < length[chain]) continue;
      expected = pattern(chain, edges - length[chain]) ^ inverts[chain];
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0) first_error[chain] = edges;
        errors[chain]++;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("chains=%s", table_file));
    foreach (table_words[index]) table_words[index] = 32'hFFFF_FFFF;
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_words[2 * chain] === 32'hFFFF_FFFF || table_words[2 * chain] == 0)
        $fatal(1, "%s has no length for chain %0d", table_file, chain);
      length[chain] = int'(table_words[2 * chain]);
      inverts[chain] = table_words[2 * chain + 1][0];
      if (length[chain] + LEAD + TAIL > cycles) cycles = length[chain] + LEAD + TAIL;
      errors[chain] = 0;
    end

    // drive at the falling edge, sample before it
    drive(0);
    for (int edges = 1; edges <= cycles; edges++) begin
      @(posedge clk);
      #(PERIOD_NS / 2.0);
      sample(edges);
      drive(edges);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d: %4d flops, %s, pattern seen after exactly %0d shifts",
                 chain, length[chain], inverts[chain] ? "inverting" : "not inverting", length[chain]);
      end else begin
        failed_chains++;
        $error("chain %0d (%0d flops): %0d of %0d samples wrong, first after %0d shifts",
               chain, length[chain], errors[chain], cycles - length[chain] + 1, first_error[chain]);
      end
    end
    if (failed_chains == 0) $display("SCAN PASS: %0d chains shifted over %0d cycles", CHAINS, cycles);
    else $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
