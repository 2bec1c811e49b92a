=================================================
Run 22: make signoff from a clean checkout (1.1)
=================================================

``make signoff`` ran in a fresh clone of commit e50f5e5, with build/ linked to
an empty folder, and rebuilt release 1.0 and the release 1.1 ECO on it in one
go. It took 1 h 56 min (flow 64 min at 8 threads, make eco1 33 min, each
sign-off about 6 min at 12 cores).

::

   commit e50f5e5d992d3332d007c9e05a78fc72a5a93dc6
   == flow: make route-image                       pass (3864 s)
   == signoff: signoff run signoff/m2l.toml ...    pass (377 s)
   == eco1: make eco1                              pass (1961 s)
   == eco1_signoff: signoff run signoff/m2l_eco1.toml ...  pass (370 s)
   ...
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   18 passed, 0 failed

1 Repeatability
===============

The results are compared with the earlier builds in the following table.
The GDS files differ only in the header's time stamp, and a KLayout layout
comparison found them identical.

==============================  =========================================
Result                          Run 22 against
==============================  =========================================
1.0 final netlist               byte-identical to runs 16 and 17 (66b7a6c9)
1.1 ECO netlist and database    byte-identical to run 21
1.1 GDS                         same layout as run 21
runs/signoff.csv                rows for m2l and m2l_eco1 rewritten equal
==============================  =========================================

2 The ECO
=========

The ECO's log repeats run 21 line for line in its figures.

::

   endpoints   old 5912  new 5947
   decided     signature 2  structure 5823  sat-proved 55  sat-counterexample 32  sat-undecided 0  new 35  (87 SAT calls)
   ECO cones: 410 cells, 35 new registers, 69 endpoints
   ECO swept 83 cells of the old cones
   ECO nets whose pins changed or moved: 647
   Number of violations = 2155 / 580 / 532 / 50 / 4 / 0
   ECO cells added 472, removed 83, resized 0, moved 0 (fillers left out)
   ECO nets rerouted 647, of which 0 after DRT-1231
   ECO database: setup wns 43.3 ps slow, tns 0.0 ps; hold wns 38.3 ps slow, 8.4 ps fast

3 Sign-off and own checks
=========================

The 1.0 steps (sign-off, scan flush, four-state, targets, floorplan, hand-off
views and their fault test) and the 1.1 steps (sign-off of m2l_eco1, scan
flush, four-state of 1.1, APB unit bench, targets, floorplan, hand-off views
in build/handoff-1.1, their comparison with 1.0 and its fault test) all
passed. The sign-off figures of m2l_eco1 are those of run 21: setup +43.3 ps,
hold +9.8 ps at FF, 40,705 synthesized cells, 111.4 mW.

``signoff run signoff/m2l_eco1.toml --release`` on this build, with e50f5e5
checked out, gave:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 Not done
==========

The release run draws the same drc windows as every sign-off run (41 of the
die's 204); a wider review of other draws is run 23. No chip-level run has
used the 1.1 views.
