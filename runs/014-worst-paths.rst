=====================================================
Worst paths of runs 11 to 13, and scan_en in shift
=====================================================

This record splits the worst sign-off paths of flow runs 11, 12 and 13 into
their parts, finds why setup slack fell from +67.1 ps (run 11) to +26.4 ps
(run 12), and times the scan_en network in shift. No new layout was made.

1 Method
========

scripts/worst_paths.tcl opens one mode and corner in an openroad session, as
sign-off does. It reads the libraries listed in that sign-off run's timing
script (with its patched sequential views), the routed database and the
parasitics that sign-off extracted from it, the committed SDC with
``clock_tree_built`` set, propagated clocks, on-chip variation analysis,
recovery, removal and clock-gating checks, and the parasitics again after the
SDC. Each worst path is split into the clock latencies at the launching and
capturing pins, the clock-to-output delay (or the input arrival at a port),
the wire delay, and the cells after the launch with the buffers among them.
The parts must add up to the endpoint's arrival, or the script fails.

.. code-block:: text

   M2L_WORST_SIGNOFF=build/signoff/run13 M2L_WORST_MODE=func M2L_WORST_CORNER=SS \
     openroad -no_splash -no_init -threads 1 -exit scripts/worst_paths.tcl

Sign-off timed its own extraction (``parasitics/SS.spef`` and ``FF.spef`` of
each sign-off run). The flow's ``6_final.spef`` gave the same five worst setup
and five worst hold paths in func of each run to 0.1 ps. The worst func slacks
below equal those of the sign-off reports, and the shift figures of run 13
equal those of the sign-off run in section 5. The outputs are in
build/worstpaths/.

2 Worst Paths
=============

The five worst setup paths in func at SS are listed in the following table.
Times are in ps. Skew is the capture latency less the launch latency, so a
negative skew costs setup. Launch is the clock-to-output delay, or the input
arrival at a port. Cells counts the cells after the launch, with the buffers
among them after the slash.

===  =====  ======  =======  ======  =====  =====  ======  ===============================================
Run  Rank   Slack   Skew     Launch  Wire   Cells  Cell    Path
                                                   delay
===  =====  ======  =======  ======  =====  =====  ======  ===============================================
11   1      67.1    \-       767.1   6.6    7/4    255.1   le_tready to u_leout/u_tail_gate ENA
11   2      77.3    \-       767.1   6.3    6/4    239.1   le_tready to u_leout/u_head_gate ENA
11   3      78.1    \-       767.1   65.8   7/4    314.1   le_tready to u_leout le_tdata[26] D
11   4      79.0    +8.0     127.7   22.8   15/4   698.5   lane 2 s10_first to lane 2 accumulator bank
11   5      79.7    \-       767.1   66.2   7/4    312.2   le_tready to u_leout le_tdata[28] D
12   1      26.4    -37.5    239.8   15.3   16/5   637.3   lane 2 accumulator bank, rdata_out[32] to wdata_in[47]
12   2      29.9    -37.5    239.8   16.6   15/4   632.4   same bank, rdata_out[32] to wdata_in[61]
12   3      59.3    \-       730.0   28.3   4/1    243.1   le_tready to u_leout/u_tail_gate ENA
12   4      60.1    -156.7   66.1    92.6   8/4    514.2   u_core_reset_sync to lane 3 u_gate_s6 ENA
12   5      65.3    -37.5    239.8   15.0   14/3   598.7   same bank, rdata_out[32] to wdata_in[51]
13   1      25.0    -36.2    239.8   18.7   16/5   636.5   lane 2 accumulator bank, rdata_out[32] to wdata_in[47]
13   2      39.1    -36.2    239.8   18.7   15/4   622.4   same bank, rdata_out[32] to wdata_in[61]
13   3      51.0    -156.2   65.4    98.4   8/4    518.9   u_core_reset_sync to lane 3 u_gate_s6 ENA
13   4      56.5    \-       729.9   33.3   3/1    214.0   le_tready to u_leout/u_head_gate ENA
13   5      61.0    \-       729.9   28.4   4/1    239.4   le_tready to u_leout/u_tail_gate ENA
===  =====  ======  =======  ======  =====  =====  ======  ===============================================

