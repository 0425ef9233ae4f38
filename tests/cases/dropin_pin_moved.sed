# stub_a_data[10] moved east by one M5 track (0.048 um) on the north edge
/^  PIN stub_a_data\[10\]$/,/^  END stub_a_data\[10\]$/s/RECT  62\.304 75\.141 62\.328 75\.225 ;/RECT  62.352 75.141 62.376 75.225 ;/
