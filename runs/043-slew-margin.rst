====================================================
Run 43: Slew Margin in the Repair after Global Route
====================================================

The working build of run 41 was taken again from global routing with the
repair there aiming 25 % under the slew limit (commit ca67259). Everything
before global routing is run 41's, from a clean clone of 53c58f8 with the
same flow inputs. The run took 92 minutes, 68 of them in detailed routing.

1 Flow
======

The repair after global routing found six nets over the reduced limit and
buffered them. Detailed routing ended clean in five passes, the timing stage
needed no repair, and the slew stage found nothing over the limit on its
extraction, so it kept the routed database.

::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
   TIMING 5_1 setup wns 4.9 ps, tns 0.0 ps at the slow corner; hold wns 28.3 ps slow, 19.6 ps fast
   [INFO DRT-0199]   Number of violations = 0.
   ECO repair not needed: setup wns 28.0 ps, hold wns 5.2 ps
   SLEW pins over the slew limit before repair: 0 (extracted, no margin)
   SLEW no repair needed: the routed database is kept

2 Sign-off
==========

Sign-off of m2l on this build (signoff run signoff/m2l.toml, working run,
build/signoff/m2l_run43) passed every check, and electrical failed only on
its pending row, under which nothing failed any more. The row was removed,
and sign-off run again on the same build (build/signoff/m2l_run43b) gave:

::

   PASS  electrical   13 of 13 items passed, 154 s
   SIGNOFF PASS m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures before and after are given in the following table.

==========================  ==========================  ==========================
Figure                      Run 41                      Run 43
==========================  ==========================  ==========================
Worst slew, FF              0.3662 ns (43 pins over)    0.2646 ns (none over)
Setup at SS, func           +21.2 ps                    +28.0 ps
Hold at FF                  +7.6 ps                     +7.5 ps
IR drop, VDD and VSS        2.65 %, 2.69 %              2.65 %, 2.69 %
Placed cells                47,295                      47,306
Power, workload             111.4 mW                    111.4 mW
SLVT share                  0.4 %                       0.4 % (169 of 47,306)
clk spread, insertion       48.0 ps, 290.8 ps           48.6 ps, 290.6 ps
==========================  ==========================  ==========================

The bench (974 cycles a step), coverage (840/841 lines, 224/226 branches),
mutants (30/30 and 19/20, the survivor being the accumulator hold), gate
simulation (24 of 24), equivalence, crossings, DRC, LVS and routing passed.
The scan flush (17 chains) and the four-state check (401 samples of 8
control outputs) pass on this build's final netlist (md5 19d13384). The 1.1
ECO and the grade were not built on this layout in this session, and
this is a working build, not one make signoff from a clean checkout.
