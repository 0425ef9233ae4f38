// Stand-ins for the instances inside the stub store, for the skip range miter
// (formal/skip_range_check.sv). The miter holds two copies of the stub store's
// own logic; each instance in them is cut: its outputs are left free, and its
// inputs are gathered in one wire so that the check can compare them between
// the copies. A real instance whose inputs have always been equal in both
// copies, from equal states, gives equal outputs, so the check takes the
// outputs of each pair of instances as equal. The outputs come from black
// boxes (cut_free_*), which the proof deletes, so that each is one free signal.

module cut_free_buffer (output logic [91:0] value);
endmodule

module cut_free_ram (output logic [33:0] value);
endmodule

module cut_free_gate (output logic value);
endmodule

module stub_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        arrival_valid,
  input  logic [33:0] arrival_data,
  input  logic [7:0]  lane_event,
  input  logic        lane_event_end,
  input  logic        stale_enable,
  output logic        stale_waiting,
  output logic        stale_drop,
  output logic        arrival_drop,
  input  logic        release_valid,
  input  logic [7:0]  release_tag,
  input  logic        target_valid,
  input  logic [13:0] target_high,
  input  logic        fetch_valid,
  input  logic [7:0]  fetch_tag,
  input  logic [6:0]  fetch_pointer,
  output logic [33:0] fetch_data,
  output logic        fetch_hit,
  output logic        fetch_lost,
  output logic [7:0]  oldest_event,
  output logic        hold,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [33:0] ram_write_data,
  input  logic [33:0] ram_read_data
);

  (* keep *) logic [121:0] cut_in;
  (* keep *) logic [91:0]  cut_out;

  assign cut_in = {clk, rst_n, test_enable, arrival_valid, arrival_data, lane_event, lane_event_end, stale_enable,
                   release_valid, release_tag, target_valid, target_high, fetch_valid, fetch_tag, fetch_pointer,
                   ram_read_data};
  assign cut_out = {stale_waiting, stale_drop, arrival_drop, fetch_data, fetch_hit, fetch_lost, oldest_event, hold,
                    ram_enable, ram_write, ram_address, ram_write_data};

  cut_free_buffer u_free (
    .value({stale_waiting, stale_drop, arrival_drop, fetch_data, fetch_hit, fetch_lost, oldest_event, hold,
            ram_enable, ram_write, ram_address, ram_write_data})
  );

endmodule

module stub_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  (* keep *) logic [44:0] cut_in;
  (* keep *) logic [33:0] cut_out;

  assign cut_in = {clk, enable, write, address, write_data};
  assign cut_out = read_data;

  cut_free_ram u_free (
    .value(read_data)
  );

endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  (* keep *) logic [2:0] cut_in;
  (* keep *) logic       cut_out;

  assign cut_in = {clk, enable, test_enable};
  assign cut_out = gated_clk;

  cut_free_gate u_free (
    .value(gated_clk)
  );

endmodule
