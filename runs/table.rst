==============
Flow Run Table
==============

Every flow run of the m2l block is listed below, failed ones too. Setup WNS
and TNS are at the slow corner, with ideal clocks before the clock tree and
propagated clocks after it. Hold is the worst of the two corners. Area is the
design area as ORFS reports it (standard cells, taps and macros). A dash
marks a figure that the stage reached does not give. Each run that decided
something has a record of its own in this folder.

.. list-table::
   :header-rows: 1
   :widths: 5 11 24 9 8 9 9 7 10

   * - Run
     - Date
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
   * - 1
     - 2026-12-22
     - floorplan, stopped in macro placement (STA-0562)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2
     - 2026-12-22
     - floorplan, stopped in the scan swap hook
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 3
     - 2026-12-22
     - detailed placement
     - +125.8
     - 0.0
     - \-
     - \-
     - \-
     - 10,627
   * - 4
     - 2026-12-22
     - detailed placement
     - +103.2
     - 0.0
     - \-
     - \-
     - \-
     - 10,710
   * - 5
     - 2026-12-22
     - global placement, diverged (GPL-0307)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,712
   * - 6
     - 2026-12-22
     - global placement, diverged (GPL-0305)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,712
   * - 7
     - 2026-12-22
     - detailed placement
     - +103.2
     - 0.0
     - \-
     - \-
     - \-
     - 10,710
   * - 8
     - 2026-12-22
     - detailed placement, hub register at the hub
     - +103.3
     - 0.0
     - \-
     - \-
     - \-
     - \-
   * - 9
     - 2026-12-22
     - global placement, CI flow from a clean tree (6 min 21 s)
     - +122.4
     - 0.0
     - \-
     - \-
     - \-
     - 10,705
   * - 10
     - 2026-12-22
     - clock tree, stopped in repair (scan_en unbuffered)
     - -13999
     - -46.2e6
     - \-
     - \-
     - \-
     - \-
   * - 11
     - 2026-12-22
     - GDS (clock tree, global and detailed route, fill, final report)
     - +65.0
     - 0.0
     - +7.1
     - 0
     - 0
     - 11,266
   * - 12
     - 2026-12-22
     - GDS, discrete M6 to M8 stacks, northeast bank below the keep-out
     - +26.4
     - 0.0
     - +11.2
     - 0
     - 0
     - 11,292
   * - 13
     - 2026-12-23
     - GDS, M8/M9 straps 1.69 um and macro M5 straps 0.216 um
     - +25.0
     - 0.0
     - +9.6
     - 0
     - 0
     - 11,291
   * - 14
     - 2026-12-23
     - detailed route, stopped: the flow constraints changed under it (scan_en hold), superseded by run 16
     - +36.4 (tree)
     - 0.0
     - +19.3 (tree)
     - \-
     - \-
     - \-
   * - 15
     - 2026-12-23
     - global route of make signoff at 7fc39e4, stopped: scan_en loads on the port and shift crossings found, superseded by run 16
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 16
     - 2026-12-23
     - GDS from make signoff at 915c9ed (ECO not needed), SIGNOFF PASS
     - +45.1
     - 0.0
     - +9.1
     - 0
     - 0
     - 11,285
   * - 17
     - 2026-12-23
     - GDS from make signoff at 9afcd9e (release 1.0), SIGNOFF PASS, identical to run 16
     - +45.1
     - 0.0
     - +9.1
     - 0
     - 0
     - 11,285
   * - 18
     - 2026-12-23
     - analysis: power and drop at SS on the run 17 database, VDD 3.10 %, VSS 3.25 % (over 3 %, listed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 19
     - 2026-12-23
     - router trials on the run 17 database: extraction in the routing session is the cause of the 440,934 first-pass violations
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 20
     - 2026-12-23
     - incremental round with a forced hold repair (1,214 buffers, 2,390 nets), router 2,590 to 0
     - +16.0
     - 0.0
     - +7.8
     - 0
     - 0
     - \-
   * - 21
     - 2026-12-23
     - release 1.1 ECO (make eco1) on the run 17 database at 7726fd4, SIGNOFF PASS m2l_eco1
     - +43.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 22
     - 2026-12-23
     - make signoff in a clean clone of e50f5e5: 1.0 and the 1.1 ECO, SIGNOFF PASS m2l and m2l_eco1 (release 1.1), identical to runs 16 and 21
     - +43.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 23
     - 2026-12-23
     - reviews on the 1.1 layout of runs 21 and 22: more drc draws (windows reached, all pass) and a second mutant draw (survivor 17 caught by a new stalls phase)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 24
     - 2026-12-23
     - make signoff in a clean clone of 0ad4887 (1.1 bench patch with the new stalls phase), SIGNOFF PASS m2l and m2l_eco1, databases identical to run 22
     - +43.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 25
     - 2026-12-23
     - bench of the 1.1 GHz grade m2l_1100: grade bench patch, lock, design, bench, coverage and mutants pass at 0.909 ns, bench passes at 1.0 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 26
     - 2026-12-24
     - SRAM power views without power of their own; drop of 1.1 with the specification's SRAM power at TT and SS, and of m2l_1100 at SS on the 1.1 layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 27
     - 2026-12-24
     - make signoff of 8a31376 (18 of 18, SIGNOFF PASS m2l and m2l_eco1, identical to run 22), then the 1.1 layout timed at 909 ps: 30 endpoints fail setup by class
     - -47.7
     - -409.1
     - +9.8
     - 0
     - 0
     - \-
   * - 28
     - 2026-12-24
     - make signoff in a clean clone of 9ac51c2 after the grade's preparation: SIGNOFF PASS m2l and m2l_eco1, databases identical to run 22; the grade's steps repeat runs 25 to 27
     - +43.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 30
     - 2026-12-24
     - drc review of the 1.2 layout (m2l_1100), seeds 2 to 49: 48 draws pass, 165 of 204 windows reached, northwest windows (0,10) and (0,11) not reached
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 29
     - 2026-12-24
     - the grade's trial swap round on the 1.1 database in the working build (161 in-place SLVT swaps, no cell moved, no net rerouted): SIGNOFF PASS m2l_1100 at 909 ps
     - +17.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 31
     - 2026-12-24
     - make signoff in a clean clone of cc6d998: 30 of 30 steps, SIGNOFF PASS m2l, m2l_eco1 and m2l_1100; 1.0 and 1.1 identical to run 22, the grade to run 29 (figures of m2l_1100 at 909 ps)
     - +17.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 32
     - 2026-12-24
     - ``signoff run signoff/m2l_1100.toml --release`` on the build of run 31: SIGNOFF PASS (30 passed), release 1.2
     - +17.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 33
     - 2026-12-24
     - make signoff in a clone of 266e7a6 on a replaced machine: 30 of 30 steps, SIGNOFF PASS m2l, m2l_eco1 and m2l_1100; 1.0, 1.1 and grade netlists and databases byte-identical to run 31; runs/signoff.csv unchanged (figures of m2l_1100)
     - +17.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 34
     - 2026-12-24
     - bench of release 1.2.1 (presetn bound 20 ns, set-against-clear trials from each trial's delivery, step-start checker) on 1.0, 1.1 and the grade: 12 of 12 runs, gate simulation 24 of 24 on the netlists of run 33, second mutant draw unchanged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 35
     - 2026-12-24
     - make signoff in a clean clone of 33929ef: 33 of 33 steps, SIGNOFF PASS m2l, m2l_eco1 and m2l_1100; 1.0, 1.1 and grade byte-identical to run 31 (figures of m2l_1100 at 909 ps)
     - +17.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 36
     - 2026-12-24
     - ``signoff run signoff/m2l_1100.toml --release`` on the build of run 35: SIGNOFF PASS (30 passed), release 1.2.1
     - +17.3
     - 0.0
     - +9.8
     - 0
     - 0
     - \-
   * - 37
     - 2026-12-24
     - proof that no step starts under the spine stall (tests/formal/seq_stall/run.sh): k-induction with 21 asserted invariants passes in 6 s, counter-run fails at step 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 38
     - 2026-12-25
     - sequencer proofs on the mended step start (tests/formal/seq_stall/run.sh): both properties with 34 asserted invariants pass by k-induction in 16 s, counter-runs fail at step 7 and step 1000
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 39
     - 2026-12-25
     - accumulator hold proof on the mended step start (tests/formal/seq_stall/run.sh): four properties with 40 asserted invariants pass by k-induction in 13 s, the new counter-run on the release 1.2.1 step start fails at step 2000, script 204 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 40
     - 2026-12-25
     - step completion held by the next vector: test=order fails at step 0 on release 1.2.1 and passes on the mended RTL at 1.0, 1.1 and the grade; patched 1.1 and grade benches 16 of 16
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 41
     - 2026-12-25
     - make signoff of the mended RTL (clean clone of 53c58f8, continued at 036f70d): routed, SIGNOFF FAIL on m2l electrical (43 pins over the slew limit at FF, one net of 95 loads), every other check and the 1.0 scripts pass; 1.1 ECO stopped in its round
     - +21.2
     - 0.0
     - +7.6
     - 0
     - 0
     - 11,192
   * - 42
     - 2026-12-25
     - slew stage on the routed 1.0 block of run 41: one buffer added, incremental route stopped twice by DRT-1231 in its third pass (375 and 705 violations at the first pass), stopped by hand
     - \-
     - \-
     - \-
     - \-
     - 661
     - \-
   * - 43
     - 2026-12-25
     - the mended 1.0 block again from global routing with a 25 % slew margin in the repair there: routed clean, timing and slew stages change nothing, m2l sign-off passes every check (working build)
     - +28.0
     - 0.0
     - +7.5
     - 0
     - 0
     - 11,194
   * - 44
     - 2026-12-25
     - make signoff in a clean clone of 9cda48d: the 1.0 block byte-identical to run 43 and every 1.0 step passed (SIGNOFF PASS m2l); the 1.1 ECO's incremental route stopped twice on DRT-1231, and the third attempt in the same session ended with 1,277 violations; stopped before the 1.1 and grade sign-offs
     - +28.0
     - 0.0
     - +7.5
     - 0
     - 0
     - 11,194
   * - 45
     - 2026-12-25
     - the 1.1 ECO on run 44's 1.0 database (working build) with each route attempt in a session of its own: DRT-1231 stops the first two attempts at the same pins, the third routes clean in seven passes
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
   * - 46
     - 2026-12-26
     - the grade's swap round on run 45's 1.1 database (working build): 132 swaps, SIGNOFF PASS m2l_1100, and every other 1.1 and grade step of make signoff passed; grade setup +17.2 ps at 909 ps (WNS), hold +8.6 ps at FF
     - +17.2
     - 0.0
     - +8.6
     - 0
     - 0
     - \-
   * - 47
     - 2026-12-26
     - make signoff in a clean clone of efd54fd, all three levels: 1.0 netlist, DEF and parasitics as in runs 43 and 44, the 1.1 ECO as run 45 (two DRT-1231 stops, third attempt clean) and the grade as run 46; every step passed, SIGNOFF PASS m2l, m2l_eco1 and m2l_1100 (figures of the grade at 909 ps)
     - +17.2
     - 0.0
     - +8.6
     - 0
     - 0
     - \-
   * - 48
     - 2026-12-26
     - ``signoff run signoff/m2l_1100.toml --release`` on the build of run 47 with 6142f9d checked out: SIGNOFF PASS (30 passed), release 1.2.2
     - +17.2
     - 0.0
     - +8.6
     - 0
     - 0
     - \-
   * - 49
     - 2026-12-26
     - working runs of commit 05d13a2: sign-off function checks (30/30, 20/20), core-reset bench, proofs, unit benches on the mended RTL; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 50
     - 2026-12-26
     - make signoff of 05d13a2: 1.0 routed, SIGNOFF FAIL m2l on die_area_um2 (19,414 um2 derived outline); stopped in the 1.1 ECO
     - +17.8
     - 0.0
     - +7.1
     - 0
     - 0
     - \-
   * - 51
     - 2026-12-26
     - make signoff of d0b2bac: 1.0 routed on the frozen outline, SIGNOFF FAIL m2l on clock slew at TT (63.5 ps, limit 60) and the port-register target (+30.3 ps)
     - +41.7
     - 0.0
     - +4.2
     - 0
     - 0
     - \-
   * - 52
     - 2026-12-26
     - working runs from run 51's placement with the two CTS changes of cts_post.tcl (commits 80de093, cd430e0): trial e routed to a final database; sign-off of m2l passes all but record (clock slew 44.0 ps at TT); check_targets passes
     - +52.2
     - 0.0
     - +6.9
     - 0
     - 0
     - \-
   * - 53
     - 2026-12-26
     - make signoff of d8f3070 (release 1.2.3): 1.0, the 1.1 ECO and the grade routed and signed off, SIGNOFF PASS m2l, m2l_eco1 and m2l_1100, every step passed; the figures are those of 1.0 (1.1 +49.8/+6.7, grade +12.4/+6.7)
     - +52.2
     - 0.0
     - +6.9
     - 0
     - 0
     - \-
   * - 54
     - 2026-12-26
     - signoff run signoff/m2l_1100.toml --release on run 53's build with 321916b checked out: SIGNOFF PASS m2l_1100, 30 passed (release 1.2.3); signoff lock passed
     - +12.4
     - 0.0
     - +6.7
     - 0
     - 0
     - \-
   * - 55
     - 2026-12-26
     - tests/fourstate/powerup.sh on the RTL of 1.0, 1.1 and the grade and on run 53's final netlists: six power-up orders pass at six pclk phases, the counter-run with rst_n after presetn fails at every phase; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 56
     - 2026-12-26
     - signoff run signoff/m2l_1100.toml --release on run 53's build with 9404c6a checked out: SIGNOFF PASS m2l_1100, 30 passed (release 1.2.4); signoff lock passed
     - +12.4
     - 0.0
     - +6.7
     - 0
     - 0
     - \-
