=============================================
Run 42: Incremental Route of the Slew Stage
=============================================

The slew stage of commit 7c1cf30 (flow/eco_slew.tcl) ran on the working build
of run 41 (make eco). Its repair worked as meant, and its route did not
finish. A make signoff of d37e6d2 in the clone of run 41 reached the same
stage and was stopped there, so that the working build had the machine.

1 Repair
========

On the timing stage's extraction, read for both corners, the stage found the
pins of run 41 over the limit, and repair_design with a 15 % margin buffered
the lane 3 net.

::

   SLEW pins over the slew limit before repair: 43 (extracted, no margin)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   SLEW cells added 1, resized 0, moved 0 (fillers left out)
   SLEW nets whose pins changed or moved: 2

2 Route
=======

The router kept every other net's wires and still counted hundreds of
spacing violations on M1 and M2 across the die in its first pass, about 23
minutes a pass. Each attempt stopped in its third pass with DRT-1231 on a pin
of a multiplier net that the repair had not touched. The stage then removed
that net's wires and routed again, and the second attempt began from twice
the violations, because the stopped attempt's wiring stayed in the database.
The counts of the passes are given in the following table.

=======  ======  ======  ==========================================================
Attempt  Pass 1  Pass 2  End
=======  ======  ======  ==========================================================
1        375     331     DRT-1231, gen_lane[1].u_lane/u_cmac/_6513_/B, in pass 3
2        705     661     DRT-1231, gen_lane[3].u_lane/u_cmac/_6236_/A, in pass 3
3        \-      \-      stopped by hand in pass 1, 2 h 10 min after the stage began
=======  ======  ======  ==========================================================

3 Fix
=====

The estimate of global routing read the lane 3 net at 0.287 ns, and the
routed wires at 0.366 ns (FF), a ratio of 1.28. The repair after global
routing now aims 25 % under the limit (commit ca67259), so that such a net
is buffered before detailed routing, and the slew stage writes a block with
nothing over the limit out unchanged. The flow is run again from global
routing (run 43). The slew stage's route path stays unproven, and its retry
after DRT-1231 keeps the stopped attempt's wires.
