# m2l: multipole-to-local translation engine

m2l translates order-7 multipole expansions into local expansions by the
rotation method for an electrostatics accelerator, which carries 16 copies. It
is one flat ASAP7 block with a 1.0 GHz core clock (`clk`), a 200 MHz register
clock (`pclk`), four lanes that share one broadcast operator stream, two
256x128 operator SRAMs and, per lane, a 128x64 working bank and a 64x64
local-accumulator bank. The RTL is SystemVerilog and the flow is
OpenROAD-flow-scripts with the project's own hook scripts.

![Routed m2l block](doc/images/m2l_routed.png)

The picture is the routed 1.0 block of flow run 16 (release 1.0): operator
SRAMs at the west edge, the four lanes' bank pairs around the hub, and the
keep-out in the northeast corner.

## Status

**Release 1.2.4 is main, signed off at all three levels.** Its design, flow
and sign-off configurations are those of release 1.2.3. One `make signoff`
in a clean clone of d8f3070, with build/ linked to an empty folder and PATH
and an empty HOME as the whole environment (flow run 53), built the 1.0
block, the 1.1 ECO and the 1.1 GHz grade m2l_1100 and passed every step,
with SIGNOFF PASS on m2l, m2l_eco1 and m2l_1100, and `signoff run
signoff/m2l_1100.toml --release` on that build passed for release 1.2.3
(run 54, commit 321916b) and for release 1.2.4 (run 56, commit 9404c6a).

Release 1.2.4 states the power-up order of the resets (m2l Interface
Specification, section 5): `rst_n` must be asserted no later than 32 clk
cycles before `presetn` first rises. In a later order the status handshake
starts from an acknowledge that no core reset has defined, so STATUS,
STEP_COUNT, EVENT and `irq` are unknown in four-state simulation of the RTL,
and EVENT in that of the netlist, until both resets are applied again
(design review, T1). tests/fourstate/powerup.sh checks six orders at six
pclk phases and fails, as it must, with `rst_n` falling 20 ns after
`presetn` rises. It passed on the RTL and on run 53's final netlists of all
three levels (run 55), and runs in CI on the RTL of each level and in make
signoff on each final netlist.

Release 1.2.3 mends two faults that release 1.2.2 keeps: the register side of
the status handshake captures a snapshot only when the snapshot's phase
matches its request, so that no reset of either domain makes it take a
snapshot that it has already delivered (m2l Interface Specification,
sections 3 and 5), and the lanes' local-accumulator hold, which no stall
reached, is removed. Its layout is new: the outline is fixed at RTL freeze
(core 163.728 x 116.370 um, a flow setting), and after the clock tree the
flow moves the level buffers that feed the macro clock buffers to the median
of their loads and the far registers of a slow clock leaf onto a buffer of
their own (flow/cts_post.tcl).

![Routed 1.0 block of main](doc/images/m2l_main_routed.png)

The picture is the routed 1.0 block of releases 1.2.3 and 1.2.4 (run 53): operator
SRAMs at the west edge, the four lanes' bank pairs around the hub, and the
keep-out in the northeast corner.

Releases 1.0 to 1.2.3 do not state the power-up order. Their RTL passes the
power-up check and fails its counter-run as main's does (run 55, on the 1.0
RTL of releases 1.0, 1.2.1, 1.2.2 and 1.2.3), so they are safe to use only
in the order that release 1.2.4 states.

Releases 1.0 to 1.2.2 keep two faults that release 1.2.3 mends: a core reset
whose rst_n falls within a few ns of a status delivery can set an EVENT bit
that the host has just cleared a second time (92 of the 905 trials of the
core-reset bench on the RTL of release 1.2.2, run 49), and each lane carries
a local-accumulator hold that nothing sets. Releases 1.0 to 1.2.1 keep a
further fault that releases 1.2.2 and 1.2.3 mend: a host that sends the
multipole vector of a step only after STEP_COUNT, or in 1.1 and 1.2
STEP_MATCH, shows the previous step complete hangs them for good. Main
starts such a step only once its whole vector is written, or else at the
previous step's last accumulator write (m2l Interface Specification, section
2.5), and the sustained workload stays at 974 cycles a step. Release 1.1 adds
a step-count match interrupt (STEP_TARGET at 0x018 and EVENT.STEP_MATCH,
section 3.1) as an ECO on the routed 1.0 database, and release 1.2 is the
1.1 GHz speed grade m2l_1100, a round of in-place Vt swaps on the routed 1.1
database (m2l 1.1 GHz Speed Grade Plan, doc/grade.rst); on the layout of
release 1.2.3 the round swaps 118 cells.

![Routed m2l_1100 block](doc/images/m2l_1100_routed.png)

The picture is the routed grade of release 1.2.3 (run 53), equal to its 1.1
block in every shape but the 118 swapped cells' Vt layers. The picture of
those cells by the class of the path through them is
doc/images/m2l_1100_swaps.png (run 53), beside doc/images/m2l_1100_paths.png
of the 30 endpoints that failed at 909 ps before the round on the layout of
release 1.1 (run 27).

## Releases

