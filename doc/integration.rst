==============================
Buncrana-ARE integration notes
==============================

Buncrana-ARE is delivered as one hardened block, ``are_top``, of 241.3 x 206.6 um
in the ASAP7 kit. It contains four placements of the slice partition
(``are_slice``) and one of the requantizer (``are_requant``), both hardened
separately, and 35 SRAM macros. You place it on the I/O chiplet as a macro, feed
its power from the chiplet's upper grid, and connect its four die-to-die ports,
the ring link and the memory fabric. The pins and protocols are specified in the
Buncrana-ARE interface document, and the design itself in the Buncrana-ARE
specification.

The slices are 41.472 x 97.2 um each, in a row at y = 4.608 um, and the
requantizer is 186.624 x 95.58 um at (50.112, 108.864) um, above them. The top's
own logic and its nine macros stand in a column at the west edge
(specification, section Outlines).

Hand-off views
==============

Each level has the same set of views. You need the ``are_top`` views to integrate
the block, and the partition views when you time the chiplet flat or check the
hierarchy.

=================  ==================================================================
View               Content
=================  ==================================================================
GDS                layout, the top with its partitions and macros merged
LEF                abstract with pins, obstructions and the power pins
Liberty            one view per corner, slow (SS, 0.63 V, 100 C) for setup and fast
                   (FF, 0.77 V, 0 C) for hold
netlist            Verilog after routing, with the scan chains stitched
SPEF               parasitics of the routed level, one file per corner
SDC                one file per mode, ``func`` and ``shift``
=================  ==================================================================

The macros have a typical timing view only, so paths through them are timed with
a 10% derate and their figures are estimates. The views are built by the Makefile
from the repository and written under ``build/``, which is not committed.

Pins and edges
==============

=============================  ======  =========  ==============================================
Interface                      Edge    Layers     Placement
=============================  ======  =========  ==============================================
die-to-die ports 0 to 3        south   M3, M5     data bits ``64k+63:64k`` of each port under
                                                  slice ``k`` (from x = 50.112 + 48.384k um),
                                                  the other pins of port ``P`` under slice ``P``
ring link                      north   M3, M5     above the top column
memory fabric                  east    M4, M6     beside the requantizer, below the level
                                                  of its SRAMs
core clock, reset and scan     west    M4, M6
=============================  ======  =========  ==============================================

The south pins under a slice stand in lane order, so that element ``i`` of each
port rises straight into the slice that owns lane ``i``. Bring the port wires to
these positions on the chiplet, because the block has no room to reorder its
1,024 port data bits.

Clocks and resets
=================

You provide six clocks and six resets. The clocks are mutually asynchronous and
need no phase relation.

====================================  ========  =================================================
Clock                                 Period    Source
====================================  ========  =================================================
``core_clk``                          909 ps    chiplet core clock
``d2d0_clk`` to ``d2d3_clk``          1,000 ps  each die-to-die link's receive clock
``ring_clk``                          1,000 ps  ring link clock
====================================  ========  =================================================

In the ``shift`` mode all clocks run at 10 ns and ``scan_en`` is 1. Each of the
62 chains shifts on the clock of its domain (specification, section DFT), so
the tester must drive all six clocks.

The resets are active low, asserted asynchronously and released synchronously
inside the block. A pulse of one cycle of its clock is enough. Keep the clocks on
both sides of a crossing running while either side is in reset, because each
reset ends with a handshake across the crossings (the core clock with each link
clock). At power-up, assert all resets with the clocks running and release them
in any order. Each reset of one domain alone is allowed at any time, and its
outcome at the pins is given in the interface document (section Resets).

Routing over the block
======================

The block routes its signals on M1 to M7, and M8 and M9 carry its power. One M6
track in three is left free over the whole block for the chiplet's pass-through
die-to-die wires, the tracks at ``y = 0.144 + 0.192n`` um from the block's
origin. You may route across the block on those M6 tracks only, and they line up
with the chiplet's tracks when the block's origin lies on a 0.576 um grid.

Power
=====

The block's M9 straps are its supply pins. Connect the chiplet's upper grid to
them at pad-width feed points every 25 um along each strap, as the IR analysis of
the block assumes. The static drop inside the block must stay within 3% of the supply
(2.0% in the top grid and 1.0% in each partition) from those feed points, so the
drop of the chiplet's own grid down to them comes on top. Each SRAM is counted at
4 mW, 140 mW for the 35 macros, and the top column with nine macros is the
densest region (specification, section Power).

What the neighbours must do
===========================

The die-to-die senders:

* send a packet only while holding a credit, starting from the 64 credits that
  each port grants when its link comes up,
* start again from zero credits after their own link reset, and keep their
  credits across a core reset, whose emptied and dropped entries are credited
  back once the link is up again,
* send a bucket's data blocks in the same tag order on all four ports, with tags
  one apart, and configuration packets on port 0 only.

The ring receiver:

* grants one credit per free receive buffer with a ``ring_credit`` pulse, and
  takes each entry sent with ``ring_valid`` without back-pressure,
* grants its credits again after each ring reset, since the block's count
  starts at zero. Credits sampled in the first 7 ring clock cycles after the
  release of ``ring_rst_n`` may be ignored, so grant them from the 8th cycle.

The memory fabric:

* sends the inbound start beat after each core reset, with the first tag whose
  outbound residual it has not received, then the residuals from that tag on in
  tag order in groups,
* discards any partial outbound group when the core is reset, and expects a new
  outbound start beat,
* carries at least 33 beats per 32 blocks in each direction to keep one block per
  port clock (specification, section Beat rate), so buckets shorter than 10
  blocks run below full rate,
* sends every zero residual, those of the first step included, with a residual
  scale of 0, because a zero residual at a larger scale distorts the block it
  is added to (interface, section Memory fabric streams).

Software sets the bucket length with a write to ``BUCKET`` between buckets. With
a bucket length of 0, the outbound stream sends only full groups of 32.

Open
====

The following are not delivered at the time of writing:

* the routed databases of all levels, and with them the GDS, the SPEF and the
  final netlists and Liberty views,
* sign-off of any level. The figures of the runs made so far are recorded in
  ``runs/`` and are not repeated here,
* revision B (stochastic rounding), which waits for the customer's numerics
  approval.
