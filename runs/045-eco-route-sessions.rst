===================================================
Run 45: ECO Route Attempts in Sessions of Their Own
===================================================

The release 1.1 ECO was built again on the working build, whose 1.0
database is byte-identical to that of run 44 (6_final.odb cc0a5ff1), with
the round of commit 831a662: the edit writes 5_eco_edit.odb, and
eco/route.sh starts each detailed-route attempt from it in a new session
(eco/route.tcl, 8 threads). The synthesis and cones of the patched RTL are
those of the same commit's files, built in this build before the run
(``make -o eco1-cones eco1-route``). The edit gave the same figures as run
44: 472 cells added, 79 removed, 646 nets whose pins changed or moved, all
with guides.

1 Route
=======

==========  ======================================  ===================================
Attempt     Violations by pass                      End
==========  ======================================  ===================================
1           (the first pass did not end)            DRT-1231 on
                                                    u_opbuf/word_register[12] D,
                                                    as in run 44
2           1,950, 599                              DRT-1231 on lane 3 u_cmac/_6236_ A,
                                                    in the third pass
3           1,951, 599, 533, 8, 4, 4, 0                 clean
==========  ======================================  ===================================

In run 44 the second attempt, with the same database and the same net
without wires but in the session of the first, counted 2,674 and 1,323
violations in its first two passes. In a session of its own it counted
1,950 and 599, close to run 21's 2,155 and 580 on the layout of release
1.0. The first stop is the same in both runs, and so is the second, so both
pins lose their access on this layout whatever the session; the larger
counts, and run 44's 1,277 violations that no pass changed, came with the
reused session.

The third attempt, with the wires of both nets removed, ended clean in
seven passes, and the round recorded 648 nets rerouted, 2 of them after
DRT-1231 (eco_round.rpt). The three attempts took 2 h 15 min at 8 threads
after the edit (17, 52 and 67 minutes, from the logs' times).

2 Final and sign-off
====================

The final report and GDS (``make -o eco1-route eco1-final``) followed, and
``signoff run signoff/m2l_eco1.toml --out build/signoff/m2l_eco1_run45 -j
12`` on this working build (commit c7c66cf, not recorded) gave:

::

   PASS  frozen       9 of 9 items passed, 199 s
   PASS  routing      6 of 6 items passed, 633 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS m2l_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +24.4 ps (func, SS) and +350.0 ps (shift, SS), hold +8.6
ps (FF) and +35.8 ps (SS), IR drop 2.66 % and 2.69 %, 47,699 placed cells,
111.38 mW, cells added 472 (goal at most 560), removed 79, nets rerouted
972 (goal at most 1,225), 974 cycles a step. The frozen exceptions
regenerated from run 41's ECO record matched the edit (79 placement and 35
clock-tree changes allowed). This is a working build: the scan flush,
four-state, unit, step checker, test=order, target and hand-off steps of
make signoff were not run on it, the grade was not built on it, and no make
signoff from a clean checkout has run the new route loop.
