# A queue count flop of a chain renamed as a spare flop, which the scan
# check must find on its chain
s/ \\u_track_queue\/stored\[1\]\$[^ ]* / spare_99_9_sdff /
