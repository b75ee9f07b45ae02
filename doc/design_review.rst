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
     - ``make latency``, which counts from ``pop_valid`` to the egress write for
       every data block and configuration answer (section Verification status)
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
     - global and detailed routing of the top, without overflow or violation
       (run record Whole sign-off of revision A)
   * - R10
     - A top share of 1.5% of the IR drop cannot hold at about 3 W/mm² of SRAM
       power with single feed points 50 um apart.
     - high
     - 2.0% in the top and 1.0% in each partition, feed points every 25 um on
       each M9 strap at pad width, grid sized by analysis.
     - IR analysis at the floorplan stage of each level, then the sign-off IR
       check. The requantizer's placement run gives 0.41% (VDD) and 0.45% (VSS)
       against its 1.0% (run record Requantizer outline). The slice and the top
       have no figure yet.
   * - R11
     - A requantizer 42 um high could not hold lane group 3 with four macros and
       the memory port at its east end, nor pass 515 memory signals beside the
       scale SRAMs.
     - high
     - A taller requantizer across the slice row, two macros a column, scale
       SRAMs at the west end (outlines in the specification, section
       Floorplan).
     - placement and global route of the requantizer at the outline of case C1,
       without overflow (run record Requantizer outline)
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
     - A port or ring reset clears no crossing pointer, which is cleared only
       in the link restart's clear states (extended to all resets by S3).
     - ``ring_reset`` (pulses of one and two ring cycles in mid-traffic), and
       the egress restart model (``make model``), which asserts ring and core
       resets at any edge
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
     - The RTL holds the crossing pointers through every reset, the core's
       included, and clears them only in the link's clear states. A side
       clears only once the other side has stopped using its pointer, and the
       crossing runs again once the cleared values have passed the
       synchronizers (specification, section Crossings).
     - ``port_reset``, ``core_reset``, ``ring_reset``, ``restart`` and
       ``overlap`` with the Gray pointer probes of ``make bench`` (every pointer
       crossing, checked at each receiving edge while its link runs), the
       restart model, which covers one header FIFO crossing, and the egress
       restart model, which covers the egress crossing (``make model``, section
       Verification status)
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

Later cases
===========

