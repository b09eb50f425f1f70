run,commit,stage reached,cells,area_um2,WNS_ps,TNS_ps,hold_WNS_ps,overflow,DRC,record
synth-axc2,e53d303,synthesis (AXC_COUNT 2),"60,121","29,606 (15 macros)",,,,,,first_synthesis.rst
synth-axc3,e53d303,synthesis (AXC_COUNT 3),"67,702","37,453 (17 macros)",,,,,,first_synthesis.rst
synth-axc4,e53d303,synthesis (AXC_COUNT 4),"74,770","45,263 (19 macros)",,,,,,first_synthesis.rst
place-1,before e53d303,detailed placement (RVT only),"84,081","13,342 cells + 34,596 macros",-192.4,"-71,795.8",+22.2,,,placement.rst
place-2,e53d303,detailed placement (LVT and SLVT by slack),"82,799","13,222 cells + 34,596 macros",-112.1 (core_clk -20.5),-470.2,+13.6,,,placement.rst
cts-1,c04dc45,clock tree and repair,"96,259","14,471 cells + 34,596 macros",-216.2,"-10,609",-12.6 (FF),,,clock_tree_and_route.rst
grt-1,c04dc45,global route,"96,259","14,471 cells + 34,596 macros",-222.8,"-28,633",-28.4 (FF),0,,clock_tree_and_route.rst
route-1,c04dc45,detailed route (stopped before the database was saved),"96,259",,,,,0,74,clock_tree_and_route.rst
cts-2,2e5812a,clock tree and repair (mux and trunk at the pin; gates cloned; early RX and TX taps),"90,811","14,113 cells + 34,596 macros",-20.2 (core_clk),,-2.9 (core_clk),,,clock_tree_second_pass.rst
grt-2,2e5812a,global route,"90,846","14,115 cells + 34,596 macros",-54.1 (core_clk),,-14.7 (core_clk),0,,clock_tree_second_pass.rst
route-2,2e5812a,detailed route,"90,846",,,,,0,0,clock_tree_second_pass.rst
cts-3,08ffc4d,clock tree and repair (tree without obstruction awareness; clones split by span; two RX lane buffers),"91,375","14,167 cells + 34,596 macros",-17.8 (core_clk),,,,,clock_tree_second_pass.rst
grt-3,08ffc4d,global route with repair on its parasitics,"92,344","14,240 cells + 34,596 macros",-1.0 (core_clk),,-4.1 (core_clk),0,,clock_tree_second_pass.rst
route-1b,b948db0 (final and GDS at 3da8641),detailed route of grt-1 to GDS; sign-off without the function checks,"96,259",,-86.1 (sign-off SS),,-25.8 (sign-off FF),0,1,full_signoff.rst
signoff-2,2e5812a,sign-off of route-2 without the function checks,"90,846",,-41.8 (SS),,-16.7 (FF; shift -23.3),0,0,full_signoff.rst
place-4,53254bb,detailed placement (bus ports; TX lanes with side buffers),"83,613","13,447 cells + 34,596 macros",-105.7 (TX ports on ideal clocks),-381.4,+13.5,,,full_signoff.rst
cts-4,9835f23,clock tree and repair (slew repair after the gate clones),"90,655","14,117 cells + 34,596 macros",-3.0 (core_clk),,+1.0 (core_clk),,,full_signoff.rst
grt-5,efd57b6,shift-mode hold (20 ps margin) and global route with repair (10 ps hold margin),"94,633",,-7.7 (core_clk),,+9.3 (core_clk),0,,full_signoff.rst
route-5,efd57b6,detailed route (14 threads),"94,633",,,,,0,0,full_signoff.rst
eco-5,75e0713,ECO by flavour swaps: tx_fclk lane to RVT; 4 swaps for setup,"94,633","14,409 cells + 34,596 macros",+0.4 (core_clk and rx_fclk; extracted),,-2.9 (extracted),,,full_signoff.rst
signoff-5,75e0713,full sign-off run of eco-5 (recorded in signoff.csv),"94,633","14,019 cells + 34,596 macros",+0.4 (SS),,-28.0 (shift SS); -2.9 (func FF),0,DRC failed (missing patches),full_signoff.rst
decks-6,55f2f61,"LVS, routing and sdc checks on eco-5 with the swaps applied in their own session","94,633",,,,,0,"LVS, routing and sdc pass; DRC unfinished",full_signoff.rst
place-6,f93a361,detailed placement of the frozen outline (reproduces place-4),"83,613","13,447 cells + 34,596 macros",-105.7 (TX ports on ideal clocks),-381.4,+13.5,,,clock_tree_fourth_pass.rst
cts-6,8807580,SLVT tree with a double-width rule on the upper levels,"89,775","14,130 cells + 34,596 macros",-4.5 (core_clk),,-2.1 (core_clk),,,clock_tree_fourth_pass.rst
grt-6,8807580,shift-mode hold and global route with repair,"92,878","14,358 cells + 34,596 macros",-0.9 (core_clk),,+9.9 (core_clk),0,,clock_tree_fourth_pass.rst
synth-7,a5ddd47,synthesis of the RTL frozen at 4da9017 (tracker averaging and energy test; corrected-error status),"82,683","46,200 (19 macros)",,,,,,
place-7,136c4b7,detailed placement of synth-7 (TX lanes laid out alike; scan input delay pairs),"92,382","14,511 cells + 34,596 macros",-7.1 (core_clk; TX ports -106.9 on ideal clocks),-349.8,+15.7,,,clock_tree_fourth_pass.rst
cts-7,136c4b7,regional SLVT tree with split buffers and repair,"99,855","15,297 cells + 34,596 macros",-25.0 (core_clk),,-15.6 (core_clk),,,clock_tree_fourth_pass.rst
grt-7,136c4b7,shift-mode hold and global route with repair,"102,888","15,520 cells + 34,596 macros",-1.1 (core_clk),,+9.5 (core_clk),0,,clock_tree_fourth_pass.rst
route-7,136c4b7,"detailed route, all 64 iterations in 2 h 53 min; 282 of the 283 violations rect-only on the double-width clock nets","102,888",,,,,0,283,route_and_hold_eco.rst
final-7,1070373,"ECO swaps (108), fill and GDS of route-7, for the causes of its misses",,,+1.2 (flow),,-14.7 (flow),,283,route_and_hold_eco.rst
timing-7,1070373,"sign-off timing groups on final-7: setup met everywhere; hold -14.7 ps at FF (351 endpoints), -28.0/-39.1 ps in shift at SS/FF on the write pointer crossing; 3 pins over 320 ps slew on the test_mode net",,,met,,-39.1 (shift FF),,,route_and_hold_eco.rst
synth-9,9852a2c,synthesis of the frozen RTL (028a055),"82,742","46,205 (19 macros)",,,,,,
place-9,9852a2c,"detailed placement with the new power grid (M5 at 2.7 um a rail, interleaved bumps)","92,462","14,512 cells + 34,596 macros",-4.7 (core_clk),,+13.4,,,
cts-9,9852a2c,"regional SLVT tree, SRAM clock pins one level above their leaf, double-spacing rule on 162 upper nets","97,143","15,087 cells + 34,596 macros",-7.5 (core_clk),,-4.9 (core_clk),,,route_and_hold_eco.rst
grt-9,9852a2c,"shift-mode hold with the scan enable released, global route with repair","104,606","15,635 cells + 34,596 macros",-2.1 (core_clk),,+4.1 (core_clk),0,,route_and_hold_eco.rst
route-9,9852a2c,"detailed route, 0 violations in 1 h 12 min on 8 threads","104,606",,,,,0,0,route_and_hold_eco.rst
final-9,9852a2c,"no ECO swap needed; fill and GDS (flow timing on extracted parasitics, both corners)","104,606","15,635 cells + 34,596 macros",+9.5 (core_clk),,+3.5 (core_clk),0,0,route_and_hold_eco.rst
eco-10,f5d079c,"hold ECO on final-9's routing: test_mode net repaired (1 resize, 2 buffers), 0 delay cells in func, 3 in shift; block routed again (0 violations in 79 min)","104,611",,-6.2 (core_clk),,-5.4 (core_clk),0,0,route_and_hold_eco.rst
run10,6d799ca,"flavour swaps again after the ECO's routing (10 swaps), fill and GDS","104,611","15,635 cells + 34,596 macros",+2.1 (core_clk),,-5.4 (core_clk),0,0,route_and_hold_eco.rst
route-11,0322df4,"clean clone, make route at 8 threads: synthesis to detailed route in 1 h 10 min, 0 violations (route 36 min)","104,606",,,,,0,0,route_and_hold_eco.rst
eco-11,540470a,"ECO routed incrementally: test_mode net repaired (1 resize, 2 buffers), 3 shift delay cells; 10 nets routed again (0 violations, 24 min); 0 swaps","104,611","15,635 cells + 34,596 macros",+9.8 (core_clk),,+3.5 (core_clk),0,0,route_and_hold_eco.rst
run11,540470a,"make signoff --record on eco-11: every sign-off check passes (slack failed only on a stale pending row); own checks pass but core_clk skew and the Liberty transmit window","104,611","15,635 cells + 34,596 macros",+8.6 (tx lanes),,+6.3 (shift FF),0,0,signoff_run11.rst
release-1.0,3aad23b,"signoff run --release -j 14 on run11's build: SIGNOFF PASS, 29 passed, 5 not applicable","104,611","15,635 cells + 34,596 macros",+8.6 (tx lanes),,+6.3 (shift FF),0,0,release_1.0.rst
skew-eco-trial,fc2a981,"skew ECO stage tried on run11 5_2_eco (flavour swaps on the clock tree, 23 swaps, no wire changed): core_clk skew 104.8 to 78.1 ps at SS, about 75 ps at FF",,,+7.2 (core_clk),,,,,clock_skew_eco.rst
run12,92e0ece,"run11 build through the skew ECO stage (23 swaps), hold ECO (39 func + 4 shift delay cells), 84 nets routed again (0 violations); clock report passes: core_clk skew 78.1 ps SS, 75.3 ps FF","104,651","15,637 cells + 34,596 macros",+7.1 (core_clk),,+6.1 (core_clk),0,0,clock_skew_eco.rst
tx-lane-report,5cd16b0,"stage reports of run12 (4_cts, 5_1_grt, 6_final) in report sessions with the tx lanes timed one corner a session: tx_data +8.6 ps setup and +8.0 ps hold at SS on 6_final, as in sign-off; 5_1_grt reads -2.1 ps (core_clk) instead of -112.1 ps","104,651","15,637 cells + 34,596 macros",+7.1 (core_clk),,+6.1 (core_clk),,,tx_lane_timing.rst
run13-first,e26bf74,"clean checkout, make signoff SIGNOFF_ARGS=--record: stopped in the tree stage after 17 minutes (DPL-0033, the upper leg's spine buffer across a macro's edge and an end cap)","92,477 (placement)",,-44.5 (ideal clocks),,,,,signoff_run13.rst
run13,7df06e0,"clean checkout, make signoff SIGNOFF_ARGS=--record, 3 h 50 min: SIGNOFF PASS (28 passed) and every own check passes; core_clk skew 72.5 ps SS, 73.2 ps FF; hold ECO 10 func + 19 shift delay cells, ECO routing 0 violations (one DRT-1231 retry)","104,734","15,648 cells + 34,596 macros",+9.6 (tx lanes),0,+7.2 (tx lanes),0,0,signoff_run13.rst
release-1.1,be3b695,"signoff run --release -j 14 on run13's build: SIGNOFF PASS, 29 passed, 5 not applicable","104,734","15,648 cells + 34,596 macros",+9.6 (tx lanes),0,+7.2 (tx lanes),0,0,release_1.1.rst
flow-repeat,bbd1cef,"tree stage three times from run13's 3_place, then shift hold, global route, flavour swaps and func hold ECO twice each: every database the same in each build (4_cts differed in five builds before, in three ways, at optimize_mirroring)","104,700 (5_1_grt)","15,645 cells + 34,596 macros",-1.8 (5_1_grt),-5.4,+7.1,0,,flow_repeat.rst
run14,a361af9,"clean checkout, make signoff SIGNOFF_ARGS=--record, 3 h 28 min: SIGNOFF FAIL on crossings alone (the crossing entry named run13's last register of the rx_fclk scan chain), 27 passed, every own check passes; core_clk skew 72.2 ps SS, 73.3 ps FF; a second clean build the same through detailed routing","105,166","15,348 cells + 34,596 macros",+3.2 (tracker adder),0,+5.8 (shift FF),0,0,signoff_run14.rst
release-1.2,1cb0299,"signoff run --release -j 14 on run14's build: SIGNOFF PASS, 29 passed, 5 not applicable","105,166","15,348 cells + 34,596 macros",+3.2 (tracker adder),0,+5.8 (shift FF),0,0,release_1.2.rst
run15,f1d9514,"clean checkout through make gds, then make signoff SIGNOFF_ARGS=--record at 53f522e (no layout input changed): SIGNOFF FAIL on rtl alone, which passes alone on the same build (--only rtl); own checks fail on the synchronizer structure (hold buffers at 4 of 8 first stages) and core_clk insertion 355.0 ps at SS; skew 73.1 / 73.9 ps","105,877","15,386 cells + 34,596 macros",+4.3 (FFT rotator),0,+6.0 (FF),0,0,signoff_run15.rst
release-1.3,1fdf157,"signoff run --release -j 14 on run15's build: SIGNOFF PASS, 29 passed, 5 not applicable, record 17 of 17; own checks still fail on the synchronizer structure and core_clk insertion (signoff/pending)","105,877","15,386 cells + 34,596 macros",+4.3 (FFT rotator),0,+6.0 (FF),0,0,release_1.3.rst
run16,ba57c3e,"clean checkout through make gds, then make signoff SIGNOFF_ARGS=--record at 1bb86a7 (no layout input changed): SIGNOFF PASS, 28 passed; synchronizer check passes (no cell between stages); own clock report fails: core_clk insertion 350.5 ps at SS, skew 81.8 ps at FF","104,750","15,303 cells + 34,596 macros",+6.8 (transmit framer),0,+6.1 (FF),0,0,signoff_run16.rst
release-1.4,1293a16,"signoff run --release -j 14 on run16's build: SIGNOFF PASS, 29 passed, 5 not applicable, record 17 of 17; own clock report still fails on core_clk insertion at SS and skew at FF (signoff/pending)","104,750","15,303 cells + 34,596 macros",+6.8 (transmit framer),0,+6.1 (FF),0,0,release_1.4.rst
run17,975ad7a,"run16's build through 5_5_eco, then make gds -o 5_5_eco.odb (clock ECO stage: trunk buffer and lower leg root buffer at BUFx12f, 4 nets routed again, 0 violations), then make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 28 passed; every own check passes: core_clk insertion 340.6 ps at SS, skew 76.3 / 78.4 ps at SS / FF","104,750","15,303 cells + 34,596 macros",+4.9 (transmit framer),0,+6.1 (FF),0,0,signoff_run17.rst
release-1.5,f05a7c0,"signoff run --release -j 14 on run17's build: SIGNOFF PASS, 29 passed, 5 not applicable, record 17 of 17; every own check of the design and layout passes (signoff/pending: lock study only)","104,750","15,303 cells + 34,596 macros",+4.9 (transmit framer),0,+6.1 (FF),0,0,release_1.5.rst
