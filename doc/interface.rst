======================
Buncrana-ARE interface
======================

Buncrana-ARE is seen from outside as four credit-controlled die-to-die input
ports, one credit-controlled output link to the inter-package ring, two
valid/ready residual streams to and from the memory fabric, and the core clock,
reset and scan pins. The four data blocks of one tag become
one block on the ring, and each tag has one residual in each stream. The
numerics, the pop rules and the reset handshake behind these pins are given in
the Buncrana-ARE specification.

Inputs are sampled and outputs change on the rising edge of the clock
named in its table. A pulse is one clock cycle high, and pulses in consecutive
cycles count separately.

Pins
====

Core and test
-------------

================  =====  =========  ==============  =====  ==============================================
Pin               Width  Direction  Clock           Edge   Meaning
================  =====  =========  ==============  =====  ==============================================
``core_clk``      1      in                         west   core clock, 909 ps
``core_rst_n``    1      in         asynchronous    west   core reset, active low
``scan_en``       1      in         any             west   scan shift enable, 1 in the ``shift`` mode and
                                                           0 in ``func``
``scan_in``       62     in         chain's clock   west   scan chain inputs
``scan_out``      62     out        chain's clock   west   scan chain outputs
================  =====  =========  ==============  =====  ==============================================

The chains are numbered as in the specification (section DFT). Each chain is
shifted by the clock of its domain, and in ``shift`` all clocks run at
10 ns.

Die-to-die port P (P = 0 to 3)
------------------------------

================  =====  =========  ==============  =====  ==============================================
Pin               Width  Direction  Clock           Edge   Meaning
================  =====  =========  ==============  =====  ==============================================
``d2dP_clk``      1      in                         south  port clock, 1,000 ps
``d2dP_rst_n``    1      in         asynchronous    south  link reset, active low
``d2dP_valid``    1      in         ``d2dP_clk``    south  a packet is sent in this cycle
``d2dP_data``     256    in         ``d2dP_clk``    south  32 elements, element ``i`` at ``[8i+7:8i]``,
                                                           or the write data in ``[31:0]``
``d2dP_scale``    8      in         ``d2dP_clk``    south  block scale, E8M0
``d2dP_tag``      16     in         ``d2dP_clk``    south  block tag, or register address
``d2dP_type``     2      in         ``d2dP_clk``    south  packet type
``d2dP_credit``   1      out        ``d2dP_clk``    south  one pulse for each credit returned
================  =====  =========  ==============  =====  ==============================================

The data pins of bits ``64k+63:64k`` of all four ports stand under slice ``k``.
The other pins of port ``P`` stand under slice ``P``, between the data pins.

Ring link
---------

================  =====  =========  ==============  =====  ==============================================
Pin               Width  Direction  Clock           Edge   Meaning
================  =====  =========  ==============  =====  ==============================================
``ring_clk``      1      in                         north  ring link clock, 1,000 ps
``ring_rst_n``    1      in         asynchronous    north  ring link reset, active low
``ring_credit``   1      in         ``ring_clk``    north  one pulse for each credit granted by the ring
``ring_valid``    1      out        ``ring_clk``    north  an entry is sent in this cycle
``ring_type``     2      out        ``ring_clk``    north  0 data block, 1 write answer, 2 read answer
``ring_tag``      16     out        ``ring_clk``    north  block tag, or register address
``ring_scale``    8      out        ``ring_clk``    north  new block scale, or the error flag in bit 0
``ring_data``     256    out        ``ring_clk``    north  32 elements, or the answer in ``[31:0]``
================  =====  =========  ==============  =====  ==============================================

Memory fabric
-------------

==================  =====  =========  ============  =====  ==============================================
Pin                 Width  Direction  Clock         Edge   Meaning
==================  =====  =========  ============  =====  ==============================================
``mem_in_valid``    1      in         ``core_clk``  east   inbound beat offered
``mem_in_data``     256    in         ``core_clk``  east   inbound beat
``mem_in_ready``    1      out        ``core_clk``  east   inbound beat can be taken (registered)
``mem_out_valid``   1      out        ``core_clk``  east   outbound beat offered (registered)
``mem_out_data``    256    out        ``core_clk``  east   outbound beat (registered)
``mem_out_ready``   1      in         ``core_clk``  east   outbound beat can be taken
==================  =====  =========  ============  =====  ==============================================

Die-to-die ports
================

A packet is sent in each port cycle in which ``d2dP_valid`` is 1, and the header
pins are read in the same cycle. Each packet, whatever its type, takes one FIFO
entry and one credit. You may send only while you hold a credit. After the link
comes up the port grants 64 credits, one pulse per port cycle, and from then on
it returns one credit for each entry that the pop control pops or drops. A credit
is never returned when the entry's header is only prefetched.