Each release below was signed off by one `make signoff` and `--release`.
Releases 1.0 to 1.2.1 keep the step-order fault described above; release
1.2.2 is the first with the mended step start, release 1.2.3 the first
with the status-capture mend, at all three levels, and release 1.2.4 the
first that states the power-up order of the resets.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 9afcd9e (design files equal to 915c9ed) | flow run 16 (make signoff in a clean checkout of 915c9ed), repeated by run 17 at 9afcd9e | SIGNOFF PASS m2l, `--release` PASS (29 passed) |
| 1.1 | e50f5e5 | flow run 22 (make signoff in a clean checkout of e50f5e5), the same databases as the working build of run 21 | SIGNOFF PASS m2l and m2l_eco1, `--release` PASS on m2l_eco1 (30 passed) |
| 1.2 | cc6d998 | flow run 31 (make signoff in a clean clone of cc6d998, empty build and HOME), the same swap set and figures as the working build of run 29; `--release` run 32 | SIGNOFF PASS m2l, m2l_eco1 and m2l_1100, `--release` PASS on m2l_1100 (30 passed) |
| 1.2.1 | 33929ef | flow run 35 (make signoff in a clean clone of 33929ef, empty build and HOME), databases byte-identical to run 31; `--release` run 36 | SIGNOFF PASS m2l, m2l_eco1 and m2l_1100, `--release` PASS on m2l_1100 (30 passed) |
| 1.2.2 | 6142f9d (design and flow files equal to efd54fd) | flow run 47 (make signoff in a clean clone of efd54fd, empty build and HOME, PATH alone); `--release` run 48 | SIGNOFF PASS m2l, m2l_eco1 and m2l_1100, `--release` PASS on m2l_1100 (30 passed) |
| 1.2.3 | 321916b (design, flow and check files equal to d8f3070) | flow run 53 (make signoff in a clean clone of d8f3070, empty build and HOME, PATH alone); `--release` run 54 | SIGNOFF PASS m2l, m2l_eco1 and m2l_1100, `--release` PASS on m2l_1100 (30 passed) |
| 1.2.4 | 9404c6a (RTL, constraints, flow scripts and sign-off configurations equal to d8f3070; the power-up order in the specification, its check in CI and make signoff) | flow run 53; power-up check run 55 on its RTL and run 53's netlists; `--release` run 56 | SIGNOFF PASS m2l, m2l_eco1 and m2l_1100 (run 53), `--release` PASS on m2l_1100 (30 passed) |

Release 1.0 was tagged m2l-1.0 when it was made; the tag is not part of the
repository as delivered, and the commit above names it.

## Targets and results

### Releases 1.2.3 and 1.2.4 (flow run 53)

The table gives the 1.0 level of releases 1.2.3 and 1.2.4, which share their
design and layout, from run 53, make signoff in a clean clone of d8f3070,
and the power-up check from run 55 on that run's netlists. The figures of release 1.2.2 (run 47) are in the
record of that run, runs/047-make-signoff-all-levels.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Offset step, sustained workload | at most 1,050 cycles | 974 cycles | sign-off bench, `test=workload`, run 53 |
| Setup at SS, 5 % OCV, func and shift | no negative slack | +52.2 ps (func), +592.9 ps (shift) | sign-off slack, run 53 |
| Hold at SS and FF | no negative slack | +6.9 ps (FF), +22.4 ps (SS) | sign-off slack, run 53 |
| Slew, capacitance | Liberty limits | worst slew 0.2626 ns at SS (0.32 allowed), none over; capacitance 10.5 fF (23.0 allowed) | sign-off electrical, run 53 |
| Clock slew at TT | at most 60 ps | 44.0 ps | sign-off clocks, run 53 |
| Static IR drop, each rail | at most 3 % | VDD 2.54 %, VSS 2.76 % | sign-off ir, run 53 |
| SLVT share | at most 28 % of cells | 0.3 % (153 of 46,685) | scripts/check_targets.tcl, run 53 |
| Port registers, clk and pclk | 30 ps | +24.2 ps (clk), +3.5 ps (pclk) | scripts/check_targets.tcl, run 53 |
| Clock spread and insertion, clk | | 63.2 ps, 303.1 ps latest | scripts/check_targets.tcl, run 53 |
| Outline | 1.4:1, fixed at RTL freeze | 165.888 x 118.530 um, 19,663 um2 | sign-off goals, run 53 |
| DRC, LVS, routing | clean | pass, 0 router markers | sign-off, run 53 |
| Bench, coverage, mutants, gate simulation | pass | 12 runs; lines 830/831, branches 219/220; mutants 30/30 and 20/20; 24 of 24 | sign-off, run 53 |
| test=order, step checker, sequencer proofs | pass | 52 steps within the bound (longest 1,019.4 of 1,172.0 ns); 452,303 cycles, no violation; PASS (four properties) | make signoff steps, run 53 |
| Core-reset bench | no event reported twice, none lost over 20 ns before the reset | 905 trials at each of 4 pclk phases pass; the copy without the phase check fails | tests/event_reset/run.sh, run 53 |
| Scan, four-state | pass | 17 chains flushed; pass (401 samples of 8 control outputs) | scripts/scan_flush.sh and tests/fourstate/run.sh, run 53 |
| Power-up order, four-state | known outputs and reads in the orders allowed | 6 orders at 6 pclk phases pass on RTL and final netlist; rst_n 20 ns after presetn fails at 6 of 6; 8 ns of lead needed, 32 given | tests/fourstate/powerup.sh, run 55 |
| Cells | about 50,000 placed | 46,685 placed, 39,976 synthesized | sign-off placement and size, run 53 |
| Power, sustained workload | | 110.8 mW (macros 89.9 mW, estimate) | sign-off power, run 53 |

