===================================
Run 34: Testbench of Release 1.2.1
===================================

Release 1.2.1 makes the testbench stronger with the design of 1.0, 1.1 and
1.2 unchanged. Three weaknesses of the bench were open after release 1.2: the
presetn check of test=reset_min accepted an event up to 140 ns older than the
release of presetn, the set-against-clear trials of test=apb met their cover
only at some clk periods, and the argument behind mutant 91 of the second draw
was not checked in any run. The changes are described in the m2l Verification
Record, sections 4 to 6. This record gives the working runs that tested them
on the merged bench of commit 99169d9, in build/signoff/ of the working tree
with the databases of run 33.

1 Changes
=========

The changes to the bench and its scripts are listed in the following table.

====================================  ====================================================
Change                                Check
====================================  ====================================================
test=reset_min, bound of 20 ns        EVENT set after presetn alone only when a sweep
in place of 140 ns                    ended at most 20 ns before the release. The design
                                      gives 20 ns - 2T (18.0 ns at 1.0 ns, 18.18 ns at
                                      0.909 ns), so the specification stands.
test=reset_min, 12 added trials       Nine release presetn 5 to 29 ns after a held sweep
                                      end, three 18 ns after it just before each edge of
                                      the delivery cycle. At least three must fall on each
                                      side of the bound.
test=apb, set-against-clear trials    Each of 20 trials places its write from its own
                                      probe delivery and is judged by the edge at which
                                      irq rose: kept when the write ends at or before it,
                                      cleared with an irq pulse after it. Bar: two kept
                                      with the write at the delivery edge and two cleared
                                      at the next edge.
tests/step_check/run.sh               ``!(step_start && stall)`` at every clk edge of the
                                      twelve runs, with a checker bound into the
                                      sequencer; in make signoff on all three designs and
                                      in CI on 1.0
tests/formal/seq_stall/run.sh         the same property on the sequencer, stall unit,
                                      spine and emitter; undecided after 30 minutes in
                                      this run, proved in run 37
====================================  ====================================================

The checker could not be a bench file of the design description. With it in
bench.files, sign-off's design check failed::

   FAIL  design       13 of 14 items passed
           fail bench/inside: 1 places where the bench reaches inside the design: tb/m2l_step_check.sv:35 bind m2l_seq

The bench may not reach inside the design, and the RTL is not changed in this
release, so the checker runs in a script of its own over the same twelve runs.

The bench patches of 1.1 and of the grade were made again by merging the
patched benches of both changes on the new tb/m2l_tb.sv. Every hunk of
eco/bench.patch keeps its text and moves by 3 lines at the first hunk and by
38 to 265 lines after it. Two hunks change their context lines, as listed in
the following table. In grade/bench.patch, the two hunks of the old trials are
removed and one comment line changes, and the other hunks keep their text.

=================================  ==================================================
Hunk (new line of the 1.0 bench)   Change
=================================  ==================================================
eco/bench.patch, 35                context now the new ``PRESETN_REPORT_NS`` lines
eco/bench.patch, 1307              trailing context now the first line of the new
                                   trials' comment
grade/bench.patch, 25              comment: "reset starts are swept", the events are
                                   no longer swept in clk steps
grade/bench.patch, old 1378        removed (``trials = sweep_steps + 1``)
grade/bench.patch, old 1413        removed (write edge from ``PCLK_PERIOD``)
=================================  ==================================================

Both patches apply with ``patch -p1`` without offset, fuzz or reject.

2 Results
=========

The results of the merged bench are listed in the following table. Gate
simulation ran on the synthesized and final netlists of run 33, whose
databases equal those of run 31.

==========================  ==================  ==================  ==================
Check                       m2l (1.0)           m2l_eco1 (1.1)      m2l_1100 (0.909 ns)
==========================  ==================  ==================  ==================
Bench runs                  12 of 12            12 of 12            12 of 12
Lines, branches, seed 2     835/836, 223/224    849/850, 231/232    849/850, 231/232
Mutants, seed 2             28/30, 19/20        29/30, 19/20        29/30, 19/20
Gate simulation             24 of 24            24 of 24            24 of 24
Step checker, cycles        452,228             559,486             565,358
==========================  ==================  ==================  ==================

The second draw leaves survivors 16, 17 and 91 on the 1.0 bench and 16 and 91
on the 1.1 and grade benches, as before the change (mutant 17 is caught only
by the 1.1 bench's phase of test=stalls). The grade's bench at 1.0 ns (``make
m2l_1100-bench-1000``) passed 12 of 12 with bench_step_cycles 974. The
default draw of mutants and coverage on the merged bench are part of the
sign-off runs of run 35.

The commands were the following.

.. code-block:: sh

   signoff run signoff/m2l.toml --only lock,design,bench --out build/signoff/merge_bench -j 2
   signoff run signoff/m2l.toml --only gatesim --out build/signoff/merge_gatesim -j 4
   signoff run signoff/m2l.toml --only coverage,mutants --seed 2 --out build/signoff/rel121_mut_m2l_s2 -j 3
   bash tests/step_check/run.sh
   make m2l_1100-bench-1000

and the same with signoff/m2l_eco1.toml and signoff/m2l_1100.toml (folders
ending in _eco1 and _1100), and with the step checker on build/eco1/src and
build/m2l_1100/src.

3 Bad Inputs
============

Each new check was seen to fail on a bad input in a scratch copy that is not
kept. The first failing line of each is given below.

::

   presetn bound 0 ns    BENCH FAIL test=reset_min,seed=3 cycle 167401: after presetn: EVENT 00000010, the last sweep ended 4.120 ns before the release, more than 0.0 ns
   events kept           BENCH FAIL test=reset_min,seed=3 cycle 157901: after presetn: EVENT 00000010, the last sweep ended 25.800 ns before the release, more than 20.0 ns
   writes after D only   BENCH FAIL test=apb,seed=1 cycle 23189: apb: the event did not move across the clear; the trials do not cover the same cycle
   clear wins            BENCH FAIL test=apb,seed=1 cycle 9138: event trial 1: OP_LAST was lost, neither left set nor seen on irq
   start under stall     [581000] %Error: m2l_step_check.sv:21: Assertion failed in m2l_tb.dut.u_seq.u_step_check: step start and stall both high at 581000

The second line comes from a scratch RTL that sets the events of every
capture during presetn after the release. The bench before this release
passes it, because 25.8 ns lies inside its 140 ns.

4 Not Checked
=============

In this run the proof of ``!(step_start && stall)`` was undecided: abc pdr
reached no verdict in 30 minutes, and k-induction at depth 24 failed its
induction step from an unreachable state. Run 37 later proved it with 21
asserted helper invariants (m2l Verification Record, section 4). The 1.1 bench fails test=apb at
14 of the 18 clk periods away from 1.0 ns in its step-match cases (design
review finding F1, fixed only by the grade's patch), while its
set-against-clear trials pass at every period.