These cases came up after the two reviews, in the first layout runs and in the
models. Each changed the plan and is kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's requantizer of 186.6 x 52.7 um has 5,417 um² of rows beside its
       ten SRAMs. The cells of the ``ACC_WIDTH`` 24 netlist (44,101 cells,
       5,911 um²) need 110% of them and global placement stops, and the 47,629
       cells at ``ACC_WIDTH`` 28 (6,493.8 um²) would need 120%. The slices of
       41.5 x 136.1 um start at 30.3%.
     - high
     - Height moves from the slices to the requantizer within the same die.
       Slices of 41.472 x 97.2 um at y = 4.608 um, the requantizer of
       186.624 x 95.58 um at (50.112, 108.864), a 7.056 um channel between them,
       each derived from its synthesized cell area at 53% or 51% (specification,
       section Utilization). The die grows from 202.8 um to 206.6 um to hold the
       requantizer's height. Column 0 of the requantizer holds four macros, both
       scale SRAMs at the west end and lane group 0's two windows, because scale
       SRAMs at the west end and at most two macros a column cannot both hold.
       That is accepted because the SRAMs stand flush with the north core edge
       and leave about 57 um of rows below them for the buses and lane group 0's
       logic, against the 19 um beside each SRAM that the plan counted. It costs
       lane group 0 the room between its windows, whose pins face each other
       across 2.63 um.
     - the CI floorplan check, and the requantizer's placement run at the new
       outline (run record Requantizer outline: 47.4% start with the
       ``ACC_WIDTH`` 24 netlist, placed, global route overflow 0)
   * - C2
     - A zero residual from the fabric at a scale above the block's ``S_max``
       sets the frame, and the floor shift then turns every small negative lane
       sum into -1 unit while small positive sums become 0. At the first step
       every residual is zero, so a fabric that gives them a scale meets this
       at once. Found with the reference model.
     - high
     - The fabric sends every zero residual with scale 0 (specification,
       section Residual streams). The engine's own zero residuals take scale 0
       by S1.
     - ``numerics`` (the ``edges.hex`` cases of small blocks after a zero
       residual at scale 0, and after zero and negative zero residuals that
       the fabric sends 12 to 40 binades above the block, against the
       reference model's answer)
   * - C3
     - A port reset asserted again while the previous restart finishes. The port
       side takes the core side's level of the previous restart, still high in
       its synchronizer, for a new one, and clears its write pointer while the
       core, which has resumed, reads it. Found by a model of the planned
       request and acknowledge order, which the RTL does not use and which has
       been removed.
     - high
     - The port or ring side takes ``ready`` only after it has seen it low since
       it halted (specification, section Crossings).
     - the restart model (``make model``), and ``port_reset`` (port 2 reset again
       at each gap up to 12 cycles during its restart). A copy of the restart
       model without this rule also passed, because at the modeled clocks the
       port side's six-cycle clear covers the case too.
   * - C4
     - A core reset reaches a port side in the first two edges of its clear.
       The link returns to HALT with ``freed`` at the old write pointer, while
       the delayed clear still sets ``wptr`` to 0. The next clear counts minus
       that pointer as emptied, so the port withholds credits for good or grants
       more than 64, and the sender can overwrite entries. Found by the restart
       model (run record Link restart model).
     - high
     - ``freed`` follows ``wptr`` and emptied entries count while the link
       clears and until the delayed clear ``clear_q`` has zeroed ``wptr``
       (specification, section Crossings).
     - the restart model (``make model``), and ``core_reset``, which sweeps a
       second core reset over 1 to 24 core cycles after the first release. Run
       on the RTL before the fix, it lost credits at gaps of 9 to 11 cycles and
       granted 65 at 12.

Review of revision B
====================

Before revision B's RTL was written, its part of the specification (Stochastic
rounding, Configuration, Pipeline and latency, Revision B, Verification) was
reviewed in the same way against the requirements, with the reference model to
work cases. Cases that showed no fault included mode and seed writes between
back-to-back blocks, saturation near 448 with the random value added, carries
into the exponent, NaN lanes and blocks, the residual's range and the
generator's zero state.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The plan gives B 270 um² (2,000 cells) and a start of 53.3%. The 1,024
       generator flip-flops alone take about 299 um², and one xorshift step is
       61 XOR gates a lane, so B cannot fit the estimate or reach 55% in A's
       outline.
     - high
     - First design: none to the function. The lanes took the seed from the
       write's answer instead of holding copies (127 registers fewer), and B
       was synthesized at 56,085 cells, 5,978 more than A, starting at 57.9%.
       Fixed by one random source for all lanes (specification, section
       Stochastic rounding) within a budget derived in the section
       Utilization. B now starts below 55%.
     - run record Revision B random source, ``make check-targets-b`` (judged
       against 55%), ``make group-area-b``
   * - B2
     - A's residual path assumes that a lane rounds up only with its round bit
       set. With x = 8.125 quanta and u = 0xE000 the lane rounds up with the
       round bit clear, and A's path gives a residual of 0xE4 where the model
       gives 0xEE.
     - medium
     - B's rounding stage takes the inverted round bit into the leading one of
       the rounded-up complement.
     - ``numerics`` of revision B (``stochastic.hex`` and, for every lane, the
       smallest random value that rounds it up and one less)
   * - B3
     - The testbench's rule that tag t is checked against entry t mod N cannot
       check stochastic blocks, whose values follow the count of data blocks
       since the last seed write, and no run of B was listed.
     - medium
     - Revision B's tables are generated from schedules of seed and mode
       writes, blocks, skipped tags and core resets in pop order. Five runs of
       B's testbench send them.
     - ``workload``, ``numerics``, ``buckets``, ``config`` and ``core_reset`` of
       revision B
   * - B4
     - The lanes' seeds differ by an XOR constant and xorshift is linear, so
       u_i XOR u_j is the same for every seed. Which lanes round up together is
       fixed by the block count, not by the seed.
     - low
     - Fixed for pairs. Lane i takes H ^ a_i * L in GF(2^16) from one state,
       so any two lanes fix the state and no relation between two lanes holds
       for every seed. Open weakness: three lanes are tied by a linear relation
       that no seed changes, and four lanes whose indices XOR to zero have
       values that XOR to zero. A 32-bit seed can not avoid a relation among
       three lanes' 48 bits. The specification states both. The numerics of
       revision B await the customer's approval.
     - the model's checks (``make model-test``) of the two- and four-lane
       properties, and revision B's test that a ``SEED`` write changes which
       lanes round up together
   * - B5
     - "Steps once for every data block" could include data heads that the pop
       control drops.
     - low
     - The generator steps for every data operation that the pop control
       issues, NaN blocks and blocks whose egress write a ring reset later drops
       included. Dropped heads, residual passes and configuration answers do
       not step it.
     - ``tags`` and ``config`` of revision B (skipped tags between stochastic
       blocks)
   * - B6
     - The latency text would be wrong if B used its spare register stage.
     - low
     - B keeps 11 cycles. The random source's state and the lane values are
       registers loaded beside the normalized value, so the rounding reads each
       u from a register.
     - ``make latency`` on B's RTL (``make signoff-checks-b``)
   * - B7
     - "The rounding stage is kept in one region" does not fit 32 lanes in four
       lane-group columns 48.4 um apart.
     - low
     - No region. The lane values' registers are placed beside their lanes,
       and the room is spread over the four columns.
     - B's requantizer layout (run record Revision B layout)

