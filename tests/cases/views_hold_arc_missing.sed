# The hold check of trk_out_ready turned into a second setup check, so the
# slow corner view has no hold arc for it
/^    pin("trk_out_ready") {$/,/^    }$/s/timing_type : hold_rising;/timing_type : setup_rising;/
