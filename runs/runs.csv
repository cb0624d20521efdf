run,stage,rtl,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place1,place,first full RTL,81273,-8.0,-15.9,2.8,routable (tightest 116%),not routed,29071,ideal clocks; chain check and pin regions mended after it
place2,place,full RTL of 20:22,80179,-18.8,-96.8,-1.3,routable (tightest 116%),not routed,29289,ideal clocks; west pins between the store and the sampler; layout keeps synthesis's barred cells
place3,place,full RTL of 20:31,80662,-28.0,-403.9,-1.9,routable (tightest 118%),not routed,29387,floorplan check found two moment banks overlapping after place_macro moved one onto a track
place4,place,full RTL of 20:44,76457,-34.9,-36.6,2.9,routable (tightest 117%),not routed,28403,new outline 271.512 x 217.620 um; west pins sized from their counts; floorplan check clean; early sign-off constraint checks pass
cts1,cts,full RTL of 20:44,76457,0.3,0.0,-12.7,not routed,not routed,,SRAM clocks below the leaves (up to 506 ps against 482); 9729 hold buffers; stopped in its report
cts2,cts,full RTL of 20:44,76457,14.0,0.0,7.0,not routed,not routed,29559,SRAM clocks at the mean flop arrival; skew 62 ps; 7376 hold buffers
route1,global route,full RTL of 20:44,76457,-11.2,-22.5,-30.9,none (907 edges over the 0.2 adjustment),4 (M4 spacing at stacked SRAMs),30129,on cts2; 1888 clock buffers outside the exclusive fences; fill failed (DPL-0050)
cts3,cts,full RTL of 20:44,76457,0.7,0.0,4.3,not routed,not routed,29426,inclusive fences; buffers still outside them; skew 181 ps
cts4,cts,full RTL of 20:44,76457,10.9,0.0,9.4,not routed,not routed,28904,fences removed before the tree; skew 34 ps; 3667 hold buffers
route2,global route,full RTL of 20:44,76457,9.5,0.0,10.0,none (98 edges over the 0.2 adjustment),4 (M4 spacing at stacked SRAMs),29138,on cts4; detailed route 53 s
final1,final,full RTL of 20:44,76457,12.4,0.0,6.4,none,4 (M4 spacing at stacked SRAMs),29138,extracted; sign-off run stopped for the next pass
place5,place,full RTL of 20:44,76457,-198.8,-3051.6,3.5,routable (tightest 116%),not routed,28397,stacked SRAMs four rows apart; floorplan check clean
cts5,cts,full RTL of 20:44,76457,2.7,0.0,10.0,not routed,not routed,28918,skew 34 ps; 3684 hold buffers
route3,global route,full RTL of 20:44,76457,12.1,0.0,10.1,none (120 edges over the 0.2 adjustment),0,29117,detailed route 52 s with no violation
final2,final,full RTL of 20:44,76457,11.6,0.0,6.9,none,0,29117,extracted; sign-off: shift hold -96.6 ps (reg_clk into core_clk) and 148 scan enable pins over the slew limit at SS
cts6,cts,full RTL of 20:44,76457,3.4,0.0,10.0,not routed,not routed,28918,8 delay buffers ahead of the reg_clk tree; scan_en tree repaired with its constant lifted
route4,global route,full RTL of 20:44,76457,15.2,0.0,10.0,none (78 edges over the 0.2 adjustment),0,29127,detailed route 35 s with no violation
final3,final,full RTL of 20:44,76457,18.5,0.0,7.4,none,0,29127,extracted; sign-off subset: placement grid macros electrical routing pass; shift hold -7.2 ps at FF and -1.1 ps at TT on 5 ends; clocks unchecked (stopped)
cts7,cts,full RTL of 20:44,76457,2.0,0.0,2.9,not routed,not routed,,shift constraints in a mode of their own with slow and fast scenes in every repair; shift hold at FF +10.2 ps after the tree
final4,final,full RTL of 20:44,76457,11.7,0.0,6.0,none,0,,flow checks: setup and hold met in all four scenes; its files replaced final3's while the sign-off run full1 was still reading them
place7,place,RTL freeze cf83e69,76212,19.6,0.0,5.7,routable (tightest 120%),not routed,28388,outline frozen at 270.864 x 217.080 um; floorplan check clean
cts8,cts,RTL freeze cf83e69,76212,7.6,0.0,10.0,not routed,not routed,28952,tree spread 40.7 ps at SS after routing; reg_clk mean within 13 ps of core_clk
route6,global route,RTL freeze cf83e69,76212,14.2,0.0,10.1,none (99 edges over the 0.2 adjustment),0,29271,detailed route 52 s with no violation
final5,final,RTL freeze cf83e69,76212,16.0,0.0,8.4,none,0,29271,extracted; flow checks met in all four scenes (shift hold +8.4 ps at FF); targets 7 of 7; scan shift and four-state reset checks pass
full1,sign-off,full RTL of 20:44,76443,23.7,0.0,-7.2,none,deck: 467 M6.W.2 and 29585 V6.S,29127,whole sign-off on final3; VSS drop 5.48% in the southwest corner; shift hold -7.2 ps at FF; see runs/full1.rst
place8,place,RTL freeze cf83e69,76212,-6.1,-6.1,5.7,routable (tightest 119%),not routed,28391,grid with M6 and M7 straps and an M8/M9 mesh at a 5 um pitch per rail
cts9,cts,RTL freeze cf83e69,76212,14.2,0.0,10.0,not routed,not routed,28909,
route7,global route,RTL freeze cf83e69,76212,10.4,0.0,10.0,none (21 edges over the 0.2 adjustment),0,29134,detailed route 28 s with no violation
final6,final,RTL freeze cf83e69,76212,6.4,0.0,8.5,none,0,29134,extracted; flow checks met in all four scenes; targets 7 of 7; scan and reset checks pass; SLVT 9.8%
grid6,sign-off,RTL freeze cf83e69,76212,,,,none,0 (124 of 616 windows),29134,drc power ir grid on final6: IR drop VDD 2.23% and VSS 2.49%; 108.6 mW at TT
signoff1,sign-off,RTL freeze cf83e69,76197,10.9,0.0,8.4,none,0 (124 of 616 windows),29134,make signoff from a clean checkout of 7849351: SIGNOFF PASS; own checks pass; see runs/signoff1.rst
bumps1,sign-off,RTL freeze cf83e69,76197,,,,none,,29134,ir alone on final6 with the feed points on the stated bump map: VSS 3.78% (26.5 mV) fails; see runs/bumps1.rst
hold1,final,RTL freeze cf83e69,76212,,,,,,,hold buffers of final6 by endpoint class: 4802 scan inputs, 75 SRAM inputs, 52 crossings, 1354 other; see runs/hold1.rst
drcdraws1,sign-off,RTL freeze cf83e69,76197,,,,,0 in each of four draws of 124 windows,29134,drc alone with --seed 1 to 4 on final6; see runs/drcdraws1.rst
front3,front,RTL freeze d74d8b6,76934,,,,,,,lock design bench mutants coverage pass with twelve runs; lines 98.0% branches 96.6%; see runs/front3.rst
place9,place,RTL freeze d74d8b6,76934,-54.3,-9876.5,-1.2,,not routed,,OpenROAD standing in: legal on the sixth try; the clock tree stage stopped on -max_skew; see runs/place9.rst
place10,place,RTL freeze d74d8b6,76934,16.0,0.0,3.7,routable (tightest 120%),not routed,,layout tool again; repair buffers joined to their fence (-63.5 ps without); see runs/place10.rst
final7,final,RTL freeze d74d8b6,76934,15.1,0.0,7.6,none,0,,sign-off timing passes (+15.1 setup SS; +7.6 hold FF); 6229 hold buffers (4694 scan); VSS drop 3.33% fails; see runs/final7.rst
final8,final,RTL freeze d74d8b6,76934,20.1,0.0,2.8,none,0,,chains stitched by leaf clock net after the tree; hold margin 3 ps; 2361 hold buffers (356 scan); see runs/final8.rst
grid7,sign-off,RTL freeze d74d8b6,76934,,,,none,,,VSS drop split by layer on final7 (mesh 16.7 of 23.3 mV); mesh in sets VSS VDD VSS: VSS 2.76% VDD 2.37% pass; see runs/grid7.rst
final9,final,RTL freeze d74d8b6,76934,18.6,0.0,5.0,none,0,28927,mesh VSS VDD VSS; chains turned to end near their pins; 2005 hold buffers (288 scan); top check misses scan_out[2] at SS by 0.8 ps; see runs/final9.rst
signoff2,sign-off,RTL freeze d74d8b6,76919,18.6,0.0,5.0,none,0 (124 of 616 windows),28927,make signoff from a clean checkout of 3bc36b5: SIGNOFF PASS; IR VDD 2.36% VSS 2.76%; own checks pass but the top check; see runs/signoff2.rst
ci3,ci,RTL freeze d74d8b6,76934,,,,none,0,,.ci/run from a clean clone of a749ec9 with an empty HOME: every step passed in 13 minutes; layout lane to GDS again
drcdraws2,sign-off,RTL freeze d74d8b6,76919,,,,,0 in each of four draws of 124 windows,28927,drc alone with --seed 1 to 4 on final9; see runs/drcdraws2.rst
top1,top check,RTL freeze d74d8b6,76934,,,,,,,views of final9 rebuilt: scan_out[2] SS arc miss traced to the top flop's rise/fall setup asymmetry picking the other transition; arcs compared over both transitions: worst 1.0 ps SS / 0.5 ps FF; see runs/top1.rst
final10,final,RTL freeze d74d8b6,76934,18.5,0.0,5.0,none,0,28927,output port nets held during hold repair: no delay cell drives an output (was scan_out[1]); 2005 hold buffers; sign-off slack electrical clocks pass; see runs/final10.rst
front4,front,RTL freeze d74d8b6,76934,,,,,,,lock design bench coverage mutants pass with the gap checks and the state bench: mutants 30/30 and 20/20 control (18/20 by the main bench); lines 98.0% branches 96.6%
ci4,ci,RTL freeze d74d8b6,76934,,,,none,0,,.ci/run from a clean clone of 5d61cfd with an empty HOME: every step passed in 15 minutes
signoff3,sign-off,RTL freeze d74d8b6,76919,18.5,0.0,5.0,none,0 (124 of 616 windows),28927,make signoff from a clean checkout of 8315218: SIGNOFF PASS and every own check passes (top check 0 arcs beyond 5 ps); IR VDD 2.36% VSS 2.76%; see runs/signoff3.rst
release1,release,RTL freeze d74d8b6,76919,18.5,0.0,5.0,none,0 (124 of 616 windows),28927,signoff run --release on the build of signoff3 (8315218; the tag v1.0 made then is not in the repository): SIGNOFF PASS with no release bar failed; mutants 30/30 and 18/20 control by the main bench; record within 2%; see runs/release1.rst
eco1,eco,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,18.0,0.0,2.1,none,0 (124 of 616 windows),,15 SRAM clock gates by ECO on release 1.0 (8315218): 62.97 mW against 108.99; gate enables at least 34.7 ps at SS (spot table SLVT gates); 18 cells added 7 resized 0 moved; 1 hold buffer; whole sign-off passes but rebuilt and record (views not yet committed); see runs/eco1.rst
signoff4,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,18.0,0.0,2.1,none,0 (124 of 616 windows),,make signoff from a clean checkout of 9be1b4d: release 1.0 and the ECO each SIGNOFF PASS; power 108.99 and 62.97 mW; every own check passes on both layouts; DEFs byte for byte those of final10 and eco1; see runs/signoff4.rst
release2,release,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,18.0,0.0,2.1,none,0 (124 of 616 windows),,signoff run --release on the ECO configuration on the build of signoff4 (9be1b4d): SIGNOFF PASS with no release bar failed; mutants 30/30 and 18/20 control by the main bench (survivors 97 and 106); record within 2%; see runs/release2.rst
ci5,ci,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,,,,none,0,,.ci/run from a clean clone of 9741211 with an empty HOME: 18 minutes; every step passed but equiv-eco-rtl and equiv-eco-rtl-bad (no patched netlist yet in the front lane); mended in d0baf97
ci6,ci,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,,,,none,0,,.ci/run from a clean clone of d0baf97 with an empty HOME: every step passed in 17 minutes, the ECO stage and its checks in the layout lane and the capture bench and RTL equivalence with their bad inputs in the front lane
drcdraws3,drc,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,,,,,0 (union 368 of 616 windows),,15 more drc draws on the ECO layout (seeds 1 to 15): no judged marker; union 368 of 616; 150 windows with layout never judged, 3 of them with logic; the weighted draw does not converge; see runs/drcdraws3.rst
spares1,eco,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,18.0,0.0,2.1,none,0 (124 of 616 windows),,spare stage on release 1.1: 108 groups and 2080 spare cells in filler space; reach 14.40 um; no start cell moved; slacks within 0.5 ps; sign-off passed all but mutants (capture bench as extra bench did not build); see runs/spares1.rst
release3,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,18.0,0.0,2.1,none,0 (124 of 616 windows),,signoff run --release on vyatka_dfu-spares (working build of spares1): SIGNOFF PASS in 41 minutes; no release bar failed; mutants 30/30 and 18/20 on the main bench; see runs/release3.rst
signoff5,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch,77385,18.0,0.0,2.1,none,0 (124 of 616 windows),,make signoff-1.2 from a clean clone of 6ad2865: SIGNOFF PASS for vyatka_dfu-spares; every own check passes; the three final DEFs byte for byte those of signoff4 and spares1; releases 1.0 and 1.1 not signed off again; see runs/signoff5.rst
minspots1,eco,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,77610,-31.8,-68.9,2.5,none,0 (router),,release 1.3 metal-only stage on release 1.2: 139 spares mapped and 398 nets rerouted; no cell added removed moved or resized; single-cycle write into MIN_SPOTS missed setup by 31.8 ps (sign-off -22.6 ps; every other check passed); see runs/minspots1.rst
minspots2,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,77610,18.0,0.0,1.6,none,0 (124 of 616 windows),,signoff run --record on vyatka_dfu-minspots with the two-cycle write paths into MIN_SPOTS (constraints/min_spots.sdc): SIGNOFF PASS in 51 minutes; power 62.983 mW; every own check passes; see runs/minspots1.rst
ci7,ci,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,,,,,,,,.ci/run from a clean clone of a6c7339 with an empty HOME: every step of both lanes passed in 2087 s; the front lane with release 1.3's benches ended at 22:17 and the layout lane with release 1.3's stage and checks at 22:25 (start 21:48)
study1,place,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,86118,16.8,0.0,6.9,routable (tightest 116%),not routed,28688,release 2.0 timing study at 769 ps: synthesis and placement on release 1.3's pins and macros; no endpoint fails at placement or after the clock tree (+3.9 ps at a moment-bank write); classes within 38 and 25 ps; no RTL change called for; see runs/study1.rst
grade1,final,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,92850,11.6,0.0,6.1,none,0 (router),29447,release 2.0 first layout at 769 ps: SRAM gates kept by the clock step; 2096 spares in free sites after the tree; SLVT 15.6%; own checks of the floorplan flow targets chains spares and gates pass; not yet signed off; see runs/study1.rst
signoff6,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,77610,18.0,0.0,1.6,none,0 (124 of 616 windows),,make signoff-1.3 from a clean clone of 7a7c9f4 (release 1.3's code): SIGNOFF PASS for vyatka_dfu-minspots with every own check and bench; figures equal run minspots2's; four final DEFs byte for byte the working build's; 2026-12-24 23:19 to 2026-12-25 00:41; peak 39.0 GB in use on the machine (36.0 GB in the run's processes from 23:40); see runs/signoff6.rst
release4,release,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,77610,18.0,0.0,1.6,none,0 (124 of 616 windows),,signoff run --release on vyatka_dfu-minspots on the build of signoff6 (7a7c9f4): SIGNOFF PASS with no release bar failed; mutants 30/30 and 18/20 control (survivors 97 and 106); coverage 97.9% lines 96.4% branches; 00:41 to 01:34; peak 37.7 GB in the run's processes; hand-off set manifest in runs/signoff6.rst
grade2,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,92850,16.3,0.0,5.9,none,0 (124 of 616 windows),,signoff run --record on vyatka_dfu-1g3 (release 2.0 at 769 ps) on the build of grade1: SIGNOFF PASS in 48 minutes; 64.317 mW at 1.3 GHz; IR 1.42% / 1.43%; frozen against release 1.3 with no change; benches at 0.769 ns; 01:35 to 02:23; peak 38.7 GB; see runs/grade2.rst
ci8,ci,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,,,,,,,,.ci/run from a clean clone of a032440 with an empty HOME: 31 minutes (02:27 to 02:59); every step passed but g13-checks: its top check raced the layout lane on release 1.0's checksums (make -o did not reach the sub-makes) and its scan check traced release 1.0's chains; both mended in 2315ad0
ci9,ci,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,,,,,,,,.ci/run from a clean clone of 2315ad0 with an empty HOME: every step of the three lanes passed in 31 minutes (03:10 to 03:41); releases 1.0 to 1.3 built by 03:24 and release 2.0's lane (layout to GDS and its own checks with bad inputs) took 10 minutes; its final DEF byte for byte the working build's, and those of releases 1.0 to 1.3 byte for byte those of signoff6 with the changed spare planner
release5,release,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch,92850,16.3,0.0,5.9,none,0 (124 of 616 windows),,signoff run --release on vyatka_dfu-1g3 (release 2.0) on the build of grade2: SIGNOFF PASS with no release bar failed; mutants 30/30 and 18/20 control (survivors 97 and 106); coverage 97.9% lines 96.4% branches; 03:42 to 04:28; peak 40.1 GB; hand-off manifest in runs/grade2.rst
frames1,bench,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch (+ eco/frame_fixes.patch),,,,,,,,make bench-frames-bad and bench-frames at 600d360: on release 2.0's RTL cut frames lose a close (2542 of 3813 aborted) and 46 node words of the next frame and spot words at a frame's first pixel miss the table (9 of 10 accepted) or are taken after it; on release 2.1's RTL every count and all 1271 words are right; the frame after two cut frames takes 359835 cycles (417901 on one cluster) against the interface's new bound of 368272 (429280); see runs/frames1.rst
grade3,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch + eco/frame_fixes.patch,92416,17.1,0.0,5.1,none,0 (124 of 616 windows),,release 2.1 at 769 ps laid out anew by the grade's stages at 4d5ca05 (final +11.5 ps; 13:50 to 13:59) and signoff run --record on vyatka_dfu-1g3: SIGNOFF PASS in 63 minutes (14:00 to 15:03); 64.387 mW at 1.3 GHz; IR 1.78% / 1.44%; frozen against release 1.3 with no change; mutants 30/30 and 20/20; coverage 98.3% / 96.9%; peak 37.6 GB on the machine; own checks and bench-2.1 pass; see runs/grade3.rst
ci10,ci,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch + eco/frame_fixes.patch,,,,,,,,.ci/run from a clean clone of ec50129 with an empty HOME: every step of the three lanes passed in 50 minutes (15:07:48 to 15:57:58); releases 1.0 to 1.3 built by 15:25 and the grade lane (release 2.1 to GDS and its checks with bad inputs) ended at 15:39 with release 2.1's final DEF byte for byte the working build's (7f0f0a56); the front lane ended last with bench-2.1 (11 minutes) and bench-frames-bad; the last 11 minutes shared the machine with the clean build of run signoff7; peak 17.0 GB on the machine
signoff7,sign-off,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch + eco/frame_fixes.patch,92416,17.1,0.0,5.1,none,0 (124 of 616 windows),,make signoff-2.1 from a clean clone of ec50129 (release 2.1's code at 600d360): SIGNOFF PASS with every figure equal to grade3 (--record changed nothing) and every own check and bench-2.1 passing; releases 1.0 to 1.3 and 2.1 final DEFs byte for byte (0bae5353 603b0a48 3d7e3ded 7fbb25fd 7f0f0a56); 15:46 to 17:35 with the sign-off from 16:15 to 17:18; peak 38.7 GB on the machine; see runs/grade3.rst
release6,release,RTL freeze d74d8b6 + eco/clock_gates.patch + eco/min_spots.patch + eco/frame_fixes.patch,92416,17.1,0.0,5.1,none,0 (124 of 616 windows),,signoff run --release on vyatka_dfu-1g3 (release 2.1) on the build of grade3: SIGNOFF PASS with no release bar failed; mutants 30/30 and 18/20 control (survivors 97 and 107); coverage 97.9% lines 96.4% branches; 17:20 to 18:21; peak 35.1 GB on the machine; hand-off manifest in runs/grade3.rst
