===============================================================================
Runs 47 and 48: make signoff of the Mended Design at All Levels (Release 1.2.2)
===============================================================================

``make signoff`` was run in a fresh clone of commit efd54fd with build/
linked to an empty folder and PATH and an empty HOME as the whole
environment (``env -i PATH=... HOME=/tmp/emptyhome15 make signoff``), on
2026-12-26 from 00:36 UTC, 8 threads for the flow and for sign-off. The
working build of run 46 ran beside it for its first hour.

1 Release 1.0 Level
===================

The flow took 6,159 s (1 h 43 min). Its final netlist, DEF and parasitics
(apart from the SPEF's date line) are identical to those of runs 43 and 44
(6_final.v 19d13384, 6_final.def identical), and so is every database up to
the clock tree (4_1_cts.odb 2c7557ef). From global routing on, the databases
differ from run 44's in a few hundred bytes (5_1_grt.odb 5702e64a against
279d3341, 209 bytes): the only difference that a dump of instances, preferred
access points and guides found is the pin-access pattern index of two slew
buffers that the repair after global routing inserts
(gen_lane[2].u_lane/load_slew11081 and gen_lane[3].u_lane/load_slew11086,
indices 1 and 2 exchanged). The pin access of that step runs on 8 threads,
so the order in which it numbers new patterns is not fixed; the placement,
guides and routing that follow are the same, and detailed routing counted
the same violations by pass (10,266, 1,039, 633, 19, 0).

Every 1.0 step passed:

::

   == flow: pass (6159 s): make route-image
   == signoff: pass (970 s): signoff_run signoff/m2l.toml --record --out build/signoff/m2l -j 8
   == scan: pass (87 s)
   == fourstate: pass (19 s)
   == step_check: pass (93 s)
   == step_order: pass (102 s)
   == seq_proof: pass (199 s)
   == targets: pass (55 s)
   == floorplan: pass (31 s)
   == handoff: pass
   == handoff_bad: pass
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures equal those of run 44: setup +28.0 ps (func, SS) and
+631.0 ps (shift), hold +7.5 ps (FF) and +36.6 ps (SS), 47,306 placed cells
(40,467 synthesized), 111.35 mW, wire length 254,101 um, 974 cycles a step.
The target check gave SLVT 0.4 % (169 of 47,306), clk spread 48.6 ps and
insertion 290.6 ps, port registers +23.2 ps (clk) and +1.4 ps (pclk). The
step checker checked 452,303 cycles with no violation, and test=order 52
steps (longest 1,019.4 of 1,172.0 ns).

2 Release 1.1 ECO
=================

The round gave the same edit as runs 44 and 45: 410 copied cells, 35 new
registers, 79 swept cells, 472 cells added, 646 nets whose pins changed or
moved, all with guides. The first route attempt stopped on DRT-1231 at
u_opbuf/word_register[12] D, in the first pass at 30 % (17 minutes after the
edit, as in run 45).

The second attempt, with that net's wires removed, counted 1,950 and 599
violations and stopped on DRT-1231 at A of lane 3 u_cmac/_6236_ in its third
pass; the third, with both nets' wires removed, routed clean in seven passes
(1,951, 599, 533, 8, 4, 4, 0), as in run 45, and the round recorded 648 nets
rerouted, 2 of them after DRT-1231. make eco1 took 8,719 s (2 h 25 min). The
ECO netlist (6_final.v ffcea68b) and DEF are identical to those of run 45;
the database differs in the same way as the 1.0 database.

::

   == eco1: pass (8719 s): make eco1
   == eco1_signoff: pass (1314 s): signoff_run signoff/m2l_eco1.toml --record --out build/signoff/m2l_eco1 -j 8
   == eco1_scan: pass (110 s)
   == eco1_fourstate: pass (109 s)
   == eco1_unit: pass (12 s)
   == eco1_step_check: pass (477 s)
   == eco1_step_order: pass (437 s)
   == eco1_targets: pass (68 s)
   == eco1_floorplan: pass (42 s)
   == eco1_handoff: pass (451 s)
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off figures equal those of run 45: setup +24.4 ps (func, SS) and
+350.0 ps (shift), hold +8.6 ps (FF) and +35.8 ps (SS), IR drop 2.66 % and
2.69 %, 47,699 placed cells (40,738 synthesized), 111.38 mW, cells added 472
(goal at most 560), removed 79, nets rerouted 972 (goal at most 1,225), frozen
9 of 9 with 0 changes outside the exceptions, lines 854 of 855 and branches
232 of 234, mutants 30 of 30 and 19 of 20 control, gate simulation 24 of 24,
974 cycles a step.

3 Grade m2l_1100
================

The grade's design copy and SRAM views were built in the bare environment
(grade/sram_views.py had stopped on FLOW_HOME there before commit 9cda48d).
The choice gave the same 132 swaps as run 46 (the same set.tsv, 2 cells
excluded), and the grade's netlist (6_final.v 1cf096d4) and DEF are
identical to those of run 46. make m2l_1100-eco took 1,708 s.

