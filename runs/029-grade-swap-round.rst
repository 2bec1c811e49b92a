=================================================
Run 29: The grade's swap round on the 1.1 layout
=================================================

The grade m2l_1100 missed setup at 909 ps on the routed 1.1 database by
-47.7 ps on 30 endpoints (Run 27). This run chose a set of Vt swaps on
sign-off's extraction of that database, made them in place in the flow
variant grade1100, and signed the result off. It is the trial round from
which the goals of signoff/m2l_1100.toml are taken. It ran in the working
build of runs 27 and 28 (make signoff at 8a31376, databases byte-identical to
run 22), with the scripts committed in cc6d998.

1 Choice of the Swaps
=====================

grade/swap_choose.sh alternates openroad sessions of grade/swap_choose.tcl,
each reading sign-off's libraries, constraints and parasitics of the start
database for one mode and corner, as grade/paths.tcl does.

* The setup session (func, SS) gives every endpoint under +25 ps the SLVT
  twin of each LVT or RVT combinational cell on its worst path, times the
  design again and repeats until no endpoint is under +25 ps. Registers,
  latches and clock gates keep their flavor.
* The hold sessions (func and shift, FF) look for endpoints under +12 ps on
  a path through a swapped cell. For the worst of them, each swapped cell on
  the path is set back in turn and the endpoint timed again. The cell that
  alone brings the endpoint over +12 ps with the least gain is set back for
  good and excluded, or the one with the largest gain when none does. This
  repeats until no such endpoint is left.

The hold bound is 2.2 ps above the +9.8 ps of release 1.1 at FF, so that
no swap takes a path down to that figure. The sessions ended after two
iterations, as listed in the following table.

=========  =====  ===================  =============================================
Iteration  Set    Setup func SS        Hold at FF, func and shift
=========  =====  ===================  =============================================
1          163    +28.8 ps             +3.5 ps at u_opbuf/fill_count[3]; u_opbuf/_1492_
                                       set back (+10.4 ps), then hold8612 (+14.0 ps)
2          161    +17.3 ps             +9.8 ps at the 1.1 endpoint, no swapped cell
=========  =====  ===================  =============================================

Both cells that were set back lie on the path from op_tvalid through
hold8612, input885 and u_opbuf/_1492_ that feeds both the operator buffer's
data gate enable and its fill count. The combinations of the three were timed
one by one in a probe session, as listed below.

=================================  ==============  ================
Swapped                            Data gate, SS   fill_count[3], FF
=================================  ==============  ================
none                               +11.1 ps        +15.6 ps
input885                           +17.3 ps        +14.0 ps
hold8612                           +23.9 ps        +12.0 ps
hold8612, input885                 +29.6 ps        +10.4 ps
all three                          +58.3 ps        +3.5 ps
=================================  ==============  ================

The set keeps input885 alone, so this endpoint is the only one left under
+25 ps after the round, at +17.3 ps. Taking hold8612 instead would give
+23.9 ps at +12.0 ps of hold; the rule took the cell of least gain among
those that clear the bound, and +12.0 ps fell just short of it.

The swaps by the class of the start's path through each cell (grade/swap_classes.py)
and the worst setup slack of each class before and after are listed in the
following table.

=================  =====  =======  =========================  ==========================
Class              Swaps  LVT/RVT  Worst before (Run 27)      Worst after
=================  =====  =======  =========================  ==========================
macro_to_macro     56     31/25    -34.0 ps                   +28.8 ps
port_to_gate       11     6/5      -27.4 ps                   +17.3 ps
reset_to_gate      16     8/8      -47.7 ps                   +87.7 ps
broadcast_address  0      0/0      none under +60 ps          none under +120 ps
other              78     71/7     -6.7 ps                    +38.1 ps
All                161    116/45   -47.7 ps                   +17.3 ps
=================  =====  =======  =========================  ==========================

The reset class gained most. Its path crosses the die through four buffers
to the lane 3 stage gates (Run 27, section 3), and those buffers and the
gates' enable logic took SLVT. The macro read-modify-write paths gained the
least, because 239.8 ps of the path is the macro's own read from a typical
view, which no swap reaches.

