module cfg_regs
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // register access from the bus crossing
  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_address,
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

endmodule
