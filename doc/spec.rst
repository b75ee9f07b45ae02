==========================
Buncrana-ARE specification
==========================

Buncrana-ARE is the FP8 all-reduce engine of the accelerator's I/O chiplet. Four
die-to-die ports each deliver one gradient block per port clock: 32 elements in
OCP E4M3 (256 bits), an 8-bit power-of-two block scale and a 16-bit tag. For each
tag the engine aligns the four contributions of each lane to the largest of the
four scales and adds them in fixed point. It then adds the lane's error-feedback
residual, picks a new shared scale from the largest of the 32 results, rounds
each lane back to E4M3 and sends the block to the inter-package ring. The
rounding error of each lane becomes the next residual, which streams to and from
the chip's memory fabric. Configuration packets arrive on port 0 and are answered
on the ring, in stream order with the data blocks.

The engine is built in the ASAP7 kit with a 909 ps core clock. It holds about
108,000 placed instances and 35 SRAM macros in three levels. Pins, packet
formats, registers and the outcome of each conflict are given in the Buncrana-ARE
interface document, and what chip integration must provide is in the integration
notes.

Levels and units
================

================  ===========================================  ============================
Level             Units                                        Macros
================  ===========================================  ============================
``are_top``       port receivers, header FIFOs, pop control,   9 x 64x64 (4 header FIFOs,
                  configuration decoder, header pipe, egress   5 egress FIFO)
                  FIFO, reset and clock wrappers
``are_slice``     port write sides, lane FIFOs, E4M3 decode,   4 x 64x64 (lane FIFOs)
                  alignment shifters, lane adders
``are_requant``   inbound residual stream, residual add,       10 x 128x64 (residual
                  block maximum, new scale, normalize, round,  windows and scales)
                  residual, outbound stream
================  ===========================================  ============================

The top places the slice four times (``u_slice0`` to ``u_slice3``) and the
requantizer once (``u_requant``). The macros are the kit's
``fakeregfile_64x64`` and ``fakeregfile_128x64``.

Slice ``k`` takes lanes ``8k`` to ``8k+7`` of each port, which are bits
``64k+63:64k`` of each port's data. A lane FIFO of a slice and the header FIFO of
the same port in the top are written in the same port clock cycle at the same
address, so a lane entry and its header always share an address. The requantizer
holds four inbound and four outbound window SRAMs (one per lane group of eight
lanes, 64 bits a block) and one scale SRAM for each direction.

The memories sit behind the wrappers ``are_fifo_ram`` (64x64) and
``are_resid_ram`` (128x64). Clock gates sit behind ``are_clock_gate``,
synchronizers behind ``are_sync`` and reset synchronizers behind
``are_reset_sync``. Both macros have separate write and read clocks and a
registered read. The residual SRAMs run both ports on ``core_clk``.

Each wrapper gates its write clock by its write enable and its read clock by
its read enable, through ``are_clock_gate``. A macro writes only on a write
clock edge with ``wen_in`` high, and its read register loads only on a read
clock edge with ``ren_in`` high and holds otherwise, so an edge with the enable
low changes nothing and the gates keep the function exactly. They were added in
release 1.2, because the macros' Liberty views charge 1.345 pJ on each edge of
each clock pin whatever the enables are, about 200 mW for the 35 macros on the
workload, while the enables are high in only 70% to 77% of its cycles (run
record Power breakdown of release 1.1). The saving comes from the idle cycles
at the start and end of a stream. While all four ports stream at one block per
port clock the port and ring clock pins are enabled in almost every cycle and
the core clock pins in about 91% of them, so the sustained saving is about
12 mW before the gates' own power, an estimate that rests on the macros'
typical-only views.

Sizes
-----

The datapath widths follow from one parameter, ``ACC_WIDTH``, the width of one
aligned contribution. It was planned at 24, with 20 to 28 allowed, and is set to
28 because that width brings the design nearest the planned 108,000 placed
instances (run record First synthesis and the accumulation width). Throughput
does not depend on it.

=============  ======  ==========================================================
Parameter      Value   Rule
=============  ======  ==========================================================
``ACC_WIDTH``  28      aligned contribution, signed
``GUARD``      9       ``ACC_WIDTH - 19``, bits kept below 2^-9 of the scale
``SUM_W``      30      ``ACC_WIDTH + 2``, lane sum of four contributions
``VAL_W``      31      ``ACC_WIDTH + 3``, lane sum plus residual
``SHIFT_W``    5       alignment shift, saturated at 31
=============  ======  ==========================================================

The largest E4M3 magnitude, 448, is 229,376 units of 2^-9, so a decoded element
needs 18 magnitude bits and 19 bits with its sign. Shifted left by ``GUARD`` it is
at most 117,440,512 (below 2^27), which fits the 28-bit contribution. Four of
them sum to at most 469,762,048, below 2^29, so the 30-bit lane sum never takes
the value -2^29 and that code is free to mark a NaN lane. A residual term adds at
most another 117,440,512, which gives at most 587,202,560, below 2^30, so the sum
plus residual fits ``VAL_W`` = 31. The four slices send 32 x 30 = 960 sum bits to
the requantizer.

The table compares the plan's estimates with the synthesized netlists at
``ACC_WIDTH`` 28, after the requantizer's stages were rebalanced for 909 ps and
the review fixes went in (run record Whole sign-off of revision A). Area is that
of the netlist, macros included.

=======================  =========  ===========  =========  ==========
Level                    Planned    Synthesized  Registers  Area (um²)
                                    cells
=======================  =========  ===========  =========  ==========
``are_top`` (own)        10,000     6,711        1,812      3,035.7
``are_slice`` (each)     18,000     11,054       1,542      2,389.8
``are_requant``          24,000     50,107       9,463      9,533.2
all levels, four slices  106,000    101,034
=======================  =========  ===========  =========  ==========

Placement, the clock trees and hold repair add about 30% to these counts, most
of it hold buffers on the input ports, so the routed design holds about 133,000
placed cells against the plan's 108,000 (the same record gives each level's
count). ``ACC_WIDTH`` was set from the synthesized counts before the hold
buffers were seen (run record First synthesis and the accumulation width). The
split across the levels is far from the estimates, and no level was padded or
cut to meet them. A slice holds 39% fewer cells than estimated, because the
decode, shift and add of eight lanes need fewer gates than the estimate allowed.
The requantizer holds twice its estimate. Each of its 32 lanes carries about 300
registers through its stages and two roundings (the output element and the
residual), which the estimate did not count. The top's own logic comes to two
thirds of its estimate. The outlines were derived again from these areas
(section Utilization).

Numerics
========

The rules in this section are bit exact. The reference model
(``model/are_model.py``) implements the same rules, and the test vectors in
``tests/cases/`` are generated from it.

Decode and alignment
--------------------

An element is ``s.eeee.mmm`` with bias 7 (OCP E4M3FN). The codes 0x7F and 0xFF
are NaN, and there is no infinity. The magnitude in units of 2^-9 of the block
scale is ``m`` when ``e = 0`` and ``(8 + m) << (e - 1)`` otherwise. A block scale
``S`` is E8M0, which multiplies the element's value by 2^(S-127), and ``S = 255``
is NaN.

The top computes ``S_max``, the largest of the four port scales, and sends each
port its shift ``min(S_max - S_p, 31)`` in the pop bundle. In each lane the slice
forms the contribution of port ``p`` as ``sign * ((mag << GUARD) >> shift_p)``.
The magnitude is shifted and truncated toward zero, and the sign is applied
after the shift. The lane sum ``L`` of the four contributions is a 30-bit two's
complement value in units of 2^(S_max-127-9-GUARD). A lane in which any port's
element is NaN sends the code -2^29 (only the sign bit set) instead of a sum.

Residual add
------------

Each data block comes with an inbound residual of 32 E4M3 elements ``r_i`` and a
residual scale ``R``. A NaN residual element reads as zero. The residual can lie
far above the block (a block with almost no gradient this step and a large
leftover error), so the two are added in the frame ``F = max(S_max, R)`` and the
term with the lower scale is shifted right:

* ``L' = L >>> min(F - S_max, 31)``, an arithmetic shift that rounds toward
  minus infinity.
* ``R'_i = sign * ((rmag_i << GUARD) >> min(F - R, 31))``, magnitude shifted
  and truncated toward zero.
* ``V_i = L' + R'_i`` in 31 bits, in units of 2^(F-127-9-GUARD).

A NaN lane keeps its NaN mark and has no ``V``.

New scale
---------

The requantizer ORs the magnitudes ``|V_i|`` of all non-NaN lanes into ``M``.
Only the leading one of the largest magnitude matters, and an OR keeps it, so no
comparator tree is needed. With ``p`` the position of the leading one of ``M``,
the new scale is ``S' = F + p - 17 - GUARD``, saturated to the range 0 to 254. If
``M`` is zero (all non-NaN lanes are zero, or all lanes are NaN), ``S'`` is 0.

The lanes are then normalized to the new scale by ``d = S' - F + GUARD``, and
``x_i = |V_i| * 2^-d`` is the exact magnitude in units of 2^-9 at scale ``S'``.
When ``S'`` is not saturated, ``d = p - 17``, and the largest lane lands in
[2^17, 2^18) units, which is 256 up to 512 at the new scale, the top binade of
E4M3. Since ``|V|`` is at most 587,202,560, ``p`` is at most 29 and ``d`` lies in
-17 to 12. A 31-bit value can carry a leading one at bit 30, so the shifter
covers -17 to 13. When ``S'`` saturates at 0, ``d = GUARD - F`` lies between
``p - 17`` and 9, and when it saturates at 254, ``d = 254 + GUARD - F`` lies
between 9 and ``p - 17``, so the range always holds.

Rounding
--------

Each ``x_i`` is rounded to an E4M3 magnitude at scale ``S'``. With
``k = floor(log2 x_i)`` the quantum is 2^(k-3) units for ``k >= 3`` and one unit
below (the subnormal range). Revision A rounds to the nearest multiple of the
quantum, ties to an even multiple. A rounded magnitude above 229,376 units (448)
becomes 448. The output element carries the sign of ``V_i`` and the rounded
magnitude. A magnitude that rounds to zero is encoded as 0x00, or as 0x80 when
``V_i`` is negative, and the negative zero is kept.

Residual
--------

