=======================
m2l Verification Record
=======================

1 Testbench
===========

The top-level testbench ``m2l_tb`` was written from the specification and the
interface specification. It compares every local-expansion beat bit-exact
with the reference model's vectors in tests/cases/, checks the port rules of
the interface specification in every cycle, and ends each run with BENCH PASS
or BENCH FAIL. Its runs are listed in the following table.

==========================  ==================================================================
Run                         Purpose
==========================  ==================================================================
test=workload               40 steps with every stream ready, FIGURE step_cycles, step periods
                            (960 cycles in a sweep, 970 at a sweep start), first vector at one
                            beat a cycle
test=random seed=1          random gaps and backpressure on every stream, full-range operators
test=random seed=2          the same on the rounding and saturation case
test=stalls                 findings R1, R2, R3 and R11: multipoles withheld at many alignments
test=emitwait               findings R4, R10 and R12: le_tready held low, multipoles sent only
                            after le_tlast
test=malformed              misplaced and missing tlast, reserved bits and sequence errors
test=apb                    every register, pslverr, RW1C against a set (section 6), irq
                            timing
test=reset_core             rst_n alone in mid-traffic, a transfer in the first cycle after
test=reset_apb              presetn alone in mid-traffic
test=reset_min seed=3       both resets at minimum length, alone and together, from random
                            states and at each offset of a status transfer, presetn released
                            4 to 28 ns after a sweep end (section 5)
test=stallend               pass 3 row end of output 30 in a sweep's first step, with beat 67
                            of the previous sweep taken at five edges around the stall onset,
                            every step period to the cycle
test=snapshot               STATUS and STEP_COUNT read back to back over 40 steps, reads
                            between two delivery edges must agree, irq only on delivery edges
==========================  ==================================================================

The lane and the top also have unit benches of their own under tests/unit/,
which read internal signals and are not part of sign-off. The four-state
reset check (tests/fourstate/) runs Icarus on the RTL, after a conversion by
Yosys because Icarus cannot read the RTL's concurrent assertions, and fails
when a control output is X or Z after reset.

2 Coverage and Mutants
======================

The figures below come from the sign-off run of flow run 16 (make signoff at
commit 915c9ed, build/signoff/m2l), on the frozen RTL. Its bench runs pass, and
its gate simulation passed 24 of 24 on the synthesized and the final netlists
of that run from every start. Flow run 17 at the release commit gave the same
figures.

===========================  ====================  ===============
Measure                      Result                Bar
===========================  ====================  ===============
Lines                        99.9 % (835 of 836)   90 %
Branches                     99.6 % (223 of 224)   90 %
Mutants, all modules         30 of 30              26 of 30
Mutants, control logic       20 of 20              14 of 20
===========================  ====================  ===============

The line and branch not reached are the row start of degree 0 in the
sequencer's row table, which no row walk asks for.

Two mutants survived earlier runs, and each is now caught by a run written for
it from timing that the interface specification states to the cycle. The first
holds bit 0 of the S1 output index at 1 in the "accumulator not emitted"
condition. It adds one frozen edge when the emitter reads coefficient k of the
last lane (k even) in the cycle in which the row end of output k sits in S0.
test=stallend places that read one edge after the row end reaches S0 in its
first trial, and the mutant makes step 8 of the workload case 962 cycles long
instead of 961 (m2l Interface Specification, section 2.5).

The second inverts the capture condition of STEP_COUNT in the pclk domain, so
that STEP_COUNT takes each snapshot two pclk edges before its delivery edge.
test=snapshot finds the delivery edges from irq and reads STEP_COUNT and STATUS
back to back, and the mutant gives two STEP_COUNT values between one pair of
delivery edges, or a STEP_COUNT that disagrees with the TAG read beside it
(m2l Interface Specification, section 3).

3 Release 1.1
=============

The release 1.1 bench is the 1.0 bench with the patch of eco/, applied to a
copy of the design. The sign-off bench allows at most twelve runs and release
1.0 uses all twelve, so the step-match checks run inside test=apb, which also
no longer treats 0x018 as unlisted. The checks can be run alone with
+test=stepmatch. They are listed in the following table.

==============================  ==================================================
Case                            Check
==============================  ==================================================
ordinary operation              target written ahead for every count 1 to 40, one
                                irq rise at the delivery edge that brings it,
                                cleared, no second set while the count stays
target written at a delivery    the old target compared at that edge, the new one
edge                            from the next, a new target equal to the arriving
                                count not set
target at or below the held     nothing set, then set when reached again after a
count                           core reset
target above the held count     written one edge before the delivery that brings
                                it, set at that delivery
set meets a write of 1          the bit stays set and irq does not fall
core reset, target 0            set when the held count was 4, not when it was 0
presetn                         a core reset inside presetn not reported, the first
                                delivery after presetn sets nothing
wrap at 2^32                    only in the APB unit bench (tests/unit/apb), which
                                drives the snapshot inputs directly
==============================  ==================================================

The four-state check of 1.1 runs three copies of the block, with the resets
released together, presetn first and rst_n first, sets every IRQ_ENABLE bit
after both resets and finds irq and 40 EVENT reads known. The patched bench
changes the APB bus 100 ps after the edge that ends an access (design review,
E16). The figures below come from the sign-off of m2l_eco1 in flow run 22, the
make signoff of release 1.1 at commit e50f5e5, and equal those of run 21.

