==============================
m2l Interface Specification
==============================

1 Ports
=======

The block's ports are listed in the following table. Every stream follows
AXI4-Stream or valid/ready rules: a transfer happens at a rising clk edge where
valid and ready are both high, and a source must hold valid and data until the
transfer.

=============  ===  =====  =====  ===============================================
Port           Dir  Width  Clock  Function
=============  ===  =====  =====  ===============================================
clk            in   1             core clock, 1.0 GHz
rst_n          in   1      async  core reset, active low
pclk           in   1             register clock, 200 MHz
presetn        in   1      async  register reset, active low
op_tdata       in   128    clk    operator word
op_tvalid      in   1      clk    operator word valid
op_tlast       in   1      clk    last word of an operator buffer
op_tready      out  1      clk    operator word accepted
mp_tdata       in   72     clk    two multipole coefficients
mp_tvalid      in   1      clk    multipole beat valid
mp_tlast       in   1      clk    last beat of a source vector
mp_tready      out  1      clk    multipole beat accepted
desc_data      in   32     clk    step descriptor
desc_valid     in   1      clk    descriptor valid
desc_ready     out  1      clk    descriptor accepted
le_tdata       out  96     clk    two local-expansion coefficients
le_tvalid      out  1      clk    local-expansion beat valid
le_tlast       out  1      clk    last beat of a sweep
le_tready      in   1      clk    local-expansion beat taken
psel           in   1      pclk   APB select
penable        in   1      pclk   APB access phase
pwrite         in   1      pclk   APB write
paddr          in   12     pclk   APB byte address
pwdata         in   32     pclk   APB write data
prdata         out  32     pclk   APB read data
pready         out  1      pclk   APB ready
pslverr        out  1      pclk   APB error
irq            out  1      pclk   interrupt, level, active high
scan_en        in   1             scan shift enable, 0 in functional mode
scan_in        in   17            scan chain inputs
scan_out       out  17            scan chain outputs
=============  ===  =====  =====  ===============================================

2 Streams
=========

2.1 Descriptor
--------------

Each accepted descriptor names one offset step. Its fields are listed in the
following table.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
0        FIRST     first step of a sweep; pass 3 writes the local accumulator
1        LAST      last step of a sweep; the emitter sends the sweep after it
7:2      reserved  must be 0
15:8     TAG       reported in STATUS when the step completes
31:16    reserved  must be 0
=======  ========  ===========================================================

The block keeps a sweep-open flag, set by a step without LAST and cleared by a
step with LAST. It is clear after reset. A descriptor whose FIRST bit is not
the inverse of the sweep-open flag is a sequence error. The step then runs with
FIRST taken as the inverse of the flag, and EVENT.DESC_SEQ is set. A
descriptor with a reserved bit set runs with the reserved bits ignored and sets
EVENT.DESC_RSVD. A step with FIRST inside an open sweep therefore adds to
the local accumulator rather than restarting it, and a sweep that is never
closed by LAST is never emitted. The sweep-open flag and both checks are applied when a descriptor is
accepted. ``desc_ready`` is high while the block holds no accepted
descriptor that has not yet started.

2.2 Operator stream
-------------------

An operator buffer is 256 beats. Beat w is operator word w, and entry 4w + j
lies in bits 32j + 31 down to 32j, with the real part in the low 16 bits and
the imaginary part in the high 16 bits. Buffers belong to steps in the order of
their descriptors. The block counts beats: ``op_tlast`` is expected on beat 255
of each buffer and only there. A missing or misplaced ``op_tlast`` sets
EVENT.OP_LAST and changes nothing else. ``op_tready`` is high while the buffer
being filled is free, so the stream can run one buffer ahead of the step in
progress. A buffer becomes free at the edge that reads its word 236, which ends
S1 of entry 944 of its step, and ``op_tready`` rises in the cycle after that
edge.

Words 237 to 255 of a buffer are never read, and their contents have no
effect.

2.3 Multipole stream
--------------------