Review of the random source
===========================

Before the single random source was written in RTL, the specification's text on
it (Stochastic rounding, the budget in Utilization and the pipeline paragraph of
Revision B) was reviewed against the requirements in the same way, by a reviewer
who had no part in the new design. Cases were worked with short scripts and a
static timing run on revision A's and the first design's routed requantizers.
Cases that showed no fault: a ``SEED`` write between back-to-back blocks (the
block after it uses the stepped new state, and a read right behind the write
answers the written value), a core reset in mid-bucket (state 0x9E3779B9,
``SEED`` and ``BUCKET`` read 0, and the first block uses ``S = 0x510C4619``
however many blocks were lost), a lane whose top 16 fraction bits are 0xFFFF
(``u = 1`` rounds up, ``u = 0`` does not, and a lane at 447.5 rounds to 448 from
``u = 0x0400`` with a residual that fits), the budget's arithmetic, the field
polynomial (irreducible and primitive), the step's period of 2^32 - 1 and the
stated relations between lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B8
     - Revision B's ``core_reset`` run resets only with the engine drained, so
       a core reset with stochastic blocks in flight, followed by a ``BUCKET``
       write and more stochastic blocks, is not driven. Not a fault of the
       text, a gap in the tests.
     - low
     - A core reset in mid-traffic with mode 1 set is added to revision B's
       ``core_reset`` run.
     - ``core_reset`` of revision B
   * - B9
     - The text formed the lane values inside the rounding stage. Lane 27's
       bit 5 is the XOR of nine state bits, at least four XOR levels, and the
       lanes stand from x = 7 um to x = 151 um. At the synthesis figure of
       48.7 ps an XOR this adds 195 to 245 ps and a wire to a path that kept
       114.6 ps in the first design's layout.
     - high
     - Each lane's value is formed from the state that the register is about
       to load and registered beside its lane at the same edge, 512 flip-flops
       (149.3 um²), inside the revised budget. The latency stays 11.
     - B's synthesis and layout (run record Revision B random source),
       ``make round-slack-b``, ``make latency-b``
   * - B10
     - The specification said that A's rounding stage keeps at least 136 ps.
       After layout it keeps 134.5 ps.
     - low
     - The text gives the plan's goal of 136 ps and A's figures, 161.5 ps at
       synthesis and 134.5 ps after layout.
     - documents
   * - B11
     - "Taken from the state after the step" has no example that separates the
       stepped state from the loaded one for the first block after a seed or a
       reset (``u_0`` is 0x510C or 0x9E37).
     - low
     - The text says that the first block uses a stepped state, with the reset
       example.
     - ``core_reset`` of revision B (``core_reset_b.hex``)
   * - B12
     - ``x >> 17`` on a signed value: seed 0x1E3779B9 loads 0x80000000, which
       steps to 0x80084000 with a logical shift and 0x8007C000 with an
       arithmetic one.
     - low
     - The text says logical shifts of an unsigned 32-bit value.
     - the model's checks (``make model-test``)
   * - B13
     - "Steps once for each count of ``BLOCKS``" would stop the source once
       ``BLOCKS`` saturates at 0xFFFFFFFF or after a write clears it.
     - low
     - The text says the source steps whether or not ``BLOCKS`` still counts.
     - documents
   * - B14
     - Stale references: case B4 described the old pairwise relation, cases B6
       and B7 and the interface document spoke of lane generators.
     - low
     - B4 now states the three- and four-lane relations as an open weakness,
       and B6, B7 and the interface document name the random source.
     - documents
   * - B15
     - A stray line of equal signs stood after the paragraph on ``make sim`` in
       the specification's Verification section and showed as text.
     - low
     - Removed.
     - documents

