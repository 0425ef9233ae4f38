run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
floorplan-1,a3284a1,floorplan,,,,,,9858,first synthesis of the full design: 62053 cells; core 376.1 x 75.1 um at 54%
place-1,a3284a1,place (legal placement),-0.093,-0.389,0.019,0.099,,11415,11 endpoints in u_fit_engine/u_param_tree miss; no repair after legal placement
place-2,a3284a1,place (post-placement repair),0.038,0.000,0.021,0.099,,11272,rejected: the repair step used barred cells (1171 LVT scan flops and xp gates)
place-3,a3284a1,place (post-placement repair),0.022,0.000,0.018,0.099,,11521,cell bar set in the repair step; floorplan and scan checks pass
synth-lanes-8,a3284a1,synth,,,,,,,N_LANES=8: 56234 cells; interval 17
synth-lanes-10,a3284a1,synth,,,,,,,N_LANES=10: 59842 cells; interval 14
synth-lanes-13,a3284a1,synth,,,,,,,N_LANES=13 and 16: 62053 cells (same netlist as 12)