A source vector is 18 x LANES beats (72 for 4 lanes), one vector for each
step. Beat b goes to lane b mod LANES and holds coefficients 2 (b div LANES)
and 2 (b div LANES) + 1 of that lane's vector. Coefficient 2i lies in bits
35..0 and coefficient 2i + 1 in bits 71..36, each with the real part in the low
18 bits. The block counts beats, and ``mp_tlast`` is expected on the last beat
of each vector only. A missing or misplaced ``mp_tlast`` sets EVENT.MP_LAST.
The vector of step s + 1 is accepted only after pass 1 of step s has issued its
last read, at the edge that ends S3 of entry 371. ``mp_tready`` is low until
that edge and can be high from the cycle after it. Outside reset and that wait,
``mp_tready`` is low only while the lane of the next beat still holds a
coefficient of its previous beat that is not yet written. A lane writes the
two coefficients of a beat in the first two cycles after the beat is accepted
in which no pass 1 or pass 2 result is written, so a vector offered while no
step runs is accepted at one beat a cycle.

2.4 Local-expansion stream
--------------------------

After the last step of a sweep, 18 x LANES beats leave the block. Lane 0's
coefficients come first, two a beat in index order, then lane 1's and so on.
Coefficient 2i lies in bits 47..0 and coefficient 2i + 1 in bits 95..48, each
with the real part in the low 24 bits. The emitter reads the first coefficient
at the second edge after the sweep's last local-accumulator write and offers
the first beat from the sixth edge after that write, so that the beat can be
taken at the seventh. With ``le_tready`` high the emitter offers one beat every
third cycle on average, in pairs two cycles apart, so a sweep of 72 beats
leaves in about 216 cycles. ``le_tlast`` is high on the last
beat of the sweep, and EVENT.SWEEP_DONE is set when that beat is taken. While
``le_tvalid`` is low, ``le_tdata`` and ``le_tlast`` keep the values of the last
beat offered, and they are 0 after reset.

The emitter reads one coefficient at each edge, the two of a beat at
consecutive edges, but it reads the first coefficient of a beat only while
fewer than two earlier beats are read and not yet taken. While it waits with
two such beats, a beat taken at edge T lets the first coefficient of the next
beat be read at edge T + 1.

2.5 Step timing
---------------

A step starts at a rising clk edge E, and the next descriptor, when it is
offered, is accepted at edge E + 1. Entry e of the step, in pass p, is in S0 in
the cycle that ends at edge E + 1 + e + 6 (p - 1), one cycle later for every
frozen edge before it, and the step's last local-accumulator write is at edge
E + 970. When the next step's descriptor and operator buffer are ready, the
next step starts at edge E + 960 or at edge W + 2, whichever is later, where W
is the edge at which the last lane writes coefficient 35 of the next step's
source vector, but not after edge E + 970, so that a source stall of the new
step never holds an older step. The first step of a sweep that follows another
sweep starts at edge E + 970 (m2l Multipole-to-Local Translation Engine,
section 5). Each frozen edge of the step moves E + 960 and E + 970 one cycle
later, and no step starts at a frozen edge. A step starts no earlier than the
edge after its descriptor is accepted and the second edge after the last beat
of its operator buffer is accepted (the buffer is full from the edge after
that beat), and at the later of these two edges once the previous step has
made its last local-accumulator write or after a core reset.

When the stall condition of an entry (m2l Multipole-to-Local Translation Engine,
section 6.1) is unmet from the cycle that ends at edge S, in which the entry is
in S0, until the cycle that ends at edge R, and no other entry's condition is
unmet, edges S + 2 to R + 2 are frozen and the step takes R - S + 1 cycles
longer. A condition met by the cycle that ends at edge S freezes no edge. The
source condition for input index i is met from the cycle after the edge at
which the last lane writes coefficient i, and the accumulator condition for
output k from the cycle after the edge at which the emitter reads coefficient
k of the last lane.

