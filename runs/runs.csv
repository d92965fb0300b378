date,commit,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
2026-12-22,08909ad,synth-p9,synthesis,-70,,,,,25126,estimate of the synthesis tool; DIST_POSITIONS 9; 154828 cells
2026-12-22,6550c96,place-p9,detailed placement,48.0,0.0,-29.3,,,24646,"ideal clocks; hold before the tree is the shift mode's; a trial global route left 22 gcell edges over by one track, whether against full capacity or the reserve was not recorded"
2026-12-22,96f2877,synth-p3,synthesis,-71,,,,,21167,estimate of the synthesis tool; DIST_POSITIONS 3; 119982 logic cells
2026-12-22,96f2877,place-p3,detailed placement,60.9,0.0,,,,23795,"ideal clocks; 59% after scan swap and repair; 80 congestion markers of placement, no global route"
2026-12-22,8c894ce,cts-p3,clock tree,81.9,0.0,9.1,,,24615,propagated clocks; estimated wires; hold is FF's; clk skew 40.6 ps at SS and insertion 321 ps mean
2026-12-22,8c894ce,route-p3,detailed routing,83.9,0.0,7.2,0,0,24720,extracted; hold is FF's; 65 gcell edges over the 25% routing reserve
2026-12-22,c85ec44,signoff-1,whole sign-off,,,,,,24720,layout of route-p3; crossings (reset scheme) and electrical (43 ports without buffer) fail; killed at 1 h 55 min for lack of memory before drc and routing reported
2026-12-22,87ae255,route-p3a,detailed routing,67.1,0.0,7.3,0,0,24617,extracted; reset bypass kept as its own net; signoff --only crossings passes; sign-off timing +71.5 ps setup and +5.9 ps hold; electrical still fails; 2 gcell edges over the 25% routing reserve
2026-12-22,8d8c3e3,cts-p3b,clock tree,35.6,0.0,8.9,,,24499,propagated clocks; estimated wires; hold is FF's; clk skew 26.1 ps at SS and insertion 341 ps mean
2026-12-22,8d8c3e3,route-p3b,detailed routing,53.8,0.0,8.7,0,0,24587,extracted; buffer on every switching port; 2 gcell edges over the 25% routing reserve
2026-12-22,8d8c3e3,signoff-2,whole sign-off,55.1,0.0,6.4,,2,24587,SIGNOFF FAIL on drc alone (V0.M1.AUX.3; 89 of 442 windows); 27 checks pass; drop 0.82%; power 91.8 mW at TT; mutants 90% and 95%
2026-12-23,2039431,route-p3c,detailed routing,49.5,0.0,8.8,0,0,24587,extracted; hold is FF's; signal wires on M2 to M7 (no M1 wire); 2 gcell edges over the 25% routing reserve
2026-12-23,6da4d1f,handoff-1,hand-off views,,,,,,,"base revision on route-p3c; Liberty at SS, TT and FF: clk minimum period 1061.5, 830.9 and 705.4 ps, clock to output 403.4, 289.7 and 225.1 ps mean; same views at 1 and 3 threads; rebuilt 5 of 5"
2026-12-23,edaf4a9,mutants-a,mutants,,,,,,,"90% of 30 and 95% of 20 in control with the reset_core step for the strip gates; survivors 3, 18, 19 and 95 as in signoff-2"
2026-12-23,c6607bd,eco-layout-1,ECO layout,35.2,0.0,8.8,,0,,"rotating priority laid into route-p3c; extracted; 143 logic cells added, 13 removed, 0 moved; 138 nets rerouted; eight chains of 3,199 flops"
2026-12-23,2039431,drc-seeds,DRC,,,,,0,,signoff --only drc on route-p3c with the default seed and seeds 1 to 8: 0 markers beyond stock in each; 344 of 442 windows together (scripts/drc_windows.py)
2026-12-23,20326e3,ir-feed,power and drop,,,,,,,"signoff --only power,ir with the M8 feed points: 91.8 mW; drop 1.25% on VDD and 1.30% on VSS at strip 2's particle memory"
2026-12-23,d098070,signoff-3,whole sign-off,52.3,0.0,6.5,,0,24587,"SIGNOFF PASS, 29 checks; 1 h 43 min at -j 3, 28 GB; drop 1.30%; power 91.8 mW; clk skew 23.8 ps; mutants 90% and 95%; checks-final passes on the same netlist"
2026-12-23,e7ab4ac,eco-layout-2,ECO layout,49.0,0.0,8.8,,0,,"second patch (strips share their patterns in every fourth block); extracted; 384 logic cells added, 195 removed, 0 moved; 575 nets rerouted; eight chains of 3,199 flops; make eco-checks passes"
2026-12-23,1f304c3,signoff-eco-1,whole sign-off,51.8,0.0,6.8,,0,,"ECO revision; SIGNOFF FAIL: equiv, rtl, frozen, timing, clocks, routing, drc and lvs pass; bench, gatesim, coverage, mutants, power and ir read the base's expected outputs (make signoff did not build the ECO cases yet); eco_cells 384 over 300; 1 h 55 min at -j 3"
2026-12-23,0c48046,eco-function-2,ECO function,,,,,,,"signoff --only design,bench,gatesim,coverage,mutants with the ECO cases: bench 16 of 16, gatesim 24 of 24, coverage passes; mutants cut short (the proof step was killed for lack of memory beside signoff-eco-1)"
2026-12-23,59c05b3,eco-function-3,ECO function,,,,,,,"signoff --only power,ir,mutants,goals with the ECO cases: power 91.7 mW; drop 1.25% VDD and 1.30% VSS; mutants 90% and 95% (survivors 3, 18, 19 and 95); goals have no figures in a partial run"
2026-12-23,5d40942,release-0,release (stopped),,,,,,,"make signoff from a clean clone: base synthesis to GDS, clock report and checks-final in 13 min, 8_route.def byte-identical to route-p3c's; stopped in the ECO's patch step (70 min with the old patch script) once the patch was replaced"
2026-12-23,761e4c4,eco-patch-study,ECO patch,,,,,,,"flow/eco_patch.py on route-p3c and the ECO synthesis: strip0+blacklist 295 cells (13 attempts, 7 min), groups+blacklist 294 (16), groups at 32768 patterns 107 (3), strip0+refine 119 (4), groups+refine 101 (2 attempts, 3.6 min)"
2026-12-23,761e4c4,eco-layout-3,ECO layout,35.8,0.0,8.8,,0,,"third patch (--sharing groups --refine); extracted; 129 logic cells added (101 patch, 28 hold buffers; 38 sized up), 38 removed, 0 moved; 205 nets touched; chains 8 x 3,199; make eco-checks passes; 5 min 30 s"
2026-12-23,fd4e753,eco-record-2,ECO sign-off (partial),52.4,0.0,6.6,,,,"signoff --only equiv,frozen,goals,size,placement,bench,power,slack --record: all pass; eco_cells 129 of 300; power 91.7 mW; grant path +52.8 ps; figures recorded"
2026-12-23,3184149,release-1 base,release sign-off,52.3,0.0,6.5,,0,24587,"make release from a clean clone: signoff --release on onega_cs: SIGNOFF PASS, 30 checks, record 17 of 17; drop 1.30%; power 91.8 mW; 1 h 31 min at -j 3"
2026-12-23,3184149,release-1 eco,release sign-off,52.4,0.0,6.6,,0,,"signoff --release on onega_cs-eco: SIGNOFF PASS, 31 checks, record 18 of 18; 129 cells added, 38 removed, 0 moved; drop 1.30%; power 91.7 mW; make release 3 h 17 min in all, peak 40.1 GB over the process tree"
2026-12-23,99f2a47,route-r11a,detailed routing,43.6,0.0,5.4,0,0,,"release 1.1 floorplan (keep-out on M1 to M7 at the die corner, pins from flow/pins.csv); extracted; 10 gcell edges over at the last global-route pass, 0 short of tracks; the router's electrical report had hold13218/Y at 528.6 ps slew (limit 320)"
2026-12-23,99f2a47,slack-r11a,sign-off (partial),48.3,0.0,5.0,,,,"signoff --only slack,electrical on route-r11a: slack 45 of 45; electrical fails on hold13218/Y, 0.525 ns slew at SS against 0.32"
2026-12-23,99f2a47,eco-layout-r11a,ECO layout,3.4,0.0,5.4,,0,,"ECO on route-r11a; extracted; 171 logic cells added, 22 removed, 0 moved"
2026-12-23,d8bdf8e,route-r11,detailed routing,43.4,0.0,5.7,0,0,,"design rules repaired again after hold repair; extracted; electrical clean; 3 gcell edges over the 25% reserve by 3 tracks, 0 short of tracks; 806,838 um of wire; keepout-check passes"
2026-12-23,d8bdf8e,eco-layout-r11b,ECO layout,-8.2,-19.0,5.7,,0,,"ECO on route-r11 with repair at a setup margin of 0 on global routes (+2.2 ps there); extracted; 166 logic cells added, 22 removed"
2026-12-23,8275441,eco-layout-r11,ECO layout,6.7,0.0,5.7,,0,,"ECO on route-r11, setup repaired to 20 ps on global routes (+12.7 ps there); extracted; 169 logic cells added, 22 removed, 0 moved; 809,240 um of wire; eco-keepout-check, eco-checks and eco-cases pass"
2026-12-23,d8bdf8e,slack-r11,sign-off (partial),48.0,0.0,5.1,,,,"signoff --only slack,electrical on route-r11: both pass; shift setup +1,448.5 ps; worst slew hold8965/Y 0.311 ns at SS (limit 0.32)"
2026-12-23,8275441,eco-slack-r11,sign-off (partial),26.1,0.0,5.1,,,,"signoff --only slack,electrical on eco-layout-r11: both pass; worst setup u_update.phase[2] to strip 2's pair_queue[51] through the patch"
2026-12-23,0c33ec7,handoff-r11,hand-off views,,,,,,,"make handoff and make views on route-r11 and eco-layout-r11: clk minimum period at SS 1,067.6 ps (base) and 1,104.3 ps (ECO); clock to output 388.9, 279.7 and 218.2 ps mean at SS, TT and FF; no abstract shape in the keep-out; make handoff-bad shows all four bad cases failing"
2026-12-23,3184149,route-r10-rebuild,detailed routing,35.6,0.0,8.9,0,0,,"release 1.0's base rebuilt at four threads in a separate worktree for the I/O comparison; 804,097 um of wire; flow/io_timing.tcl of eb4c470 run on it by hand"
2026-12-23,eb4c470,io-timing-r11,I/O timing,,,,,,,"make io-timing on route-r11: least setup densities in +81.0 ps at SS, least hold register port in +9.8 ps at FF; every group positive at SS and FF"
2026-12-23,4177975,drc-r11-seeds,DRC,,,,,0,,"signoff --only drc on route-r11, default draw and seeds 1 to 22, three cores each: all pass, 0 markers beyond stock; 392 of 442 windows together (scripts/drc_windows.py of ef3c141); 43 of the 52 windows half or more under a macro or the keep-out never drawn"
2026-12-23,8275441,drc-eco-r11-seeds,DRC,,,,,0,,"signoff --only drc on eco-layout-r11, default draw and seeds 1, 3, 5, 10, 11, 14, 16, 17: all pass, 0 markers beyond stock; 52 of the 68 windows that the ECO touched (169 cells, 317 nets) drawn; the 16 others lie over the memory and pair-memory columns"
2026-12-24,e7807d2,signoff-r11,sign-off,48.0,0.0,5.1,,0,19951,"whole signoff run --record -j 3 on route-r11: SIGNOFF PASS, 29 checks; drop 1.25% VDD and 1.29% VSS; power 91.9 mW; mutants 90% and 95%; coverage 99.8%/99.6%; 806,839 um of wire; 15 figures recorded; 1 h 31 min, peak 40.3 GB"
2026-12-24,0fc2892,route-r11-rebuild,detailed routing,,,,,,,"make final at eight threads on a new machine with an empty build folder: the same base; make handoff gave base views equal to those committed from handoff-r11"
2026-12-24,0fc2892,signoff-eco-r11,sign-off,,,,,,,"whole signoff run --record -j 3 on eco-layout-r11: FAIL; equiv fails (u_update.g_strip[2].u_ghost_ram.u_macro/raddr_in[3] differs from the synthesized netlist), rtl fails (the same pin; 747 registers undecided), gatesim fails 6 of 24 items (wrong result words in workload, stalls, overflow, reset_reg, edges, dense_conflicts); rebuilt errs (no views built yet); the 17 checks before pass; stopped by hand after gatesim at 2,812 s"
2026-12-24,0fc2892,eco-patch-probe,ECO patch,,,,,,,"the patch's bit 3 of strip 2's ghost-memory read address against the new netlist's, on 65,536 uniform states of the 44 registers of its cone: 9 differ; the patch's biased sets had drawn none"
2026-12-24,0fc2892,eco-patch-u8a,ECO patch,,,,,,,"flow/eco_patch.py with 8 uniform check sets that join the patterns when they fail: 4 attempts, 99 endpoints rewired, 337 patch cells (over the 300 limit before repair); not used"
2026-12-24,0fc2892,eco-equiv-try-1,equivalence,,,,,,,"eqcheck of the eco-layout-r11 database against the ECO sources, ECO synthesis stages as hints, four threads: INCONCLUSIVE (exit 2), budget spent at 1,248 s of 1,800; the differing pin not named"
2026-12-24,0fc2892,eco-equiv-try-2,equivalence,,,,,,,"the same with the base synthesis stages as hints: INCONCLUSIVE (exit 2) at 1,345 s of 1,800"
2026-12-24,7d329e9,eco-patch-u8b,ECO patch,,,,,,,"flow/eco_patch.py --uniform-checks 8: a uniform set found 1 endpoint wrong on attempt 3 (release 1.0's method's patch), rewired on attempt 4, passes 4 biased and 8 uniform fresh sets on attempt 5; 106 patch cells; 11 min 27 s"
2026-12-24,7d329e9,eco-layout-r11c,ECO layout,-3.6,-3.6,5.7,,0,,"flow/eco.tcl at four threads on route-r11 with the patch of eco-patch-u8b: 196 logic cells added (90 by repair), 35 removed, 0 moved; router setup -3.6 ps at SS on phase[2] to strip 2's pair_queue[51] (49 ps frozen skew); make eco-frozen wrote 36 entries; eco-keepout-check passes"
2026-12-24,45ff04e,handoff-r11c,hand-off,,,,,,,"make handoff at eight threads: base views equal those committed; ECO abstract and timing views made again from eco-layout-r11c"
2026-12-24,45ff04e,signoff-eco-r11c,sign-off,,,,,,,"whole signoff run --record -j 3 on eco-layout-r11c: FAIL; equiv fails on u_update.g_strip[1].u_ghost_ram.u_macro/raddr_in[3]; power and ir err (the workload fails on the final netlist, word 154 of event 2); the 15 checks before pass (frozen 7 of 7 with 35 removed cells excepted, lvs, crossings, coverage, bench 16 of 16); stopped by hand at 2,427 s"
2026-12-24,45ff04e,eco-patch-probe-2,ECO patch,,,,,,,"strip 1's bit 3 of the ghost-memory read address on 1,048,576 uniform states of its cone: the new net and the base's differ on 137, the new net and eco-layout-r11c's on 32; the patch's 8 uniform sets of 8,192 had drawn none of them"
2026-12-24,45ff04e,eco-checks-r11c,own checks,,,,,,,"make eco-checks on eco-layout-r11c: scan shift through all eight chains, the four-state reset check and the targets pass; 6 min 54 s"
2026-12-24,d026793,eco-patch-dense,ECO patch,,,,,,,"flow/eco_patch.py --uniform-checks 8 --dense 524288: attempt 5 (eco-layout-r11c's patch) passes the sets and fails the dense check on strip 1's raddr_in[3] alone; its cone is copied within the pointer's reach; attempt 7 passes fresh sets and the dense check; 124 patch cells; 18 min"
2026-12-24,d026793,eco-layout-r11d,ECO layout,6.3,0.0,5.7,,0,,"flow/eco.tcl at four threads on route-r11 with the patch of eco-patch-dense: 232 logic cells added (108 by repair), 37 removed, 0 moved; router setup +6.3 ps at SS on phase[2] to strip 2's pair_queue[51]; make eco-frozen wrote 38 entries; eco-keepout-check passes"
2026-12-24,e0148d0,handoff-r11d,hand-off,,,,,,,"make handoff: base views equal those committed; ECO views from eco-layout-r11d, minimum period 1,104.7 ps at SS; clock to output 388.9, 279.7 and 218.2 ps at SS, TT and FF"
2026-12-24,e0148d0,signoff-eco-r11d,sign-off,24.3,0.0,5.1,,0,19969,"whole signoff run --record -j 3 on eco-layout-r11d (views handoff-r11d): SIGNOFF PASS, 30 checks; equiv and rtl pass; gatesim 24 of 24; drop 1.25% VDD and 1.29% VSS; power 91.8 mW; mutants 90% and 95%; coverage 99.8%/99.6%; eco_cells 232; 809,768 um of wire; 16 figures recorded; 1 h 38 min, peak 38.6 GB"
2026-12-24,2b18498,drc-eco-r11d-seeds,DRC,,,,,0,,"signoff --only drc on eco-layout-r11d, seeds 1, 3, 5 and 10 at three cores each, four side by side (989 to 1,023 s), with the default draw of signoff-eco-r11d: all pass, 0 markers beyond stock; 40 of the 67 windows that the ECO touched (232 cells, 421 nets) drawn (scripts/drc_windows.py --touched fails on the other 27)"
2026-12-24,befe751,release-1.1 base,release sign-off,48.0,0.0,5.1,,0,19951,"make release from a clean clone: signoff --release on onega_cs: SIGNOFF PASS, 30 checks, record 17 of 17; drop 1.29%; power 91.9 mW; 806,839 um of wire; routed and final DEFs byte-identical to route-r11; 1 h 40 min at -j 3"
2026-12-24,befe751,release-1.1 eco,release sign-off,24.3,0.0,5.1,,0,19969,"signoff --release on onega_cs-eco: SIGNOFF PASS, 31 checks, record 18 of 18; 232 cells added, 37 removed, 0 moved; drop 1.29%; power 91.8 mW; DEFs byte-identical to eco-layout-r11d; make release 3 h 48 min in all, peak 39.4 GB over the process tree"
2026-12-24,befe751,drc-eco-r11d-seeds-2,DRC,,,,,0,,"signoff --only drc on eco-layout-r11d, seeds 11, 14, 16 and 17 at three cores each, four side by side (1,012 to 1,073 s): all pass, 0 markers beyond stock; with the default draw and seeds 1, 3, 5, 10, 46 of the 67 windows that the ECO touched drawn (scripts/drc_windows.py --touched fails on the other 21, over the memory columns)"
2026-12-24,e5e2d4e,drc-r11-seeds-2,DRC,,,,,0,,"signoff --only drc on route-r11 (release 1.1's base), seeds 23 to 30 at three cores each, four side by side (980 to 1,089 s): all pass, 0 markers beyond stock; five of the 50 windows left by drc-r11-seeds drawn, 397 of 442 over 31 runs; scripts/drc_windows.py --all still fails on 45"
2026-12-24,2a195b5,b0,bench,,,,,,,"signoff --only design,bench with test enable wired to the units: 14 of 14 and 16 of 16, interval 396, latency 928"
2026-12-24,2a195b5,g1-mut,mutants,,,,,,,"working tree with word gates on unpacked arrays: coverage passes; mutants 25 of 30 (83.3%, fail); the prover could not model the arrays written on several gated clocks ($mem_v2), so no survivor was tried for equivalence"
2026-12-24,2a195b5,route-g1,detailed routing,58.0,0.0,6.5,,0,,"working tree with word gates on unpacked arrays; outline frozen at 251.1 x 167.4 um; 110,674 synthesized cells, 488 gates; make final 3 min 11 s"
2026-12-24,ee7956a,g2-mut,mutants,,,,,,,"coverage passes; mutants 27 of 30 (90%) and 18 of 20 in control (90%); survivors 3, 18, 19, 104, 106; run on the working tree before four assertions that restated their enables were dropped"
2026-12-24,ee7956a,bad-stage,bench,,,,,,,"copy with ro_valid dropped from the output stage's gate enable: bench fails on the new assertion 'residual buffer or output queue written while the stage clock is off'"
2026-12-24,745be05,route-g2,detailed routing,47.5,0.0,7.9,,0,20394,"packed arrays; scan shift, reset check, targets, supply feed and keep-out checks pass; four clock buffers left without loads"
2026-12-24,745be05,g2-power,power,,,,,,,"signoff --only power,goals on route-g2: 69.82 mW (sequential 6.40, clock 4.86, combinational 4.21, macro 54.36)"
2026-12-24,61d5dbe,route-g3,detailed routing,52.1,0.0,8.1,22,0,,"unloaded tree buffers taken out (4); 819,787 um of wire; clk skew 49.0 ps at SS in the clock report; own checks pass"
2026-12-24,a5a78c6,signoff-r12,sign-off,56.0,0.0,8.4,,0,20748,"whole run with --record on route-g3: SIGNOFF PASS, 29 checks, 1 h 48 min; power 69.77 mW; worst slew 0.219 ns; drop 1.24% VDD, 1.29% VSS; mutants 90%/90%; coverage 99.8%/99.6%; 818,311 um of wire"
2026-12-24,61d5dbe,eco-layout-g3a,ECO layout,52.0,0.0,8.1,,0,,"patch of 255 cells (refuted matches dropped, uniform failures answered by copying the cone) and repair at a 20 ps margin: 342 cells added, over the limit of 300"
2026-12-24,bc6f241,eco-layout-g3,ECO layout,33.8,0.0,8.1,,0,,"failing uniform sets join the patch's patterns: patch of 111 cells in three attempts, repair to the limit: 183 added, 55 removed, 0 moved; eco-checks, eco-cases, eco-frozen-check and eco-keepout-check pass"
2026-12-24,356a87b,xb-mut2,mutants,,,,,,,"scratch copy with the extra bench tb/onega_cs_gating_tb.sv: 29 of 30 and 20 of 20 in control; only survivor 3 left"
2026-12-24,bc6f241,handoff-g3,hand-off views,,,,,,,"make handoff on route-g3 and eco-layout-g3, one corner per session: abstracts and Liberty views of both revisions, view checks pass, pin order unchanged; copied into views/"
2026-12-24,bc6f241,signoff-eco-r12,sign-off,56.1,0.0,8.4,,0,20760,"whole run with --record on eco-layout-g3: 29 checks pass, bench 15 of 16 (test=stalls,seed=1 read case files that make eco-cases rewrote beside it; the same command passes on the rewritten files), so SIGNOFF FAIL; equiv proves every register; 183 ECO cells; power 69.66 mW; worst slew 0.219 ns; drop 1.24%/1.29%; 820,876 um of wire"
2026-12-24,bc6f241,eco-bench-r12,bench,,,,,,,"signoff --only bench on the ECO configuration after signoff-eco-r12: 16 of 16"
2026-12-24,935ee4d,enable-slack-g3,enable slack,,,,,,,"make enable-slack enable-slack-bad eco-enable-slack (working tree after 935ee4d) on route-g3 and eco-layout-g3, router extraction: all 488 enables timed, none failing; worst setup at SS +176.0 ps (base), +123.9 ps (ECO, ghost memory read gates); worst hold at FF +90.5/+90.8 ps; at a period of 800 ps the report fails on 126 enables"
2026-12-24,bb24d17,ci-bb24d17,CI,,,,,,,"env HOME= THREADS=4 bash .ci/run on a clean clone of bb24d17 on a replaced machine: 8 steps pass, 0 fail (sign-off function run 485 s, early run 553 s); the equivalence job of tools/ gives EQUIVALENT on the gated scan-stitched netlist"
2026-12-24,bb24d17,drc-r12-s1,DRC,,,,,0,,"signoff --only drc --seed 1 on the base layout of the release clone (release-1.2, commit bb24d17), two cores, beside the release's layout: pass, 0 markers beyond stock, 49,676 stock markers; 89 windows; 3,616 s, 4.5 GB"
2026-12-24,bb24d17,drc-r12-s2,DRC,,,,,0,,"signoff --only drc --seed 2, as drc-r12-s1: pass, 0 markers beyond stock, 51,939 stock markers; 89 windows, 65 not drawn by seed 1 (154 of 442 together, scripts/drc_windows.py); 4,043 s, 4.5 GB"
2026-12-24,bb24d17,drc-eco-r12-s1,DRC,,,,,0,,"signoff --only drc --seed 1 on the ECO configuration in the release clone (release-1.2), three cores, beside the release's base sign-off: pass, 0 markers beyond stock, 49,756 stock markers in 12 rules; the same 89 windows as drc-r12-s1; 12 of the 83 windows that the ECO touched (183 cells, 449 nets); 2,237 s, 4.5 GB"
2026-12-24,bb24d17,drc-eco-r12-s2,DRC,,,,,0,,"signoff --only drc --seed 2, as drc-eco-r12-s1: pass, 0 markers beyond stock, 51,990 stock markers in 12 rules; with seed 1, 154 of 442 windows and 21 of the 83 touched windows (scripts/drc_windows.py --touched fails on the other 62); 2,890 s, 4.5 GB"
2026-12-25,bb24d17,release-1.2,release,56.0,0.0,8.4,,0,20748,"make release in a clean clone of bb24d17 with build/ empty, on a replaced machine: both revisions rebuilt to GDS, own checks pass on both (enable slack +176.0/+123.9 ps); base SIGNOFF PASS with the release bars, 30 checks, 17 recorded figures equal, 69.77 mW, in 13,108 s (exceptions audits of 79 and 69 min in turn); the ECO's whole run stopped 9 min in for lack of time, so release 1.2 is not made; peak 25.5 GB; base routed DEF and netlist byte-identical to the working tree's rebuild; hand-off views byte-identical to views/"
2026-12-25,06cd502,eco-j6,sign-off trial,,,,,,,"signoff run signoff/onega_cs_eco.toml -j 6 --release in the release clone (bb24d17), alone, under scripts/peak_memory.py; stopped after 44 min for the session's end: 17 checks passed (frozen, equiv in 1,274 s, lvs, slack, corners, coverage among them), none failed; both exception audits started together at 1,904 s; peak 35.8 GB at 1,324 s, 10 GB left available"
2026-12-25,6bf4f8a,xb-reset-old,bench,,,,,,,"signoff --only bench,coverage on a copy of 2de521c (out_tvalid not gated by reset) with the extra bench tb/onega_cs_reset_tb.sv: coverage fails at round 0, first clk edge with rst_n low, out_tvalid 1 on an event's last word; the simulator through the whole bench gives 12 failures (8 rounds valid at the first edge in reset, 4 of them with the word taken)"
2026-12-25,6bf4f8a,xb-reset-cov,bench,,,,,,,"signoff --only coverage with the extra bench on 6bf4f8a: pass, the bench passes its eight rounds (1,215 cycles); --only bench passes 16 of 16 (the locked bench; extra benches run in coverage and mutants)"
2026-12-25,6bf4f8a,route-g4,detailed routing,83.4,0.0,8.3,9,0,,"global route leaves 9 gcell edges over the adjusted capacity by one track each, all with free tracks; base rebuilt from the scripts on the frozen floorplan after out_tvalid was gated by reset, eight threads, about five minutes from synthesis to GDS: 110,416 cells in flow/cell_count.py's count of the synthesized netlist, router's extracted timing; clock tree stage: mean latency 373.7 ps, skew 26.9 ps at SS; enable slack +171.7 ps setup at SS, +87.2 ps hold at FF; own checks, keep-out and supply feed pass"
2026-12-25,6bf4f8a,eco-layout-g4,ECO layout,54.7,0.0,8.4,,0,,"ECO laid into route-g4 by flow/eco.tcl: patch of 111 cells in three attempts, repair 3 setup and 20 hold buffers; 134 added, 48 removed, 0 moved; pointer flops 1.7 and 2.0 um from their leaf drivers, chain hops 18.7 and 32.3 um; enable slack +171.5 ps; eco-checks, eco-cases, eco-frozen (rewritten, 49 entries) and eco-keepout-check pass"
2026-12-25,19ad871,handoff-g4,hand-off views,,,,,,,"make handoff handoff-bad on route-g4 and eco-layout-g4, one corner per session: view checks and bad inputs pass, pin order unchanged; clk minimum period at SS 1,027.6 ps (base) and 1,056.3 ps (ECO), clock to output 438.6/315.2/245.2 ps at SS/TT/FF; copied into views/"
2026-12-25,4d3abe0,ci-4d3abe0,CI,,,,,,,"env HOME= THREADS=4 bash .ci/run on a clean clone of 4d3abe0, beside the base whole run signoff-g4: 8 steps pass, 0 fail (sign-off function run 373 s with both extra benches, early run 327 s); the equivalence job of tools/ gives EQUIVALENT on the stitched netlist with out_tvalid gated"
2026-12-25,81dc025,signoff-g4,sign-off,97.8,0.0,8.4,,0,20802,"whole run with --record on route-g4, six jobs, beside CI and drc-g4-s1/s2: SIGNOFF PASS, 29 checks, 4,218 s, peak 27.6 GB (scripts/peak_memory.py); out_tvalid's output budget met by +208.7 ps at SS from the reset synchronizer; power 69.88 mW; worst slew 0.229 ns; drop 1.24% VDD, 1.28% VSS (limit 1.5); mutants 96.7%/100% with both extra benches (90%/90% locked bench alone); coverage 99.8%/99.6%; 822,503 um of wire; clk port skew 14.6 ps"
2026-12-25,81dc025,drc-g4-s1,DRC,,,,,0,,"signoff --only drc --seed 1 on route-g4, two cores, beside signoff-g4: pass, 0 markers beyond stock, 50,926 stock markers; 89 windows, 72 not drawn by signoff-g4; 1,955 s"
2026-12-25,81dc025,drc-g4-s2,DRC,,,,,0,,"signoff --only drc --seed 2 on route-g4, as drc-g4-s1: pass, 0 markers beyond stock, 52,051 stock markers; 89 windows, 49 new; with signoff-g4 and drc-g4-s1, 210 of 442 windows (scripts/drc_windows.py)"
2026-12-25,4d3abe0,signoff-eco-g4,sign-off,77.5,0.0,8.4,,0,20810,"whole run of the ECO configuration with --record on eco-layout-g4, six jobs, alone for its first 21 min and then beside drc-eco-g4-s1/s2: SIGNOFF PASS, 30 checks, 3,526 s, peak 34.7 GB at 571 s; equiv proves 25,626 registers; frozen passes, its except list allowing 2 clock-tree and 48 placement changes; 134 ECO cells; out_tvalid +208.5 ps of its output budget at SS; power 69.77 mW; worst slew 0.238 ns; drop 1.24% VDD, 1.28% VSS (limit 1.5); mutants 90%/90% (survivors 3, 18, 19); coverage 99.8%/99.6%; 825,331 um of wire"
2026-12-25,4d3abe0,drc-eco-g4-s1,DRC,,,,,0,,"signoff --only drc --seed 1 on the ECO configuration (eco-layout-g4), two cores, beside signoff-eco-g4: pass, 0 markers beyond stock, 50,946 stock markers; the same 89 windows as drc-g4-s1; 1,783 s"
2026-12-25,4d3abe0,drc-eco-g4-s2,DRC,,,,,0,,"signoff --only drc --seed 2, as drc-eco-g4-s1: pass, 0 markers beyond stock, 52,098 stock markers; 1,899 s; with signoff-eco-g4 and seed 1, 27 of the 68 windows that the ECO touches (134 cells, 276 nets rerouted; scripts/drc_windows.py --touched fails on the other 41)"
2026-12-25,6989eb4,drc-eco-g4-s3-10,DRC,,,,,0,,"signoff --only drc --seed 3 to 10 on the ECO configuration (eco-layout-g4), eight runs of three cores, four at a time, after signoff-eco-g4: all pass, 0 markers beyond stock, 49,892 to 52,658 stock markers a run, 1,105 to 1,166 s each; with signoff-eco-g4 and seeds 1 and 2, 357 of 442 windows and 50 of the 68 windows that the ECO touches (scripts/drc_windows.py --touched fails on the other 18, first column 11 rows 4 to 8)"
2026-12-25,4386b6f,ci-4386b6f,CI,,,,,,,"env HOME= THREADS=4 bash .ci/run on a clean clone of 4386b6f, beside drc-g4-s3 to s6: 8 steps pass, 0 fail (sign-off function run 309 s, early run 297 s); the equivalence job of tools/ gives EQUIVALENT on the stitched netlist"
2026-12-25,4386b6f,drc-g4-s3-10,DRC,,,,,0,,"signoff --only drc --seed 3 to 10 on route-g4: seeds 3 to 6 at two cores beside ci-4386b6f (1,633 to 1,713 s), 7 to 10 at three cores (1,078 to 1,123 s); all pass, 0 markers beyond stock, 49,788 to 52,643 stock markers a run; with signoff-g4 and seeds 1 and 2, 357 of 442 windows, the same windows as on the ECO (scripts/drc_windows.py)"
