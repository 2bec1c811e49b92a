=====================================================
m2l Multipole-to-Local Translation Engine
=====================================================

1 Design
========

The m2l block translates multipole expansions into local expansions for the
electrostatics accelerator, which carries 16 identical copies. It is one flat
ASAP7 block named ``m2l`` with the core clock ``clk`` at 1.0 GHz and the
register clock ``pclk`` at 200 MHz, signed off at SS, 0.63 V, 100 C.

Each of ``LANES`` lanes owns one target cell for a sweep. All lanes step through
the same interaction-list offset together, so every operator entry is read once
and broadcast to all lanes. A step applies three passes to each lane's source
expansion: rotation to the translation axis, translation along it and rotation
back. The result is added into the lane's local expansion, which leaves the
block when the sweep ends. ``LANES`` is a parameter of the top with the value 4.

The port-level behaviour, the register map and the stream formats are given in
the Interface Specification. The findings of the design review are kept in the
Design Review.

2 Number Formats
================

An expansion holds 36 complex coefficients (n, m) for n = 0..7 and m = 0..n,
stored at index n(n+1)/2 + m. Negative orders follow from conjugate symmetry.
The formats below are fixed so that the block is bit-exact against the
reference model.

============================  ===============================================
Quantity                      Format
============================  ===============================================
Source coefficient            18-bit two's complement real and imaginary parts
Pass 1 and pass 2 result      18-bit two's complement real and imaginary parts
Operator entry                16-bit two's complement real and imaginary parts
Real product                  34 bits, exact
Lane accumulator              48 bits per part
Local accumulator             32 bits per part, two's-complement wrap
Local expansion out           24-bit two's complement real and imaginary parts
============================  ===============================================

The fixed shifts are listed in the following table. A shift of s takes the
value v to v / 2^s rounded to nearest with ties to even, then saturated to the
output width.

===========================  =====  ===========  ==========================
Output                       Shift  Width        Operator scale
===========================  =====  ===========  ==========================
Pass 1 (rotation)            14     18 bits      2^14 (range -2 to 2)
Pass 2 (translation)         12     18 bits      2^12 (range -8 to 8)
Pass 3 (rotation back)       14     18 bits      2^14 (range -2 to 2)
Local expansion out          4      24 bits      not applicable
===========================  =====  ===========  ==========================

Rounding of v by s is exact integer arithmetic: q = floor(v / 2^s) and
r = v - q 2^s. When r > 2^(s-1), or r = 2^(s-1) and q is odd, q is incremented.
The result is then clamped to the output range (-2^17 to 2^17 - 1 for
18 bits). A pass 3 result is sign-extended to 32 bits and written into the
local accumulator in the first step of a sweep, and added to it in every later
step. The local accumulator wraps at 32 bits, which a sweep of up to 16,384
steps cannot reach. The 24-bit output saturates only after at least 1,025
steps in one sweep.

Each operator entry multiplies one source term. For an entry with source S and
operator W the complex product is

* direct: re = Wr Sr - Wi Si, im = Wr Si + Wi Sr
* conjugate: re = Wr Sr + Wi Si, im = Wi Sr - Wr Si

Conjugation is a choice of sign on the two products that involve Si. The
18-bit imaginary part is never negated, because -(-2^17) does not fit in
18 bits. The two real products of each part are added exactly and summed over
the row in the 48-bit lane accumulator, which cannot overflow for a row of at
most 15 entries.

3 Operator Pattern
==================

A step walks the fixed nonzero pattern below, one entry a cycle, in the order
given. Entries are numbered e = 0..947 across the step. Pass 1 holds entries
0 to 371, pass 2 entries 372 to 575 and pass 3 entries 576 to 947.