Review of the SRAM clock gates
==============================

Release 1.2 gates each SRAM clock by the macro's own enable and hangs each gate
at a set depth of its level's clock tree. Before the change was built, its
proposal was reviewed against the requirements and the specification by a
reviewer who had no part in it. Cases that showed no fault: a core, port or ring
reset while clocks are gated (the gate's latch follows its enable in every low
phase, and every SRAM enable is low during a reset and in the first cycle after
it), the first block after a long idle (the macro's read register has held since
its last read, as without the gate), the crossings of the two-clock FIFOs (each
enable comes from the domain of the clock that it gates, and the Gray pointers
stay on ungated clocks) and a read whose data is used a cycle later.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At the top, a gate hung on a tree net that also leads to partition clock
       pins loads that net, so the partitions' registers come later than the
       top's own at FF. Each partition input assumes exactly the minimum that
       its driver guarantees, so every picosecond comes off their hold slack.
     - high
     - A gate never hangs on a net that leads to a partition pin, and takes the
       next net down its path instead. The gates are hung before the partition
       pins are balanced, so the balance step sees their load.
     - sign-off ``slack`` of ``are_top`` at FF, ``make flat-timing``
   * - G2
     - With the macros clocked ahead of their registers, the paths from the
       macros' outputs lose the same lead in hold. The macros have a
       typical-only view, so their clock-to-output does not grow at SS.
     - medium
     - None needed: the read data leaves the macro at least 216 ps after its
       clock at FF, against a lead of at most about 60 ps. Hold from the macros
       is judged at both corners.
     - sign-off ``slack`` at SS and FF of every level
   * - G3
     - The gate checks its enable at its own clock pin, earlier than the
       macro's. An enable formed from a boundary input keeps only that input's
       budget less the lead.
     - medium
     - Every new gate's clock gating check is timed and repaired with the
       other endpoints at every level. Each enable is formed from registers of
       its own level, except the top's egress write enable, which comes from
       the requantizer's egress valid register across the partition boundary,
       within that boundary's budget.
     - sign-off ``slack`` (gating checks) of every level
   * - G4
     - The saving of about a quarter of the SRAM clock power holds for the
       workload run, whose enables are high in 70% to 77% of its cycles
       because of its start and drain. While all four ports stream, the port
       and ring clock pins are enabled in almost every cycle, and the core
       clock pins in about 91%, so the sustained saving is about 12 mW.
     - medium
     - The specification states both figures, the sustained one as an estimate.
     - specification, section Levels and units
   * - G5
     - Static IR counts each SRAM at 4 mW, so the gates cannot lower the
       slice's drop, which lies on a lane FIFO.
     - low
     - The slice's lane FIFOs get M5 straps between the grid's own, as the
       top's SRAMs have.
     - sign-off ``ir`` of ``are_slice``
   * - G6
     - The proposal's count of hold buffers on SRAM pins was 2,779, where the
       classes sum to 2,756.
     - low
     - The run record gives the count by class from ``make count-cells-LEVEL``.
     - run record Power and hold recovery
   * - G7
     - The gates' test enable was tied low, while the specification says that
       clock gates pass the clock while ``scan_en`` is 1.
     - low
     - Each wrapper takes ``scan_en`` and gives it to both gates, so the
       macros' clocks run freely in shift mode as before. No chain runs
       through a macro or its gate.
     - ``make scan-shift LEVEL=name``, sign-off ``slack`` in ``shift``
   * - G8
     - A mutant that forces a gate's enable to 1 changes no access, because
       ``wen_in`` and ``ren_in`` still decide.
     - low
     - None needed: sign-off replaces a mutant that a proof shows changes no
       output.
     - sign-off ``mutants``
   * - G9
     - Function on the netlists holds only while every gate's enable meets its
       setup (G3).
     - low
     - As G3.
     - sign-off ``gatesim``, ``equiv`` and ``rtl``

