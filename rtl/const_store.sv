// Constant store: four constant SRAMs read in step, one word of each per cycle.
// Two cycles after a dispatch the eight words of its class are read in eight consecutive
// cycles and registered, so word w reaches the fit engine w cycles after the coordinates.
// A bus access waits for a cycle without a read, holds dispatch while it waits, and then
// reads or writes one whole 64-bit word.
// Every lane count reads the same eight words per track, so N_LANES is not used here.
/* verilator lint_off UNUSEDPARAM */
module const_store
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

  localparam int WORDS = 8;

  // dispatched class
  logic       start_q;
  logic [4:0] class_q;
  logic       class_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= dispatch_valid;
    end
  end

  clock_gate u_class_gate (
    .clk        (clk),
    .enable     (dispatch_valid),
    .test_enable(test_enable),
    .gated_clk  (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_q <= dispatch_class;
  end

  // bus access
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ACCESS,
    BUS_DATA,
    BUS_DONE,
    BUS_RELEASE
  } bus_state_t;

  bus_state_t  bus_state_q;
  logic        bus_write_q;
  logic [9:0]  bus_address_q;
  logic [63:0] bus_data_q;
  logic        accept;
  logic        staging_clk;

  assign accept = bus_state_q == BUS_IDLE && bus_request;

  clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    bus_write_q   <= bus_write;
    bus_address_q <= bus_address;
    bus_data_q    <= bus_write_data;
  end

  // SRAM port of the next cycle
  logic       reading_q;
  logic [2:0] word_q;
  logic [3:0] sram_enable_q;
  logic       sram_write_q;
  logic [7:0] sram_address_q;
  logic       read_next;
  logic       access_next;
  logic [7:0] address_next;

  assign read_next = start_q || (reading_q && word_q != 3'(WORDS - 1));
  assign access_next = bus_state_q == BUS_WAIT && !read_next;

  always_comb begin
    if (start_q) begin
      address_next = {class_q, 3'd0};
    end else if (read_next) begin
      address_next = {sram_address_q[7:3], word_q + 3'd1};
    end else begin
      address_next = bus_address_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state_q <= BUS_IDLE;
    end else begin
      case (bus_state_q)
        BUS_IDLE:    bus_state_q <= bus_request ? BUS_WAIT : BUS_IDLE;
        BUS_WAIT:    bus_state_q <= access_next ? BUS_ACCESS : BUS_WAIT;
        BUS_ACCESS:  bus_state_q <= BUS_DATA;
        BUS_DATA:    bus_state_q <= BUS_DONE;
        BUS_DONE:    bus_state_q <= BUS_RELEASE;
        default:     bus_state_q <= bus_request ? BUS_RELEASE : BUS_IDLE;
      endcase
    end
  end

  // Dispatch must not issue while the hold is high, so the access finds its free cycle.
  assign const_hold = bus_state_q == BUS_WAIT;
  assign bus_done = bus_state_q == BUS_DONE;

  // SRAM inputs, registered
  logic address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q     <= 1'b0;
      word_q        <= '0;
      sram_enable_q <= '0;
      sram_write_q  <= 1'b0;
    end else begin
      reading_q <= read_next;
      word_q    <= start_q ? 3'd0 : word_q + {2'd0, reading_q};
      for (int m = 0; m < 4; m++) begin
        sram_enable_q[m] <= read_next || (access_next && bus_address_q[9:8] == 2'(m));
      end
      sram_write_q <= access_next && bus_write_q;
    end
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (read_next || access_next),
    .test_enable(test_enable),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_address_q <= address_next;
  end

  // SRAMs and their output registers
  logic [63:0] read_data [4];
  logic        loaded_q;
  logic        words_clk;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    const_ram u_const_ram (
      .clk       (clk),
      .enable    (sram_enable_q[m]),
      .write     (sram_write_q),
      .address   (sram_address_q),
      .write_data(bus_data_q),
      .read_data (read_data[m])
    );
  end

  // a word is taken only in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q    <= 1'b0;
      const_valid <= 1'b0;
    end else begin
      loaded_q    <= reading_q;
      const_valid <= loaded_q;
    end
  end

  clock_gate u_words_gate (
    .clk        (clk),
    .enable     (loaded_q),
    .test_enable(test_enable),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk) begin
    for (int m = 0; m < 4; m++) begin
      const_words[64 * m +: 64] <= read_data[m];
    end
  end

  logic bus_read_clk;

  clock_gate u_bus_read_gate (
    .clk        (clk),
    .enable     (bus_state_q == BUS_DATA && !bus_write_q),
    .test_enable(test_enable),
    .gated_clk  (bus_read_clk)
  );

  always_ff @(posedge bus_read_clk) begin
    bus_read_data <= read_data[bus_address_q[9:8]];
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