===========================  ====================  ===============
Measure                      Result                Bar
===========================  ====================  ===============
Bench runs                   12 of 12              every run
Lines                        99.9 % (849 of 850)   90 %
Branches                     99.6 % (231 of 232)   90 %
Mutants, all modules         30 of 30              26 of 30
Mutants, control logic       20 of 20              14 of 20
Gate simulation              24 of 24              every run
===========================  ====================  ===============

Two weaknesses are known. Power-up with an undefined held count is caught only
by the four-state check, because Verilator starts from zeros, and a capture at
the last edge of reset only by the APB unit bench, which is not part of
sign-off.

4 Mutant Review after Release 1.1
=================================

A second draw of mutants (``--seed 2``) on the release 1.1 copy left 3
survivors, all in 1.0 logic. The 1.0 bench then stayed as released, so the
answer went into the 1.1 bench patch after the release. Each survivor is listed
in the following table.

=======================================  =================================================
Mutant                                   Outcome
=======================================  =================================================
17: lane 3 accumulator hold register,    caught by a new phase of test=stalls up to
bit 2 lost on each edge without a read   release 1.2.1; the hold is removed, since
                                         no stall meets it once the step start
                                         waits for a whole vector (section 7)
91: ``stall`` taken as 0 in the          survivor, argued to change no output, checked
sequencer's step start                   in every bench cycle, proved
16: read enable of lane 2's working      survivor, argued to change no output, key step
bank held at 1                           proved
=======================================  =================================================

Mutant 17 damages the held accumulator word only from the second frozen edge
after a pass 3 accumulator read. Only a multipole stall that begins at entry 7
of the next step froze those edges, when that step could start behind its
predecessor without its vector. The phase runs at the end of test=stalls on
the workload case. For each of the 29 steps that follow a step adding to the
local accumulator, beat 11 (coefficients 4 and 5 of the last lane) is withheld
and then given so that it is taken exactly 4 to 15 edges after the step
start, which freezes 0 to 10 edges. Every output beat is compared bit-exact
with the vectors. Such a step now starts at its predecessor's last
accumulator write, so every step period must be 960 cycles, or 970 at a sweep
start and before a step whose beat is withheld, plus max(0, delay - 5) frozen
edges (m2l Interface Specification, sections 2.3 and 2.5). The 970 comes from
tb/step_start.patch, applied after the locked 1.1 bench patch. The stall no
longer spans an accumulator read, so the phase no longer reaches the hold of
mutant 17, which is removed (section 7). The phase takes test=stalls
from 0.6 to 1.7 s.

Mutant 91 differs from the design only in a cycle in which the step start and
the stall are both high. A step start needs entry 947 (the last pass 3 entry)
in S0 or an idle sequencer, and a stall at an edge comes from the condition
two cycles earlier, when S0 to S2 could hold only entries 943 to 947 of pass
3. Of those, only entry 947 carries a condition (the accumulator read of the
emitter), and it is always met, because the emitter issues coefficient 35 in
the edge after coefficient 34, which entry 932 already waited for.

The property ``!(step_start && stall)`` is checked at every clk edge out of
reset by tests/step_check/run.sh. The script builds the top-level testbench
with a checker bound into the sequencer, runs the twelve runs of the design
description at its own clk period, and requires BENCH PASS and no violation in
each. A violation stops the run with $error. Sign-off does not let the bench
reach inside the design, and its design check rejects the bind, so the checker
is not a bench file of the design description. It never enters a sign-off run
and therefore never enters gate simulation, where the flat netlist has no
m2l_seq to bind to in any case. make signoff runs the script on 1.0, 1.1 and
the grade, and CI runs it on 1.0 (about one minute). A run without the
checker's summary line fails, so a bind that finds no sequencer cannot pass.
The cycles checked on the mended step start (working run 40, the script on
the project, build/eco1/src and build/m2l_1100/src, with tb/step_start.patch)
are given in the following table. Only test=stalls differs from release
1.2.1, whose late-vector trials now wait for the previous step's last
accumulator write. No run had a violation.

======================  ========  ========  ================
Run                     1.0       1.1       Grade m2l_1100
======================  ========  ========  ================
test=workload           39,086    39,086    39,105
test=random seed=1      12,721    12,721    12,471
test=random seed=2      6,931     6,931     7,136
test=stalls             35,281    74,616    74,650
test=emitwait           23,781    23,781    23,825
test=malformed          12,086    12,086    12,867
test=apb                21,521    89,734    90,768
test=reset_core         13,369    13,369    13,407
test=reset_apb          12,344    12,344    12,364
test=reset_min seed=3   192,666   192,666   196,573
test=stallend           43,431    43,431    43,450
test=snapshot           39,086    39,086    39,111
Total                   452,303   559,851   565,727
======================  ========  ========  ================

On a scratch copy of 1.0 whose sequencer also raises the step start in a
stalled cycle, the checker stopped test=stalls, test=emitwait and
test=stallend, and the other nine runs passed. test=stalls stopped with this
line:

::

   [581000] %Error: m2l_step_check.sv:21: Assertion failed in m2l_tb.dut.u_seq.u_step_check: step start and stall both high at 581000

On a scratch copy of 1.0 with mutant 91 applied, all twelve runs passed with
no violation and the cycle counts of 1.0.

