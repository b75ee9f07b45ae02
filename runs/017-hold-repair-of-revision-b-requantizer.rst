Hold repair of revision B's requantizer
=======================================

Runs: a flat timing probe of revision B that joined release 1.2's sign-off
layouts of the top and the slice (run at ``457bd33``) with the second set's
sign-off layout of B's requantizer (run at ``d3aa7e8``, run record Hold repair
of failing ends only), ``scripts/flat_timing.tcl`` in both modes at both
corners on sign-off's parasitics; then ``make signoff RECORD=1`` at the
default thread counts (``THREADS=4``, ``PNR_THREADS=4``) on a clean clone of
commit ``3a7b9c7`` with an empty build folder, 82 minutes, followed on the
same build by ``signoff run --release`` on each level, each into a folder of
its own, and by ``make views compare-revisions compare-revisions-test
check-views check-views-test group-area-b power-breakdown
check-recovery-test`` and ``make doc/layout_requant_b.png``.

This is the fourth set of fixes for the two targets that revision B's
requantizer missed in release 1.2: its own logic power (39.42 mW against
release 1.1's 39.38 mW) and its setup slack at SS (+9.9 ps against the +10 ps
floor). It meets both, and every other target of both revisions stays met.

The fix
-------

The second set (no padding of met ends by the hold repair, at any level) met
both targets in B's requantizer and broke flat timing in revision A, at the
die port ``scan_in[2]`` (hold, -0.6 ps) because the top went without the
padding, and the third set (padding at the top alone) broke it at the die's
``scan_out[61]`` (setup, -0.9 ps) because revision A's requantizer went
without it and its ``scan_out[19]`` arc grew. Both misses lie in revision A.
The padding is what revision A's boundary paths need, and what costs revision
B's requantizer its two targets, so the fourth set gives each level what its
paths ask for:

- revision A's three levels and revision B's top keep the padding, with
  release 1.2's commands and options;
- revision B's requantizer is laid out by revision A's scripts with a settings
  file of its own, ``flow/settings/are_requant_b.tcl``, which takes revision
  A's requantizer settings and sets ``hold_pads_met_ends`` to 0, so that its
  hold repair mends only the ends short of the margin
  (``tools/router_options.tcl``; the make include passes the file as
  ``PNR_SETTINGS_are_requant`` for revision B alone).

The margins (6 ps at the tree and routing, 5 ps at the ECO), uncertainty,
OCV, the SRAM derate and every constraint are those of release 1.2. The
floorplan, pins, macros and grid of B's requantizer are revision A's, which
sign-off's ``frozen`` check and ``make compare-revisions`` hold.

Before the whole run, the probe read revision B's flat timing from release
1.2's top and slice with the second set's requantizer. It gave +13.9 ps
setup at SS (release 1.2's B: +1.6 ps, on the requantizer's ``scan_out[59]``)
and +5.2 ps hold at FF, with every session passing. B's top is an ECO on
revision A's routed top, so only the ECO's changes stood between the probe
and the whole run, and the whole run gave the same flat figures.

Verdicts
--------

::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    all 45 targets pass                     (make check-targets)
    all 42 targets pass                     (make check-targets-b)

The two targets of revision B's requantizer::

    targets: own logic power are_requant_b: 39.01 mW against <= 39.38 mW, PASS (release 1.1 39.38 mW)
    targets: setup slack are_requant_b: 14.0 ps against >= 10 ps, PASS (worst of every mode and corner)

With ``--release``, run on each level after the whole sign-off, and the
project's checks on the same build::

    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_requant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS are_requant_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top_b: 31 passed; not applicable: antenna, rebuilt, faults
    compare are_requant: PASS, all 5 classes the same
    compare are_top: PASS, all 5 classes the same
    compare-test: 5 passed, 0 failed
    views: rev_a PASS, views: rev_b PASS    (make check-views)
    views-test: 3 passed, 0 failed
    recovery-test: 4 passed, 0 failed

Revision A's levels came out byte for byte release 1.2's: the ``final.def`` of
the slice, the requantizer and the top have the md5 sums of the run at
``457bd33``, and revision A's sign-off figures in ``runs/signoff.csv`` did not
change. Revision B's requantizer came out byte for byte the second set's
(``final.def`` md5 equal to the run at ``d3aa7e8``). Revision B's top ECO
changed 267 cells (``eco: 267 cells new, resized or moved``), so its DEF is not
revision A's and sign-off's frozen check ran on it and passed.

Targets before and after
------------------------

Release 1.2 before this run is the run at ``457bd33`` (run record Whole
sign-off of release 1.2). Only revision B's figures moved.