The residual of a lane is the exact error ``error_i = sign * (x_i - rounded_i)``
in units of 2^-9 at scale ``S'``. It is stored at the residual scale
``S_r = max(S' - 2, 0)`` as the E4M3 code of ``error_i * 2^(S' - S_r)``, rounded
to nearest even in the same way and saturated at 448. When the scale is not
saturated, rounding and the saturation at 448 leave an error below 64 at the new
scale (``x_i`` is below 512), which is below 256 at ``S' - 2``,
so the residual is exact up to its rounding. When ``S'`` is saturated at 254
the error can be larger and the residual saturates. For example, four ports of
448 at scale 254 with a zero residual give 1,792 at scale 254, which rounds to 448
and leaves an error of 1,344, or 5,376 at scale 252.

A residual element carries the sign of its error. A negative error that rounds to
zero is encoded as 0x80, and an exact zero as 0x00. If every residual element of
the block has a zero magnitude (0x00 or 0x80), the residual scale is 0. The rule
compares magnitudes, so a residual of negative zeros also takes scale 0.

A zero residual must carry scale 0, whoever sends it. At a scale above the
block's ``S_max`` it would set the frame ``F``, and the floor shift of ``L'``
would then turn every small negative lane sum into -1 unit while small positive
sums become 0. The rule above keeps the engine from sending such a residual after an exactly
representable block, and the fabric has the same duty for the residuals it
supplies (section Residual streams).

Special cases
-------------

================================  ==========================================================
Case                              Result
================================  ==========================================================
NaN element in any port           the lane outputs 0x7F, and its residual element is 0x00
NaN block (``S_max = 255``)       scale 255, all elements 0x7F, all residual elements 0x00,
                                  residual scale 0
NaN residual element              read as zero
New scale above 254               254, elements saturate at 448
New scale below 0                 0, small lanes round in the subnormal range
Zero block (``M = 0``)            scale 0, elements 0x00 (0x7F for NaN lanes), residual
                                  scale 0
All-zero residual                 residual scale 0
================================  ==========================================================

Stochastic rounding (revision B)
--------------------------------

When a block's mode bit (``BUCKET[16]`` as it stood at the block's pop) is set,
revision B rounds each output element stochastically. A 16-bit value ``u_i`` for
lane ``i`` is added below the rounding point. The quantum ``q`` is split into
2^16 steps, and ``x_i + u_i * q / 2^16`` is truncated to a multiple of ``q``. A
lane therefore rounds up when the top 16 bits of its fraction plus ``u_i`` carry
out of 16 bits, and the fraction's bits below those 16 take no part. Saturation
at 448 is unchanged, and the residual is still rounded to nearest even.

One random source serves all 32 lanes. It holds a 32-bit state ``S``. A write to
``SEED`` loads ``S`` with ``seed ^ 0x9E3779B9``, and a state that comes out zero is
replaced by 1. A core reset loads ``S`` as if 0 had been written. The source steps
once for every data operation that the pop control issues, whatever its mode
bit, NaN blocks and blocks whose egress write a ring reset later drops included,
and whether or not ``BLOCKS`` still counts. The step is ``x ^= x << 13``,
``x ^= x >> 17``, ``x ^= x << 5``, with logical shifts of an unsigned 32-bit
value. Dropped heads, residual passes and configuration answers do not step it.

Each block's lane values are taken from the state after its own step, so the
first block after a seed write or a core reset already uses a stepped state. Its upper half
``H = S[31:16]`` and lower half ``L = S[15:0]`` are read as elements of GF(2^16)
with the field polynomial ``p = x^16 + x^5 + x^3 + x^2 + 1``, bit ``k`` being the
coefficient of ``x^k``. Lane ``i`` has the constant ``a_i`` whose coefficient of
``x^b`` is bit ``b`` of ``i`` (``b`` from 0 to 4), and

.. code-block:: text

   u_i = H ^ (a_i * L mod p)

Multiplying by ``x`` is a shift left by one, followed by an XOR with 0x002D when
bit 15 falls out. For example ``u_0 = H``, ``u_1 = H ^ L`` and ``u_2 = H ^ (x * L)``.
With ``S = 0x0001_8000`` after the step, ``u_0 = 0x0001``, ``u_1 = 0x8001`` and
``u_2 = 0x002C``. After a core reset the state is 0x9E3779B9, and the first data
block uses ``S = 0x510C_4619``, so ``u_0 = 0x510C`` and ``u_1 = 0x1715``.

The source has these properties, and no others are claimed:

* Each lane is unbiased. The xorshift step passes through all 2^32 - 1 nonzero
  states, and ``u_i`` takes every 16-bit value 2^16 times over that period (0
  one time fewer), because ``H`` enters it directly.
* No relation ties two lanes. For lanes ``i`` and ``j``, ``u_i ^ u_j`` is
  ``(a_i ^ a_j) * L`` with ``a_i ^ a_j`` not zero, so the pair fixes ``S``. The
  load and each step are one to one, so at every count of blocks after a seed
  write the pair takes a different value for each seed that gives a different
  state. Which lanes round up together therefore depends on the seed, although
  two seeds can still give the same set at some block.
* Three lanes are tied. Any two lanes fix ``S``, so at the same step
  ``(a_j ^ a_k) * u_i ^ (a_k ^ a_i) * u_j ^ (a_i ^ a_j) * u_k = 0`` for every seed.
  Four lanes whose indices XOR to zero (lanes 0, 1, 2 and 3, for example) have
  ``u_i ^ u_j ^ u_k ^ u_l = 0``. A 32-bit seed can not give three lanes' 48 bits
  a free choice, and the design review keeps the relation as an open weakness
  (case B4). With lanes 0 to 3 at the same fraction of one half, for example, an
  even number of them rounds up whenever their top bits are equal.
* Values of different blocks are fixed functions of the state, so a lane's value
  at one block count and another lane's at another are not claimed to be free of
  each other.

The seeds ``0x9E3779B8`` and ``0x9E3779B9`` both load the state 1. Revision A
holds no random source, ignores the mode bit and reads the seed as 0.

Pipeline and latency
====================

The latency is counted from the core clock edge at which the pop control's
output register asserts ``pop_valid`` (edge 0) to the edge at which the egress
FIFO samples the block's write (edge 11). It must be at most 14 core cycles. The
design uses 11, which leaves three cycles for revision B and for timing closure.

====  ============  ==========================================================================
Edge  Level         Register that captures
====  ============  ==========================================================================
0     top           pop control output: ``pop_valid[3:0]``, ``pop_shift[19:0]`` (port ``p`` at
                    ``[5p+4:5p]``), ``pop_clear[3:0]``
1     slice         pop bundle input registers, which drive the lane FIFO read
                    (``ren = pop_valid_q[p]``, ``raddr = rptr[p]``)
2     slice         the macro samples the read, shifts delayed one register
3     slice         decoded and aligned contributions with their NaN flags
4     slice         lane sums, the ``sum_data`` output register
5     requantizer   lane sums at the partition input (``sumK_data``)
6-9   requantizer   sum plus residual, leading one and new scale, shift per lane,
                    normalized value
10    requantizer   ``egr_*`` output register, which drives the egress macros
11    top           egress FIFO macros sample the write
====  ============  ==========================================================================

The read pointer ``rptr[p]`` of a slice clears on ``pop_clear_q[p]`` or on the
slice's core reset and otherwise steps by ``pop_valid_q[p]``. The header of each
operation travels through a pipe in the top: the pop control output (edge 0),
two top registers (edges 1 and 2, the second drives ``hdr_*``) and the
requantizer's input register (edge 3). The requantizer therefore sees a block's
header two cycles before its sums. Work may move between edges 6 and 9, but the
egress register stays at edge 10.

The block maximum is an OR of 32 magnitudes. Each lane group of eight ORs its
lanes, and the four group results are combined near the middle of the
requantizer, so the only wires that span the partition carry four group results
and one broadcast shift. In revision B the random source's lane values span it
too, a cycle before the rounding stage reads them. The new residual is computed after edge 10, off the
latency path, and written into the outbound window in operation order.

Flow control and the pop decision
=================================

Credits
-------

Each port returns one pulse on ``d2dP_credit`` for each FIFO entry that is
freed. An entry counts as freed only when it is popped, never when the prefetch
reads its header, so lane data that has not been read cannot be overwritten. The
pop pointer crosses to the port domain as a Gray pointer, and each step of it
becomes one credit pulse. After a port's link comes up the port side grants 64
credits, one pulse per port clock.

The header FIFO's write pointer crosses to the core as a Gray pointer. The lane
FIFOs' write pointers do not cross at all. Because the header and its lane
entries are written in the same port cycle, the pop control cannot see a header
whose lane data is not yet written.

Header prefetch
---------------

Each header FIFO entry is 64 bits: ``[15:0]`` tag, ``[23:16]`` scale, ``[25:24]``
type, ``[57:26]`` configuration data (port 0 only, pin data ``[31:0]``), the rest
zero. The header FIFOs are read through a two-entry prefetch, so the pop control
sees the type, tag and scale of each head before it pops and can pop in each
cycle.

The pop decision
----------------

The pop control runs in the core domain. It keeps ``expected_tag``, the tag of
the next residual, which is loaded from the inbound stream's start beat
(``res_start_tag``) after each core reset. Each cycle it takes at most one
action. It tries the rules in the order below and takes the first whose
condition holds and whose resources are held. A rule that waits for a resource
is passed over, so a lower rule can act in that cycle.

====  ===========================================  =========================================  =================================
Rule  Condition                                    Action                                     Reserves
====  ===========================================  =========================================  =================================
1     type 1 or 2 at the head of port 0            pop it alone (``pop_valid = 0001``, lane   one egress slot
                                                   entries discarded), execute it, send the
                                                   answer down the header pipe
2     type 3 at any head, or type 1 or 2 at the    pop it alone, count ``TYPE_DROPS``, send   nothing
      head of port 1, 2 or 3                       nothing (``hdr_valid = 0``), lowest port
                                                   first, one port per cycle
3     a data head behind ``expected_tag``, or      pop all such heads alone in the same       nothing
      behind another port's data head              cycle, count each in ``TAG_DROPS``
4a    four data heads with tag ``expected_tag``    pop all four, ``hdr_op = 0``,              egress slot, inbound residual,
                                                   ``hdr_smax`` = largest scale (255 if any   outbound slot
                                                   is 255), count ``BLOCKS``,
                                                   ``expected_tag + 1``