The proof is run by tests/formal/seq_stall/run.sh on the sequencer, the stall
unit, the broadcast spine (S1, S2, the hub and the shadow stages that return
step_done and sweep_done), the multipole loader and the emitter. Descriptors,
buffer states, the multipole stream, bank data and le_tready are free, and scan
enable is low. Each flop behind a clock gate is modelled as a flop of clk with
the gate's enable, which is what the gate's latch passes when the enable comes
from flops. The property is proved together with 21 helper invariants, each
asserted and none assumed. They state that S0 holds the state of its own
position in an unstalled step (a table of the 960 edges of the walk, built by
the script from the sequencer's next-state rules), that S1 and S2 hold the
positions one and two edges behind it, that the emitter's progress follows its
read counters, that the held descriptor agrees with the sweep flags, that a
sweep end past S0 finds the sequencer idle, the stages ahead of it empty and
the emitter finished, and that while the emitter is unfinished the current or
next step is a sweep's first, S0 has not passed entry 934 and no entry 947 is
in S1 or S2. Four more tie the stall to this. Entry 932 of a first step
waiting in S1 or S2 sets the registered condition, and in S2 also the spine
stall, while the registered condition and the spine stall are set only when S0
is at least two and one edges short of entry 947. The script also runs the
property alone on a sequencer that may start a step at any valid S0 entry,
rather than only at entry 947 or when idle, and requires that run to fail. In
that run written_count and vector_written are free inputs, which covers every
loader, because with the loader attached such a start needs a whole vector
written and abc pdr reached no verdict in 10 minutes (run 38). Without the invariants, abc pdr had reached no verdict in 30
minutes and k-induction had failed its induction step from a state that the
block cannot reach (working run 34).

The step start waits for source_ready, so that a source stall never holds an
entry of an older step. The second property states this directly. A step is
in flight from the edge at which it is taken until its step_done, and while
two steps are in flight no stage raises source_missing in the stall unit. It
is proved in the same k-induction run as the first, with 13 further helper
invariants. For every lane the coefficients written plus those in the staging
register equal the beats taken, the beat counters are at zero while the loader
waits for pass 1, and vector_written implies a count of 36 in every lane. A
pass 1 entry in S1 or S2 whose source is missing has set the registered
condition, and in S2 also the spine stall, so a pass 1 entry in the hub has its
source. The last pass 1 entry, which reads coefficient 35, is in the hub only
three edges after it left S0, so pass1_done finds every count at 36. Every step end past S0 lies
ahead of the first entries of the step behind it, at most one is in the
pipeline, the in-flight count is the active step plus that step end, and a
step end behind an active step implies vector_written. The flags of the
harness and the sequencer that note the first reset agree.

The script runs the second property alone on a sequencer whose source_ready is
1, which is the rule of release 1.2.1, and requires that run to fail. Its
trace is the hang. The host resets the block, opens one sweep with both
buffers full and sends one vector. The second step is taken at edge 970
behind the last entry of the first, its entry 0 finds no source at edge 971,
and from edge 973 on the spine stall holds the first step's last entry in the
hub with no vector coming. A free search of that depth did not finish, so the
host is scripted by assumptions and only edge 1000 is checked.

The figures of both proofs and their counter-runs are given in the following
table (run 38, bash tests/formal/seq_stall/run.sh, build/formal/seq_stall).

===========================================  =============================  ======
Run                                          Result                         Time
===========================================  =============================  ======
Step start at any entry (must fail)          FAIL at step 7, abc pdr        3 s
Step start before its vector (must fail)     FAIL at step 1000, smtbmc      114 s
Both properties with 34 helper invariants    PASS, k-induction at depth 4   16 s
Whole script                                 STEP STALL PROOF PASS          134 s
===========================================  =============================  ======

Mutant 16 reads the bank at edges where the lane requests no read. The lane
loads its hold register only after a requested read, and data from any other
edge reaches the multiplier register only with its valid bit low, where the
product is forced to 0. The key step, that a valid S4 entry always has a
requested read pending or held, is proved on the lane with every input free
and scan enable low by tests/formal/lane_read/run.sh (SymbiYosys, abc pdr,
about 3 s). The script also proves the property without the hold term and
requires that run to fail, which it does at the fifth step. The step from
there to the outputs is the argument above, not a proof. With scan enable high
the data is undefined in 1.0 too.

The figures of the patched bench, on the ECO netlist of flow runs 21 and 22,
are given in the following table.

===========================  =====================  =====================
Check                        Default draw           ``--seed 2``
===========================  =====================  =====================
Bench runs                   12 of 12               12 of 12
Lines, branches              849/850, 231/232       849/850, 231/232
Mutants, all modules         30 of 30               29 of 30
Mutants, control logic       20 of 20               19 of 20
Gate simulation              24 of 24               (not run)
===========================  =====================  =====================

5 Presetn Check of test=reset_min
=================================

After presetn alone, test=reset_min reads EVENT in the second access after the
release. A set bit is accepted only when a sweep ended no more than 20 ns
before the release, the bound of the m2l Interface Specification, section 5
(``PRESETN_REPORT_NS`` in the bench). Before this change the check accepted
any sweep end up to 140 ns before the release, the status settling time plus
the reset length. Every presetn-alone trial prints the age of the last sweep
end at the release and the EVENT value read.

5.1 Bound given by the design
-----------------------------

The bench times a sweep end at the clk edge E that takes the last beat. The
emitter registers SWEEP_DONE at E, and the core side of the status handshake
gathers it at E + T, where T is the clk period. A delivery edge D of pclk
toggles the request, which passes two clk synchronizer stages and is answered
at the third clk edge after D. That answer loads the snapshot with the events
gathered since the previous answer, and its acknowledge passes two pclk stages,
so the snapshot is delivered at D + 15 ns. This holds while 3T is shorter than
the 5 ns pclk period.

presetn released at R passes two pclk stages. EVENT is cleared up to the second
pclk edge after R, so the first delivery edge D1 that can set it comes after
R + 10 ns. D1 carries the events gathered after the answer to the delivery
edge D1 - 30 ns, and that answer came after D1 - 30 ns + 2T. An event reported
at D1 therefore has E > R - 20 ns + 2T. The oldest event that can still be
reported is younger than 20 ns - 2T at the release, as listed in the
following table. The specification's 20 ns holds at both clocks with a margin
of 2T, so the specification is unchanged and the check is held to 20 ns.

=============================================  =================  =================
Figure                                         clk at 1.0 ns      clk at 0.909 ns
=============================================  =================  =================
Bound of the design                            below 18.0 ns      below 18.18 ns
Bound of the check                             20 ns              20 ns
Oldest reported, scratch sweep of 303 trials   17.82 ns           17.99 ns
Oldest reported, test=reset_min                17.62 ns           17.25 ns
=============================================  =================  =================

At 1.0 ns the bench's pclk edges fall 0.13 ns before a clk edge, which lowers
the bound to 17.87 ns less the time from the release to the next pclk edge.
The derivation was checked on scratch copies that are not kept. A bench of the
status handshake alone (m2l_status_sync, m2l_apb and the presetn
synchronizer) swept the age from 0 to 30 ns in 0.05 ns steps at random phases,
24,000 trials at 1.0 ns and 72,000 at 0.909 ns, and found the oldest reported
event at 17.85 ns and 18.10 ns. The full bench with 303 trials aimed at 12 to
22 ns, released 0.05 to 0.45 ns before a pclk edge at each edge of the
delivery cycle, gave the figures in the table above.

5.2 Trials and ages seen
------------------------

The ten presetn-alone trials of the random loop are kept with their random
states. Twelve trials are added after the loop. Each holds back the last beat
of a sweep, asserts presetn, and lets the beat be taken at a set time inside
the reset. Nine aim at ages of 5 to 29 ns in 3 ns steps with the release phase
swept across the pclk period. Three aim at 18 ns and release presetn 0.25 ns
before a pclk edge, one at each edge of the three-edge delivery cycle, so that
one of them meets the oldest event that the design delivers. The run fails
when fewer than three added trials fall on either side of the bound. The added
trials take test=reset_min from 170,331 to 193,356 clk cycles at 1.0 ns. The
ages seen are listed in the following table.

==============================  ========================  ========================
Trials                          clk at 1.0 ns             clk at 0.909 ns
==============================  ========================  ========================
Random loop, two nearest ages   25.8 and 66.8 ns,         50.7 and 372.5 ns,
                                none set                  none set
Added, within 20 ns             9, from 4.1 to 19.6 ns,   9, from 4.9 to 19.9 ns,
                                set at 4.1, 7.6, 13.6     set at 4.9, 7.1 and
                                and 17.6 ns               17.2 ns
Added, beyond 20 ns             3, at 22.1, 25.6 and      3, at 22.9, 25.6 and
                                28.1 ns, none set         28.1 ns, none set
==============================  ========================  ========================

The ages are the same in the 1.0 and 1.1 benches, because the trials and their
random states are the same. The closest trials to the bound are those aimed at
20 ns (19.6 and 19.9 ns, not set) and 23 ns (22.1 and 22.9 ns, not set).

5.3 Bad inputs
--------------

The check was run once on each of three bad inputs, built in scratch copies
that are not kept. With the bound set 20 ns too tight (0 ns) in a scratch
bench on the 1.0 RTL, the first added trial failed with::

  BENCH FAIL test=reset_min,seed=3 cycle 167401: after presetn: EVENT 00000010,
  the last sweep ended 4.120 ns before the release, more than 0.0 ns

followed by the same failure at 7.6, 13.6 and 17.6 ns and by the side count.
A scratch RTL that holds the events of every capture during presetn and sets
them after the release failed at the random loop's trial 28, and at the added
trials aimed at 23, 26 and 29 ns::

  BENCH FAIL test=reset_min,seed=3 cycle 157901: after presetn: EVENT 00000010,
  the last sweep ended 25.800 ns before the release, more than 20.0 ns

The bench as it was before this change passes that RTL, because 25.8 ns lies
inside its 140 ns. A scratch RTL whose EVENT is kept through presetn failed at
the first presetn trial::

  BENCH FAIL test=reset_min,seed=3 cycle 7446: after presetn: EVENT 00000010,
  the last sweep ended 1366.800 ns before the release, more than 20.0 ns

5.4 Runs
--------

The change is made in the 1.0 bench, and the bench patches of release 1.1 and
of the grade were made again on top of it with the same hunks, so three files
of the grade's locked testbench change (m2l 1.1 GHz Speed Grade Plan, section
3). Both patches apply without offset or fuzz. The bench was run on the 1.0
RTL, on the release 1.1 copy (``make eco1-src``) and on the m2l_1100 copy at
0.909 ns (``make m2l_1100-src``). The working runs of run 34 were the following commands,
from the project's root. The second draw of mutants adds ``--seed 2`` and
ends the folder name with ``_s2``.

