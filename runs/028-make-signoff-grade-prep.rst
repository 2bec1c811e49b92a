=====================================================
Run 28: make signoff after the grade's preparation
=====================================================

The preparation of the 1.1 GHz grade added files under grade/, a
configuration, analyses and documents, and one row to signoff/pending. To
show that the 1.0 and 1.1 builds keep their function, ``make signoff`` was run
in a fresh clone of commit 9ac51c2 with build/ linked to an empty folder and
an empty HOME. It took 1 h 51 min.

::

   commit 9ac51c2abf6cc6b764bd554b614ae406fba6a762
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   failed steps: none
   18 passed, 0 failed

The results are compared with release 1.1 in the following table.

==============================  ==========================================
Result                          Run 28 against run 22
==============================  ==========================================
1.0 final netlist               byte-identical (66b7a6c9)
1.1 ECO netlist and database    byte-identical (5acb9876, e8d99d2c)
runs/signoff.csv                rows for m2l and m2l_eco1 rewritten equal
==============================  ==========================================

The clone was then brought to commit 027103d, which changes only grade/
scripts and documents, and the grade's steps were run on that build from the
committed files. Their results equal those of runs 25 to 27, as listed in the
following table.

=============================================  ==================================
Step                                           Result in the fresh clone
=============================================  ==================================
make m2l_1100-bench                            12 of 12, 99.9 % and 99.6 %,
                                               mutants 30/30 and 20/20, 974 cycles
make m2l_1100-views-fault                      16 of 16 cases as expected
make m2l_1100-paths                            summary equal to run 27 line by
                                               line (-47.7 ps, 30 endpoints,
                                               hold +9.8 ps)
signoff run signoff/m2l_1100.toml              63.437 mW, macros 44.136 mW,
--only power,ir                                VDD 2.20 % (13.9 mV), equal to
                                               run 26
=============================================  ==================================

The grade's timing run ends with SIGNOFF PARTIAL and ``open: slack`` through
its row in signoff/pending. No ``--release`` run was made, since this commit
is no release.
