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

The block comes in two revisions with the same outline, pins, macro placement,
power grid and timing budgets. Revision B adds stochastic rounding to the
requantizer (section Revision B), and everything else in these notes holds for
both.

.. figure:: layout_top.png
   :width: 100%

   Revision A's routed top level, drawn without its wires: the hardened
   partitions (green), the top column's nine FIFO macros (yellow) and the top's
   own cells (grey).

The slices are 41.472 x 97.2 um each, in a row at y = 4.608 um, and the
requantizer is 186.624 x 95.58 um at (50.112, 108.864) um, above them. The top's
own logic and its nine macros stand in a column at the west edge
(specification, section Outlines).

Hand-off views
==============

``make views`` writes the views of every level of both revisions from their
routed databases. ``make views REVISION=a`` (or ``b``) writes one revision. If a
level of revision B has not been routed yet, the target stops with the name of
the missing database and writes nothing for that level.

=============  ======================================  ==========================
Revision       Levels built from                        Views in
=============  ======================================  ==========================
A              ``are_slice``, ``are_requant``,          ``build/handoff/rev_a/``
               ``are_top``
B              ``are_slice`` (shared with A),           ``build/handoff/rev_b/``
               ``are_requant_b``, ``are_top_b``
=============  ======================================  ==========================

The files are named after the design, which is the same in both revisions
(``are_top.lef`` in each folder, for example). You need the ``are_top`` views to
integrate the block, and the partition views when you time the chiplet flat or
check the hierarchy.

======================  ==============================================================
File                    Content
======================  ==============================================================
``LEVEL.gds``           layout, the top merged with its partitions and macros
``LEVEL.lef``           abstract with the pins, the power pins and every layer that the
                        level uses blocked over its outline
``LEVEL_CORNER.lib``    timing model of one corner: ``slow`` (SS, 0.63 V, 100 C),
                        ``typical`` (TT, 0.7 V, 25 C) or ``fast`` (FF, 0.77 V, 0 C)
``LEVEL.v``             netlist after routing and the ECO, with the scan chains stitched
                        and without tap and filler cells
``LEVEL_CORNER.spef``   parasitics of the level's own wires, one file a corner
``LEVEL.MODE.sdc``      constraints of one mode (``func`` or ``shift``) as the routed
                        level reads them
======================  ==============================================================

Each timing model is written in a session of its own with only that corner's
libraries loaded, from the functional constraints without their driving cells,
so that no arc includes a port driver. The top's models time each partition
through the partition's own model of the same corner. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same parasitics.
The timing models leave out the exceptions that end inside the block (the
0.9 ns bounds into the synchronizers), and the tool warns that a model can
then be tighter than the block.

The SDC files are written from the routed database with the clocks propagated.
Each port budget counts from the register whose clock arrives nearest the mean
of its tree, and the file names that register (``-reference_pin``), so it needs
no helper script. Its driving cells name the slow library.

Each view session prints the level's worst setup and hold slack at its corner,
read without port drivers, in ``build/handoff/work/``. The figures that sign off
each level are those of the README's targets tables.

``make check-views`` reads the partition views of both revisions back
(``REVISION=a`` or ``b`` for one). Each partition's LEF must give its routed die
area as its size and origin, and every pin of its routed DEF with the same
direction and use and the same shapes, to the database unit. The top is then
timed in the functional mode with the partitions as their timing views and
again flat on their netlists and sign-off parasitics, at the slow corner for
setup and at the fast one for hold, one session each, with the port budgets
counted from the registers that the top's constraints in the views folder
name. For each partition the worst slack of the paths into its pins and of the
paths out of them must agree within 12 ps. The check fails on any difference
and on any file or report that it can't read, and its reports are in
``build/checks/views/``. ``make check-views-test`` shows it failing on copies of
revision A's views with one slice pin moved and one arc made 50 ps later, and
on copies that lack two files.

Pins and edges
==============

The table gives the signal pins of ``are_top`` as revision A's routed top places
them, 2,073 in all. The supply pins are the M9 straps (section Power).

===========================  ======  =====  ======  ===========================================
Interface                    Edge    Pins   Layers  Place along the edge (um)
===========================  ======  =====  ======  ===========================================
die-to-die ports 0 to 3      south   1,144  M3, M5  x = 50.8 to 236.1, under the slices
ring link                    north   286    M3, M5  x = 2.3 to 42.6, above the top column
memory fabric                east    516    M4, M6  y = 109.9 to 167.7, beside the requantizer
core clock and reset         west    2      M4, M6  y = 5.8 and 7.3
scan                         west    125    M4, M6  ``scan_en`` at y = 8.9, ``scan_in`` from
                                                    10.4 to 104.8, ``scan_out`` from 106.4 to
                                                    200.8