On the bank-to-bank paths the read and write clock pins share one buffer, and
reconvergence pessimism gives back about 36 ps of the skew shown. The five
worst hold paths in func at FF are listed in the following table. Here a
positive skew costs hold, and every endpoint is a macro pin with a 50 ps hold
time.

===  =====  ======  ======  ======  =====  =====  ======  ===============================================
Run  Rank   Slack   Skew    Launch  Wire   Cells  Cell    Path
                                                  delay
===  =====  ======  ======  ======  =====  =====  ======  ===============================================
11   1      7.1     +21.7   45.0    10.0   2/1    31.8    u_opbuf write_data[108] to operator SRAM 0
11   2      7.9     +21.9   43.0    14.4   2/1    30.5    u_opbuf write_data[100] to operator SRAM 0
11   3      8.1     +60.8   41.0    3.3    5/3    82.7    lane 2 s10_result_imag[8] to accumulator bank
11   4      10.1    +60.2   44.8    6.6    5/0    76.9    lane 2 s10_result_imag[10] to accumulator bank
11   5      10.5    +16.3   45.0    8.0    2/1    31.8    u_opbuf write_data[108] to operator SRAM 1
12   1      11.2    +43.4   44.0    15.9   3/2    52.6    u_bcast hub_read_addr[1] to lane 2 working bank
12   2      12.0    +30.8   41.6    5.3    3/1    38.3    u_opbuf write_address[0] to operator SRAM 0
12   3      12.2    +29.1   26.3    5.8    5/3    67.2    lane 2 s9_result_real[12] to working bank
12   4      12.2    +16.0   46.2    4.8    2/0    35.2    lane 3 s9_result_imag[7] to working bank
12   5      12.4    +32.8   41.5    4.7    3/1    57.0    lane 1 s9_out_index[3] to accumulator bank
13   1      9.6     +31.1   26.4    5.2    5/3    67.0    lane 2 s9_result_real[12] to working bank
13   2      9.8     +43.5   43.4    15.7   3/2    52.2    u_bcast hub_read_addr[1] to lane 2 working bank
13   3      10.8    +17.7   45.0    5.9    2/0    35.6    lane 3 s9_result_imag[14] to working bank
13   4      11.0    +17.8   45.8    5.1    2/0    35.9    lane 3 s9_result_imag[12] to working bank
13   5      11.8    +16.8   46.4    4.7    2/0    35.6    lane 3 s9_result_imag[7] to working bank
===  =====  ======  ======  ======  =====  =====  ======  ===============================================

The worst paths in shift, with scan_en left free as in section 5, are listed
in the following table. The setup path is bounded by set_max_delay 1.0 ns
with the clock latency ignored. The hold path runs from the scan_en port to a
scan enable with no cell between.

===  =====  ======  ======  ======  =====  =====  =====  ================================================
Run  Check  Corner  Slack   Launch  Wire   Cells  Cell   Path
                                                  delay
===  =====  ======  ======  ======  =====  =====  =====  ================================================
11   setup  SS      660.0   62.5    14.4   7/1    238.5  u_status_sync snapshot_events[2] to irq_register
11   hold   SS      -26.8   273.2   16.4   0/0    0.0    scan_en to lane 0 u_cmac s6_imag[35] SE
11   hold   FF      -20.8   160.8   8.9    0/0    0.0    scan_en to lane 0 u_cmac s6_imag[35] SE
12   setup  SS      602.4   64.7    17.0   5/0    297.3  u_status_sync snapshot_events[4] to irq_register
12   hold   SS      -32.9   245.7   18.8   0/0    0.0    scan_en to lane 0 u_cmac s6_imag[42] SE
12   hold   FF      -21.2   144.4   11.4   0/0    0.0    scan_en to lane 0 u_cmac s6_imag[42] SE
13   setup  SS      592.7   65.1    18.0   5/0    305.7  u_status_sync snapshot_events[4] to irq_register
13   hold   SS      -35.9   244.5   18.7   0/0    0.0    scan_en to lane 0 u_cmac s6_imag[42] SE
13   hold   FF      -23.1   144.1   11.5   0/0    0.0    scan_en to lane 0 u_cmac s6_imag[42] SE
===  =====  ======  ======  ======  =====  =====  =====  ================================================

3 Fall of Setup Slack from Run 11 to Run 12
===========================================

