First synthesis and the accumulation width
==========================================

Run: ``make synth`` at commit ``1dd93a4`` (``ACC_WIDTH`` 24), then the same
script on a copy of the RTL with ``ACC_WIDTH`` 28, slow corner libraries of the
three flavours, functional constraints of each level.

The plan asks for the accumulation width that comes nearest 108,000 placed
instances in all. At 24 the netlists hold 90,642 cells (four slices, the requantizer and the top), about 16% short:

==============  =========  =========  ==========  ===============================
Level           Cells      Registers  Area (um2)  Estimate of the layout at 909 ps
==============  =========  =========  ==========  ===============================
are_slice (x4)  9,927      1,382      2,235.5     met by 3 ps
are_requant     44,163     8,561      8,764.1     missed by 9 ps
are_top (own)   6,771      1,812      3,039.8     met by 1 ps
==============  =========  =========  ==========  ===============================

At 28 they hold 98,562 cells:

==============  =========  =========  ==========  ===============================
Level           Cells      Registers  Area (um2)  Estimate of the layout at 909 ps
==============  =========  =========  ==========  ===============================
are_slice (x4)  11,054     1,542      2,389.8     met by 1 ps
are_requant     47,629     9,077      9,245.7     missed by 8 ps
are_top (own)   6,717      1,812      3,034.7     met by 1 ps
==============  =========  =========  ==========  ===============================

The first placement of the slice added 5.8% of repair buffers to its netlist
(9,927 synthesized, 10,503 placed, taps not counted), so 28 gives about
104,000 placed cells before the clock tree and hold repair, and 24 about
96,000. ``ACC_WIDTH`` is set to 28.

The split across levels is far from the plan's estimates. A slice holds 11,054
cells against 18,000, because its decode, shift and add of eight lanes need
fewer gates than estimated. The requantizer holds 47,629 against 24,000: each
of its 32 lanes carries about 280 flip-flops through seven stages and two
roundings (the output and the residual), which the estimate did not count.
Nothing was padded or cut. The outlines were re-derived from these areas
(see the placement record of the requantizer).