4b    four data heads with equal tag ahead of      pop nothing, send a residual pass          inbound residual, outbound slot
      ``expected_tag``                             (``hdr_op = 2``, ``hdr_tag =
                                                   expected_tag``), count ``RESID_SKIPS``,
                                                   ``expected_tag + 1``
====  ===========================================  =========================================  =================================

Before the start beat has arrived, ``expected_tag`` is unknown. Rules 1 and 2
act, rule 3 acts only on heads behind another port's head, and rule 4 waits.
After a core reset rule 4a also waits until the egress crossing has run again
(section Egress FIFO).

All reservations are taken at the pop, so no later stage can stall, and the pop
waits on nothing after it. The counts are:

* egress slots: 64 minus the slots reserved and not yet read by the ring side,
* inbound residuals: the ``res_in_avail`` pulses minus the residuals consumed,
* outbound slots: 128 after a core reset, minus the slots consumed, plus the
  ``res_out_free`` pulses.

The core clock gives 1.1 pop cycles for each port clock. The spare tenth covers
configuration packets, drops and residual passes, each of which takes a pop
cycle.

Egress FIFO
-----------

The egress FIFO is 64 entries deep and five macros wide. Four macros hold the
block's data and the fifth its type, tag and scale (282 of the 320 bits). Its
only writer is the requantizer's egress register, and a write is dropped while
the egress crossing is not running. The ring side keeps the next entry at the
memory output, sends it when it holds a ring credit and the entry is released,
and returns each entry read to the pop control's slot count through the read
pointer.

A data block is released once the fabric has taken its outbound residual, so no
block reaches the ring ahead of its new residual. The requantizer keeps a block
mark beside each slot's scale in the outbound window, and a register without
reset pulses ``res_out_taken`` in the cycle after the fabric takes the element
beat of a marked slot. The pulse is therefore still given for a beat taken at
the edge where a core reset takes effect. The egress FIFO's core side registers
each pulse, again without reset, and counts them into a release count, which crosses to the ring side as a Gray pointer.
Like the write pointer, the release count is held through a core reset and
cleared only while the core side is in CLEAR. The ring side counts the blocks
that it sends and sends a block only while that count is behind the release
count. A configuration answer needs no release, but it leaves only after the
blocks ahead of it.

A ring restart empties entries whose residuals the fabric may still take, and a
data block written while the crossing is down is dropped but keeps its residual.
The core side counts these blocks and releases nothing for their pulses. It
forgets the count in the clear after a core reset, when no pulse can be left.
After a core reset rule 4a waits until the egress crossing has run again, so no
data block is dropped then.

A block waits in the FIFO from its egress write until its element beat has been
taken. With groups of 32 at the full rate, the first block of a group is popped
about 34 core cycles before the last. Counted from the last block's pop, its
residual is written at edge 12, the group's scale beat issues at edge 14 and the
first block's element beat is taken at edge 17. The release then needs about 3
ring cycles to reach the ring side, and the freed slot about 4 core cycles to
reach the pop control, so 52 to 55 of the 64 entries are in use by this count.

Tag realignment
===============

Tags are block sequence numbers modulo 2^16, one higher for each data block of a
port's stream. A configuration packet carries a register address in its tag
field and takes no sequence number. Tag ``a`` is ahead of ``b`` when
``(a - b) mod 2^16`` lies in 1 to 32767, and behind when it lies in 32768 to
65535. All live tags (each sender's next tag, the tags in the FIFOs,
``expected_tag`` and the fabric's start tag until it has arrived) must lie
within 32,768 consecutive values, or "ahead" and "behind" lose their meaning.
Within that window the engine accepts any start tag.

The four streams may be out of step after a reset of one domain, or after a
sender has skipped a block. Rule 3 drops each head that is behind another
port's head or behind ``expected_tag``, until the four heads agree. If the heads
agree on a tag ahead of ``expected_tag``, rule 4b passes the inbound residual of
each missing tag to the outbound window unchanged. For example, with
``expected_tag`` = 100, port 0 holding blocks 99 and 102, ports 1 and 2 holding
block 102, and port 3 holding blocks 101 and 102, the pop control drops 99 as
stale and 101 as behind in one cycle. It then sends residual passes for 100 and
101 and pops block 102.

The outbound residual stream therefore carries each tag from the start tag on,
once and in order. A tag appears on the ring only when all four ports
delivered it and it was popped, and only after the fabric has taken its
outbound residual, which is then the computed one. Otherwise the outbound
residual is the inbound residual passed through.

Configuration
=============

A configuration packet is a header of type 1 (write) or 2 (read) on port 0. Its
tag is the register address, and pin data ``[31:0]`` is the write data, which the
top copies into the spare bits of header FIFO 0. The decoder executes a packet
when it is popped and sends the answer down the header pipe as ``hdr_op = 1``, so
the answer reaches the ring in pop order with the data blocks and the egress FIFO
has one writer. The registers are listed in the interface document (section
Configuration registers).

The top holds ``BUCKET`` (all 17 bits, unmasked) and the counters. It forwards
all writes, the ``SEED`` write included, and its read value down the header
pipe, and it sends ``BUCKET[16]`` as ``hdr_mode`` and ``BUCKET[15:0]`` as
``hdr_len`` with each operation. The requantizer masks bit 16 of the answer to 0
in revision A, holds ``SEED`` in revision B (reads it as 0 in A) and inserts the
identity. Revision B therefore changes only the requantizer.

Mode, length and seed take effect in pop order. A ``BUCKET`` write applies to
the operations popped after it, because the values travel with each operation,
and a ``SEED`` write reseeds the random source when its answer passes the
rounding stage, between the blocks popped before and after it.

Residual streams
================

The residuals stream in tag order, in groups of at most 32 blocks. A group is one
scale beat followed by one element beat per block. A scale of 255, which no
residual scale can take, ends a short group, so the stream frames itself. The
exact beat formats are in the interface document (section Memory fabric
streams).

The inbound side starts after each core reset with a start beat, whose tag
becomes ``res_start_tag`` (with a ``res_start_valid`` pulse). It holds each scale
beat in a register, writes each block's elements into the four inbound window
SRAMs and its scale into the inbound scale SRAM, and pulses ``res_in_avail`` once
per block written. A scale beat whose slot 0 is 255 is an empty group, and the
next beat is read as a scale beat again. The window holds 128 blocks, so the
fabric may run up to 128 blocks ahead of the pops. ``mem_in_ready`` falls when
the window cannot take the next beat. Because the inbound side needs no bucket
length, a change of ``BUCKET`` cannot misframe it.

After a core reset the fabric must start at the first tag whose outbound
residual it has not received, and send the inbound residuals from that tag on.
A residual is received when its element beat transfers. The fabric keeps every
element beat that it has taken, also those of a group that the reset cut short,
since the group's scale beat came first. Every earlier tag's new residual has
then reached the fabric, and from the start tag on the fabric still holds the
residuals that the engine has not replaced, so no residual is lost or applied
twice. A block leaves on the ring only after its residual has been taken, and on
a core reset the ring side still sends every entry ahead of the first block that
is not released (section Crossings). Every block on the ring therefore has its
new residual in the fabric, and every other tag keeps its old one. Every zero residual that the fabric sends, at the first step for
example, must have scale 0 (section Residual).

The outbound side sends a start beat of its own, carrying ``res_start_tag``, once
the inbound start beat has arrived. It closes a group at 32 blocks, on the block
that ends a bucket, or ahead of a configuration answer. It counts data blocks and residual passes with a nonzero
``hdr_len`` since the bucket began, and the block whose count reaches its
``hdr_len`` ends the bucket. A length lowered inside a bucket therefore ends it at
the next block, and operations with ``hdr_len`` = 0 neither count nor end a
bucket. A configuration answer writes no slot, so the outbound side then marks
the last slot written as the end of its group, or ends the group at once if its
gather has read that slot already. The answer leaves on the ring behind the
blocks ahead of it, and without this close it would wait for a group that may
never fill, or stop the pops once answers have filled the egress FIFO. The
32-block count goes on across such a close.

The gather reads each slot's scale and mark as soon as the slot is written, into
a register of 32 slots that holds consecutive groups in order from slot 0 up, as
many as fit. Each slot also marks the first block of its group, so a group ends
at the next group's first slot, or at the last slot read once the gather has
seen its end. A group's scale beat issues as its last slot is read, or later
when the element beats of the group before it end. Once a scale beat has left
the read stage, which it does at the next edge unless the fabric is holding the
output register, the groups above its group move down one slot a cycle, and the
gather reads on into the slots that this frees. A group of ``m`` blocks takes
``m`` + 1 beats, so the next group reaches slot 0 as the last of the ``m``
element beats issues, and groups of any lengths follow each other with no idle
cycle. When no gathered slot lies above the group, its slots are freed at once,
so a stream of full groups moves no data. Each slot read out is returned to the
pop control with a ``res_out_free`` pulse.

Beat rate
---------

A group of 32 blocks costs 33 beats. At one block per port clock (1,000 ps) the
fabric must carry 1.03125 beats per ns in each direction, against 1.1 beats per
ns that one beat per core cycle allows, which is 93.75% of core cycles. A bucket
of ``n`` blocks costs ``n + ceil(n/32)`` beats, so buckets of 10 blocks or more
keep the full block rate (a bucket of 10 needs exactly 1.1 beats a block).
Shorter buckets slow the pops through the residual reservations, and no data is
lost. A configuration answer that closes a group early costs one scale beat
more.

The ring carries blocks at the rate at which their residuals are taken. A cycle
in which the fabric holds back an outbound beat holds back the releases, and
once the few released blocks that wait for the ring side are sent, the ring
idles. The ring and the ports run at the same rate, so the ring never makes
such a cycle up. The full block rate therefore needs a fabric that takes each
outbound beat when it is offered.

Clocks, resets and modes
========================

=====================  ========  =========  ===================================================
Clock                  Period    Edge       Reaches
=====================  ========  =========  ===================================================
``core_clk``           909 ps    west       every level
``d2d0_clk`` to        1,000 ps  south      port receivers and header FIFO writes in the top,
``d2d3_clk``                                write sides of the slices
``ring_clk``           1,000 ps  north      egress FIFO read side
=====================  ========  =========  ===================================================

The six clocks are mutually asynchronous. There are two modes: ``func``, and
``shift``, in which all clocks run at 10 ns and ``scan_en`` is 1.

Clocks as built
---------------

Each level builds its own trees. A partition's timing views give the range of
its insertion delay, and its layout run also writes the mean arrival at its
registers for each clock and corner. After the top's trees are built, each
partition clock pin is brought to the top's own registers: the mean arrival at
the partition's registers (pin arrival plus the partition's mean) must equal the
mean at the top's registers of the same clock at the fast corner, where hold is
tightest, and comes within about 10 ps at the slow one. Where a partition is
late, the top's own registers and SRAMs are delayed behind their common tree
nets. An early partition pin gets delay buffers in front of it. The balance is
not exact: in release 1.3's trial layouts a slice's reference register came up
to 13 ps after the top's at FF, and the levels' references lay up to 25.5 ps
apart at SS. The budgets across the boundaries are therefore measured from the
reference registers of the levels at both ends (integration notes, section
Budgets across the boundaries).