.. code-block:: sh

   signoff run signoff/m2l.toml --only lock,design,bench --out build/signoff/reset_bench -j 3
   signoff run signoff/m2l_eco1.toml --only lock,design,bench --out build/signoff/reset_bench_eco1 -j 3
   signoff run signoff/m2l_1100.toml --only lock,design,bench --out build/signoff/reset_bench_1100 -j 3
   signoff run signoff/m2l.toml --only coverage,mutants --out build/signoff/reset_mut -j 3
   signoff run signoff/m2l_eco1.toml --only coverage,mutants --out build/signoff/reset_mut_eco1 -j 3
   signoff run signoff/m2l_1100.toml --only coverage,mutants --out build/signoff/reset_mut_1100 -j 3

Their results are listed in the following table. Coverage and both draws of
mutants equal the figures of sections 2 to 4 and of the m2l_1100 grade.

==================================  ====================================================
Working run folder                  Result
==================================  ====================================================
build/signoff/reset_bench           12 of 12 bench runs pass
build/signoff/reset_bench_eco1      12 of 12 bench runs pass
build/signoff/reset_bench_1100      12 of 12 bench runs pass
build/signoff/reset_mut             lines 835 of 836, branches 223 of 224, mutants 30 of
                                    30 and 20 of 20
build/signoff/reset_mut_s2          the same lines and branches, mutants 28 of 30 and 19
                                    of 20 (survivors 16, 17 and 91)
