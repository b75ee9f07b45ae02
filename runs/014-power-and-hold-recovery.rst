Power and hold recovery
=======================

Runs: trial layouts of revision A (``make -j2 top``) and B (``make top-b``) in
one build folder at the default thread counts, each judged by
``make count-cells-LEVEL`` and by sign-off's ``power``, ``ir``, ``slack``,
``electrical`` and, where named, ``clocks`` checks (``--only``, each with its
own ``--out``), then the whole sign-off of release 1.2 (run record Whole
sign-off of release 1.2). The fixes follow the breakdown of release 1.1 (run
record Power breakdown of release 1.1), largest first.

SRAM clock gates
----------------

Each memory wrapper gates its write clock by its write enable and its read
clock by its read enable (specification, section Levels and units). The gates
were reviewed before they were built (design review, cases G1 to G9). On the
first trial the slice's macros drew 17.37 mW of Liberty power against 23.38 mW,
the requantizer's 44.31 against 61.05 and the top's 38.77 against 52.21, so the
whole block's logic power fell from 284.8 mW to about 229 mW on the workload.

Where the gates hang
--------------------

The flow had hung each macro clock pin on a BUFx16f beside it, driven from two
levels above the leaf of its nearest register. In the requantizer that clocked
the macros 58 ps after the registers that launch into them at FF, and each of
their inputs took about five hold buffers for the macros' 50 ps of hold. The
trials, with the hold buffers of one slice, the requantizer and the top, and of
revision A with four slices:

===================================================  =====  =====  =====  ======
Trial                                                Slice  Requ.  Top    A
===================================================  =====  =====  =====  ======
release 1.1                                          680    3,798  2,345  8,863
gate on the tree net beside its macro, ICGx2         953    4,939  1,486  10,237
BUFx4 beside the net's driver, ICGx5                 1,283  2,275  1,396  8,803
BUFx16f beside the driver, ICGx8DC                   1,011  2,531  not    not
                                                                   built  built
slice gates on the clock port's net, port delay      497    2,337  988    5,313
cells
scan chains grouped by clock net in 5 um tiles       434    2,457  398    4,591
scan chains cut from one order by branch             381    1,417  663    3,604
slice repair without logic rebuilds, power recovery  449    1,384  881    4,061
without power recovery                               365    1,417  872    3,749
buffer a third of the way, ``scan_en`` to the gates  331    1,809  505    3,638
===================================================  =====  =====  =====  ======

A gate at the far end of a long wire took 134 ps to switch (requantizer, the
macro at 207.8 ps against its register at 157.7 ps). Behind a BUFx4 the slice's
write gates still came 18 ps after their registers (80.1 against 62.0 ps),
since its port clock trees are only two levels deep. A BUFx16f with an ICGx8DC
at the clock port's own net in the slice, and two levels below it elsewhere,
clocks the macros ahead of their registers. The amended structure was reviewed
before it was built (cases H1 to H6).

Port buffers, scan chains, the slice's area and drop
----------------------------------------------------

- Most boundary paths came a few ps short of hold at FF, because each level
  keeps its own uncertainty and derates on budgets of 5 to 40 ps. A port buffer
  short of hold now becomes the slowest of HB2xp67, HB3xp67 and HB4xp67 that
  its setup allows, of no more area than BUFx4. In the trial this swapped 280
  of the slice's and 153 of the requantizer's port buffers, and the slice's die
  pin data buffers fell from 278 to 94.
- Grouping each 5 um tile of a scan stripe by clock net left the requantizer's
  1,111 scan hold buffers. The links that needed them joined flops of
  different gated branches, clocked up to 35 ps apart at FF with 5% derates on
  about 120 ps of latency below the split. Cutting the chains from one order
  that takes each domain branch by branch left 39.
- The slice's cells grew to 1,838.8 um² against 1,802.9, because its setup
  repair after the tree rebuilt 1,005 cones of logic (+3% of area) for 18
  endpoints 6 ps short. Without rebuilds there it ended at 1,778.6 um².
- The slice's worst drop lay on a lane FIFO, whose 4 mW reached M6 through the
  two or three M5 straps that cross its pins. With M5 straps between the grid's
  own over each FIFO, as the top's SRAMs have, the drop fell from 0.999% to
  0.54%.
- With the gates' buffers beside the tree net's driver, the requantizer's
  20 BUFx16f stood together and its VSS drop rose to 0.814% at that driver,
  above release 1.1's 0.812%. A third of the way to each macro they stand
  apart.
- The first synthesis of revision B with the gates started its requantizer at
  55.1%, 8 um² over the 55% line, from a different mapping of its adders. With
  ``scan_en`` on the gates' test enables (case G7) it starts at 54.7%.

Tried and dropped
-----------------

- Power recovery after the tree (``repair_timing -recover_power``, keeping
  20 ps of setup): on the slice it gave 7.705 mW of own logic against 7.689 mW
  without it, and 2,738 um² of design area against 2,733, so it saved nothing.
- Removing hold buffers at the ECO whose slack exceeded the margin by their own
  delay: in the slice it removed 64 and the hold repair after it added 229.
