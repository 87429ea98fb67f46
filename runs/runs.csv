# runs.csv  Layout runs of ivh_hub; written by hand from each run's stage logs
run,date_utc,commit_or_state,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_violations,std_cell_area_um2,note
placement-1,2026-12-23 22:50,RTL depth 4 before reset bypass fix,detail_place,-723.8,n/a,n/a,none,n/a,7149.5,raw reset timed to reg_ack (record 01)
placement-2,2026-12-23 22:40,RTL depth 4 with kit-cell bypass,detail_place,3.6,0.0,n/a,none,n/a,7149.5,ideal clocks
route-1,2026-12-23 23:14,RTL depth 4,detail_route,50.7,0.0,8.8,none,302,n/a,violations at the 128x64 pin edge (record 03)
route-2,2026-12-23 23:32,RTL depth 4 with M5 pin-edge blockage,final,42.2,0.0,8.3,none,0,n/a,first clean route
route-3,2026-12-23 23:59,d170e34 (depth 6),final,110.0,0.0,6.5,none,0,n/a,signoff slack and clocks passed on it
route-4,2026-12-24 00:12,cbb2b31,final,46.2,0.0,8.3,none,0,n/a,route hold margin 10 ps
placement-3,2026-12-24 00:22,035bf92 (edge regions 10 um),detail_place,13.3,0.0,n/a,n/a,n/a,n/a,placed timing better
route-5,2026-12-24 00:28,035bf92 (edge regions 10 um),global_route,50.3,0.0,9.1,GRT-0116 up to 156%,n/a,n/a,failed (record 05)
route-6,2026-12-24 00:40,edge regions 30 um,global_route,n/a,n/a,n/a,GRT-0116 up to 237%,n/a,n/a,failed (record 05)
route-7,2026-12-24 00:30,1253497 placement (no regions),final,23.7,0.0,7.6,none,0,n/a,basis after the regions were taken out
signoff-1,2026-12-24 01:01,7c4a684,signoff,33.6,0.0,6.7,none,0,8238.6,whole sign-off FAIL on ir 3.34% and record (record 06)
signoff-2,2026-12-24 01:28,e71033d,signoff,95.2,0.0,7.3,none,0,8229.0,SIGNOFF PASS with --record (record 06)
placement-4,2026-12-24 01:52,f2a4c2f (frozen RTL and outline),detail_place,-57.4,-71.0,n/a,none,n/a,n/a,unrepaired at placement: credit_q to below_limit across the east zone; closed by CTS-stage repair
route-8,2026-12-24 03:15,f12d5e8 plus one 10 um east and west band (diagnosis),global_route,13.8,0.0,-3.4,165% near (239.4; 26.2) um; 922 gcell edges short of free tracks,n/a,n/a,overflow over the southern scoreboard macros (record 07)
route-9,2026-12-24 03:17,f12d5e8 plus a bound for each east port slice,global_route,-15.5,-43.2,1.3,none; 662 edges over adjusted capacity with free tracks,n/a,n/a,before repair at global route (record 07)
route-10,2026-12-24 03:20,slice bounds; unit spares; decap; hold 15 ps,route,n/a,n/a,n/a,none,n/a,n/a,stopped by DPL-0002: decap widths alone cannot fill every gap
route-11,2026-12-24 03:24,slice bounds; unit spares; decap with fillers; hold 15 ps,final,87.8,0.0,11.2,none,0,n/a,spare clusters by unit left registers up to 173 um away
route-12,2026-12-24 03:38,b1cf123 (tile spares),final,38.9,0.0,11.4,none; 705 edges over adjusted capacity with free tracks,0,8489.6,layout of run record 07
eco-1,2026-12-24 07:31,02eb857 patch; spares fed from the output-valid registers' own outputs,eco_isolation,-129.4,-794.9,11.5,none,0,8489.6,mc1_valid lost 168 ps to the new load on its register output (record 09)
eco-2,2026-12-24 07:38,idle-test branches as sources; write error flag's copies of the limit term not edited,eco_isolation,38.9,0.0,11.4,none,0,8489.6,equivalence ended without an answer; limit refusal missed the write error flag
eco-3,2026-12-24 07:51,e5c01cc (write error flag's limit terms edited too),eco_isolation,38.9,0.0,11.4,none,0,8489.6,proved equivalent to the patched RTL
eco-4,2026-12-24 08:05,93a404f (port 6 from the idle test's own leaf),eco_isolation,38.9,0.0,11.4,none,0,8489.6,bus plan check failed: port enable bus +81.0 ps against +119.1 ps
eco-5,2026-12-24 08:38,enable from a branch serving only the write checks,eco_isolation,38.9,0.0,11.4,none,0,8489.6,port enable bus +79.3 ps; the branches chosen also fed the bus
eco-6,2026-12-24 08:52,38077da (enable from the branch with the most slack),eco_isolation,38.9,0.0,11.4,none,0,8489.6,layout of run record 09; bus plan matches (+117.3 ps)
trial-1,2026-12-24 16:16,release 1.0 layout (e3da2ae) re-timed under the 1100 constraints,final (re-timed),-28.7,-347.7,n/a,n/a,n/a,n/a,34 endpoints below 0 ps: retire search -28.7; ack update -27.4; reset to bridge -23.1; credit loop -22.0; ingress -11.6 (record 10)
trial-2,2026-12-24 16:28,dc79b95 (isolation in the RTL; synthesis at 0.909 ns; no cure),detail_place,-30.2,-166.0,7.4,n/a,n/a,7996.2,9 endpoints failing: 7 retire search from set_valid_q; 2 ack update
trial-2r,2026-12-24 16:40,dc79b95 carried through the flow,final,31.7,0.0,12.4,none; 836 edges over adjusted capacity with free tracks,0,n/a,reference only; not signed off
trial-3,2026-12-24 16:52,03345b8 (retire; credit and ingress cures) with a 2 um west margin,final,13.4,0.0,12.4,none; 531 edges over adjusted capacity with free tracks,0,n/a,placed +14.1 ps; sign-off timing +27.2 ps and +11.0 ps; IR 2.85% VDD and 2.59% VSS: FAIL
layout-1,2026-12-24 17:01,2d6d56a (west bounds; M8 at 10.8 um pitch; hold repair at 18 ps),final,47.0,0.0,14.8,none; 803 edges over adjusted capacity with free tracks,0,n/a,placed +43.2 ps; sign-off timing +46.1 ps and +13.7 ps; IR 1.95% VDD and 1.56% VSS
eco-flush-1,2026-12-25 04:05,release 2.1 ECO on release 2.0.1 (first edit list: clears and send gate driven by the flush flop; gates at the mean place of their pins),eco-flush (routed),-92.8,-395.3,14.8,none,0,n/a,port 1 flush flop QN 22 loads 194 ps into the send gate and read index (record 12)
eco-flush-2,2026-12-25 04:07,eco-flush-1 with a second inverter driving the clears,eco-flush (routed),-94.4,-200.0,14.8,none,0,n/a,port 0 read index: clear AND midway between its pins drove 11 fF to D
eco-flush-3,2026-12-25 04:10,c819218 (gates anchored at their registers; flop drives its inverter and a scan link buffer),eco-flush (routed),46.7,0.0,14.8,none,0,n/a,changed paths +83.7 ps setup and +30.8 ps hold (new cells only)
eco-flush-4,2026-12-25 04:20,8ae8a81 (nets named apart from cells; spare flops renamed with escaped brackets),eco-flush (routed),46.7,0.0,14.8,none,0,n/a,sign-off timing +45.9 ps and +13.7 ps; changed paths with rerouted nets +60.2 ps and +19.9 ps (31d8082); layout unchanged since
eco-flush-5,2026-12-25 07:43,clean clone of c40ae6c (release 2.1) in make signoff,eco-flush (routed),46.7,0.0,14.8,none,0,n/a,final.def sha256 c8c5d14740ec061c as eco-flush-4; changed paths +60.2 ps and +19.9 ps; sign-off +45.9 ps and +13.7 ps
baseline-1,2026-12-25 11:16,a5664cf (release 2.1's RTL folded; release 2.0.1's flow and floorplan unchanged),final,23.8,0.0,16.3,none; 728 edges over adjusted capacity with free tracks,0,n/a,baseline of release 3.0; sign-off power 169.53 mW (--only power)
lp-1,2026-12-25 11:22,2fc2849 (gated stages from the RTL; taps within 80 um),final,12.9,0.0,13.3,none; 586 edges over adjusted capacity with free tracks,0,n/a,port 1 ingress macro pins 49 to 51 ps after the registers' mean at SS; sign-off power 102.80 mW (--only power)
lp-2,2026-12-25 11:27,e15e14d (taps within 130 um),final,69.4,0.0,14.3,none; 562 edges over adjusted capacity with free tracks,0,n/a,every macro pin within -15.0 to +17.2 ps of the registers' mean after the tree
rel21-rebuild,2026-12-25 12:00,clean clone of c40ae6c (release 2.1) with make final eco-flush flush-handoff THREADS=4,eco-flush (routed),n/a,n/a,n/a,n/a,n/a,n/a,final.def sha256 c8c5d14740ec061c as eco-flush-4; power by group 169.84 mW (make power-groups)
release-3.0,2026-12-25 13:30,clean clone of 144e40a (release 3.0) in make signoff THREADS=8,final,76.0,0.0,12.9,none; 562 edges over adjusted capacity with free tracks,0,8848.7,every hand-off view byte for byte layout lp-2's; SIGNOFF PASS in make signoff and --release
rel30-rebuild,2026-12-25 17:25,clean clone of 144e40a (release 3.0) with make release30-layout THREADS=8,final,69.4,0.0,14.3,none; 562 edges over adjusted capacity with free tracks,0,n/a,final.gds final.v and abstract with run record 13's sha256
compact-1,2026-12-25 17:55,compact outline; queue between the ingress rows; target density 0.65 with the channels blocked,detail_place,38.7,0.0,n/a,n/a,n/a,n/a,stopped at placement: the placer raised the target to 0.74 (73.7% padded utilization) and the centre west and centre zones read 65.5% and 69.6% against 65%
compact-2,2026-12-25 18:10,channels half open in global placement; target density 0.70,final,15.0,0.0,13.9,none; 2589 edges over adjusted capacity with free tracks,0,n/a,zones 51.5 59.6 63.7 55.5%; whole sign-off PASS but for the record row; setup +23.9 ps and hold +13.5 ps at sign-off; ECO found nothing under 0 ps
compact-3,2026-12-25 18:13,channels open whole in global placement; target density 0.66,route (stopped at global route),-63.9,-805.4,8.6,none; 2025 edges over adjusted capacity with free tracks,n/a,n/a,zones 56.4 55.7 58.9 58.2%; setup -39.2 ps after repair at global route beyond the -20 ps the stage allows
compact-2-eco1,2026-12-25 18:38,compact-2 with ECO hold ends taken up below 12 ps,final,12.5,0.0,17.7,none; 2589 edges over adjusted capacity with free tracks,0,n/a,4 hold ends under 12 ps in the ECO's view; 1926 cells new or resized; sign-off electrical FAIL: 4 pins at 331 ps slew at SS over 320 ps behind an ECO hold buffer
compact-2-eco2,2026-12-25 19:05,compact-2-eco1 with repair_design at a 10% margin in the ECO,final,12.5,0.0,17.4,none; 2589 edges over adjusted capacity with free tracks,0,8834.4,release layout; whole sign-off PASS (setup +21.0 ps and hold +16.7 ps at sign-off; 103.2 mW)
release-4.0,2026-12-25 21:23,clean clone of 8349bde (release 4.0) in make signoff THREADS=8,final,21.0,0.0,16.7,none; 2589 edges over adjusted capacity with free tracks,0,8834.4,every hand-off view byte for byte layout compact-2-eco2's; make signoff SIGNOFF PASS exit 0 in 2862 s
deep-1,2026-12-26 00:25,39a708f (release 5.0 floorplan: die 270.000 x 103.680 um at 46% of the freeze netlist),final,42.2,0.0,14.5,none; 471 edges over adjusted capacity with free tracks,0,8780.7,release layout; zones 36.7 44.4 48.5 41.4%; ECO found nothing to mend; whole sign-off all but record PASS (setup +49.5 ps and hold +13.8 ps at sign-off; 103.2 mW)
release-5.0,2026-12-26 03:12,clean clone of f79d7a4 (release 5.0) in make signoff THREADS=8,final,49.5,0.0,13.8,none; 471 edges over adjusted capacity with free tracks,0,8780.7,every hand-off view byte for byte layout deep-1's; make signoff SIGNOFF PASS exit 0 in 4144 s; --release SIGNOFF PASS in 2450 s
deep-2,2026-12-26 12:55,3c9ab93 (mended register bridge; release 5.0's floorplan and flow),final,42.4,0.0,14.8,none; 473 edges over adjusted capacity with free tracks,0,n/a,not signed off; port 3's scoreboard rclk 70.4 ps before its launch registers at SS (tap priced at 0.5 ps a um)
deep-3,2026-12-26 13:04,3c9ab93 with later tap passes timed from the gate clock pin and the best tap kept,final,14.5,0.0,14.4,none; 426 edges over adjusted capacity with free tracks,0,n/a,not signed off; port 2's scoreboard wclk 47.3 ps early at the tree
deep-4,2026-12-26 13:09,96fa16d (tap wire at 0.25 ps a um; first pass at 85 ps a stage),final,22.3,0.0,14.7,none; 501 edges over adjusted capacity with free tracks,0,8780.0,release layout; zones 36.8 44.6 48.6 41.3%; ECO found nothing to mend; macro pins -17.8 to +12.8 ps at SS; sign-off setup +31.9 ps and hold +13.7 ps (103.0 mW)
release-5.0.1,2026-12-26 15:28,clean clone of ff4e1b8 (release 5.0.1) in make signoff THREADS=8,final,31.9,0.0,13.7,none; 501 edges over adjusted capacity with free tracks,0,8780.0,every hand-off view byte for byte layout deep-4's; make signoff SIGNOFF PASS exit 0 in 5171 s; --release SIGNOFF PASS in 3185 s