For example, the pass 3 row end for output 30 (n = 7, m = 2) is step entry 872
and is in S0 in the cycle that ends at edge E + 885. When the emitter of the
previous sweep waits with beats 67 and 68 read and not taken, and beat 67 is
taken at edge T, coefficient 30 of lane 3 is read at edge T + 1. The row end
then freezes max(0, T - E - 883) edges.

3 Registers
===========

The registers are in the pclk domain and are listed in the following table.
Addresses are byte addresses, and only aligned word accesses are defined.
``pready`` is high in every pclk cycle outside reset. ``prdata`` is 0
outside the access phase of a read, and ``pslverr`` is 0 outside the access
phase of an erroneous access. An access to an
unlisted address, or a write to a read-only register, completes with
``pslverr`` high and changes nothing, and such a read returns 0.

=======  ===========  ======  ==========================================================
Address  Name         Access  Contents
=======  ===========  ======  ==========================================================
0x000    ID           RO      0x4D324C01
0x004    CONFIG       RO      bits 3:0 LANES
0x008    STATUS       RO      bit 0 BUSY, bit 1 SWEEP_OPEN, bits 15:8 TAG of the last
                              completed step
0x00C    STEP_COUNT   RO      steps completed since the core reset, wrapping at 2^32
0x010    EVENT        RW1C    bit 0 OP_LAST, bit 1 MP_LAST, bit 2 DESC_RSVD,
                              bit 3 DESC_SEQ, bit 4 SWEEP_DONE, bit 5 STEP_MATCH
0x014    IRQ_ENABLE   RW      bits 5:0, one for each EVENT bit
0x018    STEP_TARGET  RW      bits 31:0, the STEP_COUNT at which STEP_MATCH is set
=======  ===========  ======  ==========================================================

STEP_TARGET and EVENT.STEP_MATCH are added in release 1.1. In release 1.0,
0x018 is unlisted, EVENT and IRQ_ENABLE hold bits 4:0, and bit 5 of both
reads 0 and ignores writes. STEP_TARGET is 0 after presetn.

BUSY is high while a descriptor is held, a step is in progress, the pipeline
holds an entry or a sweep is being emitted. A step completes at its last
local-accumulator write. STATUS and STEP_COUNT have no reset value of their
own in the pclk domain. They are loaded by every snapshot, and the first
snapshot arrives within 60 ns after the later reset input rises. STATUS,
STEP_COUNT and EVENT bits 4:0 come from the core through the status handshake
and lag the core by at most 60 ns. EVENT.STEP_MATCH is formed in the pclk
domain at a delivery edge (section 3.1).

Outside both resets, a snapshot is delivered at every third rising pclk edge
(clk at 1.0 GHz, pclk at 200 MHz). A reset of either domain can shift these
edges. STATUS and STEP_COUNT change only at a delivery edge, and both take the
snapshot at that edge, as do the EVENT bits that it sets and ``irq``. EVENT bits
are set only at delivery edges. Two reads with no delivery edge between them
therefore return the same STATUS and STEP_COUNT.

An EVENT bit is set by
its event and cleared by writing 1 to it. When a set and a clear meet in one
pclk cycle, the bit stays set. Each core event sets its bit at one delivery
edge at most, whatever the timing of either reset, so a bit that the host has
cleared stays clear until a new event. ``irq`` is a register that is high while any EVENT bit and its IRQ_ENABLE
bit are both set. It changes at the same pclk edge as EVENT or IRQ_ENABLE.
All 12 address bits are decoded, so an unaligned address is unlisted. Bits
not named in the table read 0 and ignore writes.

3.1 Step-count match
--------------------

STEP_MATCH lets a host wait for a step count without polling. It is set at a
delivery edge D when all of the following hold, where N is the STEP_COUNT that
D delivers, H the STEP_COUNT held before D, and T the STEP_TARGET held before
D:

* N equals T,
* N differs from H, and
* H was loaded at a delivery edge after the synchronized presetn ended.

