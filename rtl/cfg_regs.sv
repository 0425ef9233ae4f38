// Register file and event counters in the core domain. An access from the
// crossing is decoded as its request arrives and carried out and answered in
// the next cycle, except a constant access, which is answered when the
// constant store reports it done. A write of CONST_WDATA_HI stores the staged
// 64-bit word and then steps CONST_ADDR, and a read of CONST_RDATA_LO fetches
// a whole word.
module cfg_regs
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // register access from the bus crossing
  input  logic         request,
  input  logic         request_write,
  // byte offset unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  request_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  request_write_data,
  output logic         response,
  output logic [31:0]  response_read_data,

  // constant SRAM port
  output logic         const_request,
  output logic         const_write,
  output logic [9:0]   const_address,
  output logic [63:0]  const_write_data,
  input  logic         const_done,
  input  logic [63:0]  const_read_data,

  output config_t      cfg,
  input  counts_t      counts
);

  // word index of each register, byte offset divided by four
  localparam logic [5:0] DUP_THRESHOLD_INDEX  = 6'h04;
  localparam logic [5:0] CHI2_CUT_PHI_INDEX   = 6'h05;
  localparam logic [5:0] CHI2_CUT_Z_INDEX     = 6'h06;
  localparam logic [5:0] BIN_SHIFT_INDEX      = 6'h07;
  localparam logic [5:0] CLASS_ENABLE_INDEX   = 6'h08;
  localparam logic [5:0] ORIGIN_INDEX         = 6'h10;
  localparam logic [5:0] CONST_ADDR_INDEX     = 6'h20;
  localparam logic [5:0] CONST_WDATA_LO_INDEX = 6'h21;
  localparam logic [5:0] CONST_WDATA_HI_INDEX = 6'h22;
  localparam logic [5:0] CONST_RDATA_LO_INDEX = 6'h23;
  localparam logic [5:0] CONST_RDATA_HI_INDEX = 6'h24;
  localparam logic [5:0] COUNTER_INDEX        = 6'h30;

  localparam int ORIGINS  = 2 * LAYERS;
  localparam int COUNTERS = 10;

  // access decode
  logic       stage;
  logic       access_write;
  logic       access_mapped;
  logic [5:0] access_index;
  logic       write_strobe;
  logic       const_store_word;
  logic       const_fetch_word;
  logic       const_start;
  logic       const_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      access_write  <= request_write;
      access_mapped <= request_address[15:8] == '0;
      access_index  <= request_address[7:2];
    end
  end

  assign write_strobe     = stage & access_write & access_mapped;
  assign const_store_word = access_write & (access_index == CONST_WDATA_HI_INDEX);
  assign const_fetch_word = ~access_write & (access_index == CONST_RDATA_LO_INDEX);
  assign const_start      = stage & access_mapped & (const_store_word | const_fetch_word);
  assign const_finish     = const_request & const_done;
  assign response         = (stage & ~const_start) | const_finish;

  // duplicate threshold
  logic [2:0] dup_threshold;
  logic       dup_threshold_clk;

  clock_gate u_dup_threshold_gate (
    .clk        (clk),
    .enable     ((write_strobe & (access_index == DUP_THRESHOLD_INDEX)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (dup_threshold_clk)
  );

  always_ff @(posedge dup_threshold_clk) begin
    if (!rst_n) begin
      dup_threshold <= 3'd3;
    end else begin
      dup_threshold <= request_write_data[2:0];
    end
  end

  // chi-square cuts
  logic [19:0] chi2_cut_phi;
  logic [19:0] chi2_cut_z;
  logic        chi2_cut_phi_clk;
  logic        chi2_cut_z_clk;

  clock_gate u_chi2_cut_phi_gate (
    .clk        (clk),
    .enable     ((write_strobe & (access_index == CHI2_CUT_PHI_INDEX)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (chi2_cut_phi_clk)
  );

  always_ff @(posedge chi2_cut_phi_clk) begin
    if (!rst_n) begin
      chi2_cut_phi <= 20'hFFFFF;
    end else begin
      chi2_cut_phi <= request_write_data[19:0];
    end
  end

  clock_gate u_chi2_cut_z_gate (
    .clk        (clk),
    .enable     ((write_strobe & (access_index == CHI2_CUT_Z_INDEX)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (chi2_cut_z_clk)
  );

  always_ff @(posedge chi2_cut_z_clk) begin
    if (!rst_n) begin
      chi2_cut_z <= 20'hFFFFF;
    end else begin
      chi2_cut_z <= request_write_data[19:0];
    end
  end

  // bin shifts
  logic [2:0] bin_shift_phi;
  logic [2:0] bin_shift_z;
  logic       bin_shift_clk;

  clock_gate u_bin_shift_gate (
    .clk        (clk),
    .enable     ((write_strobe & (access_index == BIN_SHIFT_INDEX)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (bin_shift_clk)
  );

  always_ff @(posedge bin_shift_clk) begin
    if (!rst_n) begin
      bin_shift_phi <= '0;
      bin_shift_z   <= '0;
    end else begin
      bin_shift_phi <= request_write_data[2:0];
      bin_shift_z   <= request_write_data[6:4];
    end
  end

  // class enables
  logic [31:0] class_enable;
  logic        class_enable_clk;

  clock_gate u_class_enable_gate (
    .clk        (clk),
    .enable     ((write_strobe & (access_index == CLASS_ENABLE_INDEX)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (class_enable_clk)
  );

  always_ff @(posedge class_enable_clk) begin
    if (!rst_n) begin
      class_enable <= '0;
    end else begin
      class_enable <= request_write_data;
    end
  end

  // layer origins, phi of layer l+1 at entry 2l and z at 2l+1
  logic [16:0] origin [ORIGINS];

  for (genvar e = 0; e < ORIGINS; e++) begin : g_origin
    logic [16:0] value;
    logic        origin_clk;

    clock_gate u_origin_gate (
      .clk        (clk),
      .enable     ((write_strobe & (access_index == ORIGIN_INDEX + 6'(e))) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (origin_clk)
    );

    always_ff @(posedge origin_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= request_write_data[16:0];
      end
    end

    assign origin[e] = value;
  end

  // constant address, stepped after each stored word
  logic [9:0] const_pointer;
  logic       const_pointer_write;
  logic       const_pointer_clk;

  assign const_pointer_write = write_strobe & (access_index == CONST_ADDR_INDEX);

  clock_gate u_const_pointer_gate (
    .clk        (clk),
    .enable     (const_pointer_write | (const_finish & const_write) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (const_pointer_clk)
  );

  always_ff @(posedge const_pointer_clk) begin
    if (!rst_n) begin
      const_pointer <= '0;
    end else if (const_pointer_write) begin
      const_pointer <= request_write_data[9:0];
    end else begin
      const_pointer <= const_pointer + 10'd1;
    end
  end

  // constant staging
  logic [31:0] const_low;
  logic [31:0] const_high;
  logic [31:0] const_read_high;
  logic        const_low_clk;
  logic        const_high_clk;
  logic        const_read_high_clk;

  clock_gate u_const_low_gate (
    .clk        (clk),
    .enable     ((write_strobe & (access_index == CONST_WDATA_LO_INDEX)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (const_low_clk)
  );

  always_ff @(posedge const_low_clk) begin
    if (!rst_n) begin
      const_low <= '0;
    end else begin
      const_low <= request_write_data;
    end
  end

  clock_gate u_const_high_gate (
    .clk        (clk),
    .enable     ((write_strobe & (access_index == CONST_WDATA_HI_INDEX)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (const_high_clk)
  );

  always_ff @(posedge const_high_clk) begin
    if (!rst_n) begin
      const_high <= '0;
    end else begin
      const_high <= request_write_data;
    end
  end

  clock_gate u_const_read_high_gate (
    .clk        (clk),
    .enable     ((const_finish & ~const_write) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (const_read_high_clk)
  );

  always_ff @(posedge const_read_high_clk) begin
    if (!rst_n) begin
      const_read_high <= '0;
    end else begin
      const_read_high <= const_read_data[63:32];
    end
  end

  // constant store request, held until done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      const_request <= 1'b0;
    end else if (const_start) begin
      const_request <= 1'b1;
    end else if (const_done) begin
      const_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (const_start) begin
      const_write <= access_write;
    end
  end

  assign const_address    = const_pointer;
  assign const_write_data = {const_high, const_low};

  // event counters, saturating; a clearing write wins over an increment
  logic [COUNTERS-1:0] increment;
  logic [15:0]         counter [COUNTERS];

  assign increment = {
    counts.empty_tracks,
    counts.marker_errors_track,
    counts.marker_errors_b,
    counts.marker_errors_a,
    counts.pointer_misses,
    counts.stubs_dropped_b,
    counts.stubs_dropped_a,
    counts.duplicates,
    counts.tracks_out,
    counts.tracks_in
  };

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [15:0] value;
    logic        clear;
    logic        count_up;
    logic        counter_clk;

    assign clear    = write_strobe & (access_index == COUNTER_INDEX + 6'(k));
    assign count_up = increment[k] & ~&value;

    clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (clear | count_up | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counter[k] = value;
  end

  // read multiplexer
  always_comb begin
    response_read_data = '0;
    if (access_mapped) begin
      case (access_index)
        DUP_THRESHOLD_INDEX:  response_read_data = {29'd0, dup_threshold};
        CHI2_CUT_PHI_INDEX:   response_read_data = {12'd0, chi2_cut_phi};
        CHI2_CUT_Z_INDEX:     response_read_data = {12'd0, chi2_cut_z};
        BIN_SHIFT_INDEX:      response_read_data = {25'd0, bin_shift_z, 1'b0, bin_shift_phi};
        CLASS_ENABLE_INDEX:   response_read_data = class_enable;
        CONST_ADDR_INDEX:     response_read_data = {22'd0, const_pointer};
        CONST_WDATA_LO_INDEX: response_read_data = const_low;
        CONST_WDATA_HI_INDEX: response_read_data = const_high;
        CONST_RDATA_LO_INDEX: response_read_data = const_read_data[31:0];
        CONST_RDATA_HI_INDEX: response_read_data = const_read_high;
        default: begin
          for (int e = 0; e < ORIGINS; e++) begin
            if (access_index == ORIGIN_INDEX + 6'(e)) begin
              response_read_data = {15'd0, origin[e]};
            end
          end
          for (int k = 0; k < COUNTERS; k++) begin
            if (access_index == COUNTER_INDEX + 6'(k)) begin
              response_read_data = {16'd0, counter[k]};
            end
          end
        end
      endcase
    end
  end

  // configuration toward the pipeline
  always_comb begin
    cfg.dup_threshold = dup_threshold;
    cfg.chi2_cut_phi  = chi2_cut_phi;
    cfg.chi2_cut_z    = chi2_cut_z;
    cfg.bin_shift_phi = bin_shift_phi;
    cfg.bin_shift_z   = bin_shift_z;
    cfg.class_enable  = class_enable;
    for (int l = 0; l < LAYERS; l++) begin
      cfg.origin_phi[17*l +: 17] = origin[2*l];
      cfg.origin_z[17*l +: 17]   = origin[2*l+1];
    end
  end

endmodule
