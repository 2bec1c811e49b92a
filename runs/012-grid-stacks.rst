==========================================================
Run 12: Discrete grid stacks and the northeast bank moved
==========================================================

Flow run 12 rebuilt the block from the floorplan with the two fixes that the
sign-off of run 11 and the floorplan check called for (Run 11: First whole sign-off):
M6 to M8 via stacks repeated every 2.7 um in place of one array along each
strap, and the northeast accumulator bank lowered so that its pin channel
clears the keep-out. Detailed routing ended with 0 markers, and global routing
had no overflow.

The whole sign-off run gave SIGNOFF FAIL on one check:

::

   FAIL  ir           1 of 2 items passed, 339 s
         fail drop/VDD: 3.0301 % (at most 3), 21.2 mV at gen_lane[3].u_lane/u_accumulator_bank/u_bank (118.11, 35.52)
   FAIL  drc          3 of 4 items passed, 406 s
         fail pending/rule/M7.W.2: nothing fails under the pending row m2l:drc:rule/M7.W.2: remove the row

The M7.W.2 markers are gone, and the pending row was removed. The drop on VDD
rose from 2.83 % to 3.03 %. The lowered northeast accumulator bank now stands
directly above the southeast one, so two banks share one column of the grid
(each with the specification's 3 mW added to the 5.5 mW of its own Liberty
view, run 26), and the worst node is the southeast bank's supply pin, about
23 um from the nearest VDD feed point. The drop stands in signoff/pending.

The figures of the two sign-off runs are listed in the following table.

===========================  ==============  ==============
Figure                       Run 11          Run 12
===========================  ==============  ==============
Setup slack, worst mode      +67.1 ps        +26.4 ps
Hold slack, worst mode       +7.1 ps         +11.2 ps
Static drop, VDD             2.83 %          3.03 %
DRC rules failed             1 (M7.W.2)      0
Floorplan check              channel fails   pass
Placed cells                 47,069          47,452
Power, workload              111.3 mW        111.3 mW
===========================  ==============  ==============

The scan flush (17 chains), the four-state check on the final netlist and the
target check (SLVT 0.3 %, clk spread 68.7 ps) pass on run 12. The DRC deck ran
on 41 of the die's 204 windows, as sign-off draws them.