The first trial layouts showed that a gate hung directly on a tree net, at the
far end of a long wire, took 134 ps to switch, and that the slice's two-level
port clock trees left any gate below the root buffer behind its write
registers. The amended structure gives each gate a BUFx16f of its own on the
chosen net, a third of the way towards the macro, sizes the gate ICGx8DC and
hangs the slice's gates on the clock port's own net. It was reviewed in the
same way before it was built. Cases that showed no fault: the slice's macros
clocked ahead of their registers (setup into the macros loses at most the lead,
and read data leaves a macro about 196 ps after its clock with the early
derate), scan shift, resets while clocks are gated, the first block after a
long idle (the buffers are never gated, so the first enabled edge has the same
slew as any other) and OCV on the new paths that are not common. No lock-up
latch was added by this release, since the scan chains were reordered instead
(run record Power and hold recovery).

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Each slice clock pin gains a BUFx16f input for each of its macro clocks,
       11 fF on ``core_clk``, which makes the pin a few ps later at the top
       than before. Die pin data into a slice has only a few ps of hold margin.
     - medium
     - None beyond the flow's order: the slice's views and mean arrivals are
       written from the layout with its gates, and the top hangs its own gates
       before the balance step brings each partition pin to the top's mean.
       Revision B's top, an ECO on revision A's, keeps the same slice.
     - sign-off ``slack`` of ``are_top`` at FF, ``make flat-timing``
   * - H2
     - The wire from the buffer to the gate can be long enough to slow the
       gate's clock edge past sign-off's 60 ps clock pin slew at TT.
     - high
     - The buffer stands a third of the way from the tree net's driver to the
       macro, so the wire that it drives is two thirds of the distance. Each
       level's clock pin slews are judged by sign-off.
     - sign-off ``clocks`` and ``electrical`` of every level
   * - H3
     - The egress macros' read data leaves on the ring, so their read clocks
       count as the registers of the ring output paths, which sign-off holds
       within 30 ps of the mean.
     - medium
     - None needed if sign-off's port skew check passes. Where it fails, the
       egress read gates hang nearer the ring registers' mean.
     - sign-off ``clocks`` of ``are_top``
   * - H4
     - At the top, where every net of the chosen level leads to partition
       pins, the gate takes a deeper net and comes later.
     - medium
     - The flow takes the next net down the path to the nearest register and
       reports each gate's net and level in its log. Hold into the top's
       macros is repaired and counted.
     - ``make count-cells-are_top`` (register and partition to SRAM)
   * - H5
     - The saving quoted for the trial is that of the whole workload run, not
       of steady streaming, and the gates and buffers draw power of their own.
     - medium
     - The specification gives the sustained saving, before the gates' own
       power, as an estimate.
     - specification, section Levels and units
   * - H6
     - Figures of the amendment disagreed with each other (the 25 fF pin
       against a 23 fF table point, the balance rule stated as pin arrival
       alone).
     - low
     - The specification's section Clocks as built states the balance rule.
     - documents

Review of the partition budgets
===============================

