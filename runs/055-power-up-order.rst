===================================================
Runs 55 and 56: The Power-Up Order of the Resets
===================================================

Runs of tests/fourstate/powerup.sh on 2026-12-26 from 22:20 UTC, in the
working build, on the RTL of main at the three levels and on the final
netlists of run 53 (the make signoff of release 1.2.3), and the release
check of release 1.2.4 on run 53's build (run 56). No layout was run: the
RTL, flow and sign-off configurations are those of release 1.2.3.

1 The Fault
===========

In four-state simulation of the RTL, with ``presetn`` low from power-up and
released at 40 ns and ``rst_n`` high at power-up and low from 60 to 92 ns,
STATUS, STEP_COUNT, EVENT and ``irq`` stay X after both resets. While
``presetn`` is asserted, rtl/m2l_apb.sv loads its request from the
synchronized acknowledge, which has no reset and is X before the first core
reset. After ``presetn`` it loads the request only when the acknowledge
equals it, which an X request never does, and rtl/m2l_status_sync.sv copies
the X request into the acknowledge once the core reset ends. The
specification stated no power-up order, so this order was allowed.

Synthesis removes the request's enable, because the register's next value
is the inverted acknowledge whether the enable is set or not. The final
netlist of run 53 loads ``request$_DFFE_PP_`` from an inverter on
``acknowledge_sync`` (6_final.v of the 1.0 level). STATUS and STEP_COUNT are
then known, but the core's snapshot from before its reset is undefined, and
the netlist takes it into EVENT bits 4:0, so ``irq`` is X as soon as
IRQ_ENABLE is written. In two-state logic the same snapshot can set EVENT
bits after ``presetn``. A change of the RTL alone would therefore mend the
four-state symptom of the RTL and leave the events of the undefined core.

2 The Mend
==========

The m2l Interface Specification, section 5, now requires ``rst_n`` to be
asserted at power-up no later than 32 clk cycles before ``presetn`` first
rises, and held for its minimum length. Section 3.1 gives the first delivery
after power-up under that order, and section 7 the figure at 1.1 GHz. The
m2l Integration Notes (section 6) and the plan (section 7) refer to it. The
RTL and layout of every level stay as in release 1.2.3.

tests/fourstate/powerup.sh and tests/fourstate/powerup_tb.sv are new files
beside the locked four-state check. The bench holds six copies of the block
in the orders of the m2l Verification Record, section 9, with order 0 the
latest order that the specification allows, enables every interrupt and
reads ID, STATUS, STEP_COUNT, EVENT and IRQ_ENABLE three times. The script
runs it at six pclk phases and then a counter-run in the order of section 1
(``rst_n`` falling 20 ns after ``presetn`` rises), which must fail at every
phase. CI runs it on the RTL of 1.0, 1.1 and the grade, and make signoff on
each final netlist.

3 Results
=========

The script was run as ``tests/fourstate/powerup.sh [FOLDER [NETLIST]]``,
with FOLDER the level's design copy (main, build/eco1/src or
build/m2l_1100/src, or a worktree of an older release) and NETLIST run 53's
final netlist of that level. The results are given in the following table.

=====================================  ==========================================
Design                                 Result
=====================================  ==========================================
1.0 RTL                                FOURSTATE PASS; allowed orders 6 of 6
                                       phases; counter-run fails at 6 of 6
1.1 copy, RTL                          the same
Grade copy, RTL, clk 0.909 ns          the same
1.0 final netlist (md5 19df6769)       the same
1.1 final netlist (build/eco1)         the same
Grade final netlist (build/m2l_1100)   the same, clk 0.909 ns
1.0 RTL of 9afcd9e, 33929ef, 6142f9d   the same (releases 1.0, 1.2.1 and 1.2.2)
=====================================  ==========================================

The first failing lines of the counter-run at pclk 0.9 ns are given below,
first on the 1.0 RTL and then on the 1.0 netlist.

::

   FOURSTATE FAIL reset order 1, STATUS read 0000xx0X at 473.9 ns
   FOURSTATE FAIL reset order 1, STEP_COUNT read xxxxxxxx at 488.9 ns
   FOURSTATE FAIL reset order 1, EVENT read 000000Xx at 503.9 ns
   FOURSTATE FAIL: 928 of 5003 samples failed

   FOURSTATE FAIL reset order 1, EVENT read 000000Xx at 503.9 ns
   FOURSTATE FAIL: 916 of 5003 samples failed

The lead sweep (``--leads``) of orders 0 and 1 gave the phases that pass, of
six, listed in the following table.

======================  ===  ===  ===  ===  ===  ===  =====  =====
Lead of rst_n, ns       0    2    4    6    7    8    10-24  32
======================  ===  ===  ===  ===  ===  ===  =====  =====
1.0 RTL, 1.0 ns         0    0    2    4    5    6    6      6
1.0 netlist             \-   \-   2    4    \-   6    \-     \-
Grade RTL, 0.909 ns     0    0    3    5    6    6    6      6 (29.1)
======================  ===  ===  ===  ===  ===  ===  =====  =====

The needed lead matches the reckoning of the specification, three clk cycles
and one pclk cycle (8 ns at 1.0 GHz, 7.7 ns at 1.1 GHz). The 32 clk cycles
leave 24 ns and 22 ns over the shortest lead that passed at every phase.

4 Release Check
===============

Run 56 was ``signoff run signoff/m2l_1100.toml --release --out
build/signoff/m2l_1100_release -j 6`` on run 53's build, in a clone at
/work/rel18 (the path of run 53) with release commit 9404c6a checked out,
from 23:04 to 23:26 UTC beside a CI run. Its last lines are given below.

::

   PASS  drc          3 of 3 items passed, 1223 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff lock`` then passed in the clone (0 of 44 locked files missing or
changed, LOCK PASS).

5 Not Checked
=============

No core event meets the power-up, since the block's other inputs are held
low, and only one recovery order is run. The netlist runs have no cell
delays. The power-up check was not part of run 53's make signoff; it ran on
that run's netlists afterwards and runs in make signoff from release 1.2.4.