2 Round
=======

grade/eco_round.tcl loads the routed 1.1 database with the design copy's
constraints, locks each listed cell, swaps its master and gives it back its
placement status. It then compares every instance and net with the start, the
wire of each net by a CRC of its decoded path, and fails on any difference
other than the listed masters.

.. code-block:: text

   GRADE start: 99092 instances, 48473 signal nets
   GRADE swapped 161 cells to SLVT (116 from LVT, 45 from RVT)
   GRADE cells added 0, removed 0, moved 0, resized 161; nets rerouted 0 of 48473 (pins and wire digests equal)

The flow's final report and GDS steps followed (make m2l_1100-final). No
second round was needed, so no hold buffer was added and no router ran.

The flow's own extracted slack (eco/slack.tcl with the design copy's
constraints, one extraction for both corners) is given beside sign-off's in
the following table. The two are compared only with themselves (design
review finding H5).

==================================  ==================  ==================
Figure                              1.1 database        Grade database
==================================  ==================  ==================
eco/slack.tcl setup, slow           -47.7 ps (25 end.)  +19.8 ps
eco/slack.tcl hold, fast            +8.4 ps             +8.4 ps
Sign-off setup, func SS             -47.7 ps (30 end.)  +17.3 ps
Sign-off hold, FF                   +9.8 ps             +9.8 ps
==================================  ==================  ==================

3 Sign-off
==========

``signoff run signoff/m2l_1100.toml`` gave SIGNOFF PASS (29 passed) once
``--record`` had written the grade's rows into runs/signoff.csv; the run
before it failed only on the missing rows. Its figures are listed in the
following table.

================================  ======================================
Figure                            Run 29
================================  ======================================
Setup, func SS / TT / FF          +17.3 / +102.4 / +132.7 ps
Setup, shift SS / FF              +279.9 / +600.9 ps
Hold, SS / TT / FF (both modes)   +38.3 / +24.1 / +9.8 ps
Frozen (start: 1.1 database)      9 of 9 kept, no exception
cells_resized / added / moved     161 / 0 / 0
nets_rerouted                     0
Power at SS, workload             63.451 mW (63.437 mW before)
Leakage at SS                     0.339 mW (0.330 mW before)
Drop at SS, VDD / VSS             2.20 % (13.9 mV) / 2.14 % (13.5 mV)
clk spread, insertion             49.9 ps, 295.9 ps latest, 266.6 ps mean
Port registers, clk / pclk        +22.2 ps / +6.7 ps of 30 ps
SLVT share                        317 of 47,719 cells (0.7 %)
================================  ======================================

The clock figures equal those of 1.1, since no register, clock gate or clock
buffer was swapped. The goals bound cells_resized at 177, the trial's 161
with 10 %, and cells_added and nets_rerouted at 0, since the method adds no
cell and runs no router.

The project's checks were run on the grade's database and netlist: the scan
flush (17 chains), the four-state check of the copy at 0.909 ns (4,209
samples in 3 reset orders), the APB unit bench (71 deliveries), the target
check with the copy's constraints, the SLVT fault test (the copy with 40 %
SLVT fails), the floorplan check, and the hand-off views into
build/handoff-1.2 with their pins and outline equal to those of 1.0 (521
pins). All passed.

The checks of the choice and the round were seen to fail on bad inputs
(tests/grade_round_fault.sh, make m2l_1100-round-fault, 8 of 8 cases as
expected): swap_choose.tcl refuses a register in its start set,
swap_classes.py a swapped cell that no path names, and eco_round.tcl an
unknown cell, a start master other than the listed one and a twin of another
footprint, and it sees a cell moved by one site and a net whose wire was
stripped (both by a test-only setting, M2L_GRADE_TEST_FAULT). The chosen set
passes the round there.

4 Open
======

The macro paths rest on typical-only views with derates, so the +28.8 ps of
the macro class is an estimate. The operator buffer's data gate enable is
the grade's worst endpoint at +17.3 ps, with 2.3 ps over the aim; a hold
buffer on the fill-count branch would let hold8612 and u_opbuf/_1492_ take
SLVT as well, and was not needed.