Release 1.3 derives every budget across a level boundary from the period, the
outside budget and the top's measured share (integration notes, section
Budgets across the boundaries). The first derivation was reviewed by a
reviewer who had no part in it, with the requirements, the plan, the
constraints, the measuring scripts and the flat timing reports of release
1.2's layout and of a trial layout. Cases that showed no fault: the arithmetic
of every row of the setup table in the functional mode, and the mapping of
each scan chain's list entry to its die chain in the constraints and in the
script that writes the lists.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The per-chain scan lists came from one layout of the top, and the
       trial's top took up to 108 ps more on 35 chains (``scan_in[27]``
       363 ps against 255 ps) while flat timing still passed, because nothing
       compared a share with its budget.
     - high
     - ``scripts/budget_shares.py`` fails on every share outside its budget,
       the scan chains' lists read from the partitions' constraints, and the
       lists cover release 1.2's layout and two trials of the new budgets.
     - ``make flat-timing`` then the shares in ``make signoff``;
       ``make budget-shares-test``
   * - P2
     - Two requantizer scan inputs got 55.4 ps and 43.4 ps from the top at FF
       against 60 ps and 45 ps assumed.
     - medium
     - As P1, with the hold lists 10 ps below the least share of the three
       layouts.
     - as P1
   * - P3
     - Shares were counted from the top's reference register while each
       partition counts from its own. At FF a slice's reference came 7.3 ps
       after the top's, so port data reached its pins 9.6 ps after it against
       10 ps assumed, and at SS the references lay up to 25.5 ps apart.
     - medium
     - Flat timing records each partition's own reference registers, named in
       its final constraints, and every share is counted from the references
       of the levels at both its ends. The die pins' minimum budget into the
       slices went back to 5 ps, and the lane sums' budgets allow for 8 ps
       between the slices' and the requantizer's references (8.8 ps measured).
     - as P1
   * - P4
     - For the requantizer's outputs that the top's registers capture, the
       script reported the loosest hold need instead of the binding one
       (egress writes -162 ps against 21 ps).
     - medium
     - The greatest need is reported and held to the 40 ps guarantee.
     - as P1
   * - P5
     - ``core_rst_n`` into the partitions had budgets but no measured class.
     - medium
     - It belongs to the pop and header classes.
     - as P1
   * - P6
     - In ``shift`` the lane sums gave each partition 6,700 ps, 13,400 ps
       together against 9,700 ps.
     - low
     - 6,500 ps each way, so that each partition keeps 3,200 ps.
     - as P1
   * - P7
     - The notes said that a port chain's budget was 91 ps more than a core
       chain's. It is 61 ps.
     - low
     - Corrected.
     - documents
   * - P8
     - The statements about equal mean arrivals at the levels' references
       disagreed with the top's balance log (13 ps apart at FF, up to 25.5 ps
       at SS).
     - low
     - As P3, and the documents give the measured offsets.
     - documents
   * - P9
     - The specification gave a slice 832 sum bits. It has 240.
     - low
     - Corrected.
     - documents

Review of the residual release
==============================

Release 1.3 sent a block on the ring before the fabric had taken its new
residual, so after a core reset the fabric resent the old residual and rule 4b
passed it on to be applied twice. The repair releases each block on the taken
residual and drains the egress FIFO on a core reset (specification, sections
Egress FIFO and Crossings). The repair as first designed was reviewed by a
reviewer who had no part in it, with the requirements, the specification, the
interface and the repair's description, worked by hand cycle by cycle. Cases
that showed no fault: a core reset at each stage of a block's life, the taken
report at the edge of the reset, the Gray steps of the release count, short
reset pulses, a second reset during the drain, the slot count for groups of 32
and for buckets of 10 to 31, and residual passes, which carry no mark.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``BUCKET`` 0, 31 blocks popped and then 34 configuration reads,
       the reads fill the egress FIFO behind blocks of a group that cannot
       close, block 32 finds no slot, and the engine stops. A single read at
       the end of a stream waits for good.
     - high
     - A configuration answer closes the open outbound group at its place in
       operation order (specification, section Residual streams).
     - not tested as such: ``config`` and ``port_reset`` run answers
       between blocks, and no run holds an answer behind an open group
       or fills the egress FIFO with answers
   * - R2
     - The interface told the fabric to discard an outbound group that a core
       reset cut short. Blocks released on their own element beats were then
       on the ring while the fabric restarted ahead of their residuals.
     - high
     - The fabric keeps every element beat it took (interface, section
       Outbound).
     - testbench ``residual_reset``
   * - R3
     - The 64-entry egress FIFO now holds each block until its residual is
       taken, so a ``mem_out_ready`` stall of 30 cycles every 2 us costs the
       ring about 0.8% of its blocks, where release 1.3's 128-block window
       hid it.
     - medium
     - None in the design. The integration notes ask the fabric to take each
       outbound beat when it is offered.
     - not tested (README, section Closed and open)
   * - R4
     - The drain waits for ring credits, so the restart after a core reset has
       no time bound while the ring withholds them. Data pops wait while the
       ring is held in reset after a core reset, and answers behind an
       unreleased block are lost.
     - low
     - Stated in the specification (sections Crossings and Reset of one
       domain) and the interface (section Core reset alone).
     - egress restart model
   * - R5
     - The description did not say when the count of blocks to skip clears. A
       clear on the core reset releases a block for a report that belongs to
       an emptied one, and a count held for good blocks the first new blocks.
     - low
     - The count is held through a core reset and cleared in the clear that
       follows it, when no report can be left (specification, section Egress
       FIFO).
     - egress restart model

