==========================
m2l Release 1.1 ECO Plan
==========================

1 Change
========

Release 1.1 adds a step-count match interrupt to the signed-off block of
release 1.0: the register STEP_TARGET at 0x018 and EVENT bit 5, STEP_MATCH,
with IRQ_ENABLE bit 5 (m2l Interface Specification, sections 3 and 3.1). The
change is made as an ECO on the routed database of release 1.0. The RTL,
testbench, constraints and flow of 1.0 stay as released, so that make signoff
still rebuilds the 1.0 database exactly, and the ECO is a patch and a script
on that database with a sign-off configuration of its own.

2 Logic
=======

The RTL patch changes the APB unit (m2l_apb) only. Its ports, and every other
module, stay as they are. The core's event vector keeps its 5 bits, and
STEP_MATCH is formed in the APB unit from the snapshot that the status
handshake already delivers. The new registers are listed in the following
table.

==========================  ====  ============  ===================================
Register                    Bits  Reset         Function
==========================  ====  ============  ===================================
u_apb.step_target           32    presetn, 0    STEP_TARGET
u_apb.count_loaded          1     presetn, 0    the held STEP_COUNT was loaded by a
                                                delivery outside presetn
u_apb.event_flags[5]        1     presetn, 0    EVENT.STEP_MATCH
u_apb.irq_enable[5]         1     presetn, 0    IRQ_ENABLE bit 5
==========================  ====  ============  ===================================

The match term is capture and count_loaded and (delivered count =
STEP_TARGET) and (held count /= STEP_TARGET). A capture while presetn is
asserted sets nothing, because the reset of the EVENT register wins. Because the delivered count
equals the target, the last comparison is the same as the delivered count
differing from the held one, and both comparators read registers only. The
endpoints whose function is expected to change are listed below. The
comparison of section 3 decides, and this list only checks it.

======================================  =============================================
Endpoint                                Change
======================================  =============================================
prdata[31:0] (no register)              0x018 read, EVENT and IRQ_ENABLE bit 5
pslverr (no register)                   0x018 is listed
u_apb.irq_register                      bit 5 in the enable product
the 35 new registers                    no counterpart in 1.0
======================================  =============================================

EVENT bits 4:0, IRQ_ENABLE bits 4:0, the status registers and the request
toggle keep their next-state functions, because the decode of their own
addresses is unchanged.

3 Netlist Edit
==============

The patched RTL is synthesized with the frozen synthesis settings of 1.0 (the
same flow configuration and script, with the patched sources). The 1.0 and
patched netlists are then compared endpoint by endpoint. Both are flattened,
every start point (register output, input port, macro output) takes the same
random values in both when its name is the same, and each endpoint (register
input, output port, macro input) is simulated for 4,096 patterns. An endpoint
whose response differs, or which has no counterpart, is changed. Random
patterns rarely reach a single decoded address (a read of 0x018 needs 16
bits to agree), so every endpoint that the patterns find equal is then proved
equal by Yosys's SAT solver on a miter of its two cones, with start points of
the same name tied together. An endpoint whose proof fails or does not finish
is changed. Taking an unchanged endpoint as changed only copies an equivalent
cone, so the method errs on the safe side, and the endpoint list of section 2
must come out as changed or the edit stops.

For every changed endpoint, its fan-in cone in the patched netlist, back to
its start points, is copied into the 1.0 database. The new registers have data
enables (a multiplexer ahead of D), because the frozen synthesis infers no
clock gates: the block's clock gates are explicit cells of the RTL, and none
is in the APB unit. The edit stops if a new register's clock traces through a
clock gate. Registers keep the names of
the synthesized netlist, and every copied gate and net gets a new name with
the prefix eco1. A start point connects to the net of the register output in
the database, or to the output of the port's input buffer chain (the input buffer and any
hold buffer that the 1.0 flow put behind the pin). pwdata[31:5] are unread in
1.0 and have no input buffer, so each gets a BUFx2 input buffer beside its pin,
as the flow's port buffering gives every other input, and m2l_eco1 drops the
unread-input allowance of pwdata. A changed register
has its D pin moved to the new cone, and a changed output port is driven from
the new cone through its existing output buffer. Gates of the old cones that
are left without loads are then removed, repeatedly, until none is left.

4 Scan and Clock
================

