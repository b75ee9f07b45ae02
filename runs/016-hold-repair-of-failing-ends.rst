Hold repair of failing ends only
================================

Runs: the paths of release 1.2's sign-off (run record Whole sign-off of
release 1.2) read again at SS and FF, then one trial layout of both revisions
at commit ``d3aa7e8`` (``make -j2 top`` and ``make top-b`` at the default
thread counts, in a build folder that held release 1.2's synthesis), judged
by ``make count-cells-LEVEL``, sign-off's ``slack``, ``power``, ``ir`` and
``electrical`` checks (``--only``, each with its own ``--out``) and
``make flat-timing flat-timing-b``. The whole sign-off that followed is run
record Whole sign-off of release 1.2 with hold repair of failing ends.

This is the second set of fixes for the two targets that revision B's
requantizer missed in release 1.2: its own logic power (39.42 mW against
release 1.1's 39.38 mW) and its setup slack (+9.9 ps against the +10 ps
floor).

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
hold repair has an option that mends the ends short of the margin alone, and
the flow now takes it at all three stages (``tools/router_options.tcl``). The
margins themselves (6 ps at the tree and routing, 5 ps at the ECO), the
uncertainty, the derates and the constraints are unchanged.

The same commit moves the router's other options out of the layout scripts
into that file: the tree builder's skew and slew bounds and the slice's setup
repair without rebuilt logic. The layout scripts keep to OpenROAD's commands.

Trial
-----

=========================  =============  =============  ==============================
Figure                     Release 1.2    Trial          Bound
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
flat timing, A             +22.2 / +5.2   +22.5 / +10.8  setup at SS / hold at FF, >= 0
flat timing, B             +1.6 / +5.2    +18.5 / +10.9  setup at SS / hold at FF, >= 0
drop, slice                0.541%         0.541%         <= 0.95%
drop, B requantizer        0.686%         0.686%         <= 0.842%
=========================  =============  =============  ==============================

Hold buffers of revision B's requantizer by the shortest path through them at
FF (``make count-cells-are_requant_b``):

==================================  ===========  =====
Class                               Release 1.2  Trial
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

Reading the new figures
-----------------------

- Each level's hold at its own sign-off now lies nearer the repair's margin,
  and revision B's requantizer keeps +1.8 ps at FF on ``mem_in_data[44]``. The
  flow's ECO left four ends of that port group short of its 5 ps margin
  (+3.4 ps by its own timing), where a buffer would break their setup margin,
  and sign-off times them 1.6 ps worse than the flow. The padded layout had
  kept +9.6 ps there.
- Flat timing, which joins the levels' real clock arrivals in place of the
  boundary budgets, gained: hold at FF rose from +5.2 to +10.8 ps in revision A
  and to +10.9 ps in B, and B's setup at SS from +1.6 to +18.5 ps. The padding
  had lengthened boundary paths whose budgets are tighter than the real
  arrivals.
- The top's setup fell from +44.2 to +13.5 ps, on the path from the
  requantizer's ``scan_out[19]`` to the die's ``scan_out[61]``. Inside the
  requantizer that path keeps 139.6 ps of slack, and its setup repair drove it
  through two INVx1 where release 1.2 had one BUFx3: the requantizer's arc
  grew from 649.5 to 703.1 ps at SS. The budgets of that port do not compose:
  the requantizer may use up to 0.30 of the period after its mean clock
  arrival, and the top keeps another 0.30 at the die pin, so the top's path
  holds only while the requantizer stays far inside its own budget. The
  constraints stay as they are in this release; the weakness is listed in the
  README.
