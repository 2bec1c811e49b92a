=========================================
Runs 31 and 32: Release 1.2 (m2l_1100)
=========================================

Release 1.2 is the 1.1 GHz grade m2l_1100. ``make signoff`` was run in a
fresh clone of commit cc6d998 with build/ linked to an empty folder and an
empty HOME (run 31), and ``signoff run signoff/m2l_1100.toml --release`` was
then run on that build with the same commit checked out (run 32).

1 make signoff
==============

The run took 2 h 28 min and passed 30 of 30 steps.

.. code-block:: text

   commit cc6d998d283cd796656df42a341cf15a5e5c0b85
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   30 passed, 0 failed

The results are compared with earlier runs in the following table.

==============================  ==============================================
Result                          Run 31
==============================  ==============================================
1.0 final netlist               byte-identical to run 22 (66b7a6c9)
1.1 ECO netlist and database    byte-identical to run 22 (5acb9876, e8d99d2c)
Grade swap set                  equal to run 29 (161 cells)
Grade netlist and database      byte-identical to run 29 (b27877b0, b300ee5e)
runs/signoff.csv                rewritten equal, for m2l, m2l_eco1, m2l_1100
==============================  ==============================================

The grade's steps took 30 min, as listed in the following table with their
result lines.

===============  ======  ====================================================
Step             Time    Result
===============  ======  ====================================================
grade_src        1 s     design copy at 0.909 ns
grade_views      0 s     SRAM views without power
grade_eco        801 s   161 swaps; eco/slack.tcl -47.7 to +19.8 ps setup,
                         +8.4 ps hold at the fast corner before and after
grade_signoff    569 s   SIGNOFF PASS m2l_1100, 29 passed
grade_scan       48 s    SCAN FLUSH PASS: 0 failures
grade_fourstate  55 s    FOURSTATE PASS: 4209 samples, 3 reset orders
grade_unit       6 s     BENCH PASS: 71 deliveries
grade_targets    29 s    TARGETS PASS: 0 failures
grade_slvt       53 s    TARGETS SLVT TEST PASS: 0 failures
grade_floorplan  15 s    FLOORPLAN CHECK PASS
grade_handoff    183 s   views in build/handoff-1.2, port check passed
grade_ports      0 s     VIEWS PASS: 521 pins and the outline agree
===============  ======  ====================================================

2 Grade Figures
===============

The sign-off figures of m2l_1100 in run 31 are listed in the following
table. They equal those of run 29.

================================  ======================================
Figure                            Run 31
================================  ======================================
Setup, func SS / FF               +17.3 / +132.7 ps
Setup, shift SS / FF              +279.8 / +600.9 ps
Hold, func and shift, SS / FF     +38.3 / +9.8 ps
Frozen (start: 1.1 database)      9 of 9 kept, no exception
cells_resized / added / moved     161 / 0 / 0
nets_rerouted                     0
Power at SS, workload             63.451 mW (macros 44.136 mW)
Leakage at SS                     0.339 mW
Drop at SS, VDD / VSS             2.20 % (13.9 mV) / 2.14 % (13.5 mV)
clk spread, insertion             49.9 ps, 295.9 ps latest, 266.6 ps mean
Port registers, clk / pclk        +22.2 ps / +6.7 ps of 30 ps
SLVT share                        317 of 47,719 cells (0.7 %)
Placed cells, synthesized cells   47,719, 40,705
Offset step                       974 cycles, 885.4 ns at 909 ps
Lines, branches                   99.9 %, 99.6 %
Router and drc markers            0, 0
================================  ======================================

3 Release Check
===============

``signoff run signoff/m2l_1100.toml --release --out
build/signoff/m2l_1100_release -j 12`` on the build of run 31, with cc6d998
checked out and nothing in signoff/pending, took 8 min and gave the
following lines.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 151 s
   PASS  drc          3 of 3 items passed, 474 s
   PASS  ir           2 of 2 items passed, 496 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff lock`` then passed in the clone (LOCK PASS). The drc check of the
release run ran its deck on the default draw of 41 windows; more draws of the
1.2 layout are counted in Run 30.
