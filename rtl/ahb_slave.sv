module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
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

endmodule
