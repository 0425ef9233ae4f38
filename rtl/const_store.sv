module const_store
  import trf_pkg::*;
#(
  parameter int N_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // constant reads for the dispatched class
  input  logic         dispatch_valid,
  input  logic [4:0]   dispatch_class,
  output logic         const_hold,

  // bus port from the registers
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [9:0]   bus_address,
  input  logic [63:0]  bus_write_data,
  output logic         bus_done,
  output logic [63:0]  bus_read_data,

  // constant words to the fit engine
  output logic         const_valid,
  output logic [255:0] const_words
);

endmodule
