run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile_first_synthesis,0b2514a,stu_tile,synth,-94.6,-11412.1,,,,15048,2063.3,ideal clocks and wires by fanout before repair; the layout estimate meets 1000 ps with 0 ps to spare
tile_growth_five,0b2514a,stu_tile,detail_place,38.5,0.0,,,,16516,2318,placement growth 0.05; utilization 56.69% fails the floorplan check
tile_rvt_in_repair,0b2514a,stu_tile,detail_place,53.9,0.0,,,,16665,2329,RVT free in repair; RVT 50.5% LVT 33.0% SLVT 16.4%; not kept
tile_first_placement,0b2514a,stu_tile,detail_place,41.2,0.0,11.8,,,16544,2328,SS with placement parasitics and ideal clocks; utilization 57.96%; LVT 93.4% SLVT 6.4%
tile_pins_packed,9b7e58d,stu_tile,detail_place,45.5,0.0,,,,16490,2323,pins packed two tracks apart (floorplan of 9b7e58d's parent); HPWL 54796 um
tile_pins_spread,9b7e58d,stu_tile,detail_place,40.5,0.0,,,,16468,2326,pins four tracks apart over the whole edge; HPWL 55042 um; utilization 57.80%
top_first_placement,ae13fe5,stu_top,detail_place,-36.8,-71.7,18.0,,,14440,2091,SS with placement parasitics and ideal clocks; only scan_en paths miss; tile instances without parameter overrides and 800-flop chains in a scratch copy
top_grid_estimate,ae13fe5,stu_top,detail_place,,,,,,14440,2091,static drop with assumed powers (159 mW); VDD 1.33% VSS 1.88%; 47 bumps a rail at 40 um and 12 um pads
