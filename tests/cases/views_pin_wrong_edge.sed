# trk_out_valid moved from the south edge to the north edge of the abstract
/^  PIN trk_out_valid$/,/^  END trk_out_valid$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 0\.084 ;/RECT  \1 75.141 \2 75.225 ;/