Two changes landed between the runs, both from the sign-off of run 11 (Run 12:
Discrete grid stacks and the northeast bank moved). The M6 to M8 via arrays
became stacks of four columns every 2.7 um, and the northeast (lane 2)
accumulator bank was lowered by 8.64 um until its pin channel cleared the
keep-out, with the lane 3 accumulator bank below it lowered by 2.16 um. The
block was rebuilt from the floorplan.

The limiting path moved from the emitter's clock gate (le_tready, +67.1 ps in
run 11 and +59.3 ps in run 12) to the read-modify-write of the lowered bank,
from its read data through the 32-bit local-accumulator add to its write data.
The same path is compared across the runs in the following table.

==============================  =========  =========  =========
lane 2 rdata_out[32] to         Run 11     Run 12     Run 13
wdata_in[47], SS
==============================  =========  =========  =========
Slack                           +207.9     +26.4      +25.0
Skew and clock adjustment       -32.8      -31.2      -30.0
Macro clock-to-output           239.8      239.8      239.8
Wire delay                      9.9        15.3       18.7
Cells (buffers)                 12 (1)     16 (5)     16 (5)
Cell delay                      459.6      637.3      636.5
Buffer delay                    43.7       178.6      177.8
==============================  =========  =========  =========

Of the 181.5 ps lost, the clock accounts for 1.6 ps and the wire delay for
5.4 ps. The rest is in the cells, and the logic is the same eleven cells in
both runs. Hold repair put four more buffers (135 ps) on carry nets of the add
that this path shares with shorter paths into the write data. One
carry-lookahead cell, an AOI221x1, was placed at x = 98.1 um with its five
loads at x = 130.5 to 132.4 um. Its net carries 13.3 fF (4.1 fF in run 11)
with a 225 ps slew, which costs 49 ps in that cell and 26 ps in the next one.
The other cells gained back 32 ps.

The cause is the lowered bank, not the grid. The lane 2 accumulator bank (MY)
faces its pins east, while most of the lane's s10 result registers sit west of
the lane 2 working bank at about x = 96 um, so the add spans both banks. In run
11 a 6.56 um channel was left between the lane 2 and lane 3 accumulator banks
(y = 51.76 to 58.32 um), and the placer put 87 cells of lane 2 there, among
them the accumulator hold registers. The lowering closes that channel (the
banks are 0.08 um apart in run 12, with no cell between), so the add was split
between x = 96 to 101 um and x = 130 to 134 um, and hold repair then placed its
buffers on the shared carry nets.

A grid that took routing resources would show as longer wires across the block.
Instead the wire length grew by 0.8 % (247,773 to 249,649 um), M7 carried 1,278
um of signal wire, the mean setup slack of each lane stayed within 7 ps and
that of the operator buffer, loader and emitter within 12 ps, and only the lane
2 accumulator bank's pins fell (from 1 to 9 of its 78 endpoints under 100 ps).
Placement alone moves such paths by about 40 ps from run to run. The worst add
of lane 0 lost 38 ps and that of lane 3 gained 42 ps with no change near them,
so part of the figure is chance.

The worst read-modify-write path of each accumulator bank is listed in the
following table (setup slack in ps, SS).

======  ======  ======  ======
Lane    Run 11  Run 12  Run 13
======  ======  ======  ======
0       172.8   134.5   118.3
1       103.0   90.8    89.7
2       114.2   26.4    25.0
3       92.4    134.0   134.8
======  ======  ======  ======

4 Stall and Operator-Broadcast Paths
====================================

No limiting setup path is a stall or operator-broadcast path. The worst path
launched by the stall registers has +269.6, +338.0 and +328.1 ps in runs 11, 12
and 13, and the worst from u_bcast, u_opbuf or u_seq has +276.9, +286.0 and
+284.9 ps. The reset path to the lane 3 clock gate (+51.0 ps in run 13) ends on
the enable that the stall also drives, since the gate opens on
``!stall || rst``, but it is launched by the reset synchronizer. Its time goes
into 156 ps of skew, because the gate is clocked ahead of the registers behind
it, 289 ps in four buffers that carry the reset across the die, and the gate's
80 ps setup time.