===========================  ======  =====  ======  ===========================================

Under slice ``k`` (from x = 50.112 + 48.384k um) stand the data bits
``64k+63:64k`` of all four ports in lane order, so that element ``i`` of each
port rises straight into the slice that owns lane ``i``. The other pins of port
``P`` stand under slice ``P``, between the data pins. Bring the port wires to
these positions on the chiplet, because the block has no room to reorder its
1,024 port data bits.

Timing budgets
==============

The block is closed with the outside delays below, so your logic on the other
side of a pin may take up to that much of the period. The delays count from the
clock edge as it reaches the block's reference register of that clock, the one
nearest the mean arrival of its tree (section Hand-off views).

===============  ===============  ==========  =========  =================================================
Interface        Clock            ``func``    ``shift``  Pins
===============  ===============  ==========  =========  =================================================
port inputs      ``d2dP_clk``     500 ps      3 ns       ``d2dP_valid``, ``d2dP_data``, ``d2dP_scale``,
                                                         ``d2dP_tag``, ``d2dP_type``
port credit      ``d2dP_clk``     500 ps      3 ns       ``d2dP_credit``
ring link        ``ring_clk``     450 ps      3 ns       ``ring_credit`` in, the other ``ring_`` pins out
memory fabric    ``core_clk``     450 ps      3 ns       every ``mem_`` pin, both ways
scan enable      ``core_clk``     272.7 ps    3 ns       ``scan_en``
scan chains      chain's clock    30% of the  3 ns       ``scan_in``, ``scan_out``
                                  period
resets           none             0.9 ns      0.9 ns     ``core_rst_n``, ``d2dP_rst_n``, ``ring_rst_n``
===============  ===============  ==========  =========  =================================================

Each value is the greatest delay outside the block, and the least is 0. The
reset pins have a bound to their reset synchronizers in place of a budget, and
no hold check. A flat timing run of the block must count them from the same
registers as the block's own runs, the top's own registers nearest the mean
arrival of each clock. The partitions' budgets inside the block (section
Budgets across the boundaries) matter only if you time the partitions on their
own.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The setup uncertainty is 27.3 ps on the core clock, 30 ps on the port and ring
clocks and 300 ps in ``shift``, and the hold uncertainty is 8 ps. Cells and
wires take a 5% derate early and late, and the SRAM macros 10%, because they
have a typical view only.

Budgets across the boundaries
=============================

A path that crosses a level boundary shares its period between the outside
(the specification's budget at a die pin), the top (its wires, port buffers and
registers) and the partition. Each partition's constraints give it the period
less the outside budget and the top's budgeted share, so every level closed on
its own budgets also closes flat. Each share is measured flat on a routed top,
at the slow corner for setup and at the fast corner for hold, counted from the
reference registers that the budgets at its two ends count from: the
partition's own, as its sign-off picks it, and at a die pin or a top register
the top's own. The budgets were set above the greatest share (or below the
least) that release 1.2's layout and three trial layouts showed, and the
release's own shares are checked against them. OCV is no share of its own,
because every level times its share with the 5% derates, and each level that
closes a share takes the setup uncertainty once.

All figures are in ps, on the core clock (909 ps, 881.7 ps after uncertainty)
unless the port or ring clock (1,000 ps, 970 ps) is named. The measured column
comes from release 1.3's run (run record Partition budgets and spare cells).

=================================  ========  ==============  ==============  ==============
Path class, setup at SS            Outside   Top, budget     Top, measured   Partition
=================================  ========  ==============  ==============  ==============
port data to a slice (port clock)  500       300             191             170
port controls to a slice (port)    none      700 (70%)       615             270
pop bundle and core reset to a     none      636 (70%)       556             245
slice, to the FIFO read ports
credit outputs (port clock)        500       470             289             top only
ring outputs (ring clock)          450       520             312             top only
``ring_credit`` (ring clock)       450       520             132             top only
memory fabric inputs               450       100             53              332
memory fabric outputs              450       100             67              332
scan inputs of slice chains        30%       330 to 435      up to 386       229 to 279
scan inputs of requantizer chains  30%       125 to 215      up to 130       394 to 484
scan outputs of slice chains       30%       305 to 360      up to 315       284 to 340
scan outputs of requantizer        30%       210 to 295      up to 254       314 to 399
chains
lane sums, slice to requantizer    none      273 (30%)       22              291 each
header pipe and core reset to the  none      591 (65%)       285             291
requantizer
egress writes to the top's FIFOs   none      500 (55%)       469             382
residual credits to the top        none      318 (35%)       127             564
=================================  ========  ==============  ==============  ==============

