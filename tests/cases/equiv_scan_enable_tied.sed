# Scan enable of one queue count flop tied high, so it shifts in functional mode
/ \\u_track_queue\/stored\[1\]\$[^ ]* /,/;/s/\.SE([^)]*)/.SE(1'b1)/