Rotation pass (passes 1 and 3)
   Rows are the outputs (n, m) in index order. The row for (n, m) has 2n + 1
   entries for m' = -n, -n+1, ..., n. Entry m' reads the input term
   (n, abs(m')), through the conjugate when m' < 0. A pass has 372 entries.

Translation pass (pass 2)
   Rows are the outputs (j, k) in index order. The row for (j, k) has 8 - k
   entries for n = k, k+1, ..., 7, each reading the input term (n, k) directly.
   The pass has 204 entries.

Pass 1 reads the source vector and writes the pass 1 vector. Pass 2 reads the
pass 1 vector and writes the pass 2 vector. Pass 3 reads the pass 2 vector and
writes the local accumulator. The first entry of a row clears the lane
accumulator, and the last entry's sum is rounded and written as that row's
output.

Four entries fill a 128-bit operator word. Entry e lies in word e / 4 (integer
division), bits 32 (e mod 4) + 31 down to 32 (e mod 4). A step uses words 0 to
236 of an operator buffer, and words 237 to 255 are delivered but never read.

Operator values
---------------

Lengths are in cells, and an offset is the target centre minus the source
centre. Expansions use the Racah-normalized harmonics C(n,m) with the
Condon-Shortley phase. A multipole coefficient is M(n,m) = sum of q r^n
conj C(n,m), a local coefficient is L(j,k) = sum of q conj C(j,k) / r^(j+1),
and both fold as X(n,-m) = (-1)^m conj X(n,m). Pass 1 holds conj D(n)[m,m']
and pass 3 holds D(j)[k',k] in the entry of output k that reads input k', where
D is the Wigner matrix defined by C(n,m)(Q r) = sum over m' of
D(n)[m,m'] C(n,m')(r) for the rotation Q = Ry(-theta) Rz(-phi) that turns the
offset onto +z, with the factor (-1)^m' in each entry for m' < 0.
Pass 2 holds (-1)^(j+k) (j+n)! / (sqrt((n-k)! (n+k)! (j-k)! (j+k)!) d^(j+n+1))
2^(j+2-n) for the distance d.

Stored values are scaled by degree as listed in the following table, so that
rotation entries stay within 1 in magnitude and translation entries within 4.5
for offsets whose largest component is 2 or 3 cells. Entries are rounded half to
even and saturated to 16 bits, and none saturate for the 316 offsets of the
interaction list.

=====================================  ==================
Value                                  Stored as
=====================================  ==================
Source coefficient, degree n           M 2^(n+12)
Pass 2 and pass 3 coefficient, degree  L 2^(j+14)
j
Emitted coefficient, degree j          L 2^(j+10)
=====================================  ==================

4 Units
=======

The units and their planned sizes are listed in the following table. Each unit
is one module in its own file. SRAMs, clock gates and synchronizers are
instantiated only through wrappers.

==========================  ===================  ==============================  =============
Unit                        Module               Macros                          Planned cells
==========================  ===================  ==============================  =============
Operator buffer and fill    m2l_opbuf            2 x fakeram_256x128             with sequencer
Sequencer                   m2l_seq              none                            4,000 with spine
Broadcast spine             m2l_bcast            none                            with sequencer
Lane (x LANES)              m2l_lane             fakeregfile_128x64,             10,250 each
                                                 fakeregfile_64x64
Complex multiplier          m2l_cmac             none                            in the lane
Rounding                    m2l_round            none                            in the lane and emitter
Multipole loader            m2l_mpload           none                            with the streams
Local-expansion emitter     m2l_leout            none                            with the streams
Stall control               m2l_stall            none                            with the streams
APB registers               m2l_apb              none                            5,000 with the streams
==========================  ===================  ==============================  =============

The wrappers are m2l_opram (fakeram_256x128), m2l_workbank
(fakeregfile_128x64), m2l_accbank (fakeregfile_64x64), m2l_clock_gate (an ICG
cell with its test enable on ``scan_en``) and m2l_sync (a two-stage
synchronizer). Each macro has a simulation model written from its Liberty pins.
The model has two ports where the Liberty has two, overwrites the addressed
word on a write, and drives X on its read data after any clock edge without a
read.

Each lane's working bank holds three regions of 36 words, one coefficient a
word in bits 35..0 (imaginary part in 35..18, real part in 17..0). The source
vector is at words 0 to 35, the pass 1 vector at words 36 to 71 and the pass 2
vector at words 72 to 107. The local-accumulator bank holds one coefficient a
word, imaginary part in bits 63..32 and real part in 31..0.

5 Pipeline
==========

The pipeline of the sequencer, the spine and the lanes moves as one. Every
stage register carries a valid bit, and a cycle without an issued entry sends a
bubble. The stages are listed in the following table. An edge "ending" a stage
is the clock edge that moves an entry out of it.

=====  ============================================================================
Stage  Work
=====  ============================================================================
S0     sequencer register: entry number, pass, input index, output index, row
       start, row end, conjugate flag, first-step flag
S1     operator SRAM read of word e / 4 at the edge ending S1, when e mod 4 = 0
S2     entry select from the SRAM output, or from the operator word register
S3     hub register of the spine; working bank read at the edge ending S3
S4     lane copy of the entry and controls; bank data captured at the edge ending S4
S5     radix-4 Booth partial products compressed to carry-save form for the
       four real products
S6     complex combine with conjugate signs, carry-propagate add
S7     48-bit accumulate, cleared at row start
S8     pass shift, rounding and saturation at row end
S9     working bank write at the edge ending S9 (passes 1 and 2), or
       local-accumulator read at that edge (pass 3 after the first step)
S10    local-accumulator add and write at the edge ending S10
=====  ============================================================================

A pass cannot start until the previous pass has written its last result. The
last entry of a pass is written at the edge ending its S9, and the first entry
of the next pass is read at the edge ending its S3, so the sequencer leaves six
bubbles between passes. A step issues 948 entries and 12 bubbles. A step of a
sweep follows the previous step without a gap only when the loader reports its
whole source vector written (``vector_written``, set at the edge after the last
lane writes coefficient 35). Otherwise it is issued at the edge after
``vector_written`` is set or at the previous step's last accumulator write,
whichever comes first, so that a source stall of its pass 1 never holds an
older step. The first step of a sweep is issued only after the previous
sweep's last accumulator write, so that the emitter can start (Design Review,
finding R12). With the streams keeping up, a step takes 960 cycles in a sweep
and 970 at the start of a sweep, against the limit of 1,050 cycles.

6 Stall and Stream Control
==========================

6.1 Global stall
----------------

The global stall is one registered condition, copied into one register for
each lane and one for the spine. The copies are kept through synthesis. A
stall freezes the sequencer, the spine and every lane pipeline register, their
clock-gate enables, and the macro reads and writes that the pipeline issues.
It never freezes the operator fill, the multipole loader, the emitter or the
stall control, because these clear the conditions.

The conditions are evaluated in every cycle for the valid entries in S0, S1
and S2. They are listed in the following table.

=========================  ======================================================
Condition                  Unmet when
=========================  ======================================================
Source not loaded          a pass 1 entry reads input index i and some lane has
                           fewer than i + 1 coefficients of the current source
                           vector written
Accumulator not emitted    a pass 3 row end of a sweep's first step writes
                           output index k, and the emitter has not yet issued the
                           read of coefficient k in every lane of the previous
                           sweep
=========================  ======================================================

A condition seen in cycle c is registered at the end of c and loads the stall
copies at the end of c + 1, so the first frozen edge ends cycle c + 2. An
entry in S0 in cycle c can reach S2 by then and is held there. Because the
conditions are also evaluated for the held entries in S1 and S2, the stall
lasts until the entry's condition is met. An entry leaves S2 only when its
condition was met two cycles earlier, so its S3 read or S10 write always follows
the write or read that it waits for.

6.2 Macro outputs under a stall
-------------------------------

A macro output is not held after an edge without a read. Each macro read is
therefore paired with a capture, as follows.

* Operator word. The operator word register loads the SRAM output in the cycle
  after every read, stalled or not. S2 selects from the SRAM output in that
  cycle and from the register otherwise. A new word is read only at an
  unfrozen edge, when the last entry of the previous word leaves S2, so the
  register never loses a word that S2 still needs.
* Working bank data. The stage register after the macro is frozen with its
  stage. A holding register catches the macro output at the first frozen edge
  after a read, and the stage register loads from the holding register at the
  next unfrozen edge.
* Local-accumulator data. The pass 3 read of a step after the first of a
  sweep is used from the read port in the next cycle, without a holding
  register, because no stall meets that cycle. The accumulator condition
  holds only a sweep's first step, which reads nothing, and the source
  condition holds only a pass 1 entry; a step starts behind another only
  with its whole vector written (section 5), so no source stall arises while
  an older step is in flight. Both facts are proved on the sequencer, spine
  and stall unit (tests/formal/seq_stall/run.sh).

6.3 Operator buffer
-------------------

The two operator SRAMs are used in turn. The fill writes 256 words into the
next free buffer, and the buffer is full when its last word is written. A step
starts only when its descriptor has been accepted and its buffer is full. The
buffer becomes free at the step's last word read (word 236, at the edge ending
S1 of entry 944), and ``op_tready`` rises in the cycle after that edge. A
single-port operator SRAM is never read and written in the same step.

6.4 Multipole loader
--------------------

Multipole beats are interleaved by lane. Beat b of a vector goes to lane
b mod LANES and holds two coefficients in index order. Each lane has a staging
register for one beat, whose two coefficients are written into the lane's
source region one a cycle. A pass 1 or pass 2 result takes the working bank's
write port only in a cycle in which it is written, and the staged coefficient
then waits one cycle. During a stall the loader always has the port.

The loader accepts the next step's vector only after pass 1 of the current
step has issued its last read, so the vector of a step is written while the
previous step runs passes 2 and 3.

6.5 Emitter
-----------

The emitter reads each lane's local-accumulator bank after the last step of a
sweep has written it, lane 0 first, rounds each coefficient to 24 bits and
sends two coefficients a beat. Backpressure on ``le_tready`` pauses only the
emitter. Pass 3 of the next sweep's first step then waits at each row end whose
coefficient the emitter has not yet read. The local-accumulator read port is
never shared in one cycle, because the first step of a sweep writes the
accumulator without reading it and every later step follows the emitter's last
read.

7 Clocks, Resets and Modes
==========================

The clocks are listed in the following table. They are asynchronous to each
other.

=======  ======  =================  ============  =====================
Clock    Port    Functional period  Shift period  Uncertainty (setup, hold)
=======  ======  =================  ============  =====================
clk      clk     1.0 ns             10 ns         30 ps, 8 ps
pclk     pclk    5.0 ns             10 ns         30 ps, 8 ps
=======  ======  =================  ============  =====================

Every crossing goes through a synchronizer wrapper and is bounded at 1.0 ns (0.909 ns in the 1.1 GHz grade) by
set_max_delay. Core status reaches the APB registers by a toggle handshake,
whose data register is stable while the pclk side captures it. The core
answers a toggled request by loading the snapshot and copying the request to
its acknowledge, and the snapshot carries that acknowledge as its phase. The
core reset forces the acknowledge low without an answer, while the snapshot,
which has no reset, keeps its phase. The pclk side sends its next request
whenever the synchronized acknowledge equals its request, but captures the
snapshot only when the phase equals the request too, so a forced acknowledge
never delivers a snapshot a second time.

Each domain has its own active-low reset, ``rst_n`` for clk and ``presetn`` for
pclk. Each is synchronized by two stages in its own domain and then used
synchronously, because no ASAP7 scan flop has an asynchronous reset. Every
clock-gate wrapper enables its clock while its domain's synchronized reset is
asserted, so registers behind a closed gate are reset too. The minimum lengths,
and the power-up order in which ``rst_n`` is asserted before ``presetn`` ends,
are given in the Interface Specification, section Resets.

The modes are ``func`` and ``shift``. In func ``scan_en`` is held at 0 by case
analysis. In shift both clocks run at 100 MHz and ``scan_en`` is left free, so
that its own tree is timed from its 4.0 ns input budget, setup and hold, and
both the functional and the scan inputs of every flop are timed at 10 ns
(m2l Design Review, finding R15). The flow times the hold of ``scan_en`` in the
same way, and the port drives buffers only.
Every flop is a scan flop. Scan has 16 chains in the clk domain and one in the
pclk domain, and no chain mixes clocks or ends on a synchronizer's first stage.
The scan ports stand in the RTL with the outputs tied low until the flow
stitches the chains.

8 Floorplan
===========

The outline is a 1.4:1 rectangle at 54 % starting utilization, counted as
synthesized cell area plus macro area over the core area with the keep-out
included. The outline is fixed at RTL freeze from the measured synthesis area.

The outline was fixed at RTL freeze from the synthesized area as listed in the
following table (flow run 11, synthesis of the frozen RTL). The core is the
cell and macro area over 0.54, shaped 1.4:1 and rounded to the row and site
grids, and the die adds a margin of 1.08 um on each side.

==============================  ===================
Quantity                        Value
==============================  ===================
Synthesized cell area           5,413.2 um2
Macro area                      4,868.9 um2
Core, width x height            163.728 x 116.370 um
Core area                       19,053.0 um2
Die, width x height             165.888 x 118.530 um
Die area                        19,662.7 um2
Keep-out, width x height        41.472 x 39.420 um
==============================  ===================

The keep-out for the process and thermal monitor occupies the northeast corner,
a quarter of the width by a third of the height. It holds a hard placement
blockage and a routing blockage on M1 to M5. Signals route on M1 to M7, and M8
and M9 carry only power.

The operator SRAMs stand upright at the west edge with their pin edges facing
east, and the operator stream pins lie on the west edge beside them. The
multipole pins share the west edge away from the operator pins. The hub of the
spine lies at the centroid of the core left after the keep-out and the operator
SRAMs with their channels, about 0.56 W and 0.46 H from the southwest corner.
The four lanes form a 2 x 2 arrangement around the hub, each lane's two banks
as a pair within about 30 um of the hub. The emitter sits against the east edge
below the keep-out, the descriptor pins on the south edge below the hub, and
the APB block at the south edge. Every macro keeps orientation R0 or MY, and a
channel of 8 um is left in front of each pin edge, of which the first 2 um are
a hard blockage and the rest a soft one.

The power grid has follow-pin rails on M1 and M2, a mesh on M5 and M6 that also
crosses every macro's M4 supply pins, and a top mesh on M8 and M9. The M9
straps are the block's supply pins, and only vias land on M7. The
specification gives the macro power for the drop analysis as 6 mW for each
fakeram_256x128, 4 mW for each fakeregfile_128x64 and 3 mW for each
fakeregfile_64x64, 40 mW over the ten macros. The sign-off adds this power to
the macros' own power from their Liberty views, 49.9 mW over the ten macros
at the sustained workload, so the drop of releases 1.0 and 1.1 was judged with
89.9 mW of macro power (run 26). The limit is 3 % of the supply on each rail.

The drop figures assume the following bump plan, which the chip must provide
over each copy of the block. Each rail has its bumps on a square grid of
50 um, and the VSS grid is offset from the VDD grid by 25 um in x, so that
bump columns alternate between the rails. Over the die the array holds three
columns and three rows of each rail, centred on the die, and each bump lands
on the nearest M9 strap of its net.

==============================  ===================================
Bump plan                       Value
==============================  ===================================
Pitch within a rail             50 um in x and y
VDD columns, x                  20.44, 70.44, 120.44 um
VSS columns, x                  45.44, 95.44, 145.44 um
Rows for both rails, y          9.27, 59.27, 109.27 um
Bumps                           9 VDD, 9 VSS
==============================  ===================================

Each bump is modelled as one feed point on one strap, which overstates the
drop under a real pad that lands on several straps of its net. The earlier
plan of flow runs 11 to 13, with 12 VDD and 9 VSS points, loaded each VSS
point with a third more current than a VDD point (m2l Design Review, finding
R14).

The clock enters on the south edge below the hub. The macros' clock pins are
balanced with the flops, and registers on port paths lie within 30 ps of the
mean clock arrival.

9 Targets
=========

The targets are listed in the following table.

=======================================  =====================================
Target                                   Limit
=======================================  =====================================
Setup at SS, 5 % OCV                     no negative slack, both modes
Hold at SS and FF                        no negative slack, both modes
SLVT share                               at most 28 % of cells
Static IR drop                           at most 3 % on each rail
Offset step, sustained workload          at most 1,050 cycles over 40 steps
Timing exceptions on stall and operator  none
broadcast paths
=======================================  =====================================

The block is one flat level, so sign-off times it whole and no flat timing
across a hierarchy of hardened blocks is needed.

10 RTL Freeze
=============

The RTL was frozen at commit 1d88e9b, after the first whole sign-off run on the
routed block had passed the bench, gate simulation, equivalence, the RTL
comparison, coverage and mutants. A later RTL change needs a reason from a
report, a review finding or a failing test.
