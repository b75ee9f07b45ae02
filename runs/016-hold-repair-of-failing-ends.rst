Hold repair of failing ends only
================================

Runs: the paths of release 1.2's sign-off (run record Whole sign-off of
release 1.2) read again at SS and FF; a trial layout of both revisions at
commit ``d3aa7e8`` (``make -j2 top`` and ``make top-b`` at the default thread
counts), judged by ``make count-cells-LEVEL``, sign-off's ``slack``,
``power``, ``ir`` and ``electrical`` checks (``--only``, each with its own
``--out``) and ``make flat-timing flat-timing-b`` on the flow's own
parasitics; ``make signoff RECORD=1`` on a clean clone of ``d3aa7e8`` (the
second set below), with ``are_top_b`` run again at ``a6d96e8`` and revision A's
own checks after it; and a trial of the third set in the first trial's build
folder, judged by sign-off's ``parasitics`` and ``slack`` checks at the top and
``make flat-timing`` on sign-off's parasitics. The figures recorded in
``runs/signoff.csv`` stay those of release 1.2: the clean clone's record was
not brought back.

These are the second and third sets of fixes for the two targets that
revision B's requantizer missed in release 1.2: its own logic power (39.42 mW
against release 1.1's 39.38 mW) and its setup slack (+9.9 ps against the
+10 ps floor). Neither set is kept: each met those two targets and broke a
target of release 1.1 in flat timing, so the flow keeps release 1.2's hold
repair and the two targets stay open.

What the paths showed
---------------------

The worst setup path of revision B's requantizer at SS ran from
``mem_in_data[208]`` to ``u_inbound.beat[208]``::

    port_buf_mem_in_data_208/Y (HB4xp67_ASAP7_75t_R)   122.4 ps
    hold5524/Y (BUFx2_ASAP7_75t_R)                        45.4 ps
    hold5525/Y (BUFx4_ASAP7_75t_R)                        40.4 ps
    hold6621/Y (BUFx4_ASAP7_75t_R)                        41.4 ps
    hold7061/Y (BUFx2_ASAP7_75t_R)                        31.6 ps
    slack (MET)                                            9.9 ps

The same path at FF, timed on sign-off's parasitics with the level's
constraints, kept 49.1 ps of hold slack, where the tree, routing and ECO
stages aim for 6 and 5 ps. Two of its four hold buffers were more than hold
asked for, and they cost the setup floor.

The layout logs name the cause. The router's hold repair mends the ends that
miss the margin and then pads ends that meet it narrowly, for crosstalk and
variation that no limit of this design asks for. In release 1.2's layout of
revision B's requantizer:

==========  ========================  ==============  ====================
Stage       Ends short of the margin  Buffers added   Note
==========  ========================  ==============  ====================
clock tree  251                       821
routing     6                         817             padding of met ends
ECO         none                      135             padding of met ends
==========  ========================  ==============  ====================

The padding stands in ``tools/README.rst`` with its log lines. The router's
hold repair has an option that mends the ends short of the margin alone
(``tools/router_options.tcl``, given to a level whose settings set
``hold_pads_met_ends`` to 0). The margins themselves (6 ps at the tree and
routing, 5 ps at the ECO), the uncertainty, the derates and the constraints
stay as they are in every set.

The same commits move the router's other options out of the layout scripts
into that file: the tree builder's skew and slew bounds and the slice's setup
repair without rebuilt logic. The layout scripts keep to OpenROAD's commands,
and with ``hold_pads_met_ends`` at 1 everywhere they give the router the same
commands and options as release 1.2.

Second set: no padding at any level
-----------------------------------

Trial and whole run gave the same figures at every level; flat timing is
given from both, since the trial read the flow's own parasitics and the
whole run sign-off's.

=========================  =============  =============  ==============================
Figure                     Release 1.2    Second set     Bound
=========================  =============  =============  ==============================
hold buffers, slice        331            71
hold buffers, requantizer  1,809          202
hold buffers, top          505            217
hold buffers, A            3,638          703            <= 4,431
hold buffers, B requant.   1,844          958            <= 1,852
hold buffers, B top        728            217            <= 1,225
own logic, slice           7.75 mW        7.65 mW        <= 7.90 (release 1.1)
own logic, requantizer     36.59 mW       36.00 mW       <= 36.94
own logic, top             8.80 mW        8.81 mW        <= 9.49
own logic, B requantizer   39.42 mW       39.01 mW       <= 39.38
own logic, B top           8.87 mW        8.81 mW        <= 9.52
setup at SS, slice         +23.6 ps       +23.7 ps       >= +10
setup at SS, requantizer   +34.9 ps       +23.3 ps       >= +10
setup at SS, top           +44.2 ps       +13.5 ps       >= +10
setup at SS, B requant.    +9.9 ps        +14.0 ps       >= +10
setup at SS, B top         +32.8 ps       +13.5 ps       >= +10
hold at FF, slice          +7.0 ps        +6.0 ps        >= 0
hold at FF, requantizer    +10.7 ps       +4.5 ps        >= 0
hold at FF, top            +11.1 ps       +6.2 ps        >= 0
hold at FF, B requant.     +9.6 ps        +1.8 ps        >= 0
hold at FF, B top          +11.1 ps       +6.2 ps        >= 0
flat timing, A             +22.2 / +5.2   +9.4 / -0.6    sign-off's parasitics; >= 0
flat timing, B             +1.6 / +5.2    not run        sign-off's parasitics; >= 0
flat timing, A, flow's     not run        +22.5 / +10.8  the flow's parasitics (trial)
drop, slice                0.541%         0.541%         <= 0.95%
flat timing, B, flow's     not run        +18.5 / +10.9  the flow's parasitics (trial)
drop, B requantizer        0.686%         0.686%         <= 0.842%
=========================  =============  =============  ==============================

