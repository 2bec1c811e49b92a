==================================================
Run 40: Step Completion Held by the Next Vector
==================================================

A host may send the vector of step s + 1 only once STEP_COUNT, or in release
1.1 STEP_MATCH, shows step s complete (m2l Interface Specification, sections
2.3, 3 and 3.1). With the RTL of release 1.2.1 such a host hung the block. A
step whose descriptor was held and whose buffer was full started right behind
the previous step, so its entry 0 of pass 1 reached S0 with no coefficient
written. The source condition then froze every stage through the global stall,
the previous step's last pass 3 entries stopped short of their S10 write, and
STEP_COUNT never moved. Design review finding R12 had closed the same case at
a sweep boundary only.

1 Fix
=====

The sequencer (commit 53c58f8) starts a step right behind the previous one
only when the loader reports the whole vector written. vector_written is a
register set one edge after the last lane writes coefficient 35 and cleared
with the counts at pass1_done. Without it the step waits for step_done, the
previous step's last accumulator write, or for an empty pipeline, whichever
comes with or before the vector. A source stall can then never hold an older
step. With the streams keeping up the timing is unchanged (960 cycles a step,
970 at a sweep start, 974 cycles a step in the sustained workload).

The locked 1.1 bench patch expects a step whose beat 11 is withheld to start
960 cycles after its predecessor. tb/step_start.patch, applied after it for
1.1 and after the grade's design copy, expects 970 cycles plus the
predecessor's frozen edges before such a step. test=order
(tests/step_order/bench.patch and run.sh) is the new run of the host that
waits for the count.

2 Results
=========

Working runs on commits 53c58f8 to d5f623d, each on the mended RTL and on a
scratch export of c040fdc with the 1.1 patch where it applies, are given in
the following table.

========================================  ==================  ========================
Check                                     Release 1.2.1 RTL   Mended RTL
========================================  ==================  ========================
test=order, 1.0 (STEP_COUNT)              fail at step 0      pass, 52 steps
test=order, 1.1 (STEP_MATCH, STEP_COUNT)  fail at step 0      pass, 104 steps
test=order, grade at 0.909 ns             fail at step 0      pass, 104 steps
signoff bench, m2l (locked bench)         16 of 16            16 of 16, 974 cycles
signoff bench, m2l_eco1, patched          15 of 16            16 of 16, 974 cycles
signoff bench, m2l_1100, patched          not run             16 of 16, 974 cycles
step checker, 1.0, 12 runs                452,228 cycles      452,303 cycles, pass
========================================  ==================  ========================

The failing lines were these.

::

   BENCH FAIL test=order,seed=1 cycle 1546: STEP_COUNT, case workload step 0: STEP_COUNT still 0 1184.4 ns after the vector was released, bound 1172.0 ns
   BENCH FAIL test=stalls,seed=1 cycle 74159: stalls: case workload step 2 started 960 cycles after step 1, expected 970 (0 frozen edges)

The 75 more cycles of the step checker are all in test=stalls of 1.0, whose
late-vector trials now wait for the previous step's last accumulator write,
which the 1.0 bench does not time.

3 Unchecked
===========

The locked 1.1 bench patch alone fails test=stalls on the mended RTL, as
above, and passes only with tb/step_start.patch. The start at edge W + 2 for
a vector completed between E + 958 and E + 968 was seen only in scratch
benches. The local-accumulator hold is now never set (run 39), and its branch
stays not reached in sign-off's coverage.