#### 1.1 level of releases 1.2.3 and 1.2.4 (run 53)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and shift | no negative slack | +49.8 ps (func), +419.1 ps (shift) | sign-off slack of m2l_eco1, run 53 |
| Hold at SS and FF | no negative slack | +6.7 ps (FF), +23.3 ps (SS) | sign-off slack, run 53 |
| Static IR drop, each rail (TT) | at most 3 % | VDD 2.55 %, VSS 2.76 % | sign-off ir, run 53 |
| Frozen 1.0 database | ports, pins, pin order, outline, placement, clock tree, M8 and M9 kept | pass; exceptions name the 90 swept cells and 35 added flops | sign-off frozen, run 53 |
| cells_added | at most 560 | 483 (90 removed) | sign-off goals, run 53 |
| nets_rerouted | at most 1,225 | 1,027 | sign-off goals, run 53 |
| Equivalence with the resynthesized RTL, RTL comparison | pass | pass | sign-off equiv and rtl, run 53 |
| Bench, coverage, mutants, gate simulation | pass | 12 runs; lines 844/845, branches 227/228; mutants 30/30 and 20/20; 24 of 24 | sign-off, run 53 |
| Scan, four-state, APB unit bench, core-reset bench | pass | 17 chains; 3 reset orders (3,897 samples); 71 deliveries; 905 trials at each of 4 pclk phases | make signoff steps, run 53 |
| test=order, step checker | pass | 104 steps within the bound (longest 1,019.5 of 1,172.0 ns, 52 seen by STEP_MATCH); 559,851 cycles, no violation | make signoff steps, run 53 |
| Power-up order, four-state | known outputs and reads in the orders allowed | 6 orders at 6 pclk phases pass on RTL and final netlist; the counter-run fails at 6 of 6 | tests/fourstate/powerup.sh, run 55 |
| Port registers, clk and pclk | 30 ps | +25.0 ps (clk), +3.9 ps (pclk); clk spread 64.0 ps, insertion 304.1 ps; SLVT 0.3 % | scripts/check_targets.tcl, run 53 |
| Hand-off views | 1.0 pins and outline | 521 pins and the outline agree; the views fault test caught 5 of 5 | scripts/compare_views.sh, run 53 |
| Router, incremental | ends at 0 violations | DRT-1231 stopped attempt 1 (third pass); attempt 2 with that net's wires removed: 2,056, 668, 638, 39, 0 | eco/route.sh, run 53 |

#### Grade m2l_1100 of releases 1.2.3 and 1.2.4 (run 53)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and shift | no negative slack; aim +15 ps in func | +12.4 ps (func), +328.1 ps (shift): the aim is not met | sign-off slack of m2l_1100, run 53 |
| Hold at SS and FF | no negative slack; aim no lower than release 1.1's +9.8 ps at FF | +23.3 ps (SS), +6.7 ps (FF): the aim is not met, the 1.1 block being at +6.7 ps itself | sign-off slack, run 53 |
| Static IR drop at SS, each rail | at most 3 % | VDD 1.95 % (12.3 mV), VSS 2.23 % (14.0 mV) | sign-off ir, run 53 |
| Power at SS, sustained workload | | 62.90 mW (macros 44.14 mW, estimate; leakage 0.32 mW) | sign-off power, run 53 |
| SLVT share | at most 28 % of cells | 0.6 % (271 of 47,078); the copy at 40 % SLVT fails | scripts/check_targets.tcl and tests/targets_slvt.sh, run 53 |
| Frozen 1.1 database | ports, pins, pin order, outline, placement, clock tree, logic, M8 and M9 kept | pass, no exception | sign-off frozen, run 53 |
| cells_resized, cells_added, nets_rerouted | at most 177, 0, 0 | 118, 0, 0 | sign-off goals, run 53 |
| Bench at 0.909 ns, coverage, mutants, gate simulation | pass | 12 runs; lines 844/845, branches 227/228; mutants 30/30 and 20/20; 24 of 24 | sign-off, run 53 |
| Scan, four-state, APB unit bench, test=order, step checker, core-reset bench | pass | 17 chains; 3 reset orders (4,209 samples); 71 deliveries; 104 steps (longest 929.6 of 1,073.5 ns); 565,727 cycles, no violation; 1,194 trials at each of 4 pclk phases at 0.909 ns | make signoff steps, run 53 |
| Hand-off views | 1.0 pins and outline | 521 pins and the outline agree | scripts/compare_views.sh, run 53 |
| DRC, LVS, routing | clean | pass, 0 router markers | sign-off, run 53 |
| Power-up order, four-state, 0.909 ns | known outputs and reads in the orders allowed | 6 orders at 6 pclk phases pass on RTL and final netlist; the counter-run fails at 6 of 6; 7 ns of lead needed, 29.1 given | tests/fourstate/powerup.sh, run 55 |

The tables that follow give the signed-off releases, on the layouts of
releases 1.0 to 1.2.1.

### Release 1.0 (flow run 16)

The table gives release 1.0 (flow run 16). The 1.1 figures follow it. They
come from flow run 22, whose ECO database is byte-identical to that of the
working build of run 21.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Offset step, sustained workload | at most 1,050 cycles | 974 cycles | sign-off bench, run `test=workload` |
| Setup at SS, 5 % OCV, func and shift | no negative slack | +45.1 ps (func), +620.1 ps (shift) | sign-off slack, flow run 16 |
| Hold at SS and FF, func and shift | no negative slack | +9.1 ps (FF), +39.9 ps (SS) | sign-off slack, flow run 16 |
| Static IR drop, each rail | at most 3 % | VDD 2.74 %, VSS 2.79 % | sign-off ir, bump plan of the specification, flow run 16 |
| SLVT share | at most 28 % of cells | 0.3 % | scripts/check_targets.tcl, flow run 16 |
| Stall formed from registered conditions | freezes every lane register and clock gate in the next cycle | as specified (plan, section 6.1); results bit-exact and step timing cycle-exact under stalls | bench runs stalls, random, stallend |
| Exceptions on stall and broadcast paths | none | none: the exceptions cover only the reset inputs and the status crossing | constraints, sign-off exceptions, flow run 16 |
| Utilization at the floorplan | 54 % | 54.0 % (59.2 % routed) | floorplan check and sign-off placement |
| Outline | 1.4:1, fixed at RTL freeze | 165.888 x 118.530 um, 19,663 um2 | sign-off goals |
| Port registers against the mean arrival | 30 ps | +22.1 ps (clk) | sign-off clocks, check_targets, flow run 16 |
| Clock spread and insertion, clk | | 49.9 ps, 294.8 ps latest | scripts/check_targets.tcl, flow run 16 |
| DRC, LVS, routing | clean | pass, 0 router markers | sign-off, flow run 16 |
| Bench, coverage, mutants | pass | 12 runs; lines 99.9 %, branches 99.6 %; mutants 30/30 and 20/20 | sign-off, flow run 16 |
| Equivalence, RTL comparison, crossings | pass | pass (crossings in func and shift) | sign-off, flow run 16 |
| Gate simulation | pass | 24 of 24 (synthesis and final netlists) | sign-off, flow run 16 |
| Scan | 16 chains on clk, 1 on pclk | 17 chains flushed | scripts/scan_flush.sh, flow run 16 |
| Four-state reset check | no unknown control output | pass on RTL and final netlist | tests/fourstate/run.sh, flow run 16 |
| Cells | about 50,000 placed | 47,330 placed, 40,439 synthesized | sign-off placement and size |
| Power, sustained workload | | 111.3 mW (macros 89.9 mW, estimate) | sign-off power |

