Power breakdown of release 1.1
==============================

Runs: ``make power-breakdown`` (``scripts/power_breakdown.py``) on the sign-off
runs of the release build at ``9b182d4`` (run record Whole sign-off of release
1.1), and ``make count-cells-LEVEL`` on the same routed levels, before any change
of release 1.2. All power is sign-off's ``power`` check: the workload test
(``+test=workload``, 1,742.6 ns), mode ``func``, TT corner, on the final netlist
with extracted parasitics. Macro power rests on the fakeregfile views, which are
typical-only, so every figure that holds it is an estimate.

Where the power goes
--------------------

Sign-off counts each SRAM at 4 mW in ``power_mw`` on top of its Liberty power.
Its ``macro_power_mw`` holds both, and at the top the partitions' own runs too.
A level's own logic is ``power_mw`` less ``macro_power_mw``.

==================  ========  ========  =========  =======  =====  ==========  =============  =======  =========
Level (mW)          Total     Internal  Switching  Leakage  Clock  Sequential  Combinational  Macros   Own logic
==================  ========  ========  =========  =======  =====  ==========  =============  =======  =========
``are_slice``       47.28     26.88     3.87       0.53     1.26   2.30        4.35           39.38    7.90
``are_requant``     137.99    81.34     15.32      1.33     5.54   15.93       15.47          101.05   36.94
``are_top``         424.80    56.88     3.65       1.17     2.64   2.70        4.15           415.31   9.49
``are_requant_b``   140.44    82.56     16.55      1.33     5.86   17.07       16.45          101.06   39.38
``are_top_b``       427.29    56.91     3.65       1.17     2.64   2.70        4.18           417.77   9.52
==================  ========  ========  =========  =======  =====  ==========  =============  =======  =========

The whole block draws 424.8 mW. Less the 140 mW counted for the 35 SRAMs, that
leaves 284.8 mW, of which the cells of all levels draw only 78.0 mW (four slices
at 7.90, the requantizer 36.94 and the top 9.49). The other 206.8 mW is the
macros' Liberty power: 1.345 pJ on each rising and each falling edge of each
clock pin, whatever ``wen_in`` and ``ren_in`` are, about 5.65 mW for a 64x64
and 5.92 mW for a 128x64 macro. In the workload the enables are high in 70% to
77% of the cycles on every macro (sign-off's activity file), because of the
stream's start and drain.

The largest classes of each level, from ``instances.tsv`` (mW, macros' Liberty
power alone, logic with the cells that no name ties to a unit):

===============================  ==========  ============  =========
Class                            Slice       Requantizer   Top (own)
===============================  ==========  ============  =========
macros                           23.38 (4)   61.05 (10)    52.21 (9)
registers                        2.30        15.93         2.70
logic                            2.89        11.23         0.45
clock tree buffers               1.05        4.92          2.02
SRAM clock buffers (BUFx16f)     0.20        0.58          0.53
clock gates                      0.01        0.04          none
balance delay buffers            none        none          0.09
port buffers                     0.49        1.58          1.55
setup repair buffers and logic   0.72        1.52          0.88
hold buffers                     0.24        1.14          0.93
===============================  ==========  ============  =========

The registers and logic of the lanes (``g_lane[*]``) hold 3.79 mW of the
slice's and 22.46 mW of the requantizer's own power. Hold buffers draw 3.0 mW
in all, 1.1% of the 284.8 mW. Revision B's requantizer adds 2.44 mW of own
logic, most of it the random source (1.32 mW) and a larger clock tree (5.26 mW
against 4.92).

Cells that layout adds
----------------------

``make count-cells-LEVEL``, revision A:

===============  =====  =====  ============  ====  ======  =======
Level            Hold   Setup  Port buffers  Tree  Placed  Area
===============  =====  =====  ============  ====  ======  =======
``are_slice``    680    661    558           87    13,369  1,802.9
``are_requant``  3,798  1,618  1,897         338   58,862  8,309.7
``are_top``      2,345  2,994  2,067         181   16,114  1,938.7
===============  =====  =====  ============  ====  ======  =======

Area is sign-off's ``cell_area_um2`` in um², macros left out. Revision B adds
3,704 hold buffers in its requantizer and 2,450 in its top, 8,863 in revision A
counting four slices.

Hold buffers by the shortest path through them at FF, and the cause read from
the paths:

=====================================  =====  ======  =====  ==============================================
Class                                  Slice  Requ.   Top    Cause
=====================================  =====  ======  =====  ==============================================
register to SRAM, partition to SRAM    77     1,155   1,316  The macros need 50 ps of hold, and their clocks
                                                             came after the registers that launch into them
                                                             (58 ps after in the requantizer at FF)
scan shift, scan input                 136    1,321   47     Chains in stripes linked flops of different
                                                             gated branches, whose paths lose 10% of the
                                                             latency below the split to the derates
die pin data                           280    none    831    Each level keeps 8 ps of uncertainty and its
                                                             derates on a boundary that budgets only 5 ps
lane sums                              142    519     none   The 40 ps guarantee against the receiving
                                                             registers' spread and derates
memory fabric, header pipe, egress     none   785     138    As the lane sums, at the requantizer's other
                                                             boundaries
other                                  45     18      13
=====================================  =====  ======  =====  ==============================================

Fixes, largest first
--------------------

- Gate each SRAM clock by its enable (RTL, the two memory wrappers): about a
  quarter of the macros' 206.8 mW on this workload, far less while all ports
  stream (specification, section Levels and units).
- Clock the macros ahead of their registers: the SRAM gates hang high in the
  tree through a buffer of their own, in place of the BUFx16f beside each
  macro. Up to 2,548 hold buffers.
- Order the scan chains by branch of the clock tree: up to 1,500.
- Let each port buffer that is short of hold be a delay cell of no more area:
  most of the die pin, lane sum and fabric classes need a few ps.
- Give the slice's lane FIFOs M5 straps between the grid's own, since sign-off's
  drop counts each SRAM at 4 mW and the slice's worst drop lay on a FIFO.

Not checked here: the power of each class at another workload, and the cells
that the ECO of revision B's top added (105 in release 1.1), which its own
count includes.
