// Four-phase request and acknowledge crossing between the fabric and core
// clocks. The fabric half holds the request with its address and data, and the
// core half answers with three levels (armed, free, acknowledge) and holds the
// read data while the acknowledge is up. A core reset clears the arming, and
// the core arms again only after the fabric half has echoed that it saw the
// core unarmed and withdrew its request, so a request is never served twice or
// across a core reset.
module cdc_handshake (
  input  logic        test_enable,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_request,
  input  logic        fab_write,
  input  logic [15:0] fab_address,
  input  logic [31:0] fab_write_data,
  output logic        fab_response,
  output logic [31:0] fab_read_data,
  output logic        fab_idle,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_response,
  input  logic [31:0] core_read_data
);

  // fabric request and held access
  logic        request_level;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        held_clk;
  logic        armed_synced;
  logic        free_synced;
  logic        ack_synced;

  clock_gate u_held_gate (
    .clk        (fab_clk),
    .enable     (fab_request),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write      <= fab_write;
    held_address    <= fab_address;
    held_write_data <= fab_write_data;
  end

  // A core that has lost its arming was reset, so the request is withdrawn
  // and the slave ends the access with ERROR.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      request_level <= 1'b0;
    end else if (fab_request) begin
      request_level <= 1'b1;
    end else if (ack_synced || !armed_synced) begin
      request_level <= 1'b0;
    end
  end

  // The echo of the arming falls one cycle after the request is known low.
  // A request raised on a stale view of the arming is then always seen by the
  // core before the echo lets it arm again.
  logic armed_echo;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      armed_echo <= 1'b0;
    end else begin
      armed_echo <= armed_synced | request_level;
    end
  end

  // Idle needs both armed and free. Their reset values are the safe ones, so
  // synchronizers that settle in different cycles can't fake an idle core.
  assign fab_response = request_level & ack_synced;
  assign fab_idle     = ~request_level & armed_synced & free_synced & ~ack_synced;

  // core state into the fabric domain
  logic core_armed;
  logic core_free;
  logic core_ack;

  sync_cell u_armed_sync (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .data_in (core_armed),
    .data_out(armed_synced)
  );

  sync_cell u_free_sync (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .data_in (core_free),
    .data_out(free_synced)
  );

  sync_cell u_ack_sync (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .data_in (core_ack),
    .data_out(ack_synced)
  );

  // request and echo into the core domain
  logic request_synced;
  logic echo_synced;

  sync_cell u_request_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (request_level),
    .data_out(request_synced)
  );

  // The echo synchronizer has no reset, so the core sees the true echo in the
  // first cycle after its own reset and can't arm on a stale zero.
  sync_cell u_echo_sync (
    .clk     (core_clk),
    .rst_n   (1'b1),
    .data_in (armed_echo),
    .data_out(echo_synced)
  );

  // core half
  logic arming;

  assign arming       = ~core_armed & ~echo_synced;
  assign core_request = request_synced & core_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      core_free  <= 1'b0;
      core_ack   <= 1'b0;
    end else begin
      if (arming) begin
        core_armed <= 1'b1;
      end

      if (arming) begin
        core_free <= 1'b1;
      end else if (core_request) begin
        core_free <= 1'b0;
      end else if (core_ack && !request_synced) begin
        core_free <= 1'b1;
      end

      if (core_response) begin
        core_ack <= 1'b1;
      end else if (!request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // read data held while acknowledged
  logic [31:0] held_read_data;
  logic        read_clk;

  clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (core_response & ~held_write),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    held_read_data <= core_read_data;
  end

  assign core_write      = held_write;
  assign core_address    = held_address;
  assign core_write_data = held_write_data;
  assign fab_read_data   = held_read_data;

endmodule
