===========================================
Run 25: Bench of the 1.1 GHz grade m2l_1100
===========================================

The grade m2l_1100 runs clk at 0.909 ns with pclk at 5.0 ns and the function
of release 1.1. Its design copy is the 1.1 patched copy with the grade's own
patches (grade/design_copy.py), and sign-off passes +period_ns=0.909 to every
bench run. The bench of the trial copy failed only test=apb at that period.
The fix is a bench patch of the grade, grade/bench.patch, which is applied
first among the grade's patches. The 1.0 and 1.1 benches are not changed.

1 Failure at 0.909 ns
=====================

The trial (``signoff run signoff/m2l_1100.toml --only lock,design,bench``,
build/signoff/m2l_1100_trial) reported the following lines.

::

   run/test=apb  fail  BENCH FAIL test=apb,seed=1 cycle 22084: target moved at its delivery:
                       STEP_MATCH raised irq at pclk edge 4017, expected delivery edge 4018
   clock/clk     pass  period_ns is 0.909; the runs applied 0.91 ns

The step-match checks of test=apb write STEP_TARGET or EVENT at the exact pclk
edge that delivers a new STEP_COUNT. The 1.1 bench took that edge as the last
delivery edge plus int(960 x clk period / 5.0) pclk edges. At 1.0 ns the steps
are 960 ns apart, exactly 64 delivery periods of 15 ns, so every count arrives
192 edges after the one before. At 0.909 ns the steps are 872.64 ns apart, or
58.18 delivery periods. The next count then arrives 174 or 177 edges later,
depending on where the core's change falls between two snapshots, and the
bench expected 175, which is no delivery edge. Deliveries stay at every third
pclk edge (m2l Interface Specification, section 3), because the core answers
a request within three clk cycles at either period.

The second line shows another fault. The clock generator waited clk_period / 2
for each half, and 0.4545 ns was rounded to 0.455 ns at the bench's 1 ps
precision, so clk ran at 0.910 ns. A core reset of 32 x 0.909 ns then lasted
31.97 cycles of that clock, below the minimum length of 32 cycles (m2l
Interface Specification, section 5).

2 Fix
=====

The delivery edge of a count is now predicted from the snapshot handshake. Each
delivery edge requests the next snapshot, and the core takes it a fixed number
of clk cycles after the first clk edge that follows the request. A count is in
the snapshot when that first clk edge comes at least a fixed lag after the edge
that accepted the next descriptor, one edge after the step that made the count
started. The lag is an unknown whole number of clk cycles. Every count whose
delivery edge is watched bounds it from both sides, and the bench computes the
clk edge after each pclk edge from the two periods in whole picoseconds. A
delivery edge is predicted only where every lag within the bounds gives the
same edge. The five step-match cases take five counts in a row inside a sweep,
from the first count from 3 on at which all four predicted edges are fixed.
The bench stops with BENCH FAIL when no such counts exist, or when a watched
delivery fits no lag of the earlier counts.

At 1.0 ns the bounds of counts 1 and 2 already fix every edge, so the cases
stay at counts 3 to 7 and every run prints the same lines and summary as the
1.1 bench. At 0.909 ns the cases fall on counts 10 to 14.

::

   0.909 ns  step match: workload counts 1 to 40, delivery phase 3727, cases at counts 10 to 14, lag 967 to 968
   1.0 ns    step match: workload counts 1 to 40, delivery phase 3659, cases at counts 3 to 7, lag 966 to 970

Every change of the patch is listed in the following table, by the line in the
1.1 patched bench where its hunk starts. No check is removed, and every
expected value and comparison is the same as in 1.1.

==================================  ============================  ==================================================
Change (tb/m2l_tb.sv unless named)  Check served                  Why nothing is removed or loosened
==================================  ============================  ==================================================
25: comment on PCLK_PHASE, new      none                          The comment said that no clk edge shares a pclk
SWEEP_NS of four pclk periods                                     edge, which holds at 1.0 ns only.
64, 78: clk halves in whole         every run, and every reset    The clock runs exactly at the period that the run
picoseconds (455 and 454 ps at      of minimum length             is given, so 32 cycles of rst_n are 32 cycles.
0.909 ns), sweep_steps                                            1.0 ns gives the same 500 ps halves as before.
846: reset_at_start holds both      every run                     48 cycles at 1.0 ns as before, 53 at 0.909 ns,
resets 8 clk cycles past the                                      so presetn always spans its 8 pclk cycles. Both
longer minimum length                                             resets stay above their minimum lengths.
1378: set-against-clear trials      test=apb, RW1C against a set  The event is still moved across four pclk
are sweep_steps + 1                                               periods (21 trials at 1.0 ns, 24 at 0.909 ns).
                                                                  The bar of two kept and two cleared is the same.
