Whole sign-off of revision A
============================

Runs: ``signoff run signoff/LEVEL.toml`` on every level, whole, in both modes,
one level at a time, first at commit ``6ad2da6``, then at ``9dca02a`` and last at
``9ed9b6d`` (partitions) and ``9c0cd07`` (top), recording the figures (``--record``). Each run read the routed database, GDS
and netlist that ``make top`` had built from the same commit.

First pass: wells without taps
------------------------------

Both partitions failed ``lvs``. In the slice the deck reported 104 n-wells that
reach no tap, all in the middle of the SRAM band. A scan of the routed DEF found
418 empty row pieces in the slice and 750 in the requantizer, each 4.374 um wide
and all under the strips that keep cells thin in front of the SRAM pins. The
fill step skipped rows under a placement blockage, even a partial one, so the
wells of the row pieces between two such strips were cut off from the taps at
the row ends. The routing stage now removes the placement blockages before the
fill (commit ``2923f7c``), and the scan finds no empty row piece at any level.

The requantizer also failed ``structure`` on one unread input, ``hdr_mode``.
Revision A reads no mode bit, and the top forwards it so that revision B changes
only the requantizer (design review, case S4). It is listed under ``[[allow]]``
with that reason (commit ``77a1238``).

Second pass: hold at the top's ports and the top's drop
-------------------------------------------------------

Both partitions passed every check but ``record``, which needs a recorded run.
The top failed ``slack``, ``ir``, ``levels`` and ``record``, and ``mutants``
stayed open::

    FAIL  slack        38 of 42 items passed
            fail hold/func/FF: -0.008509 ns (at least 0), scan_in[2] to u_rx2.write_gray[3]$_DFF_P_/SI; 4 of 6607 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 20.101 % (at most 2), 141 mV at port_buf_mem_out_data_248 (240.435, 167.67)
            fail drop/VSS: 20.273 % (at most 2), 142 mV at port_buf_mem_out_data_246 (240.435, 167.4)
    FAIL  levels       0 of 2 items passed
            fail are_slice: no run of its own has judged this GDS

``levels`` failed because the partitions had been rebuilt, with the same
content but a new GDS file, after their own runs.

**Hold.** The four misses (-8.5 ps to 0 ps at FF) were all paths from the port
pins of port 2 into their first registers. The port budgets count from the
register whose clock arrives nearest the mean, which the constraints pick when
they are read. The ECO stage read them before the routed wires were extracted,
so it picked ``u_port2_reset.g_partition.partition_stage``, whose clock arrives
35 ps after the one that sign-off picks on the extracted wires
(``u_rx2.u_link.count[0]``). With the earlier pick the ECO stage read +26.1 ps
on ``scan_in[2]`` and repaired nothing; read again on the extracted wires, the
same path showed -8.7 ps. The ECO stage now reads the constraints again after
extraction (commit ``7e4550c``), and in a routed trial it repaired the top from
-10.2 ps to +11.5 ps.

**Drop.** Sign-off's drop map had two regions over the limit. The east strip
under the memory fabric buffers fell steadily from 0.692 V at y = 106 um to
0.560 V at y = 155 um: at the die's M7 pitch no M7 pair lands in the 4 um strip,
so its rows were fed along the M5 straps from the south edge. The top column's
SRAMs read 2.0% to 2.3%. The flow's own analysis had shown 1.6%, because it
takes the default switching activity, where sign-off takes the workload's, under
which the 512 memory fabric buffers draw far more.

A copy of sign-off's drop script, run on trial databases with the plan's feed
points as sources, found the SRAM drop within 2% of sign-off's figure and was
used to size the grid at the floorplan stage. Setting one layer's resistance
to zero at a time showed where the column's drop lay:

==================  =======================
Layer made ideal    Worst drop left (VDD)
==================  =======================
none                2.05%
M5 and V5           1.10%
M6 and V6           1.28%
M8 and V8           1.57%
M7 and V7           1.60%
M4 and V4           1.63%
M9                  1.71%
==================  =======================

Most of the drop lay in the two or three 0.12 um M5 straps that cross each
SRAM's M4 pins, and in the M6 straps, which are drawn at the least width between
the reserved tracks and cannot widen. The changes, each tried at the floorplan
stage and the last one routed (commits ``9dca02a`` and ``b1a810e``):

=============================================  ===================  =========
Top grid                                       Worst drop, feed     Route
                                               points (VDD / VSS)
=============================================  ===================  =========
M7 10.8 um, M8 12.8 um (second pass)           20.3% / 20.4% [1]_   clean
M7 5.4 um, M8 6.4 um, M9 pairs 3.2 um in       20.3% / 20.4% [1]_   clean
and an M7 pair over the east strip             2.00% / 1.85% [1]_   not run
and M7 at 2.7 um over the top column           2.05% / 1.98%        clean
and M5 straps over each SRAM                   1.56% / 1.68% [2]_   clean
=============================================  ===================  =========