Revision B's top is an ECO on revision A's routed top, so its tree is the one
balanced against revision A's views. Revision B's requantizer is laid out
again, and its own tree comes out with another mean latency. The ECO therefore
balances again the clock pins of each partition whose mean latencies differ
from those of revision A's views, by the same rule and cost: it resizes or
removes the delay buffers in front of the pin, or adds one, one step at a
time while the cost falls by more than 1 ps (``flow/rebalance.tcl``). The
slices' pins are left as revision A's tree has them. The top's own registers
keep their tree.

The SRAM clock gates are taken off the trees while they are built and then
hung on them, each through a BUFx16f of its own, a third of the way from the
chosen tree net's driver towards the macro, with the gate (ICGx8DC) beside the
macro's clock pin. The net lies on the path from the clock port to the nearest
register of the same clock, on the port's own net in the slice and two levels
below it in the requantizer and the top, and at the top never on a net that
leads to a partition pin. Each macro input needs 50 ps of hold, and so clocked
the macros lead the registers that launch into them.

Reset distribution
------------------

Each domain has its own active-low reset pin (``core_rst_n``, ``d2dP_rst_n``,
``ring_rst_n``). It is asserted asynchronously at the pin, synchronized once in
the top by ``are_reset_sync`` (asynchronous assertion, release on the second
edge) and then passes two more registers on the way to its users. The first is a
top register that drives the partition's ``*_rst_n`` input, and the second sits
inside the partition. The top's own logic uses a copy with two registers of its
own, so all copies of a domain leave reset in the same cycle, on the fourth
clock edge after the pin is released at the earliest. Registers use synchronous
resets, because the ASAP7 scan flops have no reset pin, and only control
registers are reset.

A port's write counters (``wptr``, in the top and in each slice) are reached by
no reset. They are cleared only through ``d2dP_clear``, which the top issues in
each reset sequence, power-up included, so that the top's copy and the slices'
copies stay equal.

Crossings
---------

Five kinds of Gray pointer cross between domains: each header FIFO's write
pointer (port to core), each port's pop pointer (core to port), the egress write
pointer and release count (core to ring) and the egress read pointer (ring to
core). Each side
reads the other's pointer and levels through a two-flop synchronizer. A pointer
changes by at most one step per edge of its clock while the other side uses it.
No reset clears a crossing pointer. A pointer is cleared only while its own side
of the link restart is in CLEAR, when the other side ignores it, so a cleared
pointer is never seen as a jump.

The restart of each crossing is built from two state machines,
``are_link_core`` on the core side (in each header FIFO and in the egress FIFO's
write side) and ``are_link_remote`` on the port or ring side (in each port
receiver and in the egress FIFO's read side). Each side reads the other's reset,
as that domain's own logic sees it, and three registered levels.

=========  ==============  ==================================================
Level      Sent by         High
=========  ==============  ==================================================
``ready``  core side       in DONE, once the core side has cleared
``up``     port or ring    in RUN, once the port or ring side has cleared
``echo``   port or ring    while the port or ring side sees the core reset, and
                           on the egress ring side in HALT from a drain until it
                           leaves HALT
=========  ==============  ==================================================

=====  =====================================  ===============================================
State  Core side                              Next state
=====  =====================================  ===============================================
HALT   holds its pointer, entered on a core   CLEAR when the other side is in reset or
       reset                                  raises ``echo``
CLEAR  clears its pointers                    DONE after four cycles, counted only while the
                                              other side is out of reset
DONE   raises ``ready``                       RUN on ``up``
RUN    pops the port or writes the egress     CLEAR on a reset of the other side, also from
       FIFO                                   DONE
=====  =====================================  ===============================================

=====  =====================================  ===============================================
State  Port or ring side                      Next state
=====  =====================================  ===============================================
HALT   holds its pointer, entered on its own  CLEAR when the core is out of reset and
       reset or on a core reset               ``ready`` is high after it was seen low
CLEAR  clears its pointers                    RUN after six cycles, HALT on a core reset
RUN    accepts packets and returns credits,   HALT on a core reset, or DRAIN on the ring side
       or reads the egress FIFO               of the egress FIFO
DRAIN  ring side only: sends the entries      HALT once the next entry is a block that is
       ahead of the first block that is not   not released or the FIFO is empty, after at
       released                               least four cycles
=====  =====================================  ===============================================

Each side uses the other's pointer only in RUN. The header FIFO's core side
clears its prefetch and pop pointers in CLEAR and sends ``pop_clear`` for the
port in the pop bundle, so the slices' ``rptr`` clears behind the last pop. Its
four cycles cover the bundle's two registers and the Gray pointer register. The
port side clears its write pointer and the slices' copies through
``d2dP_clear``. Each copy passes two registers (``clear`` and ``clear_q`` in
the top), so ``wptr`` reaches 0 three edges into the clear, and the six cycles
leave it at 0 for three port cycles before ``up`` rises. In the egress FIFO the
core side clears the write pointer and the ring side the read pointer. The core
side starts to clear only once the other side is in reset or has echoed the core
reset, and the port or ring side only on ``ready``, so neither clears a pointer
that the other side still uses. Each side reads the other's pointer again only
after the cleared value has passed the synchronizer.

A port reset halts the port side at once, with its write pointer held. The core
side sees the reset in any state and clears, and from then on the pop control
sees no head of that port. The core side counts its four cycles only once the
port is out of reset, so ``ready`` stays low long enough for the port side to
see it low. The port side then clears on ``ready``, grants its 64 credits once
it runs and raises ``up``, and the core side pops the port again. A ring reset
runs the same sequence on the egress FIFO, with the ring side in the port's
place and egress writes dropped instead of pops held back.

A core reset halts the core side, which holds its pop pointers and the egress
write pointer and release count. Its prefetch, the pop bundle and the slices'
``rptr`` are reset, and none of them crosses. Each port side sees the core
reset, halts and raises ``echo``, which tells the core side that its pointer is
no longer used. Out of reset, the core side waits in HALT for ``echo`` and only
then clears. The port side drops ``echo`` once the core is out of reset, and the
restart goes on as after a port reset.

The ring side of the egress FIFO drains first. The fabric may already hold the
residuals of released blocks that have not left, so on a core reset the ring side
goes from RUN to DRAIN and keeps sending, on its ring credits, every entry ahead
of the first block that is not released. Its four cycles at least let the last
release, from a residual taken at the edge where the reset took effect, pass the
synchronizer. It then halts and raises ``echo``, and holds ``echo`` until it
leaves HALT, since the core may be out of reset by then. The core side keeps its
pointers until the echo, so none is cleared while the drain reads it. A drain
waits for ring credits, so the restart after a core reset has no fixed bound
while the ring withholds them, and an entry behind a block that is not released
is lost.

At power-up all resets are asserted together and the pointers hold any value.
Each core side enters CLEAR on the other side's reset, or on its ``echo`` if the
other side leaves reset first, and the same sequence clears every pointer. The
resets may be released in any order.

A reset of either side during a restart starts the restart again. The core side
returns to HALT on its own reset and to CLEAR on the other side's, and the port
or ring side returns to HALT on either. The port or ring side takes ``ready``
only after it has seen it low since it halted (``seen_low``), because a high
level can be left over from the previous restart while the core side has gone
on to run.

The port receiver counts the credits that it owes. After a port reset its clear
sets them to 64. After a core reset each entry that was written and not yet
freed counts as emptied when it is cleared, and its credit is returned once the
link runs. ``freed`` follows ``wptr`` and emptied entries are counted while the
link is in CLEAR and until ``clear_q`` has zeroed ``wptr``. A core reset can cut
the port's clear short after one or two edges, and the delayed clear still
zeroes ``wptr``. If ``freed`` followed the link's clear alone, it would keep the
old pointer, and the next restart would count minus that pointer as emptied and
lose or add credits. The restart model found this case (section Model check).

Reset of one domain
-------------------

A reset of a port alone restarts that link (section Crossings). The core's read
pointers include the prefetch and pop pointers in the top and the slices'
``rptr``. From the cycle in which the core sees the reset until the link is up
again, the port has no head, so data pops and residual passes wait, while
configuration packets and drops on the other ports go on. Entries popped after
the port's reset was asserted but before the core saw it return no credit,
because the port grants its full 64 when its link comes up. The other ports keep
their blocks, and the streams realign by tag.

A reset of the core alone empties all FIFOs, after the ring side has drained the
egress entries ahead of the first block that is not released (section
Crossings). The ports drop what arrives while
the core is in reset and count it. Each port returns one credit for each entry
that was emptied or dropped, but only once its own link is up again, so the
senders' credit counts stay correct without a new grant. A port whose own reset
comes in between returns none of them and grants 64 after its restart instead.
Both memory streams restart with start beats.

A reset of the ring alone empties the egress FIFO and restarts the ring credits
at zero. Until the egress crossing runs again the core side drops each egress
write and counts it in ``EGRESS_DROPS``, and each dropped write returns its
reserved slot at once, so the pops go on and the residual streams are not
affected. The blocks that a ring reset empties or drops therefore do not reach
the ring, while their new residuals reach the fabric. The pop control's egress
slot count is corrected for the entries that were emptied. The same drops happen
if an answer reaches the egress FIFO before the crossing has restarted after a
core reset, while data pops wait for the crossing then.

``d2dP_credit``, ``ring_valid``, ``mem_in_ready`` and ``mem_out_valid`` stay low
while the logic behind them is in reset, so no port accepts a transfer then. The
outcome at each pin, and for the first access after each reset, is given in the
interface document (section Resets).

Model check
-----------

Three Murphi models, run by ``make model``, check the protocols. The message
model (``model/murphi/are_messages.m``) covers the pop rule, the credits, the
residual streams, tag realignment and a reset of each domain alone, with two
ports standing for four. It checks that the credits of a live port add up to the
FIFO depth, that egress slots add up, that each residual is used by its own tag
and leaves in tag order, that all tags stay within half the tag space, and that
the engine drains once the senders keep their tags in step and no reset starts.

The two restart models step the link restart that the RTL builds, each for one
crossing. Each rule is one clock edge of one domain, and a synchronizer's first
flop may take the old or the new value of a level. Each reset can be asserted at
any edge of its own clock and held for two or more of its cycles, which covers
power-up, a reset of either side alone in mid-traffic, overlapping resets in
either order and a reset asserted again during a restart.

The restart model (``model/murphi/are_link_restart.m``) steps one header FIFO
crossing: ``are_link_core`` and ``are_link_remote`` with the port receiver, the
header FIFO, the pop bundle and the slices' ``rptr``, through port and core
resets. It checks that no Gray pointer jumps while the other side uses it, that
each side resumes only once the other's cleared pointer has reached it, that no
entry is overwritten before its pop or popped before its write, that each lane
entry is read at its header's address, that credits never exceed the free
entries, and that both sides are up again within 21 port cycles after the later
of the two resets is released.

The egress restart model (``model/murphi/are_egress_restart.m``) steps the
egress FIFO's crossing with the residual release through ring and core resets.
Each entry carries its kind, a block or an answer. The fabric takes the residual
of a block that has passed the egress register at any later core edge, in write
order, up to and including the edge at which a core reset takes effect, and
never after it. On the core side the model holds ``are_link_core``, the write
pointer, the top's registers of the taken pulse and of the blocks written and
dropped, the release and skip counts, the requantizer's egress register and the
pop control's slot count, which reserves no data block after a core reset until
the crossing has run. On the ring side it holds ``are_link_remote`` with its
DRAIN state, the read pointer, the sent block count, the entry at the memory
output and the ring credit count, with a ring receiver that grants credits. It
checks that:

* neither Gray pointer nor the release count jumps while the other side uses
  it, and each side resumes only once the other's cleared values have reached
  it,
* no write lands on an entry that the ring side has not read, and no read finds
  an entry that was never written or was written before the clear,
* the ring receives the entries in the order they were written, each once, and
  every entry sent uses a credit,
* every block sent on the ring had its residual taken at an earlier core edge,
  so no block leaves whose residual is never taken,
* every block whose residual was taken leaves on the ring unless a ring reset
  empties or drops it, so across a core reset alone every released block is
  sent, after the reset if need be,
* the pop control never counts more egress slots than the FIFO holds,
* both sides are up again within 21 ring cycles after the later of the two
  resets is released and the drain has ended,
* once resets and new blocks stop, the FIFO drains and every egress slot and
  ring credit is back within 28 ring cycles, so neither the drain nor the
  restart deadlocks.

It also confirms that a block can be taken at the edge where a core reset takes
effect, that a released block is sent while the ring side drains, that a drain
ends at a block not released, that an answer is sent while no block is
released, that a pulse is counted against a block that a ring restart emptied
or dropped, and that an entry can still leave on the ring while the core is in
reset. With ``echo`` raised only while the ring side sees the core reset, a
short reset ends within the drain and the link stays down. With three cycles
in DRAIN instead of four, a block taken at the edge of a core reset is
released after the drain has ended and is lost. With the old
protocol (a send on any credit, HALT at once on a core reset) a block leaves
before its residual is taken, and a taken block is lost across a core reset.

Both restart models assume that the core clock is faster than a port or ring
clock but less than twice as fast, so two port or ring edges have one or two
core edges between them and two core edges have at most one port or ring edge.
They also assume that a synchronizer's first flop takes the old value of a level
only when it samples within 91 ps of the change. The restart as built needs the
core side, waiting in HALT, to sample the echo of the core reset, which after
overlapping resets can be as short as two port cycles. With a port clock twice
as fast as the core clock the core side can miss the echo, and the link stays
down. Copies of the egress restart model with the ring clock faster than the
core clock, or with the core clock more than twice as fast, also fail (run record
Egress restart model).

Both restart models are cut down to finish within the five minutes that
``make model`` allows each checker. They leave out a metastable second synchronizer flop, so they do not check
the synchronizer depth, and the reset synchronizers ahead of the reset
registers. Their FIFOs are two entries deep with two-bit pointers, and an entry
holds its own write pointer instead of its contents. The restart model leaves
out the other ports and the pop rules (any head may be popped), and the port
grants two credits after its reset instead of 64. The egress restart model
leaves out the pop rules, the requantizer's pipeline and the group framing. A
slot can be reserved at any core edge, and the reserved block or answer reaches
the egress register at the next edge instead of 11 cycles later, so at most one
reserved block is in flight. At most two blocks await their residual instead of
128, and at most one answer is in the FIFO at a time. The ring receiver holds
one credit instead of up to 255 and grants it from the first ring edge after
the ring side leaves reset. Once resets and new blocks stop, the fabric takes
each residual and the ring grants each credit at once, and no synchronizer takes
an old level. The sizes and results
of the models are listed in the design review (section Verification status) and
in the run records Link restart model and Egress restart model.

The models forced these rules, each given in its own section:

* a rule that lacks a resource is passed over, and type drops go one port a
  cycle (section The pop decision),
* a port in restart has no head, pops made before the core saw a port reset
  return no credit, and credits after a core reset wait for the port's own link
  (section Reset of one domain),
* a dropped egress write returns its slot at once (section Reset of one domain),
* the window of live tags and the fabric's start tag (sections Tag realignment
  and Residual streams),
