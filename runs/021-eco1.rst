===============================================
Run 21: Release 1.1 ECO on the 1.0 database
===============================================

``make eco1`` built the release 1.1 ECO on the routed database of release 1.0
(flow run 17, the make signoff of 9afcd9e, identical to run 16), with the
scripts and patches of commit 7726fd4, and ``signoff run
signoff/m2l_eco1.toml --record`` judged it at that commit. This is a working
build, not a make signoff from a clean checkout (section 5).

1 Edit
======

The patched RTL was synthesized with the 1.0 settings. eco/endpoints.py
compared the two netlists endpoint by endpoint:

::

   endpoints   old 5912  new 5947
   changed     34
   new         35
   decided     signature 2  structure 5823  sat-proved 55  sat-counterexample 32  sat-undecided 0  new 35  (87 SAT calls)
   expected    7 listed, all changed or new

The 34 changed endpoints are prdata[31:0], pslverr and u_apb.irq_register, and
the 35 new ones the registers of the plan. 30 of the prdata bits differ only
on a read of 0x018, which the random patterns never reached: SAT found them.
Their cones (410 cells) were copied, 83 cells of the old cones were swept, 27
input buffers were added for pwdata[31:5], and the 35 flops joined 7 pclk leaves
(5 each) and the end of the pclk chain.

2 Route
=======

647 nets lost their wires (pins changed or moved), and all had guides after
the incremental global route. The router's violations by pass were 2,155,
580, 532, 50, 4 and 0 (8 threads, 27 min 44 s), with no DRT-1231.

3 Figures
=========

The figures are listed in the following table. Slack is from sign-off (5 %
OCV) except the first row, which eco/slack.tcl gave.

===============================  ===============  ===============
Figure                           Release 1.0      ECO (run 21)
===============================  ===============  ===============
Setup, func, SS (eco/slack.tcl)  +45.1 ps         +43.3 ps
Setup, func, SS (sign-off)       +45.1 ps         +43.3 ps
Hold, FF (sign-off)              +9.1 ps          +9.8 ps
Shift setup and hold, SS         +620.1, +39.9    +370.8, +38.3 ps
Drop VDD, VSS (TT)               2.74, 2.79 %     2.74, 2.77 %
Placed cells                     47,330           47,719
pclk insertion, latest           (not judged)     92.3 ps, spread 11.5 ps
clk port registers, worst        +22.1 ps         +22.2 ps
cells added, removed             \-               472, 83
cells resized, moved             \-               0, 0
nets rerouted (sign-off)         \-               978
===============================  ===============  ===============

The trial round before this one (the same scripts with the first version of
the RTL patch) gave 506 cells added and 1,018 nets rerouted. The goals of
m2l_eco1 are set from it: cells_added at most 560 (10 %, the cells follow the
copied cones) and nets_rerouted at most 1,225 (20 %, the nets include
neighbours that the router moves). The trial also found that the bench
changed the APB bus at the edge that ends an access, which Verilator's model
of the resynthesized netlist took into IRQ_ENABLE bit 3 at that edge; the
patched bench now changes the bus 100 ps later (finding E16).

4 Sign-off and own checks
=========================

::

   PASS  frozen       9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS m2l_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan flush passed on the ECO netlist (17 chains, the pclk chain 93 long),
as did the four-state check of 1.1 (3,897 samples, 40 EVENT reads, 3 reset
orders), the APB unit bench (71 deliveries), the target and floorplan checks,
the hand-off views in build/handoff-1.1 with their port check, and the view
comparison with 1.0 (521 pins and the outline agree; its fault test caught 5
of 5 damaged copies).

5 Not done
==========

No make signoff from a clean checkout was run for release 1.1, so release 1.1
is not released. ``signoff run signoff/m2l_eco1.toml --release`` on this
working build, with commit 167611d checked out, gave:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
