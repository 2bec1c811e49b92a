=============================================================================
Runs 53 and 54: make signoff of the Status-Capture Mend at All Levels (1.2.3)
=============================================================================

``make signoff`` was run in a fresh clone of commit d8f3070 with build/
linked to an empty folder and PATH and an empty HOME as the whole
environment (``env -i PATH=... HOME=/tmp/emptyhome18 make signoff``), on
2026-12-26 from 15:31 UTC, 8 threads for the flow and for sign-off. Beside
it, a rehearsal carried run 52's working layout through the 1.1 ECO route,
its sign-off and the grade at 6 threads (section 4).

1 Release 1.0 Level
===================

The flow took 6,365 s (1 h 46 min). Every database up to global routing is
identical to that of run 52's working layout (3_place.odb f2eacca9,
4_cts.odb 24dd3157, 5_1_grt.odb 14e621bd), and so are the final netlist and
DEF (6_final.v 19df6769, 6_final.def 56976839): the CTS changes of commits
80de093 and cd430e0 give in make signoff what they gave in the working run.
Every 1.0 step passed:

::

   == flow: pass (6365 s): make route-image
   == signoff: pass (1118 s): signoff_run signoff/m2l.toml --record --out build/signoff/m2l -j 8
   == scan: pass (79 s)
   == fourstate: pass (17 s)
   == step_check: pass (84 s)
   == step_order: pass (90 s)
   == event_reset: pass (20 s)
   == seq_proof: pass (232 s)
   == targets: pass (50 s)
   == floorplan: pass (26 s)
   == handoff: pass (340 s)
   == handoff_bad: pass (9 s)
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures: setup +52.2 ps (func, SS) and +592.9 ps (shift), hold
+6.9 ps (FF) and +22.4 ps (SS), clock slew 44.0 ps at TT (limit 60 ps),
port registers of clk 24.3 ps from the mean at SS (limit 50 ps), worst
signal slew 0.2626 ns (0.32 allowed), drop 2.54 % (VDD) and 2.76 % (VSS),
46,685 placed cells (39,976 synthesized), cell area 6,171.6 um2, wire length
248,740 um, 110.76 mW, 974 cycles a step, lines 830 of 831 and branches 219
of 220, mutants 30 of 30 and 20 of 20. The target check gave SLVT 0.3 % (153
of 46,685), utilization 57.9 %, clk spread 63.2 ps and insertion 303.1 ps,
port registers +24.2 ps (clk) and +3.5 ps (pclk). The step checker checked
452,303 cycles with no violation, test=order 52 steps (longest 1,019.4 of
1,172.0 ns), the core-reset bench 905 trials at each of four pclk phases
(148 to 156 events lost, all with rst_n within 20 ns of the event) and its
copy without the phase check failed as it must; the four proofs of
tests/formal/seq_stall passed.

2 Release 1.1 ECO
=================

The round copied 421 cells and 35 new registers for 69 changed endpoints
and swept 90 cells of the old cones, the same 90 that eco/frozen.py wrote
into signoff/m2l_eco1.toml from the edit on run 52's layout (sign-off
frozen: 0 exceptions that match no change). It added 483 cells and moved
or changed the pins of 660 nets, all with guides. The first route attempt
counted 2,047 and 670 violations and stopped on DRT-1231 at SE of lane 3's
u_cmac/s6_imag[16] in its third pass; the second, with that net's wires
removed, routed clean in five passes (2,056, 668, 638, 39, 0). The round
recorded 661 nets rerouted, 1 of them after DRT-1231. make eco1 took 7,789
s (2 h 10 min).

::

   == eco1: pass (7789 s): make eco1
   == eco1_signoff: pass (931 s): signoff_run signoff/m2l_eco1.toml --record --out build/signoff/m2l_eco1 -j 8
   == eco1_scan: pass (75 s)
   == eco1_fourstate: pass (76 s)
   == eco1_unit: pass (11 s)
   == eco1_step_check: pass (361 s)
   == eco1_step_order: pass (366 s)
   == eco1_event_reset: pass (25 s)
   == eco1_targets: pass (41 s)
   == eco1_floorplan: pass (24 s)
   == eco1_handoff: pass (309 s)
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off figures: setup +49.8 ps (func, SS), hold +6.7 ps (FF) and +23.3 ps
(SS), clock slew 44.0 ps at TT, drop 2.55 % (VDD) and 2.76 % (VSS), 47,078
placed cells (40,240 synthesized), 110.79 mW, cells added 483 (goal at most
560), removed 90, nets rerouted 1,027 (goal at most 1,225), frozen 9 of 9,
lines 844 of 845 and branches 227 of 228, mutants 30 of 30 and 20 of 20.
The APB unit bench checked its 71 deliveries, the step checker 559,851
cycles, test=order 104 steps (52 seen by STEP_MATCH, longest 1,019.5 ns),
the four-state check 3,897 samples and 40 EVENT reads in 3 reset orders.
Target check: clk port registers +25.0 ps, pclk +3.9 ps, clk spread 64.0
ps, insertion 304.1 ps.

