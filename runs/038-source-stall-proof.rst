===================================================
Run 38: Sequencer Proofs on the Mended Step Start
===================================================

Commit 53c58f8 adds the term source_ready to the step start of the sequencer.
A step follows the previous one without a gap only when vector_written is set,
and otherwise waits for step_done or an empty pipeline. The proof harness of
run 37 left the three new inputs unconnected. The proof still passed, because
Yosys took the undriven wires as free, which it reported in the proof log:

::

   Warning: Wire seq_proof.\u_top.u_seq.vector_written is used but has no driver.
   Warning: Wire seq_proof.\u_top.u_seq.step_done is used but has no driver.
   Warning: Wire seq_proof.\u_top.u_seq.pipeline_empty is used but has no driver.

1 Fix
=====

The harness now takes step_done and pipeline_empty from the spine and
instantiates the multipole loader, which drives written_count and
vector_written from a free multipole stream. The loader is included because
the new property rests on the relation between vector_written and the counts.
A second property is asserted in the harness. A count of steps in flight rises
with every step taken and falls with every step_done, and while it is two or
more no stage may raise source_missing in the stall unit. Both properties are
proved in one k-induction run with the 21 helper invariants of run 37, which
needed no change, and 13 new ones on the loader counts, the pass 1 sources
against the registered stall, and the step ends in the pipeline (m2l
Verification Record, section 4).

The counter-run of run 37, a step start at any valid S0 entry, keeps the
loader outputs free. With the loader attached such a start needs a whole
vector written, and abc pdr reached no verdict in 600 s. A second counter-run
forces source_ready to 1, which is the rule of release 1.2.1. Its shortest
trace is about 970 edges long. A free search of that depth gave no verdict, so
the host is scripted by five assumptions that are used in that run alone. The
host resets the block once, offers descriptors of one open sweep, keeps both
buffers full and le_tready high, and sends one vector and no other.

2 Result
========

The result of ``bash tests/formal/seq_stall/run.sh`` on the mended RTL
(commit 53c58f8) is given below.

::

   step start at any entry (must fail): FAIL (exit 2, 3 s, failed at step 7, u_seq.no_start_under_stall)
     engine_0 (abc pdr) returned FAIL
   step start before its vector (must fail): FAIL (exit 2, 114 s, failed at step 1000, gen_source_check.no_source_stall_in_flight)
     engine_0 (smtbmc yices) returned FAIL
   step start never under the spine stall, no source stall with two steps in flight: PASS (exit 0, 16 s)
     engine_0 (smtbmc yices) returned pass for basecase
     engine_0 (smtbmc yices) returned pass for induction
   STEP STALL PROOF PASS

The whole script took 134 s. The second counter-run checks only edge 1000,
and its trace first breaks the property at edge 971. The events of that trace
are listed in the following table.

======  ================================================================
Edge    Event
======  ================================================================
1, 2    reset high
3       step 1 taken, the first of the sweep
6-12    spine stall while pass 1 waits for the first coefficients
76      coefficient 35 written in every lane
385     pass1_done, counts cleared, loader open, host sends nothing
970     step 2 taken behind entry 947 of step 1
971     entry 0 of step 2 in S0 with no source, two steps in flight
972     registered condition set, entry 947 of step 1 in S2
973     spine stall, entry 947 of step 1 held in the hub from here on
1000    checked edge, stall and hold unchanged
======  ================================================================

Two more runs were made on scratch copies. At depth 1 the k-induction of the
mended RTL also passes (17 s). On the release 1.2.1 rule, the same run with
every invariant fails its induction step at ``flight_vector``, which sby
reports as undecided.

3 Not Checked
=============

The second counter-run rests on the scripted host. Without it, smtbmc with
Yices checking edge 1000 alone gave no verdict in 20 minutes, abc bmc3 from
frame 1000 none in 7 minutes, and abc bmc3 from frame 0 slowed to 20 s a
frame near frame 65. The step start property is now proved with the loader attached.
The earlier proof with written_count free is not repeated, but its counter-run
still runs that way. The accumulator condition is outside the second
property, and scan enable high is not covered, as in run 37.