Figures that touch the SRAMs rest on the abstract fakeram and fakeregfile
views, which have typical timing only, so they are estimates. The sign-off
adds the specification's 40 mW of SRAM power to the views' own 49.9 mW, so
its power and drop carry 89.9 mW of macro power. With the specification's
power alone, the drop of 1.1 at TT is 1.85 % (VDD) and 1.79 % (VSS) (run 26). The sign-off drc check ran its deck on
41 of the die's 204 windows, as it draws them.

### Release 1.1 (flow run 22)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and shift | no negative slack | +43.3 ps (func), +370.8 ps (shift) | sign-off slack of m2l_eco1, run 22 |
| Hold at SS and FF | no negative slack | +9.8 ps (FF), +38.3 ps (SS) | sign-off slack, run 22 |
| Static IR drop, each rail (TT) | at most 3 % | VDD 2.74 %, VSS 2.77 % | sign-off ir, run 22 |
| Frozen 1.0 database | ports, pins, pin order, outline, placement, clock tree, M8 and M9 kept | pass; exceptions name the 83 swept cells and 35 added flops | sign-off frozen, run 22 |
| cells_added | at most 560 (trial 506 + 10 %) | 472 | sign-off goals, run 22 |
| nets_rerouted | at most 1,225 (trial 1,018 + 20 %) | 978 | sign-off goals, run 22 |
| Equivalence with the resynthesized RTL, RTL comparison | pass | pass | sign-off equiv and rtl, run 22 |
| Bench, coverage, mutants, gate simulation | pass | 12 runs (step-match checks in test=apb); lines 99.9 %, branches 99.6 %; mutants 30/30 and 20/20; 24 of 24 | sign-off, run 22 |
| Scan | 17 chains | 17 flushed, the pclk chain 93 long | scripts/scan_flush.sh, run 22 |
| Four-state check of 1.1 | irq and the EVENT read known in each reset order | pass, 3 reset orders | build/eco1/src/tests/fourstate, run 22 |
| Port registers, clk and pclk | 30 ps | +22.2 ps (clk), +6.7 ps (pclk) | scripts/check_targets.tcl, run 22 |
| Hand-off views | 1.0 pins and outline | 521 pins and the outline agree | scripts/compare_views.sh, run 22 |
| Router, incremental | ends at 0 violations | 2,155 at the first pass, 0 at the sixth | eco/round.tcl, run 22 |

### Release 1.2, grade m2l_1100 (flow run 31)

The grade's limits are those of 1.0 with clk at 909 ps, every crossing bound
at 0.909 ns, and power and drop judged at SS with the specification's SRAM
power scaled to 1.1 GHz (6.6, 4.4 and 3.3 mW a macro, the views carrying no
power of their own). Its figures are listed below; they equal those of the
working build of run 29.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and shift | no negative slack; aim +15 ps in func | +17.3 ps (func), +279.8 ps (shift) | sign-off slack of m2l_1100, run 31 |
| Setup at FF, func and shift | no negative slack | +132.7 ps (func), +600.9 ps (shift) | sign-off slack, run 31 |
| Hold at SS and FF, func and shift | no negative slack; aim no lower than 1.1's +9.8 ps at FF | +38.3 ps (SS), +9.8 ps (FF), in both modes | sign-off slack, run 31 |
| Static IR drop at SS, each rail | at most 3 % | VDD 2.20 % (13.9 mV), VSS 2.14 % (13.5 mV) | sign-off ir, run 31 |
| Power at SS, sustained workload | | 63.45 mW (macros 44.14 mW, estimate; leakage 0.34 mW) | sign-off power, run 31 |
| SLVT share | at most 28 % of cells | 0.7 % (317 of 47,719) | scripts/check_targets.tcl and tests/targets_slvt.sh, run 31 |
| Placed cells | about 50,000 | 47,719 (40,705 synthesized) | sign-off placement and size, run 31 |
| Offset step, sustained workload | at most 1,050 cycles | 974 cycles, 885.4 ns at 909 ps | sign-off bench, `test=workload`, run 31 |
| Broadcast and bank address paths | none under +25 ps | none under +120 ps | grade/paths.tcl, run 29 |
| Frozen 1.1 database | ports, pins, pin order, outline, placement, clock tree, logic, M8 and M9 kept | pass, no exception | sign-off frozen, run 31 |
| cells_resized, cells_added, nets_rerouted | at most 177 (trial 161 + 10 %), 0, 0 | 161, 0, 0 | sign-off goals, run 31 |
| Port registers, clk and pclk | 30 ps | +22.2 ps (clk), +6.7 ps (pclk) | scripts/check_targets.tcl, run 31 |
| clk spread and insertion | as 1.1 | 49.9 ps, 295.9 ps latest (equal to 1.1) | scripts/check_targets.tcl, run 31 |
| Equivalence with 1.1, RTL comparison | pass | pass | sign-off equiv and rtl, run 31 |
| Bench at 0.909 ns, coverage, mutants, gate simulation | pass | 12 runs; lines 99.9 %, branches 99.6 %; mutants 30/30 and 20/20; 24 of 24 | sign-off, run 31 |
| Scan, four-state at 0.909 ns, APB unit bench | pass | 17 chains; 3 reset orders; 71 deliveries | make signoff steps, run 31 |
| Hand-off views | 1.0 pins and outline | 521 pins and the outline agree | scripts/compare_views.sh, run 31 |
| DRC, LVS, routing | clean | pass, 0 router markers | sign-off, run 31 |