3 Grade m2l_1100
================

The choice took 118 cells to SLVT (90 from LVT, 28 from RVT) in two
iterations, with one cell excluded to keep hold at FF; make m2l_1100-eco
took 1,240 s.

::

   == grade_src: pass (0 s)
   == grade_views: pass (0 s)
   == grade_eco: pass (1240 s): make m2l_1100-eco
   == grade_signoff: pass (878 s): signoff_run signoff/m2l_1100.toml --record --out build/signoff/m2l_1100 -j 8
   == grade_scan: pass (62 s)
   == grade_fourstate: pass (83 s)
   == grade_unit: pass (8 s)
   == grade_step_check: pass (332 s)
   SIGNOFF PASS m2l_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off figures: setup +12.4 ps (func, SS; op_tvalid to the operator
buffer's data gate enable) and +328.1 ps (shift), hold +6.7 ps (FF) and
+23.3 ps (SS), drop at SS 1.95 % (VDD) and 2.23 % (VSS), 62.90 mW at SS,
cells resized 118 (goal at most 177), cells added and nets rerouted 0,
lines 844 of 845 and branches 227 of 228, mutants 30 of 30 and 20 of 20,
974 cycles a step. The step checker checked 565,727 cycles. The grade's
aims in the m2l 1.1 GHz Speed Grade Plan (section 5.1), +15 ps of setup in
func and hold at FF no lower than release 1.1's +9.8 ps, are not met
(+12.4 and +6.7 ps); sign-off's bars, no negative slack, are.

4 Rehearsal Beside the Run
==========================

From run 52's working layout (identical to this run's 1.0 layout), the ECO
route, final report, GDS, m2l_eco1 sign-off and the grade ran at 6 threads
from 15:35 UTC without --record. Its route stopped on DRT-1231 at the same
pin in the same pass and its second attempt routed clean; its ECO netlist
(1da45203) and DEF (5220910a) and its grade netlist (fd63769f) are
identical to those of this run at 8 threads. Both sign-off runs passed every
check but record, which compared with the figures recorded from release
1.2.2's layout.

5 Whole Run
===========

The run took 4 h 57 min (15:31 to 20:28 UTC) and passed 40 of 40 steps:

::

   == grade_step_order: pass (368 s)
   == grade_event_reset: pass (22 s)
   == grade_targets: pass (47 s)
   == grade_slvt: pass (109 s)
   == grade_floorplan: pass (31 s)
   == grade_handoff: pass (379 s)
   == eco1_views: pass (0 s): bash scripts/compare_views.sh build/handoff build/handoff-1.1
   == eco1_views_bad: pass (0 s): bash tests/views_fault.sh build/handoff
   == grade_ports: pass (0 s): bash scripts/compare_views.sh build/handoff build/handoff-1.2
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   40 passed, 0 failed

The grade's target check gave SLVT 0.6 % (271 of 47,078), and its copy at
40 % SLVT failed as it must; test=order at 0.909 ns checked 104 steps
(longest 929.6 of 1,073.5 ns), the step checker 565,727 cycles, the
core-reset bench 1,194 trials at each pclk phase. The 1.1 and grade views
agree with those of 1.0 (521 pins and the outline), and the views fault test
caught 5 of 5 damaged copies. The run wrote all three levels' rows of
runs/signoff.csv, which is committed from the clone.

After the run, ``make m2l_1100-images`` on its build drew the grade's
pictures (doc/images/m2l_1100_routed.png and m2l_1100_swaps.png; the 118
swaps by class: 12 macro to macro, 13 port to clock gate, 14 reset to clock
gate, none on broadcast or address paths, 79 others), and
doc/images/m2l_main_routed.png is the run's build/flow/m2l_routed.png,
resized.

Not checked by this run: the drop at SS, the drc window review and the
classes of the grade's failing paths at 909 ps before the round, which stay
those of the layouts of releases 1.1 to 1.2.2; the drc check ran its deck on
the default draw of 41 windows.

6 Release Check (Run 54)
========================

Commit 321916b adds this record (up to section 5), runs/signoff.csv as the
run wrote it, the pictures and documents, and a change of .ci/run; its
design, flow and check files equal those of d8f3070, and signoff/pending is
empty. With 321916b checked out in the clone of run 53, ``signoff run
signoff/m2l_1100.toml --release --out build/signoff/m2l_1100_release -j 12``
on that build ran from 20:31 to 20:42 UTC and gave:

::

   PASS  drc          3 of 3 items passed, 678 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff lock`` in the clone then gave LOCK PASS (0 of 44 locked files
missing or changed, 0 pending rows off the locked list).
