===================
m2l Design Review
===================

1 Method
========

The block plan was read against the requirements by reviewers who had no part
in it. Each finding below is a concrete case worked through the plan, with the
fix that the specification (m2l Multipole-to-Local Translation Engine and m2l
Interface Specification) now carries and the test or run that covers it.
Findings R1 to R9 come from the first review of the plan. R10 to R12 come from
a second reading of the plan and were checked against the design as built. R13
was found by reading the status crossing as built. R14 and R15 come from a
reading of the sign-off set-up of the first full pass (flow runs 11 to 13).
R16 and R17 were found by the two mutants that the bench let survive. E1 to
E15 come from two reviews of the release 1.1 change (section 3), and E16
from its trial sign-off. F1 to F5 and G1 onward come from two reviews of the
1.1 GHz grade (section 4). S1 to S4 come from a review of the step-start
change (section 5).

2 Findings
==========

The findings are listed in the following table. "Run" names a run of the
top-level testbench (``+test=NAME``) or a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - mp_tvalid low until cycle 300 after reset; the stall froze the loader's writes, so beat 0 could never be written (deadlock). le_tready low blocked the emitter alike.
     - high
     - The stall freezes only the sequencer, spine, lanes and their macro accesses. Fill, loader, emitter and stall control never stall.
     - run stalls (multipole withheld across the first pass 1 read, and le_tready low across the next sweep's first pass 3)
   * - R2
     - Row (7,0) waits for lane 3 index 35 while entry 251's result sits in S9. Pass results always won the port, so the loader could never write index 35.
     - high
     - A pass result takes the write port only in a cycle in which it is written. During a stall the loader has the port.
     - run stalls (last multipole beat withheld at several alignments)
   * - R3
     - A stall right after a bank read: the kit views drive X after a read-less edge, so S4 captured X on release. The kit models are also single-port and OR writes.
     - high
     - Each macro read is paired with a capture (specification, section 6.2). The macro models are own, two-port, plain overwrite, X after a read-less edge.
     - runs random and stalls in RTL with the own macro models; gate-level simulation of the same runs (sign-off gatesim)
   * - R4
     - A condition seen in cycle c freezes the edge ending c + 2. With one entry of look-ahead, pass 3 row (0,0) of a new sweep overwrote an unread coefficient.
     - high
     - Conditions are evaluated at S0 and the entry is held at S2, ahead of the S3 read and the S10 write that it guards.
     - run emitwait
   * - R5
     - rst_n for 20 cycles while the emitter holds le_tvalid behind a closed gate: the gated flops see no edge and a stale beat leaves after reset.
     - high
     - Every clock-gate wrapper enables its clock while its domain's synchronized reset is asserted. The minimum reset length counts one edge through the gates.
     - runs reset_core, reset_apb, reset_min
   * - R6
     - scan_en timed in func drives SE of pclk flops and clock-gate test enables, so the crossing check sees a clk input entering pclk registers.
     - high
     - scan_en is held at 0 by case analysis in func and at 1 in shift, and the inserted-logic entry holds it at 0.
     - sign-off crossings in func on the routed block; sign-off does not search shift, which only shifts the chains, and the scan flush simulation covers it
   * - R7
     - The hub rule gave 0.47 W, not the stated 0.57 W, leaving 5,246 um2 west of the hub against 9,084 east.
     - medium
     - The hub is at the centroid of the core left after the keep-out and the operator SRAMs with their channels (about 0.56 W, 0.46 H).
     - the floorplan script places the hub by that rule and the hub register at it; the floorplan check reads the placed hub register's centre
   * - R8
     - Drop fed along every M9 strap reads under 1 % and leaves the mesh unsized; from 50 um feed points it scales to 3.6 %.
     - medium
     - Sign-off is given power.sources on the M9 straps at a 50 um pitch for each rail, and the M8 and M9 mesh is sized for 3 % from them.
     - sign-off power and ir on the routed block with those sources
   * - R9
     - Rows left for cells start 58 % full and grow to 66 to 76 % after scan, tree and repair.
     - medium
     - Only the first 2 um of each 8 um pin channel is a hard blockage, and the rest is soft.
     - placed utilization from the floorplan and target checks, and the detailed placer's displacement in the run records
   * - R10
     - le_tready low, a new sweep's pass 3 row (0,0) is a row end at S0 in cycle c, but S0 then holds row (1,0)'s first entries, which are not row ends. Checked only at S0, the stall lasted one edge and the entry overwrote an unread coefficient.
     - high
     - The conditions are evaluated for the entries in S0, S1 and S2 in every cycle, so the stall lasts until the held entry's condition is met.
     - run emitwait
   * - R11
     - A stall begins as the data of the next read arrives: loading the data register "stalled or not" replaced A with B, so entry f multiplied B.
     - high
     - The stage register after each macro freezes with its stage, and a holding register catches the arriving word for the next unfrozen edge.
     - run stalls and random (stalls at every alignment). Since the step start waits for a whole vector (section 5), no stall reaches the local-accumulator hold, which is proved never set (S1)
   * - R12
     - The next sweep's user sends multipoles only after le_tlast. The new sweep's first entry stalled on its source while the last pass 3 entry of the previous sweep sat short of its S10 write, so the emitter never started (deadlock).
     - high
     - A sweep's first entry is issued only after the previous sweep's last accumulator write.
     - run emitwait (multipoles for the next sweep sent only after le_tlast)
   * - R13
     - rst_n arrives while pclk captures a status snapshot, two or three pclk cycles after the acknowledge toggled. The reset cleared the snapshot under that capture, so STATUS could read a mix of old and cleared bits.
     - medium
     - The snapshot registers have no reset and change only when the core answers a request. The first answer after rst_n comes at least 32 clk cycles after the reset began, well after any capture that began before it.
     - run reset_min (resets at each offset of a status transfer); sign-off crossings (qualified scheme)
   * - R14
     - The drop check fed VDD at 12 points in four columns and VSS at 9 points in three, so each VSS point carried a third more current. Flow run 13 failed the drop limit on VSS (3.13 %), and the split of the worst node's drop showed 17.5 of its 21.9 mV already on the M8 and M9 mesh, spread from the feed points.
     - medium
     - The specification carries a bump plan with 9 bumps a rail on a 50 um grid for each rail, the rails' columns 25 um apart, which the drop check uses as its sources and the integration notes hand on.
     - sign-off ir (both rails), scripts/ir_split.tcl and scripts/ir_layers.py for the split by layer
   * - R15
     - scan_en was held by case analysis in both sign-off modes, so the net from the scan_en port to about 4,300 scan-enable and clock-gate test-enable pins was timed in neither. A buffer tree that missed the 10 ns shift period, or a hold miss on it, would not have been reported.
     - medium
     - scan_en is left free in the shift mode, held to its 4.0 ns input budget, so that its setup and hold are timed at 10 ns beside the scan and functional paths.
     - sign-off timing, shift mode (scan_en paths)
   * - R16
     - A stall that ended one cycle late, holding every step one cycle longer, met the specification and passed every run, because the cycle in which a stall ends was not stated.
     - low
     - The m2l Interface Specification (section 2.5) states the step timing to the cycle: the edges that a stall freezes and when each step starts.
     - run stallend (each step period checked against the frozen edges)
   * - R17
     - STATUS and STEP_COUNT could change at any pclk edge after a snapshot arrived, so a capture one edge off passed every run.
     - low
     - The m2l Interface Specification (section 3) states that a snapshot is delivered at every third pclk edge and that STATUS, STEP_COUNT, EVENT and irq change only at a delivery edge.
     - run snapshot (reads between delivery edges agree)


3 Release 1.1 Change
====================

The step-count match of release 1.1 (m2l Interface Specification, section
3.1) and its ECO plan (m2l Release 1.1 ECO Plan) were read by two reviewers who
had no part in them. The first read the requirements, the work order, the
interface specification (sections 3 to 5) and the register RTL, and gave E1 to
E5. The second read only the requirements, the interface specification and the
ECO plan, and gave E6 to E15. The specification and the plan were fixed
before the patch was written. E16 was found by the sign-off of the trial ECO
round (run 21). The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - prdata[31:0] and pslverr have no register. With only register cones copied, a read of 0x018 still returns pslverr 1 and data 0, and equiv fails on 33 outputs.
     - high
     - The cones of every register and output port whose function changed are copied, found endpoint by endpoint.
     - sign-off equiv and rtl of m2l_eco1 against the resynthesized RTL; run apb with its step-match checks on the ECO netlist (sign-off gatesim)
   * - E2
     - A forced repair on the run 13 database that cleared 8 nets began the router's first pass with 440,934 violations, and a full reroute of run 16 had not finished.
     - high
     - The cause was found (run 19): an extraction in the same session rewrote every net's wires and dropped the router's patches. The round extracts in sessions of its own, clears only nets whose pins changed or moved and those that DRT-1231 names, and routes incrementally.
     - run 19; the forced repair of run 20 and the ECO of run 21, each starting from a small count and ending at 0 violations
   * - E3
     - nets_rerouted and cells_added count neighbours that the router moves and hold buffers on the 32 new pwdata paths, so bounds from synthesis alone fail a correct ECO.
     - medium
     - The goals are set from the figures of a trial round, with the margin stated in the ECO record.
     - sign-off goals and frozen of m2l_eco1
   * - E4
     - Reworking flow/eco.tcl would rebuild 1.0 through a changed script.
     - medium
     - flow/eco.tcl stays as released, and the incremental round is eco/round.tcl.
     - the 1.0 final netlist of the 1.1 make signoff, byte-identical to run 16's
   * - E5
     - presetn released before rst_n, target 0, held count X: the first delivery carries 0 and sets STEP_MATCH in most power-ups and X in four-state simulation.
     - high
     - STEP_MATCH needs a held count that a delivery loaded after presetn ended (count_loaded).
     - four-state check of 1.1 with each reset released first and every IRQ_ENABLE bit set; step-match checks of run apb (first delivery after presetn)
   * - E6
     - Random patterns reach a read of 0x018 in about 6 % of 4,096-pattern rounds, so prdata[31:6] and pslverr would be judged unchanged and keep their 1.0 cones.
     - high
     - Every endpoint that the patterns find equal and whose cone differs in structure is proved equal by SAT, and an undecided proof counts as changed. The plan's list of changed endpoints must come out changed.
     - eco/endpoints.py with its expected list; sign-off equiv of m2l_eco1
   * - E7
     - If synthesis gated the new flops, copying D cones would drop their write enable, or hang them behind another gate.
     - high
     - The frozen synthesis infers no clock gates, so the new flops have data enables on free-running pclk leaves. The edit stops if a new flop's clock traces through a clock gate.
     - sign-off equiv of m2l_eco1; run apb on the ECO netlist (sign-off gatesim)
   * - E8
     - Setup reads 20 to 45 ps worse on global-route parasitics, so a repair of the whole block would rework 1.0 cells far from the APB unit and break frozen placement.
     - high
     - Every 1.0 cell and net is held with dont_touch through the repair.
     - sign-off frozen (placement) of m2l_eco1; cells resized and moved in the ECO record
   * - E9
     - pwdata[31:5] are unread in 1.0 and have no input buffer.
     - medium
     - Each gets an input buffer beside its pin, and m2l_eco1 drops the unread-input allowance.
     - sign-off structure and timing of m2l_eco1
   * - E10
     - 32 new flops on one pclk leaf would double its load and its insertion delay.
     - medium
     - At most 5 new flops join each of the 8 pclk leaves.
     - sign-off clocks, slew and hold of m2l_eco1; leaf list in the ECO record
   * - E11
     - A core reset just after the count reached the target replaces it by 0 before it is delivered, so the target is never matched, against "no value is skipped".
     - medium
     - The specification states that a core reset can drop an undelivered count.
     - m2l Interface Specification, section 3.1; step-match checks of run apb (core reset cases)
   * - E12
     - "The count already past the target" did not say which count; with the held count 9 and the core at 10, a target of 10 is matched at the next delivery.
     - low
     - The specification names the held count, as last delivered.
     - step-match checks of run apb (target above the held count, written one edge before the delivery that brings it)
   * - E13
     - The presetn row let events up to 20 ns before the release be reported, while STEP_MATCH is never set at the first delivery after it.
     - low
     - STEP_MATCH is excluded from that clause, and STEP_TARGET's reset value moved out of the snapshot paragraph.
     - step-match checks of run apb (first delivery after presetn)
   * - E14
     - The plan's timing table left out paddr, psel, penable and pwrite to prdata and pslverr (0.97 ns port to port), the crossing into irq_register and pwdata[5].
     - low
     - The table lists them with their budgets.
     - sign-off slack of m2l_eco1, func mode
   * - E15
     - New cells, repair buffers and filler cells keep their supply pins unconnected without global_connect.
     - low
     - The round runs global_connect after the edit, after the repair and after the filler cells.
     - sign-off grid and lvs of m2l_eco1
   * - E16
     - The bench changed the APB bus at the pclk edge that ends an access. On the resynthesized netlist, Verilator's gate model took the new bus values into IRQ_ENABLE bit 3 at that edge, so gatesim of files.synth failed runs apb and reset_core while the RTL passed.
     - medium
     - The patched bench changes the bus 100 ps after that edge. The released 1.0 bench keeps the same race and passes on its own netlists.
     - sign-off gatesim of m2l_eco1 (24 of 24, run 21)

4 Speed Grade m2l_1100
======================

The preparation of the 1.1 GHz grade (m2l 1.1 GHz Speed Grade Plan) was read
twice. F1 to F5 come from a review of the grade's draft work order, its
locked limits and the records, constraints and scripts that it names. G1 onward come
from a reviewer who had no part in the plan and read only the requirements,
the plan and the records and files that it names. H1 to H5 come from a review
of the draft order that implements and releases the grade, read against the
requirements, the plan, runs 26 and 27, the locked files and the sign-off
configurations and scripts that it names. The order was fixed for them before
it was started. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - test=apb predicted the pclk edge of the next STEP_COUNT delivery as int(960 x clk period / 5.0) edges later: 192 at 1.0 ns, a whole number of delivery periods, but 175 at 0.909 ns, on which no delivery lands, so the step-match checks fail a correct design.
     - high
     - The grade is a design copy of its own with clk at 0.909 ns. The grade's bench patch computes every time or count from the two periods (delivery edges from the observed snapshot lag, clk halves in whole ps, reset lengths and sweeps), with no check removed or loosened.
     - make m2l_1100-bench at 0.909 ns (12 of 12, coverage, mutants 30/30 and 20/20) and make m2l_1100-bench-1000, run 25; make signoff of run 27 (1.0 and 1.1 unchanged)
   * - F2
     - The forced repair of run 20 read hold at FF as +19.7 ps at global route against +7.8 ps extracted, so a swap set judged at global route with +5 ps would sign off about 7 ps short.
     - high
     - The grade's swaps are judged on sign-off's extraction of the start database at SS and FF (a Vt swap moves no wire), each trial again with grade/paths.tcl, and the result extracted again with eco/slack.tcl. Global-route figures serve only a re-implementation.
     - run 27 (what-if swaps on sign-off's parasitics at SS and FF); the records of the grade's ECO rounds
   * - F3
     - eco/round.tcl locks only cells whose master is unchanged and reroutes every net on a changed cell, so a thousand swaps would strip about 3,000 nets and change the paths they were chosen on.
     - medium
     - A swap within one footprint is made in place on a locked cell, and its nets keep their wires. Only nets of added, moved or re-footprinted cells are routed again. cells_resized is bounded apart from nets_rerouted.
     - the grade's [frozen] table and goals (m2l 1.1 GHz Speed Grade Plan, section 5); the record of the grade's ECO round
   * - F4
     - A tb/pending beside signoff/pending stops every sign-off run and the lock check, the 1.0 and 1.1 sign-offs included.
     - medium
     - The project keeps one list, signoff/pending, which now holds the grade's row m2l_1100:slack:setup/func/SS.
     - signoff lock and make signoff of run 27; the m2l_1100 bench runs of CI
   * - F5
     - The kit's SRAM views carry 128.9 uW of cell leakage each outside their internal-power groups, and 48.4 of their 49.9 mW are clock power, so a view stripped of its groups alone leaves 1.3 mW, and 6, 4 and 3 mW are figures at 1.0 GHz.
     - medium
     - grade/sram_views.py removes the internal-power groups and zeroes the leakage, and fails on any other difference from the kit's file. The grade's limits give 6.6, 4.4 and 3.3 mW. The documents now say that 1.0 and 1.1 judged their drop with 89.9 mW of macro power.
     - make m2l_1100-views-fault (16 of 16); sign-off power of m2l_1100 (44.136 mW of macro power, 0.136 mW of it on the macros' output nets), run 26
   * - G1
     - The plan listed signoff/m2l_1100.toml, grade/grade.mk and grade/design_copy.py as testbench files to be locked, while its own implementation steps add the database, [frozen] table, goals and make targets to the first two, so the first ECO step would break the lock or count as a change of the testbench.
     - medium
     - The testbench is the bench files, the two bench patches, the vectors, the SRAM models, the four-state check, the bench section of design.json and the copy rule. The configuration and grade.mk are not part of it.
     - m2l 1.1 GHz Speed Grade Plan, section 3; signoff lock and make m2l_1100-bench once the grade's testbench is locked and its ECO configuration exists
   * - G2
     - The method allowed sizes and moved cells while the [frozen] table kept placement and, with no hold buffer, M1 to M7, so a round with one upsized cell would fail frozen and need a looser table afterwards.
     - medium
     - The method allows only in-place swaps within one footprint and hold buffers in free sites with every start cell locked, the table keeps M8 and M9, and a shortfall leads to the new implementation, not to resizes.
     - m2l 1.1 GHz Speed Grade Plan, section 5; sign-off frozen and goals of m2l_1100 on the grade's ECO
   * - G3
     - The interface specification said that a snapshot comes every 15 clk cycles and that clk runs at 1.0 GHz, and the engine specification bounded every crossing at 1.0 ns, all wrong at 909 ps (16.5 clk cycles, 0.909 ns), and the plan cited port budgets from a document that does not hold them.
     - low
     - The m2l Interface Specification gives the delivery in ns and has a section for the grade (section 7), the engine specification names the grade's 0.909 ns bound, and the plan cites the port budgets from the m2l Integration Notes, section 8.
     - test=apb of the grade at 0.909 ns, whose delivery model fails on a delivery that no snapshot lag gives (run 25)
   * - G4
     - Run 27 and the plan said that one cell on the failing paths has no SLVT twin and that every failing path ends in LVT or RVT cells, while the cell in question is SLVT already (class mix 7/6/1 on the reset paths).
     - low
     - Both now say that every LVT and RVT cell has a twin and that one reset-path cell is SLVT already.
     - Run 27, sections 3 and 4
   * - H1
     - The fallback attempts could not pass the swap ECO's [frozen] table. A new implementation places every cell and builds a new clock tree, so placement and clock_tree fail on every cell, and a cell given another footprint in place matches no placement change, so an except entry naming it names nothing.
     - high
     - The second attempt (sizes and buffers) takes its except entries from the cells that the frozen check shows moved and bounds cells_moved. The third (a new implementation on the same floorplan) keeps ports, pins, pin_order, outline and M8 and M9 only, is judged at global route on its own paths and at FF hold on sign-off's extraction after routing.
     - m2l 1.1 GHz Speed Grade Plan, section 5. The first attempt met the aims, so only its table was run: sign-off frozen of m2l_1100, 9 of 9 kept with no exception (runs 29 and 31). The tables of attempts 2 and 3 were not run.
   * - H2
     - grade/design_copy.py, locked with the testbench, applies exactly the two patches of 1.1 and the grade's two, so an RTL patch of the grade could only come in by changing a locked file, by hiding RTL in the constraint patch, or by changing eco/rtl.patch and with it release 1.1.
     - medium
     - The RTL does not change for the grade. A path that no layout closes is listed with the report that shows it, for a later order with a new lock.
     - signoff lock (LOCK PASS, 41 files); make signoff of run 31 rebuilt 1.1 byte-identical to run 22
   * - H3
     - With synth, odb and gds of m2l_1100 taken from one results folder moved to the round's, synth names a netlist that the round never writes, or the round's own netlist, which equivalence would prove against itself, and the start database can no longer be timed.
     - medium
     - files.synth stays the 1.1 resynthesized netlist. files.odb and files.gds name the round's results through the variable round, and make m2l_1100-timing times the start with -D round pointing at the 1.1 results.
     - sign-off equiv and rtl of m2l_1100 on the round's netlist against the 1.1 netlist, pass (runs 29 and 31); the start's timing in make m2l_1100-eco
   * - H4
     - One hold buffer makes the round run detailed routing, which also moves neighbouring nets and clock trunks. The wires that the swaps were chosen on then change, and clock_tree, which compares cells, places and sinks, does not see a changed latency, while 1.1 sits at +9.8 ps of hold at FF.
     - medium
     - The first round only swaps and runs no router. Hold buffers come only in a second round, judged on a fresh sign-off extraction of every path through a swapped cell, with the clk spread and insertion compared with 1.1 and nets_rerouted bounded with the neighbours counted.
     - grade/eco_round.tcl compares every net's pins and wire with the start and fails on a difference; goal nets_rerouted at most 0, measured 0; clk spread 49.9 ps and insertion 295.9 ps equal to 1.1 (runs 29 and 31). No second round was needed.
   * - H5
     - eco/slack.tcl reads the unchanged 1.1 database at +8.4 ps of hold at FF (one extraction for both corners) where sign-off reads +9.8 ps, and takes the 1.0 ns constraints unless told otherwise, so a +9.8 ps aim judged there fails before any change, and its figures before the round show 1.1 passing at 909 ps.
     - low
     - The aims are judged in sign-off's figures, measured by grade/paths.tcl and grade/swap_choose.tcl on sign-off's extraction. eco/slack.tcl runs with the design copy's constraints through grade/config.mk, and its figures are compared only with each other.
     - Run 29, section 2 (eco/slack.tcl -47.7 to +19.8 ps setup and +8.4 ps hold both before and after, beside sign-off's -47.7 to +17.3 ps and +9.8 ps)

5 Step Start
============

The step start of the sequencer waits for the next step's whole source vector
before it lets that step follow the previous one without a gap, so that a
source stall never holds an older step (m2l Multipole-to-Local Translation
Engine, section 5). A reviewer who had no part in the change read it against
the requirements, the RTL and the documents, and worked the inputs that a
later step can wait for through it cycle by cycle. No case broke the start
rule. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The local-accumulator hold of each lane acts only when a frozen edge follows a pass 3 accumulator read of a later step of a sweep. No stall can now come there, so the hold is never set, the phase of test=stalls that caught mutant 17 no longer reaches its case, and that mutant survives.
     - medium
     - The hold is removed from the lanes, which use the bank's read port in the cycle after a pass 3 read. That no later step's pass 3 entry is in S4 to S10 under the stall, and that no stall meets the cycle after a pass 3 accumulator read, is proved.
     - tests/formal/seq_stall/run.sh, third and fourth properties and the counter-run on the step start of release 1.2.1, which fails on both (run 49); sign-off mutants of 1.0, 30 of 30 and 20 of 20 caught (runs 49 and 53)
   * - S2
     - The locked 1.1 bench expects a step whose beat 11 is withheld to start 960 cycles after its predecessor, so test=stalls of 1.1 and the grade fails on the changed start.
     - medium
     - tb/step_start.patch, applied after the locked bench patches, expects 970 cycles plus the predecessor's frozen edges before such a step. The locked patches are unchanged.
     - sign-off bench of m2l_eco1 and m2l_1100 with the patch, 16 of 16; the patched check fails on the RTL of release 1.2.1 (run 40)
   * - S3
     - The hang was shown only with a scratch bench outside the repository.
     - medium
     - test=order (tests/step_order), in which the host sends each vector only after STEP_COUNT, and where the bench has STEP_TARGET also STEP_MATCH, shows the previous step complete.
     - tests/step_order/run.sh on 1.0, 1.1 and the grade, pass; on the RTL of release 1.2.1 it fails at step 0 (run 40)
   * - S4
     - The proof harness left vector_written, step_done and pipeline_empty unconnected, so the proof took them as free inputs and said nothing of the new rule.
     - low
     - The harness takes step_done and pipeline_empty from the spine and vector_written from the loader, and proves that no source stall is raised while two steps are in flight.
     - tests/formal/seq_stall/run.sh, second property and its counter-run (run 38)

6 Status Capture
================

The register side of the status handshake captures a snapshot only when the
snapshot's phase matches its request, so that a core reset across a delivery
never delivers a snapshot twice (m2l Multipole-to-Local Translation Engine,
section 7). A review of the change, made apart from it, worked the handshake
cycle by cycle on 1.0 and 1.1 and ran a scratch bench of the synchronizers,
m2l_status_sync and m2l_apb with random clk phase, pclk off by up to 0.3 %,
six power-up orders, random or unknown start states and both resets alone,
together and offset by up to 60 ns: 1,008 runs, about 30,000 pulses of each
reset and 805,000 events. No snapshot was taken twice, no event was lost
that the m2l Interface Specification keeps, and no handshake stopped in
two-state logic. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - presetn low from power-up to 60 ns and rst_n high at power-up, then low from 56 to 88 ns. In presetn the request is loaded from an acknowledge not yet reset, so it is X, and after presetn it is loaded only on an answer, which X never gives. STATUS, STEP_COUNT, EVENT and irq read X until both resets are applied again. In two-state logic a snapshot of the core from before its reset can set EVENT bits after presetn.
     - medium
     - The m2l Interface Specification (section 5) requires rst_n to be asserted at power-up no later than 32 clk cycles before presetn first rises. The order needs 8 ns at 1.0 GHz, from the acknowledge's clear and its synchronizer. The RTL is unchanged; its synthesized netlist already loads the request at every pclk edge, and still fails in the late order on EVENT and irq.
     - tests/fourstate/powerup.sh, six orders at six pclk phases on the RTL and final netlist of 1.0, 1.1 and the grade, pass; its counter-run with rst_n falling 20 ns after presetn rises fails at every phase; the lead sweep passes at all phases from 8 ns (run 55)
   * - T2
     - The core-reset bench ran clk and pclk from coincident edges at 1.0 ns only, with rst_n alone.
     - medium
     - The bench runs at the level's clk period with pclk's first edge 0, 0.3, 0.55 and 0.8 ns after clk's. presetn across a delivery stays with the sign-off bench's reset runs.
     - tests/event_reset/run.sh on 1.0, 1.1 and at 0.909 ns, pass (run 49; on all three levels in make signoff, run 53)
   * - T3
     - The APB unit bench of the locked 1.1 bench patch leaves snapshot_phase unconnected, so it captures at every second answer.
     - low
     - None, the patch is locked. Listed in the Verification Record, section 8.
     - 180 captures in 359 answers, 71 deliveries checked (run 49)