Each row adds up to the period less uncertainty, and the lane sums, which two
partitions share, to 27 ps less. A scan chain's budget is its own: the top's
wires from the west edge take from about 110 ps to a near requantizer chain to
about 410 ps to the farthest slice, so the partitions' constraints list the
top's share chain by chain, 25 ps above the greatest of the four layouts
(``scripts/scan_budgets.py``). A slice's port chains run on the port clock,
whose 1,000 ps give them 61 ps more than a core chain with the same share. The
scan enable is a constant in both modes (0 in ``func``, 1 in ``shift``) and
carries no timed path. In ``shift`` the outside takes 3,000 ps at a die pin and
the top the same share as in ``func`` (3,300 ps into a slice's port data pins,
3,100 ps at the memory fabric and 3,000 ps plus the chain's share at a scan
pin). A top register takes 3,000 ps to a partition pin and the partition the
rest of the 9,700 ps, and the lane sums leave each partition 3,200 ps.

Hold is met by minimum budgets at the fast corner. A partition input assumes
that its data changes no sooner than its minimum input delay after the clock,
which the top's least delay (and the outside's minimum of 0 at a die pin) must
cover. A partition output guarantees that its data changes no sooner than its
minimum output delay, which the top's registers and the die must accept.

==================================  ====================  ===================  ===========
Path class, hold at FF              Partition assumes     Top's least delay,   Margin
                                    or guarantees         measured
==================================  ====================  ===================  ===========
port data to a slice                assumes 5             8.0                  3.0
port controls to a slice            assumes 30            52.9                 22.9
pop bundle and core reset           assumes 20            61.2                 41.2
header pipe and core reset          assumes 20            43.0                 23.0
memory fabric inputs                assumes 8             11.6                 3.6
scan inputs of slice chains         assumes 60 to 90      84.4 or more         each chain
                                                                               above its list
scan inputs of requantizer chains   assumes 20 to 40      39.3 or more         each chain
                                                                               above its list
lane sums                           slice guarantees 48,  -6.7                 3.3
                                    requantizer assumes
                                    38
egress writes                       guarantees 40         top needs 36.2       3.8
residual credits                    guarantees 40         top needs 34.0       6.0
memory fabric and scan outputs      guarantee 0           28.4 and 58.9 to     28.4 and 58.9
                                                          the die pin
==================================  ====================  ===================  ===========

The lane sums' least share is negative because the requantizer's reference
register is clocked up to 8.8 ps after the slices', so the slices guarantee
10 ps more than the requantizer assumes. The die pins' own budgets, the top's
scan ports at 30% of the period, the uncertainty and the derates are the
specification's, and both revisions use the same figures.

``make flat-timing`` times the whole block on the partitions' netlists and
counts each die pin's budget from the top's own register nearest the mean clock
arrival, as the top's sign-off does. It reports the worst path of every class
above, and ``scripts/budget_shares.py`` (run by ``make signoff``) writes the
measured shares to ``build/checks/flat/budget_shares.txt`` and fails on a share
outside its budget; ``make budget-shares-test`` shows it failing on altered
reports. Revision B's requantizer counts from a reference register of its own,
whose clock arrives at another time than revision A's. Revision B's top
balances the requantizer's clock pin again towards revision A's offset, but in
steps of a delay buffer, so in revision B eleven shares fall outside revision
A's budgets by up to 0.1 ps, although flat timing is met (see the README).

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

In the ``func`` mode each port clock and the ring clock must have a period
longer than that of ``core_clk`` and shorter than twice it.

In the ``shift`` mode all clocks run at 10 ns and ``scan_en`` is 1. Each of the
62 chains shifts on the clock of its domain (specification, section DFT), so
the tester must drive all six clocks.

The resets are active low, asserted asynchronously and released synchronously
inside the block, on the fourth edge of their clock after the pin rises at the
earliest. Hold a reset pin low for at least one cycle of its clock. Such a
pulse is a full reset. Keep the clocks on both sides of a crossing running while
either side is in reset, because each reset ends with a handshake across the
crossings (the core clock with each link clock). Outside a reset a port clock or
the ring clock may stop at any time, and its side goes on when the clock runs
again.

Bring the block up in this order:

1. Start all six clocks and assert all six resets.
2. Release the resets in any order.
3. Send the inbound start beat on the memory fabric. The block takes it once
   ``mem_in_ready`` rises after the core reset.
4. Grant ring credits from the 8th ``ring_clk`` cycle after ``ring_rst_n``
   rises.
5. Send packets on a port only after its first ``d2dP_credit`` pulse. Each port
   grants 64 credits once both sides of its link are up, within 21 port cycles
   after the later of its port and core resets is released (specification,
   section Model check).