Hold buffers of revision B's requantizer by the shortest path through them at
FF (``make count-cells-are_requant_b``):

==================================  ===========  =====
Class                               Release 1.2  Second
==================================  ===========  =====
port ``mem_in_data`` to register    777          613
port ``mem_out_ready`` to register  1            none
register to register                475          141
register to SRAM                    310          188
lane sums                           69           none
egress and credit ports             143          none
header ports                        43           10
scan                                26           6
==================================  ===========  =====

Whole run of the second set
---------------------------

``make signoff RECORD=1`` on a clean clone of ``d3aa7e8`` (67 minutes) gave
the trial's figures at every level::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL are_top_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

Revision B's top needed no change on B's requantizer views (the ECO's
``eco: 0 cells new, resized or moved``), so its DEF was byte for byte revision
A's routed top, and sign-off's frozen check does not take a start equal to the
final layout. At ``a6d96e8`` a byte comparison stood in for it, with a
``tool:`` row, and ``are_top_b`` gave SIGNOFF OPEN with only that row open.
That stand-in went with the second set.

Revision A's own checks then ran (``make xcheck latency scan-shift
flat-timing count-cells-LEVEL check-targets``): 43 of 45 targets pass. Flat
timing on sign-off's parasitics missed hold at FF in both modes::

    flat: hold  d2d2_clk       worst     -0.6 ps, scan_in[2] to u_rx2.write_gray[1]$_DFF_P_/SI
    targets: flat hold slack func fast: -0.6 ps against >= 0 ps, FAIL (d2d2_clk; are_top signoff, are_slice signoff, are_requant signoff)

The top's own sign-off met hold there with its margin. Flat timing counts the
die port's budget from ``u_port2_reset.own_stage1`` (134.5 ps at FF), the
register nearest the mean arrival of all of ``d2d2_clk``'s sinks in the
flat design, slices included, while the top's constraints count it from the
mean of the top's own; the capture register is clocked at 209.0 ps. This is
the weakness of ``make flat-timing`` that the README lists. Release 1.2's
padding covered it.

Other figures of the second set:

- Each level's hold at its own sign-off lies nearer the repair's margin:
  revision B's requantizer keeps +1.8 ps at FF on ``mem_in_data[44]``, where
  the flow's ECO left four ends short of its 5 ps margin (+3.4 ps by its own
  timing) because a buffer would break their setup margin.
- The top's setup fell from +44.2 to +13.5 ps, and flat setup from +22.2 to
  +9.4 ps, on the path from the requantizer's ``scan_out[19]`` to the die's
  ``scan_out[61]``. Inside the requantizer that path keeps 139.6 ps of slack,
  and its setup repair drove it through two INVx1 where release 1.2 had one
  BUFx3: the requantizer's arc grew from 649.5 to 703.1 ps at SS. The budgets
  of that port do not compose: the requantizer may use up to 0.30 of the
  period after its mean clock arrival, and the top keeps another 0.30 at the
  die pin, so the top's path holds only while the requantizer stays far
  inside its own budget.

Third set: padding at the top alone
-----------------------------------

The top holds the die ports and the partitions' boundaries, where flat timing
reads other budgets than the levels do, so the third set kept the padding at
the top (and B's top, which its settings lay out) and left it out of the
partitions. The partitions' DEF files came out byte for byte those of the
second set's whole run, so B's requantizer met its two targets again. At the
top:

============================  ===========  ==========  ==========
Figure                        Second set   Third set   Bound
============================  ===========  ==========  ==========
hold buffers added at ECO     0            129
setup at SS, flow's ECO       -0.1 ps      -3.2 ps
setup at SS, sign-off         +13.5 ps     +32.6 ps    >= +10
hold at FF, sign-off          +6.2 ps      +10.7 ps    >= 0
flat setup at SS              +9.4 ps      -0.9 ps     >= 0
flat hold at FF               -0.6 ps      +6.1 ps     >= 0
============================  ===========  ==========  ==========

Flat hold passed, and flat setup failed on the same ``scan_out[61]`` path::

    flat: setup core_clk       worst     -0.9 ps, u_requant/u_outbound.output_data[228]$_DFF_P_/QN to scan_out[61]

Decision
--------

Three sets of fixes have now been made for the two targets. The first (release
1.2) missed them by 0.04 mW and 0.1 ps. The second and third met them and
each broke flat timing, a target of release 1.1, by under 1 ps, at boundary
paths whose budgets do not compose with flat timing's reading. The issue's
rule keeps every target of release 1.1, so the flow keeps the padding at every
level (``hold_pads_met_ends`` at 1), which gives the router release 1.2's
commands and options, and release 1.2's figures stand. The two targets stay in
``signoff/pending`` and in the README with the best figures of a layout that
keeps every other target: 39.42 mW and +9.9 ps.

What limits them: the padding costs revision B's requantizer 0.41 mW of own
logic (39.42 against 39.01 mW without it) and its setup floor is held by one
padded port path, while the padding is what keeps flat timing's boundary
paths above zero. A fix that keeps both needs the die ports' and the scan
outputs' budgets to compose with flat timing, a change of constraints that
this release does not make.

Release 1.2's layout from the head
----------------------------------

With the padding at every level the layout scripts give the router release
1.2's commands and options from the tool include. ``make -j2 top`` and
``make top-b`` on a clean clone of ``0b8700c`` wrote every level's
``final.def`` byte for byte equal to the release run's at ``457bd33``
(slice, requantizer, top, and B's requantizer and top, by md5), and KLayout's
layout comparison found the slice's and the top's GDS the same; the GDS files
differ only in their time stamps. Release 1.2's sign-off figures therefore
stand for the head.

