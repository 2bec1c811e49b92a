==============================================
Run 27: Paths of the 1.1 layout at 909 ps
==============================================

The speed grade m2l_1100 runs clk at 909 ps. Before any repair, the routed
database of release 1.1 was timed with the grade's constraints, to find which
paths fail, by how much, and which method can close each class. No repair was
made and nothing was written back to the database.

1 Method
========

The database is that of ``make signoff`` at commit 8a31376, run in a fresh
build folder in this session. Its 1.0 final netlist (66b7a6c9), ECO netlist
(5acb9876) and ECO database (e8d99d2c) are byte-identical to those of runs 22
and 24. That make signoff passed 18 of 18 steps in 1 h 56 min, with SIGNOFF
PASS on m2l (28 passed) and m2l_eco1 (29 passed), and left runs/signoff.csv
unchanged. Sign-off's timing checks were run on it with the grade's configuration,
whose constraints differ from those of 1.1 only in the clk period and the
bounds that follow it (m2l 1.1 GHz Speed Grade Plan, section 2).

.. code-block:: text

   signoff run signoff/m2l_1100.toml --only timing --out build/signoff/m2l_1100_timing -j 4
   make -o m2l_1100-timing m2l_1100-paths

grade/paths.tcl then opens each mode and corner in an openroad session as
sign-off does, with sign-off's libraries, extraction (parasitics/CORNER.spef),
constraints, propagated clocks and on-chip variation. It lists every endpoint
with negative setup slack, gives its worst path a class by the first rule
that matches, and splits that path into clock latencies, launch, wire and
cells, as in Worst paths of runs 11 to 13, and the hold slack of the same
endpoints at FF in a session of its own. The classes are the following.

=====================  ==============================================================
Class                  Rule
=====================  ==============================================================
macro_to_macro         launched by a macro output and captured at a macro input
port_to_gate           from an input port to a clock-gate enable (ICG ENA)
reset_to_gate          from a reset synchronizer to a clock-gate enable
broadcast_address      launched in the operator broadcast (u_bcast), or captured at
                       a macro address pin
other                  every other path
=====================  ==============================================================

A what-if session then gives each cell on the listed paths its SLVT twin
with replace_cell, in that session only, and times setup at SS and hold at FF
again. The twins have the same footprint and pins, so the extracted
parasitics still hold. The same was done for every endpoint under +25 ps, as
a set with margin. The script stops with PATHS FAIL on a missing input, a
path that cannot be split or an endpoint that it cannot find again; it was
seen failing on a corner that the sign-off run does not have and on an
endpoint list that names no pin. It checks no target, so it has no test in
tests/.

2 Sign-off Timing at 909 ps
===========================

Sign-off's own lines are the following.

::

   FAIL  slack        35 of 36 items passed, 141 s
         fail setup/func/SS: -0.047742 ns (at least 0), u_core_reset_sync/data_out$_SDFF_PP0_/QN
              to gen_lane[3].u_lane/u_gate_s6/u_icg/ENA; 30 of 9409 endpoints miss, by 0.4091 ns in all
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=0.909 setup_slack_ns=-0.047742 hold_slack_ns=0.009813 timed_endpoints=23451

Only setup in func at SS fails. With the row m2l_1100:slack:setup/func/SS in
signoff/pending, the same run ends with ``SIGNOFF PARTIAL m2l_1100 ... 7
passed; open: slack`` (build/signoff/m2l_1100_pendcheck), and a timing run of
m2l_eco1 at the same commit is not affected by the row (8 passed). The worst slack of each mode and corner is
listed in the following table (ps).

==========  ===========  ===========  ===========  ===========
Mode        Setup SS     Setup FF     Hold SS      Hold FF
==========  ===========  ===========  ===========  ===========
func        -47.7        +123.5       +38.3        +9.8
shift       +279.8       +600.9       +38.3        +9.8
==========  ===========  ===========  ===========  ===========

Hold does not depend on the period, and equals that of release 1.1.

3 Failing Endpoints by Class
============================

The 30 endpoints that fail setup in func at SS are listed by class in the
following table, with the hold slack of the same endpoints at FF. Cells
counts the distinct cells on the worst paths of the class, and the flavors
are LVT, RVT and SLVT.

=====================  =====  ======  =======  =====  ============  =========
Class                  Count  Worst   TNS      Cells  LVT/RVT/SLVT  Hold FF
                              (ps)    (ps)                          worst (ps)
=====================  =====  ======  =======  =====  ============  =========
macro_to_macro         3      -34.0   -88.1    22     13/9/0        +30.7
port_to_gate           3      -27.4   -60.7    10     5/5/0         +128.5
reset_to_gate          9      -47.7   -203.0   14     7/6/1         +122.3
broadcast_address      0      \-      \-       0      \-            \-
other                  15     -6.7    -57.3    33     33/0/0        +31.1
All                    30     -47.7   -409.1   78     57/20/1       +30.7
=====================  =====  ======  =======  =====  ============  =========

