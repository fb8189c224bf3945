run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
bank_cts_1,2026-12-25,l15i_bank,cts,-0.106,-0.935,-0.071,,,4560,84445e1,SRAM clocks hung on the nearest register leaf (285 ps against 178 ps at the fill registers); hold repair stopped by RSZ-0060 at 2713 buffers; placement before scan stitching
bank_cts_2,2026-12-25,l15i_bank,cts,0.000,0.000,-0.030,,,,d58487f,SRAM clocks on own buffers 50 ps ahead of the mean (169 ps); setup repaired to +0.2 ps; hold repair at 15 ps margin stopped by RSZ-0060 at 2159 buffers on 2754 SI endpoints
bank_cts_3,2026-12-25,l15i_bank,cts,0.0001,0.000,0.0098,,,4745,d58487f,hold margin 10 ps and buffers up to 40%; 2924 hold buffers; slow hold +16.8 ps
bank_grt_1,2026-12-25,l15i_bank,grt,-0.0032,-0.0176,0.0100,0,,4782,d58487f,no overflow (M3 40% used); 9 endpoints short on rst_n to clock-gate enables; started detailed routing
bank_route_1,2026-12-25,l15i_bank,route,,,,0,57,,d58487f,detailed routing held at 54 to 121 markers from the eighth iteration and was stopped after 53 minutes: M4 shorts with the SRAM obstruction at pins off the M4 track grid (DRT-0418); SRAM y 4.05 um is no multiple of 0.048
decomp_place_1,2026-12-25,l15i_decomp,place,-0.1287,-0.576,,,,8844,d58487f,RTL with four-job lanes and scan chains; job_beats to job_room takes 14 levels after a 700 ps input budget
decomp_cts_1,2026-12-25,l15i_decomp,cts,-0.1534,-188.05,-0.0382,,,10273,42c5d35,every failing endpoint starts at rst_n (2814 ring data flops at up to -89 ps; ring clock-gate enables -153 ps); 14154 hold buffers
decomp_grt_1,2026-12-25,l15i_decomp,grt,,,,83,,,42c5d35,stopped after three rounds of extra iterations; 80 gcells over by 1 or 2 across the middle SRAM pair (M6 only) and at the south pin group
decomp_grt_2,2026-12-25,l15i_decomp,grt,-0.1688,-331.6,,0,,,f964b0f,adjustment 0.10 on M6 and 0.20 on M4: no overflow after three extra iterations; repair left WNS at -169 ps on 7228 endpoints and was stopped after 1680 iterations
bank_grid_1,2026-12-25,l15i_bank,cts,0.0010,0.000,0.0100,,,4760,f964b0f,variant grid: floorplan copy with the SRAMs at y = 4.32 um on the M4 track grid; 2737 hold buffers; no DRT-0418 warning
bank_grid_2,2026-12-25,l15i_bank,grt,0.0000,0.000,0.0100,0,,4767,f964b0f,variant grid: no overflow; setup met at global route
bank_grid_3,2026-12-25,l15i_bank,route,,,,0,0,4767,f964b0f,variant grid: detailed routing clean after 5 iterations (3131 335 166 4 0) in 29 minutes; fill cells added
bank_grid_4,2026-12-25,l15i_bank,final,0.0081,0.000,0.0065,0,0,4767,f964b0f,variant grid: extracted at each corner; slow hold +26.1 ps; static drop 2.9 mV on VDD; whole flow 36 minutes
decomp_place_2,2026-12-25,l15i_decomp,place,0.0097,0.000,,,,8844,6927584,RTL with a local reset register and precomputed job results; setup met at placement
decomp_cts_2,2026-12-25,l15i_decomp,cts,-0.0321,-0.0321,-0.0330,,,10105,6927584,tree left 19 clock-gate enables short (-147.3 ps) and repair brought them to -32.1 ps on one (u_align.u_window_gate); 13400 hold buffers left -33.0 ps (SS) and -32.8 ps (FF) (RSZ-0064); 17 minutes
bank_place_plan,2026-12-25,l15i_bank,place,0.0508,0.000,,,,,,outline of the plan (104.4 x 92.3 um) at 49.8% utilization; the floorplan check rejected it
bank_place_sized,2026-12-25,l15i_bank,place,0.0375,0.000,,,,4570,,outline sized from the synthesized area (92.5 x 92.3 um); +41.7 ps with the sign-off SDC
bank_place_scan,2026-12-25,l15i_bank,place,0.0386,0.000,,,,4450,783617c,scan chains stitched after global placement; 2769 tie cells removed
decomp_place_window,2026-12-25,l15i_decomp,place,-0.0025,-0.046,,,,9242,,window in registers; every failing path from rst_n (sign-off SDC)
decomp_place_dtime,2026-12-25,l15i_decomp,place,0.0097,0.000,,,,8844,3f4d9ab,local reset register and precomputed job room; +60.9 ps at global placement
top_place_r1,2026-12-25,l15i_top,global_place,-0.7135,-1224.9,,,,55365,,test_mode free in the flow; adder map
top_place_r6,2026-12-25,l15i_top,place,-0.0047,-0.005,,,,56456,,-35.7 ps at global placement; ideal clocks
ci_bank_place,2026-12-25,l15i_bank,place,0.0585,0.000,,,,,dd91a7d,CI on a clean checkout; SRAMs on the M4 grid; utilization 54.6%
ci_decomp_place,2026-12-25,l15i_decomp,place,0.0332,0.000,,,,,dd91a7d,CI on a clean checkout; SRAMs on the M4 grid; utilization 54.1%
decomp_cts_3,2026-12-25,l15i_decomp,cts,-0.0120,-0.0507,0.0097,,,,a638b91,clock gates split into copies of at most 24 registers (53 gates into 409); before repair -361.1 ps (window-gate enables); 9510 hold buffers; hold met at both corners
decomp_grt_3,2026-12-25,l15i_decomp,grt,-0.0056,-0.0145,0.0064,0,,,a638b91,no overflow (M2 45.8% used); setup -5.6 ps on the aligner's window-gate enables
bank_final_1,2026-12-25,l15i_bank,final,0.0081,0.000,0.0065,0,0,4767,a638b91,"base flow with the SRAMs on the M4 grid; detailed routing 3131 335 166 4 0 markers; the same figures as the trial variant grid; SIGNOFF PASS (setup +13.1 ps SS, hold +6.5 ps FF)"
top_place_1,2026-12-25,l15i_top,place,0.0051,0.000,,,,,e7a154d,ten scan chains (2800 x 9 and 164 on hclk); bank views from its routed database and the decompressor's from its global route; ideal clocks
top_cts_trial,2026-12-25,l15i_top,cts,-0.0564,-8.625,0.0097,,,,d45969b,trial with the decompressor's view from its global route (ideal clocks inside): 36 clock gates into 108 copies; 7493 hold buffers; -56.4 ps only from scan_en to hclk scan enables under the flow's clk-to-hclk bound (flow SDC fixed); next worst -7.9 ps u_miss to u_axi_rd
decomp_route_3,2026-12-25,l15i_decomp,route,,,,0,20099,,a638b91,detailed routing on four threads: first pass 49 minutes and 20099 markers (M2 eolKeepOut 5523); second pass half done at 15129 after 34 minutes; stopped
decomp_grt_4,2026-12-25,l15i_decomp,grt,-0.0166,-0.0637,0.0059,0,,,a638b91,M2 0.50 M3 0.35 M4 0.25 M6 0.10 (variant dgrt): M5 11.5% and M6 33.5% used; no overflow
decomp_final_1,2026-12-25,l15i_decomp,final,-0.0145,-0.0804,0.0043,0,0,7155,054ab41,variant dgrt (M2 0.50 M3 0.35 M4 0.25 M6 0.10; eight threads): detailed routing 16827 2315 1425 ... 22 1 1 0 markers in about 75 minutes; sign-off failed only slack (-14.5 ps on ten window-gate enables)
decomp_eco_1,2026-12-25,l15i_decomp,eco,0.0071,0.000,0.0043,0,0,,a36bda6,threshold swap on the routed database: 42 cells to SLVT on paths within 5 ps of missing setup; no wire changed
decomp_signoff_1,2026-12-25,l15i_decomp,signoff,0.0075,0.000,0.0043,0,0,7155,31bd071,SIGNOFF PASS after the threshold-swap ECO; drop 0.40%; clock latency 258 ps and skew 61.4 ps at SS
top_grt_1,2026-12-25,l15i_top,grt,,,,54369,,,e7a154d,first global route: 30 extra iterations; 38200 of the overflow from the clk root nets crossing the decompressor with double spacing; the rest from the miss unit split across the decompressor
top_cts_2,2026-12-25,l15i_top,cts,-0.2319,-22.817,0.0098,,,,31bd071,fill channel kept free (soft blockage); 5962 hold buffers; every setup miss from the clk reset synchronizer to reset-gated outputs and registers
top_grt_2,2026-12-25,l15i_top,grt,,,,1641,,,31bd071,clock nets across partitions without their non-default rule: overflow 11104 / 6891 / 4595 / 1641 at extra iterations 5 / 10 / 15 / 20; most of it in the fill channel's east end
top_grt_3,2026-12-25,l15i_top,grt,,,,211,,,e28e996,second global route: two rounds of 30 extra iterations in 57 minutes (11104 / 6891 / 4595 / 1641 / 300 in the first); ended with 211 (GRT-0116) mostly in the south channel under the pin groups; no routes saved; top not routed
top_cts_3,2026-12-25,l15i_top,cts,0.0007,0.000,0.0098,,,56778,82dcd7c,nine third-stage copies of the clk reset synchronizer and the south band at 18.9 um: the reset misses (-231.9 ps in top_cts_2) are gone; 4881 hold buffers (5962 before); hold +12.8 ps SS and +9.8 ps FF; bindex SRAM clocked 85 ps and bank 3 39 ps after their targets
top_grt_4,2026-12-25,l15i_top,grt,-0.4950,-59.5,,0,,,82dcd7c,global route with the 18.9 um south band: no overflow left (6046 / 4493 / 1119 / 615 / 492 / 123 at extra iterations 5 to 30 then 0); setup repair then stuck at -495 ps on 235 endpoints of u_ctrl (index_base and dict_base) and was stopped after 17 minutes
top_grt_a,2026-12-25,l15i_top,grt,-1.8544,,,0,,,82dcd7c,the same global route without repair (SKIP_INCREMENTAL_REPAIR) for diagnosis: the clk root net ran from its pin east along the south band up the bank 2-3 channel into the north region; no route used M7 over a partition
top_cts_cb,2026-12-25,l15i_top,cts,0.0006,0.000,0.0099,,,,82dcd7c,CTS_BUF_DISTANCE 60 on the same placement: register clock arrival 25 ps lower; south-west registers still about 100 ps after the north region's
top_grt_5,2026-12-25,l15i_top,grt,-0.1811,-42.6,-0.1182,0,,,66873b4,M7 over the partitions in use (M8 in the range at no capacity): no overflow and M7 2.3% used; setup repair from -415.4 to -181.1 ps (51 endpoints all u_ctrl loading on the drained condition); hold repair from 2343 endpoints and -74.9 ns TNS to -31.1 ns after 1320 iterations (45 minutes) with -118.2 ps at u_bank3/fill_data[140] unmoved; stopped
top_cts_r4,2026-12-25,l15i_top,cts,0.0013,0.000,0.0114,,,,c3297c6,idle reports registered in u_ctrl; tree with CTS_BUF_DISTANCE 60; 6725 hold buffers; hold +11.4 ps SS and +9.9 ps FF on placement estimates
top_grt_r4,2026-12-25,l15i_top,grt,,,,17,,,c3297c6,global route with M7 over the partitions: 17 gcells left after 30 extra iterations (allowed); the incremental route after repair_design then stopped on one gcell at the south edge among the axi_rdata pins (GRT-0116)
top_grt_6,2026-12-25,l15i_top,grt,-0.0580,-0.491,-0.0228,0,,,4e135a8,top_r4 databases; M4 and M6 at adjustments 0.15 and 0.10 (0.25 before): no overflow after the 15 extra iterations that it needed (4 / 461 / 221 at 5 / 10 / 15) in 4 minutes; wirelength 820358 um (959268 in top_grt_r4); no repair (SKIP_INCREMENTAL_REPAIR); setup -58.0 ps in u_miss (ready_head to entry state); hold -20.5 ps SS (core3 request address into port 3) and -22.8 ps FF (fill data into bank 0)
top_final_1,2026-12-25,l15i_top,final,-0.0504,-0.313,-0.0179,0,0,56969,4e135a8,top_r4 databases routed from top_grt_6 on eight threads: detailed routing 16940 3409 2795 113 3 0 markers in about 55 minutes; GDS with both partitions merged; setup -50.4 ps SS; hold -15.3 ps SS and -17.9 ps FF; no repair after global route
flat_1,2026-12-25,l15i_top,flat,,,-0.0426,,,,4e135a8,make flat-timing on the final netlists of all three levels (four sessions of about 2 minutes): setup met into inside and out of every instance; 32 hold items failed (bank 0 fill_data port budget -42.6 ps FF); v2 budgets proposed
handoff_top_1,2026-12-25,l15i_top,handoff,,,,,,,85130a7,make handoff-top from run top_final_1: GDS LEF netlist SPEF SDC and Liberty at slow typical and fast (one corner a session) with both budget versions; 36 files in build/handoff with its manifest
top_signoff_1,2026-12-25,l15i_top,signoff,-0.2212,,-0.0179,0,0,56969,85130a7,"full signoff run on top_final_1 in 33 minutes: 21 groups pass (drc on 205 of 1025 windows, lvs, routing, grid, crossings, gatesim, mutants); equiv rtl ir slack clocks electrical levels record fail and are listed in signoff/pending; setup -50.4 ps func SS and -221 ps in shift (rst_n to axi_arvalid); drop 3.16%"
top_signoff_2,2026-12-25,l15i_top,signoff,-0.2212,,-0.0179,0,0,56969,14e2e1e,full signoff run with --record after the partitions were signed off again: levels and record pass (their pending rows then removed); equiv rtl ir slack clocks electrical and goals open on their pending rows; 21 groups pass
top_equiv_1,2026-12-26,l15i_top,signoff,,,,,,,9c162fe,signoff --only equiv rtl crossings slack sdc constrained exceptions on top_final_1 with the partitions' scan inputs held at the RTL's tie and the resets held released in shift: 1940 of 1940 macro inputs and 4737 of 4737 registers proved; shift-mode output setup +8.48 ns SS (was -221 ps)
decomp_bench_1,2026-12-26,l15i_decomp,bench,,,,,,,6bcf196,signoff --only design bench coverage mutants gatesim power goals with the decompressor's own bench: mutants 27/30 and 17/20; coverage 100% lines and branches; gatesim 20/20; power 35.79 mW; lane rate 8.825 against 8.0 (goals fail; same-bank lines back to back wait a bus cycle)
ir_study_1,2026-12-26,l15i_top,ir,,,,,,,,the sign-off drop analysis of top_signoff_2 repeated on grid variants of the routed top_final_1 (grid rebuilt by pdngen and bumps moved): 3.15/3.03% as built; VDD bump over the decompressor 2.33%; M7 pair astride its centre 1.84/2.36%; M8 and M9 straps every 5 um 1.49/1.51%; at the decompressor's new 35.8 mW with the pair 0.136 um apart 1.61/1.72%
ir_study_2,2026-12-26,l15i_top,ir,,,,,,,8ae8765,the sign-off drop check alone (--only ir) on the routed top of top_final_3 with three bump tables: VDD and VSS 12.5 um west and east of the decompressor's centre 2.21/2.24%; VSS 25 um east in the row of the VDD bump over the centre 1.62/2.54%; VDD 12.5 um south and VSS 12.5 um north of the centre 1.72/1.74% (taken)
top_lane_1,2026-12-26,l15i_top,bench,,,,,,,6f4c978,signoff --only design bench coverage mutants on the top after the miss unit finishes entries from the fill route's beat 1: lane 9.083 cycles a line (9.584 before); bench 16/16; coverage 1369/1369 lines 646/648 branches; mutants 29/30 and 18/20 (new survivor: index_take stuck at 1); xcheck passes
model_2,2026-12-26,model,model,,,,,,,5b49f32,make model after the miss unit's earlier HOLD: messages 2386584 states in 64 s and bank_pipeline 693290 states in 77 s; No error found in both
top_lane_2,2026-12-26,l15i_top,bench,,,,,,,6aaa4e9,signoff --only design bench coverage mutants on the top with two line buffers a lane: lane 8.799 cycles a line (9.083 before); coverage 100% lines 99.7% branches; mutants 28/30 and 18/20; lane 1 waits for beats or jobs in 15% of the window
decomp_lane_2,2026-12-26,l15i_decomp,bench,,,,,,,6aaa4e9,signoff --only design bench coverage mutants goals with two line buffers a lane and the lane-window check in the bench: lane 8.000 (goal met); bench 10/10; coverage 100%; mutants 28/30 and 18/20
decomp_v1c_1,2026-12-26,l15i_decomp,grt,,,,,,,6aaa4e9,317.466 x 58.32 um outline with two line buffers a lane: 56% placed and 61% after the tree (1558 hold buffers); global route stopped while iterating on overflow
decomp_v1d_1,2026-12-26,l15i_decomp,grt,-0.0118,,,,,,6aaa4e9,323.298 x 60.75 um: 53% placed and 57% after the tree with 1652 hold buffers (9510 before); setup -11.8 ps after the tree's repair; global route 117 to 242 overflowing gcells at the middle SRAM pair; stopped after 155 extra iterations
decomp_v1e_1,2026-12-26,l15i_decomp,grt,,,,,,,6aaa4e9,decomp_v1d_1 with global-route adjustments M2 0.40 M4 0.15: 20 to 53 overflowing gcells; stopped
decomp_v1f_1,2026-12-26,l15i_decomp,grt,,,,47,,,6aaa4e9,decomp_v1d_1 with adjustments M2 0.30 M3 0.30 M4 0.10: global route failed with 47 overflow after 89 extra iterations; cause the four line buffers' beats meeting at the fill_data registers
decomp_v1g_1,2026-12-26,l15i_decomp,grt,-0.0186,-0.042,,0,,10823,,323.298 x 60.75 um with each lane selecting between its own two line buffers: 57% placed and 58% at global route; 1855 hold buffers; global route clean after 5 extra iterations in 6 minutes; setup -18.6 ps at global route
bank_v1b_1,2026-12-26,l15i_bank,signoff,0.0149,,0.0073,0,0,,e97ff36,bank routed with the chains put in order after the tree and its large clock gates split: 939 hold buffers at the tree (2737 before); tree skew 21.0 ps and insertion 184 ps at SS (45.6 and 206 before); utilization 57.3%; full sign-off on a copy of the configuration naming the variant passed every check but record (no row for the variant's name); drop 0.395%
top_t2a_1,2026-12-26,l15i_top,cts,,,,,,,,designed clock trunk on the 240.57 um outline and the first partitions: top registers 610.5 to 651.1 ps (skew 40.7 ps); partitions' register means within 10 ps of the top's; 2783 hold buffers
top_t2c_1,2026-12-26,l15i_top,cts,-0.301,,,,,,,402.732 x 223.56 um outline with the 302.562 x 56.16 um decompressor (early views): the miss unit spread out of the narrower south-west column and its merge compare missed setup by 262 ps after placement and about 300 ps after the tree
top_t2f_1,2026-12-26,l15i_top,grt,0.0027,,0.0100,0,,,,designed trunk with its wire RC calibrated and buffered test enable on the 240.57 um outline: skew 31.5 ps estimated after the tree and 52.8 ps at global route; partitions 24 to 27 ps early at global route; 1224 + 327 hold buffers; global route clean and its repair ran; setup +2.7 ps SS
top_t2h_1,2026-12-26,l15i_top,grt,-0.288,,0.0100,0,,,,the 1.8 to 1 outline with early views of the 302.562 um decompressor and the final trunk scripts: top registers 475 to 522 ps (skew 46.2 ps) and partitions within 18.4 ps of the top's mean at global route; 1584 hold buffers; global route clean after 27 extra iterations (repair skipped); the miss unit's merge compare -288 ps after the tree; a placement region for its registers (t2d) broke legalization (DPL-0036)
decomp_equiv_1,2026-12-26,l15i_decomp,equiv,,,,,,,3e9f66f,Yosys equiv_make equiv_struct equiv_simple and equiv_induct (equiv_status -assert) between the flattened decompressor of 6aaa4e9 and of 3e9f66f (the lane-level select): all 106349 matched signal bits proven in 697 s (the fill data select by induction); base case by a 12-frame check from reset on every matched signal and a 32-frame output miter; a wrong select left 256 bits unproven and failed
top_t2g_1,2026-12-26,l15i_top,grt,0.0025,,0.0100,0,,,,top_t2f_1 with the north region fed up the three bank channels: skew 42.0 ps at global route; partitions 14 to 31 ps early (the decompressor's pin still under it in the earlier views); 1285 + 330 hold buffers (609 in the band); global route and repair clean
ci_d5e8691,2026-12-26,all,ci,,,,,,,d5e8691,make ci on a clean clone with an empty HOME: 12 passed and 0 failed in about 20 minutes
ci_e4b7620,2026-12-26,all,ci,,,,,,,e4b7620,make ci on a clean clone with an empty HOME: 12 passed and 0 failed in about 20 minutes
decomp_v1b_1,2026-12-26,l15i_decomp,signoff,-0.00625,,0.00027,0,0,,e97ff36,"302.562 x 56.16 um outline on the RTL before the second line buffer (snapshot) with the new chain order and balance: 2006 hold buffers in the routed database (9949 before); tree skew 74.9 ps routed (14 leaf nets round the middle SRAM pair, hence the gate split at macros); setup -6.25 ps SS on cin_valid into the intake gates; clock slew 199 ps on 112 pins; utilization 59.1%; superseded by the 323.298 um outline"
decomp_final_2,2026-12-26,l15i_decomp,signoff,0.01017,0,0.003164,0,0,7962,ee271b4,the routed database of run decomp_v1g_1 (RTL of 3e9f66f; flow and outline as committed in e97ff36 and 3b2f558) taken as the base build; its first full sign-off failed only on slew (72 clock-gate enables at 0.362 ns against 0.32 ns) and hold (17 endpoints at FF; -9.6 ps loader to dictionary SRAM); the ECO then swapped 82 cells to SLVT for setup; 12 slew drivers to SLVT and 76 hold-path cells to RVT; SIGNOFF PASS with --record (runs/signoff/l15i_decomp.txt); lane 8.000 cycles a line; tree skew 43.5 ps; mean register arrival 281.9 ps
top_m1_1,2026-12-26,l15i_top,place,,,,,,,64664c7,first placement (RTL before df59d9f) with the decompressor 11 um from the core's east edge; the stitch stopped with FLW-0914 (chain 0 of 3046 flops): the clk flops of all levels come to 27418 and nine chains hold 27000
top_m2_1,2026-12-26,l15i_top,place,,,,,,,64664c7,as top_m1 with a placement region for the miss unit's registers and their input cones (10513 cells in the south-west column); global placement ignored the region (it read regions only through groups); identical placement to top_m1_2; the region was dropped
top_m1_2,2026-12-26,l15i_top,grt,0.0151,0,0.0100,0,,,64664c7,eleven scan chains (2603 to 2950 clk flops); miss unit in the 63.9 um south-west column; merge compare +111 ps at placement; with the bank views of run bank_v1b_1 and the decompressor's of decomp_final_2 before its ECO; global route clean; registers 66.0 ps apart at global route (gates_1 group 880 registers at 573.7 ps mean against 547.3 ps); partitions 19 to 39 ps before the top's mean
bank_final_2,2026-12-26,l15i_bank,signoff,0.014887,0,0.007278,0,0,1827,75d521d,the bank built again with the committed flow (chains in order after the tree and the gate split at 24); 42 minutes on four threads; utilization 57.3%; tree skew 19.4 ps and mean register arrival 192.2 ps (project's clock check); SIGNOFF PASS with --record (runs/signoff/l15i_bank.txt); its own testbench as an extra bench catches mutant 30 (30 of 30 and 20 of 20)
top_m3_1,2026-12-26,l15i_top,grt,,,,,,,48986f8,top_m1_2's tree lined up again after global route on its parasitics (a script after the router's own repair: trunk taps and macro pins padded towards the latest tap; 49 buffers in three rounds; groups from 507.8-573.7 ps to 564.3-581.2 ps); the hold repair that must follow stopped with EST-0104 (inconsistent parasitics state) in three tries; the script was left out of the flow
ci_1db8abc,2026-12-26,all,ci,,,,,,,1db8abc,make ci on a clean clone with an empty HOME: 12 passed and 0 failed in about 20 minutes
top_final_2,2026-12-26,l15i_top,route,0.0327,0,0.0100,0,255,,1db8abc,the top on the partitions of bank_final_2 and decomp_final_2 with the decompressor at the east edge: global route clean at +32.7 ps SS and +10.0 ps FF; registers 65.6 ps apart at global route (gates_1 at 548.0 ps mean); partitions 26 to 38 ps early; detailed route stopped by hand after its eighth pass at 255 violations; 270 of the 292 left after the fifth were Rect Only on the trunk's double-width nets (M5 213; M4 48); trunk rule changed to double spacing at the default width
top_final_3,2026-12-26,l15i_top,route,0.0336,0,0.0033,0,0,59349,15984c9,top_final_2 with the trunk at double spacing and the default width from the tree on: global route clean at +5.8 ps SS and +10.0 ps FF (1520 + 390 hold buffers); detailed route clean after 1 h 40 min on eight threads; routed +29.2 ps SS and -0.1 ps FF; the ECO took 167 slew drivers to SLVT and 16 hold cells to RVT: +33.6 ps SS and +3.3 ps FF; project's clock check: top registers 462.0 to 540.0 ps (78.0 ps) and partition means within 6.5 ps of the top's 499.2 ps
flat_2,2026-12-26,all,flat,,,,,,,15984c9,flat timing on the final netlists and extracted parasitics of top_final_3 (after its ECO); bank_final_2 and decomp_final_2; both corners and modes: setup and hold met into; inside and out of every instance; 36 items fail; all version 1 hold budgets at the partitions' edges (worst bank 0 scan_out 43.4 ps; decompressor fill_data 27.4 ps; bank 0 miss_valid 21.4 ps); proposal in runs/flat/flat_2_budgets_v2.csv; not applied
top_signoff_3,2026-12-26,l15i_top,signoff,0.03358,0,0.00423,0,0,4678,15984c9,full sign-off with --record of top_final_3 after its ECO: 24 checks pass (equiv; rtl; crossings; routing; drc; lvs; levels; power; bench; coverage; mutants 28 and 18 among them); slack and clocks pass but failed on their pending rows (removed); open: electrical (92 pins over slew; 9 drivers over capacitance at SS on the fill bus); ir (VSS 2.31%; VDD 1.62%); goals (lane 8.799 at the pins)
top_pending_1,2026-12-26,l15i_top,signoff,0.03358,0,0.00423,,,,47a25fa,signoff run --only slack;clocks;electrical;ir;goals on the database of top_signoff_3 with the slack and clocks rows removed from the pending list: slack 39 of 39 and clocks 16 of 16 pass; electrical and ir open on their rows; goals could not run without the bench figures of a full run (a partial run's error; not a result)
ci_5f05f1a,2026-12-26,all,ci,,,,,,,5f05f1a,make ci on a clean clone with an empty HOME: 12 passed and 0 failed in about 20 minutes; the commits after it touch only run records and the README
clock_eco_1,2026-12-26,l15i_top,eco,0.0483,0,0.0052,,,,902ba6a,the clock ECO (flow/l15i_top/clock_eco.tcl) tried on a copy of the routed and ECO'd database of top_final_3: 70 threshold swaps on the taps' own buffers in 12 rounds; top registers 462.0-540.0 ps (78.0 ps) to 474.9-516.0 ps (41.1 ps); partitions within 2.7 ps of the top's mean; eco_vt after it: +48.3 ps SS and +5.2 ps FF; gates_3 stays 19 ps early (every own buffer at RVT)
ci_a38ceca,2026-12-26,all,ci,,,,,,,a38ceca,make ci on a clean clone with an empty HOME: 12 passed and 0 failed (runs/ci/a38ceca.txt)
top_rb_1,2026-12-26,l15i_top,grt,,,,0,,,37f097e,the global-route stage with clock_rebalance.tcl on a copy of top_final_3's tree: first try stopped in repair_design on EST-0104; with a placement estimate clearing the new nets' marks the group means went from 509.6-557.2 ps to 548.2-564.9 ps (43 buffers) and the repair ran (412 hold buffers)
top_final_4,2026-12-26,l15i_top,route,0.0149,0,0.0036,0,0,,902ba6a,the top from synthesis with the taps lined up on a trial global route (498.2-552.5 ps to 512.0-552.5 ps; 14 buffers); 20% slew and capacitance margin; block index SRAM on the south band; flow of 37f097e: global route clean at +0.7 ps SS and +10.0 ps FF (74 buffers; 780 hold buffers); detailed route clean after 1 h 32 min on eight threads; routed -26.0 ps SS and -9.2 ps FF with the registers 75.4 ps apart; clock ECO of 902ba6a (94 swaps): 40.7 ps apart; timing ECO (45 slew drivers to SLVT; 3 hold cells to RVT): +14.9 ps SS and +3.6 ps FF
flat_3,2026-12-26,all,flat,,,,,,,3b8b716,flat timing on the final netlists and extracted parasitics of top_final_4 (after its ECOs); bank_final_2 and decomp_final_2; both corners and modes; Liberty of all three flavours (a first try with the LVT views alone failed on 39 masters linked as black boxes): setup and hold met into; inside and out of every instance; 30 items fail; all version 1 hold budgets at the partitions' edges (worst bank 1 scan_out 55.4 ps); version 2 derived from it (flow/budgets/v2.csv)
top_signoff_4,2026-12-26,l15i_top,signoff,0.014879,0,0.005348,0,0,4714,902ba6a,full sign-off with --record of top_final_4 after its ECOs: 26 checks pass (DRC; LVS; equiv; slack; clocks; mutants 28 and 18 among them); ir 1.72% VDD and 1.75% VSS failed only on its stale pending row (removed); open: electrical (4 pins over slew at SS; 6 scan inputs without a port buffer; no capacitance violation) and goals (lane 8.799 at the pins)
top_pending_2,2026-12-26,l15i_top,signoff,,,,,,,902ba6a,signoff run --only ir;electrical;goals on top_final_4 with the ir row removed and the electrical row rewritten: ir 2 of 2 passed; electrical open on its row; goals could not run without the bench (not a result)
targets_4,2026-12-26,all,targets,,,,,,,902ba6a,make targets on top_final_4 with the partitions of bank_final_2 and decomp_final_2: utilization; channels (9.72 um under the block index SRAM); outline; SLVT (top 0.2%); SRAMs and clocks pass; top registers 491.4-532.1 ps (40.7 ps); partitions' means 509.9-511.9 ps against 510.9 ps; the IR split fails on top_signoff_4's report (its stale pending item is not understood) and passes on top_pending_2's: VDD 2.163% (decompressor 0.439% + top 1.724%) and VSS 2.571% (0.825% + 1.746%) against 3%
scan_top_4,2026-12-26,l15i_top,scan,,,,,,,ff3865a,make scan-sim-top on the routed top of top_final_4: 11 chains shift their patterns; balance rule passes
top_pb_1,2026-12-26,l15i_top,place,,,,,,,7c36312,the top through placement with the scan stitch buffering every scan input at a level with blocks: all 11 scan_in ports drive a scan_in_buffer (6 had met a partition's scan input directly on top_final_4); make scan-sim-top at placement: 11 chains shift their patterns
bank_v2_1,2026-12-26,l15i_bank,route,0.0006,0,0.0061,0,0,,2f80e2f,the bank built again on the second budget version (constraints of 5a05383) in variant v2: 557 + 40 hold buffers; detailed route clean in 32 min on four threads; routed -2.0 ps SS and -1.2 ps FF; the new bank ECO with 5 ps of setup margin (15 cells to SLVT; 2 to RVT): +0.6 ps SS and +6.1 ps FF in the flow's report; promoted to base
bank_signoff_v2_1,2026-12-26,l15i_bank,signoff,-0.000662,,,,,,2f80e2f,sign-off of bank_v2_1: slack failed on one endpoint at SS (-0.66 ps; rst_n to a clock-gate enable); stopped by hand once the ECO was run again
bank_final_3,2026-12-26,l15i_bank,signoff,0.013127,0,0.006159,0,0,1799,ba90294,bank_v2_1's routed database with the ECO run again at 10 ps of setup margin (73 cells to SLVT; 2 to RVT; +14.3 ps SS and +6.1 ps FF in the flow's report); SIGNOFF PASS with --record: +13.1 ps SS; +6.2 ps FF; 56.9% utilization; drop 0.40%; mutants by the top bench alone 93.3%
ci_ba90294,2026-12-26,all,ci,,,,,,,ba90294,make ci on a clean clone with an empty HOME: 12 passed and 0 failed (runs/ci/ba90294.txt)
top_slew_1,2026-12-26,l15i_top,grt,,,,,,,e2282d7,study on top_final_4's global-route database: the drivers of 2 of the 4 slew pins (AO221x1 on bank 0's req_tag[12] and req_set[3]; 21.6 and 20.7 fF of 107 um wire) read 276.7 and 263.4 ps against the 256 ps target of the 20% margin; repair_design -slew_margin 20 run again finds 126 slew violations; resizes 2 and buffers 2 nets; leaves both; cause not found
decomp_v2_1,2026-12-26,l15i_decomp,route,0.0054,0,0.0069,0,0,,ba90294,the decompressor built again on the second budget version (constraints of 5a05383) in variant v2 and promoted to base (the build of decomp_final_2 kept as v1final): 412 + 133 hold buffers (1855 + 220 before); global route -2.2 ps SS; detailed route clean in 2 h 04 min on eight threads; routed -14.0 ps SS and +6.9 ps FF; ECO at 5 ps of setup margin (19 cells and 4 slew drivers to SLVT): +5.4 ps SS and +6.9 ps FF in the flow's report; sign-off not run
decomp_signoff_v2_1,2026-12-26,l15i_decomp,signoff,0.005415,0,0.006928,0,0,7842,4c404dc,sign-off with --record of decomp_v2_1 after its threshold-swap ECO: 27 checks pass (DRC; LVS; equiv; slack +5.4 ps SS and +6.9 ps FF; mutants among them); electrical fails on 5 pins over slew at SS (worst u_intake.u_beat_gate.u_icg/ENA 0.333 ns against 0.32: an OR2x2 SLVT driving eleven clock-gate enables over 140 um); mean register arrival 280.8 ps (the top's lead of 282 ps stands)
bank_slew_1,2026-12-26,l15i_bank,eco,,,,,,,,the slew ECO (flow/lib/eco_slew.tcl) on a copy of bank_final_3: no driver within 5% of the slew limit; database left as it was (the bank's worst slew at sign-off is 0.250 ns)
top_f5_1,2026-12-26,l15i_top,route,0.0104,0,0.0100,0,,,a26d607,the top from synthesis on both version 2 partitions (bank_final_3; decomp_v2_1) in variant f5: scan stitch with a buffer at every scan input; global route +10.4 ps SS and +10.0 ps FF; stopped an hour into detailed routing once the slew fix after global route was written (the slew that repair leaves would have needed it); its placement and tree kept for the next run
decomp_slew_1,2026-12-26,l15i_decomp,eco,,,,,,,a26d607,a routed-database slew ECO on a copy of decomp_v2_1 (5 drivers resized: four AO21x1 to x2 and the OR2x2 enable driver to OR2x4; 15 nets marked): the detailed router worked the whole block again (1971 then 1835 violations in its first two passes; 19 GB) and stopped in the third on a pin without access (DRT-1231 on a scan flop's SI that no resize touched); abandoned
bank_slew_2,2026-12-26,l15i_bank,eco,,,,,,,a26d607,the same ECO on a copy of bank_final_3 with a 30% margin to force a resize (1 driver) and the guides of every other net cleared: the wires stayed (88778 um) but the detailed router found 415 violations in its first pass and 401 in the second on nets it could not rip up; stopped; the slew fix moved to the end of the global-route stage
ci_90dec38,2026-12-26,all,ci,,,,,,,90dec38,make ci on a clean clone with an empty HOME: 12 passed and 0 failed (runs/ci/90dec38.txt)
decomp_v2_2,2026-12-26,l15i_decomp,route,0.0245,0,0.0061,0,0,,90dec38,decomp_v2_1's placement and tree (build kept as variant v2a) routed again from global route with the slew fix: 35 drivers over 256 ps after repair; 32 resized; 4 left (two SDFHx1 barred by the dont-use list; OA211x2 and BUFx24 with no larger size; all under the 320 ps limit); global route -2.2 ps SS; detailed route clean in 2 h 14 min on eight threads beside the top's; routed -29.9 ps SS; ECO at 5 ps of margin (36 cells to SLVT): +24.5 ps SS and +6.1 ps FF in the flow's report; mean register arrival 281.2 ps (the top's lead of 282 ps stands)
decomp_final_3,2026-12-26,l15i_decomp,signoff,0.024529,0,0.006112,0,0,7843,90dec38,SIGNOFF PASS with --record of decomp_v2_2 on version 2: 28 checks pass; +24.5 ps SS; +6.1 ps FF; no pin over slew; mutants 2 of 2 items; utilization 56.9%; power 40.3 mW (runs/signoff/l15i_decomp.txt)
top_final_5,2026-12-26,l15i_top,route,0.0087,0,0.0027,0,0,,90dec38,top_f5_1's placement and tree (variant f5; promoted to base; top_final_4 kept as f4) routed again from global route with the slew fix and the partitions' views of bank_final_3 and decomp_v2_1: rebalance 27 buffers; 355 drivers over 256 ps; 332 resized (the request-bus AO221x1 among them); 235 hold buffers; global route +10.4 ps SS and -8.1 ps FF; detailed route clean in 1 h 15 min on eight threads; routed +22.8 ps SS and -5.2 ps FF; clock ECO (60 swaps): registers 50.6 to 36.8 ps apart; timing ECO (9 slew drivers to SLVT; 7 hold cells to RVT): +8.7 ps SS and +2.7 ps FF in the flow's report; the GDS merged once decomp_v2_2 was routed
top_signoff_5,2026-12-26,l15i_top,signoff,,,,,,,90dec38,"full sign-off of top_final_5 on views of bank_final_3 and decomp_v2_2; stopped by hand after 11 minutes once the cause of its crossings and constrained failures was found: the views had read the LVT Liberty alone, so the bank's SLVT and RVT ECO cells linked as black boxes and scan_out[0] (chain 0 ends on an RVT flop) lost its arc; it had shown crossings (2 unlisted: bank 0 and bank 2 scan_out[0] to their own scan_in); constrained (4 endpoints); slack (hold -0.96 ps at FF; 3 endpoints from core3_req_addr); electrical (1 pin at 0.3202 ns against 0.32)"
abstract_fault_1,2026-12-26,l15i_bank,abstract,,,,,,,,top_abstract.tcl's new black-box check on the bank of bank_final_3 with the LVT Liberty alone (the old way): fails as it should (23 masters; 73 SLVT and 2 RVT cells); with all three flavours the views are written and the bank's scan_out[0] has its arc again
flat_4,2026-12-26,all,flat,,,,,,,90dec38,flat timing on top_final_5 (after its ECOs); bank_final_3; decomp_v2_2; version 2 budgets: setup and hold met inside every instance; 3 items fail; all at the decompressor's south inputs: rst_n arrives 535.2 ps against the 420 ps budget (-115.2 ps); cin_valid holds 53.3 ps against 60 ps at FF in both modes (runs/flat/flat_4_summary.txt)
targets_5,2026-12-26,all,targets,,,,,,,90dec38,make targets-utilization; channels; outline; slvt; srams; clocks on top_final_5; bank_final_3; decomp_v2_2: all pass; top registers 510.8 to 547.6 ps (36.8 ps); partitions' means 529.2 to 531.4 ps against the top's 528.6 ps; decompressor 56.9%; SLVT bank 0.7%; decompressor 0.1%; top 0.2%
scan_top_5,2026-12-26,l15i_top,scan,,,,,,,dadcb09,make scan-sim-top on the routed top of top_final_5: 11 chains shift their patterns (3014 shift cycles after 2958 flush cycles); balance rule passes; every scan input port drives a buffer
top_eco_e6,2026-12-26,l15i_top,eco,0.0087,0,0.0027,,,,dadcb09,"trial of the top's ECO on a copy of top_final_5's routed database (variant e6) with 8 ps of hold and 3% of slew in hand: 266 drivers to SLVT; 95 cells to RVT; the worst hold at FF stays +2.7 ps in the flow's view, since the path from core3_req_addr[9] that sign-off reads at -0.96 ps has only RVT cells left (input buffer and AND2x2); a delay cell there needs routing; not promoted and the settings not kept"
top_signoff_6,2026-12-26,l15i_top,signoff,0.008673,0,-0.000961,0,0,4751,dadcb09,full sign-off with --record of top_final_5 on views of all three flavours: 26 checks pass (DRC; LVS; equiv; rtl; crossings; constrained; clocks; ir 1.69% VDD and 1.71% VSS; mutants 28 and 18; coverage); slack fails on hold at FF (-0.96 ps; 3 endpoints from core3_req_addr[9] into u_port3's entry 0; setup +8.7 ps SS); open: electrical (1 pin: _44001_/A 0.3202 ns against 0.32 at SS; no scan input without a buffer) and goals (lane 8.799 at the pins); the IR split passes on its report (VDD 2.088%; VSS 2.443%)
handoff_2,2026-12-27,all,handoff,,,,,,,2f0683a,make handoff with HANDOFF_BANK_RUN=bank_final_3 HANDOFF_DECOMP_RUN=decomp_final_3 HANDOFF_TOP_RUN=top_final_5 HANDOFF_FLAT_RUN=flat_4: 66 files in build/handoff with the manifest and its checksums (views of all three flavours; one session a corner); built from the best routed databases; the top among them is not signed off
ci_2f0683a,2026-12-27,all,ci,,,,,,,2f0683a,make ci on a clean clone with an empty HOME: 12 passed and 0 failed (runs/ci/2f0683a.txt)
top_eco_e7,2026-12-27,l15i_top,eco,0.0087,0,0.0020,,,,2bc9588,trial of the top's ECO with its new steps on a copy of top_final_5's routed database (variant e7; flow/lib/eco_vt.tcl as committed next): the flow's SDC read again over the routed tree puts the worst hold where sign-off found it (-0.8 ps; it read +2.7 ps on the stage's own SDC); 9 drivers to SLVT and 2 neighbours swapped leave no pin over slew (_44001_/A was 320.2 ps); 18 cells to RVT; 38 cells for the partitions' input budgets (29 inputs early by the ECO's count; cin_valid among them); 7 clock buffers below port 3's entry gates to SLVT: worst hold +2.0 ps at FF; setup +8.7 ps at SS
flat_e7,2026-12-27,all,flat,,,,,,,2bc9588,flat timing on the top of top_eco_e7 (bank_final_3; decomp_v2_2): every budget met but one; u_decomp rst_n arrives 481.0 ps against 420 ps (535.2 in flat_4; the ECO counted 483.4 ps); cin_valid now passes (runs/flat/flat_e7_summary.txt)
release_1_partitions,2026-12-27,all,release,,,,,,,2bc9588,first part of release run release_1 on a clean clone in /var/cache/l15i_release: make -j2 signoff-bank signoff-decomp from synthesis (00:41 to 04:31 UTC): the bank SIGNOFF PASS (28 passed; +13.1 ps SS; +6.2 ps FF) and the decompressor SIGNOFF PASS (29 passed; +24.5 ps SS; +6.1 ps FF); the same figures as bank_final_3 and decomp_final_3 to the digit (runs/release/release_1_partitions.txt)
top_f6_1,2026-12-27,l15i_top,route,,,0.0058,0,1,,2be45b3,the top from synthesis with the decompressor's own reset copy (variant f6; routed on four threads; the make target pins eight; beside the release's decompressor for memory): global route hold -23.1 ps at FF after the slew fix (351 drivers); detailed route in 3 h 11 min leaves 1 short on M6 between u_bank1 and net17786 at (104.92; 91.66) um; clock ECO 59 swaps; top registers 42.3 ps apart; ECO: worst hold +5.8 ps at FF; 94 cells for the partitions' budgets with cin_entry[0] left 39 ps late
top_signoff_f6,2026-12-27,l15i_top,signoff,,,,,,,f1b7e6f,signoff run with -D top=variant f6 (not recorded): slack passes (39 of 39); electrical passes (its pending row removed afterwards); routing fails on the one M6 short; the other checks as printed in build/f6_signoff.log
flat_f6,2026-12-27,all,flat,,,,,,,f1b7e6f,flat timing on the top of top_f6_1 (bank_final_3; decomp_v2_2): rst_n now arrives within its budget; one item fails in both modes: u_decomp cin_entry[0] setup -39.2 ps (459.2 against 420; a weak SDFHx1 on a late band leaf drives 19 fF)
top_eco_e8,2026-12-27,l15i_top,eco,,,0.0058,,,,f1b7e6f,trial of the ECO with the budget step's launch register and launch clock buffers on a copy of top_f6_1's routed database (variant e8): cin_entry[0] 428.2 ps by the launch flop to SLVT; 416.2 ps once two of its clock buffers take SLVT (each kept only while no partition input newly misses its hold budget); every budget met by the ECO's count
flat_e8,2026-12-27,all,flat,,,,,,,eeca706,flat timing on the top of trial top_eco_e8 (bank_final_3; decomp_v2_2; version 2 budgets): PASS; every instance meets setup; hold and its budgets in both modes and corners; the closest items: u_decomp cin_valid hold 0.2 ps over 60 ps (shift; FF) and cin_entry[0] 416.1 ps against 420 ps (runs/flat/flat_e8_summary.txt)
ci_eeca706,2026-12-27,all,ci,,,,,,,eeca706,make ci on a clean clone with an empty HOME: 12 passed and 0 failed (runs/ci/eeca706.txt)
top_signoff_e8,2026-12-27,l15i_top,signoff,0.04283,,0.003926,,,,eeca706,signoff run with -D top=variant e8 and its own --out (not recorded): slack 39 of 39 (+42.8 ps SS; +3.9 ps FF); electrical; clocks; crossings; constrained; ir; mutants and 14 more pass; routing fails on the one M6 short; size; equiv; gatesim; drc and lvs could not run (the trial folder holds no synthesis netlist or GDS); levels fails: the partitions' sign-off reports predate the top's RTL change (their benches read rtl/l15i_top.v); goals open (lane rate)
ci_ad7dab8,2026-12-27,all,ci,,,,,,,ad7dab8,"make ci on a clean clone with an empty HOME: 13 passed and 0 failed, route-fix-case among them (runs/ci/ad7dab8.txt)"
route_fix_bank_1,2026-12-27,l15i_bank,eco,,,,,0,,4c84f5d,trial of the routing repair (flow/lib/route_fix.tcl) on a copy of release_2's routed bank (6_final_route) with a planted report naming two signal nets: read back into a new session the router flagged 379 markers between kept clock wires (their double-spacing rule) and the M1 and M2 rails that it could not clear; with the rule off the kept nets during the route it rerouted the two nets in one round to 0 violations; instances; fillers (19158) and rules (253 nets) as before; the second round (nets beside a marker) was not exercised
release_2_bank,2026-12-27,l15i_bank,signoff,0.013127,,0.006159,0,0,8541.6,fe4f5d6,release run release_2 (make signoff on a clean clone): the bank from synthesis at fe4f5d6; sign-off at 4c84f5d SIGNOFF PASS with the figures of bank_final_3 to the digit; signoff run --release on the same database: SIGNOFF PASS (runs/release/release_2.txt)
release_2_decomp,2026-12-27,l15i_decomp,signoff,0.024529,,0.006112,0,0,19640,fe4f5d6,release run release_2: the decompressor from synthesis at fe4f5d6 (route 2 h 28 min on eight threads); sign-off at 4c84f5d SIGNOFF PASS with the figures of decomp_final_3 to the digit; signoff run --release: SIGNOFF PASS (runs/release/release_2.txt)
top_release_2,2026-12-27,l15i_top,signoff,0.035645,,0.005717,0,0,90035,4c84f5d,release run release_2: the top from synthesis on release_2's partition views (whole-outline blockages); detailed route 1 h 09 min on eight threads to 0 violations (the M6 short did not come back; the routing repair did nothing); sign-off in make signoff: SIGNOFF FAIL: 28 passed (slack 39 of 39; electrical; routing; drc; lvs; equiv; gatesim; clocks; ir; levels); goals open (lane rate 8.799; pending); record failed on top_signoff_6's recorded figures (runs/release/release_2.txt)
own_release_2,2026-12-27,all,own,,,,,,,4c84f5d,make own-checks on release_2's databases by hand after make signoff stopped: scan shift at every level; four-state reset; floorplan case; utilization; channels; outline; SLVT; SRAMs; clocks pass; targets-ir failed on a missing report (the --record run had emptied the top's sign-off folder); flat timing started (runs/release/release_2.txt)
flat_release_2,2026-12-27,all,flat,,,,,,,4c84f5d,final flat timing on release_2's three levels (version 2 budgets): FAIL on 3 budget items at the decompressor in both modes: job_valid setup -0.2 ps (SS); fill_free[2] and cin_data[119] hold -1.2 ps (FF); setup and hold met inside every instance (runs/release/release_2.txt)
top_release_2_record,2026-12-27,l15i_top,signoff,0.035645,,0.005717,0,0,90035,4c84f5d,signoff run signoff/l15i_top.toml --record -j 10 on release_2's top as make signoff left it: SIGNOFF OPEN: 28 passed; open: goals (lane rate 8.799; pending); record wrote its 17 figures (setup +35.6 ps; hold +5.7 ps; power 120.06 mW); superseded by top_release_2_eco
top_eco2,2026-12-27,l15i_top,eco,0.0356,,0.0047,,,,bfdda4e,trial: the ECO's swaps again on a copy of release_2's repaired route (variant eco2) with the partitions' input stubs (flow/lib/port_stubs.tcl; decompressor job_valid 18.0 ps at SS); RVT twins from SLVT on early paths; slower launch clock buffers where none is left; 208 budget swaps; flat timing FAIL on 2 items: u_decomp fill_data[107] hold at SS 41.0 against 40.0 ps in both modes (a slower clock root at the fill channel; outputs not yet counted)
top_eco3,2026-12-27,l15i_top,eco,0.0356,,0.0047,,,,20a54d6,trial: as top_eco2 with every clock buffer above a register that captures a partition output kept; 205 budget swaps; 11 inputs left early by the ECO's count; flat timing FAIL on 2 items: u_decomp cin_data[119] hold at FF 58.7 against 60.0 ps in both modes
top_eco4,2026-12-27,l15i_top,eco,0.0356,,0.0047,,,,dbb89aa,trial: outputs counted as the flat run counts them (the top's required time at the pin from the partition's register mean); a clock buffer swap kept while no more outputs come within 15 ps of their budgets; 206 budget swaps; 0 inputs left early or late by the ECO's count; flat timing PASS in both modes and corners
top_release_2_eco,2026-12-27,l15i_top,eco,0.0356,,0.0047,0,0,90035,500cd08,make top-eco-again in release_2's folder: the ECO's swaps again from release_2's repaired route (6_final_route) with the partitions' input stubs and output budgets (flow/lib/eco_vt.tcl); 206 budget swaps and 4 launch clock buffers to slower twins (band_west leaves 15 19 13 and its root); the ECO's own count: 0 inputs early or late; SS setup +35.6 ps; FF hold +4.7 ps
flat_release_2_eco,2026-12-27,all,flat,,,,,,,500cd08,final flat timing on release_2's partitions and top_release_2_eco (version 2 budgets; both modes and corners; extracted parasitics of every level): PASS; setup and hold met inside every instance; the closest budget items: setup 16.9 ps (u_bank0 scan_in[0] at SS) and hold 5.0 ps (u_decomp cin_data[119] at FF)
top_release_2_eco_record,2026-12-27,l15i_top,signoff,0.035645,,0.004888,0,0,90035,500cd08,"signoff run signoff/l15i_top.toml --record -j 10 on top_release_2_eco: SIGNOFF OPEN: 28 passed (slack 39 of 39: setup +35.6 ps SS, hold +4.9 ps FF; electrical; routing; drc; lvs; equiv; gatesim; clocks; ir; levels; mutants; coverage); open: goals (lane rate at the pins 8.799; pending); record wrote its 17 figures to runs/signoff.csv (29 min 33 s)"
handoff_3,2026-12-27,all,handoff,,,,,,,824537c,"make handoff in release_2's folder with HANDOFF_BANK_RUN=release_2_bank HANDOFF_DECOMP_RUN=release_2_decomp HANDOFF_TOP_RUN=top_release_2_eco HANDOFF_FLAT_RUN=flat_release_2_eco on a checkout with no uncommitted changes: 66 files in build/handoff with MANIFEST.csv (file, bytes, sha256, run, commit, source) and MANIFEST.sha256, which checks; GDS, LEF, netlist, SPEF and Liberty at slow, typical and fast (one corner a session), SDC of both modes, both budget versions and the flat report (about 16 min)"
ci_824537c,2026-12-27,all,ci,,,,,,,824537c,"make ci on a clean clone with an empty HOME: 13 passed and 0 failed in 18 min 36 s (runs/ci/824537c.txt)"
own_release_2_eco,2026-12-27,all,own,,,,,,,824537c,"make own-checks in release_2's folder on top_release_2_eco and release_2's partitions: PASS; scan shift through every chain at every level (bank 4; decompressor 4; top 11 with chain 9 on hclk) and its two planted faults found; four-state reset simulation (7722 checks; the faulty copy fails as it must); floorplan case; targets: utilization 56.9% and 56.9%; channels 8 of 8; outline 1.801; SLVT 0.7% 0.1% 0.3%; 13 SRAMs; clocks (top registers 485.6 to 524.6 ps; skew 39.0 ps; mean 502.3 ps; partitions' means 500.5 to 502.1 ps); IR split VDD 2.086% and VSS 2.441% against 3%; targets-fault; flat timing PASS and flat-timing-fault"
top_release_2_eco_rel,2026-12-27,l15i_top,signoff,0.035645,,0.004888,0,0,90035,824537c,"signoff run signoff/l15i_top.toml --release -j 5 --out build/signoff/l15i_top.release on top_release_2_eco: SIGNOFF FAIL: 29 passed (record 19 of 19 against the figures of top_release_2_eco_record; slack; electrical; routing; drc; lvs; equiv; gatesim; mutants; coverage; levels and the rest); failed: goals (the lane rate at the pins 8.799 against 8.0; under the release bars a pending goal fails) (52 min)"
release_2_final,2026-12-27,all,signoff,,,,,,,dce5fb8,"make signoff in release_2's folder at dce5fb8 on the databases built there (make found every stage up to date and rebuilt nothing) in 1 h 19 min: l15i_bank SIGNOFF PASS (28); l15i_decomp SIGNOFF PASS (29); l15i_top SIGNOFF OPEN (29 passed with record 19 of 19; open: goals on the pending lane rate); own checks all pass (scan shift at every level and its faults; four-state reset and its faulty copy; floorplan case; targets with the IR split; targets-fault; flat timing PASS; flat-timing-fault). The exit status was not captured and no target failed in the log: signoff exits 0 on OPEN, so this Makefile took the top as passed; from 24ede95 make signoff fails unless every verdict is SIGNOFF PASS"
ci_8cef1d5,2026-12-27,all,ci,,,,,,,8cef1d5,"make ci on a clean clone with an empty HOME: 13 passed and 0 failed in 17 min 58 s (runs/ci/8cef1d5.txt); the commits after it change only runs/ and the closing records"
