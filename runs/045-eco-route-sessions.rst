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

The final report and GDS (``make -o eco1-route eco1-final``) followed; see
the README for how far the 1.1 sign-off got in this session.
