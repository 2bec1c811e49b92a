==================================================================
Run 46: The Grade and the 1.1 Steps on the Working Mended Layout
==================================================================

Run 45 routed the 1.1 ECO clean on the mended 1.0 block and signed it off
in the working build, but left the other 1.1 steps of ``make signoff`` and
the grade unbuilt. This run builds the grade from that 1.1 database and runs
every remaining 1.1 and grade step of scripts/signoff.sh in the same
working build, with the files of commit efd54fd and PATH and an empty HOME as
the whole environment (``env -i PATH=... HOME=/tmp/emptyhome_w``), on
2026-12-26 from 00:37 UTC. It ran beside the clean make signoff of run 47.

1 The Grade's Swap Round
========================

``make m2l_1100-src m2l_1100-views m2l_1100-eco`` built the design copy at
0.909 ns, the SRAM views (grade/sram_views.py, which failed on FLOW_HOME in
a bare environment before commit 9cda48d and now passed in one), sign-off's
timing of the 1.1 database, the choice, the round and its final report and
GDS. The start's timing run ends in SIGNOFF FAIL on slack by design (make
ignores it; the choice reads its timing).

grade/swap_choose.sh ended after two iterations, as listed in the following
table.

=========  =====  ================================  ===================================================
Iteration  Set    Setup, func SS                    Hold at FF, func and shift
=========  =====  ================================  ===================================================
1          134    +27.5 ps                          u_opbuf/fill_count[3] +8.0 ps: u_opbuf/_1492_ set
                                                    back; u_leout/head_valid +11.0 ps: input681 set back
2          132    +17.2 ps at u_opbuf/u_data_gate/  +8.6 ps at lane 3 working bank wdata_in[32], no
                  u_icg/ENA, no cell left to swap   swapped cell on the path (6 such endpoints under
                                                    +12 ps)
=========  =====  ================================  ===================================================

The round swapped 132 cells to SLVT (92 from LVT, 40 from RVT) and reported
0 cells added, removed or moved and 0 of 48,445 nets rerouted (pins and wire
digests equal). Release 1.2 swapped 161 on the layout of release 1.1 (run
29). The round's own extraction (eco/slack.tcl, one extraction for both
corners, compared only with its own 1.1 figure) read setup +27.7 ps and hold
+6.5 ps at the fast corner; the aims are judged on sign-off's figures below.

2 Sign-off of the Grade
=======================

``signoff run signoff/m2l_1100.toml --out build/signoff/m2l_1100_run46 -j
6`` (not recorded) gave SIGNOFF PASS m2l_1100: 30 passed; not applicable:
antenna, rebuilt, levels, faults. The goals passed 6 of 6, and frozen 9 of 9
with no exception. Its figures: setup +17.2 ps (func, SS) and +259.0 ps
(shift, SS), hold +8.6 ps (FF) and +35.8 ps (SS), IR drop 2.11 %, 47,699
placed cells, 63.456 mW, cells resized 132 (goal at most 177), cells added 0
and nets rerouted 0 (goals 0), 974 cycles a step, lines 99.9 % and branches
99.1 %, mutants 100 % and 95 % control, gate simulation 24 of 24, drc 0
violations.

The grade's aims (m2l 1.1 GHz Speed Grade Plan, section 5.1) against this
run:

=========================================  ==========================================
Aim                                        Run 46
=========================================  ==========================================
Setup at SS in func of at least +15 ps     +17.2 ps, the same endpoint as release
                                           1.2 (the operator buffer's data gate
                                           enable)
Hold at FF no lower than release 1.1's     +8.6 ps: not met as written (+9.8 ps).
+9.8 ps                                    The mended 1.1 block's own hold at FF
                                           is +8.6 ps at the same endpoint (run 45),
                                           which no swap touches
No broadcast or address path under +25 ps  none under +120 ps (grade/paths.tcl on
                                           this sign-off run, see below)
SLVT share well inside 28 %                0.6 % (301 of 47,699 cells)
Nets rerouted                              0
=========================================  ==========================================

grade/paths.tcl on this sign-off run's database and SS parasitics, func
mode, with a bound of +120 ps (``M2L_PATHS_SIGNOFF=build/signoff/m2l_1100_run46
M2L_PATHS_BELOW_PS=120``), listed 409 endpoints, none unsplit:

==================  =====  ========  =====  ======================================
Class               Count  Worst ps  SLVT   Worst endpoint
==================  =====  ========  =====  ======================================
macro_to_macro      47     +32.4     36     lane 1 accumulator bank wdata_in[11]
port_to_gate        5      +17.2     11     u_opbuf/u_data_gate/u_icg/ENA
reset_to_gate       5      +82.9     17     lane 3 beat gate enable
broadcast_address   0      \-        0      \-
other               352    +27.5     41     u_seq/sweep_open/D (from desc_valid)
==================  =====  ========  =====  ======================================

The SLVT column is the script's count of SLVT cells on the class's worst
paths (1,964 cells on all listed paths, 301 SLVT cells in the block).

``make m2l_1100-images`` then classed the 132 swaps by the start's path
through them under +60 ps (grade/swap_classes.py): 48 on macro to macro
paths, 6 on port to clock-gate paths, 24 on reset to clock-gate paths, 54 on
others, none on broadcast or address paths. It drew the grade's layout and
its swapped cells by class (doc/images/m2l_1100_routed.png and
m2l_1100_swaps.png). The target first failed because it wrote into
build/m2l_1100/paths without making it, which only m2l_1100-paths did; it
now makes the folder.

3 The Other 1.1 and Grade Steps
===============================

The steps of scripts/signoff.sh were run one by one on this build with the
same commands, and all passed:

==================  ===============================================  ====================================================
Step                1.1 (run 45's ECO database)                       Grade
==================  ===============================================  ====================================================
scan                17 chains, 4,287 scan flops, 41 clock gates      the same
fourstate           3,897 samples, 40 EVENT reads, 3 reset orders    4,209 samples, 40 EVENT reads, 3 reset orders
unit (APB)          71 deliveries                                    71 deliveries
step_check          12 of 12 runs, 559,851 cycles, 0 violations      12 of 12 runs, 565,727 cycles, 0 violations
step_order          104 steps, longest 1,019.5 of 1,172.0 ns          104 steps, longest 929.6 of 1,073.5 ns
targets             SLVT 0.4 %, clk spread 48.9 ps, insertion         SLVT 0.6 %, the same clock figures
                    292.8 ps, port registers +26.0 / +2.6 ps
slvt (grade)        \-                                               pass; the copy at 40 % SLVT fails it
floorplan           pass                                             pass
handoff             build/handoff-1.1                                build/handoff-1.2
views against 1.0   521 pins and the outline agree; the views        521 pins and the outline agree
                    fault test caught 5 of 5
==================  ===============================================  ====================================================

The 1.0 hand-off (``make handoff``) was written again in this build for the
comparisons, since the checkout's build held none.

The 1.1 ECO's extracted slack (``make eco1-slack``, not run in run 45):
setup +24.4 ps at the slow corner and hold +6.5 ps at the fast corner, the
same one-extraction figures as the grade's start.

4 Not Run or Open
=================

This is a working build. The classes of the start's failing paths at 909 ps
(make m2l_1100-paths, run 27 on release 1.1's layout) were not rebuilt on
the mended layout. The grade's hold at FF is 1.2 ps under the aim as the plan
writes it, because the mended 1.1 block starts there.
