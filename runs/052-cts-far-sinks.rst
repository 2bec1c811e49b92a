===================================================
Run 52: Far Sinks of Slow Clock Leaves, from Run 51
===================================================

Working runs from the placement of run 51 (commit d0b2bac), on 2026-12-26
from 12:21 UTC, with flow/cts_post.tcl changed as below. Each trial ran the
CTS step alone (``do-4_1_cts``) in a folder of its own and was judged with
placement parasitics at the slow corner, the clock wires at M5's values as
in the flow (the worst register clock pin slew, and the estimate of
scripts/check_targets.tcl).

1 The Change
============

After the macro clock buffers and before the gated branches are balanced,
each leaf of the tree (a clock net driven by a buffer) whose slowest register
clock pin is over 50 ps at the slow corner keeps its near registers, and its
registers more than 15 um from its buffer move to a new buffer at their
centroid, fed from the leaf buffer's own input net. Macro clock pins are left
where they are. Over all leaves of run 51, 43 had registers beyond 20 um and
71 beyond 15 um, so a rule by distance alone would have rebuilt much of the
tree; the slew bound picks the leaves that need it.

2 Results at CTS
================

The results at CTS are given in the following table.

==========================  ===============  ===============  ===============
Figure                      Run 51           Trial c          Trial d
==========================  ===============  ===============  ===============
Leaves split                none             9 (5 on macro    4 (lane 2's
                                             clock nets)      clock_s4, s5)
Worst register clock slew   67.5 ps          under 55 ps      47.8 ps
Pins over 55 ps             16               0                0
Setup WNS after CTS         -2.8 ps          -3.3 ps          -2.8 ps
Hold WNS after CTS, fast    +17.0 ps         -3.2 ps          +17.0 ps
Port registers of clk       +49.4 ps         not run          +49.2 ps
(estimate)
==========================  ===============  ===============  ===============

Trial c split the macro clock nets too, which the change now leaves alone
(trial d). In run 51 the estimate at CTS read 67.5 ps where sign-off read
63.5 ps at TT after routing, so trial d's 47.8 ps points to about 45 ps.

The port registers of clk are not helped. The 12 opbuf registers that miss
the window sit on leaf 4 at the west edge, one of 20 buffers that the level-2
buffer clkbuf_2_1_0_clk_regs drives from (84, 81) um across 63 x 58 um; leaf
4 and the operator SRAMs' clock buffers are its farthest loads.

Two edits of trial d's CTS database, each judged with scripts/check_targets.tcl
on placement parasitics (not a flow step), are given in the following table.

===========================================  ==============  ==============  ===============
Edit                                         clk skew        Latest          Port registers
===========================================  ==============  ==============  ===============
None (trial d)                               100.5 ps        353.3 ps        +49.2 ps, 22 out
clkbuf_2_1_0_clk_regs moved from (83.6,      72.0 ps         327.2 ps        -17.8 ps, 0 out
81.3) to the median of its 20 loads
(61.8, 92.3) um
Every internal tree buffer (117) moved to    139.6 ps        459.7 ps        -72.7 ps, 99 out
the median of its loads
leaf 4 fed from the root net                 114.8 ps        371.2 ps        +65.9 ps, 27 out
===========================================  ==============  ==============  ===============

So the port-register miss comes from one level-2 buffer left at its H-tree
point while its loads, the west leaves and the operator SRAMs' clock buffers
added after the tree was built, lie 20 to 60 um west of it. Moving the three
level buffers that feed macro clock buffers (clkbuf_2_1_0, 2_3_0 and 2_0_0)
to the median of their loads gave skew 76.6 ps and port registers -23.1 ps,
0 outside, in the same estimate.

cts_post.tcl now does that right after the macro clock buffers are added
(trial e, commit after db6826c), before the far sinks of slow leaves are
moved. The results at CTS of trial e, against run 51 and trial d, are given
in the following table.

