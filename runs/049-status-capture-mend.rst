==================================================================
Run 49: The Status-Capture Mend and the Removed Accumulator Hold
==================================================================

Working runs of commit 05d13a2 in the working build, on 2026-12-26 from
07:36 UTC, before its layout (run 50). The order asked for two mends in one
layout: a core reset across a status delivery must not report an event a
second time, and the lanes' local-accumulator hold, which no stall reached
since the step-start mend, goes unless a case is found in which it acts.

1 The Fault and the Mend
========================

rtl/m2l_status_sync.sv reset its acknowledge to 0 with the core reset. When
the acknowledge was 1 and the register side (rtl/m2l_apb.sv) had taken that
answer and waited for 0, the forced 0 read as the next answer, and the
register side captured the snapshot again. The snapshot has no reset, so its
events, already delivered, were set in EVENT a second time; STATUS and
STEP_COUNT were reloaded with the same values.

The snapshot now carries ``snapshot_phase``, the acknowledge of the answer
that loaded it, with no reset like the rest of the snapshot. The register
side sends its next request whenever the synchronized acknowledge equals its
request (``answered``, as before), and captures STATUS, STEP_COUNT and the
events only when the phase equals the request too (``capture``). A forced
acknowledge finds the phase of the answer before and sends the next request
without a capture. The phase changes only at an answer, so it is as stable as
the rest of the snapshot when it is read, and the constraints' ``snapshot_*``
pattern bounds it with the rest. In 1.1, count_loaded and STEP_MATCH follow
``capture``. eco/rtl.patch was regenerated on the mended RTL with the same
changed lines (the old patch applied with offsets of 1 and 7 lines).

The hold (accum_hold_valid, accum_hold_data and their multiplexer in each
lane, with accum_read_pending) is removed; the S10 add takes the bank's read
port in the cycle after the pass 3 read. Synthesis in run 50 gave 39,986
cells against 40,477 of runs 43 to 47.

2 Results
=========

=============================================  =================================================
Run                                            Result
=============================================  =================================================
``signoff run signoff/m2l.toml --only          lock, design, bench (16 of 16), coverage, mutants
lock,design,bench,coverage,mutants``           pass; lines 830 of 831, branches 219 of 220 (not
(build/signoff/s11_function, -j 8)             rtl/m2l_seq.sv:150); mutants 30 of 30 and 20 of 20;
                                               974 cycles a step
tests/event_reset/run.sh, 1.0                  EVENT RESET PASS: 905 trials at each of four pclk
                                               offsets, 148 to 156 events lost, all with rst_n
                                               under 20 ns after the event; the copy without the
                                               phase check fails from d = 1.375 ns
tests/event_reset/run.sh on the 1.1 copy       EVENT RESET PASS, the same figures
the same on a 1.1 copy at clk 0.909 ns         EVENT RESET PASS: 1,194 trials at each offset,
                                               252 to 257 lost, all under 20 ns
tests/event_reset/run.sh on the RTL of         BENCH FAIL: 92, 84, 84 and 84 of 905 trials (irq
56fbcfe (release 1.2.2)                        high at 3 or 4 pclk edges, or rising twice)
tests/formal/seq_stall/run.sh                  STEP STALL PROOF PASS: induction 17 s; the
                                               counter-run on the step start of release 1.2.1
                                               fails at step 2000 on accum_read_unstalled and
                                               no_later_pass3_under_stall
tests/fourstate/run.sh (RTL)                   FOURSTATE PASS: 401 samples of 8 control outputs
tests/step_order/run.sh .                      STEP ORDER PASS: 52 steps, longest 1,019.4 ns
APB unit bench of the 1.1 copy                 BENCH PASS: 71 deliveries
tests/unit/lane/run.sh                         seeds 1 to 4 pass
tests/unit/top/run.sh                          pass, 10 runs
=============================================  =================================================

The first run of the proof failed its counter-run check: the new assertion,
that no stall meets the cycle after a pass 3 accumulator read, held only in
that cycle, and the counter-run checks only its last step (2000), where the
meeting was long past. The assertion now reads a flag that such a meeting
sets and that only a reset clears, and the counter-run fails on it.

The lane unit bench drew stalls freely, the cycle after a pass 3 accumulator
read included, and on the lane without the hold it failed at cycle 2,696 of
seed 1 (accumulator 6, got 650cdc8d07cbf9dd, expected fffe5fbf0005fffd). The
block never stalls that cycle (proof above), so the bench now withholds a
stall drawn for it and requires at least one withheld draw.

The APB unit bench of the locked 1.1 bench patch instantiates the register
side without ``snapshot_phase``. A copy of it with counters (scratch, not
committed) showed the input at 0 and 180 captures in 359 answers, so that
bench delivers at every second answer; it passes with 71 deliveries.

A review of the mend (design review, section 6) found that the first bench
ran clk and pclk from coincident edges only; the bench now takes the level's
clk period and four pclk offsets, with the figures above (commit 50830c6).
The same review found the four-state lock-up of finding T1, which is in
release 1.2.2 as well and stays open.

3 Not Run Here
==============

The layout, the gate-level checks and sign-off of the three levels are run
50. The top-level sign-off bench has no case that moves rst_n across a
delivery; the core-reset bench does that outside sign-off, because the design
description is locked with twelve runs.