Before the round, 30 endpoints failed setup at 909 ps on the 1.1 layout
(-47.7 ps, run 27). The swaps took the reset synchronizer class from -47.7
to +87.7 ps, the macro read-modify-write class from -34.0 to +28.8 ps (an
estimate on typical-only views), the port to clock-gate class from -27.4 to
+17.3 ps and the rest from -6.7 to +38.1 ps (run 29). The grade's worst
endpoint is the operator buffer's data gate enable at +17.3 ps, where two
cells stay in their flavor to keep the fill count's hold at FF.

## Closed and open

Closed: the specification and interface (doc/), the design review table with
its tests, the bit-exact reference model and vectors, the whole RTL at full
size, the self-checking testbench with coverage and mutants in CI, the
four-state reset check, constraints for func and shift with scan_en timed in
shift, the floorplan, power grid and bump plan, scan stitching, the clock tree
with its gated branches balanced to the mean, routing, the ECO stage, GDS and
the hand-off views from committed make targets, and SIGNOFF PASS from one
`make signoff` in a clean checkout.

Closed for 1.1: the specification of the step-count match with its meeting
cases, two reviews of the change and its ECO plan (E1 to E16), the RTL and
bench patches in eco/, the endpoint comparison with SAT proof, the cone copy,
the incremental round (the cause of the 440,934 first-pass violations was
found, run 19, and a forced repair routed to 0 violations, run 20), the ECO
sign-off configuration with its frozen table and goals, the 1.1 hand-off
views, and release 1.1 from one clean `make signoff` (run 22) with `--release`
passing.

Closed for the preparation of the 1.1 GHz grade: its locked limits, design
copy and configuration, the testbench made correct at 0.909 ns with coverage
and two mutant draws, the failing paths at 909 ps by class with a method for
each, the SRAM views that carry exactly the specification's power, the three
drop analyses, and a review of the grade's plan (F1 to F5, G1 to G4).

Closed for release 1.2: the grade's testbench locked with its locked limits,
a review of the implementation order (H1 to H5), the choice of swaps on
sign-off's extraction at SS and FF and the round on the 1.1 database
(grade/swap_choose.sh, grade/eco_round.tcl) with their fault test, the
grade's sign-off configuration with its frozen table and goals, the grade's
steps in make signoff with its hand-off views in build/handoff-1.2, and
release 1.2 from one clean `make signoff` (run 31) with `--release` passing
(run 32).

Closed for release 1.2.1 (bench runs 34, release runs 35 and 36): the presetn
check of test=reset_min holds a reported event to 20 ns before the release,
the design's own bound being 20 ns less two clk periods, with twelve trials
released on both sides of it (run 34, m2l Verification Record, section 5); the
set-against-clear trials of test=apb meet their bar at all 18 clk periods from
0.5 to 1.05 ns in the 1.1 and grade benches and check each trial's outcome
against its own delivery edge (run 34, section 6); the property behind mutant
91 of the second draw is checked in every clk cycle of the twelve runs on 1.0,
1.1 and the grade with no violation (run 34, section 4) and proved on the
sequencer, stall unit, spine and emitter by k-induction with 21 asserted
helper invariants (tests/formal/seq_stall/run.sh, run 37, after the release
commit); the summary
paragraphs of the grade's scripts are gone; and release 1.2.1 from one clean
`make signoff` (run 35) with `--release` passing (run 36).