==========================  ===============  ===============  ===============
Figure                      Run 51           Trial d          Trial e
==========================  ===============  ===============  ===============
Worst register clock slew   67.5 ps          47.8 ps          47.8 ps
Setup WNS after CTS         -2.8 ps          -2.8 ps          +7.6 ps
Hold WNS after CTS, fast    +17.0 ps         +17.0 ps         +13.7 ps
Balance step, clk registers 208.0 to 260.1   208.0 to 260.1   211.2 to 256.3
                            ps               ps               ps
clk skew (estimate)         100.5 ps         100.5 ps         77.1 ps
Port registers of clk       +49.4 ps, 22     +49.2 ps, 22     -23.1 ps, 0
(estimate)                  out              out              out
==========================  ===============  ===============  ===============


3 Routed Check
==============

Trial d was carried into detailed routing and stopped there at 12:51, when
trial e had its results at CTS. Trial e was carried through global and
detailed routing, the timing and slew stages and the final report in its own
folder (``chain.sh``: do-4_cts, do-5_1_grt, do-5_2_route, do-5_3_fillcell,
flow/eco.tcl, flow/eco_slew.tcl, do-finish), from 12:51 to 14:21 UTC, with
the flow files of commit cd430e0. Global routing gave setup +36.8 ps and hold
+13.0 ps at the fast corner; detailed routing ended at 0 violations, and the
slew stage found no pin over the limit.

On the final database, ``signoff run signoff/m2l.toml --only clocks,slack -D
results=...`` and scripts/check_targets.tcl gave the results in the
following table, beside run 51.

===========================  ===========================  ==================
Figure                       Trial e                      Run 51
===========================  ===========================  ==================
Sign-off clocks              PASS, 16 of 16               FAIL, 14 of 16
Clock slew at TT, worst      44.0 ps (limit 60)           63.5 ps
Sign-off slack               PASS, 36 of 36               PASS
Setup, func SS               +52.2 ps                     +41.7 ps
Hold, FF                     +6.9 ps                      +4.2 ps
clk skew (check_targets)     63.2 ps                      67.3 ps
Port registers of clk        +24.2 ps, 0 outside          +30.3 ps, 15
                                                          outside
TARGETS                      PASS                         FAIL
===========================  ===========================  ==================

This is a working run from a copied placement, not a make signoff, and the
other sign-off checks on it are in the next section.

4 Whole Sign-off of the Trial Layout
====================================

``signoff run signoff/m2l.toml -D results=... -j 12`` on trial e's final
database (without ``--record``) passed 26 checks. It failed record, which
compares the figures with those recorded from run 47's layout (cell area
6,171.6 against 6,324.9 um2, setup +52.2 against +28.0 ps, 21,966 against
23,281 timed endpoints, wire 248,740 against 254,100 um); make signoff
records the figures of its own layout. drc and lvs stopped on the missing
GDS, which chain.sh did not write (do-finish without do-gds). After
``do-gds``, ``--only drc,lvs`` passed both (3 of 3 and 7 of 7). The scan
flush (17 chains, 3,989 scan flops), the four-state check on the final
netlist (401 samples) and the floorplan check passed on the same files. The
figures are given in the following table.

==========================  ===========================
Figure                      Trial e
==========================  ===========================
Placed cells                46,685
Setup, func SS              +52.2 ps (shift +592.9 ps)
Hold, FF and SS             +6.9 ps, +22.4 ps
Clock slew at TT            44.0 ps
Static IR drop (TT)         VDD 2.54 %, VSS 2.76 %
Power, sustained workload   110.76 mW
==========================  ===========================

So the 1.0 block with the mended RTL and the two CTS changes meets every
sign-off check from run 51's placement. It is a working layout: make signoff
from a clean checkout has not built it, and the 1.1 ECO and the grade on it
are not run.

5 The 1.1 ECO's Edit
====================

``make eco1-route FLOW_WORK=...`` on trial e's final database ran the 1.1
copy, its synthesis, the endpoint comparison and the round's edit from 14:49
UTC: 483 cells added, 90 removed, 0 resized or moved. The 90 removed cells
are the same as in the edit on run 51's layout, which shares the placement.
The route was stopped at 14:59, in its first pass, for lack of time.
eco/frozen.py wrote the 90 removed and 35 added names into
signoff/m2l_eco1.toml.