build/signoff/reset_mut_eco1        lines 849 of 850, branches 231 of 232, mutants 30 of
                                    30 and 20 of 20
build/signoff/reset_mut_eco1_s2     the same lines and branches, mutants 29 of 30 and 19
                                    of 20 (survivors 16 and 91)
build/signoff/reset_mut_1100        lines 849 of 850, branches 231 of 232, mutants 30 of
                                    30 and 20 of 20
build/signoff/reset_mut_1100_s2     the same lines and branches, mutants 29 of 30 and 19
                                    of 20 (survivors 16 and 91)
==================================  ====================================================

The second draw on the 1.0 bench had no recorded figure. The 1.0 bench as it
was before this change, run the same way on a scratch copy, also gives 28 of
30 and 19 of 20 with the same three survivors. Survivor 17 is caught only by
the 1.1 bench (section 4).
6 Set Against Clear
===================

A core event and a write of 1 to its EVENT bit in the same pclk cycle leave
the bit set (m2l Interface Specification, sections 3 and 4). test=apb brings
OP_LAST and such a write together in 20 trials, in the 1.0, 1.1 and grade
benches alike. Each trial starts with a core reset and fills both operator
buffers up to a last beat without ``op_tlast``. The first buffer's beat is a
probe. Its irq rise marks a delivery edge of that reset, and with the two
clock periods it bounds the lag from the offered beat to the snapshot that
carries it to one request window of clk edges. The second buffer's beat is
offered at the same place in a later request window that holds at least as
many clk edges, so it is delivered at one predicted edge D for every lag
within those bounds. The write ends at D - 1, D, D + 1 and D + 2 in turn, and
the probe moves by one clk step per trial across one delivery period.

Each trial is judged by the edge D at which irq rose for its own event. It
fails in any of the following cases:

* D is not the edge predicted from the probe.
* The write ends at or before D, and OP_LAST is not left set with a single irq
  rise at D.
* The write ends after D, and OP_LAST is not cleared, or irq does not fall at
  the edge that ends the write.
* OP_LAST is neither left set nor seen on irq.
* EVENT does not read 0, or irq is not low, once the bit is cleared.

The probe must read as OP_LAST alone, and irq must fall at the edge of the
write that clears it. The run fails unless at least two trials kept the bit
with the write ending at D and at least two cleared it with the write ending
at D + 1, beside two kept and two cleared in all. The bench before this
change took the write's edge from one lag measured once per run and checked
each trial only for a lost event, so its trials met the bar only at some clk
periods.

test=apb was run at 18 clk periods on scratch Verilator builds of the 1.1 and
grade benches, made with the options of sign-off's bench build and run from
the project root with ``+test=apb +seed=1 +period_ns=P`` (run 34, logs in
build/scratch/new11/logs and build/scratch/newgr/logs, with the benches before
the change in build/scratch/base11 and build/scratch/basegr). The periods are
0.5, 0.55, 0.6, 0.65, 0.7, 0.75, 0.8, 0.825, 0.85, 0.875, 0.9, 0.909, 0.925,
0.95, 0.975, 1.0, 1.025 and 1.05 ns. Run 25 did not record its own list. The
results are given in the following table. Trials are counted as kept and
cleared, then as kept with the write at D and cleared with the write at D + 1.
The counts before the change include the measuring trial.

======  ========  ==============  ========  ==============  ============  ============
Period  1.1       1.1 trials      Grade     Grade trials    1.1           Grade
(ns)    test=apb                  test=apb                  before        before
======  ========  ==============  ========  ==============  ============  ============
0.5     pass      10, 10, 5, 5    pass      10, 10, 5, 5    15, 7         35, 7
0.55    fail      10, 10, 5, 5    pass      10, 10, 5, 5    7, 15         28, 11
0.6     fail      10, 10, 5, 5    pass      10, 10, 5, 5    3, 19         25, 11
0.65    fail      10, 10, 5, 5    pass      10, 10, 5, 5    4, 18         13, 20
0.7     fail      10, 10, 5, 5    pass      10, 10, 5, 5    5, 17         30, 1 (bar)
0.75    pass      10, 10, 5, 5    pass      10, 10, 5, 5    1, 21 (bar)   26, 3
0.8     fail      10, 10, 5, 5    pass      10, 10, 5, 5    19, 3         24, 3
0.825   fail      10, 10, 5, 5    pass      10, 10, 5, 5    6, 16         11, 16
0.85    fail      10, 10, 5, 5    pass      10, 10, 5, 5    21, 1 (bar)   13, 13
0.875   pass      10, 10, 5, 5    pass      10, 10, 5, 5    5, 17         24, 1 (bar)
0.9     fail      10, 10, 5, 5    pass      10, 10, 5, 5    14, 8         17, 8
0.909   fail      10, 10, 5, 5    pass      10, 10, 5, 5    10, 12        15, 10
0.925   fail      10, 10, 5, 5    pass      10, 10, 5, 5    19, 3         23, 1 (bar)
0.95    fail      10, 10, 5, 5    pass      10, 10, 5, 5    13, 9         7, 17
0.975   fail      10, 10, 5, 5    pass      10, 10, 5, 5    3, 19         22, 1 (bar)
1.0     pass      10, 10, 5, 5    pass      10, 10, 5, 5    11, 11        11, 11
1.025   fail      10, 10, 5, 5    pass      10, 10, 5, 5    16, 6         15, 7
1.05    fail      10, 10, 5, 5    pass      10, 10, 5, 5    21, 1 (bar)   21, 1 (bar)
======  ========  ==============  ========  ==============  ============  ============