The endpoints are these.

* macro_to_macro: the read-modify-write of lane 2's local-accumulator bank,
  from rdata_out[32] to wdata_in[50], [51] and [61], the path of Worst paths
  of runs 11 to 13, section 3.
* port_to_gate: le_tready to the emitter's head and tail clock gates, and
  mp_tvalid to lane 3's beat gate in the multipole loader.
* reset_to_gate: the core reset synchronizer to the stage gates s4 to s10 of
  lane 3, s6 of lane 0 and lane 1's beat gate.
* other: le_tready to 15 of the emitter's le_tdata registers (bits 28 to 43),
  through the output register's load enable.

No broadcast or bank address path fails, and none is under +25 ps. The worst
path of each class is split in the following table (ps). Skew is the capture
latency less the launch latency.

=====================  ======  ======  =====  ======  =====  ======  =======  ======
Class                  Slack   Skew    From   Launch  Wire   Cells   Buffers  Setup
                                                                     (delay)  time
=====================  ======  ======  =====  ======  =====  ======  =======  ======
macro_to_macro         -34.0   -36.3   macro  239.8   18.0   13/2    78.7     50.0
                                                             605.3
port_to_gate           -27.4   \-      port   734.2   38.3   3/1     44.4     89.3
                                                             201.7
reset_to_gate          -47.7   -135.4  ff     65.7    89.2   8/4     294.1    88.7
                                                             547.8
other                  -6.7    \-      port   734.2   124.4  5/2     100.7    19.9
                                                             247.7
=====================  ======  ======  =====  ======  =====  ======  =======  ======

The port paths launch at the 450 ps output budget of le_tready plus the mean
clk arrival (284 ps). The head gate is clocked at 157.1 ps, 127 ps before the
mean, so the enable of a clock gate loses that much against a register. The
reset path carries the reset across the die in four buffers (294 ps) to a
lane 3 gate clocked 135 ps before the synchronizer. The bank path is the one
whose carry nets took hold buffers in run 12.

4 What-if Swaps to SLVT
=======================

The swaps and their effect are listed in the following table. The SLVT share
counts standard cells as scripts/check_targets.tcl does, 47,719 cells, of
which 28 % are 13,361.

==========================  =======  ========  ==========  ===========  ===========
Set                         Swaps    SLVT      Setup SS    Hold FF      Hold FF
                                     share     worst (ps)  worst (ps)   through the
                                                                        swapped cells
==========================  =======  ========  ==========  ===========  ===========
None (1.1 at 909 ps)        0        0.33 %    -47.7       +9.8         +26.1
Cells of the 30 failing     77       0.49 %    +0.5        +9.8         +21.8
paths
Cells of the 59 paths       163      0.67 %    +28.8       +3.5         +3.5
under +25 ps
==========================  =======  ========  ==========  ===========  ===========

Swapping the 77 cells of the failing paths closes every class, but leaves
+0.5 ps, at lane 2's accumulator bank (wdata_in[15]). Swapping the cells of
every path under +25 ps gives +28.8 ps but takes the hold of u_opbuf
fill_count[3] down to +3.5 ps at FF, through one of three swapped cells whose
own hold slack falls under 10 ps. Of the 78 cells on the failing paths, every
LVT and RVT cell has an SLVT twin, and the one other cell, on the reset
paths, is SLVT already. The swap set of the ECO must therefore be chosen cell by cell against
both setup at SS and hold at FF, on sign-off's extraction. Any set of this
size stays under 1 % SLVT, far inside the 28 % of the specification.

The cells of the failing paths are shown on the 1.1 layout in the following
picture, made by ``QT_QPA_PLATFORM=offscreen M2L_IMAGE=doc/images/m2l_1100_paths.png
openroad -no_init -exit grade/paths_image.tcl`` from the cells file of the
setup session. The macro read-to-write cells are green (around lane 2's
accumulator bank, x = 98 to 134 um), the port-to-gate cells yellow (near the
hub), the reset cells cyan (spread from y = 19 to 97 um between the
synchronizer and the lane gates) and the le_tready cells red (at the emitter on
the east edge).

.. image:: ../doc/images/m2l_1100_paths.png
   :width: 100 %

5 Not Checked
=============

* The what-if swaps change masters in STA only. Their slew and pin
  capacitance are timed, but no database was written, extracted or signed
  off, and the power and leakage of the swapped cells were not estimated.
* Paths through the macros rest on their typical-only views with 10 %
  derates, and are estimates.
* Setup at TT was not split by class (sign-off gives +83.1 ps in func).
