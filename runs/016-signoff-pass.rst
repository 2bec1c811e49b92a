==========================================
Run 16: make signoff from a clean checkout
==========================================

Flow run 16 is one ``make signoff`` in a clean checkout of commit 915c9ed,
with an empty build folder. It rebuilt the block from synthesis to GDS with
the ECO stage, ran the sign-off command with ``--record``, and then the scan
flush, the four-state check on the final netlist, the target and floorplan
checks, the hand-off views and their fault test. Runs 14 and 15 were stopped
before routing, because the flow constraints and then the scan_en buffering
changed under them (see the run table).

::

   == flow: make route-image
      pass (4085 s)
   == signoff: signoff run signoff/m2l.toml --record --out build/signoff/m2l -j 12
      pass (517 s)
   == scan: ...        pass (44 s)
   == fourstate: ...   pass (17 s)
   == targets: ...     pass (33 s)
   == floorplan: ...   pass (22 s)
   == handoff: ...     pass
   == handoff_bad: ... pass (9 s)
   SIGNOFF PASS m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   8 passed, 0 failed

A second make signoff in a clean checkout of 9afcd9e (flow run 17) gave the
same verdict, 8 of 8 steps passed, a final netlist byte-identical to that of
run 16, and a runs/signoff.csv equal to the committed one.

The release bars were then run on the same build, with commit 9afcd9e
checked out (the run's figures, records and documents added, signoff/pending
empty, design files unchanged). That commit is tagged m2l-1.0.

::

   signoff run signoff/m2l.toml --release --out build/signoff/release -j 12
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1 Changes since run 13
======================

Four changes went into the run, each from a report of runs 11 to 13.

* Bump plan. The drop check takes 9 bumps a rail on a 50 um grid for each
  rail, the rails' columns 25 um apart (Run 14a: Drop split and the bump
  plan).
* Clock tree. flow/cts_balance.tcl moves each gated clk branch towards the
  mean arrival after the tree is built. It added 9 clock buffers ahead of
  early gates and took one from the late gate of lane 1's multipole beats.
* scan_en. The shift mode leaves scan_en free, the flow repairs its hold, and
  the loads that repair_design left on the port (13) are moved behind a
  buffer of their own.
* ECO stage. make eco runs after routing. On this run it found setup at
  +45.1 ps and hold at +7.8 ps (fast corner) on the router's database and
  passed it on unchanged, so the ECO changed no cell:

  ::

     ECO before: setup wns 45.1 ps, tns 0.0 ps, 0 endpoints failing; hold wns 39.9 ps slow, 7.8 ps fast, 0 endpoints failing
     ECO repair not needed: setup wns 45.1 ps, hold wns 7.8 ps
     ECO cells (fillers left out): 50479 before, 50479 after

  The repair path of the stage was tried on the database of run 13 with a
  forced repair. Its first version cleared only the 8 nets touched by 4 hold
  buffers, and the router then began its first pass with 440,934
  violations, because it does not keep the wires of the rest. The stage now
  removes every signal wire after a repair and routes the block again. That
  version ran through repair (402 cells new or resized) and into routing,
  and was stopped in the router's first pass to free the machine for this
  run. A second forced repair on the database of run 16 resized or added 465
  cells and routed with 4 threads beside run 17. It passed the router's
  first two passes (10,785 violations after the second) and was still in
  the third when the session ended, so a full ECO route has not been seen to
  finish.

2 Figures
=========

The figures of runs 13 and 16 are listed in the following table. Run 13's
drop figures are those of its own sign-off run, with the old feed points.

===================================  ===============  ===============
Figure                               Run 13           Run 16
===================================  ===============  ===============
Setup slack, func, SS                +25.0 ps         +45.1 ps
Hold slack, func, FF                 +9.6 ps          +9.1 ps
Hold slack, shift, SS                not timed        +39.9 ps
Static drop, VDD                     2.86 %           2.74 %
Static drop, VSS                     3.13 %           2.79 %
clk spread at the registers          70.5 ps          49.9 ps
clk insertion, latest and mean       295.9, 262.3 ps  294.8, 264.8 ps
Port registers from the mean         +32.4 ps         +22.1 ps
Placed cells                         47,438           47,330
Power, workload                      111.3 mW         111.3 mW
DRC rules failed, router markers     0, 0             0, 0
Mutants, all and control             29/30, 19/20     30/30, 20/20
===================================  ===============  ===============

The clock figures are from scripts/check_targets.tcl at SS, midway between
early and late arrival. Sign-off's port window check gives the same 22.1 ps
for the port registers. The drc check ran its deck on 41 of the die's 204
windows, as sign-off draws them, and judged 0 rules failed, leaving out
21,014 markers in 16 rules that stock blocks break too.

3 Clock tree
============

The registers of each kind of branch arrive as listed in the following table
(SS, ps, run 16).