Verification status
===================

The latency check was run at commit ``8492dcb``, the message and restart
models at commit ``e2c373c`` and the egress restart model at commit ``e0c1781``,
with rumur v2025.02.02 on two threads (three for the egress restart model).

===============  =======================================================  ==========================
Check            Command                                                  Result
===============  =======================================================  ==========================
latency          ``make latency``                                         11 cycles for each of 256
                                                                          data blocks and 8
                                                                          configuration answers,
                                                                          limit 14
message model    ``make model`` (``model/murphi/are_messages.m``)         740,634 states, no error,
                                                                          65 s
restart model    ``make model`` (``model/murphi/are_link_restart.m``)     1,286,871 states, no
                                                                          error, 17 s
egress restart   ``make model`` (``model/murphi/are_egress_restart.m``)   10,001,785 states, no
model                                                                     error, 235 s
===============  =======================================================  ==========================

The message model has two ports standing for four, header FIFOs two entries
deep, and one inbound residual, one outbound slot and one egress slot standing
for 128, 128 and 64. Tags run modulo 16. It covers tag realignment, residual
passes and a reset of each domain alone. It leaves out the datapath, the
configuration registers, the header prefetch, the pop bundle and the header pipe
(a pop takes effect at once), residual groups (each group holds one block) and
the header crossing (a header is visible as soon as it is written). Until the
senders settle they skip tags only within three values of the tags in play.

The restart model steps one header FIFO crossing as the RTL builds it, the port
receiver and ``are_link_remote`` on the port side and the header FIFO,
``are_link_core``, the pop bundle and the slices' ``rptr`` on the core side. The
FIFO is two entries deep with two-bit pointers, and the port grants two credits
after its reset instead of 64. Each rule is one clock edge of one domain. A
synchronizer's first flop may take the old or the new value of a level that
changed at the other side's latest edge, and a pointer copy taken while the
pointer jumps is marked unusable. A port reset and a core reset may each be
asserted at any edge of their clock and hold for at least two edges, which
covers power-up and overlapping resets. The core clock is taken as faster than
a port clock but less than twice as fast, with an aperture below 91 ps
(specification, section Model check).

The restart model leaves out the ring reset and the egress crossing, which the
egress restart model covers, the other ports and the pop rules (any head may be popped), the reset synchronizers ahead of the reset
registers, the entry contents (an entry holds its write pointer) and a
metastable second synchronizer flop, so it does not check the synchronizer
depth. The seven-bit arithmetic of the port receiver's credit count was worked
out from the RTL and not modeled.

The egress restart model steps the egress FIFO's crossing as the RTL builds it,
``are_link_core``, the write pointer, the requantizer's egress register, the
returned slots and the pop control's slot count on the core side, and
``are_link_remote``, the read pointer, the held entry and the credit count on
the ring side, with a ring receiver that grants credits. It samples levels and
asserts resets as the restart model does, with the ring clock in the port
clock's place. The FIFO is two entries deep with two-bit pointers, and the ring
receiver holds one credit. It also steps the residual release: the taken
pulse, the release and skip counts, the sent count and the drain. It checks the
order of the entries on the ring, that no block leaves before its residual is
taken and no taken block is lost without a ring reset, the slot count and the
ring credits, and that the restart finishes within 21 ring cycles after the
drain and the FIFO drains within 28 once resets stop (specification, section
Model check).

The egress restart model leaves out the pop rules and the requantizer's
pipeline (a slot can be reserved at any core edge, and the block reaches the
egress register at the next edge, so at most one block is in flight), the
header FIFO crossings, the reset synchronizers ahead of the reset registers, the
receiver's wait of eight ring cycles before its first credit, the entry
contents and a metastable second synchronizer flop. The seven-bit pointer
arithmetic of the slot count was worked out from the RTL and not modeled.