* ``freed`` and the emptied count follow the port's write pointer until the
  delayed clear has zeroed it (section Crossings).

Floorplan
=========

The floorplan follows the lanes. Port data enters each slice's south edge straight
from the die's south pins, and each slice's sums leave its north edge and cross a
channel into the part of the requantizer above it. The requantizer spans the
slice row and abuts the east edge strip for the memory fabric. The top's own
logic and its nine macros stand in a column on the west, with the header FIFOs in
its south half, the egress FIFOs in its north half beside the requantizer, and
the pop control and decoder between. The channel between the slice row and the
requantizer is the top's spine. It carries the core and port clock trunks, the
pop bundle and the header pipe to the partitions' pins on both sides.

Outlines
--------

=====================  ======================  ================  ================
Object                 Origin (um)             Size (um)         Planned size
=====================  ======================  ================  ================
die                    (0, 0)                  241.3 x 206.6
top column             (1.728, 4.608)          41.472 x 199.6    41.5 x 195.8
``u_slice<k>``         (50.112 + 48.384k,      41.472 x 97.2     41.5 x 136.1
                       4.608)
``u_requant``          (50.112, 108.864)       186.624 x 95.58   186.6 x 52.7
port and memory        south and east edges    4.6 wide
buffer strips
=====================  ======================  ================  ================

Partition origins lie on a 0.576 um grid. The routing pitches of M1 to M7 are
0.036, 0.048 and 0.064 um, and the M6 reservation repeats every three M6 tracks,
0.192 um. The least common multiple of these is 0.576 um, so a partition whose
origin lies on that grid has all its tracks, reserved M6 tracks included, on the
die's tracks. The planned x origins (50.1 + 48.4k um) and the slices' y origin
(4.6 um) are rounded to the nearest multiple of 0.576 um, which puts the slices
at x = 50.112, 98.496, 146.88 and 195.264 um. Partition widths are
whole sites (0.054 um) and heights whole rows (0.27 um).

The planned heights were first estimates. The heights in the table follow the
synthesized cell area at the starting utilization (section Utilization), and the
requantizer sits directly above the slice row. The die grows from the plan's
202.8 um to 206.6 um to hold the requantizer's height. The channels are 6.912 um between
slices and beside the top column, and 7.056 um between the slice row and the
requantizer. No channel may exceed 12 um. The requantizer's east edge and slice
3's east edge both lie at 236.736 um.

Pins
----

The die's port pins are on the south edge, the ring pins on the north edge above
the top column, the memory fabric pins on the east edge, and the core clock,
reset and scan pins on the west edge. The ring bus therefore stays inside the top
column, and the requantizer's egress bus leaves its west edge straight into the
egress FIFOs. Under slice ``k`` stand the data pins of bits ``64k+63:64k`` of all
four ports, in lane order, at the same x as the slice's port pins, and
between them the header, valid, clock, reset and credit pins of port ``k``.

================  ====================================================================
Partition edge    Pins
================  ====================================================================
slice, south      ``d2dP_data`` and ``d2dP_valid`` of the four ports, in lane order with
                  the four valid pins in the middle
slice, north      ``sum_data``, at the same x as the requantizer's matching sum pins,
                  and the pop bundle, clocks, resets, ``d2dP_accept``, ``d2dP_clear``
                  and scan
requantizer,      ``sumK_data`` above slice ``K``
south
requantizer,      header pipe, residual credits, clock, reset and scan, then the
west              ``egr_*`` bus toward the egress FIFOs, below the SRAMs
requantizer,      memory fabric, below the SRAMs
east
================  ====================================================================

Macros
------

Both macros have all their pins on one vertical edge, on M4. Macros are placed
in R0 or MY only (MY on a west side, R0 on an east side, so the pins face the
logic), and their M4 pins are reached along M4. Each macro has a keep-out of
1.08 um at its sides and 0.54 um above and below.

In a slice two lane FIFOs stand at each side edge with their pins facing the lane
logic between them.

In the requantizer the window SRAMs stand flush with the north core edge, which
leaves about 57 um of rows below them for the memory and egress buses, the sum
inputs and the lane logic. Above slices 1 to 3 the inbound window of lane group
``K`` stands at the west side of the column and the outbound window at the east
side, so each of these columns holds two macros. The column above slice 0 holds
four. The two scale SRAMs stand at the west end, one above the other with their
pins to the east, and lane group 0's inbound window stands east of them, 21.04 um
(two macro widths with their keep-outs) from the core edge. Its pins face those
of the outbound window across 2.63 um, so lane group 0's logic stands below its
windows rather than between them.

