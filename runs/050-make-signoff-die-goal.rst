=====================================================
Run 50: make signoff of 05d13a2, Stopped on the Die
=====================================================

``make signoff`` in a clean clone of 05d13a2 (the status-capture mend and
the removed accumulator hold), with build/ linked to an empty folder and PATH
and an empty HOME as the whole environment, from 07:47 UTC on 2026-12-26.

1 Result
========

The 1.0 flow passed in 7,173 s, and sign-off of m2l passed every check but
one:

::

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2/min: 19414 (at least 19662)
   figures: ... synth_cells=39976 die_area_um2=19414 core_area_um2=18808 cell_area_um2=6208.5
            wire_length_um=2.5336e+05 power_mw=110.88 period_ns=1 setup_slack_ns=0.017753
            hold_slack_ns=0.007088 ...
   SIGNOFF FAIL m2l (not signed off): 27 passed; failed: goals

flow/floorplan.tcl derived the outline from each synthesis at 54 % and 1.4:1.
The outline was fixed at RTL freeze (die 165.888 x 118.530 um), and the
locked goal holds the die at 19,662 to 19,663 um2. Without the accumulator
hold the synthesized area fell (39,986 cells against 40,477), and the derived
outline shrank:

::

   OUTLINE cells 5292.3 um2 + macros 4868.9 um2 = 10161.1 um2, die 164.916 x 117.720 um (1.401:1),
           core 162.756 x 115.560 um at 54.0 %

The scan flush, four-state check on the final netlist, step checker,
test=order and the core-reset bench passed on this layout. The run was stopped
at 10:12 in the first route attempt of the 1.1 ECO, whose edit had removed
108 cells and added 35 flops.

2 Fix
=====

The core size is a flow setting (M2L_CORE_SIZE = 163.728 116.370 in
flow/config.mk), and flow/floorplan.tcl builds the die from it with the
margin of four rows (commit d0b2bac). The floorplan then equals that of runs
43 to 47 for any netlist, and its log gives the utilization. Run 51 is make
signoff of d0b2bac.

The layout of this run is not used. Its figures (setup +17.8 ps at SS, hold
+7.1 ps at FF, 110.88 mW) show only that the mended netlist closes on a
slightly smaller die.
