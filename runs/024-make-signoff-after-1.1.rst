==============================================
Run 24: make signoff after release 1.1
==============================================

The commit after release 1.1 changed only the 1.1 bench patch (a new phase of
test=stalls, run 23) and added review scripts, so ``make signoff`` was run
once more in a fresh clone of commit 0ad4887, with build/ linked to an empty
folder, to show that the block still rebuilds and signs off from main. It took
2 h 6 min beside other runs.

::

   commit 0ad4887381d20dce40c39525d5bd01a9ffc9dc63
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   18 passed, 0 failed

The results are compared with release 1.1 in the following table.

==============================  ==========================================
Result                          Run 24 against run 22
==============================  ==========================================
1.0 final netlist               byte-identical (66b7a6c9)
1.1 ECO netlist and database    byte-identical (5acb9876, e8d99d2c)
runs/signoff.csv                rows for m2l and m2l_eco1 rewritten equal
Bench of m2l_eco1               12 of 12, 7.3 s (5.2 s in run 22)
Mutants, default draw           30 of 30 and 20 of 20
Gate simulation                 24 of 24
==============================  ==========================================

No ``--release`` run was made at this commit, which is no release.