Layers and the M6 reservation
-----------------------------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
One M6 track in three is kept free over the whole die and at both levels for the
chiplet's pass-through die-to-die traffic. These are the tracks at
``y = 0.144 + 0.192n`` um from the die's origin, every third horizontal M6 track.
Because partition origins lie on the 0.576 um grid, the same tracks are reserved
at the same offsets in partition coordinates. The top does not route over
partitions on M6.

Utilization
-----------

Utilization is the cell area over the core area less the macros and their
keep-outs. A slice starts at 53%, and the requantizer at about 51% in revision
A. The partition heights are derived from these targets and the synthesized
netlists at ``ACC_WIDTH`` 28 (section Sizes), and the widths stay as planned.

The cell area is the netlist's area less the macros' Liberty area (229.3 um² for
a 64x64, 275.2 um² for a 128x64). The row area lost beside the macros, to the
macros themselves, their keep-outs inside the core and row pieces too short for
a tap, was taken from the first floorplans (run record Requantizer outline). The
requantizer's floorplan then lost 4,315 um² rather than 4,151 um², which leaves
its start at 51.3%.
Each partition core lies 0.54 um inside its outline, and the core height is
rounded to whole rows of 0.27 um.

=================================  ===============  ===============
Step                               ``are_slice``    ``are_requant``
=================================  ===============  ===============
cell area                          1,472.5 um²      6,781.2 um²
starting utilization               53%              51%
rows needed                        2,778 um²        13,296 um²
lost beside the macros             1,102 um²        4,151 um²
core area needed                   3,880 um²        17,447 um²
core width                         40.392 um        185.544 um
core height needed                 96.06 um         94.03 um
core height taken                  96.12 um         94.50 um
                                   (356 rows)       (350 rows)
outline height                     97.2 um          95.58 um
rows in the outline                2,780 um²        13,219 um²
starting utilization reached       53.0%            51.3%
spare cells (section Spare cells)  135 cells,       630 cells,
                                   17.3 um²         80.8 um²
spare share of the cell area       1.2%             1.2%
=================================  ===============  ===============

The spare cells come on top of the starting utilization, which is that of the
synthesized netlist alone. They add 0.6 points in both partitions once they are
placed.

The plan's outlines were sized for its estimates. A slice of 41.5 x 136.1 um
starts at 30.3%, and a requantizer of 186.6 x 52.7 um has 5,417 um² of rows, too
few for its cells (design review, case C1). The height moves from the slices to
the requantizer within the same die.

Revision B's budget
~~~~~~~~~~~~~~~~~~~

The requirements estimate revision B at about 2,000 instances and a start of 55%
in A's outline. A's requantizer has 6,781.2 um² of cells in 13,219 um² of rows,
so 55% allows 7,270.4 um², and B may add at most 489.2 um². The first design of
B, with a 32-bit generator in each lane, added 866.4 um² (design review, case
B1). The budget below is split by function and estimated from the slow corner
cells that synthesis may use: a flip-flop of 0.292 um², an XOR of 0.160 um², a
two-input selection (AO22) of 0.131 um² and a two-input gate or AO21 of
0.087 um².

=================  ===============================================  ========  ========
Group              Content                                          Estimate  Budget
=================  ===============================================  ========  ========
random source      32 state flip-flops (9.3 um²), the step's 61     265 um²   290 um²
                   XORs (9.8), the choice between load and step
                   and the zero check (5.5), the lane values
                   (572 XORs, 91.5), their 512 registers beside
                   the lanes (149.3) and one clock gate
round-up decision  in each lane, the 16-bit carry of the fraction   87 um²    120 um²
                   and ``u_i`` and the choice between the two
                   roundings, 2.7 um² a lane
seed load          ``SEED`` register with its write enable          17 um²    25 um²
                   (13.5), its read value in the answer (2.8) and
                   the load strobe
mode and control   the mode bit's pipe and its four copies at the   6 um²     10 um²
                   lanes, and the step strobe
total                                                               375 um²   445 um²
=================  ===============================================  ========  ========

The lane values count 12 XORs for ``x * L`` to ``x^4 * L``, 48 for the four
group words ``H ^ (g * x^3 * L)`` of lane group ``g``, 64 for the seven words
``j * L`` of a lane's place ``j`` in its group (``i = 8g + j``), and 16 in each of
the 28 lanes whose place is not 0. The lane registers were added after the
design review showed that the values can not be formed inside the rounding stage
(case B9). The decision's first estimate, 58 simple gates or 5.5 um² a lane,
was replaced by 2.7 um² from a trial synthesis of the carry, which synthesis
builds from complex gates. The estimate of 375 um² starts B at 54.1% and the
budget of 445 um² at 54.7%. The remaining 44 um² up to 55% is left to
synthesis, which sizes cells up where timing needs it.

Spare cells
-----------

Every level holds groups of spare cells for a late fix by a change of metal
alone. A group holds the gates and flip-flops that a small fix in control logic
most often needs, and one TIELO and one TIEHI cell of its own. Every input of a
spare is tied through one of these two cells and every output is left open. The
plan is in ``flow/settings/spare_cells.tcl``, and the layout stage ``spares``
builds it after scan stitching, so the stitcher never sees the spares, and
before the repairs and detailed placement, which legalize them.

=============  ===========================  =====  ==============================
Kind           Cell                         Count  Inputs tied
=============  ===========================  =====  ==============================
``nand``       ``NAND2x1_ASAP7_75t_R``      2      high
``nor``        ``NOR2x1_ASAP7_75t_R``       2      low
``inv``        ``INVx1_ASAP7_75t_R``        2      low
``xor``        ``XOR2x1_ASAP7_75t_R``       1      low
``aoi``        ``AOI22x1_ASAP7_75t_R``      1      low
``oai``        ``OAI22x1_ASAP7_75t_R``      1      high
``mux``        ``AO22x1_ASAP7_75t_R``       1      low
``buf``        ``BUFx2_ASAP7_75t_R``        1      low
``flop``       ``SDFHx1_ASAP7_75t_R``       2      low (``D``, ``SI``, ``SE``,
                                                   ``CLK``)
``resetflop``  ``DFFASRHQNx1_ASAP7_75t_R``  1      ``D`` and ``CLK`` low,
               (top only)                          ``SETN`` and ``RESETN`` high
``tielo``,     ``TIELOx1_ASAP7_75t_L``,     1      drive the group's inputs
``tiehi``      ``TIEHIx1_ASAP7_75t_L``      each
=============  ===========================  =====  ==============================

A group in a partition holds 15 cells of 1.92 um², and one at the top 16 cells
of 2.30 um². The gates cover the inversions, two-input functions and selections
that a fix to a state machine, a decoder or a counter's enable needs. The
library has no two-input mux, so an AO22 with one of the group's inverters on
its select serves as one. The flip-flops are the scan flip-flop without reset
that every level uses, and at the top also the flip-flop with asynchronous set
and reset of its reset synchronizers. Each gate's inputs are held at the
non-controlling value of its output stage, so a gate that a fix uses with fewer
inputs than it has (a NAND2 as an inverter, say) keeps the rest where they are.

A spare flip-flop has its clock tied low, so it is never a sink of the clock
tree, and its scan input and enable tied low, so it is on no scan chain. The
chains and the scan test therefore stay as stitched.

==================  ==================================  =====  =========  ===========  =========
Level               Groups                              Cells  Area       Synthesized  Routed
                                                                          cell area    cell area
==================  ==================================  =====  =========  ===========  =========
``are_slice``       5 at ``u_read``, 4 spread           135    17.3 um²   1.2%         1.0%
``are_requant``     12 at ``u_ctrl``, 12 at             630    80.8 um²   1.2%         1.0%
                    ``u_frame``, 18 spread
``are_top`` (own)   5 at ``u_pop``, 5 at ``u_config``,  256    36.9 um²   3.8%         2.0%
                    6 spread over the top column
==================  ==================================  =====  =========  ===========  =========

The plan is sized at about 1% of a partition's cell area and 2% of the top's
own, taken from the routed cell areas of release 1.2 (1,774.6 um² for the
slice, 8,168.9 um² for the requantizer and 1,806.3 um² for the top's own
cells). The shares of the synthesized cell area are higher, because the layout
adds buffers and the clock tree, which nearly double the top's own cells. The
die holds 1,426 spares, 540 of them in the four slices. Revision B's
requantizer is laid out by revision A's scripts and holds the same 42 groups
(0.9% of its 8,598.0 um²), and revision B's top, an ECO on revision A's routed
top, keeps A's groups.