===================================  ======  ======  ======  ======
Branch                               Pins    Min     Mean    Max
===================================  ======  ======  ======  ======
Ungated leaves of clk                717     244.9   262.5   279.5
Lane stages S4 to S10 (gated)        2,300   246.5   264.1   288.3
Emitter and operator data (gated)    544     251.7   256.9   261.0
Broadcast and operator words         290     267.1   273.5   278.0
Multipole beats (gated, ports)       288     267.9   278.2   286.9
Sequencer (gated)                    54      280.6   282.5   285.0
Macro clock pins                     10      269.7   285.1   294.8
===================================  ======  ======  ======  ======

The insertion of about 265 ps comes from the depth of the tree. A register
on the ungated tree sits seven or eight BUFx12 levels from the port, the
delay buffers that the tree builder adds for balance among them, and a gated
register sits behind the clock gate and two more levels below it, each level
about 30 ps at SS. The macros are the latest sinks, because each hangs on a
buffer of its own below a leaf's parent net with a long wire to its pin
edge. They set the top of the spread, and the early ungated leaves its
bottom. A macro moved one level up would arrive about 30 ps earlier, which
takes time from the paths into the banks, so that was not tried without a
run. The balance step works on estimated wires before routing, where the
spread went from 51 to 40 ps, and routing added about 10 ps to it.

4 Worst paths
=============

scripts/worst_paths.tcl split the worst paths of the sign-off run
(build/signoff/m2l). The five worst setup paths in func at SS are listed in
the following table (ps). Skew is the capture latency less the launch
latency.

=====  ======  =======  ======  =====  ======  ==================================================
Rank   Slack   Skew     Launch  Wire   Cells   Path
=====  ======  =======  ======  =====  ======  ==================================================
1      45.1    -135.2   65.7    88.6   8/4     u_core_reset_sync to lane 3 u_gate_s6 ENA
2      49.1    -133.1   65.7    87.7   8/4     u_core_reset_sync to lane 3 u_gate_s7 ENA
3      50.2    -132.9   65.7    86.7   8/4     u_core_reset_sync to lane 3 u_gate_s8 ENA
4      57.0    -36.2    239.8   18.0   13/2    lane 2 accumulator bank, rdata_out[32] to wdata_in[50]
5      62.0    \-       734.5   38.3   3/1     le_tready to u_leout u_head_gate ENA
=====  ======  =======  ======  =====  ======  ==================================================

The reset paths end on the clock gates' enables, which are clocked about
135 ps before the reset synchronizer that launches them. Their time goes
into that skew, 293 ps in four buffers that carry the reset across the die,
and the gate's 88 ps setup time. They are not stall paths, although the
enable also takes the stall. The lane 2 read-modify-write path that limited
runs 12 and 13 now has +57.0 ps. The five worst hold paths in func at FF are
listed in the following table. Every endpoint is a bank's write data, with
the bank's 50 ps hold time.

=====  ======  ======  ======  =====  =====  ================================================
Rank   Slack   Skew    Launch  Wire   Cells  Path
=====  ======  ======  ======  =====  =====  ================================================
1      9.1     +42.2   40.5    2.7    4/1    lane 1 s10_result_imag[3] to accumulator bank
2      10.5    +17.5   46.1    4.6    2/0    lane 3 s9_result_imag[7] to working bank
3      11.0    +17.4   45.5    4.9    2/0    lane 3 s9_result_real[16] to working bank
4      11.3    +18.0   45.2    6.2    2/0    lane 3 s9_result_real[7] to working bank
5      11.4    +18.5   46.3    5.5    2/0    lane 3 s9_result_imag[4] to working bank
=====  ======  ======  ======  =====  =====  ================================================

In shift, the worst setup path is the status snapshot into the interrupt
register (+620.1 ps at SS, bounded by its 1.0 ns maximum delay), and the
worst hold path is lane 2's s5_pass[1] into the broadcast unit's scan input
(+39.9 ps at SS, +9.1 ps at FF on the bank path above). No limiting path is a
stall or operator-broadcast path.

The worst paths from scan_en in shift are listed in the following table.

======  ===========  ==========  ======================================
Corner  Setup        Hold        Worst endpoints
======  ===========  ==========  ======================================
SS      +4,060.5 ps  +91.0 ps    lane 2 s10_result_imag[15] SE; u_opbuf word_source SE
FF      +4,810.1 ps  +33.4 ps    the same
======  ===========  ==========  ======================================

The scan_en tree is up to 31 buffers deep (1.52 ns at SS), and its earliest
load is 5 buffers from the port.

5 What was not run or stays open
================================

* The ECO stage's repair path has not been seen to finish a full route (see
  section 1). On this run it was not needed.
* The drc deck ran on a sample of 41 of 204 windows, as sign-off draws them.
* The drop is judged at the typical corner (TT power, 0.70 V), as the sign-off
  check does by default. Against the 0.63 V of the SS corner the same 19.5 mV
  would read 3.1 %, and the supply current at SS is about the same as at
  TT, so the drop at the SS corner is not shown to meet 3 %. No drop run at
  SS was made.
* Power, drop and every path through a macro rest on the abstract SRAM views,
  so they are estimates. The sign-off adds the specification's 40 mW of macro
  power to the views' own 49.9 mW, so the drop was judged with 89.9 mW of
  macro power, not with the specification's power alone (run 26).
* The hand-off views were checked for port agreement only. They have not
  been read by a chip-level router or timing run.
