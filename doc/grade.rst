=====================================
m2l 1.1 GHz Speed Grade Plan
=====================================

1 Grade
=======

The speed grade m2l_1100 runs the core clock at 1.1 GHz (909 ps) for the
accelerator's faster product, which takes it as a drop-in for the 1.0 GHz
block. It has the function of release 1.1 (m2l Interface Specification,
sections 3 and 3.1) and keeps the outline, pins, pin order, keep-out, power
grid and bump plan of releases 1.0 and 1.1. The port budgets of the
specification (m2l Integration Notes, section 8) stay as they are in ps, pclk
stays at 200 MHz and the shift clock at 100 MHz. The figures of the m2l
Interface Specification that depend on the clk period are given for the grade
in its section 7. The grade is release 1.2.

The grade was prepared before it was implemented. Its testbench was made
correct at 0.909 ns and then locked, the paths that fail at 909 ps on the 1.1
layout were measured by class, and the drop analysis takes the
specification's SRAM power at the faster clock. The grade was then
implemented as a round of 161 in-place Vt swaps on the routed 1.1 database
(Run 29: The grade's swap round) and is built and signed off by make signoff
(section 7).

The limits of the grade differ from those of the 1.0 GHz block as listed in
the following table. Everything else is the same.

==============================  ====================  ====================
Limit                           m2l, m2l_eco1         m2l_1100
==============================  ====================  ====================
clk period and target           1.000 ns              0.909 ns
Longest set_max_delay           1.000 ns              0.909 ns
Power and drop corner           TT                    SS (0.63 V)
SRAM power, 256x128             6.0 mW, added to the  6.6 mW, the whole
                                view's own            power
SRAM power, 128x64 two-port     4.0 mW, added         4.4 mW, whole
SRAM power, 64x64 two-port      3.0 mW, added         3.3 mW, whole
==============================  ====================  ====================

The SRAM power scales with the clock because almost all of it is clock power
(section 6).

2 Design Copy and Constraints
=============================

The grade's design is a copy of its own, build/m2l_1100/src, made by
``make m2l_1100-src`` (grade/design_copy.py). The rule copies the project,
applies the two patches of release 1.1 (eco/rtl.patch and eco/bench.patch)
and then the grade's own patches (grade/bench.patch and
grade/constraints.patch), and sets clk's period_ns and target_ns to 0.909 in
the copy's design.json. The RTL of the copy is that of release 1.1. The 1.0
and 1.1 sources, constraints and sign-off configurations are not changed.

The grade's constraints differ from those of the block in the clk period and
in the bounds of the asynchronous inputs and crossings, which follow the
period. They are listed in the following table.

=============================================  ==========  ==========
Constraint (ps)                                m2l         m2l_1100
=============================================  ==========  ==========
clk period, func                               1000        909
rst_n and presetn bound, func and shift        1000        909
Status request and acknowledge bounds          1000        909
Snapshot bound into pclk                       1000        909
pclk period, shift periods, port delays        unchanged   unchanged
=============================================  ==========  ==========

With the port budgets kept in ps, the time left inside the block shrinks by
the whole 91 ps. It is listed for each interface in the following table,
before the 30 ps setup uncertainty.

==============================  =========  =========  ==========
Interface                       Budget     At 1.0 ns  At 0.909 ns
==============================  =========  =========  ==========
Operator stream inputs          500 ps     500 ps     409 ps
Multipole stream, descriptor    400 ps     600 ps     509 ps
Local-expansion stream          450 ps     550 ps     459 ps
APB (pclk, 5 ns)                2.0 ns     3.0 ns     3.0 ns
==============================  =========  =========  ==========

signoff/m2l_1100.toml includes only the grade's locked limits. Until the
grade has a layout of its own it names the routed 1.1 database of make
signoff, so that the grade's checks can time and power that layout.

3 Testbench
===========

The 1.1 testbench could not pass at 0.909 ns, because test=apb took the pclk
edge of the next STEP_COUNT delivery from the ratio of the two clocks, which is
a whole number of delivery periods only at 1.0 ns (design review finding F1).
The grade's bench patch, grade/bench.patch, computes every such time or count
from the two periods. It predicts each delivery edge from the observed lag of
the status snapshot, runs clk at exactly its period in whole picoseconds, and
derives reset lengths and the offset sweeps of test=apb and test=reset_min
from the periods. No check, expected value or tolerance was removed or widened
(Run 25: Bench of the 1.1 GHz grade m2l_1100, section 2, lists every changed
line with the check that it serves). The same bench passes at 0.909 ns and at
1.0 ns.