Most groups stand where a fix is likeliest: at the slice's FIFO read side, the
requantizer's control and stream framing, and the top's pop control and
configuration decoder with its counters. After global placement the stage
finds each unit's cells by the name prefix of its registers (``u_read.``),
splits them into as many parts of equal count as the unit has groups, and puts
a group at the centre of each part. The spread groups are placed in the same
way over all the level's cells. A group stands on a cell at least 2 um from any
keep-out (a macro's keep-out, a blocked channel or the strip in front of an
SRAM's pins) and 5 um from the next group, measured along x plus y. At the top
the groups stay inside the top column, because the channels and edge strips
hold the port and spine buffers.

The spares are named ``spare_GROUP_KIND_N``, where ``GROUP`` is the unit's name
without ``u_`` and underscores followed by its number (``read0``, ``ctrl11``,
``config4``), or ``any`` and a number for a spread group. The tie cells are
``spare_GROUP_tielo`` and ``spare_GROUP_tiehi`` on the nets ``spare_GROUP_low``
and ``spare_GROUP_high``. The stage log (``build/LEVEL/spares.out``) gives each
group's place.

To use a spare in a fix:

#. Pick the nearest group with a free cell of the kind you need.
#. Take each input that the fix uses off its tie net and connect it to its
   signal, and connect the output to its loads. The inputs left on the tie net
   keep their value.
#. For a flip-flop, connect ``CLK`` to a leaf net of its clock's tree in place
   of the tie. It stays off the scan chains, and sign-off's ``[frozen]`` check
   counts it as an added sink of the tree, so list it under ``except``.
#. Route again only the nets that changed, as the ECO stage does.

The spare gates, the tie cells and the tie nets are kept out of the repairs
(dont_touch), so that the repairs neither resize the gates nor give each tied
input a tie cell of its own. The flip-flops are left free, since the clock tree
builder stops on a flip-flop under dont_touch, and the repairs leave them as
they are because they lie on no timed path. A TIELO drives 25 inputs of its
group (27 at the top) and a TIEHI 8 (10). Liberty sets no capacitance limit on
the tie cells, and sign-off's electrical check passed the slice with them.

The floorplan check (``scripts/check_floorplan.py``) reads the plan and fails
a level in any of these cases:

* its spares differ from the plan in number, name or cell,
* a spare flip-flop's ``CLK`` is not on its group's TIELO net,
* a spare input is unconnected, or is not on the tie net of its group that the
  plan gives it,
* a pin ``SI``, ``SE``, ``Q`` or ``QN`` of a spare is on a net of a scan chain,
  or a spare is in the chain list,
* a spare overlaps a macro's keep-out or a placement blockage, or leaves the
  logic area (a partition's core, the top column at the top).

``make check-floorplan-spares-test`` alters copies of the placed requantizer in
four ways (a clocked spare, a chained spare, a spare in a macro's keep-out and
a floating input) and fails unless the check fails on each copy and passes on
the unaltered one.

Sign-off's structure check finds nothing to flag on the spares, because their
outputs are open and their inputs are tied, and an ``[[allow]]`` entry that
names them fails as one that matches no finding. The sign-off configurations
therefore list none.

Power
=====

The slices and the requantizer each have M1 and M2 rails, M5 straps (also over
each macro's M4 pins) and M6 straps that lie between the reserved tracks, with
their supply pins on M6. The top adds M7 straps that land on the partitions' M6
pins, and M8 and M9 straps that carry power only. Supply enters where the
chiplet's upper grid crosses the M9 straps, at pad-width feed points every 25 um
along each strap, which sign-off reads as the power sources.

===========  ==========================================  =============================
Layer        Top straps (width, pitch)                   Where
===========  ==========================================  =============================
M5           0.12 um, 2.88 um, and 0.216 um straps       top's own rows, and halfway
             between them over each SRAM                 between over each SRAM
M6           least width, 2.304 um                       top's own rows, clear of the
                                                         reserved tracks
M7           0.544 um, 5.4 um (2.7 um over the top       whole die, one pair over the
             column)                                     east strip
M8           1.6 um, 6.4 um                              whole die
M9           1.6 um, 25.6 um, one more pair over the     whole die
             top column
===========  ==========================================  =============================

The M6 straps cannot widen, because they lie between the reserved tracks, so
the drop under the top column's SRAMs is held down by the M5 straps added over
each macro and the denser M7 above it (run record Whole sign-off of revision A).

Each SRAM is counted at 4 mW. The 35 SRAMs alone draw 140 mW on the die's
0.050 mm² (241.3 x 206.6 um), about 2.8 W/mm². The top column holds nine of them,
36 mW on 8,280 um², about 4.3 W/mm², and one macro alone reaches about 17 W/mm²
over its 234 um². The drop of a partition's cells adds to the drop of the top
grid at the partition's pins, so the 3% static limit is shared between the
levels. The top gets 2.0%, because it carries the current of all partitions and
holds the densest column, and each partition gets 1.0%. The grid is sized by IR
analysis at the floorplan stage, densest over the top column.

Timing budgets
==============

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) for setup and at the
slow and fast corners (FF, 0.77 V, 0 C) for hold, with extracted parasitics.

===================================  ================================================
Path or setting                      Budget
===================================  ================================================
``d2dP_`` inputs                     500 ps input delay on 1,000 ps
``d2dP_credit`` outputs              500 ps output delay on 1,000 ps
``ring_`` outputs, ``ring_credit``   450 ps on 1,000 ps
``mem_in_`` and ``mem_out_``         450 ps each way on 909 ps
``scan_`` ports in ``shift``         3 ns each way on 10 ns
functional ports in ``shift``        3 ns each way on 10 ns
setup uncertainty                    3% of the period (27.3 ps core, 30 ps port and
                                     ring, 300 ps in ``shift``)
hold uncertainty                     8 ps
on-chip variation                    5% derate, early and late
SRAM views                           10% derate, early and late, on the macros in
                                     place of 5%
partition ports                      the period less the outside budget and the top's
                                     measured share (integration notes, section
                                     Budgets across the boundaries)
crossings                            ``set_max_delay`` 0.9 ns into each synchronizer
                                     first stage (Gray pointers and handshake levels)
reset pins                           ``set_max_delay`` 0.9 ns to the reset synchronizers
===================================  ================================================

A port between two levels gets the period less the die's budget, where the
port reaches a die pin, and less the top's share, which was measured on the
routed top and given a margin. Most ports keep the plan's split, 35% of the
period inside each partition and up to 65% for the top's registers and wires.
The port data (``d2dP_valid`` and ``d2dP_data``) rises from the die's south
pins to a slice through the top's south strip and channel, so the top keeps
300 ps and the slice gets 200 ps (170 ps after uncertainty). The memory fabric
pins cross only the top's 4.6 um east strip through one buffer, so the top
keeps 100 ps for them and the requantizer gets 359 ps (332 ps after
uncertainty). The pop control in the top column takes up to 585 ps to the
farthest slice, and the port receivers up to 646 ps, so the pop bundle and
the port controls leave the slice 30% of the period. The
requantizer's egress outputs reach FIFO macros that are clocked ahead of the
top's registers, in up to 433 ps, so the top keeps 55% for them, and 35% for
the residual credits, which take up to 124 ps. Each scan chain's budget is
the die's 30% and the top's share of that chain, from 125 ps to 435 ps,
because the chains pass from the die's west edge to every partition. Release 1.2 gave the
top's scan wires no share, and flat setup at a scan output fell to +9.4 ps in a
layout whose requantizer used more of its own (run record Partition budgets and
spare cells).

Minimum budgets at the partition boundaries
-------------------------------------------

Each partition boundary has a pair of minimum budgets for hold: the minimum
output delay that the driving level guarantees, and the minimum input delay that
the receiving level assumes. Both count from the mean clock arrival at each
level's registers, which the top's clock trees bring close (section Clocks as
built). The die's own ports keep the budgets of the table above, with a minimum
of 0.

====================================  ======================  ==========  ==========
Boundary                              Launched by             Driver      Receiver
                                                              guarantees  assumes
====================================  ======================  ==========  ==========
slice ``sum_data`` to requantizer     slice output register   48 ps       38 ps
``sumK_data``
requantizer ``egr_*``, ``res_*`` to   requantizer output      40 ps       checked at
the top                               register                            the top
top to ``pop_*``, ``hdr_*``,          top register            20 ps       20 ps
``core_rst_n``
top to ``d2dP_accept``,               top register            30 ps       30 ps
``d2dP_clear``, ``d2dP_rst_n``
die pins ``d2dP_valid``,              die pin (0 ps), one     5 ps        5 ps
``d2dP_data`` to a slice              top buffer
die pins ``mem_in_*``,                die pin (0 ps), one     8 ps        8 ps
``mem_out_ready`` to the requantizer  top buffer
``scan_in`` into a partition          die pin and the top's   20 to 90    20 to 90
                                      wires                   ps          ps
====================================  ======================  ==========  ==========

The 40 ps of the requantizer's output registers are their clock-to-output at
the fast corner (about 20 ps with the early derate) and the port buffer, less
the 8 ps of hold uncertainty. The slices' sums changed no sooner than 60 ps
after their reference in the trial layouts, so they guarantee 48 ps, and the
requantizer assumes 10 ps less, because its reference register came up to
8.8 ps before the slices' in them. A top register reaches a partition pin
through its own clock-to-output
and at least one spine buffer, and a die pin's data through the port buffer of
the top's edge strip. The receivers' figures lie below the least delays that
release 1.2's routed top and three trial tops showed at the fast corner, counted
from the receiver's own reference (7.6 ps from a die pin to a slice, 9.3 ps
to the requantizer, 40.7 ps to a port control pin), and the scan inputs'
figures are set chain by chain 10 ps below them. The top adds no
delay budget of its own between two partitions, so its wire is margin.
A partition guarantees its outputs by a negative minimum output delay, and the
top's runs check every boundary through the partitions' timing views. Flat
timing across the levels (``make flat-timing``) checks the budgets' sum.

Each level keeps its own 8 ps of uncertainty and its derates on these budgets,
so most boundary paths come a few ps short of hold at FF. After the tree is
built, a port buffer that is short of hold becomes the slowest delay cell of
no more area that its setup allows (HB2xp67 to HB4xp67), in place of one or
two hold buffers at each level that the boundary joins.

The macros have only a typical timing view, so they take twice the derate of the
cells, and figures that rest on them are estimates. The 0.9 ns limit on the
crossings lies below both periods, so the bits of a Gray pointer reach the
synchronizer within one receiving clock period of each other. SLVT cells are at
most 35% of the cells.

DFT
===

Scan is inserted after synthesis, and the RTL of each level carries ``scan_en``,
``scan_in`` and ``scan_out`` (tied low until the chains are stitched). A chain
holds flops of one clock domain only, and at most 600 of them. The flops of a
domain are ordered branch by branch of its clock tree (the flops behind one
clock gate, or those on the ungated net), each branch in bands away from the
scan ports' edge, and the chains are cut from that order. A shift path between
two branches loses 10% of their latency below the split to the derates, so
chains in stripes across a level took about 1,100 hold buffers in the
requantizer (run record Power breakdown of release 1.1). Clock gates pass
the clock while ``scan_en`` is 1. The SRAM clock gates do too, so the macros'
clocks run freely in shift mode as they did before the gates. No SRAM lies on a
chain, and the macros take arbitrary accesses from the shifting enables there.

=================  ======  ===========================================================
Level              Chains  Clock of each chain
=================  ======  ===========================================================
``are_slice``      8       0 to 3 on ``d2d0_clk`` to ``d2d3_clk``, 4 to 7 on
                           ``core_clk``
``are_requant``    20      all on ``core_clk``
``are_top`` (own)  10      0 to 3 on ``d2d0_clk`` to ``d2d3_clk``, 4 on ``ring_clk``,
                           5 to 9 on ``core_clk``
=================  ======  ===========================================================

The die has ``TOP_CHAINS`` = 10 + 4 x 8 + 20 = 62 chains. Die chains 0 to 9 are
the top's own, chains ``10 + 8k`` to ``17 + 8k`` are those of slice ``k`` in the
slice's order, and chains 42 to 61 are the requantizer's. The requantizer has
20 chains although revision A's 9,463 flip-flops would fill 16 to within 137
flops. The pins were fixed while revision B's first design added 1,075
flip-flops, and B keeps A's pins. At 600 flops a chain and
10 ns per shift cycle, one load takes at most 6 us.

Revision B
==========

Revision B adds stochastic rounding to the requantizer's rounding stage. It
keeps revision A's outlines, pins, macro placement, power grid and top-level
budgets. Its RTL change is a patch that the build applies to a copy, so that
revision A stays rebuildable. The
requantizer is implemented again from A's floorplan and power grid, and the top
is rebuilt from A's database with the new requantizer views. Each B level has its
own sign-off configuration with a frozen table against A (ports, pins, pin order
and outline), and the project's floorplan check shows that macro placement and
the power grid are unchanged.

The mode bit and seed are held, forwarded and answered in revision A already
(section Configuration), so B changes nothing in the top. The plan gives A's
rounding stage a goal of 15% of the period (136 ps) as slack. A keeps 161.5 ps at
synthesis (run record Revision B requantizer synthesis) and 134.5 ps after layout
(run record Whole sign-off of both revisions).
B may also add one register stage inside the requantizer, which would make the
latency 12 cycles, still within 14 and with no change of any top budget. B does
not use it. The random source's state is a register loaded beside the normalized
value at edge 9, stepped as a block enters the rounding stage and reloaded there
by a ``SEED`` write's answer. Each lane's value is formed from the state that the
register is about to load and registered beside its lane at the same edge. The
rounding that loads the egress register at edge 10 therefore reads ``u_i`` from a
register, and the latency stays 11 cycles. Formed inside the rounding stage, the
value would put up to five XOR levels and a wire across the partition ahead of
the carry (design review, case B9).

Verification
============

The top-level testbench is self-checking and written from this specification.
It sends block tag ``t`` with entry ``t mod N`` of a vector table generated by the
reference model and checks the ring output and the outbound residual of each
tag. For a residual pass the expected outbound residual is the inbound one.

==================  ==========================================================================
Test                What it drives
==================  ==========================================================================
``workload``        all four ports streaming, prints ``FIGURE throughput_pct`` (ring blocks per
                    port clock over a steady window of at least 1,000 port clocks), which must
                    reach 99.5%, and the latency from pin to pin
``numerics``        the tables ``random.hex`` and ``edges.hex``
``buckets``         back-to-back buckets of 100, 40, 4, 33 and 1 blocks with the fabric ahead,
                    each length written just ahead of its blocks
``config``          all registers, read and written, bad types at each port,
                    configuration reads while the ring withholds credits and the egress FIFO
                    is full, and each counter driven past 0xFFFFFFFF
``tags``            senders out of step, skipped and stale tags, across the tag wrap
``port_reset``      each port reset alone in mid-traffic, at offsets after a pop of that
                    port, with a packet offered in the first cycle after release
``core_reset``      core resets in mid-traffic, restart of both streams, credit returns, a
                    one-cycle core reset alone at each of eleven phases of the port clocks,
                    and a second core reset at each gap of 1 to 24 core cycles after the first
                    one's release, after which every sender must hold exactly 64 credits once
                    the traffic has drained
``ring_reset``      ring reset pulses of one and two ring cycles in mid-traffic
``stalls``          random stalls of the fabric in both directions and of the ring, inbound
                    groups of any size including empty ones
``credits``         credit count against pops, prefetch never frees an entry
``residual_reset``  five blocks held in an open group across a 20 us core reset, then a
                    one-cycle core reset at each core cycle of a stream of 12 blocks in
                    buckets of 8, until a reset finds the stream settled. The fabric keeps a
                    residual per tag, replaces it with each outbound residual that it takes
                    and restarts at the first tag that it has not taken. Every block on the
                    ring must have left its own new residual with the fabric, every other tag
                    must keep its old one, and no tag may reach the ring twice
``bucket_rate``     all four ports streaming with ``BUCKET`` at 24, 16, 10, 31, 32 and 0 and
                    255 ring credits. The ring must carry one block per port clock within
                    0.5%, measured over about 1,024 blocks from the first block of a group to
                    the first of a later one, the first length after 6,400 blocks so that a
                    shortfall of 2% has filled the outbound window
``group_rate``      all four ports streaming with ``BUCKET`` at 33, 40, 48 and 100, whose
                    buckets close groups of 32 and a shorter rest, then with ``BUCKET``
                    written with 40 and 10 in turn ahead of each bucket, with a read of
                    ``BLOCKS`` after the first block of each bucket of 33 and of 100, and
                    with reads after each of the first three blocks of each bucket of 100,
                    so that a long group follows short ones, and 255 ring credits. The ring
                    must carry blocks / (blocks + port 0 packets) per port clock within 0.5%
                    (1, 50/52, 33/34, 100/101 and 100/103), measured as in ``bucket_rate``
                    over whole periods of at least 1,024 blocks, the first length after
                    1,024 blocks and each later one after at least 256, and port 0 must not
                    wait for credits in any window
``answer_rate``     ``BUCKET`` at 0 with a read of ``BLOCKS`` on port 0 after every 25 blocks
                    and a type 3 packet on ports 1 to 3 in turn after every 25 blocks, so that
                    each answer closes a group early. The ring must carry 25/26 blocks per port
                    clock within 0.5% over 1,050 blocks, port 0 may wait at most 5 port clocks
                    for credits in that time, and every answer must carry the exact block count
==================  ==========================================================================

The reset tests also send an access in the first cycle after each reset ends.
Sign-off's bench takes at most twelve runs, so ``residual_reset`` follows ``tags``,
``bucket_rate`` follows ``buckets``, ``answer_rate`` follows ``stalls`` and
``group_rate`` follows ``credits`` in the same simulation (``+then=NAME``), each
from a power-up of its own. ``make sim TEST=residual_reset`` runs one alone.

Revision B's testbench is revision A's with a patch, applied to the same copy as the
RTL patch. It expects the identity 0x4152450B, all 17 bits of ``BUCKET`` and the last
``SEED`` written, and five of the runs send revision B's tables. The first line of each
of these tables lists its seed and mode writes, register reads, blocks, skipped tags and
core resets in pop order, and every block steps the random source in either mode, so an
entry's expected values hold only in that order.

================  ==========================================================================
Test              What revision B adds
================  ==========================================================================
``workload``      every block in mode 1 (``workload_b.hex``), with the same throughput
                  figure and limit
``numerics``      ``stochastic.hex``, then the edge cases in mode 1 at another seed and
                  each lane at the smallest random value that rounds it up and one less
                  (``numerics_b.hex``), and 16 blocks at scale 254 with every lane 1,024
                  to 2,240 units, rounded to nearest and then stochastically, after
                  revision A's tables, then 16 blocks with
                  one value in every lane after each of two seeds (``reseed_b.hex``), where
                  the lanes that round up must differ between the seeds at every block
``buckets``       the mode bit set in the first, third and fifth bucket (``buckets_b.hex``)
``config``        first, seed and mode writes between single blocks, a ``SEED`` read popped
                  right behind a write, which must answer with the value just written, and
                  two skipped tags (``config_b.hex``), with the inbound residuals held until
                  every port is full so that blocks and writes pop in consecutive core
                  cycles (design review, case R14)
``core_reset``    last, blocks at a written seed, then a core reset with the engine
                  drained and blocks in mode 1 with no seed written, then a core reset with
                  blocks of another seed in flight and more blocks in mode 1, each of which
                  must reach the ring (``core_reset_b.hex``)
``stalls``        then 384 more blocks behind a backlog of outbound groups, with the last
                  beat of each group refused for one cycle, so that the next group's scale
                  beat reaches the outbound side while that beat waits
================  ==========================================================================

To run revision B's bench, apply the patches with ``make rev-b`` and then run
``make bench SIM_RTL_DIR=build/rev_b/rtl SIM_TB_DIR=build/rev_b/tb
SIM_DESIGN=designs/are_top_b.json SIM_DIR=build/sim_b``. The same variables select
revision B for ``make sim``, and ``SIM_DIR`` keeps its logs apart from revision A's.

After a core reset of at most 40 ns that no other reset comes within 100 ns of,
the testbench follows each port's restart on its own clock edges and fails the
run if the port returns a credit before the edge at which its link can run again. The core's
reset copies fall on the second core edge after the pin. The port side takes two
port edges to see the reset and one more to raise ``echo``, and ``echo`` takes two
core edges to cross back. The core side clears from the next core edge, but no
earlier than the fifth core edge after the pin is released, and raises ``ready``
four cycles later. ``ready`` takes two port edges to cross, and the port side
clears from the next port edge for six cycles. A core side that cleared without
waiting for ``echo`` returns the first credit one or two port cycles early at some
phases of the port clocks, which is why the ``core_reset`` run steps its lone
reset through eleven of them.

``make bench`` and ``make sim`` also compile the probes in
``tb/are_tb_probes.sv``, which are bound into the design. Each capture of a Gray
pointer in the first synchronizer stage is judged at the receiving edge that first
uses it, and only if the link runs there. That edge comes one edge after the
second stage for the header FIFO and egress pointers, and two edges after it for
the pop pointer, which the port receiver registers once more. The capture may only
move forward from the one before it, by at most one step for each edge of the
sending clock in between. A pointer from a port or the ring into the
core can therefore change by one bit at most, while a pointer from the core can
take two steps between two port or ring edges, because the core clock is
faster. Every header FIFO write must land on an entry that was popped since its
last write or emptied by the core side's clear. In the ``config`` run a probe
preloads the counters just below 0xFFFFFFFF, and the run reads them back at
0xFFFFFFFF after further events. In the ``core_reset`` run a probe counts the
port clears of one or two port edges that the second core reset causes, and at
least one of them must find a nonzero write pointer, because only then can a
clear cut short change the credit count. The sign-off runs the bench without the
probes, because its bench may not reach inside the design and also runs on
netlists. There the ``config`` run checks the counters from zero, and the Gray
pointers, the header FIFO writes and the clears cut short are not checked.

Two checks run outside the testbench. ``make latency`` counts the core cycles from
``pop_valid`` to the egress write for every data block and configuration answer,
and ``make model`` runs the protocol models (section Model check).
