=====================================
Run 37: Proof of the Step-Start Rule
=====================================

Mutant 91 of the second draw takes the stall as 0 in the sequencer's step
start. It differs from the design only in a cycle in which the step start and
the spine stall are both high, so a proof of ``!(step_start && stall)`` shows
that it changes no output. In run 34 the proof on the sequencer, the stall
unit, the broadcast spine and the emitter was undecided. abc pdr reached frame
365 in 30 minutes, and k-induction at depth 24 failed its induction step from
a state that the block cannot reach.

1 Fix
=====

The property is now proved together with 21 helper invariants, each asserted
and none assumed, in tests/formal/seq_stall/seq_proof.sv. The main one holds
S0 to a table of the 960 edges of an unstalled step, which
tests/formal/seq_stall/walk.py writes at run time from the sequencer's
next-state rules. The others relate S1, S2, the emitter's progress, the sweep
flags and the registered stall conditions to that position (m2l Verification
Record, section 4). Yosys turns the table functions into ROMs, whose words
smtbmc took as free state in the induction step, so the script maps them to
logic with ``memory_map -rom-only``. No input was constrained beyond the port
rules that the earlier model already had.

2 Result
========

The result of ``bash tests/formal/seq_stall/run.sh`` on commit e9657e7 is
given below.

::

   step start at any entry (must fail): FAIL (exit 2, 2 s, failed at step 5)
     engine_0 (abc pdr) returned FAIL
   step start never under the spine stall: PASS (exit 0, 6 s)
     engine_0 (smtbmc yices) returned pass for basecase
     engine_0 (smtbmc yices) returned pass for induction
   STEP STALL PROOF PASS

The proof also passed at depths 1 and 2 and with Z3 (21 s). Two bad inputs
were tried on scratch copies. A changed word of the walk table made the
induction fail at ``pipe_inside``, and one invariant pointed at S1 instead of
S2 failed its own induction, which the script reports as undecided (exit 2).
The script runs in CI from this commit on. It is not a step of the make
signoff of release 1.2.1 (run 35), whose commit precedes it.

3 Not Checked
=============

The model replaces each flop behind a clock gate by a flop of clk with the
gate's enable, which the gate's latch passes when the enable comes from flops
and scan enable is low. Scan enable high is not covered. Sign-off's own
mutant analysis still counts mutant 91 as a survivor, because its proof on the
whole block does not decide within its time.