The hold path from u_bcast hub_read_addr[1] to the lane 2 working bank read
address (+9.8 ps in run 13) belongs to the bank address broadcast. It meets
hold. Its time goes into 43.5 ps of skew (the bank clock arrives late against
the hub register), the bank's 50 ps hold time and two buffers of 42.6 ps.

5 scan_en in Shift
==================

Both sign-off modes held scan_en by case analysis, so the tree from the port
to 4,292 scan enables and clock-gate test enables was timed in neither. The
shift constraints now leave it free, with its 4.0 ns input budget at the 10 ns
shift clock. The timing checks of sign-off were run on the routed block of flow
run 13:

.. code-block:: text

   signoff run signoff/m2l.toml -D results=build/run13 --only timing,crossings --out build/scanen/run13 -j 3

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.035863 ns (at least 0), scan_en to gen_lane[0].u_lane/u_cmac/s6_imag[42]$_DFF_P_/SE; 13 of 13628 endpoints miss, by 0.4313 ns in all
         fail hold/shift/TT: -0.028668 ns (at least 0), scan_en to gen_lane[0].u_lane/u_cmac/s6_imag[42]$_DFF_P_/SE; 13 of 13628 endpoints miss, by 0.3379 ns in all
         fail hold/shift/FF: -0.02307 ns (at least 0), scan_en to gen_lane[0].u_lane/u_cmac/s6_imag[42]$_DFF_P_/SE; 13 of 13628 endpoints miss, by 0.2721 ns in all

The figures of scan_en on run 13 are listed in the following table.

=====================================  ===========  ===========  ===========
Figure                                 SS           TT           FF
=====================================  ===========  ===========  ===========
Worst setup slack from scan_en         +4,155.1 ps  +4,603.6 ps  +4,852.6 ps
Worst hold slack from scan_en          -35.9 ps     -28.7 ps     -23.1 ps
Endpoints missing hold                 13           13           13
Total hold miss                        431.3 ps     337.9 ps     272.1 ps
=====================================  ===========  ===========  ===========

The port drives 15 scan enables of lane 0's S6 registers directly, with no
buffer. The input is timed from the mean clock arrival (244.5 ps at SS, early)
and reaches those pins 18.7 ps later, but their clock comes through lane 0's
s6 clock gate at 282.9 ps. The other 4,277 loads hang on a buffer tree up to
27 buffers deep (1.39 ns at SS), which passes hold. Runs 11 and 12 miss in the
same way (-26.8 and -32.9 ps at SS). The flow constraints of these runs cut
hold from scan_en, so the flow neither buffered the port's own loads nor
repaired them. They now time that hold as the shift mode does, so the next
flow run is to add about 36 ps at SS and 23 ps at FF on those 13 pins. The
port also needs a buffer of its own, which the flow's port buffering did not
give it.

Nothing else in the timing checks changed. Setup in shift is still +592.7 ps on
the snapshot bound, the 9,388 other setup endpoints of shift, D and SI pins
among them, were timed before and are unchanged, and func is untouched. The
port registers of shift now include every scan flop (4,193 on clk), with a
worst spread of 36.9 ps against the 0.5 ns shift window. The exceptions fell
from 22 to 21 and the timed endpoints rose from 18,984 to 23,276, so
runs/signoff.csv needs a new record. With scan_en free, the crossing check
searches shift too (with scan_en taken as 0), and the two reset entries of the
sign-off configuration now name both modes. It then passes, 8 of 8.

6 Open Items
============

* The hold misses from scan_en and the unbuffered port fail sign-off on flow
  runs 11 to 13. They stand until a flow run with the new flow constraints,
  and a buffer at the port, is signed off.
* The lane 2 accumulator add straddles both banks of its lane. A channel
  between the two east accumulator banks, or the add kept on the bank's pin
  side, was not tried.
* Paths into the macros rest on their typical-only views and are estimates.
* worst_paths.tcl was seen to fail on a missing parasitics file and on a pin
  pattern that matches nothing. It checks no target, so it has no test in
  tests/.

Flow run 16 carried the scan_en fixes: its sign-off passes hold in shift
(+39.9 ps at SS, +9.1 ps at FF), with the worst hold from scan_en at +91.0 ps
at SS and +33.4 ps at FF, and the port drives buffers only (Run 16: make
signoff from a clean checkout). Its lane 2 read-modify-write path has
+57.0 ps.
