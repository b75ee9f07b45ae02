Whole sign-off of release 1.2
=============================

Run: ``make signoff RECORD=1`` at the default thread counts (``THREADS=4``,
``PNR_THREADS=4``) on a clean clone of commit ``457bd33`` with an empty build
folder, 75 minutes. It synthesized every level, laid out revision A, signed off
``are_slice``, ``are_requant`` and ``are_top``, laid out revision B's
requantizer by A's scripts and ran the top's ECO on A's routed top with B's
views, signed off ``are_requant_b`` and ``are_top_b``, counted the cells that
layout added to every level and ran the project's own checks of both
revisions. ``signoff run --release`` followed on each level, each into a
folder of its own, and ``make views compare-revisions compare-revisions-test
check-views check-views-test group-area-b power-breakdown
check-recovery-test`` on the same build.

A first such run at ``53f6a6f`` failed the top's DRC with 62 markers of
M4.S.2 (40 nm M4 spacing) over the slices' lane FIFOs::

    rule/M4.S.2  62 of 'Min. horizontal spacing between M4 : 40nm' at (136.46, 18.91) in are_top ...

The new M5 straps over those macros drop two cuts onto each M4 pin stripe
80 nm apart, whose M4 landings stood 34 nm apart where the macro's pin is in
its LEF alone. The slice's own run had passed, because sign-off's deck samples
windows and its draw missed them. At 96 nm apart (``457bd33``) the landings
stand 50 nm apart, and two more draws of the slice's windows (``--seed 7`` and
``--seed 11``) passed.

Verdicts
--------

::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    all 45 targets pass                     (make check-targets)
    40 of 42 targets pass                   (make check-targets-b)
    compare are_requant: PASS, all 5 classes the same
    compare are_top: PASS, all 5 classes the same
    compare-test: 5 passed, 0 failed
    views: rev_a PASS, views: rev_b PASS    (make check-views, every pin group within 12 ps)
    views-test: 3 passed, 0 failed
    recovery-test: 4 passed, 0 failed

The two targets that revision B misses::

    targets: own logic power are_requant_b: 39.42 mW against <= 39.38 mW, FAIL (release 1.1 39.38 mW)
    targets: setup slack are_requant_b: 9.9 ps against >= 10 ps, FAIL (worst of every mode and corner)

With ``--release``, run on each level after the whole sign-off:

::

    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_requant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS are_requant_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top_b: 31 passed; not applicable: antenna, rebuilt, faults

The release bars judge sign-off's own checks, so the two project targets that
revision B misses do not stand in their way.

Targets before and after
------------------------

=======================================  ======================  ====================  ====================
Target                                   Bound                   Release 1.1           Release 1.2
=======================================  ======================  ====================  ====================
logic power of the block, A              <= 256.3 mW             284.8 mW              229.0 mW
logic power of the block, B              <= 258.6 mW             287.3 mW              232.0 mW
own logic, slice, requantizer, top       no rise                 7.90, 36.94, 9.49 mW  7.75, 36.59, 8.80 mW
own logic, B requantizer, B top          no rise                 39.38, 9.52 mW        39.42 (missed), 8.87
hold buffers, A with four slices         <= 4,431                8,863                 3,638
hold buffers, B requantizer, B top       <= 1,852, <= 1,225      3,704, 2,450          1,844, 728
slice drop                               <= 0.95%                0.999%                0.541%
requantizer, top drop                    no rise                 0.812%, 1.740%        0.686%, 1.477%
B requantizer, B top drop                no rise                 0.842%, 1.742%        0.686%, 1.481%
placed, slice, requantizer, top          no rise                 13,369, 58,862,       12,950, 57,536,
                                                                 16,114                14,458
placed, B requantizer, B top             no rise                 62,140, 16,219        60,675, 14,681
cell area, slice, requantizer, top       no rise                 1,802.9, 8,309.7,     1,774.6, 8,168.9,
                                                                 1,938.7 um²           1,806.3 um²
cell area, B requantizer, B top          no rise                 8,770.6, 1,947.6 um²  8,693.7, 1,824.1 um²
setup at SS, slice, requantizer, top     >= +10 ps               +23.3, +32.6, +35.5   +23.6, +34.9, +44.2
setup at SS, B requantizer, B top        >= +10 ps               +21.5, +35.5          +9.9 (missed), +32.8
B requantizer start                      <= 55%                  54.5%                 54.7%
=======================================  ======================  ====================  ====================

Other figures: hold at FF +7.0, +10.7 and +11.1 ps (B +9.6 and +11.1 ps),
flat timing +22.2 ps setup at SS and +5.2 ps hold at FF in revision A and
+1.6 ps and +5.2 ps in revision B, the rounding stage +143.1 ps in A and
+97.0 ps in B, latency 11 cycles in both. Mutants: 28, 28 and 27 of 30 in
revision A, 30 and 27 of 30 in revision B. ``make group-area-b`` gives revision
B 487.0 um² over revision A's requantizer, against the 489.2 um² budget.

Breakdown after
---------------

``make power-breakdown`` (mW), by the classes of the breakdown of release 1.1:

===============================  ==========  ============  =========  ============
Class                            Slice       Requantizer   Top (own)  B requant.
===============================  ==========  ============  =========  ============
macros                           17.38 (4)   44.32 (10)    38.77 (9)  44.34 (10)
registers                        2.29        15.84         2.72       17.11
logic                            2.94        11.47         0.48       12.25
clock tree buffers               1.02        4.93          2.01       5.27
SRAM clock buffers (BUFx16f)     0.15        0.50          0.33       0.54
SRAM clock gates                 0.12        0.32          0.27       0.32
other clock gates                0.01        0.04          none       0.04
balance delay buffers            none        none          0.10       none
port buffers                     0.39        1.45          1.44       1.29
setup repair buffers and logic   0.68        1.39          0.86       1.94
hold buffers                     0.14        0.51          0.20       0.56
===============================  ==========  ============  =========  ============

In revision B's requantizer the hold buffers save 0.57 mW against release 1.1,
while its 20 SRAM gates add 0.32 mW and setup repair 0.31 mW more than in
release 1.1, so its own logic rises by 0.04 mW.

Hold buffers by the shortest path through them at FF:

=====================================  =========  ==========  ===========
Class                                  Slice      Requ.       Top
=====================================  =========  ==========  ===========
register to SRAM, partition to SRAM    42 (77)    4 (1,155)   156 (1,316)
scan shift, scan input                 4 (136)    45 (1,321)  12 (47)
die pin data                           151 (280)  none        299 (831)
lane sums                              113 (142)  482 (519)   none
memory fabric, header pipe, egress     none       909 (785)   32 (138)
other                                  21 (45)    369 (18)    6 (13)
=====================================  =========  ==========  ===========

Release 1.1's figures are in parentheses. The requantizer's register to
register and memory fabric classes grew, from tree spread that differs from
layout to layout.

Not checked or weak
-------------------

- Revision B's requantizer misses its own logic power by 0.04 mW and the 10 ps
  setup floor by 0.1 ps, after one set of fixes; both stand in
  ``signoff/pending``.
- Revision B's flat timing keeps +1.6 ps of setup at SS.
- Sign-off's DRC samples windows at a level's own run; the top's run found a
  fault that the slice's missed.