::

   == grade_src: pass (1 s)
   == grade_views: pass (0 s)
   == grade_eco: pass (1708 s): make m2l_1100-eco
   == grade_signoff: pass (1206 s): signoff_run signoff/m2l_1100.toml --record --out build/signoff/m2l_1100 -j 8
   == grade_scan: pass (104 s)
   == grade_fourstate: pass (106 s)
   == grade_unit: pass (11 s)
   == grade_step_check: pass (429 s)
   == grade_step_order: pass (429 s)
   == grade_targets: pass (60 s)
   == grade_slvt: pass (114 s)
   == grade_floorplan: pass (44 s)
   == grade_handoff: pass (356 s)
   SIGNOFF PASS m2l_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off figures equal those of run 46: setup +17.2 ps (func, SS) and
+259.0 ps (shift), hold +8.6 ps (FF) and +35.8 ps (SS), IR drop 2.11 % and
2.09 % at SS, 47,699 placed cells, 63.456 mW, cells resized 132 (goal at
most 177), cells added and nets rerouted 0, frozen 9 of 9 with no exception,
lines 854 of 855 and branches 232 of 234, mutants 30 of 30 and 19 of 20
control, 974 cycles a step.

4 Whole Run
===========

The run took 5 h 27 min (00:36 to 06:03 UTC) and passed 37 of 37 steps:

::

   == eco1_views: pass (0 s): bash scripts/compare_views.sh build/handoff build/handoff-1.1
   == eco1_views_bad: pass (1 s): bash tests/views_fault.sh build/handoff
   == grade_ports: pass (0 s): bash scripts/compare_views.sh build/handoff build/handoff-1.2
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   37 passed, 0 failed

The 1.1 and grade views agree with those of 1.0 (521 pins and the outline),
and the views fault test caught 5 of 5 damaged copies. The run rewrote the
m2l_eco1 and m2l_1100 rows of runs/signoff.csv with the figures above (the
m2l rows are unchanged), and that file is committed from the clone. Beside
the 1.0 steps, the grade's step checker and test=order each took about 7
minutes.

Not checked by this run: the drop at SS, the drc window review and the
classes of the grade's failing paths at 909 ps before the round, which stay
those of the layouts of releases 1.1 and 1.2; the drc check ran its deck on
the default draw of 41 windows.

5 Probe of the DRT-1231 Stops
=============================

Beside the run, the edited database of run 45 (5_eco_edit.odb, the same
edit) was probed in scratch sessions that wrote nothing back:

* Before any pin access, the 1,591 pins of the 472 new cells had no
  preferred access point, and every other signal pin had one, the two
  stopping pins included (pattern index 2, one preferred point each).
* pin_access on M2 to M7 (4 threads, 9 minutes, 0.7 GB) left no signal pin
  of the 151,456 without a preferred access point, and the two pins' points
  were those of the flow: D of u_opbuf/word_register[12] at (51.885,
  22.797) on M2, A of lane 3 u_cmac/_6236_ at (132.813, 17.433) on M1. A
  check of access points before routing would therefore not have named
  either pin.
* Each pin is crossed by a line of the global-route grid (570 nm cells):
  x = 51.870 um through D (51.854 to 52.006), and x = 132.810 um through A
  (132.785 to 133.259). The routed wire of D's net runs on M2 from the west
  across that line to the access point 15 nm east of it, and the wire of A's
  net meets the pin at x = 132.813, 3 nm east of its line.

The router raises DRT-1231 when a worker holds a pin of one of its nets and
none of that pin's access points lies inside the worker's route box
(FlexDRWorker::initNet_term_helper in OpenROAD's detailed router, read in
its public source). Its workers are 7 global-route cells wide, and the
first three passes start them at cell offsets 0, -2 and -5 (the router's
strategy table), so their edges lie on lines whose index is 0, 5 and 2
modulo 7. The line through D has index 91 (0 modulo 7) and stopped the
first pass; the line through A has index 233 (2 modulo 7) and stopped the
third. An incremental pass finds the pins of a routed net from its wires,
so a worker whose edge lies on such a line can hold the net's wire and the
pin's narrow western part, but none of its access points.

This fits both stops and the pass in which each came, but it is not a
complete cause: a screen of the same database for routed pins cut by a
worker line of the first three passes, with a side under 54 nm and the
net's wire crossing the line near the pin, flagged 2,016 pins (17,441
without the wire test), of which two stop the router. What else a stop
needs (the pattern's other access points, which the database interfaces
used here do not list) was not found, so no check before routing can name
the pins yet. Destroying the net's wires, as eco/route.sh does, leaves the
router to find the pin from its guides.

6 Release Check (Run 48)
========================

Commit 6142f9d adds this record (up to section 5), runs/signoff.csv as the
run wrote it, and empties signoff/pending; its design, flow and check files
equal those of efd54fd. ``signoff run signoff/m2l_1100.toml --release --out
build/signoff/m2l_1100_release -j 12`` on the build of run 47, with 6142f9d
checked out in the clone, ran from 06:04 to 06:23 UTC and gave:

::

   PASS  frozen       9 of 9 items passed, 337 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff lock`` then passed in the clone (LOCK PASS: 0 of 44 locked files
missing or changed, 0 pending rows). The release check was run on the
grade, as for releases 1.2 and 1.2.1; m2l and m2l_eco1 were signed off by
run 47's make signoff and not run again with --release.
