=====================================
Run 14a: Drop split and the bump plan
=====================================

This record decided the feed points of the drop check before flow run 14. It
was worked on the routed database of flow run 13 and that run's sign-off power
figures, with no new layout.

Flow run 13 failed sign-off on the VSS drop alone:

::

   FAIL  ir           1 of 3 items passed, 358 s
         fail drop/VSS: 3.1256 % (at most 3), 21.9 mV at clkbuf_macro_7 (102.978, 49.14)

Its record put the cause in the short rows around that buffer. The feed points
of that run were not balanced, though: VDD had 12 points in four columns
(x = 10.2, 64.2, 112.8 and 161.4 um) and VSS 9 points in three (x = 39.9, 88.5
and 137.1 um), so each VSS point carried about a third more current.

1 Split of the drop
===================

scripts/ir_split.tcl solves the same static drop as the sign-off check
(OpenROAD's analyze_power_grid, the instance power of the sign-off run, the
feed points as squares of their strap's width) and reproduced the sign-off
figure exactly (VSS 3.13 %, 21.88 mV at clkbuf_macro_7). It also writes the
resistor network, and scripts/ir_layers.py solves that network with the cell
terminals held at their solved voltages, to read the voltage on each layer at
the worst cell. The split at clkbuf_macro_7 on VSS is listed in the following
table.

=====================  ===========  ==========================================
Node nearest the cell  Drop, mV     Part
=====================  ===========  ==========================================
M9 and M8              17.5         feed points to the top mesh at the cell
M7 and M6              17.3         M8 to M6 stacks
M5                     17.9         M6 to M5
M3                     18.1         M5 to the cell rows
M2 and M1              21.9         rails and via stacks to the cell pins
=====================  ===========  ==========================================

Four fifths of the drop is already on the top mesh, and the M8 nodes show
where it builds up. Their mean drop rises from 5.0 mV within 2 um of a feed
point to 11.3 mV at 10 um and 14 mV beyond 20 um, so the drop is set by the
current of each feed point spreading into the mesh, and the local part from M5
to the cell pins is about 4 mV. A fix local to the buffer's rows could not
have cleared 3 %.

2 Bump plans
============

Each plan below gives both rails the same count at a 50 um pitch for each
rail, as a flip-chip array does. "Columns" alternates the rails column by
column at 25 um (9 bumps a rail), and "rows" alternates them row by row at
25 um (8 bumps a rail, because the die holds only four rows). The pad sizes
model a bump whose pad lands on every strap of its net under it, with points
at 2.7 um along each strap, for comparison only. The drops from
scripts/ir_split.tcl on the run 13 database are listed in the following table.

===========  ======  ==========  =========  =========
Array        Pad     Points a    VDD drop   VSS drop
                     rail
===========  ======  ==========  =========  =========
run 13 plan  point   12 / 9      2.86 %     3.13 %
columns      point   9           2.74 %     2.79 %
columns      12 um   84          1.96 %     1.60 %
columns      16 um   135         1.55 %     1.49 %
rows         point   8           3.31 %     4.38 %
rows         12 um   72          1.75 %     1.79 %
rows         16 um   90          1.81 %     1.51 %
===========  ======  ==========  =========  =========

The column array with one point a bump is the plan taken. It meets the limit
on both rails without crediting the pad, so that the margin of a real pad is
left to the chip. The rows array with single points fails, since its 8 bumps
a rail are fewer. The specification (m2l Multipole-to-Local Translation
Engine, section 8) now states the plan, and scripts/power_sources.tcl writes
it into signoff/m2l.toml (m2l Design Review, finding R14).

3 Sign-off on the run 13 database
=================================

The sign-off power and drop checks were run on the run 13 database with the
new sources (``signoff run signoff/m2l.toml -D results=build/run13 --only
power,ir``):

::

   PASS  power        4 of 4 items passed, 118 s
   FAIL  ir           2 of 3 items passed, 192 s
         fail pending/drop/VSS: nothing fails under the pending row m2l:ir:drop/VSS: remove the row

The items were VDD 2.74 % (19.2 mV at clkbuf_macro_7) and VSS 2.791 %
(19.5 mV at clkload1, 83.9, 38.3 um), and the pending row was removed. The
margin is 0.2 % of the supply on each rail, and the next runs are judged on
the same check.