1413: write edge from               test=apb, RW1C against a set  The literal 5 was the pclk period. The value is
``(lag_ns + 2) / PCLK_PERIOD``                                    unchanged at every clk period.
1700: delivery model (lag bounds,   test=apb, step-match cases    Predictions are exact or the run fails. A wrong
prediction, placement of the                                      prediction still stops write_near_delivery or
cases)                                                            check_rises, as in 1.1.
1808 to 1909: workload loop         test=apb, step-match cases    The same five cases with the same writes, reads
places the cases, replaces                                        and expected values. The abort for a case step
``delivery + period``                                             that starts a sweep became a condition of the
                                                                  placement, and the run fails if no place fits.
1924: presetn around a core reset   test=apb, core reset inside   The remainder was (32 + 4) clk cycles of
ends 20 pclk periods after it       presetn                       core_reset_restart. It is now measured, so presetn
started, measured                                                 lasts exactly 100 ns at both periods (54 ns
                                                                  remainder at 1.0 ns, as before).
2025: status after a core reset     test=reset_core               150 cycles at 1.0 ns as before, 166 at 0.909 ns.
read 150 ns after it                                              The expected STEP_COUNT, STATUS and EVENT are the
                                                                  same.
2128: reset start swept over        test=reset_min, resets at     20 offsets at 1.0 ns as before, 23 at 0.909 ns,
sweep_steps clk steps               each offset of a transfer     which cover four pclk periods again.
tests/fourstate/fourstate_tb.sv:    four-state check              The same samples and verdict. The clock now runs
clk from +period_ns, whole ps                                     at the copy's period (3897 samples at 1.0 ns, as
                                                                  in 1.1, and 4209 at 0.909 ns).
tests/fourstate/run.sh: clk period  four-state check              A missing period fails the script.
from the copy's design.json
==================================  ============================  ==================================================

The other literal times of the bench were examined and kept, because none
depends on the clk period, as listed in the following table.

================================================  ==================================================
Value                                             Reason it stays
================================================  ==================================================
STATUS_SETTLE_NS (100 ns)                         covers the specification's 60 ns status lag, a time
                                                  that a faster clk only shortens
``#(10.0)`` before a core reset inside presetn    two pclk periods, in which presetn's synchronizer
                                                  asserts
``#(25.0)`` and ``#(100.0)`` of the core reset    rst_n falls 15 ns (one delivery period) before
across the release of presetn                     presetn rises and lasts past its release, which
                                                  holds for any clk period up to 1.0 ns
``#0.1`` after the edge that ends an access       APB bus timing in pclk
wait_ns of 150, 200 and 300 ns, random 50 to      polling intervals and windows of several delivery
400 and 100 to 600 ns                             periods in pclk time
``repeat (N) @(posedge pclk)``, APB_RESET_CYCLES  pclk edges
wait_cycles in test=stalls, emitwait, random      core timing in clk cycles (m2l Interface
gaps, STEP_CYCLES, FIRST_STEP_CYCLES, offsets     Specification, section 2.5)
WATCHDOG_CYCLES, cycle_limit                      run limits in clk cycles, far above any wait
================================================  ==================================================

The APB unit bench (tests/unit/apb) runs pclk alone and answers each request
in pclk, so it has no clk and does not depend on the clk period.

3 Results
=========

The figures below come from ``make m2l_1100-bench`` (``signoff run
signoff/m2l_1100.toml --only lock,design,bench,coverage,mutants --out
build/signoff/m2l_1100_bench -j 4`` at 0.909 ns) and ``make
m2l_1100-bench-1000`` (``signoff run signoff/m2l_1100.toml -D
copy=build/m2l_1100/src_1000 --only lock,design,bench --out
build/signoff/m2l_1100_bench_1000 -j 4`` at 1.0 ns), on the working tree of
commit 4146f46 with grade/bench.patch. Both ended with SIGNOFF PARTIAL and
every check that they ran passed.

