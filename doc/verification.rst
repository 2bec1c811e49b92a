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
test=apb                    every register, pslverr, RW1C against a set, irq timing
test=reset_core             rst_n alone in mid-traffic, a transfer in the first cycle after
test=reset_apb              presetn alone in mid-traffic
test=reset_min seed=3       both resets at minimum length, alone and together, from random
                            states and at each offset of a status transfer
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
survivors, all in 1.0 logic. The 1.0 bench stays as released, so the answer
went into the 1.1 bench patch after the release. Each survivor is listed in the
following table.

=======================================  =================================================
Mutant                                   Outcome
=======================================  =================================================
17: lane 3 accumulator hold register,    caught by a new phase of test=stalls
bit 2 lost on each edge without a read
91: ``stall`` taken as 0 in the          survivor, argued to change no output, checked
sequencer's step start                   in every bench cycle, proof undecided
16: read enable of lane 2's working      survivor, argued to change no output, key step
bank held at 1                           proved
=======================================  =================================================

Mutant 17 damages the held accumulator word only from the second frozen edge
after a pass 3 accumulator read. Only a multipole stall that begins at entry 7
of the next step freezes those edges, and the one such stall of the old bench
did not change the rounded output. The new phase runs at the end of
test=stalls on the workload case. For each of the 29 steps that follow a step
adding to the local accumulator, beat 11 (coefficients 4 and 5 of the last
lane) is withheld and then given so that it is taken exactly 4 to 15 edges
after the step start, which freezes 0 to 10 edges. Every output beat is
compared bit-exact with the vectors, and every step period must be 960 cycles
(970 at a sweep start) plus max(0, delay - 5) frozen edges (m2l Interface
Specification, sections 2.3 and 2.5). With the mutant, lane 3 coefficient 35
is off by one in two of the five sweeps. The phase takes test=stalls from 0.6
to 1.7 s.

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
and therefore never enters gate simulation. The cycles checked in the working
runs of the script (no argument, build/eco1/src and build/m2l_1100/src, with
folders build/step_check/m2l, eco1 and m2l_1100) are given in the following
table. No run had a violation.

======================  ========  ========  ================
Run                     1.0       1.1       Grade m2l_1100
======================  ========  ========  ================
test=workload           39,086    39,086    39,105
test=random seed=1      12,721    12,721    12,471
test=random seed=2      6,931     6,931     7,136
test=stalls             35,206    74,251    74,281
test=emitwait           23,781    23,781    23,825
test=malformed          12,086    12,086    12,867
test=apb                16,706    85,079    87,438
test=reset_core         13,369    13,369    13,407
test=reset_apb          12,344    12,344    12,364
test=reset_min seed=3   169,641   169,641   173,548
test=stallend           43,431    43,431    43,450
test=snapshot           39,086    39,086    39,111
Total                   424,388   531,806   539,003
======================  ========  ========  ================

On a scratch copy of 1.0 whose sequencer also raises the step start in a
stalled cycle, the checker stopped test=stalls, test=emitwait and
test=stallend, and the other nine runs passed. test=stalls stopped with this
line:

::

   [581000] %Error: m2l_step_check.sv:21: Assertion failed in m2l_tb.dut.u_seq.u_step_check: step start and stall both high at 581000

On a scratch copy of 1.0 with mutant 91 applied, all twelve runs passed with
no violation and the cycle counts of 1.0.

The proof is tried by tests/formal/seq_stall/run.sh on the sequencer, the stall
unit, the broadcast spine (S1, S2 and the shadow stages that return
sweep_done) and the emitter. Descriptors, buffer states, loader progress, bank
data and le_tready are free, and scan enable is low. Each flop behind a clock
gate is modelled as a flop of clk with the gate's enable, which is what the
gate's latch passes when the enable comes from flops. In the working run (bash
tests/formal/seq_stall/run.sh, build/formal/seq_stall), abc pdr reached no
verdict in the 30 minutes allowed, and k-induction (smtbmc with Yices, depth
24) failed its induction step from a state that the block cannot reach, so the
script reports the proof as undecided and the argument stays unproved. The
script also runs the proof on a sequencer that may start a step at any valid
S0 entry, rather than only at entry 947 or when idle, and requires that run to
fail, which it does at step 5.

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
