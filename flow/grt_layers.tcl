# Global routing capacity by layer, then the scan enable freed for repair

# A gcell edge holds about 15 M2 tracks, 12 on M4 and M5 and 9 on M6 and M7,
# and each adjustment is rounded down to whole tracks. The stock 25% thus
# left 6 of 9 tracks on M6, where detailed routing filled 87% of the tracks
# between the supply straps at the hottest cut (route-8a, at the layer 3
# SRAM) without a marker. M2 and M3 keep a quarter for cell pins. M4 and M5
# give 10 of 12 tracks and M6 and M7 8 of 9, which is what detailed routing
# was seen to fill.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

source [file join [file dirname [info script]] grt_scan_free.tcl]
source [file join [file dirname [info script]] grt_sram_hold.tcl]