The trials pass at every period in both benches. The 1.1 test=apb fails at 14
periods in its step-match cases, whose delivery edges only the grade's patch
derives from the periods (design review finding F1), and at none in the
trials. Before the change the trials missed their bar at 0.75, 0.85 and 1.05
ns in the 1.1 bench and at 0.7, 0.875, 0.925, 0.975 and 1.05 ns in the grade
bench. Run 34 also ran test=apb of the 1.0 and grade benches
at every period from 0.500 to 1.050 ns in steps of 1 ps (551 runs each), and
all passed with the counts above.

The twelve bench runs pass on all three copies (run 34,
``signoff run signoff/m2l.toml --only lock,design,bench --out
build/signoff/apb_bench -j 3``, and the same for m2l_eco1 and m2l_1100 into
build/signoff/apb_bench_eco1 and build/signoff/apb_bench_1100). test=apb now
simulates 22, 91 and 83 µs on 1.0, 1.1 and the grade at 0.909 ns, against 17,
86 and 80 µs before, and the twelve runs take 7.2, 7.4 and 7.3 s. Coverage and
mutants stay where they were (run 34, ``--only coverage,mutants`` and
``--only mutants --seed 2`` into build/signoff/apb_mutants*), as listed in the
following table.

===============  ====================  ====================  ====================
Copy             Lines, branches       Mutants, default      Mutants, seed 2
===============  ====================  ====================  ====================
1.0              835/836, 223/224      30/30, 20/20          28/30, 19/20
1.1              849/850, 231/232      30/30, 20/20          29/30, 19/20
Grade, 0.909 ns  849/850, 231/232      30/30, 20/20          29/30, 19/20
===============  ====================  ====================  ====================

The 1.0 bench of commit 266e7a6, before the change, gave the same seed 2 draw
with the same three survivors, 16, 17 and 91 of section 4 (run 34, from an
export of that commit, build/scratch/head_mut2).

The bar and the trial checks were seen to fail once on bad inputs (working
run, scratch copies in build/scratch/src_bad_* and src_gr_bad_*). A scratch
bench whose writes all end after D (D + 1 and D + 2 only) failed the bar, at
1.0 ns on the 1.0 bench and at 0.909 ns on the grade bench. A scratch RTL in
which a clear wins over a set in the same cycle lost the event in every trial
that ends the write at D, and failed the lost-event check and the bar on both
benches, and on the grade bench also the step-match case of a set meeting a
write of 1. A second scratch RTL that clears the bit in that case but still
raises irq failed the outcome check and the bar on the grade bench. The first
failing line of each, at 0.909 ns on the grade bench, is given below.

::

   cut sweep    BENCH FAIL test=apb,seed=1 cycle 23189: apb: the event did not move across the clear; the trials do not cover the same cycle
   clear wins   BENCH FAIL test=apb,seed=1 cycle 9138: event trial 1: OP_LAST was lost, neither left set nor seen on irq
   irq raised   BENCH FAIL test=apb,seed=1 cycle 9138: event trial 1: OP_LAST delivered at pclk edge 1639 was cleared by the write that ended at 1639

7 Step Order
============

A step follows the previous one without a gap only when its whole source
vector is written (m2l Interface Specification, section 2.5). test=order
checks the case that this serves. The host sends the vector of a step only
after it sees the previous step complete, from STEP_COUNT and, where the bench
has STEP_TARGET (1.1 and the grade), first from STEP_MATCH on irq.
Descriptors and operator buffers are taken as fast as the block accepts them,
so the next step's descriptor is held and its buffer full while its vector is
missing. Each phase runs the workload case (40 steps, 5 sweeps) and the
random case (12 steps, 4 sweeps). After each step the run checks STEP_COUNT,
STATUS.TAG, BUSY and the reserved STATUS bits, after each case the idle status
and EVENT, and every local-expansion beat goes through the bench's own
comparison with the vectors. A step must complete within 1,082 clk cycles
plus 90 ns of the release of its vector, derived in the patch from sections
2.3, 2.5 and 3 of the m2l Interface Specification (1,172.0 ns at 1.0 ns,
1,073.5 ns at 0.909 ns).

The run is tests/step_order/bench.patch, which applies without fuzz to the
1.0 bench and to the 1.1 and grade copies, and tests/step_order/run.sh, which
builds the level's bench with it and runs +test=order at the level's clk
period. It is not a sign-off run, because the design description is locked
with twelve runs, the most that sign-off allows. make signoff runs it on 1.0,
1.1 and the grade, and CI on 1.0. The results of the working run 40 are given
in the following table.

