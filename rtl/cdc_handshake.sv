module cdc_handshake (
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

endmodule