Every new register is an SDFHx1 scan flop, as in 1.0, with its scan enable on
the same net as the APB unit's other flops. The new flops are appended to the
pclk chain ahead of scan_out[16], in the order of their location, so that
chain grows from 58 to 93 stages and still ends on no synchronizer. Each new
flop is clocked from a leaf net of the pclk tree. That tree ends in 8 leaf
buffers (BUFx12) with 4 to 10 flops each, all free-running, so each new flop
joins the nearest leaf that has taken fewer than 5 of the new flops, which
keeps every leaf at 15 flops or fewer. No clock buffer is added or moved.
Sign-off judges the clock slew, the skew at the port registers and hold on the
changed leaves.

5 Placement
===========

Filler cells are removed. Each new cell is first put at the centre of the
cells it connects to, which lies beside the APB unit at the south edge, and
is then legalized with every 1.0 cell locked, so that only new and resized
cells move. The power grid, the macros, the pins and the outline are not
touched. Filler cells are placed again after routing.

6 Timing
========

The new paths are listed in the following table. Timing is repaired with the
flow's margins (setup 0 ps, hold 20 ps) on the parasitics of the global route
before detailed routing, and judged again on extracted parasitics afterwards.

==============================================  ====================================
Path                                            Budget
==============================================  ====================================
pwdata to u_apb.step_target, event_flags[5]     2.0 ns input delay in 5 ns, 0 ns
and irq_enable[5]                               minimum input delay: hold buffers
u_apb.step_target and status to prdata          2.0 ns output delay in 5 ns
paddr, psel, penable and pwrite to prdata and   port to port: 5.0 - 2.0 - 2.0 ns,
pslverr (deeper read multiplexer)               less 30 ps uncertainty, 0.97 ns
u_status_sync.snapshot_step_count to            1.0 ns maximum delay of the status
u_apb.event_flags[5] and u_apb.irq_register     crossing (qualified crossing); the
                                                1.0 constraint names every pclk
                                                endpoint, so it covers both
==============================================  ====================================

Every cell and net of the 1.0 database is held with dont_touch through the
repair, so that only new cells and nets are sized or buffered. Setup reads 20
to 45 ps worse on global-route parasitics than after extraction, and without
the hold a repair would rework 1.0 paths far from the APB unit. A 1.0 cell that
still has to change is named under frozen.except with its reason.

7 Routing
=========

The round is incremental. global_route -start_incremental is run before the
edit and -end_incremental after it, so that only new nets and nets whose pins
changed or moved get new guides. The wires of those nets are destroyed, and
the router keeps the wires of every other net through its first three passes. global_connect joins the
supply pins of new cells after the edit, after the repair and after the
filler cells are placed again.
The edit ends by writing its database before the detailed route
(5_eco_edit.odb), and each route attempt starts from it in a session of its
own (eco/route.sh, eco/route.tcl). Where the router stops with DRT-1231 (a
pin without an access point), the pin is listed, and the next attempt
destroys the wires of the listed pins' nets too; each such net is listed in
the ECO record. A fourth stop, a stop that names no new pin, or any other
error fails the round, and so does a route that ends with any violation in
the router's report. M8 and M9 carry only the power grid and are not routed.

On the layout of release 1.2.2 the first two attempts stopped on DRT-1231
at the same two pins in every run (runs 44, 45 and 47): D of
u_opbuf/word_register[12] in the first pass and A of lane 3's u_cmac/_6236_
in the third, both on nets that the edit does not touch. A probe of the
edited database (Run 47, section 5) found that both pins keep their access
points through pin access, and that each is crossed a few nanometres west of
its access points by the edge of a router worker in the pass that stopped
(workers of 7 global-route cells at offsets 0, -2 and -5 in the first three
passes). The router raises DRT-1231 when a worker holds a pin of one of its
nets but none of the pin's access points lies in the worker's box. Thousands
of other pins are cut by such edges without a stop, so what else a stop
needs is not known, and no check before routing names the pins. On the
layout of release 1.2.3 the first attempt stops once, at SE of lane 3's
u_cmac/s6_imag[16] in the third pass, and the second routes clean in five
passes (Run 53); make eco1 takes about 2 h 10 min.

8 Sign-off
==========

The ECO is signed off with its own configuration, m2l_eco1, which includes the
locked limits of the block and no other limits file. Its design is the patched
copy of the RTL and testbench, and files.synth is the resynthesized netlist, so
that equiv and rtl prove the ECO netlist against the new RTL. Its [frozen]
table starts from the 1.0 database and keeps ports, pins, pin_order, outline,
placement and clock_tree, and the layers M8 and M9. Its exceptions name exactly
the removed cells and the added flops. Its goals bound cells_added and
nets_rerouted from the figures of a trial ECO round, with the margin stated in
the ECO record.
