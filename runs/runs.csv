run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile_first_synthesis,0b2514a,stu_tile,synth,-94.6,-11412.1,,,,15048,2063.3,ideal clocks and wires by fanout before repair; the layout estimate meets 1000 ps with 0 ps to spare
tile_growth_five,0b2514a,stu_tile,detail_place,38.5,0.0,,,,16516,2318,placement growth 0.05; utilization 56.69% fails the floorplan check
tile_rvt_in_repair,0b2514a,stu_tile,detail_place,53.9,0.0,,,,16665,2329,RVT free in repair; RVT 50.5% LVT 33.0% SLVT 16.4%; not kept
tile_first_placement,0b2514a,stu_tile,detail_place,41.2,0.0,11.8,,,16544,2328,SS with placement parasitics and ideal clocks; utilization 57.96%; LVT 93.4% SLVT 6.4%
tile_pins_packed,9b7e58d,stu_tile,detail_place,45.5,0.0,,,,16490,2323,pins packed two tracks apart (floorplan of 9b7e58d's parent); HPWL 54796 um
tile_pins_spread,9b7e58d,stu_tile,detail_place,40.5,0.0,,,,16468,2326,pins four tracks apart over the whole edge; HPWL 55042 um; utilization 57.80%
top_first_placement,ae13fe5,stu_top,detail_place,-36.8,-71.7,18.0,,,14440,2091,SS with placement parasitics and ideal clocks; only scan_en paths miss; tile instances without parameter overrides and 800-flop chains in a scratch copy
top_grid_estimate,ae13fe5,stu_top,detail_place,,,,,,14440,2091,static drop with assumed powers (159 mW); VDD 1.33% VSS 1.88%; 47 bumps a rail at 40 um and 12 um pads
lane_balance_before,4fce170,stu_tile,final,72.7,0.0,4.7,1,0,16886,2487,lane of 0794c6c; stage spread 116.2 ps (A4 691.6 ps slack +143.9) with the threshold recovery; 118 flow copies for 72 registers over 24 sinks
lane_balance_after,b866fec,stu_tile,final,65.0,0.0,7.3,3,0,17200,2548,stage spread 92.0 ps (A4 715.1 ps slack +119.8); no register over 21 sinks and no flow copies; routed netlist proved equal to the RTL
lane_balance_before_no_recovery,0794c6c,stu_tile,final,72.4,0.0,4.1,1,0,16923,2493,threshold recovery off in a scratch copy of the flow; stage spread 210.0 ps (A4 599.8 ps slack +236.2)
lane_balance_after_no_recovery,b866fec,stu_tile,final,65.8,0.0,6.8,3,0,17181,2551,lane of b866fec with the flow of 0794c6c and the threshold recovery off; stage spread 84.9 ps (A4 719.8 ps slack +115.0)
tile_first_route,85132b7,stu_tile,final,39.2,0.0,10.0,0,0,16785,2414.6,sign-off func SS setup and FF hold; 70 registers over 24 sinks; lane stages 207.9 ps apart
tile_copies_recovery,2b9677d,stu_tile,final,34.2,0.0,10.1,0,0,16886,2454.4,118 register copies and 5087 cells to RVT; no register over 24 sinks; stages 116.2 ps apart
tile_split_a4,b866fec,stu_tile,final,33.9,0.0,10.5,0,0,17200,2514.7,RTL splits A3 and A4 and copies the aligner controls; no flow copies; stages 92.0 ps apart
top_first_route,b7d4f9d,stu_top,final,142.7,0.0,2.8,0,5669,18102,2320.3,first whole sign-off on routed tile views; the south tiles sit one height low in the GDS (relative LEF path) so drc and lvs fail
top_gds_paths,21f9a29,stu_top,final,142.7,0.0,2.8,0,0,18102,2320.3,GDS merge with absolute LEF paths; drc clean; lvs counts 1008 tile n-wells as untied under the top's tap master
top_tile_taps,fe2ce31,stu_top,final,118.4,0.0,9.0,0,0,18334,2354.2,the tile's tap cell at the top and the APB reset split of 1bedf0e; every timing layout and deck check passes
top_signoff_pass,01c6cda,stu_top,final,118.4,0.0,9.0,0,0,18334,2354.2,layout of top_tile_taps after the tile's whole run was repeated on the same RTL; SIGNOFF PASS with 29 checks
tile_signoff_pass,513df7d,stu_tile,final,33.9,0.0,10.5,0,0,17200,2514.7,whole sign-off run with all twelve bench runs; SIGNOFF PASS with 26 checks; IR 0.167%; power 2.21 mW at TT
release_signoff_tile,7457f78,stu_tile,final,33.9,0.0,10.5,0,0,17200,2514.7,clean checkout through make signoff; SIGNOFF PASS with 27 checks
release_signoff_top,7457f78,stu_top,final,118.4,0.0,9.0,0,0,18334,2354.2,clean checkout through make signoff; SIGNOFF PASS with 30 checks; own checks passed; 19 minutes for both levels
eco_stage_as_built,58aa4e9,stu_tile,eco,42.4,0.0,9.6,,0,21279,3124.8,ECO stage on the routed tile changed nothing (flow setup +35.49 and hold +9.84 ps at FF against margins of 5 and 7 ps); sign-off timing checks only; area is cells without taps and fill
eco_stage_planted,58aa4e9,stu_tile,eco,14.3,0.0,10.0,,0,21588,3148.5,copy of eco_stage_as_built with planted damage (flow setup -476 ps; hold -17.5 ps at FF; 73 slew and 1 capacitance violations) repaired by the ECO with 327 cells added and 52 resized; sign-off timing and routing checks only
top_before_repair_buffers,d36dff1,stu_top,final,120.6,0.0,0.7,,,19349,2471.1,five-lane top at the 1.14 tile outline before the SRAM clock change; 10402 repair buffers of which 2715 hold and 1397 on SRAM inputs; sign-off timing checks only
top_repair_buffers,0036f8a,stu_top,final,140.1,0.0,8.2,,0,18000,2335.5,SRAM clocks through taps that climb the tree until the SRAM inputs meet hold; 9035 repair buffers of which 1184 hold and 18 on SRAM inputs; sign-off timing checks only
top_turned_macros,0036f8a,stu_top,final,,,,,0,18810,,trial with weight macros 0 3 6 and 9 turned upside down; read-data buffers 1450 to 735 but write-word buffers 1599 to 2327 and 9841 repair buffers in all; not kept and not timed by sign-off
tile_five_synthesis,e5ecd4b,stu_tile,synth,,,,,,19283,2676.7,first five-lane synthesis of the tile and its floorplan; core 68.958 x 75.600 um; record lanes_five
top_five_floorplan,e5ecd4b,stu_top,floorplan,,,,,,8051,1259.5,first five-lane top floorplan on the 1.10 tile; die 389.934 x 300.024 um with a 19.872 um margin; record lanes_five
tile_five_route,e5ecd4b,stu_tile,final,34.9,0.0,8.6,,,21399,,first routed five-lane tile; sign-off timing and layout checks only; power and IR not measured because the bench failed at the load on the routed netlist; record lanes_five
tile_ratio,7fa6098,stu_top,floorplan,,,,,,,,tile core 1.14 high over wide; tile 69.876 x 79.380 um; top die 355.428 x 273.564 um at about 5 um margin; timing not kept; record tile_ratio
fanout_margin,7b95c07,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,frozen RTL; largest register fanout 22; ECO stage changed nothing; sign-off figures in signoff.csv; record fanout_margin
fanout_margin,7b95c07,stu_top,final,128.6,0.0,6.9,1,0,17933,2340.1,frozen RTL; global route overflow one track on one gcell edge; largest top register fanout 21; record fanout_margin
release_five_first,00e6f23,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,clean checkout through make signoff; SIGNOFF PASS with 27 checks; record release_five_signoff
release_five_first,00e6f23,stu_top,final,128.6,0.0,6.9,,0,17933,2340.1,clean checkout through make signoff; SIGNOFF PASS with 30 checks; own checks passed; acceptance check failed on the four-lane tables of the integration notes; IR read the four-lane bump feed points; 26 min 52 s
release_five_stale_sources,f7f4c51,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,clean checkout through make signoff; SIGNOFF PASS with 27 checks; record release_five_signoff
release_five_stale_sources,f7f4c51,stu_top,final,128.6,0.0,6.9,,0,17933,2340.1,clean checkout through make signoff; SIGNOFF PASS with 30 checks; own checks and acceptance check passed; IR read the four-lane bump feed points and is set aside; 51 min 55 s
release_five_signoff,996a8a1,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,clean checkout through make signoff; SIGNOFF PASS with 27 checks; IR 0.154% VDD; record release_five_signoff
release_five_signoff,996a8a1,stu_top,final,128.6,0.0,6.9,,0,17933,2340.1,clean checkout through make signoff with the five-lane bump feed points; SIGNOFF PASS with 30 checks; own checks and acceptance check passed; IR 0.996% VSS at the top and 1.138% in all; 47 min 0 s on eight threads
release_1_0_trial,f9530aa,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,fresh clone in a scratch folder through make signoff then signoff run --release; SIGNOFF PASS both times with 27 checks; lock not applicable there; die area 5555.3 of at most 5556; record release_1_0
release_1_0_trial,f9530aa,stu_top,final,128.6,0.0,6.9,,0,17933,2340.1,fresh clone in a scratch folder through make signoff then signoff run --release; SIGNOFF PASS both times with 29 checks; lock not applicable there; all four goals met; 52 min 43 s then 42 min 28 s
release_1_0,30f5108,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,release run: fresh clone through make signoff then signoff run --release; SIGNOFF PASS both times with 28 checks; die area 5555.3 of at most 5556; record release_1_0
release_1_0,30f5108,stu_top,final,128.6,0.0,6.9,,0,17933,2340.1,release run: fresh clone through make signoff then signoff run --release; SIGNOFF PASS both times with 30 checks; goals die area 97261.9 of 97262 and compute drain pass cycles 256 160 409; own checks and acceptance passed; 59 min 43 s then 14 min 54 s and 31 min 22 s on eight threads
top_before_scan_leaf,d6c9cfc,stu_top,final,128.6,0.0,6.9,,0,17933,2340.1,release layout rebuilt before the scan restitch; 875 buffers on the top's scan stitches of which 815 hold; sign-off timing checks only; record top_scan_leaf
top_scan_leaf_trial,bb36f2d,stu_top,final,,,,,,17196,,trial with leaves ordered by their own centroids and not by branch; 177 scan stitch buffers of which 113 hold; flow setup 127.8 ps and hold 10.6 ps at final; not kept and not timed by sign-off
top_scan_leaf,bb36f2d,stu_top,final,106.4,0.0,10.5,,0,17171,2252.1,top's chains stitched again by clock leaf after the tree; 89 scan stitch buffers of which 40 hold; 167 stitches between leaves and 36 between branches; setup loss on the write word into macro 11; sign-off timing checks only; record top_scan_leaf
top_area_baseline,d6c9cfc,stu_top,final,120.5,0.0,7.4,0,0,17933,2340.1,released layout counted by cause at global route: 9833 added buffers and inverters; write word 1794 read data 1538 broadcast 1623 drain 869 scan stitches 875
top_area_route_repair,164b5d8,stu_top,final,138.6,0.0,10.1,0,0,14182,,repair on routes only for a miss (none shown): 14157 placed at global route and 6057 added buffers; signoff --only slack electrical clocks setup +147.8 ps hold +9.8 ps
top_area_word_copies,164b5d8,stu_top,final,,,,,,15805,,tried and not kept: load word copies for each two macro pairs fenced beside their channels on an unmerged branch; 15757 placed at global route; write word 920 to 943 and scan stitches 834 to 1460
top_area_turned,892aa9d,stu_top,final,129.5,0.0,9.5,0,0,14058,,macros 0 3 6 8 9 turned to face the north row and moved onto the M4 tracks; read data 992 to 347 and write word 920 to 1337 at global route; 14021 placed there
top_area_wire_model,a8cc171,stu_top,final,126.8,0.0,9.0,0,0,13734,,placement estimates with the top's own layer mix (21.6 ohm and 0.171 fF a micron); 13705 placed at global route
top_area_word_copies_late,a8cc171,stu_top,final,91.0,0.0,9.6,0,0,14730,,tried and not kept: the load word copies again on the wire model layout; 14651 placed at global route; write word 1092 to 1087
top_area_scan_leaf,ae1238c,stu_top,final,128.1,0.0,10.4,0,0,12897,,chains stitched again by clock leaf on the wire model layout with the scan output buffers kept; scan stitch buffers 1006 to 47; 12881 placed at global route and 4782 added buffers
top_area_router_hold,1419f92,stu_top,final,101.8,0.0,10.4,0,0,13056,,router inputs keep 20 ps more hold behind the tree; 156 more hold buffers; acceptance hold at FF against the new tables +7.2 ps on ae1238c and +24.3 ps with the margin; 13035 placed at global route
top_area_first_half,1f49e19,stu_top,final,60.7,0.0,10.5,0,0,15691,,tried and not kept: a register of its own for a group's first half on an unmerged branch; a slew miss at global route started the whole repair; power 96.936 mW without the tiles' 19.52
release_1_1,9bd7a7b,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,release run: fresh clone through make signoff then signoff run --release; SIGNOFF PASS both times with 28 checks; tile unchanged from release 1.0; record release_1_1
release_1_1,9bd7a7b,stu_top,final,108.6,0.0,10.1,,0,13056,2045.0,release run: fresh clone through make signoff then signoff run --release; SIGNOFF PASS both times with 30 checks; goals met; own checks and acceptance passed; power 116.4622 mW; 56 min 30 s for make signoff on eight threads
eco_registered_tx_ready,329d408,stu_top_eco,route,,,,,,,,first RTL patch registered tx_ready; its flop and hold buffers loaded the net behind the port buffer and trial routes lost 2.2 to 5.4 ps on tx_ready into u_drain.stored[3]; replaced by the stall read from registers; record eco_drain_stalls
eco4,d73cd89,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,trial sign-off of the ECO configuration: SIGNOFF FAIL on levels (no tile run on the GDS; power 97.02 mW without the tiles) goals (nets_rerouted 1537 over the first bound 1370) and record (no row yet); every other check passed; record eco_drain_stalls
eco_record,9f79063,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,signoff run --record on the ECO then --only levels power --record after the tile's own run: power 116.545 mW; rows committed in db1e978; record eco_drain_stalls
release_1_2,db1e978,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,release run: fresh clone through make signoff; SIGNOFF PASS with 28 checks; tile unchanged; record release_1_2
release_1_2,db1e978,stu_top,final,108.6,0.0,10.1,,0,13056,2045.0,release run: released top rebuilt by make signoff; SIGNOFF PASS with 30 checks; power 116.46 mW; record release_1_2
release_1_2,db1e978,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,release run: make signoff then signoff run --release on the ECO configuration; SIGNOFF PASS both times with 32 checks; cells added 796 removed 189 moved 0 nets rerouted 1537; power 116.545 mW; accept-top passed after the insertion table moved to 1.2; record release_1_2
release_1_2_final_first,ed71ad2,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,confirming release run: SIGNOFF FAIL in make signoff and in signoff run --release only because the faults check could not copy the project (no space left on device); every other check passed and accept-top passed; record release_1_2
release_1_2_final,ed71ad2,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,confirming release run from an empty build folder: SIGNOFF PASS with 28 checks; record release_1_2
release_1_2_final,ed71ad2,stu_top,final,108.6,0.0,10.1,,0,13056,2045.0,confirming release run: released top SIGNOFF PASS with 30 checks; record release_1_2
release_1_2_final,ed71ad2,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,confirming release run: make signoff passed whole in 107 min 13 s (accept top PASS) and signoff run --release SIGNOFF PASS with 32 checks in 50 min 17 s; figures equal release_1_2; record release_1_2
gls_timed_ss,2e39365,stu_top_eco,final,,,,,,,,timed gate-level simulation at SS (max delays) with the routed tile in all eight instances: make gls-timed passed; 800 results equal to the model; 0 timing-check rows; 8 min 4 s and 2.00 GB; the timed scan shift after it passed; record gls_timed
gls_timed_ff,2e39365,stu_top_eco,final,,,,,,,,timed gate-level simulation at FF (min delays): make gls-timed passed; 800 results equal to the model; 0 timing-check rows; 7 min 22 s and 2.02 GB; the timed scan shift after it passed; record gls_timed
gls_timed_ss_seed2,2e39365,stu_top_eco,final,,,,,,,,make gls-timed-run GLS_SEED=2 at SS (pclk 4695 ps after clk): passed; 800 results; 0 timing-check rows; 7 min 32 s; record gls_timed
gls_timed_ff_seed2,2e39365,stu_top_eco,final,,,,,,,,make gls-timed-run GLS_SEED=2 at FF: passed; 800 results; 0 timing-check rows; 5 min 49 s; record gls_timed
release_1_3_signoff,8e8d9b3,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,make signoff on a clean clone outside the lock's folder (lock not applicable): stu_tile and stu_top SIGNOFF PASS; stu_top_eco SIGNOFF FAIL on faults 4 of 5 (stall_count_unmasked not caught by sign-off's bench); own checks, budgets, accept top, late synchronizer runs and timed simulations at SS and FF passed; 8915 s; record release_1_3
test_gls_timed_13,9d1c200,stu_top_eco,final,,,,,,,,make test-gls-timed on the development build with release_1_3's ECO report for port timing: setup_arc hold_cut and tile_unannotated each rejected; 206 s on four threads; record gls_timed
release_1_3,9d1c200,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,release run: fresh clone beside the lock from an empty build folder; make signoff SIGNOFF PASS with 28 checks; signoff run --release SIGNOFF PASS with 28 checks (lock and record passed); record release_1_3
release_1_3,9d1c200,stu_top,final,108.6,0.0,10.1,,0,13056,2045.0,release run: make signoff and signoff run --release SIGNOFF PASS with 30 checks each; power 116.51 mW; record release_1_3
release_1_3,9d1c200,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,release run: make signoff passed whole in 6600 s (own checks; budgets; accept top; late synchronizer runs; timed simulations and scan shifts at SS and FF) and signoff run --release SIGNOFF PASS with 32 checks; faults 5 of 5; nets rerouted 1537 (at most 1876); power 116.59 mW; record release_1_3
power_trace_13,9d1c200,stu_top,final,,,,,,,,signoff run --only power on copies of release_1_3's databases with the benches of ed71ad2 and 9d1c200: tile 2.44003 to 2.44559 mW and tops +0.043 mW from the 11 extra random draws of the 5-cycle power-on reset; record power_trace_13
grade_measure_909,b483a9c,stu_tile,final,-48.0,,,,,21407,,the released tile timed at 909 ps at SS with sign-off's parasitics: loop stages sum -101.6 ps; every failing cell SLVT +9.7 ps; in-place threshold repair -1.9 ps; record grade_1100
tile_1100_first,b483a9c,stu_tile_1100,final,31.4,0.0,9.8,0,0,22293,3182.5,first attempt at 909 ps: synthesis at 909 ps and the flow's threshold swaps by slack; SLVT 14.5%; utilization 58.53% placed; SIGNOFF PASS with 27 checks (--record); record grade_1100
top_1100_first,b483a9c,stu_top_1100,final,81.4,0.0,10.6,0,0,13267,,full flow at 909 ps on release 1.2's pins (committed copy) and macro placement; every check passes but bench (stalls sweep at 909 ps) and what needs it (gatesim run, mutants, coverage), listed in signoff/pending; record grade_1100
gls_timed_1100,2e2a48d,stu_top_1100,final,,,,,,,,make gls-timed GRADE=1100 at SS and FF with clk at 909 ps: 800 results equal, 0 timing-check rows, 36 unapplied port wires (rx_ready tx_valid tx_data apb_pready apb_pslverr); timed scan shift at 100 MHz PASS at SS and FF; record grade_1100
release_1_4,92c2f02,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,release run: make signoff (both grades side by side; 7301 s; exit 0) and signoff run --release SIGNOFF PASS with 28 checks; figures equal release_1_3; record release_1_4
release_1_4,92c2f02,stu_top,final,108.6,0.0,10.1,,0,13056,2045.0,release run: SIGNOFF PASS with 30 checks in make signoff and with the release bars; record release_1_4
release_1_4,92c2f02,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,release run: SIGNOFF PASS with 32 checks in make signoff and with the release bars (faults 5 of 5); own checks; accept top; late runs; timed runs at SS and FF; record release_1_4
release_1_4,92c2f02,stu_tile_1100,final,31.4,0.0,9.8,,0,22293,3182.5,release run: SIGNOFF PASS with 28 checks in make signoff and with the release bars; record release_1_4
release_1_4,92c2f02,stu_top_1100,final,81.4,0.0,10.6,,0,13267,2109.1,release run: SIGNOFF OPEN with 26 checks passed in make signoff and SIGNOFF FAIL with the release bars on the pending bench items (stalls sweep at 909 ps); own checks; accept top; timed runs at SS and FF pass; power 126.73 mW; record release_1_4
stall_sweep_grades,7d34dc7,stu_top_eco,bench,,,,,,,,sign-off bench on the patched RTL at 1.0 GHz: 16 of 16; single-stall sweep 84 stalls at pclk 10.230 ns and shifts 1 to 21 as in release 1.2; every run log equal to release_1_4's; record release_1_4_1
stall_sweep_grades,7d34dc7,stu_top_1100,bench,,,,,,,,sign-off bench at 909 ps: 16 of 16; sweep 96 stalls at pclk 10.674 ns and shifts 1 to 24; offsets -20 to 100 all read; fails only on the five pending rows; scratch with 21 shifts fails (no read at offset 0 and 8 more); record release_1_4_1
top_1100_function,7d34dc7,stu_top_1100,function,,,,,,,,pending rows removed: bench 16/16; gatesim 24/24; lines 898/898; branches 353/353; mutants 30/30 and 18/20; record release_1_4_1
eco_function_141,7d34dc7,stu_top_eco,function,,,,,,,,bench 16/16; gatesim 24/24; lines 898/898; branches 353/353; mutants 30/30 and 18/20; faults 5 of 5; record release_1_4_1
release_1_4_1,5a1bf0f,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,release run: make signoff (both grades; 8190 s; exit 0) and signoff run --release SIGNOFF PASS with 28 checks; databases and figures equal release_1_4; record release_1_4_1
release_1_4_1,5a1bf0f,stu_top,final,108.6,0.0,10.1,,0,13056,2045.0,release run: SIGNOFF PASS with 30 checks in make signoff and with the release bars; figures equal release_1_4; record release_1_4_1
release_1_4_1,5a1bf0f,stu_top_eco,final,108.3,0.0,10.3,,0,13663,2128.2,release run: SIGNOFF PASS with 32 checks in make signoff and with the release bars (faults 5 of 5; mutants 30/30 and 18/20); own checks; accept top; late runs; timed runs at SS and FF; record release_1_4_1
release_1_4_1,5a1bf0f,stu_tile_1100,final,31.4,0.0,9.8,,0,22293,3182.5,release run: SIGNOFF PASS with 28 checks in make signoff and with the release bars; figures equal release_1_4; record release_1_4_1
release_1_4_1,5a1bf0f,stu_top_1100,final,81.4,0.0,10.6,,0,13267,2109.1,release run: SIGNOFF PASS with 30 checks in make signoff and with the release bars (bench at 909 ps; lines 898/898; branches 353/353; mutants 29/30 with survivor 24 and 18/20); own checks; accept top; late runs; timed runs at SS and FF; record release_1_4_1
first_load_slew,1654648,stu_top_1100,final,,,,,,,,electrical failed: scan_out_buffer_scan_out_43/Y slew 0.3204 ns over 0.32 at SS; BUFx4 at the top's scan outputs followed; record first_load_message
first_load_layout,1c96c6c,stu_top,final,149.4,0.0,9.9,,0,13254,2060.4,mended RTL with the pin plan and BUFx4 scan outputs; every layout and logic check passed; record first_load_message
first_load_layout,1c96c6c,stu_top_eco,final,138.4,0.0,10.3,,0,13778,2132.7,ECO on the rebuilt top: cells added 767 removed 243 moved 0 nets rerouted 1627; every layout and logic check passed; record first_load_message
first_load_layout,1c96c6c,stu_top_1100,final,37.7,0.0,9.4,,0,13398,2095.6,worst setup rx_valid to rx_ready; every layout and logic check passed; record first_load_message
release_1_5,9215302,stu_tile,final,44.0,0.0,9.5,,0,21407,3135.5,release run: SIGNOFF PASS with 28 checks in make signoff and with the release bars; database equal to release_1_4_1; record release_1_5
release_1_5,9215302,stu_top,final,149.4,0.0,9.9,,0,13254,2060.4,release run: SIGNOFF PASS with 30 checks with the release bars; rebuilt from the mended RTL; record release_1_5
release_1_5,9215302,stu_top_eco,final,138.4,0.0,10.3,,0,13778,2132.7,release run: SIGNOFF PASS with 32 checks with the release bars (faults 5 of 5; mutants 30/30 and 18/20); own checks; accept top with the notes of 27cf859; late runs; record release_1_5
release_1_5,9215302,stu_tile_1100,final,31.4,0.0,9.8,,0,22293,3182.5,release run: SIGNOFF PASS with 28 checks in make signoff and with the release bars; database equal to release_1_4_1; record release_1_5
release_1_5,9215302,stu_top_1100,final,37.7,0.0,9.4,,0,13398,2095.6,release run: SIGNOFF PASS with 30 checks with the release bars (mutants 30/30 and 18/20); own checks; accept top with the notes of 27cf859; late runs; record release_1_5
gls_port_wires,64724c8,stu_top_eco,final,,,,,,,,timed simulation at SS with a scratch SDF lacking the apb_pready and apb_pslverr port wires: 34 neither applied nor unresolved and 36471 applied (36 with them); record release_1_5
