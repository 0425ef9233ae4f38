# Scan input of one queue count flop left open, which cuts its chain
/ \\u_track_queue\/stored\[1\]\$[^ ]* /,/;/s/\.SI([^)]*)/.SI()/