The grade's testbench consists of the following files. For release 1.2 they
were locked before the implementation started, with eco/apply.py that the copy
rule runs and the reference model (model/m2l_model.py, model/gen_cases.py)
that writes the vectors, and signoff lock compared them on every run. Release
1.2.1 revises the bench with the design unchanged, and only the limits of m2l
and m2l_1100 are locked while it is made. The revised presetn check of
test=reset_min, the set-against-clear trials of test=apb and the step-start
checker are described in the m2l Verification Record, sections 4 to 6. The
revised bench is to be locked again before the next change to speed, power or
area. A bench item that fails is listed in signoff/pending, never mended by
weakening the bench.

======================================  ============================================
File                                    Part
======================================  ============================================
tb/m2l_tb.sv                            top-level testbench of release 1.0
eco/bench.patch                         bench patch of release 1.1, which also
                                        creates tests/unit/apb
grade/bench.patch                       bench patch of the grade
tests/cases/                            vectors, read from the project root
sim/models/fakeram_256x128.sv,          SRAM models
fakeregfile_128x64.sv,
fakeregfile_64x64.sv
tests/fourstate/fourstate_tb.sv,        four-state check
icg_model.sv, run.sh
design.json (bench section)             the twelve runs
grade/design_copy.py                    the rule that makes the copy and sets its
                                        clock
======================================  ============================================

The sign-off configuration signoff/m2l_1100.toml and grade/grade.mk are not
part of the testbench, because the implementation adds the grade's database,
[frozen] table, goals and make targets to them (design review finding G1).

The figures of run 25 are listed in the following table.

=====================================  ==================  ==================
Check                                  0.909 ns            1.0 ns
=====================================  ==================  ==================
Bench runs                             12 of 12            12 of 12
Lines and branches                     99.9 %, 99.6 %      not run
Mutants, all modules and control       30 of 30, 20 of 20  not run
bench_step_cycles                      974                 974
=====================================  ==================  ==================

4 Paths at 909 ps
=================

The routed database of release 1.1 was timed with the grade's constraints by
sign-off's timing checks, and the failing endpoints were split by class with
grade/paths.tcl (Run 27: Paths of the 1.1 layout at 909 ps). Only setup in
func at SS fails, at 30 of 9,409 endpoints, with a worst slack of -47.7 ps and
a total of -409.1 ps. Setup at FF and in shift passes, and hold equals that of
1.1 (+9.8 ps at FF). The classes are listed in the following table, with the
hold slack of the same endpoints at FF.

=====================  =====  ======  =======  =====  =========  =========
Class                  Count  Worst   TNS      Cells  LVT/RVT/   Hold FF
                              (ps)    (ps)            SLVT       (ps)
=====================  =====  ======  =======  =====  =========  =========
Macro read to macro    3      -34.0   -88.1    22     13/9/0     +30.7
write
Ports to clock-gate    3      -27.4   -60.7    10     5/5/0      +128.5
enables
Reset synchronizer to  9      -47.7   -203.0   14     7/6/1      +122.3
clock-gate enables
Broadcast and bank     0      \-      \-       0      \-         \-
addresses
Others (le_tready to   15     -6.7    -57.3    33     33/0/0     +31.1
emitter data)
=====================  =====  ======  =======  =====  =========  =========

Of the 78 cells on the failing paths, 57 are LVT and 20 RVT, and each of
these has an SLVT twin of the same footprint and pins. The one other cell, on
the reset paths, is SLVT already. Swapped in a what-if
timing session on sign-off's extraction, the 77 cells of the failing paths
give +0.5 ps of setup at SS with hold at FF unchanged (+9.8 ps), and the SLVT
share rises from 0.33 % to 0.49 % of 47,719 cells, against the 28 % of the
specification. The 163 cells of every path under +25 ps give +28.8 ps, but
three of them carry short paths whose hold at FF falls under 10 ps, to +3.5 ps
at the operator buffer's fill count.

The method for each class is the following.

* Macro read to macro write. The read-modify-write of lane 2's accumulator
  bank starts at the macro's 239.8 ps read delay, which no change of the block
  shortens, and spends 605 ps in 13 cells. Its cells are swapped to SLVT in
  place. Two of them are hold buffers on carry nets that short paths share, so
  each swap is judged by the hold slack at FF of every path through the cell.
* Ports to clock-gate enables. le_tready and mp_tvalid keep their budgets in
  ps, and each gate is clocked about 127 ps before the mean arrival that the
  port delay counts from. The three cells between the port and each enable
  are swapped to SLVT. A later clock to the gate is not used, because it
  would delay every register behind the gate.