=====  ======================  ==============================================================
Type   Packet                  Fields used
=====  ======================  ==============================================================
0      data block              tag (sequence number), scale, data
1      configuration write     port 0: tag = register address, ``data[31:0]`` = write value
2      configuration read      port 0: tag = register address
3      undefined               none, the packet is dropped and counted in ``TYPE_DROPS``
=====  ======================  ==============================================================

A configuration packet on port 1, 2 or 3 is dropped and counted in
``TYPE_DROPS``. A configuration packet takes no tag sequence number. Fields that a
type does not use are ignored.

Tags are block sequence numbers modulo 2^16, one higher for each data block of a
port's stream. All four ports must send the blocks of a bucket in the same tag
order. A port that falls behind or skips tags is realigned as the specification
describes (section Tag realignment). All tags in flight on the four ports, and
the start tag of the inbound residual stream when it arrives, must lie within
32,768 consecutive values.

Ring link
=========

The ring side sends one entry in each ring cycle in which ``ring_valid`` is 1, and
it sends only while it holds a credit. Each ``ring_credit`` pulse grants one
credit, and at most 255 credits may be outstanding. Entries leave in pop order.
A data block leaves only once the fabric has taken its outbound residual
(section Outbound), so it waits in the engine until its group's beats up to its
own have gone out.

===============  ==================================  =================================  ==========================
``ring_type``    ``ring_tag``                        ``ring_data``                      ``ring_scale``
===============  ==================================  =================================  ==========================
0 (data block)   block tag                           32 elements, element ``i`` at      new scale (255 for a NaN
                                                     ``[8i+7:8i]``                      block)
