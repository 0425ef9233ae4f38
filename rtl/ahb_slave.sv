// AHB-Lite slave of the register file. ID and STATUS are answered here with
// no wait state; every other address goes to the core through the crossing,
// and the data phase waits until the core answers. While the core is in reset,
// or the crossing is still busy after a core reset, such an access ends with
// the two-cycle ERROR response instead, so the bus never waits on the core.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  // byte offset unused, transfers are words
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] ahb_haddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core state seen from the fabric domain
  input  logic        core_in_reset,

  // register access toward the core
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response,
  input  logic [31:0] response_read_data,
  input  logic        crossing_idle
);

  localparam logic [31:0] BLOCK_ID = 32'h5452_4601;
  localparam logic [1:0]  NONSEQ   = 2'b10;
  localparam logic [1:0]  SEQ      = 2'b11;

  // address phase decode
  logic address_phase;
  logic size_error;
  logic local_access;
  logic local_read;
  logic core_access;

  assign address_phase = ahb_hsel & ahb_hready & (ahb_htrans inside {NONSEQ, SEQ});
  assign size_error    = ahb_hsize != 3'd2;
  assign local_access  = ahb_haddr[15:3] == '0;
  assign local_read    = address_phase & ~size_error & local_access & ~ahb_hwrite;
  assign core_access   = address_phase & ~size_error & ~local_access;

  // core access held for the data phase
  logic [13:0] access_address;
  logic        access_write;
  logic        access_clk;

  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (core_access),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= ahb_haddr[15:2];
    access_write   <= ahb_hwrite;
  end

  // data phase state
  logic core_pending;
  logic core_waiting;
  logic error_first;
  logic core_reset_seen;
  logic core_blocked;
  logic core_lost;
  logic pending_next;
  logic waiting_next;
  logic error_next;
  logic ready_next;
  logic resp_next;

  // A core reset is remembered until the crossing is idle again, so that an
  // access in that window gets ERROR rather than waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (crossing_idle) begin
      core_reset_seen <= 1'b0;
    end
  end

  assign core_blocked = core_in_reset | (core_reset_seen & ~crossing_idle);
  assign request      = core_pending & ~core_in_reset & crossing_idle;

  // The crossing withdraws a request that a core reset cut off and turns idle
  // once the core is back, so idle while waiting also ends in ERROR.
  assign core_lost = core_in_reset | crossing_idle;

  always_comb begin
    pending_next = core_pending;
    waiting_next = core_waiting;
    error_next   = 1'b0;
    ready_next   = ahb_hreadyout;
    resp_next    = ahb_hresp;

    if (error_first) begin
      ready_next = 1'b1;
    end else if (core_pending) begin
      if (request) begin
        pending_next = 1'b0;
        waiting_next = 1'b1;
      end else if (core_blocked) begin
        pending_next = 1'b0;
        error_next   = 1'b1;
        resp_next    = 1'b1;
      end
    end else if (core_waiting) begin
      if (response) begin
        waiting_next = 1'b0;
        ready_next   = 1'b1;
      end else if (core_lost) begin
        waiting_next = 1'b0;
        error_next   = 1'b1;
        resp_next    = 1'b1;
      end
    end else begin
      ready_next = 1'b1;
      resp_next  = 1'b0;
      if ((address_phase && size_error) || (core_access && core_blocked)) begin
        error_next = 1'b1;
        ready_next = 1'b0;
        resp_next  = 1'b1;
      end else if (core_access) begin
        pending_next = 1'b1;
        ready_next   = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_pending  <= 1'b0;
      core_waiting  <= 1'b0;
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      core_pending  <= pending_next;
      core_waiting  <= waiting_next;
      error_first   <= error_next;
      ahb_hreadyout <= ready_next;
      ahb_hresp     <= resp_next;
    end
  end

  // read data
  logic        core_read_done;
  logic [31:0] status;
  logic        read_data_clk;

  assign core_read_done = core_waiting & response & ~access_write;
  assign status         = {30'd0, ~crossing_idle, core_in_reset};

  clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     (local_read | core_read_done | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (core_read_done) begin
      ahb_hrdata <= response_read_data;
    end else if (ahb_haddr[2]) begin
      ahb_hrdata <= status;
    end else begin
      ahb_hrdata <= BLOCK_ID;
    end
  end

  // toward the crossing; write data is held by the master during wait states
  assign request_write      = access_write;
  assign request_address    = {access_address, 2'b00};
  assign request_write_data = ahb_hwdata;

endmodule
