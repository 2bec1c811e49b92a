# m2l: multipole-to-local translation engine

m2l translates order-7 multipole expansions into local expansions by the
rotation method for an electrostatics accelerator, which carries 16 copies. It
is one flat ASAP7 block with a 1.0 GHz core clock (`clk`), a 200 MHz register
clock (`pclk`), four lanes that share one broadcast operator stream, two
256x128 operator SRAMs and, per lane, a 128x64 working bank and a 64x64
local-accumulator bank. The RTL is SystemVerilog and the flow is
OpenROAD-flow-scripts with the project's own hook scripts.

![Routed m2l block](doc/images/m2l_routed.png)

The picture is the routed block of flow run 16: operator SRAMs at the west
edge, the four lanes' bank pairs around the hub, and the keep-out in the
northeast corner.

**Release 1.0 is signed off.** One `make signoff` in a clean checkout of
commit 915c9ed (flow run 16) rebuilt the block to GDS, gave SIGNOFF PASS from
the `signoff` command, and passed the scan flush, the four-state check, the
target and floorplan checks and the hand-off port check. The figures below
come from that run and are recorded in runs/signoff.csv. The commits after
915c9ed change only documents, run records, runs/signoff.csv and the emptied
signoff/pending (the release commit is named in the section Release).

## Targets and results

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
views, which have typical timing only, and on the macro power of the
specification, so they are estimates. The sign-off drc check ran its deck on
41 of the die's 204 windows, as it draws them.

## Closed and open

Closed: the specification and interface (doc/), the design review table with
its tests, the bit-exact reference model and vectors, the whole RTL at full
size, the self-checking testbench with coverage and mutants in CI, the
four-state reset check, constraints for func and shift with scan_en timed in
shift, the floorplan, power grid and bump plan, scan stitching, the clock tree
with its gated branches balanced to the mean, routing, the ECO stage, GDS and
the hand-off views from committed make targets, and SIGNOFF PASS from one
`make signoff` in a clean checkout.

Open:

* The ECO stage's repair path (repair, then a full reroute) has been seen to
  repair and route through two of the router's passes on the run 16 database with
  a forced repair (465 cells new or resized), but not to finish a route. Flow
  runs 16 and 17 did not need it (Run 16: make signoff from a clean checkout).
* Sign-off's drc check samples the die (41 of 204 windows).
* The drop check works at the typical corner, as the sign-off command does by
  default: TT power on the workload against the 0.70 V supply. The same
  19.5 mV taken against the 0.63 V of the SS corner would read 3.1 %. The
  supply current at SS is about the same as at TT, so the drop at the SS
  corner is not shown to meet 3 %. No drop run at SS has been made, because
  the sign-off command judges the typical corner.
* The hand-off views were checked for port agreement and read back into
  OpenROAD, but have not been used in a chip-level run.

## Release

Release 1.0 is tag `m2l-1.0`, commit 9afcd9e. Its design files equal those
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

The hand-off views are built by `make handoff` into build/handoff/ and are
described in the m2l Integration Notes (doc/integration.rst).

## Use

The project needs the `signoff` command installed on the machine, together
with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. Only SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, bench, coverage and mutants, four-state check, flow to global placement with its checks, `signoff --early`, floorplan check and its fault tests |
| `make signoff` | from a clean checkout: the flow to GDS with the ECO stage, `signoff run --record`, scan flush, four-state, target and floorplan checks, hand-off views and their fault test (about 100 minutes) |
| `make model` | regenerates the vectors in tests/cases/ and runs the model's tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow to each stage, under build/flow/ |
| `make handoff` | GDS, LEF, netlists, SPEF, SDC and SS and FF timing models in build/handoff/, with the port check |
| `make floorplan-check` | floorplan and scan rules on the placed block |
| `bash scripts/scan_flush.sh` | scan shift simulation through every chain of the final netlist |
| `openroad -no_init -exit scripts/check_targets.tcl` | SLVT share, utilization, skew, insertion and the port-register window |

The test command is `make ci`.
