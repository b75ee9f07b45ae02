Whole sign-off of release 1.1
=============================

Run: ``make -j2 signoff RECORD=1 PNR_THREADS=5 THREADS=4`` on a clean clone of
commit ``9b182d4`` with an empty build folder, 76 minutes. It synthesized every
level, laid out revision A, signed off ``are_slice``, ``are_requant`` and
``are_top``, laid out revision B's requantizer by A's scripts and ran the top's
ECO on A's routed top with B's views, signed off ``are_requant_b`` and
``are_top_b``, and then ran the project's own checks of both revisions.
``signoff run --release`` followed on each level, each into a folder of its
own, and then ``make views compare-revisions compare-revisions-test`` and
``make group-area-b`` on the same build.

Verdicts
--------

::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    all 28 targets pass                     (make check-targets)
    all 29 targets pass                     (make check-targets-b)
    compare are_requant: PASS, all 5 classes the same
    compare are_top: PASS, all 5 classes the same
    compare-test: 5 passed, 0 failed

With ``--release``:

::

    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_requant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS are_requant_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top_b: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

=================  ========  ========  ========  ======  ==========  =======
Level              Setup SS  Hold FF   Drop      Placed  Mutants     Control
=================  ========  ========  ========  ======  ==========  =======
``are_slice``      +23.3 ps  +6.7 ps   0.999%    13,369  93.3%       95.0%
``are_requant``    +32.6 ps  +10.8 ps  0.812%    58,862  93.3%       100%
``are_top``        +35.5 ps  +8.4 ps   1.740%    16,114  86.7%       90.0%
``are_requant_b``  +21.5 ps  +10.7 ps  0.842%    62,140  100%        100%
``are_top_b``      +35.5 ps  +8.4 ps   1.742%    16,219  86.7%       90.0%
=================  ========  ========  ========  ======  ==========  =======

Revision A's three levels gave the same slack, drop, placed instances and
mutant figures as release 1.0 (run record Whole sign-off of both revisions).
Flat timing across the levels passes in both modes at both corners: revision A
+22.5 ps setup at SS and +5.5 ps hold at FF, revision B +18.5 ps and +5.5 ps
(``d2d2_clk`` at FF in both). Register skew at the partition ports is at most
13.4 ps against 45.5 ps. The rounding stage keeps +134.5 ps in revision A and
+88.2 ps in revision B at SS. Latency is 11 cycles in both revisions,
throughput 100%, and B's requantizer starts at 54.5% against 55%.

``make group-area-b`` on the same build, the synthesis that keeps the groups
apart:

::

    group                instances   cells  area um2
    random source                1    1750     282.6
    round-up decision           32     736      91.5
    seed load                    1     169      22.0
    whole level                      53030    7206.6
    added to revision A 425.4 um2, start 54.5% of 13219 um2 of rows

The rest of the addition, 29.3 um², is the mode bit's copies, the strobes and
the wider leading one, against its 10 um² line of the budget.

The frozen check of ``are_requant_b`` compares its ports, pins, pin order and
outline with revision A's routed requantizer, and that of ``are_top_b`` also
the top's logic: its ECO added 105 cells and resized 15, all of them hold and
setup repair.

Not checked or weak
-------------------

- The slice's static drop passes by 0.005 mV of its 7 mV share.
- Revision A's rounding stage keeps 134.5 ps against the plan's 136 ps. That
  goal is the plan's, not a limit, and sign-off's setup check passes.
- Mutants of revision B's top: 26 of 30, below release 1.0's 27 of 30 on the
  draw of its sources then (run record Revision B random source).
- The views of both revisions were written and compared on this build, but the
  views are not read back by any test of their own.
