=============================================================
Run 51: make signoff of d0b2bac, 1.0 Fails on Two Clock Items
=============================================================

``make signoff`` in a clean clone of d0b2bac (the mends of run 49 with the
outline fixed at RTL freeze), build/ linked to an empty folder, PATH and an
empty HOME as the whole environment, from 10:12 UTC on 2026-12-26.

1 The 1.0 Level
===============

The flow passed in 5,894 s with the frozen outline (die 165.888 x 118.530
um, 53.3 % at the floorplan). Sign-off of m2l passed 27 checks and failed
one:

::

   FAIL  clocks       14 of 16 items passed, 390 s
           fail slew/func/TT: 63.488 ps (at most 60), gen_lane[2].u_lane/s5_first$_DFF_P_/CLK; 7 of 3989 pins over
           fail slew/shift/TT: 63.488 ps (at most 60), gen_lane[2].u_lane/s5_first$_DFF_P_/CLK; 7 of 3989 pins over
   SIGNOFF FAIL m2l (not signed off): 27 passed; failed: clocks

scripts/check_targets.tcl failed on the port registers of clk:

::

   FAIL clk_port_registers     620 registers, worst +30.3 ps from the mean at u_opbuf/write_address[6]$_SDFFE_PP0P_/CLK, 15 outside the 30 ps window

The other figures of the 1.0 sign-off are given in the following table,
beside those of run 47 on the netlist with the hold.

===========================  =========================  ==================
Figure                       Run 51                     Run 47
===========================  =========================  ==================
Setup, func SS               +41.7 ps                   +28.0 ps
Hold, func FF                +4.2 ps                    +7.5 ps
Placed cells                 46,810                     47,306
Synthesized cells            39,976                     40,467
Power, sustained workload    110.76 mW                  111.35 mW
Drop, VDD (TT)               2.82 %                     2.65 %
Clock slew at TT, worst      63.5 ps (limit 60)         41.1 ps
Port registers of clk        +30.3 ps (window 30 ps)    +23.2 ps
===========================  =========================  ==================

The scan flush, four-state check on the final netlist, step checker,
test=order, the core-reset bench, the sequencer proofs, the floorplan check
and the hand-off views with their fault test passed. The run went on into the
1.1 ECO on this layout. Its edit added 483 cells and removed 90 (1.1 goal at
most 560 added), and its first route attempt stopped in pass 2 (2,006 then
647 violations) on DRT-1231 at gen_lane[1].u_lane/s4_entry[17]$_DFF_P_/SI, a
pin that the ECO does not touch, as in runs 44 to 47 at other pins. The run
was stopped at 12:51 in the second attempt, since the layout is to change
(run 52), and the eco1 and grade levels were not reached.

2 Cause of the Clock Slew
=========================

The seven pins over the limit are flops of lane 2's S4 and S5 control
(s4_out_index, s5_out_index, s5_first, s5_pass) behind the gates of clock_s4
and clock_s5. They sit about 35 um west of the rest of their stage, and the
tree builder drives them from three leaf buffers (BUFx12) placed beside the
branch root, whose leaves span up to 45 x 29 um. The estimate at the slow
corner after CTS gives the same pins at 55 to 67.5 ps (16 pins over 55 ps).

Two CTS trials from this run's placement, judged at CTS with placement
parasitics, did not help: a register cluster diameter of 20 um or 30 um (with
clusters of 10) applies only to the ungated clk tree, left lane 2's gated
leaves unchanged at 67.4 ps and made other pins worse (119.2 ps at
u_opbuf/word_source with 20 um, 87.7 ps at lane 2's bank_read_pending with 30
um). Replacing the three leaf buffers with BUFx24 in the same estimate took
the worst pin from 67.5 to 62.0 ps and the count over 55 ps from 16 to 11,
which scales to about 58 ps at TT after routing, too little margin to count
on. The port-register miss of 0.3 ps is a separate drift of the opbuf
branch.

3 Open
======

No fix is committed. The leaves of the gated trees need bounded spans (or
the lane's control flops placed with their stage), and the port registers a
margin in the balance step, judged on a routed block with sign-off's TT
extraction. The 1.1 and grade levels of this run are not signed off on a
1.0 block that fails.