* Reset synchronizer to clock-gate enables. The core reset reaches lane 3's
  stage gates through four buffers across the die (294 ps), and the gates are
  clocked 135 ps before the synchronizer. The buffers and the enable logic are
  swapped to SLVT. No exception is put on these paths, since the enables are
  also the stall's (m2l Multipole-to-Local Translation Engine, section 6.1).
* Broadcast and bank addresses. None fails and none is under +25 ps. No
  change is planned, and each trial checks that none falls.
* Others. le_tready to the emitter's output data registers misses by up to
  6.7 ps through the registers' load enable, an AND4 whose buffer drives 116
  loads, and two cells before each register. Those cells are swapped to SLVT.

Clock gates, clock buffers and registers are not swapped, so the clock tree and
the launch times stay as they are. The enables' ICGx1 gates are RVT, and their
88.7 ps setup time at SS would shrink with SLVT gates, but a gate is also a
clock-tree cell whose delay reaches every register behind it.

Paths through the macros rest on their typical-only views with 10 % derates,
so their figures are estimates.

5 Implementation
================

The grade is to be implemented as an ECO on the routed 1.1 database of make
signoff, not by a new implementation on the same floorplan, for the
following reasons.

* Every failing path closes by the flavor of cells that are already placed,
  and an SLVT cell has the footprint and pins of its LVT and RVT twins. A
  swap made in place moves no cell and no wire, so sign-off's extraction of
  the start database stays valid and the slack judged before the round is
  the slack that sign-off will see.
* The grade must keep the outline, pins, pin order, keep-out, power grid and
  clock tree of 1.0 and 1.1, which the 1.1 database holds exactly.
* A new implementation would place 47,719 cells again and rebuild the clock
  tree, scan chains and routing for 30 endpoints, and reopen hold, drc and
  the drop. It stays the fallback if no swap set reaches the setup margin
  while hold at FF keeps its own.

The round follows findings F2 and F3 of the design review. Swaps are chosen on
sign-off's extraction of the start database at SS for setup and at FF for
hold (a Vt swap moves no wire), each trial set being timed again with
grade/paths.tcl, and the round's result is extracted again and timed with
eco/slack.tcl beside sign-off. Global-route figures are not used. Each swap
is made with swapMaster on a locked cell, and its nets keep their wires. Only
the nets of added hold buffers lose their wires and are routed again. The aim is setup of at least +15 ps at SS and hold at FF no
lower than release 1.1's +9.8 ps, choosing among the cells of every path
under +25 ps those whose swap keeps each path through them above that hold.
A hold buffer is added only where a needed swap leaves a short path below
it, in free sites with every start cell locked. Resizes to another footprint
and moved cells are not part of the first round (design review finding G2).
A hold buffer's nets are routed again, and the router then also moves
neighbouring nets and clock trunks, so such a second round is judged on a
fresh sign-off extraction of every path through a swapped cell, with the clk
spread and insertion compared with 1.1 and nets_rerouted bounded with the
neighbours counted (finding H4).

If the swaps and hold buffers cannot reach the margins, a second attempt also
resizes within the cell family and adds buffers, judged the same way. Its
[frozen] table takes its except entries from the cells that the frozen check
shows moved, with a goal on cells_moved. A third attempt is a new
implementation of the 1.1 netlist on the same floorplan (macro places, pins,
keep-out, grid and bump plan). Its table keeps ports, pins, pin_order, outline
and M8 and M9 only, since the drop-in needs no 1.1 placement or clock tree.
It is judged at global route on its own paths, and at FF hold on sign-off's
extraction after routing (finding H1). The RTL does not change for the grade,
because the copy rule is locked with the testbench (finding H2).

5.1 Round as Implemented
------------------------

The choice is made by grade/swap_choose.sh in alternating openroad sessions
of grade/swap_choose.tcl on sign-off's timing of the start database. A setup
session at SS in func swaps every LVT or RVT combinational cell on the worst
path of each endpoint under +25 ps and times again until none is left.
Registers, latches and clock gates keep their flavor, since they are clock
tree sinks. Hold sessions at FF in func and shift then find endpoints under
+12 ps on paths through swapped cells. One swap on such a path is taken back
at a time, the one that alone clears +12 ps with the least gain, or else the
one with the largest gain, and is excluded from later setup sessions. The
+12 ps bound lies 2.2 ps above the +9.8 ps of release 1.1, so no swap takes a
path down to that figure.

