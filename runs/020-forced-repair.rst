======================================================
Run 20: Incremental round with a forced timing repair
======================================================

The incremental round of release 1.1 (eco/round.tcl) was run once on the
routed database of release 1.0 (flow run 17, identical to run 16's) with a
forced hold repair, in a work folder of its own (``make eco-repair-demo``,
build/eco_repair/). The repair aims at 25 ps of hold on global-route
parasitics, above the block's worst hold slack there (19.7 ps at FF), so that
it has work to do. No netlist edit is made.

1 Round
=======

The repair inserted 1,214 hold buffers, and 2,390 nets whose pins changed or
moved lost their wires. Every other net kept its wires. The router's
violations by pass are listed in the following table (8 threads, 23 min 44 s
of detailed routing).

=====  ==========
Pass   Violations
=====  ==========
0      2,590
1      366
2      343
3      6
4      2
5      2
6      0
=====  ==========

The first pass started from 0 violations at 10 % and 20 % and ended at 2,590,
against 440,934 at 30 % of the first pass in the trial of run 13 (run 19). No
pin lost its access point (DRT-1231 did not occur).

2 Slack
=======

The slack is listed in the following table. The extracted figures come from
eco/slack.tcl, each in a session of its own.

==============================  ============  ==============  ==============
State                           Setup, SS     Hold, SS        Hold, FF
==============================  ============  ==============  ==============
1.0, extracted                  +45.1 ps      +39.9 ps        +7.8 ps
before repair, global route     +13.9 ps      +42.4 ps        +19.7 ps
after repair, global route      -0.8 ps       +48.4 ps        +21.6 ps
after the round, extracted      +16.0 ps      +41.9 ps        +7.8 ps
==============================  ============  ==============  ==============

The forced repair is a demonstration of the routing and not a useful change:
its 1,214 buffers cost 29 ps of setup and leave the worst extracted hold
where it was, because the repair judged global-route parasitics, on which a
different endpoint is the worst. The database is not used further, and the
sign-off command was not run on it.