=========================  =================  ==================  ==================
Measure                    Trial at 0.909 ns  Grade at 0.909 ns   Grade at 1.0 ns
=========================  =================  ==================  ==================
Bench runs                 11 of 12           12 of 12            12 of 12
clk applied                0.91 ns            0.909 ns            1.0 ns
Lines                      (not run)          99.9 % (849/850)    (not run)
Branches                   (not run)          99.6 % (231/232)    (not run)
Mutants, all modules       (not run)          30 of 30            (not run)
Mutants, control logic     (not run)          20 of 20            (not run)
bench_step_cycles          974                974                 974
Bench run time             7.0 s              7.4 s               7.1 s
=========================  =================  ==================  ==================

The run time is signoff's rtl_simulation_s, the sum of the 12 runs, well under
the 40 s of the bench. The line and branch not reached are the row start of
degree 0 in the sequencer (rtl/m2l_seq.sv:146), as in 1.1. test=apb caught two
of the mutants, and no mutant survived, so no test was added. The whole make
targets took 3 min 13 s and 44 s.

The four-state check and the APB unit bench passed in both copies, run by hand
from build/m2l_1100/src and build/m2l_1100/src_1000 (``bash
tests/fourstate/run.sh`` and ``sh tests/unit/apb/run.sh``), with 4209 and 3897
four-state samples and 71 deliveries each.

The new failures were seen once on a bad input. In a scratch copy whose status
snapshot takes STEP_COUNT 20 clk cycles late once it is above 10, test=apb
stopped at both periods.

::

   0.909 ns  BENCH FAIL test=apb,seed=1 cycle 31379: step match: count 11 delivered at pclk edge 5701, which no lag of the earlier counts gives
   1.0 ns    BENCH FAIL test=apb,seed=1 cycle 29194: step match: count 11 delivered at pclk edge 5831, which no lag of the earlier counts gives

With a design.json that has no clk entry, tests/fourstate/run.sh printed
``FOURSTATE FAIL: no clk period in design.json`` and exited 1.

A second draw of mutants on the grade's copy at 0.909 ns (``signoff run
signoff/m2l_1100.toml --only mutants --seed 2 --out
build/signoff/m2l_1100_mutants_seed2 -j 5``) caught 29 of 30 and 19 of 20.
The survivors are the two of the same draw on 1.1, the lane 2 working bank's
read enable stuck at 1 (16) and the sequencer's step start without the stall
(91), both argued to change no output in the m2l Verification Record, section
4. Mutant 17 of that draw is caught, as on 1.1, so the grade's patch keeps
the strength of the 1.1 bench at its clock.

4 Not Checked
=============

Every check past the bench was not run for the grade in this run. After the
1.1 database of run 27 was built, sign-off's gate simulation of m2l_1100
(``signoff run signoff/m2l_1100.toml --only gatesim --out
build/signoff/m2l_1100_gatesim -j 6``) ran the grade's bench at 0.909 ns on
the 1.1 synthesized and final netlists and passed 24 of 24.

test=apb was also run at 18 clk periods from 0.5 to 1.05 ns on a scratch
build of the grade copy. The delivery model fixed every edge in each run and
the lag came out as 968 cycles wherever the bounds closed. The set-against-clear
trials failed their own bar at 0.7, 0.875, 0.925 and 1.05 ns (one trial
cleared), and the 1.1 bench fails it the same way at 1.05 ns. Their write edge
is placed from one measured event lag, which includes an unknown wait for the
next snapshot, so their cover depends on the phase of that one trial. At 0.909
and 1.0 ns they kept the bit in 15 and 11 trials and cleared it in 10 and 11.

The presetn check of test=reset_min accepts a set EVENT when the last sweep
ended up to 140 ns (STATUS_SETTLE_NS and the presetn length) before the
release, while the specification allows 20 ns. This is unchanged from 1.1 and
does not depend on the clk period.

The interface specification states the delivery rate as every 15 clk cycles at
1.0 GHz. At 0.909 ns a snapshot is delivered every 16.5 clk cycles, and the
specification of the grade was not changed here.