A reset of one domain alone is allowed at any time, and its outcome at the pins
is given in the interface document (section Resets).

Routing over the block
======================

The block routes its signals on M1 to M7, and M8 and M9 carry its power. One M6
track in three is left free over the whole block for the chiplet's pass-through
die-to-die wires, the tracks at ``y = 0.144 + 0.192n`` um from the block's
origin. You may route across the block on those M6 tracks only, and they line up
with the chiplet's tracks when the block's origin lies on a 0.576 um grid.

Power
=====

The block's supply pins are its M9 straps, 1.6 um wide and running from the
south edge to the north edge.

=======  ====================================  ===========================
Net      Strap centres (x, um)                 Feed point groups (y, um)
=======  ====================================  ===========================
``VDD``  3.74 + 25.6k (k = 0 to 9), and 19.74  12.5 + 25n, and 13.0 + 25n
         over the top column                   on the column strap
``VSS``  6.94 + 25.6k (k = 0 to 9), and 22.94  the same
         over the top column
=======  ====================================  ===========================

Connect the chiplet's upper grid to each strap at pad-width (2 um) feed points,
eight groups along each strap (n = 0 to 7), as the drop analysis of the block
assumes. ``make sources`` writes the list of these points from the grid.

The static drop inside the block must stay within 3% of the 0.7 V supply from
those feed points, shared as 2.0% in the top grid and 1.0% in each partition.
The drop of the chiplet's own grid down to the feed points comes on top. Each
SRAM is counted at 4 mW (140 mW for the 35 macros), and the top column with nine
macros is the densest region (specification, section Power).

============  =====  ==============================  ==============================
Grid          Share  Static drop, revision A         Static drop, revision B
============  =====  ==============================  ==============================
top           2.0%   1.476%                          1.480%
each slice    1.0%   0.541%                          0.541%
requantizer   1.0%   0.686%                          0.686%
============  =====  ==============================  ==============================

The top's drop and a slice's own add up to 1.17% at the worst partition pin
against the 3%. Sign-off put the whole block at 367.8 mW in revision A and
370.6 mW in revision B, each slice at 41.0 mW and the requantizer at 120.4 mW
(123.2 mW in revision B), spare cells included, all on the workload test at
the typical corner and resting on the macros' typical-only views (release run
at ``550c1bf``, run record Partition budgets and spare cells).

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
* keeps every outbound element beat that it has taken, also of a group that a
  core reset cuts short, and expects a new outbound start beat,
* takes each outbound beat when it is offered, since a block leaves on the ring
  only after its residual, and a beat held back costs the ring a cycle that it
  does not make up once the few released blocks have gone,
* carries at least 33 beats per 32 blocks in each direction to keep one block per
  port clock (specification, section Beat rate), so buckets shorter than 10
  blocks run below full rate,
* sends every zero residual, those of the first step included, with a residual
  scale of 0, because a zero residual at a larger scale distorts the block it
  is added to (interface, section Memory fabric streams).

Software sets the bucket length with a write to ``BUCKET`` between buckets. With
a bucket length of 0, the outbound stream sends only full groups of 32 and
groups closed ahead of a configuration packet, and the ring blocks wait with
their residuals. End a stream with a bucket end or a configuration packet, such
as a read of ``BLOCKS``, so that its last blocks leave.

Revision B
==========

Revision B changes only the requantizer. It keeps revision A's pins, outlines,
macro placement, power grid and budgets, so the same chiplet integration takes
either revision.

=====================  ===================================  =======================================
Item                   Revision A                           Revision B
=====================  ===================================  =======================================
output rounding        to nearest, ties to even             stochastic when ``BUCKET[16]`` of the
                                                            block is 1, else as A
``ID[7:0]``            0x0A                                 0x0B
``SEED`` (0x0002)      written but read as 0, no effect     seeds the random source, read back
``BUCKET[16]``         written but read as 0                selects stochastic rounding
latency                11 core cycles                       11 core cycles (the spare stage that the
                                                            specification allows is not used)
=====================  ===================================  =======================================

The residual is rounded to nearest in both revisions, and the random source, its
seeding and its steps are given in the specification (section Stochastic
rounding).

``make compare-revisions`` compares revision A's and B's requantizer and top:
the outlines (die and rows), every pin with its layers, shapes and place, the
name, place and orientation of every macro, the supply straps and vias by net
and layer, and the clocks, uncertainty, port delays and derates of both modes.
It prints each class and fails on any difference, or when a level of revision B
is not built. ``make compare-revisions-test`` shows it failing on copies of
revision A's top with one SRAM moved by 0.576 um, one M7 strap removed and one
port budget tightened.

Open
====

What is not signed off, with its figure and cause, is listed in the README and
in ``signoff/pending``.
