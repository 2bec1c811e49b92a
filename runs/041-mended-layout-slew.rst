=============================================
Run 41: First Layout of the Mended Step Start
=============================================

The mended RTL (commit 53c58f8) changes the sequencer, the loader and the
spine, so the 1.0 block was laid out again by ``make signoff`` in a clean
clone of 53c58f8 with an empty build folder and only PATH and an empty HOME
in the environment. The flow step took 6,421 s on a machine shared with other
work. The run was stopped after the flow step and started again at 036f70d in
the same clone, so that its later steps ran the scripts of that commit. The
flow step then rebuilt only its timing stage and what follows it (312 s), with
a final database byte-identical to the first (md5 75d73d95).

1 Result
========

The sign-off of m2l failed one check. Every other check passed, among them
setup (+21.2 ps at SS), hold (+7.6 ps at FF), the drop (VDD 2.65 %, VSS
2.69 %), DRC, LVS and the bench at 974 cycles a step. The project's 1.0
scripts passed (scan flush, four-state, step checker, test=order, sequencer
proofs, targets, floorplan, hand-off views and their fault test).

::

   FAIL  electrical   slew/func/SS: 32 pins over; worst gen_lane[3].u_lane/_5428_/A 0.3488 ns (at most 0.32)
                      slew/func/FF: 43 pins over; worst gen_lane[3].u_lane/_5428_/A 0.3662 ns (at most 0.32)
   SIGNOFF FAIL m2l (not signed off): 27 passed; failed: electrical

Every pin over the limit is a load of net4525 in lane 3, driven by a
placement buffer (place4543, BUFx10) with 95 loads. The flow repairs slew on
estimated wires, which kept that net under the limit, and nothing after
routing repaired slew.

2 Fix
=====

A slew stage (flow/eco_slew.tcl) now follows the timing stage of the routed
block. It reads the timing stage's extraction for both corners, runs
repair_design with a 15 % margin, lets only new and resized cells move, and
routes the nets whose pins changed incrementally. On the working build it
found the same 43 pins over the limit and added one buffer, and two nets were
routed again.

The ECO of 1.1 started in this run and was stopped during its round, when
the fix was ready. Its edit report gave the frozen exceptions of m2l_eco1 for
the new layout (79 cells swept from the old cones, 35 flops added), which
eco/frozen.py wrote into the configuration. The grade was not reached.