=======================================  ======================  ====================  ====================  ====================
Target                                   Bound                   Release 1.1           ``457bd33``           ``3a7b9c7``
=======================================  ======================  ====================  ====================  ====================
logic power of the block, A              <= 256.3 mW             284.8 mW              229.0 mW              229.0 mW
logic power of the block, B              <= 258.6 mW             287.3 mW              232.0 mW              231.6 mW
own logic, slice, requantizer, top       no rise                 7.90, 36.94, 9.49 mW  7.75, 36.59, 8.80 mW  7.75, 36.59, 8.80 mW
own logic, B requantizer, B top          no rise                 39.38, 9.52 mW        39.42 (missed), 8.87  39.01, 8.89 mW
hold buffers, A with four slices         <= 4,431                8,863                 3,638                 3,638
hold buffers, B requantizer, B top       <= 1,852, <= 1,225      3,704, 2,450          1,844, 728            958, 768
slice drop                               <= 0.95%                0.999%                0.541%                0.541%
B requantizer, B top drop                no rise                 0.842%, 1.742%        0.686%, 1.481%        0.686%, 1.481%
placed, B requantizer, B top             no rise                 62,140, 16,219        60,675, 14,681        59,777, 14,721
cell area, B requantizer, B top          no rise                 8,770.6, 1,947.6 um²  8,693.7, 1,824.1 um²  8,598.0, 1,827.9 um²
setup at SS, slice, requantizer, top     >= +10 ps               +23.3, +32.6, +35.5   +23.6, +34.9, +44.2   +23.6, +34.9, +44.2
setup at SS, B requantizer, B top        >= +10 ps               +21.5, +35.5          +9.9 (missed), +32.8  +14.0, +44.2
B requantizer start                      <= 55%                  54.5%                 54.7%                 54.7%
=======================================  ======================  ====================  ====================  ====================

Other figures of revision B: hold at FF +1.8 ps in the requantizer and
+11.1 ps at the top (release 1.2: +9.6 and +11.1 ps), flat timing +13.9 ps
setup at SS and +5.2 ps hold at FF (release 1.2: +1.6 and +5.2 ps), the
rounding stage +103.1 ps (A: +143.1 ps), latency 11 cycles, mutants 30 and 27
of 30 as in release 1.2. ``make group-area-b`` gives 487.0 um² over revision
A's requantizer against the 489.2 um² budget, a figure of synthesis that this
change does not touch. Revision A's figures are those of run record Whole
sign-off of release 1.2.

Breakdown after
---------------

``make power-breakdown`` of revision B's requantizer (mW), the classes that
moved against the run at ``457bd33``:

===============================  ===========  ===========  ========
Class                            ``457bd33``  ``3a7b9c7``  Change
===============================  ===========  ===========  ========
hold buffers (1,844 and 958)     0.557        0.330        -0.227
logic of the lanes               10.586       10.422       -0.165
setup repair buffers             1.724        1.678        -0.046
SRAM clock buffers               0.535        0.569        +0.034
all other classes, macros too    70.361       70.346       -0.015
all instances                    83.762       83.344       -0.418
own logic (less the macros)      39.420       39.009       -0.411
===============================  ===========  ===========  ========

The lanes' logic draws less because its nets drive fewer hold buffers. Every
other class of revision B's requantizer, and every class of B's top but its
hold buffers (0.269 to 0.292 mW, 728 to 768 buffers), moved by less than
0.01 mW. Revision A's breakdown is that of run record Whole sign-off of
release 1.2.

Hold buffers of revision B by the shortest path through them at FF
(``make count-cells-are_requant_b``, ``make count-cells-are_top_b``):

==================================  ===========  ===========
Class                               ``457bd33``  ``3a7b9c7``
==================================  ===========  ===========
B requantizer, total                1,844        958
port ``mem_in_data`` to register    777          613
register to register                475          141
register to SRAM                    310          188
header ports                        43           10
scan                                26           6
lane sums, egress, credit, other    213          none
B top, total                        728          768
partition to SRAM                   46           91
partition to port ``mem_out_data``  224          218
all other classes                   458          459
==================================  ===========  ===========

B's top adds 45 buffers on paths from the requantizer into the top's SRAMs,
where the top keeps the padding; those paths were not read at FF, so what
moved them in the requantizer's views is not known.

Not checked or weak
-------------------

- Revision B's requantizer keeps +1.8 ps of hold at FF at sign-off (limit 0),
  on ``mem_in_data[44]``: the flow's ECO left four ends short of its 5 ps
  margin (+3.4 ps by its own timing) because a buffer would break their setup
  margin. The 5 ps margin stands for later ECOs, which there have less room
  at those four ends.
- The die ports' and scan outputs' budgets still do not compose with flat
  timing in revision A, which is why revision A keeps the padding; revision
  B's flat setup rose to +13.9 ps only because its requantizer's scan-out
  arcs came out shorter in this layout.