The first delivery edge after presetn ends therefore never sets STEP_MATCH,
and neither does the first after power-up, where H has no defined value. The
bit is set once each time the delivered count reaches the target, so a count
that stays at the target sets it only at the delivery that brings it there.
Outside a core reset, STEP_COUNT changes at most once in 960 clk cycles and a
snapshot is delivered every 15 ns (15 clk cycles at 1.0 GHz), so no count value is skipped
between two deliveries. A core reset can replace a count that has not yet been
delivered by 0, and that count is then never delivered or matched. Each
delivery edge compares the complete 32-bit values, with no ordering, so a
target below the count is not a match. "Held count" below always means the
STEP_COUNT as last delivered, which can lag the core's count by up to 60 ns.

Where a request meets the comparison, the outcome is fixed as listed in the
following table.

=================================  ==============================================
Case                               Outcome
=================================  ==============================================
STEP_TARGET written in the cycle   The edge compares the old target. The new
of a delivery edge                 target is compared from the next delivery edge.
                                   If the count reaches the new target at that
                                   same edge, STEP_MATCH is not set until the
                                   count next reaches it.
STEP_TARGET written equal to the   Not set by the write or by the deliveries that
held count, or below it            keep that count. Set when a delivery next
                                   brings the target, after a core reset or a
                                   wrap. A target above the held count is set by
                                   the delivery that brings it, even if the core
                                   had reached it before the write.
Core reset (rst_n)                 The first delivery after the core reset ends
                                   carries 0. With a target of 0, that delivery
                                   sets STEP_MATCH unless the held count was
                                   already 0. A count reached shortly before the
                                   reset may never be delivered (see above).
First delivery after presetn       Never sets STEP_MATCH. A count that reaches
                                   the target at that delivery, or while presetn
                                   is asserted, is not reported until it next
                                   reaches the target.
First delivery after power-up      As after presetn. The held count has no reset
                                   value. With the power-up order of section 5,
                                   irq and the EVENT read are known from the end
                                   of presetn.
Wrap of STEP_COUNT at 2^32         The count goes from 2^32 - 1 to 0. A target of
                                   0 is then reached again and STEP_MATCH is set.
A set and a write of 1 to          The bit stays set, as for every EVENT bit.
STEP_MATCH in one pclk cycle
=================================  ==============================================

4 Shared Resources
==================

Where two requests can meet on one resource, the outcome is fixed as listed in
the following table.

==========================  ========================================================
Resource                    Outcome
==========================  ========================================================
Working bank write port     A pass 1 or pass 2 result is written in its S9 cycle
                            when the pipeline is not stalled. The loader writes in
                            every other cycle. The loader never writes an address
                            that a pass reads in the same step.
Local-accumulator read      Pass 3 reads only after the first step of a sweep, and
port                        the emitter reads only between a sweep's last write and
                            the next sweep's first-step completion, so the two
                            never meet.
Operator buffer             The fill writes only a free buffer and the step reads
                            only a full one, so one SRAM is never read and written
                            in the same cycle or step.
APB access against core     A core event and a write of 1 to the same EVENT bit in
status                      the same pclk cycle leave the bit set. STATUS and
                            STEP_COUNT are captured together, so a read sees one
                            snapshot. A write of STEP_TARGET at a delivery
                            edge takes effect after that edge's comparison
                            (section 3.1).
==========================  ========================================================

5 Resets
========

The resets are listed in the following table. A reset's minimum length covers
the two synchronizer stages, one edge through the clock gates, and the
handshake with the other domain.

========  ==============  ====================================================
Reset     Minimum length  Effect
========  ==============  ====================================================
rst_n     32 clk cycles   Clears the core: operator buffers free, descriptor
                          dropped, sweep closed, loader and emitter empty,
                          pipeline empty, stall low. SRAM contents are kept
                          but never read before they are written again. The
                          APB registers keep their values. STATUS and
                          STEP_COUNT keep their values until the first
                          snapshot after the reset, which shows the cleared
                          core, and TAG then reads 0 until a step completes.
                          Core events up to 20 ns before rst_n falls may be
                          lost. A snapshot already delivered is never
                          delivered again, so no event is reported twice.
                          At power-up, rst_n must be asserted no later than
                          32 clk cycles before presetn first rises (for
                          example low from power-up) and held for its
                          minimum length, and it may be released before or
                          after presetn.
