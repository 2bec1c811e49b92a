=========================================
Runs 35 and 36: Release 1.2.1 (m2l_1100)
=========================================

Release 1.2.1 is the testbench of run 34 with the design of release 1.2.
``make signoff`` was run in a fresh clone of commit 33929ef with build/ linked
to an empty folder and an empty HOME (run 35), and ``signoff run
signoff/m2l_1100.toml --release`` was then run on that build with the same
commit checked out (run 36). Run 33, a make signoff of 266e7a6 on the
replaced machine, had passed 30 of 30 steps with the same databases.

1 make signoff
==============

The run took 2 h 38 min and passed 33 of 33 steps, three more than release
1.2 because the step-start checker runs on each design.

.. code-block:: text

   commit 33929ef5507a4e2ff58e32b31f36430d093ef609
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   33 passed, 0 failed

The results are compared with run 31 in the following table.

==============================  ==============================================
Result                          Run 35
==============================  ==============================================
1.0 final netlist, database     byte-identical (66b7a6c9, bfbad587)
1.1 ECO netlist and database    byte-identical (5acb9876, e8d99d2c)
Grade netlist and database      byte-identical (b27877b0, b300ee5e)
runs/signoff.csv                rewritten equal, for m2l, m2l_eco1, m2l_1100
Grade figures                   equal: setup +17.3 ps, hold +9.8 ps, 63.451 mW,
                                974 cycles
==============================  ==============================================

The checks of the revised bench in the sign-off runs are listed in the
following table. The second draw of mutants is in run 34.

==========================  ==================  ==================  ==================
Check                       m2l (1.0)           m2l_eco1 (1.1)      m2l_1100 (0.909 ns)
==========================  ==================  ==================  ==================
Bench runs                  12 of 12            12 of 12            12 of 12
Lines                       835 of 836          849 of 850          849 of 850
Branches                    223 of 224          231 of 232          231 of 232
Mutants, default draw       30/30, 20/20        30/30, 20/20        30/30, 20/20
Gate simulation             24 of 24            24 of 24            24 of 24
Four-state check            pass                pass, 3 orders      pass, 3 orders
Step checker, cycles        452,228             559,486             565,358
==========================  ==================  ==================  ==================

The grade's scripts with their new comments (commit 6e24051) rebuilt the grade
byte-identical. The step checker took 50 s on 1.0 and about 230 s on each
copy, beside the other steps.

2 Release Check
===============

``signoff run signoff/m2l_1100.toml --release --out
build/signoff/m2l_1100_release -j 12`` on the build of run 35, with 33929ef
checked out and nothing in signoff/pending, took 8 min and gave the
following lines.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 141 s
   PASS  drc          3 of 3 items passed, 424 s
   PASS  ir           2 of 2 items passed, 493 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff lock`` then passed in the clone (LOCK PASS, the two locked limits
files). CI (.ci/run in a clean clone with an empty HOME) passed 11 of 11
steps on 33929ef in 1,025 s and 12 of 12 on 8209c26, which adds the proof of
run 37, in 833 s, both beside the release run on a loaded machine (10 min 21 s
unloaded for release 1.2).

3 Not Checked
=============

The proof of run 37 came after the release commit and is not a step of this
make signoff. The drc check ran its deck on the default draw of 41 windows,
and the two northwest windows stay unchecked.
