run,date,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,2026-12-20,uncommitted,synthesis,,,,,,16352,"71,130 cells at W = 32; area of cells and SRAMs"
02,2026-12-20,uncommitted,global placement,-2193,-13572472,not timed,not routed,not routed,17579,"scan_en free: 51-buffer chain to every SE pin"
02b,2026-12-20,uncommitted,global placement,-718,-360584,not timed,not routed,not routed,17579,"run 02 timed again with scan_en held at 0: event counters"
03,2026-12-20,af238b3,detailed placement,-159,-58166,not timed,not routed,not routed,17559,"70,162 cells; head_block to dc_start; core reset paths -226 at global placement"
04,2026-12-20,c922a84,detailed placement,-310,-74013,not timed,not routed,not routed,17565,"70,745 cells; all failing paths start at rst_core_n; register to register +5.5, port inputs +57.6"
05,2026-12-20,311d22b,detailed placement,-334.9,-148307,not timed,not routed,not routed,17594,"resized outline, a buffer at every port; all failing paths still start at rst_core_n"
06,2026-12-21,526102c,global route,+9.5,0,+8.3,5,not routed,17977,"registered core reset: -61.1 placed; 5 overflows under the M9 via stacks; area after clock trees"
07,2026-12-21,e93143e,sign-off,-6.8,-6.8,-7.3,0,3,11213,"frozen RTL, two-cut rail stacks; -30.9 placed; sign-off FAIL: VDD-VSS short on M8, 67 M7.W.2, IR 8.8%; area of cells without fill"
08,2026-12-21,e93143e,sign-off,+8.0,0,-0.8,0,0,11133,"flow 0c84881; rows cut below the ITLB quarter, own SRAM clock buffers, HB hold cells, layer adjustments; route 7264 s; flavor-swap repair; IR 0.83/1.16%; DRC, LVS, routing pass; open: hold on 3 shift hops, one clock leaf's slew, one data slew"
08a,2026-12-21,e93143e,sign-off,-19.8,-125.5,-1.1,0,0,11133,"run 08 final without the repair stage, every layout check"
09-1,2026-12-21,e93143e,clock tree,,,,,,,"flow 4651937 from an empty build folder; tree stage stopped with STA-2200 in its new leaf slew step (escaped names looked up again)"
09-2,2026-12-21,e93143e,clock tree,,,,,,,"flow 2cd4a6f; tree stage stopped with STA-0116 in its new hold delay cell step (cells of two corners given as one)"
09,2026-12-21,e93143e,repair (flow),+5.5,0,+3.5,0,0,10291,"flow 2179ce5 from the tree stage on 09-1's earlier stages; leaves of 24 sinks within 30 um; hold margin 15 ps and delay cells where repair leaves endpoints; route 6947 s, 0 markers; 32 flavor swaps from -42.7 setup; area of cells and taps (make check-layout)"
09a,2026-12-21,e93143e,sign-off,,,,0,0,,"run 09 final at 2179ce5: stopped after ir; all passed to there, slack and electrical failing only on stale pending rows; make check-clocks failed the crossing registers at -31.6 ps against 30"
09b,2026-12-21,e93143e,sign-off,+8.1,0,+3.5,0,0,11241,"make signoff from the balance stage at fd7c1c0: SIGNOFF FAIL, 26 passed, clocks failed on port skew 57.9 ps against 55.5 at one register; clock slew 58.3 ps; IR 0.81/1.16%; 80.9 mW"
09c,2026-12-21,e93143e,sign-off (clocks),,,,,,,"balance and final stages of 5f5d3b4 with the swap reader fix on the run 09 routed database: make check-clocks passes; the sign-off clocks check was stopped by its 30-minute time-out before a verdict"
09d,2026-12-21,e93143e,sign-off,+3.9,0,+5.6,0,0,11241,"balance, final and GDS stages of 97c1065 on the run 09 routed database, make signoff: every check passed on its items, clocks failing only on the stale port skew pending row (port skew 50.8 ps against 55.5); own checks pass"
10,2026-12-22,e93143e,sign-off,+3.9,0,+5.6,0,0,11241,"make signoff in a clean clone of 97c1065 (pending and Makefile at 8ec2055 before the sign-off step): SIGNOFF PASS, 28 passed; own checks pass; final DEF identical to 09d; 17,104 s in all, detailed route 7,341 s on 12 threads"
11-1,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout,,,,,,,"first try on run 09d's database: detailed routing of the changed nets kept 2 to 4 markers from the 5th iteration and was stopped at the 19th of 64; the stage now stops at 16 and reroutes the nets at markers"
11,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout,+12.4,,+16.2,,2 shorts,,"make eco2 at 4547bf7 on run 09d's database: 399 cells added (371 copied, 28 by repair), 304 removed, 0 moved; slack through the new cells on the stage's global-route parasitics; 78,462 nets held, route 2,253 s on 6 threads, 15.8 GB; two M2 shorts left, the marker parser fixed in 027c13b; the final fill step, which refills the whole block, had not ended when the session closed, so no database was written"
11a,2026-12-22,e93143e + eco/eco2.patch,sign-off (function),,,,,,,"ECO 2 sources and resynthesized netlist, --only function: bench 16 of 16, coverage, mutants pass; gatesim's layout item could not run before the layout existed"
11b,2026-12-22,e93143e + both patches,ECO 1 copy trials,,,,,,,"B0 logic copy on a test database of the ECO 2 level: 1,599, 787 (register renames), 554 (crossing start cleared at the load), 503 and 452 (kept nets) cells added, against 400; B0 bench 16 of 16 on each patch"
12,2026-12-22,e93143e,sign-off,+3.9,0,+5.6,0,0,11241,"make signoff in a clean clone of e25ece0 on the new machine: A0 SIGNOFF PASS (28 passed), own checks pass, final DEF identical to the working build; route 2,979 s on 12 threads; signoff --release on A0: SIGNOFF PASS (29 passed)"
12a,2026-12-22,e93143e + both patches,ECO 1 copy trials,,,,,,,"trial mode on a test database of the ECO 2 level: 490 (run 11's patch), 345 and 218 cells (patch rewritten: registers kept, marks masked at the port; committed in e25ece0)"
12b,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout and sign-off,-98.2,,-9.7,,2 shorts,11249,"make eco2 at 1bd44d3: 399 added, 304 removed, 0 moved; route 572 s; 2 router shorts kept; SIGNOFF FAIL: routing, drc (12 M4.S.2), lvs (4 shorts), slack, electrical (ahb_hwdata[2] unbuffered)"
12c,2026-12-22,e93143e + both patches,B0 layout,,,,,,,"make b0 on run 12b's database: 218 cells copied, 205 removed; the stage stopped at the scan chain insertion of its new flip-flops (invalid command name NULL); no database"
13,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout,-207.8,,-11.5,,0 markers,,"ECO 2 stage by hand on run 12's A0 database: port buffer for ahb_hwdata[2]; 65 buffers made delay cells for hold; 18,932 routed nets near the changes left regular, route 1,119 s, 35.3 GB, 0 router markers; slack on extracted parasitics; the post-route flavor swap stopped the stage (DRT-0297), so no database; the swap is taken out"
13a,2026-12-22,e93143e + both patches,B0 trial,,,,,,,"B0 trials with checkpoints on run 12b's database: findInst stops finding chain flip-flop u_lru.g_set[92].left_bit_reg once new logic is copied, while a scan of the block still finds it"
13b,2026-12-22,e93143e + both patches,B0 trial,,,,,,,"B0 trial on run 12b's database with chain members looked up by a scan: both new flip-flops chained; 219 cells added, 205 removed"
14,2026-12-22,e93143e,A0 layout,,,,,,,"make gds in an empty build folder on a new machine at de42a66: final DEF MD5 7269b3a1696ac849f29f6cdb4336fac4, as runs 09d, 10 and 12; 79 minutes; A0 not signed off again"
14a,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout and sign-off,-34.0,,-7.0,,0 markers,,"make eco2 at 0b2b2eb: 400 added, 304 removed, 0 moved; 64 buffers made delay cells; route 1,203 s, 35.3 GB; extracted -213.9/-11.6 ps before 314 flavor swaps, -34.0/-7.0 after; sign-off stopped to free memory: netlist readers failed on a cell and net of one name, parasitics on a flip-flop lost to the name lookup, slew at delay cells, clock-pin slew 60.09 ps"
15,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout,,,,,,,"make eco2 at dbd34f3 beside run 14's sign-off: killed by the kernel for memory in detailed routing"
16,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout,,,,,431795,,"make eco2 at 43b279b: hold through the new cells -38.4 ps on extracted parasitics of unchanged nets, 42 buffers made delay cells; detailed routing met 431,795 violations after the stage extracted its own start database, and stopped on a connectivity break (sn_valid)"
17,2026-12-22,e93143e + eco/eco2.patch,ECO 2 layout,+0.3,,+1.9,,0 markers,,"make eco2 at d3cffbd: start database extracted apart, hold worked on paths through new cells with unchanged nets extracted; 400 added, 304 removed, 0 moved, 69 resized; 42 buffers made delay cells; route 742 s, 33.4 GB; 1,286 nets rerouted; -70.5/+1.9 ps extracted before 106 flavor swaps, +0.3/+1.9 after; scan-sim and xcheck pass"
17a,2026-12-22,e93143e + both patches,B0 layout,-82.4,,,311 overflow,,,"B0 stage on run 17's ECO 2 database: 218 copied, 205 removed, both flip-flops chained; incremental global routing over 35 minutes in congestion iterations, stopped; with 10 iterations (d1a0d67) overflow 311; setup -82.4 ps at dc_start after repair on estimates; the stage then stopped on signal 11 in the timer; no database"
17c,2026-12-22,e93143e + eco/eco2.patch,ECO 2 sign-off,+0.3,,+1.9,,23 markers,11246.5,"signoff run --record on run 17's database with DEF and GDS from flow/eco_finish.tcl (a6778bc): SIGNOFF OPEN, 26 passed; open routing (23 spacing markers, most against held clock nets), drc (7), electrical (23 SRAM-input delay cells over their load limit); IR 0.81%/1.16%, 81.0 mW; scan-sim and xcheck pass"
18,2026-12-23,e93143e + eco/eco2.patch,ECO 2 layout and sign-off,+5.0,,+6.4,,9 markers,,"make eco2 at 79c5931: A0 delay cells kept for new loads (275 removed), no buffer made a delay cell over its load limit, nets within 1 um left regular with clock nets; 400 added; route 1,186 s, 36.4 GB; signoff --record: SIGNOFF OPEN, 26 passed; routing 9 markers at three places, drc 5, electrical 11 slew pins behind input10620"
18b,2026-12-23,e93143e + both patches,B0 tries to global route,+5.7,,,0 overflow,,,"ECO_STOP=route on run 18's ECO 2 database: port logic at the head of A0's buffer chains (new nets 4,433 um against 18,833), first repair on extracted unchanged nets (a0d70e0): setup +5.7 ps, +42.0 through the new cells"
19,2026-12-23,e93143e + eco/eco2.patch,ECO 2 layout,,,,,,,"make eco2 at a0d70e0, stopped in detailed routing: the resizer's hold repair took the ECO to 414 cells"
20,2026-12-23,e93143e + eco/eco2.patch,ECO 2 layout,-24.0,,+1.6,,0 markers,,"make eco2 at 336ce3b: hold within the limit without the resizer's hold repair; 400 added, 275 removed; route 1,135 s, 36.6 GB; 1,514 nets rerouted; sign-off (no record): SIGNOFF FAIL, slack -24.0 ps and one clock pin at 60.5 ps (TT)"
20f,2026-12-23,e93143e + eco/eco2.patch,ECO 2 finish and sign-off,+5.5,,+1.6,,9 markers,11251,"flow/eco_finish.tcl at bc68404 on run 20: 3 more setup swaps; signoff --record: SIGNOFF FAIL, 25 passed, slack passes; clocks failed (60.5 ps clock pin at TT, no pending row when the run began); routing 9, drc 5, electrical 2 slew pins open; scan-sim and xcheck pass"
21a,2026-12-23,e93143e + both patches,B0 layout,,,,,,,"make b0 at bc68404 beside run 20f's sign-off: killed by the kernel for memory in detailed routing"
21,2026-12-23,e93143e + both patches,B0 layout and sign-off,-144.9,,+0.2,,14 markers,11273,"make b0 at bc68404 on run 20f: 266 added, 33 removed, 0 moved; route 1,405 s, 37.0 GB; -269.2 ps extracted before 81 flavor swaps; signoff --record: SIGNOFF FAIL, 24 passed; slack open (dc_start ports); electrical (43 slew pins), drc (4), routing (14), clocks (61.1 ps at TT) failed; scan-sim, xcheck and views-b0 pass"
22t1,2026-12-23,e93143e + eco/eco2.patch,ECO 2 try to global route,+12.6,,,0 overflow,,,"ECO_STOP=route with flow/eco.tcl of 509cc3e on run 14's A0: 3 buffers made delay cells (place6850 and place6852 keep BUFx2 for their slew), no slew or capacitance violator"
22t2,2026-12-23,e93143e + both patches,B0 try to global route,+13.0,,,0 overflow,,,"ECO_STOP=route on run 20f's ECO 2: four start cells returned to their old size put their new loads behind buffers; setup through the new cells -91.3 ps after that step (run 21: -249.0) and +25.6 ps at global route"
22,2026-12-23,e93143e,A0 from a clean checkout and sign-off,+3.9,,+5.6,,0 markers,11241,"make signoff in a clean clone of f542498: final DEF identical to run 12 (7269b3a1...); signoff --record SIGNOFF PASS (27 passed), --release SIGNOFF PASS (28 passed); check-layout, check-clocks, scan-sim, xcheck pass"
22e,2026-12-23,e93143e + eco/eco2.patch,ECO 2 layout and sign-off,+5.6,,-2.4,,9 markers,11251,"ECO 2 stage of run 22 at 509cc3e: 400 added, 275 removed, 0 moved; route 1,611 s; --record SIGNOFF OPEN (25 passed; routing, drc, slack open), --release SIGNOFF FAIL (26 passed); electrical and clocks pass; scan-sim, xcheck pass"
22b,2026-12-23,e93143e + both patches,B0 layout and sign-off,-7.3,,-2.7,,16 markers,11273,"B0 stage of run 22 at 509cc3e on run 22's ECO 2: 272 added, 33 removed, 0 moved; route 1,135 s; --record SIGNOFF FAIL (24 passed; clocks 60.3 ps failed; routing, drc, slack open), --release SIGNOFF FAIL (25 passed); electrical passes; scan-sim, xcheck, views pass"
23t1,2026-12-23,e93143e + eco/eco2.patch,ECO 2 try to global route,+12.6,,-36.3,0 overflow,,,"ECO_STOP=route with the ECO stage of f5c6e4d on run 14's A0: 10 of 11 hold delay cells sized to the shortfall (HB4xp67 at place6850/A and place6852/A), 400 cells"
23t2,2026-12-23,e93143e + both patches,B0 try to global route,+10.3,,-17.0,0 overflow,,,"ECO_STOP=route with the ECO stage of f5c6e4d on run 22's ECO 2: the crossing registers out_cross[0], [3] and [4] take their old size in the repair's SL flavor; setup through the new cells +40.7 ps at global route (run 22's try: +25.6)"
23f,2026-12-23,e93143e + eco/eco2.patch,marker repair try on run 22's ECO 2,,,,,4 markers (own check),,"flow/eco_fix.sh of f5c6e4d on run 22's routed ECO 2: check 1 found sign-off's 9 markers at three places and 2 more; two repairs (5 and 3 nets ripped, 181 and 136 nets rerouted, 0 router markers) cleared those places; 4 corner-spacing and keep-out markers left by the own check"
23,2026-12-23,e93143e,A0 from a clean checkout and sign-off,+3.9,,+5.6,,0 markers,11241,"make build/final/argus_pdc.gds in a clean clone of a9d1591: final DEF identical to runs 12 and 22 (7269b3a1...); make signoff-a0 SIGNOFF_ARGS=--record: SIGNOFF PASS (27 passed), check-layout, check-clocks, scan-sim, xcheck pass"
23e,2026-12-23,e93143e + eco/eco2.patch,ECO 2 layout and sign-off,+5.7,,+1.4,,2 markers,11251,"ECO 2 stage and marker repair of f5c6e4d in run 23's clone: 400 added, 275 removed, 0 moved; route 1,120 s, repair 1,564 s; make signoff-eco2 --record: SIGNOFF FAIL (25 passed; slack and drc failed only on stale pending rows, now removed; routing open, 2 M4 corner-spacing markers)"
24e,2026-12-23,e93143e + eco/eco2.patch,ECO 2 marker repair and sign-off,+5.7,,+1.4,,1 marker,11251,"run 23's ECO 2 stage with the marker repair of a94fe02 (up to four repairs, the round with the fewest markers kept): 12, 6, 4, 2 and 6 markers to mend, repair 3 kept; repair 2,803 s; make signoff-eco2 --record: SIGNOFF OPEN (27 passed; routing open, 1 M4 corner-spacing marker); --release: SIGNOFF FAIL (28 passed); scan-sim, xcheck pass"
24a,2026-12-23,e93143e,A0 release sign-off,+3.9,,+5.6,,0 markers,11241,"signoff run --release on run 23's A0 database: SIGNOFF PASS (28 passed)"
24b,2026-12-23,e93143e + both patches,B0 layout and sign-off,+5.0,,-0.4,,3 markers,11273,"B0 stage of a94fe02 on run 24's ECO 2: 272 added, 33 removed, 0 moved; route 1,132 s, repair 1,985 s (17, 15, 7, 2 and 3 markers to mend, repair 3 kept); make signoff-b0 --record: SIGNOFF FAIL (24 passed; clocks failed only on its stale pending row, now removed; slack open, hold -0.4 ps at one endpoint on a clock leaf that took the new flip-flops; routing 3 and drc 1 open); scan-sim, xcheck, views pass"
25a,2026-12-24,e93143e,A0 from a clean checkout and release sign-off,+3.9,,+5.6,,0 markers,11241,"make signoff SIGNOFF_ARGS=--release in a clean clone of 81ba819 (5a2846d pulled before any ECO finish step): final DEF identical to runs 12, 22 and 23 (7269b3a1...); --release SIGNOFF PASS (28 passed); check-layout, check-clocks, scan-sim, xcheck pass; views-a0 built"
25e,2026-12-24,e93143e + eco/eco2.patch,ECO 2 layout and release sign-off,+5.7,,+2.6,,1 marker,11251,"ECO 2 stage and marker repair as in run 24 (400 added, 275 removed, 0 moved; repairs found 12, 6, 4, 2 and 6 markers, repair 3 kept); finish step of 5a2846d: two register flavor swaps for hold (u_fill.entry_addr[2]_reg and fill_set[2]_reg, SL to L); --release SIGNOFF FAIL (28 passed; failed: routing, the pending M4 corner-spacing marker); scan-sim, xcheck pass"
25b,2026-12-24,e93143e + both patches,B0 layout and release sign-off,+5.0,,+2.4,,3 markers,11273,"B0 stage and marker repair as in run 24 (272 added, 33 removed, 0 moved; repairs found 17, 15, 7, 2 and 3 markers, repair 3 kept); finish step of 5a2846d: dc_addr[6]_reg SL to L for hold; --release SIGNOFF FAIL (27 passed; failed: routing 3 and drc 1, both pending); scan-sim, xcheck pass; views-b0 built"
25r,2026-12-24,e93143e + eco/eco2.patch,ECO 2 sign-off with --record on run 25's database,+5.7,,+2.6,,1 marker,11251,"signoff run signoff/argus_pdc_eco2.toml --record in run 25's clone after a pull of 21181cd: SIGNOFF OPEN (27 passed; open: routing, the pending M4 marker); runs/signoff.csv hold 0.002644 ns and power 80.9716 mW replace run 24's"
25r,2026-12-24,e93143e + both patches,B0 sign-off with --record on run 25's database,+5.0,,+2.4,,3 markers,11273,"signoff run signoff/argus_pdc_b0.toml --record in run 25's clone after a pull of 21181cd: SIGNOFF OPEN (26 passed; open: routing 3 and drc 1, both pending); runs/signoff.csv hold 0.00238 ns (run 24: -0.000446), setup 0.004988 ns, power 81.0382 mW"
26a,2026-12-24,e93143e + eco/eco2.patch,ECO 2 repair 4 again with line-end guards (thin strips),,,,,357 router markers,,"ECO_FIX_GUARD=1 on run 25's fixed_3.odb: 163,551 obstructions; first pass 5,729 violations (49 without guards), 357 left after 16 passes, 284 of them at an obstruction; 24 min 38 s of detailed routing; dropped"
26b,2026-12-24,e93143e + eco/eco2.patch,ECO 2 repair 4 again with line-end guards of 26 nm and more,,,,,,,"157,451 obstructions; first pass 15,534 violations; stopped in its second pass; guards left off in the flow"
27a,2026-12-25,2a2312f,A0 to detailed routing (stopped),-12.9,-41.6,+13.6,0 overflow,,,"first two RTL repairs alone, make build/final/argus_pdc.gds in a copy of the checkout at 8 threads (12 for routing): 70,564 cells in synthesis; placement -18.0 ps (TNS -41.6 ps at 3 endpoints), tree stage -99.2 ps at the tag SRAMs' write data, global route -12.9 ps; stopped in detailed routing once run 27c had the third repair"
27b,2026-12-25,c216f6d,A0 to the tree stage (stopped),-66.0,-4757.6,,,,,"all three repairs, the third in its first form: placement 208 failing endpoints, most of them window register bits (u_window_seq.window_mode[5] -38.7 ps from u_way_select.hit_offset[2] through a buffer of fanout 54); stopped"
27c,2026-12-25,b72cba9,A0 from a clean build folder and sign-off,+5.0,0,+5.1,0 overflow,0 markers,11371,"all three repairs, the third with its late select in the last mux: make build/final/argus_pdc.gds in a copy of the checkout at b72cba9 (8 threads, 12 for routing), 71,351 cells in synthesis; placement -66.6 ps (22 endpoints, output stage), tree +14.3 ps, global route -27.9 ps, route 5,995 s (0 markers) -5.1 ps, 11 flavor swaps; make signoff-a0 SIGNOFF_ARGS=--record: SIGNOFF FAIL (26 passed; clocks: port skew 58.8 ps at dc_addr[7]_reg, clock pin slew 79.1 ps at dc_end[26]_reg); IR 1.00/1.16%; 81.10 mW; SLVT 0.2%; ECO levels not laid out"
28,2026-12-25,2254154,A0 to the tree stage (stopped),-46.4,-69.3,,,,,"first form of the window-sequencer mend with kept fill nets: make build/final/argus_pdc.gds in a copy of the checkout (8 threads), 71,569 cells in synthesis; placement -95.5 ps on the AHB paths (ideal clocks) and -31.8 ps at u_window_seq.window_bytes[344] through the per-entry hit resolution; tree -46.4 ps at the tag SRAM write data; stopped; its tree database served three ECO 2 trials: 403, 163 and 28 cells added"
29,2026-12-25,85cc552,A0 from a clean build folder and sign-off,+14.0,0,+0.7,0 overflow,0 markers,11366,"present RTL, flow files of 1d4a1fc: make build/final/argus_pdc.gds (8 threads, 12 for routing), 71,303 cells in synthesis; placement core -16.8 ps, tree -45.7 ps (snoop_addr), global route -12.5 ps, route 5,190 s (0 markers) +14.4 ps; make signoff-a0 SIGNOFF_ARGS=--record: SIGNOFF OPEN (26 passed; clocks: port skew 60.2 ps at snoop_addr[30], late, clock pin slew 71.6 ps at u_resolver.exit_q[64]); IR 0.90/1.97%; 81.21 mW; SLVT 0.2%; ECO 2 stage stopped in its repair (RSZ-0074) after adding 339 cells"
30,2026-12-25,c8c4608,A0 to detailed placement (stopped),-1267.4,-152660.2,,,,,"window-sequencer mend with the stitcher's fast precompute: make build/final/argus_pdc.gds in a copy of the checkout (8 threads), 75,377 cells in synthesis (16,801.3 um2 of cells and SRAMs), starting utilization 47.87%; placement -1,267.4 ps from fr_valid through the issue select and byte shift into u_stitcher.u_fast_decoder; stopped, the fast precompute removed in dccc67c"
30p,2026-12-25,c8c4608,ECO 2 trials at global route on run 30's placed database,,,,0 overflow,,,"a far load of each of 60 nets taken off and put back in one incremental global route, 3 threads: route guides on 0 of the 40 nets left as they were and on 20 of the 20 renewed; repair_design stopped on RSZ-0074 at each of the 3 unrenewed nets with a load in the driver's grid cell; the stage's guard renewed two of them in turn and the repair passed"
30q,2026-12-25,c8c4608 + eco/eco2.patch,ECO 2 stage (ECO_STOP=route) on the chain stage of the same placed database,-4135.8,,,0 overflow,,,"no clock tree, placement estimates for the unchanged nets, 3 threads; copy 34 cells added, 27 removed; before the mend 131 of the 132 changed nets rerouted, _000140_ (back on its start pins once a new input moved behind the kept buffer place15184) left without a route, repair_design passed; with the mend all 132 renewed and rerouted, repair_design passed (4 buffers on 2 nets); with two nets left stale on purpose, RSZ-0074 at _000969_, renewed and routed again by the guard, repair_design passed; run stopped in repair_timing, on 18,438 endpoints failing from the untreed clocks"
31,2026-12-25,dccc67c,A0 from a clean build folder and sign-off,+23.6,0,+1.9,0 overflow,0 markers,11483,"window sequencer's third mend, balance stage of 3c8fa09: make build/final/argus_pdc.gds (8 threads, 12 for routing), 72,918 cells in synthesis, starting utilization 47.13% (open); placement core -15.5 ps, tree +10.5 ps, global route +10.9 ps, route 7,471 s (0 markers) +23.6 ps; balance: port skew 30.1 ps, worst clock pin slew 52.4 ps at SS; make signoff-a0 SIGNOFF_ARGS=--record: SIGNOFF FAIL (23 passed) on a copy of f5d700c's testbench (bench, coverage, gatesim failed and mutants open on the parity probe); run again with the present testbench: bench 16/16, coverage 3/3, mutants 2/2, gatesim 24/24; clocks pass; IR 1.16%; 81.51 mW; SLVT 0.1%; ECO 2 stage to global route (ECO_STOP=route): 337 cells added, 76 removed, no RSZ-0074"
32,2026-12-26,b4d5359,A0 from a clean build folder,+16.3,0,+7.9,0 overflow,0 markers,,"way-select mend of 116dda0, ABC buffers only in the LVT decoder and resolver: 69,654 cells and 16,322.6 um2 in synthesis, starting utilization 46.57%; placement -72.5 ps (window_bytes select behind placement's buffers), tree +5.0 ps, global route +11.0 ps, route 2,816 s (0 markers); make check-layout: scan_chains failed, 43 flip-flops sized up to SDFHx4 by placement's repair left out of every chain; ECO 2 stage stopped at once on CKINVDCx16 (no logic model); 93 minutes to GDS at 8 threads, 12 for routing"
32b,2026-12-26,116dda0,detailed placement,-50.3,-566,,,,,"run 32's RTL with the ABC script as before, 4 threads beside run 32: starting utilization 47.15%; stopped after placement"
32t,2026-12-26,8307a66 + eco/eco2.patch,ECO 2 stage (ECO_STOP=route) on run 32's A0,,,,0 overflow,,,"4 threads beside run 33's routing: 32 cells added, 18 removed, 90 changed nets renewed, no RSZ-0074; through the new cells after repair setup +28.6 ps, hold +36.9 ps"
33,2026-12-26,8307a66,A0 from the chain stage on and sign-off; ECO 2 stage,+16.3,0,+7.9,0 overflow,0 markers,11524,"run 32's placed database, every SDF flip-flop in the chains (11,485): tree +5.0 ps, global route +10.1 ps, route 3,117 s (0 markers); balance: port skew 41.6 ps, worst clock pin slew 76.6 ps at SS; signoff run --record: SIGNOFF OPEN (26 passed; open: clocks, slew 67.6 ps at TT on 2 pins); 81.74 mW; IR 1.16%; SLVT 0.1%; ECO 2 stage: 37 cells added, 18 removed, 0 moved, router 0 markers, setup +16.6 ps, hold +7.6 ps, marker repair's check 5 markers, SLVT 0.1%; ECO 2 sign-off stopped for memory; B0 not run"
34b,2026-12-27,b16908d,tree stage on run 34's placed database,,,,,,,"the tree stage of b16908d's flow at 8 threads beside run 34, for the new clock_path_slew item of make check-clocks: FAIL at SS on placement parasitics, 144.3 ps at clkbuf_leaf_1_clk_core_regs/A on the clk_core tree's last-level net of 18 buffers over 81 by 94 um, 26 of 13,303 clock network pins over 75 ps"
34,2026-12-27,789acb8,A0 from an empty build folder and sign-off; ECO 2 stage,+18.1,0,+6.3,0 overflow,0 markers,11521,"tree stage mends the clock-path slew (18 mends: 3 midway buffers, 10 larger drivers, 5 clones): tree -5.0 ps, global route +10.0 ps, route 3,160 s (0 markers); balance: port skew 35.8 ps, worst register clock pin slew 60.4 ps at SS; signoff run --record: 27 passed, clocks failed only on its pending row for the clock pin slew, under which nothing failed (48.4 ps at TT); again without the row: SIGNOFF PASS (29 passed); 81.78 mW; IR 1.16%; make check-clocks: clock-path slew 70.7 ps at SS, 64.6 at TT, 62.5 at FF; SLVT 0.2%; ECO 2 stage: 32 cells added, 18 removed, 6 by repair, 114 nets routed; detailed routing stopped on DRT-1231 at u_way_select.g_entry[6].hit_reg/SE (a routed net), twice, the second time with a trial guard that freed 3 held nets around the pin; B0 not run"
35,2026-12-27,37bae50,ECO 2 stage on run 34's A0 and sign-off,+15.4,0,+6.3,0 overflow,0 markers,11523,"every wire taken out with its guides kept, the whole block routed again: 38 cells added (6 by repair), 18 removed, 0 moved; detailed routing 3,714 s, 0 markers, peak 37.9 GB; signoff run --record: SIGNOFF PASS (29 passed); 81.78 mW; IR 1.16%; port skew 36.1 ps; clock pin slew 47.9 ps at TT; make check-clocks: clock-path slew 71.1 ps at SS, 65.0 at TT, 62.8 at FF; SLVT 0.2% (128 of 79,759); scan-sim and xcheck pass"
36,2026-12-27,37bae50,B0 stage on run 35's ECO 2,,,,,,,"stopped in the copy of the changed logic after 7 minutes: ODB-0362 in the sweep of dead gates, on a new cell whose instance slot a second new cell had been given; run 35's ECO 2 database gives the slots of live instances _083223_ and _064230_ to new instances (run 34's A0: none in 20,000); not laid out"