presetn   8 pclk cycles   Clears EVENT, IRQ_ENABLE, STEP_TARGET and ``irq``.
                          The core runs on, and core events while presetn is
                          asserted are lost. Core events up to 20 ns before
                          the release may still be reported. STEP_MATCH is
                          never set by the first delivery after the release
                          (section 3.1).
========  ==============  ====================================================

After power-up, either reset can be applied alone, or with the other in any
order and overlap. The power-up order of ``rst_n`` is needed because the
register side takes the state of the status handshake from the core's
acknowledge while ``presetn`` is asserted, and the acknowledge has a defined
value only after a core reset. The acknowledge is cleared at the third clk
edge after ``rst_n`` falls and reaches the pclk domain two pclk edges later,
while the synchronized ``presetn`` is released at the second pclk edge after
``presetn`` rises. The order therefore needs ``rst_n`` to fall at least three
clk cycles and one pclk cycle (8 ns at 1.0 GHz) before ``presetn`` rises, and
32 clk cycles leave 24 ns. If ``rst_n`` falls later, STATUS, STEP_COUNT,
EVENT and ``irq`` are undefined, and EVENT can hold bits set from the core's
state before its reset, until both resets are applied again in the power-up
order.

Each reset input passes two synchronizer stages. The synchronized reset is
asserted from the second rising edge of its clock after the input falls, and
registers take their reset values at the third. It is released at the second
rising edge after the input rises, and the first transfer can happen at the
third. While
the synchronized ``rst_n`` is asserted, ``op_tready``, ``mp_tready``,
``desc_ready`` and ``le_tvalid`` are low. While the synchronized ``presetn`` is
asserted, ``pready``, ``pslverr``, ``prdata`` and ``irq`` are low. A transfer
offered in the first cycle after a reset ends is accepted as at any other time.
After ``rst_n`` the streams restart at the first beat of a buffer, a vector
and a sweep. Both clocks run during a reset.

6 Errors
========

The error responses are listed in the following table. No error stops the
block.

==============================  ================================================
Event                           Response
==============================  ================================================
op_tlast missing or misplaced   EVENT.OP_LAST, buffers framed by count
mp_tlast missing or misplaced   EVENT.MP_LAST, vectors framed by count
reserved descriptor bit set     EVENT.DESC_RSVD, bits ignored
FIRST disagrees with the sweep  EVENT.DESC_SEQ, FIRST taken from the sweep flag
APB to an unlisted address      pslverr, read data 0
APB write to a read-only        pslverr, no change
register
==============================  ================================================

7 Speed Grade m2l_1100
======================

The speed grade m2l_1100 (release 1.2) runs clk at 1.1 GHz (0.909 ns) with
the ports, registers and behavior of release 1.1. The figures
that depend on the clk period are listed in the following table for both
clocks. Everything else in this specification holds for the grade as written,
and the port budgets (m2l Integration Notes, section 8) stay the same in ps.

==============================  ======================  ======================
Figure                          clk at 1.0 GHz          clk at 1.1 GHz
==============================  ======================  ======================
Snapshot delivery               every third pclk edge,  every third pclk edge,
                                15 ns, 15 clk cycles    15 ns, 16.5 clk cycles
Shortest time between           960 ns                  872.7 ns
STEP_COUNT changes
rst_n minimum length            32 clk cycles, 32 ns    32 clk cycles, 29.1 ns
rst_n before presetn at         32 clk cycles, 32 ns    32 clk cycles, 29.1 ns
power-up (section 5)
Bound of each crossing and      1.0 ns                  0.909 ns
asynchronous reset input
Status lag behind the core      at most 60 ns           at most 60 ns
Offset step, sustained          974 clk cycles,         974 clk cycles,
workload (sign-off bench)       974 ns                  885.4 ns
==============================  ======================  ======================

A count still changes far less often than a snapshot is delivered, so no
count value is skipped at either clock.