grade/eco_round.tcl makes the swaps in the flow variant grade1100 with
swapMaster on locked cells, and fails on any difference from the start other
than the listed masters, wires included. The results of the round are listed
in the following table (Run 29).

=========================================  ================================
Aim                                        Result
=========================================  ================================
Setup at SS in func of at least +15 ps     +17.3 ps (161 swaps)
Hold at FF no lower than +9.8 ps           +9.8 ps, at the 1.1 endpoint
No broadcast or address path under +25 ps  none under +120 ps
SLVT share well inside 28 %                0.7 % (317 of 47,719 cells)
Nets rerouted                              0
=========================================  ================================

The grade's worst endpoint is the operator buffer's data gate enable at
+17.3 ps. Two cells of its path were left in their flavor, because their
swap would take the fill count's hold at FF to +10.4 ps or below.

On the layout of the mended step start (m2l Interface Specification, section
2.5) the same scripts chose 132 swaps on the new 1.1 database. The results
are listed in the following table (Run 46, working build; Run 47, make
signoff).

=========================================  ==========================================
Aim                                        Result on the mended layout
=========================================  ==========================================
Setup at SS in func of at least +15 ps     +17.2 ps (132 swaps), at the same data
                                           gate enable
Hold at FF no lower than +9.8 ps           +8.6 ps, not met as written: the mended
                                           1.1 block itself is at +8.6 ps at FF, at
                                           lane 3's working bank write data, on a
                                           path through no swapped cell
No broadcast or address path under +25 ps  none under +120 ps
SLVT share well inside 28 %                0.6 % (301 of 47,699 cells)
Nets rerouted                              0
=========================================  ==========================================

The hold aim was set from release 1.1's figure so that no swap takes a path
below the start's hold; the rule of the choice (+12 ps on any path through a
swapped cell) held, and set back two swaps (u_opbuf/_1492_ and input681). The
figure of +9.8 ps itself is not reached, because the start is lower.

On the layout of release 1.2.3, with the status-capture mend and the clock
tree moved after CTS, the same scripts chose 118 swaps on its 1.1 database
(90 from LVT, 28 from RVT, one cell excluded for hold at FF). The results
are listed in the following table (Run 53, make signoff).

=========================================  ==========================================
Aim                                        Result on the layout of release 1.2.3
=========================================  ==========================================
Setup at SS in func of at least +15 ps     +12.4 ps (118 swaps), not met: the worst
                                           endpoint is the operator buffer's data
                                           gate enable, from op_tvalid
Hold at FF no lower than +9.8 ps           +6.7 ps, not met as written: the 1.1
                                           block itself is at +6.7 ps at FF, at lane
                                           2's accumulator bank write data, on a
                                           path through no swapped cell
No broadcast or address path under +25 ps  not classed on this layout
Nets rerouted                              0
=========================================  ==========================================

Sign-off's bars, no negative slack at SS and FF, are met. Why the choice
stops 2.6 ps short of the setup aim on this layout was not analysed.

The round writes into a flow variant of its own
(build/flow/results/asap7/m2l/grade1100), never into the 1.1 results, and
reads the grade's constraints from the design copy. The copy's
constraints/m2l_flow.sdc sources its own m2l_func.sdc, so the round's repair
sees the 909 ps clock.

The grade's [frozen] table keeps the following, with the 1.1 database
(build/flow/results/asap7/m2l/eco1/6_final.odb) as its start.

==============  ==============================================================
Key             Kept
==============  ==============================================================
ports, pins,    the port list, pin shapes, edges and order, die and core of
pin_order,      1.0 and 1.1
outline
placement       no start cell moved or removed, since a swap keeps its place
                and a hold buffer goes into free sites
clock_tree      the cells, places and sinks of both trees
logic           only swaps and buffers differ, and registers keep their names
layers          M8 and M9 (the power mesh)
==============  ==============================================================

The round's goals bound cells_resized, which counts the swaps, apart from
nets_rerouted and cells_added, from the figures of the trial round of Run 29
(161, 0 and 0): cells_resized at most 177, with 10 % for a choice that
follows the extracted slack, and cells_added and nets_rerouted at most 0,
since the round adds no cell and runs no router. files.synth stays the 1.1
resynthesized netlist, so that equivalence proves the round's netlist against
it, and files.odb and files.gds name the round's results through a variable
of their own, so that the start can be timed with -D (finding H3).

6 SRAM Power
============

