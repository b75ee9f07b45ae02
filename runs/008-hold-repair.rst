Hold repair at its causes
=========================

Runs: ``make count-cells-LEVEL`` (``scripts/count_added_cells.tcl``) on the
routed levels of the whole sign-off at ``9c0cd07`` (before), and on the levels
that ``make top`` built at ``8e36d3a`` (after). The script names each cell's kind
from the prefix that its flow step gives it, and classes each hold buffer by the
start and end of the shortest path through it at the fast corner. The figures
after are those of the layout that the whole sign-off at ``8e36d3a`` judged
(run record Whole sign-off of both revisions).

Before
------

Hold repair had added 15,611 buffers: 867 in each slice, 7,621 in the
requantizer and 4,522 in the top, 2,765 of them from the top's 25 ps ECO
margin. Most sat on partition inputs::

    are_slice    port -> register     721   (port data 567 of them)
    are_requant  port -> register   4,792   (lane sums, header pipe, fabric)
                 register -> SRAM   1,712
    are_top      partition -> partition  1,456
                 port -> partition       1,204
                 register -> scan        1,357

Every partition input had a minimum budget of 0 ps at its level's mean clock
arrival, although each is launched by a register in the neighbouring level or
crosses at least a port buffer. The top's registers were clocked up to 25 ps off
the partitions' registers of the same clock, and by 90 ps at the slow corner
in one later build. The tree builder takes a partition pin as one sink with its
view's insertion delay range, so the top's port budgets, which count from the
top's own registers, and flat timing, which counts from all levels' registers,
disagreed. The 25 ps ECO margin covered that.

Fixes
-----

- Minimum budget pairs at each partition boundary (specification, section
  Minimum budgets at the partition boundaries): a partition's output register
  guarantees 40 ps, a top register reaches a partition pin no sooner than 20 ps
  and die pins cross the top's port buffer in at least 5 ps. The receiving
  partition assumes the same figure, in both modes.
- The partitions write their mean register arrival for each clock and corner
  with their views. After the top's trees are built, ``flow/balance.tcl``
  delays the top's own registers to the latest partition and puts delay
  buffers in front of each earlier partition clock pin, until each partition's
  mean meets the top's at the fast corner (core clock, after: -7.3 ps to 0.0 ps
  at FF). The ECO margin is back to the 5 ps of every level.
- Every signal port gets its own buffer. With fewer hold buffers on the
  top-driven inputs, three slice ports met logic unbuffered, which sign-off's
  ``electrical`` check failed.
- No SRAM clock buffer hangs on a level's clock port net. In revision B's
  requantizer three did, which made its clock pin 33 fF and its arrival at the
  top 55 ps later.

After
-----

===================  =====  =====  ============  ====  ======
Level                 Hold  Setup  Port buffers  Tree  Placed
===================  =====  =====  ============  ====  ======
are_slice, before      867    661           231    90  13,454
are_slice, after       680    661           558    87  13,373
are_requant, before  7,621  1,841           520   312  61,324
are_requant, after   3,798  1,618         1,897   338  58,872
are_top, before      4,522  3,246         1,446   162  18,097
are_top, after       2,345  2,994         2,067   181  16,128
===================  =====  =====  ============  ====  ======

Hold buffers fall from 15,611 to 8,863, and placed instances from 133,237 to
128,492 (the placed counts before are sign-off's, after are the script's sum of
the kinds other than fill and taps). What remains is mostly real: the lane sums
need about 2.2 buffers a bit between the requantizer (519) and the top (1,293),
since 5% OCV on the non-common part of two partitions' trees takes about 20 ps;
register to SRAM (1,155) is the SRAMs' own hold time; and scan shift paths
(1,238 in the requantizer) stay with their level.

Flat timing on the routed levels passed hold at FF without the top's margin
(worst +9.2 ps core clock, +11.3 ps at a die port, in a trial on the flow's own
parasitics at ``cdf726e``). Its setup read -5.8 ps inside a slice on the flow's
parasitics against +18.8 ps in the slice's sign-off, so flat timing is judged on
sign-off's parasitics only.

Not checked: the budgets' figures are not tuned per port; a partition output
that fails its 40 ps guarantee gets buffers in its own level (142 in each slice).