1 (write         register address                    ``[31:0]`` the register's value    ``{7'b0, error}``
answer)                                              after the write, rest 0
2 (read          register address                    ``[31:0]`` the value read, rest 0  ``{7'b0, error}``
answer)
===============  ==================================  =================================  ==========================

``ring_type`` 3 is never sent. Residual passes and dropped packets send nothing on
the ring.

Memory fabric streams
=====================

A beat transfers on a rising ``core_clk`` edge at which valid and ready are both
1. Once ``mem_out_valid`` is 1 it stays 1, with ``mem_out_data`` unchanged,
until the beat transfers. ``mem_in_valid`` may fall before its beat transfers.
``mem_in_ready`` may fall at any edge, and does not depend on ``mem_in_valid``
in the same cycle.

Both streams have the same format. After each core reset a stream begins with a
start beat, followed by groups. A group is one scale beat and then one element
beat for each block of the group. The residuals belong to consecutive tags, so
the ``n``-th block after the start beat (counting from 0) is the residual of tag
``start + n`` modulo 2^16.

===========  ==========================  ================================================================
Beat         Bits                        Content
===========  ==========================  ================================================================
start        ``[15:0]``                  first tag of the stream, ``[255:16]`` zero
scale        ``[8j+7:8j]``, j = 0..31    residual scale of block ``j`` of the group (0 to 254), or 255,
                                         which ends the group after ``j`` blocks
element      ``[8i+7:8i]``, i = 0..31    residual element of lane ``i``, E4M3
===========  ==========================  ================================================================

Inbound (fabric to the engine)
------------------------------

You send the start beat first after each core reset. Its tag is the first tag
whose outbound residual you have not received, and you send the residuals from
that tag on. The pop control's expected tag is set from it, and data blocks are
popped only after it has arrived. Any start tag is accepted that keeps all tags
within 32,768 consecutive values (section Die-to-die ports). You may group the residuals as you like.
A scale beat with 255 in slot 0 is an empty group, and the slots after the first
255 are not read. The engine takes beats while its 128-block inbound window has
room.

Send every zero residual with a residual scale of 0, those of the first step
included. A zero residual at a scale above the block's own sets the frame of the
block, and small negative sums then come out as -1 unit at that frame
(specification, section Residual).

Outbound (engine to the fabric)
-------------------------------

After each core reset the engine sends a start beat with the tag of the inbound
start beat, once that has arrived. It closes a group at 32 blocks, at the end of
a bucket, as set by ``BUCKET`` (specification, section Residual streams), or
ahead of a configuration packet, and sends it once the whole group is in its
128-block outbound window. Unused scale slots of a short group are 255, and an
empty group is never sent. A group closed ahead of a configuration packet ends
with the last block popped before the packet, and the next group still ends at
the next 32nd block. With a bucket length of 0 a group is otherwise sent only
when it holds 32 blocks, so the last blocks of a stream that stops inside a
group stay in the engine, residuals and ring blocks alike, until a configuration
packet or more blocks arrive.

A residual is received when its element beat transfers. Keep every element beat
that you take, also of a group that a core reset cuts short, since its scale beat
came first. The engine sends a block on the ring only after you have taken its
residual, so a block on the ring always has its new residual with you.

Each tag from the start tag on has one outbound residual. For a block
popped from the four ports it is the residual computed by the requantizer, and
for a tag that no block carried it is the inbound residual passed through.

Configuration registers
=======================

A register is written or read with a configuration packet on port 0, and each
packet is answered on the ring. The address is the packet's tag.

=======  ================  ===================  ==========  =====================================================
Address  Name              Access               Reset       Bits
=======  ================  ===================  ==========  =====================================================
0x0000   ``ID``            read                 revision    ``[31:8]`` 0x415245 ("ARE"), ``[7:0]`` 0x0A in
                                                            revision A, 0x0B in revision B
0x0001   ``BUCKET``        read, write          0           ``[15:0]`` bucket length in blocks (0: no boundary),
                                                            ``[16]`` stochastic rounding (revision B, reads 0 in
                                                            A), ``[31:17]`` read 0
0x0002   ``SEED``          read, write          0           ``[31:0]`` stochastic rounding seed (revision B,
                                                            reads 0 in A)
0x0003   ``BLOCKS``        read, write clears   0           data blocks popped
0x0004   ``TAG_DROPS``     read, write clears   0           heads dropped as stale or behind another port's head,
                                                            one count per head
0x0005   ``TYPE_DROPS``    read, write clears   0           heads dropped for their type (3 on any port, 1 or 2
                                                            on ports 1 to 3)
0x0006   ``EGRESS_DROPS``  read, write clears   0           egress writes (blocks and answers) dropped while the
                                                            egress crossing restarts after a reset
0x0007   ``RESID_SKIPS``   read, write clears   0           residuals passed on for tags that no block carried
=======  ================  ===================  ==========  =====================================================

The counters are 32 bits wide and stop at 0xFFFFFFFF. A write to a counter clears
it whatever the data, and its answer is 0. A write to ``ID`` is ignored and
answered with the identity, without an error. An address above 0x0007 sets the
error flag (``ring_scale = 1``) and answers 0, and a write to it changes nothing.
In revision A, ``BUCKET[16]`` and ``SEED`` can be written but read as 0 and have
no effect.

Ordering and conflicts
======================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

===============================================  ====================================================================
Case                                             Outcome
===============================================  ====================================================================
configuration write while blocks are in flight   The write takes effect at its pop. Blocks popped before it keep the
                                                 old length and mode, even if they are still in the pipeline, and
                                                 blocks popped after it use the new ones. A ``SEED`` write reseeds
                                                 between the blocks popped before and after it.
configuration read of a counter                  The value counts the events of all packets popped before it.
                                                 ``EGRESS_DROPS`` counts when an egress write is dropped, about 11
                                                 cycles after the pop, so the drops of operations popped shortly
                                                 before the read may or may not be counted.
counter write and an egress drop in the same      The write clears the counter first and the drop is counted after
cycle                                            it, so the answer is 0 and the next read gives 1. Other counters
                                                 count at pops, which cannot coincide with a write.
answers and blocks on the egress FIFO            The requantizer is the only writer, one entry per operation in pop
                                                 order, so the ring sees answers and blocks in pop order. An answer
                                                 closes the open outbound group, so it never waits for blocks popped
                                                 after it.
configuration packet without a free egress slot  The packet waits at the head of port 0. Lower rules may act on the
                                                 other ports in the meantime.
several heads to drop                            Tag drops of several ports happen in one cycle. Type drops happen
                                                 one port per cycle, lowest port first.
write and read of one residual SRAM address      A read and a write of the same address on the same edge return the
in the same cycle                                old word. The windows do not need this, because a slot is written
                                                 only after its reservation frees it and read only after it is
                                                 written.
header and lane entries of one packet            Written in the same port cycle at the same address, so the header
                                                 is never visible before its lane data.
port FIFO full                                   Cannot happen while you send only with credits. A packet sent
                                                 without a credit overwrites an entry that is not yet popped, and
                                                 the outcome is undefined.
port FIFO empty                                  The pop control waits for the head.
egress FIFO full                                 Cannot happen, because each operation that writes the egress FIFO
                                                 reserves its slot at the pop. Pops wait for a slot instead.
ring withholds credits                           The egress FIFO fills, pops wait, and the port FIFOs fill until the
                                                 ports stop returning credits. Nothing is lost.
inbound window full                              ``mem_in_ready`` is 0.
no inbound residual ready                        Data pops and residual passes wait.
outbound window full                             Data pops and residual passes wait for a slot.
fabric not ready for an outbound beat            ``mem_out_valid`` stays 1 with the beat held, and the blocks whose
                                                 residuals are behind it wait for the ring.
===============================================  ====================================================================

Resets
======

Each reset pin is asserted asynchronously and released synchronously inside the
engine. The logic behind a pin stays in reset for a few cycles of its clock
after the pin is released, and the clocks of both sides of each crossing must run
for the reset sequence to finish. Hold a reset pin low for at least one cycle
of its clock. Such a pulse is a full reset. Only a core reset clears the
configuration registers and counters.

``d2dP_credit``, ``ring_valid``, ``mem_in_ready`` and ``mem_out_valid`` are 0
from at most 4 cycles of their clock after the reset pin behind them goes low,
and stay 0 while the logic behind them is in reset. Under a core reset
``d2dP_credit`` and ``ring_valid`` are 0 from at most 8 cycles of their clock
after ``core_rst_n`` goes low, because the reset has to cross to the port or
ring side first. The ring side first sends the entries ahead of the first block
whose residual the fabric has not taken, as its credits allow (section Core reset
alone).

Core reset alone (``core_rst_n``)
---------------------------------

========================  ===========================================================================
Interface                 Outcome
========================  ===========================================================================
die-to-die ports          All FIFO entries are emptied. Packets that arrive while the core is in reset
                          are dropped. Each port returns one credit for each entry emptied or dropped
                          once its link is up again after the core reset, with no new grant of 64.
                          You keep your credit count across a core reset. If the port's own reset
                          comes in between, these credits are not returned, and the port grants 64
                          after its restart instead.
ring                      The egress FIFO is emptied, and blocks in the pipeline are lost. The ring
                          credits you granted stay valid. Entries ahead of the first block whose
                          residual you have not taken are still sent, as the credits allow, and
                          the others are lost. Without such entries ``ring_valid`` is 0 from at
                          most 8 ring cycles after the reset pin falls, until new entries arrive.
memory fabric             ``mem_in_ready`` and ``mem_out_valid`` are 0 while the core is in reset.
                          Both streams restart with a start beat. Keep every outbound element beat
                          that you took, also of a group cut short, and send nothing of the old
                          inbound stream.
registers                 ``BUCKET``, ``SEED`` and the counters return to 0, and in revision B the
                          random source is seeded as if 0 had been written.
first access after        Packets that arrive before the ports' crossing is re-enabled are dropped
                          and credited back, and later ones are written, so a packet in the first
                          port cycle after release is always dropped. A tag dropped on any port gets
                          a residual pass and no ring block, unless it lies behind the start tag.
                          The first inbound beat taken must be the start beat. Before it arrives,
                          configuration packets are executed, heads are dropped for their type or
                          for lying behind another port's head, and data blocks wait for it and
                          for the ring side's restart.
========================  ===========================================================================

Port reset alone (``d2dP_rst_n``)
---------------------------------

========================  ===========================================================================
Interface                 Outcome
========================  ===========================================================================
port P                    ``d2dP_credit`` is 0 and ``d2dP_valid`` is ignored while the port is in
                          reset. All entries of port P are lost, and you restart with no credits.
                          Once the port is out of reset and its FIFO is cleared, it grants exactly
                          64 credits. No credit for an entry of the old link is returned, even for
                          one popped just before the engine saw the reset.
other ports               Not affected. Data blocks and residual passes wait until port P is up
                          again, while configuration packets and drops go on, and the streams
                          realign by tag.
ring, memory fabric       Not affected. Blocks of port P already popped finish normally. Tags that
                          port P no longer delivers get a residual pass and no ring block.
registers                 Not affected.
first access after        A packet in the first port cycle after release is ignored, with no write
                          and no credit. A packet sent later but before the first credit pulse is
                          outside the protocol, and the first packet sent after the first credit
                          pulse is written.
========================  ===========================================================================

Ring reset alone (``ring_rst_n``)
---------------------------------

========================  ===========================================================================
Interface                 Outcome
========================  ===========================================================================
ring                      ``ring_valid`` is 0, the egress FIFO is emptied and the ring credits
                          restart at zero. Entries not yet sent are lost.
core side                 Until the ring side is out of reset and the egress pointers are cleared,
                          each egress write (block or answer) is dropped and counted in
                          ``EGRESS_DROPS``. Each drop frees its reserved slot, so pops continue.
die-to-die ports, memory  Not affected. Residuals of the blocks whose ring output was dropped are
fabric                    still computed and sent.
first access after        A ``ring_credit`` pulse sampled at one of the first 7 ``ring_clk`` edges
                          after release may be ignored, and from the 8th edge on each pulse
                          counts. Grant your credits from the 8th cycle.
========================  ===========================================================================
