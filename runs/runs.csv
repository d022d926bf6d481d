level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date,commit
drp_slice,drp_slice_place_1,place,49.4,0.0,-,-,-,2349,2026-12-25,uncommitted
drp_switch,drp_switch_place_1,place,-73.8,-186673.3,-,-,-,4170,2026-12-25,uncommitted
drp_slice,drp_slice_place_2,place,1.6,0.0,-,-,-,2331,2026-12-25,uncommitted
drp_switch,drp_switch_place_2,place,0.1,0.0,-,-,-,4128,2026-12-25,uncommitted
drp_slice,drp_slice_cts_1,cts,-15.6,-56.5,-2.7,-,-,2740,2026-12-25,uncommitted
drp_switch,drp_switch_cts_1,cts,-109.6,-238587.0,-17.5,-,-,4652,2026-12-25,uncommitted
drp_slice,drp_slice_ci_place_1,global place,-,-,-,-,-,2334,2026-12-25,uncommitted
drp_slice,drp_slice_place_3,place,4.1,0.0,-7.0,-,-,2341,2026-12-25,uncommitted
drp_switch,drp_switch_place_3,place,0.1,0.0,-6.8,-,-,4187,2026-12-25,uncommitted
drp_slice,drp_slice_cts_2,cts,-29.6,-132.7,-7.4,-,-,2655,2026-12-25,uncommitted
drp_switch,drp_switch_cts_2,cts,-71.6,-126335.6,-32.0,-,-,4516,2026-12-25,uncommitted
drp_switch,drp_switch_place_4,place,-0.1,-0.1,-6.6,-,-,4180,2026-12-25,uncommitted
drp_slice,drp_slice_cts_3,cts,21.4,0.0,5.0,-,-,2579,2026-12-25,uncommitted
drp_switch,drp_switch_cts_3,cts,0.2,0.0,4.5,-,-,4486,2026-12-25,uncommitted
civet_drp,civet_drp_place_1,place,-19.6,-15892.6,-1.3,-,-,4690,2026-12-25,uncommitted
civet_drp,civet_drp_place_2,place,0.0,0.0,-2.2,0,-,4690,2026-12-25,uncommitted
drp_slice,drp_slice_route_1,detailed route (failed),4.0,0.0,5.0,0,-,-,2026-12-25,uncommitted
drp_switch,drp_switch_grt_1,global route (stopped),-,-,-,806 tiles,-,-,2026-12-25,uncommitted
civet_drp,civet_drp_place_3,place,0.0,0.0,-,-,-,4690,2026-12-25,uncommitted
civet_drp,civet_drp_cts_1,cts (failed),-,-,-2163.3,-,-,-,2026-12-25,uncommitted
drp_switch,drp_switch_place_5,cts,1.1,0.0,4.9,-,-,4546,2026-12-25,uncommitted
drp_slice,drp_slice_route_2,detailed route,6.6,0.0,-3.2,0,0,2581,2026-12-25,uncommitted
drp_slice,drp_slice_signoff_1,signoff (FAIL: slack electrical mutants),6.6,0.0,-3.2,0,0,2581,2026-12-25,uncommitted
drp_switch,drp_switch_route_1,detailed route (stopped),1.1,0.0,4.9,0,7863,4546,2026-12-25,uncommitted
drp_slice,drp_slice_route_3,route repair (stopped),-,-,-,-,-,-,2026-12-25,uncommitted
drp_switch,drp_switch_grt_2,global route,0.6,0.0,-,0,-,6346,2026-12-25,uncommitted
drp_switch,drp_switch_route_2,detailed route (failed DRT-0255),-,-,-,0,-,-,2026-12-25,uncommitted
drp_switch,drp_switch_route_3,detailed route,-13.0,-74.1,-,0,0,6334,2026-12-25,uncommitted
civet_drp,civet_drp_cts_2,cts,-195.8,-930.6,-6.2,-,-,5678,2026-12-25,uncommitted
drp_slice,drp_slice_eco_1,ECO detailed route (stopped: DRT-1231),-,-,-,-,-,-,2026-12-25,uncommitted
drp_slice,drp_slice_eco_2,ECO a0 and sign-off (PASS),8.6,0.0,5.2,0,0,2584,2026-12-25,uncommitted
drp_switch,drp_switch_eco_1,ECO round a0_1,-31.5,-,-4.3,0,0,-,2026-12-25,uncommitted
drp_switch,drp_switch_eco_2,ECO round a0,8.5,0.0,6.0,0,0,-,2026-12-25,uncommitted
civet_drp,civet_drp_cts_3,cts,-117.3,-46357.4,4.5,-,-,5760,2026-12-25,uncommitted
civet_drp,civet_drp_cts_4,cts (balanced tree),-41.5,-13500.0,4.3,-,-,-,2026-12-25,uncommitted
civet_drp,civet_drp_grt_1,global route of the balanced tree (failed GRT-0116),-,-,-,14,-,-,2026-12-25,uncommitted
civet_drp,civet_drp_route_1,detailed route and sign-off (OPEN),-300.9,-69610.0,-210.6,0,0,5661,2026-12-25,uncommitted
drp_switch,drp_switch_eco_3,eco,-43.3,-,7.6,-,0,-,2026-12-25,uncommitted
civet_drp,civet_drp_cts_3,cts,-57.2,-8955.5,5.0,-,-,5492,2026-12-25,uncommitted
civet_drp,civet_drp_route_2,detailed route and sign-off (OPEN),-1264.4,-268900,-684.3,0,0,5485,2026-12-25,uncommitted
civet_drp,civet_drp_grt_2,global route (first route no overflow; repair stopped),-289.0,-61154.1,-131.8,0,-,-,2026-12-25,uncommitted
drp_slice,make_signoff_1,signoff (PASS),8.6,0.0,5.2,0,0,2584,2026-12-25,48d6bef
drp_switch,make_signoff_1,signoff (OPEN: electrical),8.5,0.0,6.0,0,0,-,2026-12-25,48d6bef
civet_drp,civet_drp_route_3,detailed route and sign-off (make signoff),-1249.5,-301700,-686.7,0,0,5518,2026-12-25,48d6bef
civet_drp,civet_drp_place_4 run 1,place (3:2 outline; soft channel blockages),-1015.3,-649824,-,-,-,-,2026-12-26,uncommitted
civet_drp,civet_drp_place_4 run 2,place (hard channel blockages; west strip 10.8 um),-905.7,-1201496,-,-,-,-,2026-12-26,uncommitted
civet_drp,civet_drp_place_4 run 3,global route (west strip 21.6 um; stopped on GRT-0232 after repair),-213.1,-72289,-,99,-,-,2026-12-26,uncommitted
civet_drp,civet_drp_place_4 run 4,global route (scan pins by side),-134.8,-620,5.0,0,-,-,2026-12-26,cccf2de
civet_drp,civet_drp_route_4,detailed route and sign-off (scan chains by region),-50.8,-279,-14.0,0,6,5620,2026-12-26,8531ad1
drp_switch,drp_switch_eco_4,third closing round (incremental route),8.45,0.0,6.03,0,0,-,2026-12-26,uncommitted
drp_slice,make_signoff_2,closing round (incremental route) and sign-off,12.1,0.0,5.4,0,0,2584,2026-12-26,2dfb6d5
drp_switch,make_signoff_2,routed base before its closing rounds (rounds out of memory),-14.0,-,-3.5,0,-,-,2026-12-26,2dfb6d5
civet_drp,civet_drp_route_5,detailed route and sign-off without drc (dense grid; before its closing round),-49.0,-232.6,-19.8,0,-,5857,2026-12-26,6846d6c
civet_drp,civet_drp_route_5,drc of the fifth routed top (250 windows),-,-,-,-,0,-,2026-12-26,6846d6c
drp_switch,drp_switch_eco_5,fourth closing round (every wire routed again) and sign-off,11.1,0.0,5.3,0,0,4359,2026-12-26,b01a047
civet_drp,civet_drp_eco_1,first closing round (every wire routed again) and sign-off,-98.3,-460.4,3.7,0,3,-,2026-12-26,0cdb52b
drp_slice,drp_slice_b0_2,first B0 round (incremental route; ECO figures),1.1,-,-0.3,0,18,-,2026-12-26,f2acc98
drp_slice,drp_slice_b0_2,first B0 round after its mending passes (sign-off with -D variant=b0_1),0.4,0.0,0.15,0,0,2619,2026-12-26,0cdb52b
civet_drp,civet_drp_eco_2,second closing round (scan ports at the channels' ends; every wire routed again; timing sign-off),-23.2,-,-9.3,0,0,-,2026-12-26,ebb1167
drp_slice,drp_slice_b0_3,second B0 round (SLVT swaps before the session; incremental route) and B0 sign-off,7.1,0.0,0.6,0,0,2619,2026-12-26,79f59d4
civet_drp,civet_drp_eco_3,third (every wire routed again) and fourth (SLVT swaps; incremental route) closing rounds and sign-off,12.5,0.0,3.1,0,0,5989,2026-12-26,4a8e4f4
drp_switch,drp_switch_b0_2,B0 round with SLVT swaps first (incremental route; ECO figures; not closed),-8.9,-,1.9,0,46,-,2026-12-26,fa0ef2c
civet_drp,civet_drp_grt_3,committed base flow to global route in a fresh folder (scan pin plan in the floorplan),-74.8,-469.3,-,0,-,-,2026-12-26,a673db3
drp_switch,drp_switch_b0_3,B0 first round with drivers sized up (third start; sign-off's slack electrical routing drc groups after its mending passes),-8.6,-,-0.6,0,110,-,2026-12-26,6130431
drp_switch,drp_switch_b0_4,five B0 rounds (sizing in place; marked nets carried; no mending passes) and B0 sign-off,7.1,0.0,0.9,0,0,4383,2026-12-26,87d41c2
civet_drp,civet_drp_b0_1,B0 round up to its route (two starts; stopped in the route),8.9,-,-0.9,-,-,-,2026-12-26,77cdc3f
civet_drp,civet_drp_grt_4,base flow with long-hop repeaters in the clock stage to global route,-55.3,-1101.9,-,0,-,-,2026-12-27,befdee8
civet_drp,civet_drp_b0_2,three B0 rounds and B0 sign-off (every group but ir; SIGNOFF PARTIAL),9.0,0.0,0.5,0,0,6001.1,2026-12-27,253a840
drp_slice,civet_drp_b0_2,B0 sign-off again with the B0 checks' patch (SIGNOFF PASS),7.1,0.0,0.6,0,0,-,2026-12-27,18a126e
drp_switch,civet_drp_b0_2,B0 sign-off again with the B0 checks' patch (SIGNOFF PASS),7.1,0.0,0.9,0,0,-,2026-12-27,18a126e
all,make_signoff_3,make signoff THREADS=12 on a clean checkout (resuming steps; front end's second closing round stopped on GRT-0703),-,-,-,-,-,-,2026-12-27,18a126e
drp_slice,drp_slice_eco_2,closing round on the current ECO stage; A0 sign-off (SIGNOFF PASS),12.4,0.0,3.9,0,0,-,2026-12-27,15d3193
drp_slice,drp_slice_eco_2,first B0 round on that A0 database (second not run),-8.9,-,-0.3,-,58,-,2026-12-27,15d3193
drp_switch,drp_switch_eco_6,two closing rounds for make; A0 sign-off (SIGNOFF PASS),3.5,0.0,5.9,0,0,-,2026-12-27,48a950d
civet_drp,civet_drp_eco_4,routed base of the current base flow (analysis session),-17.4,-,-4.8,-,-,-,2026-12-27,70a85f5
civet_drp,civet_drp_eco_4,first closing round (whole-level route),-13.0,-,-0.9,0,-,-,2026-12-27,15d3193
civet_drp,civet_drp_eco_4,second closing round (incremental; best of three runs),-12.9,-,3.0,-,1,-,2026-12-27,37d8d82
drp_slice,make_signoff_4,closing round in make signoff (SIGNOFF PASS),12.4,-,3.9,0,0,-,2026-12-27,ca1b169
drp_switch,make_signoff_4,two closing rounds in make signoff (SIGNOFF PASS),3.5,-,5.9,0,0,-,2026-12-27,ca1b169
civet_drp,make_signoff_4,base flow global route (run ended with its machine in detailed route),-73.4,-,-,0,-,-,2026-12-27,ca1b169
civet_drp,civet_drp_eco_5,second round with useful skew and clock pull (a0v5),-1.3,-,-,-,-,-,2026-12-27,9ddc28e
civet_drp,civet_drp_eco_5,second round with skew window and wire repeater (a0v7),-1.0,-,3.0,-,2,-,2026-12-27,2ad485b
civet_drp,civet_drp_eco_5,third round (a0v8),-0.8,-,3.0,-,0,-,2026-12-27,2ad485b
civet_drp,civet_drp_eco_5,third round with every register under 5 ps (a0v9); sign-off clocks FAIL on port skew 53.9 ps,4.95,-,2.52,-,11,-,2026-12-27,14d9d54
civet_drp,civet_drp_place_5,placement region for the sequencer's state (GPL-0304 in three tries; not taken),-,-,-,-,-,-,2026-12-27,uncommitted
civet_drp,civet_drp_place_5,sequencer state and its input cone moved west after global placement (placement),-1158.8,-406131,-,-,-,-,2026-12-27,uncommitted
civet_drp,civet_drp_place_5,sequencer state and six gates moved west after global placement (global route),-102.1,-,-,0,-,-,2026-12-27,uncommitted
civet_drp,make_signoff_5,base flow after route (final report),-25.8,-27.7,-,0,-,-,2026-12-27,98e6513
civet_drp,make_signoff_5,first closing round a0_1 (whole-level route),-36.1,-,1.5,-,0,-,2026-12-27,272523c
civet_drp,make_signoff_5,second closing round a0_2 (stopped in its router check),-32.1,-,0.6,-,28,-,2026-12-27,272523c
drp_slice,make_signoff_5,closing round in make signoff (SIGNOFF PASS),12.4,-,3.9,0,0,-,2026-12-27,98e6513
drp_switch,make_signoff_5,two closing rounds in make signoff (SIGNOFF PASS),3.5,-,5.9,0,0,-,2026-12-27,98e6513
drp_slice,make_signoff_6,closing round in make signoff (SIGNOFF PASS),12.4,-,3.9,0,0,-,2026-12-28,3ac64bc
drp_switch,make_signoff_6,two closing rounds in make signoff (SIGNOFF PASS),3.5,-,5.9,0,0,-,2026-12-28,3ac64bc
civet_drp,make_signoff_6,base flow placement (timing repair),-53.1,-,-,-,-,-,2026-12-28,b65ad39
civet_drp,make_signoff_6,base flow global route (repair; stopped in detailed route),-113.3,-,-,-,-,-,2026-12-28,b65ad39
civet_drp,make_signoff_6_top,base flow placement (timing repair) with the input-stage moves,-24.2,-,-,-,-,-,2026-12-28,3f81e4a
civet_drp,make_signoff_6_top,base flow global route (repair),-74.6,-74.6,-,0,-,-,2026-12-28,3f81e4a
drp_slice,make_signoff_6,B0 round b0_1 after its route and three mending passes,-10.1,-,-0.4,-,-,-,2026-12-28,3ac64bc
drp_slice,make_signoff_6,B0 round b0 after its route,6.7,-,1.2,-,0,-,2026-12-28,3ac64bc
civet_drp,make_signoff_6_top,base flow after route (final report),-20.9,-105.4,-23.1,0,0,-,2026-12-28,3f81e4a
