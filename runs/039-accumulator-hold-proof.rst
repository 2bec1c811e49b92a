===================================================
Run 39: Proof That the Accumulator Hold Stays Clear
===================================================

Each lane keeps the word of a pass 3 accumulator read in a hold register
(accum_hold_data) when the stall falls in the cycle after the read.
accum_read_pending follows accumulator_read, the read at S9 for a pass 3 row
end of a step that is not a sweep's first (a later step), and accum_hold_valid
is set when the stall is high while accum_read_pending or accum_hold_valid is
set. In the sign-off bench runs of the mended step start (commit 53c58f8) it
is never set. Coverage lists the then-branch of
accum_data at rtl/m2l_lane.sv line 471 as uncovered, and the mutant that
holds accum_read_pending of lane 3 at 1 survives on 1.0 and on 1.1, as sign-off
notes it:

::

   survivor 101 (control): rtl/m2l_lane.sv:455: gen_lane[3].u_lane.accum_read_pending stuck at 1
   survivor 100 (control): ../../var/cache/m2l-build/eco1/src/rtl/m2l_lane.sv:455: gen_lane[3].u_lane.accum_read_pending stuck at 1

With the mutant, accum_hold_valid follows the stall of the cycle before and
the hold register loads every cycle. The word used by S10 then differs from
the design only when an accumulating S10 write follows a stalled cycle. The
stall freezes S10, so that entry was already in S10 during the stall. Both
findings therefore follow from one property of the pipeline: no stall occurs
while a pass 3 entry of a later step is in S4 to S10.

1 Harness
=========

The property is asserted in the harness of tests/formal/seq_stall/run.sh and
proved in the same k-induction run as the step start and source stall
properties. The shadow pipeline of the spine keeps valid, pass and first for
S4 to S9 but no pass or first for S10, so the harness carries both from S9
into a register of its own, loaded with the same enable as the shadow stages.
The harness also builds accum_read_pending and accum_hold_valid as the lane
does, from the spine's accumulator_read and the stall copy of lane 0. The two
new properties are listed in the following table.

===============================  ==================================================
Property                         Statement
===============================  ==================================================
no_later_pass3_under_stall       while stall_spine is high, no valid entry of pass 3
                                 with first low is in S4 to S10
accum_hold_clear                 accum_hold_valid is never set
===============================  ==================================================

Six helper invariants are added to the 34 of run 38, each asserted and none
assumed. A pass 3 entry in S1 to S10 either belongs to the active step, whose
S0 is at least as many edges past slot 588 (its first pass 3 entry) as the
stage number and whose first flag it carries, or lies ahead of a step end at
or behind its own stage. The combinational condition, the registered
condition and the spine stall copy each come with an active step and no step
end past S0, with S0 no further than slot 373, 374 and 375 (a pass 1 entry in
S2 and one and two edges on), or, in a sweep's first step, no further than
slot 946, 947 and 948 (entry 932 waiting for the emitter). The lane stall
copies equal the spine copy, and accum_read_pending implies a later step's
pass 3 entry in S10. Under the spine stall, S0 is therefore at slot 375 or
earlier with no older step in the pipeline, or in a sweep's first step, and in
neither case can a later step's pass 3 entry be in S4 to S10.

The counter-run forces source_ready to 1, the rule of release 1.2.1, and
uses the scripted host of run 38, which now counts multipole beats. The host
sends two vectors and the first eight beats of a third (coefficients 0 to 3
in every lane). The run checks edge 2000 alone, and the script runs it and the
counter-run of run 38 in the background while the short runs go ahead. Its
trace is kept as a Yosys witness file without a VCD, because writing the VCD
took 91 s. The events of the trace are listed in the following table, from a
first run of the same check that wrote the VCD.

======  ================================================================
Edge    Event
======  ================================================================
3       step 1 taken, the first of the sweep
6-12    spine stall while pass 1 waits for the first coefficients
385     pass1_done of step 1, loader open for vector 2
457     last beat of vector 2 taken (beat 144)
970     step 2 taken behind entry 947 of step 1
1345    pass1_done of step 2, beats 145 to 152 taken at edges 1346 to 1353
1568    first accumulator read of step 2 (a pass 3 row end in S9)
1930    step 3 taken behind entry 947 of step 2
1938    entry 7 of step 3, which reads coefficient 5, in S0
1939    accumulator read of entry 947 of step 2 in S9
1940    spine stall, entry 947 of step 2 held in S10
1941    accum_hold_valid set
2000    checked edge, stall and hold unchanged
======  ================================================================

2 Result
========

The result of ``bash tests/formal/seq_stall/run.sh`` on the RTL of
commit 53c58f8, which this run does not change, is given below.

::

   step start at any entry (must fail): FAIL (exit 2, 2 s, failed at step 7, u_seq.no_start_under_stall)
     engine_0 (abc pdr) returned FAIL
   step start before its vector (must fail): FAIL (exit 2, 90 s, failed at step 1000, gen_source_check.no_source_stall_in_flight)
     engine_0 (smtbmc yices) returned FAIL
   later step's pass 3 entries under the stall (must fail): FAIL (exit 2, 203 s, failed at step 2000, gen_hold_check.accum_hold_clear gen_hold_check.no_later_pass3_under_stall gen_source_check.no_source_stall_in_flight)
     engine_0 (smtbmc yices) returned FAIL
   step start never under the spine stall, no source stall with two steps in flight, no later step's pass 3 entry in S4 to S10 under the stall, accumulator hold never set: PASS (exit 0, 13 s)
     engine_0 (smtbmc yices) returned pass for basecase
     engine_0 (smtbmc yices) returned pass for induction
   STEP STALL PROOF PASS

The whole script took 204 s, set by the new counter-run, which ran beside the
counter-run of run 38. A first run of the script that still wrote the VCD of
the new counter-run took 299 s. The script of run 38 and this one compare as
follows.

=====================================  ==========  ==========
Figure                                 Run 38      Run 39
=====================================  ==========  ==========
Properties proved                      2           4
Helper invariants                      34          40
k-induction (depth 4)                  16 s        13 s
Counter-runs                           2           3
Whole script                           134 s       204 s
=====================================  ==========  ==========

On a scratch copy with source_ready forced to 1, the k-induction run with all
40 invariants fails its induction step at ``flight_vector`` (9 s), which sby
reports as undecided, as in run 38.

3 Not Checked
=============

The lanes are not in the harness. The hold flops are rebuilt from the
spine's shadow stages, which follow the lanes' own S9 and S10 flags only by
design, and the lanes' clock gates and banks are not modelled. Only the
counter-run shows the hold being set, and only on the release 1.2.1 rule.
The proof covers the hold's valid flag, not the data path of the mutant, whose
effect on the written word rests on the argument above. Scan enable high is
not covered, as in runs 37 and 38. Sign-off still counts the mutant as a
survivor and the branch as uncovered, because it does not read this proof.
CI runs the script, which now takes about three minutes instead of two.