.. [1] Sources on the whole M9 straps, as sign-off fed the second pass.
.. [2] On the routed database; 1.68% / 1.71% with the partitions' own power at
   their pins.

An M9 pair added over the column changed nothing, and the M5 straps were first
made by the grid generator over each SRAM alone. That cut the grid's own M5
straps at each macro's halo and left the top row above the north-west SRAM
without an M5 strap to the upper grid (2.57% in the flow's analysis), so they
are drawn by script between the grid's own straps, which stay whole.

The top's configuration now gives sign-off the feed points as
``power.sources``, which the plan asks for and which read higher than sources
on the whole straps.

Third pass: the partitions' current at the top
----------------------------------------------

With the hold and drop fixes in, and the port receiver's restart fix (run record
Link restart model), both partitions passed (``SIGNOFF PASS``). The top passed
every check but ``ir`` and the open ``mutants``::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.1864 % (at most 2), 36.3 mV at u_requant (143.424, 155.92)
            fail drop/VSS: 10.144 % (at most 2), 71 mV at u_requant (143.424, 155.984)

Once the partitions pass on the same GDS, the top's analysis counts each
partition at its own run's power, 138 mW for the requantizer and 47 mW for a
slice, where the second pass had counted them at zero. Its current file showed
where that current enters: at the middle of each of the partition's M6 pin
shapes, which ran the whole width of the partition, so at x = 143.424 um on every
M6 strap of the requantizer and at the middle of each slice. From there all of it
climbed the one M7 strap of each net above the centre, and the VSS current first
crossed 1 um of least-width M6 (about 12 ohm a micron) to reach its strap, which
is why VSS read twice VDD. The analysis that the flow runs spreads a block's
current over all of its pins and had read 1.6%.

Each partition's M6 strap is now its supply pin in overlapping pieces of 4 um
(commit ``9ed9b6d``), so that the analysis feeds each partition's current in
along the whole strap. The pieces overlap by 1 um, more than the top's M7 strap
is wide, so every crossing still lies wholly inside one piece, and the grid
script makes each via once where pieces overlap. The partitions' wires are
unchanged.

Flat timing and the final pass
------------------------------

Flat timing across the levels (``make flat-timing``) then missed hold at the fast
corner by 16.9 ps, from ``scan_in[2]`` to ``u_rx2.write_gray[5]``. The flat run
counts a port's budget from the mean clock arrival of all registers of its
clock, the slices' included, which at the fast corner lies up to 25 ps later
than the mean of the top's own registers that the top's runs count from. The
top's ECO now repairs hold with a 25 ps margin (commit ``9c0cd07``), which added
2,765 cells, and the same flat session then read +2.3 ps on that path.

The partitions were run whole with ``--record`` at commit ``9ed9b6d`` (the
slice before the testbench's core reset sweep was merged, the requantizer's run
spanning that merge) and the top at ``9c0cd07``. The partitions' RTL, layout and
GDS did not change after ``9ed9b6d``, and the top's RTL did not change after
``5b8e216``. The verdicts::

    SIGNOFF PASS are_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS are_requant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN are_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===========  =============  ============
Figure                      are_slice    are_requant    are_top
==========================  ===========  =============  ============
setup, func, SS (ps)        +14.5        +19.3          +45.8
hold, func, FF (ps)         +6.9         +6.8           +23.6
setup, shift, SS (ns)       +6.46        +6.41          +0.50
placed cells                13,454       61,324         18,097
cell area (um²)             1,822        8,496          2,090
utilization, final          71.6%        64.8%          77.7%
static drop                 0.999%       0.894%         1.739%
share of the 3% limit       1.0%         1.0%           2.0%
power (mW)                  47.3         138.2          425.9 (all)
clock skew (ps)             36.8         47.4           47.8
router and deck markers     0            0              0
lines / branches covered    100 / 100%   100 / 100%     100 / 99.7%
mutants caught              93.3%        93.3%          83.3% (open)
==========================  ===========  =============  ============

The top's drop of 1.739% is its own grid's, with the partitions at their own
runs' power, and each partition's figure is its own. Added at the worst partition pin, the top's drop and a slice's own
come to 1.73% against the 3% of the requirements (``make check-targets``: VSS
at ``u_slice3``, 0.73% in the top and 1.00% in the slice). The slice's drop
is 0.001 points under its 1.0% share, which leaves no margin for a change of the
slice's grid.

Pictures of the routed levels of this pass stand in ``doc/layout_top.png``,
``doc/layout_slice.png`` and ``doc/layout_requant.png`` (``make
doc/layout_LEVEL.png``).

Not run at this pass: anything of revision B, which is not built.