Closed for the step-start mend (runs 38 to 43): the sequencer starts a step
behind the previous one only with its whole vector written (rtl/m2l_seq.sv,
source_ready), stated in the m2l Interface Specification, section 2.5, and the
plan, section 5; test=order, in which the host sends each vector only after
STEP_COUNT or STEP_MATCH shows the previous step complete, passes on 1.0, 1.1
and the grade and fails at step 0 on release 1.2.1 (run 40, m2l Verification
Record, section 7); tb/step_start.patch carries the one check of the locked 1.1
bench whose timing the mend changes, and passes where the locked patch alone
fails; the proofs that no source stall is raised while two steps are in flight
and that no stall meets a later step's pass 3 entry, so the lanes' accumulator
hold is never set (runs 38 and 39), each with a counter-run on the rule of
release 1.2.1; a review of the change (design review, section 5, S1 to S4);
a 25 % slew margin in the repair after global routing for the one net that
the new layout left over the limit (runs 41 to 43); and FLOW_HOME taken from the Makefile's default by
every script, so that make signoff runs with PATH and an empty HOME alone
(run 41, whose flow, sign-off and target steps ran in that environment; run
47, in which every step, the grade's SRAM views included, ran in it).

Closed for release 1.2.2 (runs 44 to 48): the ECO round starts each route
attempt from its edited database in a session of its own, adds the nets of
pins named by DRT-1231 and fails on a fourth stop or on any violation left
(eco/route.sh, eco/route.tcl, with the fault test tests/eco_route/run.sh in
CI, commit 831a662); the 1.1 ECO and the grade built on the mended layout and
signed off, first in a working build (runs 45 and 46) and then, with every
level and step, from one clean `make signoff` (run 47) with `--release`
(run 48).

Closed for release 1.2.3 (runs 49 to 54): the snapshot's phase in the status handshake with the core-reset bench
(tests/event_reset/run.sh on 1.0, 1.1 and the grade in make signoff, on 1.0
in CI; it fails on the RTL of release 1.2.2 and on its own copy without the
phase check); the removal of the lanes' accumulator hold with the proof that
no stall meets the cycle after a pass 3 accumulator read, whose counter-run
fails on the step start of release 1.2.1; sign-off's function checks on the
mended RTL with 30 of 30 and 20 of 20 mutants caught and no survivor (run
49); a review of the mend (design review, section 6); the outline of the
block kept fixed at RTL freeze by the flow (run 50); the two clock-tree
changes after CTS that took the clock slew at TT from 63.5 to 44.0 ps and
the clk port registers back inside their window (runs 51 and 52); the
frozen exceptions of the 1.1 ECO written by eco/frozen.py from its edit; the
m2l Interface Specification, section 2.4, stating that the emitter reads one
coefficient at each edge; and all three levels built and signed off from one
clean `make signoff` (run 53) with `--release` (run 54).

Closed for release 1.2.4 (runs 55 and 56): the power-up order of the resets
in the m2l Interface Specification, section 5 (`rst_n` asserted no later
than 32 clk cycles before `presetn` first rises), with the reckoning of the
8 ns that it needs and what a later order leaves undefined (design review,
section 6, T1); the power-up check tests/fourstate/powerup.sh, which passes
in six orders at six pclk phases on the RTL and run 53's final netlists of
all three levels, fails at every phase with `rst_n` falling 20 ns after
`presetn` rises, and finds the lead needed by a sweep (run 55, m2l
Verification Record, section 9), in CI on the RTL of each level and in make
signoff on each final netlist; and `--release` of the unchanged design with
the release commit checked out (run 56).

Open:

* The ECO's incremental route stops on DRT-1231 at a pin of a net that it
  does not touch, and routes only in a later attempt with that net's wires
  removed (eco/route.sh): on the layout of release 1.2.3 once, at SE of lane
  3's u_cmac/s6_imag[16] in the third pass (run 53), on that of release
  1.2.2 twice (runs 44, 45 and 47). make eco1 takes about 2 h 10 min at 8
  threads, and a full make signoff about 5 h. On the layout of release
  1.2.2 both pins were cut by the edge of a router worker in the pass that
  stopped (run 47, section 5), but thousands of other pins are cut by such
  edges without a stop, so the cause is not complete and no check before
  routing names the pins.
* The slew stage after routing is in the flow, but its route path stopped
  on DRT-1231 in run 42 and is unproven; on a clean block it changes nothing.
  It still retries the route in the stopped session and does not check the
  router's final count, as the ECO round did up to run 44.
* The grade of release 1.2.3 misses both aims of the m2l 1.1 GHz Speed
  Grade Plan (section 5.1), while sign-off's bars (no negative slack) are
  met (run 53). Its hold at FF is +6.7 ps, under release 1.1's +9.8 ps: the
  1.1 block of release 1.2.3 is at +6.7 ps at the same endpoint (lane 2's
  s10_result_imag[15] to its accumulator bank's wdata_in[47]), on a path
  through no swapped cell. Its setup in func is +12.4 ps, under the aim of
  +15 ps, at the operator buffer's data gate enable (from op_tvalid), after
  a round of 118 swaps; why the choice stops there on this layout was not
  analysed.
* The databases of make signoff are not always byte-identical from run to
  run from global routing on: the pin access after global routing runs on 8
  threads and numbered two new patterns differently in runs 44 and 47.
  Netlists, DEF and parasitics were identical at every level. Run 53's
  databases up to global routing, and its final netlists and DEF at every
  level, equal those of the working runs of run 52 and its rehearsal (the
  ECO route there at 6 threads).

* The 1.0 ECO stage's own repair path (flow/eco.tcl, which removes every signal
  wire and routes the block again) stays unproven and stays as released. From
  1.1 on, the block's ECO procedure is the incremental round of eco/round.tcl.
* Drop at the SS corner (analysis, run 18, not the sign-off configuration):
  VDD 3.10 % (19.5 mV) and VSS 3.25 % (20.5 mV) against 0.63 V, over the 3 %
  limit. The drop in millivolts is nearly that of TT, and most of it lies on
  the M8 and M9 mesh between the feed points and the cells. Sign-off judges
  the typical corner, where 1.0 passed, and that verdict stands. That
  analysis carries 89.9 mW of macro power, the specification's 40 mW added
  to the views' own 49.9 mW. With the specification's power alone, the drop
  of release 1.1 at SS is 2.00 % on VDD and 1.95 % on VSS (run 26).
* The grade's paths through the macros rest on typical-only views with
  derates and are estimates; on the layout of release 1.2 its macro class
  was at +28.8 ps (run 29).
* The sign-off bench allows twelve runs, all used by 1.0, so the step-match
  run of 1.1 is carried inside test=apb (also runnable alone as
  +test=stepmatch). The wrap of STEP_COUNT at 2^32 is checked only by the APB
  unit bench, outside sign-off.
* Sign-off's drc check samples the die (41 of 204 windows). A review of 23
  more draws on the 1.1 layout (`make drc-review`, run 23) reached 152 of the
  204 windows, every draw passed, and 50 of the 52 windows not reached lie at
  least half under the macros, their halos and the northeast keep-out. The
  other 2 lie at the northwest corner ((0,10) and (0,11), counted from the
  southwest). On the 1.2 layout, 48 draws (seeds 2 to 49, run 30) all
  passed and reached 165 windows, but not those two, so the deck has not
  checked them in any run. A draw's windows follow its seed, not the layout,
  so seeds 2 to 24 repeated run 23's windows. (0,10) holds 34 hold and input
  buffers, part of an operator SRAM and the pins op_tdata[127], op_tlast,
  op_tready and op_tvalid; (0,11) holds only decaps and taps. No swapped cell
  lies in either.
* A second draw of mutants (`--seed 2`) on 1.1 left survivors in 1.0 logic
  that sign-off counts as survivors: the sequencer's step start without the
  stall, proved to change no output (run 37), and a bank read enable held at 1,
  argued in the m2l Verification Record (section 4) to change no output with
  only its key step proved. The step-start checker runs beside sign-off and
  not inside its bench check, because sign-off's design check refuses a bench
  file that binds into the design (bench/inside).
* The locked 1.1 bench patch alone fails test=stalls on the mended RTL
  (a step whose beat 11 is withheld is expected 960 cycles after its
  predecessor). The mended expectation, 970 cycles, is in tb/step_start.patch,
  which make applies after it. test=order is not a sign-off run, because the
  design description is locked with twelve runs, the most sign-off allows; it
  runs in make signoff and CI beside sign-off. Its completion bound leaves
  about 150 ns, it checks no step start to the cycle and runs one seed, and
  the start at the edge after the vector is complete (between E + 960 and
  E + 970) is checked only by a scratch bench of the review.
* The APB unit bench of the locked 1.1 bench patch instantiates the register
  side without the snapshot's phase input, which Verilator ties low, so that
  bench captures at every second answer of the handshake only (180 of 359);
  it still checks its 71 deliveries. The core-reset bench
  (tests/event_reset/run.sh) moves rst_n alone across a delivery; presetn
  across a delivery is checked only by the sign-off bench's reset runs and a
  scratch campaign of the review (design review, section 6).
* The drop at SS, the drc window review and the classes of the grade's
  paths before and after the round in this list were run on the layouts of
  releases 1.1 to 1.2.2 and are not repeated on the layout of release
  1.2.3.
* The 1.1 bench (eco/bench.patch) fails test=apb at 14 of 18 clk periods away
  from 1.0 ns in its step-match cases (design review finding F1), which only
  the grade's patch fixes. The 1.1 bench is run at 1.0 ns only.
* The hand-off views of 1.0, 1.1 and 1.2 were checked for port agreement and
  read back into OpenROAD, but have not been used in a chip-level run.

## Release

Release 1.0 is commit 9afcd9e. Its design files equal those
of commit 915c9ed, from which flow run 16 was built; the commits between add
only the run's figures, records and documents and empty signoff/pending.
`signoff run signoff/m2l.toml --release` on the build of flow run 16, with
9afcd9e checked out, gave:

```
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

A second `make signoff` in a clean checkout of the release commit 9afcd9e
(flow run 17) gave the same verdict, 8 of 8 steps passed, a final netlist
byte-identical to run 16's and a runs/signoff.csv equal to the committed one.

Release 1.1 is commit e50f5e5. One `make signoff` in a clean clone of it (flow
run 22) rebuilt 1.0 with a final netlist byte-identical to run 16's, then the
ECO with a netlist and database byte-identical to those of run 21, and
passed 18 of 18 steps. `signoff run signoff/m2l_eco1.toml --release` on that
build, with e50f5e5 checked out, gave:

```
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS m2l_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Release 1.2 is commit cc6d998. One `make signoff` in a clean clone of it,
with build/ linked to an empty folder and an empty HOME (flow run 31), rebuilt
1.0 and 1.1 byte-identical to run 22, then the grade with the same swap set
and database figures as the working build of run 29, and passed 30 of 30
steps. `signoff run signoff/m2l_1100.toml --release` on that build, with
cc6d998 checked out, gave:

```
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The commits after cc6d998 and before the bench of 1.2.1 add the fault test of
the round (with a test-only setting in grade/eco_round.tcl that is unset in
the round), the drc review of the 1.2 layout, pictures, records and documents;
none changes what make signoff builds.

Release 1.2.1 is commit 33929ef. One `make signoff` in a clean clone of it,
with build/ linked to an empty folder and an empty HOME (flow run 35), rebuilt
1.0, 1.1 and the grade byte-identical to run 31 and passed 33 of 33 steps,
the step-start checker included. `signoff run signoff/m2l_1100.toml --release`
on that build, with 33929ef checked out, gave:

```
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The commits after 33929ef add the proof of run 37 (also run by CI), records
and documents; none changes what make signoff builds.

Release 1.2.2 is commit 6142f9d, the first release with the mended step
start. Its design, flow and check files equal those of commit efd54fd, from
which one `make signoff` in a clean clone, with build/ linked to an empty
folder and PATH and an empty HOME as the whole environment (flow run 47),
rebuilt all three levels and passed 37 of 37 steps; the commits between add
the run's records and figures, documents, the grade's pictures with the
folder that their make target needed, and empty signoff/pending. `signoff run
signoff/m2l_1100.toml --release` on that build, with 6142f9d checked out
(run 48, 19 min at 12 jobs), gave:

```
PASS  drc          3 of 3 items passed, 928 s
PASS  goals        6 of 6 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`signoff lock` then passed in the clone (LOCK PASS). The commits after
6142f9d add this release check to the records; none changes what make
signoff builds.

Release 1.2.3 is commit 321916b, the first release with the status-capture
mend. Its design, flow and check files equal those of commit
d8f3070, from which one `make signoff` in a clean clone, with build/ linked
to an empty folder and PATH and an empty HOME as the whole environment (flow
run 53), rebuilt all three levels and passed 40 of 40 steps; the commits
between change .ci/run (pytest from Debian where python3 is the system's
own) and add the run's records, figures, pictures and documents.
`signoff run signoff/m2l_1100.toml --release` on that build, with 321916b
checked out (run 54, 11 min at 12 jobs), gave:

```
PASS  drc          3 of 3 items passed, 678 s
PASS  goals        6 of 6 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`signoff lock` then passed in the clone (LOCK PASS). The commits after
321916b add this release check to the records; none changes what make
signoff builds.

Release 1.2.4 is commit 9404c6a, the first release that states the
power-up order of the resets. Its RTL, constraints, flow scripts and
sign-off configurations equal those of commit d8f3070, so run 53 is its
make signoff; the commits between
add the power-up check (tests/fourstate/powerup.sh, run on that build's
netlists in run 55) with its steps in CI and make signoff, the order in the
m2l Interface Specification, the records and documents.
`signoff run signoff/m2l_1100.toml --release` on that build, with 9404c6a
checked out (run 56, 22 min at 6 jobs), gave:

```
PASS  drc          3 of 3 items passed, 1223 s
PASS  goals        6 of 6 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS m2l_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`signoff lock` then passed in the clone (LOCK PASS). The commits after
9404c6a add this release check to the records; none changes what make
signoff builds.

The hand-off views are built by `make handoff` into build/handoff/ (1.0) and by
`make signoff` into build/handoff-1.1 (1.1) and build/handoff-1.2 (1.2), and
are described in the m2l Integration Notes (doc/integration.rst, sections 10
to 12).

## Use

The project needs the `signoff` command installed on the machine, together
with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. Only SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, bench, coverage and mutants, four-state check, power-up check on the RTL of 1.0, 1.1 and the grade, step checker, test=order, the core-reset bench, the sequencer proofs, the grade's bench and SRAM view check, flow to global placement with its checks, `signoff --early`, floorplan check and its fault tests, and the fault test of the ECO route loop (tests/eco_route/run.sh) |
| `make signoff` | from a clean checkout: the 1.0 flow to GDS with its timing and slew stages, then `signoff run --record`, scan flush, four-state, power-up check, step checker, test=order, the core-reset bench, the sequencer proofs, target and floorplan checks, hand-off views and their fault test, beside the 1.1 ECO (`make eco1`); then `signoff` on m2l_eco1 and the same checks on it with its hand-off views in build/handoff-1.1, beside the grade's design copy, SRAM views and swap round (`make m2l_1100-eco`); then `signoff` on m2l_1100 and the same checks with the SLVT fault test and its hand-off views in build/handoff-1.2; then the comparison of the 1.1 and grade views with 1.0 |
| `make m2l_1100-eco` | the grade's round on the 1.1 database: sign-off timing of the start, the choice of swaps, the round, final report and GDS under build/flow/results/asap7/m2l/grade1100, and eco/slack.tcl before and after |
| `make m2l_1100-round-fault` | on a build of `make signoff`: the choice, class and round scripts on 8 bad and good inputs |
| `make m2l_1100-images` | pictures of the grade's layout and of its swapped cells by class |
| `make eco1` | the 1.1 ECO on the 1.0 database: patched copy, synthesis, endpoint comparison, round, final report and GDS under build/flow/results/asap7/m2l/eco1 |
| `make eco-repair-demo` | the incremental round with a forced hold repair on the 1.0 database, in build/eco_repair |
| `signoff run signoff/analysis/m2l_drop_ss.toml --only power,ir --out build/analysis/drop_ss` | the drop analysis at SS (not a sign-off) |
| `make drc-review` | on a build of `make signoff`: 23 more drc draws of the 1.1 layout (`--seed`, `drc-review-1.1`), then draws of the 1.2 layout until the two northwest windows are reached or seeds 2 to 49 are drawn (`drc-review-1.2`), with the windows reached and what lies in the watched ones (a review, not a sign-off) |
| `bash tests/formal/lane_read/run.sh` | the lane proof behind a mutant argued to change no output (SymbiYosys), with its failing counter-case |
| `bash tests/step_order/run.sh . (or build/eco1/src, build/m2l_1100/src)` | test=order: the bench with tests/step_order/bench.patch, in which the host sends each vector only after the previous step is seen complete |
| `bash tests/step_check/run.sh [build/eco1/src or build/m2l_1100/src]` | the twelve bench runs with a checker bound into the sequencer that no step starts under the spine stall, with the cycles checked in each run |
| `bash tests/formal/seq_stall/run.sh` | the proofs that no step starts under the spine stall (mutant 91), that no source stall is raised while two steps are in flight, that no stall meets a later step's pass 3 entry in S4 to S10, and that no stall meets the cycle after a pass 3 accumulator read, which the lanes use without a holding register (SymbiYosys, about 4 minutes, exit 2 when undecided), each with its failing counter-case |
| `bash tests/event_reset/run.sh [build/eco1/src or build/m2l_1100/src]` | the core-reset bench (tb/m2l_event_reset_tb.sv): rst_n falls at 905 points across the delivery of an event while the host clears EVENT, no event may be reported twice and none lost that is over 20 ns older than the reset; then a copy without the snapshot's phase check, which must fail |
| `bash tests/fourstate/powerup.sh [--leads "NS ..."] [FOLDER [NETLIST]]` | the power-up check (tests/fourstate/powerup_tb.sv): six reset orders at six pclk phases on the RTL of FOLDER (main, build/eco1/src or build/m2l_1100/src) or on a final netlist, then the counter-run with rst_n falling 20 ns after presetn rises, which must fail; `--leads` sweeps the lead of rst_n instead |
| `make m2l_1100-bench`, `m2l_1100-bench-1000` | the grade's design copy, and its bench with coverage and mutants at 0.909 ns, and the bench at 1.0 ns |
| `make m2l_1100-views`, `m2l_1100-views-fault` | the SRAM views without power of their own, and the fault test of their check |
| `make m2l_1100-paths` | on a build of `make signoff`: sign-off timing of the 1.1 layout at 909 ps and the failing endpoints by class with the what-if swaps (run 27) |
| `signoff run signoff/analysis/m2l_eco1_drop_spec_tt.toml --only power,ir --out build/signoff/m2l_eco1_drop_spec_tt` (and `_ss`) | the drop of 1.1 with the specification's SRAM power alone (an analysis) |
| `make model` | regenerates the vectors in tests/cases/ and runs the model's tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow to each stage, under build/flow/ (`eco` is the timing stage, flow/eco.tcl, and the slew stage, flow/eco_slew.tcl) |
| `make handoff` | GDS, LEF, netlists, SPEF, SDC and SS and FF timing models in build/handoff/, with the port check |
| `make floorplan-check` | floorplan and scan rules on the placed block |
| `bash scripts/scan_flush.sh` | scan shift simulation through every chain of the final netlist |
| `openroad -no_init -exit scripts/check_targets.tcl` | SLVT share, utilization, skew, insertion and the port-register window |

The test command is `make ci`.