=========  ========================================  ===========  ===========
Level      Steps (first in a sweep, by STEP_MATCH)   Longest      Bound
=========  ========================================  ===========  ===========
1.0        52 (9, 0)                                 1,019.4 ns   1,172.0 ns
1.1        104 (18, 52)                              1,019.5 ns   1,172.0 ns
Grade      104 (18, 52)                              929.6 ns     1,073.5 ns
=========  ========================================  ===========  ===========

On the RTL of release 1.2.1 (commit c040fdc, with the 1.1 patch for the 1.1
and grade copies) the run fails at step 0 of the workload case on every
level. With the bound lifted, the bench's watchdog stops the 1.0 run with 72
of 72 beats of the first vector taken and 3 of 40 descriptors. The first
failing lines are given below.

::

   1.0    BENCH FAIL test=order,seed=1 cycle 1546: STEP_COUNT, case workload step 0: STEP_COUNT still 0 1184.4 ns after the vector was released, bound 1172.0 ns
   1.1    BENCH FAIL test=order,seed=1 cycle 1569: STEP_MATCH, case workload step 0: no STEP_MATCH irq 1176.9 ns after the vector was released, bound 1172.0 ns
   Grade  BENCH FAIL test=order,seed=1 cycle 1588: STEP_MATCH, case workload step 0: no STEP_MATCH irq 1077.5 ns after the vector was released, bound 1073.5 ns

The run has known weaknesses. The bound leaves about 150 ns, so a step up
to about 150 cycles slower would pass. It checks no step start to the cycle,
and only seed 1 is run. SWEEP_OPEN is not checked, because it follows the
descriptors, which run ahead of the steps. The start at edge W + 2, when the
last coefficient is written between edges E + 958 and E + 968, is given by
the specification but checked only by a scratch bench of the review (design
review, section 5), not by a committed run.

With the new start no stall reaches a pass 3 accumulator read of a later step
of a sweep, so the lanes have no local-accumulator hold: the S10 add takes
the bank's read port in the cycle after the pass 3 read. The proof
(tests/formal/seq_stall/run.sh) shows that no pass 3 entry of such a step is
in S4 to S10 while the spine stall is high, and that no stall ever meets the
cycle after a pass 3 accumulator read (a flag built from the spine that is
set by such a meeting and never cleared). Its counter-run on the step start
of release 1.2.1 fails on both properties at step 2000 (run 49). The lanes
themselves are not in the proof; the sign-off bench reaches the lane's S10
add through the SRAM model, which drives X after an edge without a read, so
a stall in that cycle would corrupt a compared word. The lane unit bench
(tests/unit/lane) withholds a stall drawn for that cycle, the environment that
the proof gives, and counts the withheld draws. The figures of the sign-off
function checks on the mended RTL (run 49, commit 05d13a2, for 1.0; run 53,
the make signoff of release 1.2.3, for all three) are given in the following
table.

======  ====================  ==========================  ===========================
Copy    Lines, branches       Mutants, default draw       Survivor
======  ====================  ==========================  ===========================
1.0     830/831, 219/220      30/30, 20/20                none
1.1     844/845, 227/228      30/30, 20/20                none
Grade   844/845, 227/228      30/30, 20/20                none
======  ====================  ==========================  ===========================

8 Core Reset across a Delivery
==============================

The m2l Interface Specification (sections 3 and 5) lets a core reset lose
core events up to 20 ns before rst_n falls, and lets no event set its EVENT
bit twice. Up to release 1.2.2 a core reset forced the status handshake's
acknowledge low; when the register side had taken the answer 1 and waited
for 0, it took the forced 0 as an answer and captured the snapshot that it
had just delivered, so a bit that the host had cleared was set again. The
snapshot now carries the phase of the answer that loaded it, and the register
side captures only when the phase matches its request (m2l Multipole-to-Local
Translation Engine, section 7).

tb/m2l_event_reset_tb.sv, run by tests/event_reset/run.sh, drives the whole
block. IRQ_ENABLE holds DESC_RSVD alone and the host writes EVENT = 0x3F back
to back, so a clear completes at every second pclk edge. In each trial a
descriptor with reserved bit 6 set (0x00000043) is accepted at clk edge t0,
no operator buffer follows, and rst_n falls at t0 + d for 32 clk cycles. d
runs from an eighth of a clk period to 45 ns in quarter periods, t0 lies at
each clk edge of a pclk period, and one trial more for each t0 has d = 80 ns.
From t0 to 120 clk cycles after the reset, ``irq`` must rise at most once and
be high at at most two pclk edges, and it must rise once when d exceeds 20
ns. The script runs the bench at the level's clk period with pclk's first
edge 0, 0.3, 0.55 and 0.8 ns after clk's, and then a copy whose register side
captures at every answer, which must fail with a second report. The results
are given in the following table (lost events by pclk offset).

==========================================  ====================================
Run                                         Result
==========================================  ====================================
1.0 RTL, clk 1.0 ns                         pass, 905 trials at each offset;
                                            148, 156, 156 and 152 events lost,
                                            all with d under 20 ns
1.1 copy, clk 1.0 ns                        pass, the same figures
Grade copy, clk 0.909 ns                    pass, 1,194 trials at each offset;
                                            252, 257, 255 and 255 lost, all with
                                            d under 20 ns
