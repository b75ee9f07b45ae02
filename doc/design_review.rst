==========================
Buncrana-ARE design review
==========================

Before design work the plan of Buncrana-ARE was reviewed against the requirements
alone, by working concrete cases through it and recomputing its budgets. Each
finding below comes with its failing case, and the specification now carries its
fix. The last column names the test of the top-level testbench (``+test=NAME``) or
the run that covers the case. Results of the runs are kept in ``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An E4M3 element decoded to 18 signed bits wraps 448 (229,376 units of
       2^-9) to -32,768. Four ports of 448 at scales 130 to 127 then sum to -120
       units instead of 840.
     - high
     - Decode to 19 signed bits, with ``GUARD = ACC_WIDTH - 19``.
     - ``numerics`` (448 and -448 at differing scales in ``edges.hex``)
   * - R2
     - A residual aligned to ``S_max`` overflows when the residual's scale is higher.
       Gradients 16 times smaller than in the last step, or a zero block with a
       residual, wrap the 26-bit sum.
     - high
     - Add in the frame ``max(S_max, R)``, shifting the lower term right, at
       ``ACC_WIDTH + 3`` bits.
     - ``numerics`` (gradients shrinking by 16 and by 2^20, zero blocks with
       residuals)
   * - R3
     - Inbound framing by the bucket length breaks when the length changes in
       pop order while the inbound side runs up to 128 blocks ahead. A bucket of
       100 followed by one of 40 reads a scale beat as elements, and all later
       residuals are misframed.
     - high
     - A scale of 255 ends a short group, so the inbound stream frames itself.
       Only the outbound side uses the length, carried with each block.
     - ``buckets``
   * - R4
     - Counted from the registered pop, the latency was 15 cycles against the
       limit of 14.
     - high
     - Count from ``pop_valid``. Decode merged with the FIFO read, the group OR
       with the leading one, and an egress register removed, for 11 cycles.
     - a count from ``pop_valid`` to the egress write in simulation, not yet
       written (``workload`` reports the latency from pin to pin)
   * - R5
     - A configuration packet popped without an egress slot overwrites an entry
       or is lost when the ring withholds credits and the egress FIFO is full.
     - medium
     - A pop that makes a ring entry reserves an egress slot. Drops reserve
       nothing.
     - ``config`` (configuration reads with the ring withholding credits and the
       egress FIFO full), ``stalls``
   * - R6
     - Blocks with differing tags were reduced and flagged. After a reset of one
       domain the four streams stay offset for good, and residuals are
       overwritten.
     - high
     - Tags are sequence numbers. Heads behind are dropped and counted until the
       four agree, each skipped tag passes its residual on, and a core reset
       restarts both memory streams.
     - ``tags``, ``port_reset``, ``core_reset``, ``ring_reset``
   * - R7
     - On a port reset the core's pointer clear could overtake pops on their way
       to the slices and pair header ``k`` with lane entry ``k+1``.
     - high
     - Popping of the port stops, the pop bundle drains, and the clear travels in
       the bundle through the same registers as ``pop_valid``.
     - ``port_reset`` (reset at each offset 0 to 4 after a pop of that port)
   * - R8
     - The undefined type code had no action, so one bad header at any port hung
       all four ports.
     - medium
     - Each type code has an action. Undefined types, and configuration types
       on ports 1 to 3, are popped alone, dropped and counted.
     - ``tags``
   * - R9
     - The north channel had to carry the egress bus and the ring bus, 569 wires
       in 312 tracks.
     - high
     - Ring pins on the north edge above the top column, and the egress bus
       leaves the requantizer's west edge into the column.
     - global route of the top without overflow, in ``runs/``
   * - R10
     - A top share of 1.5% of the IR drop cannot hold at about 3 W/mm² of SRAM
       power with single feed points 50 um apart.
     - high
     - 2.0% in the top and 1.0% in each partition, feed points every 25 um on
       each M9 strap at pad width, grid sized by analysis.
     - IR analysis at the floorplan stage of each level, then the sign-off IR
       check
   * - R11
     - A requantizer 42 um high could not hold lane group 3 with four macros and
       the memory port at its east end, nor pass 515 memory signals beside the
       scale SRAMs.
     - high
     - A taller requantizer across the slice row, two macros a column, scale
       SRAMs at the west end (outlines in the specification, section
       Floorplan).
     - placement density and global route of the requantizer without overflow,
       in ``runs/``
   * - R12
     - Partition origins off the M4 and M6 track grids made each reserved M6
       track cost a partition two.
     - medium
     - Origins on a 0.576 um grid.
     - the floorplan check script, also run on a misaligned origin to show that
       it fails
   * - R13
     - A short ring reset could race the core's clear of the egress pointers and
       make a Gray pointer jump by more than one step. Found by reasoning.
     - medium
     - Port and ring resets clear pointers only through the acknowledge
       handshake (extended to all resets by S3).
     - ``ring_reset`` (pulses of one and two ring cycles in mid-traffic)
   * - R14
     - A seed or mode write could reach the rounding stage while blocks popped
       before it were still ahead of it. Found by reasoning.
     - medium
     - Mode and seed travel in the header pipe and take effect in pop order.
     - ``config`` in revision B (seed and mode writes between back-to-back
       blocks)

Second review
=============

The plan with the fixes above was reviewed again in the same way, which found
five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A block that rounds exactly at a large scale leaves a residual of zeros
       whose residual scale is still ``S' - 2``. That scale sets the frame of the
       next block, whose sums are shifted out by up to 31 bits and lost.
     - high
     - The residual scale is 0 whenever all residual elements are zero, NaN
       blocks included.
     - ``numerics`` (the ``edges.hex`` case of an all-zero residual with a large
       scale followed by a normal block)
   * - S2
     - After a core reset the pop control does not know which tag the fabric's
       first residual belongs to, so residuals are applied to the wrong blocks.
     - high
     - The inbound stream starts with a start beat that gives its first tag. The
       pop control keeps ``expected_tag`` from it and passes on the residual of
       each tag that no block carried. The outbound stream starts with a start
       beat too.
     - ``core_reset``
   * - S3
     - When a reset is asserted the side in reset clears its Gray pointer at
       once, so the other side can sample a jump of several steps. The core's
       own reset was not covered by the handshake.
     - high
     - A reset of any side, the core's included, holds the pointers until the
       other side acknowledges that it ignores them. Then both sides clear, and the
       crossing is re-enabled once the cleared values have passed the
       synchronizers.
     - ``port_reset``, ``core_reset``, ``ring_reset``, and the crossing model
       check
   * - S4
     - Revision B reuses revision A's top, whose decoder would drop the mode bit
       and the seed, so B's rounding could not be switched on.
     - medium
     - The top forwards mode and seed unmasked. The requantizer masks them in
       revision A and inserts mode, seed and identity into the answers.
     - ``config``, and revision B's ``config``
   * - S5
     - Credits returned when the prefetch read a header let the sender overwrite
       lane data that had not yet been popped.
     - high
     - Credits follow the pop pointer, never the prefetch.
     - ``credits``