The kit's SRAM views carry their own power: internal power on every pin, 1.345
pJ an edge on each clock pin, and 128.9 uW of cell leakage outside those
groups. The sign-off adds the specification's figure to the view's own power,
so releases 1.0 and 1.1 judged their drop with 89.9 mW of macro power (49.9 mW
from the views and 40 mW added), not with the specification's 40 mW (design
review finding F5). Their verdicts stay as recorded.

The grade's limits give each macro its whole power, 6.6, 4.4 and 3.3 mW, the
specification's figures scaled to 1.1 GHz because they are almost all clock
power. ``make m2l_1100-views`` (grade/sram_views.py) writes a copy of each kit
view under build/m2l_1100/sram_views with every internal-power group removed
and the cell leakage set to 0, and then compares the copy with the kit's file,
failing on any other difference or any power left. No kit file is committed.
signoff/m2l_1100.toml names these views in its [[macro]] entries. The drop
figures of Run 26: SRAM power in the drop analyses are listed in the
following table.

================================  ======  ======  ========  ========  ============  ============
Analysis                          Corner  clk     Macros    Power     VDD drop      VSS drop
                                          (ns)    (mW)      (mW)
================================  ======  ======  ========  ========  ============  ============
1.1 sign-off, kit views           TT      1.000   89.857    111.376   2.74 %        2.77 %
1.1, specification's power        TT      1.000   40.126    61.645    1.85 %        1.79 %
1.1, specification's power        SS      1.000   40.124    57.708    2.00 %        1.95 %
m2l_1100 on the 1.1 layout        SS      0.909   44.136    63.437    2.20 %        2.14 %
================================  ======  ======  ========  ========  ============  ============

The grade's macro power is 44.136 mW rather than 44.0 mW, because the power
of the nets that the macros drive (0.136 mW) is counted to the macros and is
no view's. The grade's starting drop at SS is 2.20 % (13.9 mV) on VDD and
2.14 % (13.5 mV) on VSS, inside the 3 % limit, and the drop of 1.1 at SS with
the specification's power alone is about 2 %, where the analysis of run 18,
with 89.9 mW of macro power, gave 3.10 % and 3.25 %.

7 make signoff
==============

make signoff rebuilds the 1.0 database, signs it off, runs the 1.1 ECO on it
and signs that off (Run 22: Release 1.1). The steps of 1.0 and 1.1 come first
and are unchanged, so a failure of the grade leaves their verdicts as they
are. The grade's steps follow, each a step of its own that fails on its own,
as listed in the following table.

=================  ===========================================================
Step               Command
=================  ===========================================================
grade_src          make m2l_1100-src, the design copy at 0.909 ns
grade_views        make m2l_1100-views, the SRAM views without power
grade_eco          make m2l_1100-eco: sign-off timing of the start, the choice
                   of swaps, the round, the final report and GDS, and
                   eco/slack.tcl before and after
grade_signoff      signoff run signoff/m2l_1100.toml --record
grade_scan         scripts/scan_flush.sh on the grade's netlist
grade_fourstate    the copy's four-state check at 0.909 ns
grade_unit         the copy's APB unit bench
grade_targets      scripts/check_targets.tcl with the copy's constraints
grade_slvt         tests/targets_slvt.sh on the grade's database
grade_floorplan    scripts/check_floorplan.tcl on the grade's database
grade_handoff      make handoff into build/handoff-1.2 with the copy's
                   constraints, one corner a session
grade_ports        scripts/compare_views.sh against the views of 1.0
=================  ===========================================================

The release itself is judged by ``--release`` on that build, as for 1.0 and
1.1. CI runs make m2l_1100-bench and make m2l_1100-views-fault on every
landing. The targets of grade/grade.mk outside make signoff are
m2l_1100-bench-1000 (the bench at 1.0 ns), m2l_1100-paths (the endpoints of a
timing run by class, with what-if swaps) and m2l_1100-images (the pictures of
the grade's layout and its swapped cells).

8 Open Items
============

The project keeps one list of open items, signoff/pending, whose rows
signoff reads for every configuration (design review finding F4). The
grade's row left it with the round of Run 29. The bench weaknesses of the
set-against-clear trials and of the presetn check were closed in release
1.2.1 (m2l Verification Record, sections 5 and 6). The following items are
open.

* Paths and power through the macros rest on their abstract typical-only
  views and are estimates. The macro class is at +28.8 ps.
* The hand-off views of the grade were checked for port agreement with those
  of 1.0 but have not been used in a chip-level run.
* The two northwest windows (0,10) and (0,11) were not reached by 48 drc
  draws of the 1.2 layout (Run 30), as by none of 1.1, so the deck has not
  checked them.
