run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
floorplan-1,a3284a1,floorplan,,,,,,9858,first synthesis of the full design: 62053 cells; core 376.1 x 75.1 um at 54%
place-1,a3284a1,place (legal placement),-0.093,-0.389,0.019,0.099,,11415,11 endpoints in u_fit_engine/u_param_tree miss; no repair after legal placement
place-2,a3284a1,place (post-placement repair),0.038,0.000,0.021,0.099,,11272,rejected: the repair step used barred cells (1171 LVT scan flops and xp gates)
place-3,a3284a1,place (post-placement repair),0.022,0.000,0.018,0.099,,11521,cell bar set in the repair step; floorplan and scan checks pass
synth-lanes-8,a3284a1,synth,,,,,,,N_LANES=8: 56234 cells; interval 17
synth-lanes-10,a3284a1,synth,,,,,,,N_LANES=10: 59842 cells; interval 14
synth-lanes-13,a3284a1,synth,,,,,,,N_LANES=13 and 16: 62053 cells (same netlist as 12)
cts-1,7b0390f,cts (stopped in hold repair),,,,,,,taps and 288 gated nets built one by one: registers 440.6 ps apart; hold repair hit 14918 buffers
cts-3,7b0390f,cts (repair with the tree),0.005,0.000,0.010,,,12170,clock gates copied per slice (at most 16 registers each) and taps delay-matched: skew 49/26 ps; port registers 14/9 ps from the mean
route-1,7b0390f,global route (stopped),,,,,,12083,DRT-0073: 1166 SRAM pins off the M4 tracks; SRAM origins now on the 0.048 um grid
route-2,7b0390f,final (GDS),0.029,0.000,0.008,3255,4,12466,4 M5 spacing markers at north pins in line with supply straps; port registers 23.8 ps from the mean; RVT 79.7% with no swap
route-3,7b0390f,final (GDS),0.023,0.000,0.006,2079,0,12383,pins clear of straps and SRAM clocks on buffers of their own: skew 39/22 ps; port registers 19.0/9.6 ps; RVT 75.2% with no swap
signoff-1,7b0390f,sign-off (route-3),0.023,0.000,0.001,2079,0,12378,SIGNOFF FAIL: instance and net names shared (netlist unreadable); 44 n-wells without tap in the channel between two SRAM pin edges; scan enable slew 448 ps; no record row
route-4,7b0390f,final (GDS),0.020,0.000,0.006,2123,0,12392,names apart; filler in the pin keep-outs; scan enable repaired free at global route: skew 40/24 ps; port registers 17.7/8.5 ps; RVT 76.3% with no swap
signoff-2,7b0390f,sign-off (route-4),0.041,0.000,0.004,2123,0,12387,SIGNOFF FAIL: 25 passed; drop 4.29% VDD and 5.18% VSS with one row of bumps; 3 unread inputs not listed; rst_core_n reaches clock gate enables (RTL)
signoff-3,a53c53d,sign-off (route-4),0.041,0.000,0.004,2123,0,12387,SIGNOFF OPEN: 28 passed; bumps in two rows at y 30 and 62 um: drop 2.19% VDD and 2.74% VSS; open: rst_core_n reaches clock gate enables (RTL); own checks pass
place-4,2e27b2e,place (post-placement repair),0.053,0.000,0.016,0.099,,13562,32-entry layer buffers and the third reset flop: 69800 cells; first run grew the outline to 396.0 x 79.2 um by utilization and was thrown away; outline now set by die and core area (67.7% placed)
route-5,2e27b2e,final (GDS),0.027,0.000,0.005,2191,0,14597,same outline at 71% after repair: skew 55/35 ps; port registers 13.6/8.9 ps; RVT 80.7% with no swap; router 0 markers after 5 iterations
signoff-4,2e27b2e,sign-off (route-5),0.046,0.000,0.005,2191,0,14461,SIGNOFF FAIL: 25 passed; rst_core_n still reaches clock gate enables through a redundant term of the scan-mode select; rst_core_n port unbuffered; clock slew 63.3 ps at TT on 5 pins; figures to record again
place-5,4cd01ff,place (post-placement repair),0.064,0.000,0.018,0.099,,13617,scan-mode select in front of the third reset flop
route-6,4cd01ff,final (GDS),0.031,0.000,0.009,4199,0,14577,skew 38/23 ps; port registers 15.1/8.5 ps; RVT 79.6% with no swap; rst_core_n keeps its input buffer; clock slew at TT 56.9 ps by an own run
signoff-5,4cd01ff,sign-off (route-6),0.057,0.000,0.008,4199,0,14442,SIGNOFF FAIL: 27 passed; reset crossing passes; one pin over the slew limit (hold buffer on the constant write bus: 348 ps of 320)
route-7,354c417,final (GDS),0.026,0.000,0.009,4199,0,14574,repair at global route with 20% slew and capacitance margin: 39 nets repaired; worst slew 304 ps by an own run; skew 38/22 ps; port registers 15.7/8.5 ps; RVT 80.3% with no swap
signoff-6,22e45d8,sign-off (route-7),0.039,0.000,0.008,4199,0,14439,SIGNOFF PASS: 28 passed; figures recorded; own checks pass (clock report 15.7/8.5 ps; 80.3% RVT; four-state; scan shift; equivalence)
area-1,a9392ee,synth,,,,,,11522,first synthesis of 8bdf4a9's RTL: 69987 cells; cells and SRAMs 16811 um2 = 59.55% of the frozen core; breakdown by unit; lane; layer and class
handoff-1,0cd2d73,hand-off views (final),0.023,0.000,0.006,,0,,views committed and read back (make check-views passes); output arcs carry no on-chip variation (41 ps at SS); not signed off
route-8a,0cd2d73,final (GDS),0.023,0.000,0.006,4152,0,14629,rebuild of route-7's design: 4351 tracks over before detailed routing; 3145 of the 4152 in the column of the layer 3 SRAM (x 150 to 160 um) on M6 M4 and M2; skew 53/34 ps; port registers 20.3/14.0 ps; RVT 82.3% with no swap; sign-off placement routing slack and electrical pass at +31.8/+3.5 ps
route-8b,e0db796,final (GDS),0.020,0.000,0.005,219,0,14561,global-route capacity by layer (M2 and M3 25%; M4 and M5 15%; M6 and M7 10%): 203 tracks over before detailed routing; setup +10.3 ps at global route against -25.7; skew 46/30 ps; port registers 18.3/12.0 ps; RVT 83.5% with no swap
route-8,a97af91,final (GDS),0.018,0.000,0.009,18,0,14521,soft placement blockage under the layer 3 SRAM as well: 11 tracks over before detailed routing; router 0 markers in 26 s; placed +69.7 ps at 67.7%; skew 45/28 ps; port registers 18.1/10.8 ps; RVT 79.7% with no swap; sign-off placement routing slack and electrical pass at +28.4/+9.1 ps
route-9a,63bb3d9,final (GDS),0.045,0.000,0.002,57,0,12993,main after the area recovery with the stock capacity: 56 tracks over before detailed routing; 26 in the column of layer 3 and 20 in that of layer 4; skew 33/23 ps; port registers 19.7/13.3 ps; RVT 89.8% with no swap
route-9b,63bb3d9,final (GDS),0.036,0.000,0.000,3,0,12912,route-8's capacity by layer and channel under layer 3 on main: 6 tracks over before detailed routing; placed +72.0 ps; setup after the tree +28.8 ps; built outside the branch
route-9,c1d8b4d,final (GDS),0.051,0.000,0.006,0,0,12987,capacity by layer alone on main: 2 tracks over before detailed routing (top gcell row at the north edge); router 0 markers in 11 s; placed +52.4 ps at 62.1%; skew 30/22 ps; port registers 17.9/12.4 ps; RVT 90.1% with no swap; sign-off placement routing slack and electrical pass at +59.8/+6.9 ps
area-2a,0cd2d73,place (post-placement repair),0.046,0.000,0.0004,,,12803,one event-tag bit per layer-buffer entry: 66654 cells; 57.42% starting utilization; hold at FF; withdrawn after review (R18 to R20)
area-2b,432957a,place (post-placement repair),0.052,0.000,0.0003,,,11984,fit lanes register only varying control bits; no x_current; 32-bit products; one track-quality word: 60730 cells; 54.93%; hold at FF
area-2c,760b68c,place (post-placement repair),0.092,0.000,0.0011,,,11520,synthesis may map to thin cells as well: 63927 cells; 52.81% starting utilization (target 54%); hold at FF
route-10,760b68c,final (GDS),0.081,0.000,-0.009,3,0,,area recovery from an empty build folder: hold at FF -9.1 ps into constant SRAM 3 write data (19 ps lost between global route and extraction); 3 tracks over before detailed routing
route-11,4add25c,final (GDS),0.080,0.000,0.006,5,0,,20 ps more hold uncertainty at the SRAM clock pins for the repair at global routing: 1832 hold buffers; 1 track over after the first global route and 5 before detailed routing
signoff-7,4add25c,sign-off (route-11),0.088,0.000,0.004,5,0,12617,SIGNOFF FAIL: 28 passed; 6 slew misses at hold buffers on the constant write bus (448 ps of 320); record figures moved by the area recovery; view read-back failed on bus-input setup 1.15 ps pessimistic (0.5 ps allowed)
route-12,95d8ceb,final (GDS),0.088,0.000,0.009,5,0,,slew and capacitance repaired again after the hold repair at global routing: 16 resized and 2 buffers; electrical and slack pass (--only)
signoff-8,dc0b9a7,sign-off (route-12),0.088,0.000,0.009,5,0,12618,SIGNOFF PASS: 29 passed from a clean checkout and empty build; figures recorded; own checks pass (clock report 11.5/8.1 ps; 89.7% RVT; four-state; scan shift; equivalence; view read-back)
release-1.0,dc0b9a7,release (signoff-8 build),0.088,0.000,0.009,5,0,12618,make handoff: views byte for byte the committed ones; signoff run --release: SIGNOFF PASS with 30 passed (record 17 of 17)
route-13,195cc77,final (GDS),0.061,0.000,0.008,4,0,12542,core one row up inside the die (277 rows); delay buffers inside a module found by the tap trim; every GDS and LEF shape inside the die; port registers 10.3 ps at SS (own report)
signoff-9,195cc77,sign-off (route-13),0.061,0.000,0.008,4,0,12542,SIGNOFF FAIL on record only (29 passed): setup +61.3 ps against 1.0's recorded +87.8 ps (worst path stub fetch's coord_valid to lane 10's multiplier); own checks pass incl. die bounds
signoff-10,1268c24,sign-off (route-13),0.061,0.000,0.008,4,0,12542,SIGNOFF PASS: 29 passed from a clean checkout and empty build; figures recorded; own checks pass (clock report 10.3/5.9 ps; 90.8% RVT; four-state; scan shift; equivalence; view read-back; every LEF and GDS shape inside the die)
release-1.1,1268c24,release (signoff-10 build),0.061,0.000,0.008,4,0,12542,make handoff: views byte for byte the committed ones; signoff run --release: SIGNOFF PASS with 30 passed (record 17 of 17)
eco1,38a5c10,ECO 1 (GDS),0.061,0.000,0.008,,0,12545,16 cells added in fill sites beside eleven flops (10 AO31 3 INV OA21 NOR2 AO21); 28 fill cells removed and 32 added; 54 nets with new pins; no violation after incremental routing
signoff-11,38a5c10,sign-off (route-13 and eco1),0.061,0.000,0.008,4,0,12545,SIGNOFF PASS at trf_slice (29 passed) and trf_slice_eco1 (30 passed) from a clean checkout and empty build; eco1 recorded; frozen equiv rtl goals pass; own checks pass on both layouts
release-1.2,38a5c10,release (signoff-11 build),0.061,0.000,0.008,4,0,12545,views of 1.1 and 1.2 byte for byte the committed ones; signoff run --release: SIGNOFF PASS at trf_slice (30 passed) and trf_slice_eco1 (31 passed; record 17 of 17 on each)
spares,e37d56a,spare cells (GDS),0.061,0.000,0.008,,0,12667,78 groups of 16 cells (4 INV BUF 2 NAND2 2 NOR2 AOI22 OAI22 XOR2 SDFH 3 TIELO) in fill sites of 1.2; 1821 fill and decap removed and 2014 added; 234 tie nets routed with no marker; farthest logic cell 18.52 um from a group centre
signoff-12,e37d56a,sign-off (route-13 eco1 and spares),0.061,0.000,0.008,4,0,12667,SIGNOFF PASS at trf_slice (29 passed) trf_slice_eco1 (30 passed) and trf_slice_spares (30 passed) from a clean checkout and empty build; figures recorded; own checks pass on all three layouts
release-1.3,e37d56a,release (signoff-12 build),0.061,0.000,0.008,4,0,12667,views of 1.1 1.2 and 1.3 byte for byte the committed ones; signoff run --release: SIGNOFF PASS at trf_slice (30 passed; record 17 of 17) trf_slice_eco1 and trf_slice_spares (31 passed; record 21 of 21 each)
eco2,92645b1,ECO 2 stage (GDS),0.060,0.000,0.008,,0,12667,19 spares taken in 8 groups (decode of haddr[15:6] at the west edge; 4 buffers; merge beside the strobe); 46 nets rerouted incrementally; 2 router markers after the first pass and none after the second; no cell added moved or resized; a second run wrote the same DEF
eco2-1,623b2b6,sign-off trf_slice_eco2 (development build),0.060,0.000,0.008,,0,12667,frozen equiv rtl crossings slack drc lvs goals pass (49 nets rerouted of 120); bench coverage mutants gatesim fail on ID revision 3 against the 1.2 bench; record has no row
signoff-13,cff2bc5,sign-off (route-13 eco1 spares and eco2),0.060,0.000,0.008,4,0,12667,SIGNOFF PASS at trf_slice (29 passed) trf_slice_eco1 (30) trf_slice_spares (30) and trf_slice_eco2 (30) from a clean checkout and empty build; eco2 recorded; own checks pass on all four layouts; views byte for byte the committed ones; release runs of 1.4 not run (about 43 min a level; two side by side went past the 47 GB)
release-1.4,cff2bc5,release (signoff-13 build),0.060,0.000,0.008,4,0,12667,views of 1.1 1.2 1.3 and 1.4 byte for byte the committed ones; signoff run --release: SIGNOFF PASS at trf_slice (30 passed; record 17 of 17) trf_slice_eco1 and trf_slice_spares (31 passed; record 21 of 21 each) and trf_slice_eco2 (31 passed; record 26 of 26)
fast-1,96f4feb,timing of the 1.4 layout at 1084.7 ps (sign-off --only timing),-0.043,-2.971,0.008,,,12667,231 of 39113 endpoints miss at SS in func: 123 lane (121 from coord_valid) 56 trk_out_ready to window gates 39 stub fetch 11 parameter and chi-square 2 other; layout timer correlated with sign-off on three paths (runs/fast-1.rst)
fast-2,f7c72a8,metal change and Vt stage (GDS),0.005,0.000,0.008,,0,12667,stage's own timer; one pin moved (remap8238/A to the port's first hold buffer) and 2 nets routed with no marker; 870 logic cells and 11 flops to LVT and 425 back; 5030 fill cells follow their neighbours' Vt; shift hold +7.7 ps after
signoff-14,f7c72a8,sign-off trf_slice_fast (development build),0.010,0.000,0.008,,0,12667,timing frozen goals drop (2.46/2.93%) drc lvs routing pass; bench coverage mutants gatesim fail on the locked bench's counter-clear calibration at 3.83 core cycles per fabric cycle (tb/pending); record has no row; own checks pass
signoff-15,3a63aa0,sign-off trf_slice_fast --record (development build),0.010,0.000,0.008,,0,12667,SIGNOFF OPEN: 26 passed; bench coverage mutants gatesim open on the tb/pending rows (locked bench's counter-clear calibration at 3.83 core cycles per fabric cycle); 15 figures recorded; own checks pass
signoff-16,75ed319,sign-off (all five levels from a clean checkout),0.010,0.000,0.008,,0,12667,make signoff from a clean clone and an empty build folder in 2 h 58 min (12:25 to 15:23 UTC): SIGNOFF PASS at trf_slice (30 passed) trf_slice_eco1 trf_slice_spares and trf_slice_eco2 (31 each); SIGNOFF OPEN at trf_slice_fast (27 passed; bench coverage mutants gatesim open on tb/pending); own checks pass on all five layouts; every committed view byte for byte the built one; figures those of signoff-13 and signoff-15
fast-hold,bfd961b,hold list at FF in both timers (signoff-16 build),,,0.008,,,12667,make fast-hold-list: 7773 endpoints under 20 ps in sign-off in func and in shift; layout session at most 0.5 ps more optimistic on any of them; worst u_dup_window/send_valid +8.1 ps (runs/fast-hold.rst)
release-1.5,bfd961b,release run of trf_slice_fast (signoff-16 build),0.010,0.000,0.008,,0,12667,signoff run --release in 33.7 min: SIGNOFF FAIL with 27 passed and record 17 of 17; bench coverage mutants and gatesim failed on the four tb/pending items (the locked bench's counter-clear calibration at 3.83 core cycles per fabric cycle) which a release may not leave open
release-base,bfd961b,release runs of three base levels (signoff-16 build),0.060,0.000,0.008,,0,12667,signoff run --release one at a time: SIGNOFF PASS at trf_slice_eco2 (31 passed; record 26 of 26; 30 min) trf_slice (30; 17 of 17; 29 min) and trf_slice_eco1 (31; 21 of 21; 32 min); trf_slice_spares not run for lack of session time (it passed on the signoff-13 build)
r16,b494723,1.6 layout run (GDS),0.031,0.000,0.010,10,0,13135,make r16-final: the 1.6 netlist (66870 cells; 15181.7 um2 at synthesis; 53.97% of the core) through every stage in the 1.4 outline and pins; layout timer +30.8 ps setup at SS and +9.6 ps hold at FF; 0 router markers; RVT 93.7% with no Vt swap; 78 spare groups on the 1.3 grid; farthest logic cell 18.90 um from a group centre
signoff-17,b494723,sign-off trf_slice_r16 without bench items (development build),0.042,0.000,0.009,,0,13135,signoff run --only every check but bench coverage mutants gatesim record: 25 passed; goals failed only for the bench figures that the run could not measure; drop 2.31/2.73%; power 59.68 mW
fast-3,b1b473f,Vt stage of the faster grade on the 1.6 layout (GDS),0.005,0.000,0.010,,0,13135,make fast-final on the 1.6 database: no hold chain on trk_out_ready so no metal change; -72.5 ps at the start; 1102 cells to LVT and 162 back; 5 LVT flops; RVT 92.5%; shift hold 9.6 ps
signoff-18,b1b473f,sign-off trf_slice_fast without bench items (development build),0.008,0.000,0.009,,0,13135,signoff run --only the physical checks: 25 passed; setup +7.8 ps at SS; hold +8.9 ps; drop 2.53/2.98% at 1.65 mW per SRAM; power 65.15 mW; 1264 cells resized; 0 added moved removed or rerouted
signoff-19,fbf13fc,sign-off trf_slice_r16 --record (development build),0.042,0.000,0.009,,0,13135,make r16-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS with 30 passed; coverage 98.7/97.0%; mutants 29 of 30 and 20 of 20; figures equal to signoff-17; own checks pass (clock; Vt; four-state; scan shift; views; spares; drop-in)
signoff-20,9d2e0c3,sign-off (all six levels from a clean checkout),0.042,0.000,0.009,10,0,13135,make signoff SIGNOFF_ARGS=--record from a clean clone and an empty build folder in 2 h 34 min (02:12 to 04:47 UTC): SIGNOFF PASS at trf_slice (29 passed) trf_slice_eco1 trf_slice_spares trf_slice_eco2 and trf_slice_r16 (30 each); SIGNOFF OPEN at trf_slice_fast (26 passed; bench coverage mutants gatesim open on tb/pending); own checks pass; every view byte for byte; recorded figures of the five base levels equal the committed ones; fast rows renewed for 1.7
release-1.6,9d2e0c3,release run of trf_slice_r16 (signoff-20 build),0.042,0.000,0.009,,0,13135,signoff run --release in 24 min (04:52 to 05:17 UTC): SIGNOFF PASS with 31 passed; record 26 of 26; release runs of the 1.1 to 1.4 levels not repeated on this build; none at trf_slice_fast (not signed off)
eco3,663fb9f,ECO 3 on the spares of the routed 1.6 layout (GDS),0.042,0.000,0.009,,0,13135,make eco3-final: 27 spares of eight groups and the spare flop of group 14_4; 54 nets touched; worst slack through a touched net +121.6 ps routed; first mapping failed slew and setup on lane_oldest[0][0] (signoff-21)
signoff-22,663fb9f,sign-off trf_slice_eco3 (development build),0.042,0.000,0.009,,0,13135,SIGNOFF FAIL: 28 passed; rtl (2-bit target_valid paired with one register); goals (207 rerouted nets against 100); record (no row)
signoff-23,ebb3b4f,sign-off trf_slice_eco3 --only rtl equiv (development build),,,,,,,both pass with target_odd_valid named in the RTL
ci-dry-ba5fe20,ba5fe20,CI dry run on a fresh clone,,,,,,,passed in 608 s alone; the run of ad212ab failed on a race of two parts writing build/eco2/src
signoff-24,ba5fe20,sign-off trf_slice_eco3 and trf_slice_fast --record (clean clone),0.042,0.000,0.009,,0,13135,make eco3-signoff fast-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS at trf_slice_eco3 (30); SIGNOFF OPEN at trf_slice_fast (26; setup +7.8 ps; tb/pending calibration rows); own checks pass
release-1.8,ba5fe20,release run of trf_slice_eco3 (signoff-24 build),0.042,0.000,0.009,,0,13135,signoff run --release ending 11:55 UTC: SIGNOFF PASS with 31 passed; none at trf_slice_fast (not signed off)
eco4,cf27cb3,ECO 4 on the spares of the routed 1.8 layout (GDS),0.042,0.000,0.009,,0,13135,make eco4-final: seven spare gates of groups 14_3 and 14_4 and the ID gates of group 0_2 moved from bit 0 to bit 1; 20 nets touched; 0 router markers; worst slack through a touched net +224.5 ps routed
signoff-25,760c4e1,sign-off trf_slice_eco4 --only (no bench) (development build),0.042,0.000,0.009,,0,13135,19 passed (frozen; equiv; rtl; slack; routing; clocks; sdc and the rest); goals failed only on the two bench figures that the run left out; 22 nets rerouted; 0 cells added removed moved or resized
bench-eco4,832758b,sign-off's bench at trf_slice_eco4 (development build),,,,,,,16 of 16 runs pass; before the bench patch of the two hand-made stale drops 13 of 16 (core_reset; fab_reset counter_read_clear; registers counter_clear: the late lane one event behind keeps its stubs in 1.10)
signoff-26,832758b,sign-off trf_slice_eco4 and trf_slice_fast --record (clean clone),,,,,,,stopped: the kernel killed the sign-off command for memory (exit 137) when a CI dry run started beside it; 16 checks had passed; no figure taken
ci-dry-d0fdefa,d0fdefa,CI dry run on a fresh clone,,,,,,,passed in 1501 s; the first minutes beside signoff-26 until it was killed
signoff-27,d0fdefa,sign-off trf_slice_eco4 and trf_slice_fast --record (clean clone),0.042,0.000,0.009,,0,13135,make eco4-signoff fast-signoff SIGNOFF_ARGS=--record from 16:59 to 18:10 UTC on the clone of signoff-26: SIGNOFF PASS at trf_slice_eco4 (30 passed; coverage 98.7/97.0%; mutants 29 of 30 and 20 of 20; 22 nets rerouted); SIGNOFF OPEN at trf_slice_fast (26 passed; setup +7.8 ps; tb/pending calibration rows); own checks pass
release-1.10,d0fdefa,release run of trf_slice_eco4 (signoff-27 build),0.042,0.000,0.009,,0,13135,signoff run --release from 18:14 to 18:54 UTC: SIGNOFF PASS with 31 passed; record 26 of 26; none at trf_slice_fast (not signed off)
ci-dry-1bbd086,1bbd086,CI dry run on a fresh clone,,,,,,,passed in 1410 s alone; memory in use peaked at 46.3 GB of 47 GB with eight jobs in each ECO part
ci-dry-cc68397,cc68397,CI dry run on a fresh clone,,,,,,,passed in 1342 s alone; memory in use peaked at 38.6 GB with four jobs in each ECO part
