# Settings that the levels of both speed grades share

# Supply bumps in two rows, at y = 30 and 62 um, alternating VDD and VSS
# about 54 um apart along each row, the nets the other way round in the
# north row. Each bump
# sits over an M9 strap of its net, and its 16 um pad joins the strap at
# three points (doc/integration.rst, Supply).
[power]
sources.VDD = [
    ["M9", 34.2, 23.0],
    ["M9", 34.2, 30.0],
    ["M9", 34.2, 37.0],
    ["M9", 142.2, 23.0],
    ["M9", 142.2, 30.0],
    ["M9", 142.2, 37.0],
    ["M9", 250.2, 23.0],
    ["M9", 250.2, 30.0],
    ["M9", 250.2, 37.0],
    ["M9", 358.2, 23.0],
    ["M9", 358.2, 30.0],
    ["M9", 358.2, 37.0],
    ["M9", 88.2, 55.0],
    ["M9", 88.2, 62.0],
    ["M9", 88.2, 69.0],
    ["M9", 196.2, 55.0],
    ["M9", 196.2, 62.0],
    ["M9", 196.2, 69.0],
    ["M9", 304.2, 55.0],
    ["M9", 304.2, 62.0],
    ["M9", 304.2, 69.0],
]
sources.VSS = [
    ["M9", 85.0, 23.0],
    ["M9", 85.0, 30.0],
    ["M9", 85.0, 37.0],
    ["M9", 193.0, 23.0],
    ["M9", 193.0, 30.0],
    ["M9", 193.0, 37.0],
    ["M9", 301.0, 23.0],
    ["M9", 301.0, 30.0],
    ["M9", 301.0, 37.0],
    ["M9", 31.0, 55.0],
    ["M9", 31.0, 62.0],
    ["M9", 31.0, 69.0],
    ["M9", 139.0, 55.0],
    ["M9", 139.0, 62.0],
    ["M9", 139.0, 69.0],
    ["M9", 247.0, 55.0],
    ["M9", 247.0, 62.0],
    ["M9", 247.0, 69.0],
    ["M9", 355.0, 55.0],
    ["M9", 355.0, 62.0],
    ["M9", 355.0, 69.0],
]

# SRAMs; the kit ships no model of the 128x64 one
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# ports the bus slave does not decode
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]"]
reason = "AHB-Lite beats are decoded one at a time, so burst and protection carry no information here, and the registers are word-addressed"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "trk_in_data[62]", "trk_in_data[63]"]
reason = "the slave takes a transfer whenever htrans[1] is set, since it treats NONSEQ and SEQ alike and IDLE and BUSY alike, and bits 63:62 of a track word carry nothing (doc/interface.rst)"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous assertion into the two-stage reset synchronizers and release through them; the logic takes the reset from a third, plain flop"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "in scan mode the last flop of each reset synchronizer loads the reset pin, and the tester holds the pins high during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage3_n", "u_crossing.request_level", "u_crossing.armed_echo", "u_crossing.core_armed", "u_crossing.core_free", "u_crossing.core_ack"]
reason = "core reset into the fabric domain, and the four-phase request, echo, armed, free and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_write", "u_crossing.held_address", "u_crossing.held_write_data", "u_crossing.held_read_data"]
reason = "request fields and read data are held stable while the synchronized request or acknowledge level is up"

# Budgets of ports in the mode where they carry no traffic. Scan ports keep
# the core budget in func, and the functional ports keep theirs in shift, so
# that no port is left without a delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "stub_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