Copy without the phase check, 1.0 ns        fail, a second report from d = 1.375 ns
RTL of commit 56fbcfe (release 1.2.2)       fail, 92, 84, 84 and 84 of 905 trials
==========================================  ====================================

The runs above are the working runs of run 49 (the grade row on a 1.1 copy
with clk set to 0.909 ns); make signoff runs the script on 1.0, 1.1 and the
grade, and CI on 1.0. In run 53, the make signoff of release 1.2.3, the
1.0, 1.1 and grade rows gave the figures above, and the copy without the
phase check failed on each. Only rst_n moves across the delivery; presetn alone and
both resets together across a delivery are checked by the sign-off bench's
reset runs and by a scratch campaign of the review (design review, section
6), not by this bench. The APB unit bench of the locked 1.1
bench patch instantiates the register side without snapshot_phase, which
Verilator then ties low, so that bench captures at every second answer only
(180 of 359 in a working run of run 49);
it still checks its 71 deliveries.

9 Power-Up Reset Order
======================

The m2l Interface Specification (section 5) requires ``rst_n`` to be asserted
at power-up no later than 32 clk cycles before ``presetn`` first rises. In a
later order the register side loads its handshake request from an
acknowledge that no core reset has yet defined, and in four-state simulation
STATUS, STEP_COUNT, EVENT and ``irq`` stay unknown (design review, section 6,
T1). The synthesized netlist loads the request from the inverted
acknowledge at every pclk edge, because synthesis removes the enable of that
register as redundant in two-state logic, but it still takes the core's
undefined snapshot into EVENT, so it fails in that order too.

tests/fourstate/powerup.sh builds tests/fourstate/powerup_tb.sv on the RTL of
a level (elaborated by Yosys, as in the four-state reset check) or on a final
netlist with the kit's cell models, and runs it at the level's clk period
with pclk's first edge 0, 0.9, 1.8, 2.7, 3.6 and 4.4 ns after clk's. Each run
holds six copies of the block, with ``presetn`` low from power-up to 100 ns
and ``rst_n`` as listed in the following table.

=====  =============================================================
Order  ``rst_n``
=====  =============================================================
0      high at power-up, low from 32 clk cycles before ``presetn``
       rises, for 32 clk cycles (the latest order allowed)
1      low from 32 clk cycles before ``presetn`` rises to 60 ns after
2      low from 10 ns for 32 clk cycles, ending before ``presetn``
3      low from power-up to 40 ns before ``presetn`` rises
4      low from power-up to 60 ns after ``presetn`` rises
5      low from 20 ns after ``presetn`` rises for 32 clk cycles, then
       both resets again 40 ns later, ``presetn`` for 8 pclk cycles
       and ``rst_n`` for 32 clk cycles from the same edge
=====  =============================================================

Every control output is checked at each clk and pclk falling edge from the
point where both synchronized resets of its copy are asserted, and ``irq``
must be 0 throughout. After both resets have ended and 200 ns more, the host
writes IRQ_ENABLE = 0x3F and reads ID, STATUS, STEP_COUNT, EVENT and
IRQ_ENABLE three times. ID must read 0x4D324C01, STATUS, STEP_COUNT and EVENT
0, and IRQ_ENABLE bits 4:0 must be set. The RTL's assertions, which fire on
unknown values before the core's first reset, count as failures once their
copy is judged. The script then runs the counter-run, in which orders 0 and 1
have ``rst_n`` falling 20 ns after ``presetn`` rises, and requires it to fail
at every phase. With ``--leads`` it sweeps the lead of orders 0 and 1 instead
and reports the phases that pass.

The results of run 55 are given in the following table. The netlists are
the final netlists of run 53, the make signoff of release 1.2.3, whose
design release 1.2.4 keeps.

==================================  ==============  ==============================
Design                              Allowed orders  Counter-run
==================================  ==============  ==============================
1.0 RTL, clk 1.0 ns                 6 of 6 phases   fails at 6 of 6, STATUS,
                                                    STEP_COUNT, EVENT and irq X
1.1 copy, RTL                       6 of 6 phases   fails at 6 of 6, the same
Grade copy, RTL, clk 0.909 ns       6 of 6 phases   fails at 6 of 6, the same
1.0 final netlist                   6 of 6 phases   fails at 6 of 6, EVENT bits
                                                    4:0 and irq X
1.1 final netlist                   6 of 6 phases   fails at 6 of 6, the same
Grade final netlist, clk 0.909 ns   6 of 6 phases   fails at 6 of 6, the same
1.0 RTL of releases 1.0, 1.2.1      6 of 6 phases   fails at 6 of 6, STATUS,
and 1.2.2                                           STEP_COUNT, EVENT and irq X
==================================  ==============  ==============================

The lead sweep gives the margin of the stated order. On the 1.0 RTL and
netlist, orders 0 and 1 pass at 2, 4 and 6 of the six phases with leads of
4, 6 and 8 ns, and at all six from 8 ns up to 32 ns (0 and 2 ns pass at
none). On the grade copy at 0.909 ns they pass at all six from 7 ns. The 32
clk cycles of the specification thus leave 24 ns at 1.0 GHz and 22 ns at 1.1
GHz over the shortest lead that passed at every phase.

The check has known weaknesses. Only the six phases are run, so the sweep
bounds the needed lead and does not measure it to the picosecond. The block's
inputs other than the clocks and resets are held low, so no core event meets
the power-up, and only one recovery is run, order 5. The netlist runs use
the kit's cell models with no delays. make signoff runs the check on each
final netlist, and CI on the RTL of 1.0, 1.1 and the grade.
