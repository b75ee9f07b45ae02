Revision B's clock rebalance
============================

Runs: trial ECOs of revision B's top on a copy of release 1.3's build (the run
at ``550c1bf``), each followed by ``make flat-timing-b`` with the routed top,
``scripts/budget_shares.py`` and a whole sign-off of ``are_top_b``; a trial
``make signoff RECORD=1`` at ``7bee78c`` on a clean clone, with scan chain lists
over six layouts; then the release run, ``make signoff RECORD=1`` at the
default thread counts on a clean clone of ``56496b4`` with an empty build
folder, 81 minutes, followed by ``signoff run --release`` on each level
into a folder of its own, ``make compare-revisions`` and ``make
doc/layout_LEVEL.png``.

Cause
-----

Release 1.3 left revision B's budget shares failing: 185 memory fabric inputs
got 5.3 ps or more from the top at FF against the 8 ps that the requantizer
assumes, and 240 lane sum bits arrived 12.8 ps before the slices' guarantee
against the 10 ps allowed. Revision B's top is an ECO on revision A's routed
top, so its tree is the one that the balance after the tree set against
revision A's views. Revision B's requantizer, laid out again, has a tree of its
own, and the mean clock arrival at its registers, written with its views, came
out 8.4 ps later at FF and 6.6 ps later at SS than revision A's (155.02 and
228.16 ps, against 146.66 and 221.58 ps). Its registers therefore stood
11.6 ps after the top's at FF on the routed top, where revision A's stood
3.3 ps after, and every budget that it counts from its own reference register
moved with them.

Fix
---

The ECO of revision B's top now balances again each partition whose mean
latencies differ from those of the start's views (``flow/rebalance.tcl``,
sourced by ``flow/eco.tcl`` when the ECO starts from another revision's
database). Its target is the offset that revision A's views gave the pin,
since the budgets across the boundary were measured there, and its cost that
of the balance after the tree (the FF offset, and half the SS offset). It
resizes the delay buffers in front of the pin among every buffer of the kit in
each flavour, removes one, or adds one, a step at a time while the cost falls
by more than 1 ps. The slices' views are revision A's, so their pins are left
alone. The offsets that the step shares with the balance after the tree moved
to ``flow/clock_offsets.tcl``; revision A's top was rebuilt with it and its
tree stage wrote the same database byte for byte.

Candidates on release 1.3's layout, offsets of the requantizer's registers
from the top's at FF and SS, with the target at 3.3 and -3.6 ps (a selection
of the 98 that the ECO log lists):

::

    candidate: u_requant clock_balance_1 to BUFx6f_ASAP7_75t_SL, fast 9.3 ps, slow -1.7 ps
    candidate: u_requant clock_balance_1 to BUFx4f_ASAP7_75t_SL, fast 9.9 ps, slow -0.4 ps
    candidate: u_requant clock_balance_1 to BUFx3_ASAP7_75t_SL, fast 10.3 ps, slow 0.4 ps
    candidate: u_requant clock_balance_1 removed, fast 0.9 ps, slow -15.2 ps
    rebalance: u_requant/core_clk fast 11.6 -> 0.6 ps, slow 2.9 -> -15.7 ps, target 3.3 and -3.6 ps (clock_balance_1 BUFx2_ASAP7_75t_SL removed)

No buffer of the kit adds less than 8.7 ps at FF in front of the pin, so the pin has two
states near its target: the delay buffer (at least 9.3 ps after the top at
FF, which the hold shares cannot take) or none (0.6 ps at FF and -15.7 ps at
SS, which the scan chains' setup shares cannot quite take). The ECO removes it,
and its hold repair then has nothing to add (0 cells new, against 59 in
release 1.3's ECO).

Effect
------

Revision B's shares in ps, functional mode, on release 1.3's release run
(before) and on this release run (after), both on the sign-off parasitics:
the worst flat slack of each class and the top's share (for setup its
greatest, for hold its least; for the egress writes the least delay that the
top needs after the requantizer's reference), from ``budget_shares.txt``:

=============================  ==========================  ==========================  ======
Class                          Before, slack and share     After, slack and share      Budget
=============================  ==========================  ==========================  ======
memory fabric inputs, hold     6.6, 5.3                    9.7, 15.4                   >= 8
lane sums, hold                38.1, -12.8                 49.9, -2.7                  >= -10
header pipe, hold              32.9, 37.0                  44.6, 47.1                  >= 20
scan inputs of the
requantizer, hold              16.9, 33.2                  28.7, 43.3                  by chain
egress writes, hold            51.1, 30.1                  41.0, 40.1                  <= 40
residual credits, hold         77.5, 27.9                  67.4, 38.1                  <= 40
memory fabric outputs, setup   92.5, 71.7                  113.3, 51.0                 <= 100
scan inputs of the
requantizer, setup             240.5, 120.1                223.2, 140.9                by chain
scan outputs of the
requantizer, setup             77.2, 259.9                 98.0, 239.1                 by chain
=============================  ==========================  ==========================  ======

The classes that the requantizer's clock does not touch read the same before
and after. The 425 hold shares that release 1.3 left outside their budgets are
all inside. Eleven shares are now outside, none by more than 0.1 ps: the
top's wire to the requantizer's scan chain 19 (die pin ``scan_in[61]``) takes
125.1 ps at SS in the functional mode against the 125 ps of its list, and five
egress write bits of the second egress bank need 40.0 to 40.1 ps after the
requantizer's reference at FF against its guarantee of 40 ps, in both modes.
Their flat slack is +271.1 ps and +47.8 ps or more. The router's own
extraction (the trials) read the first as 127.9 ps, with chain 15 at 125.5 ps,
and the egress writes inside their budget (39.4 ps).

Release run
-----------

The release run rebuilt every level. Revision A's three levels and revision
B's requantizer came out byte for byte as in release 1.3's run (their DEF
files compared equal), so their figures are release 1.3's. It gave SIGNOFF
PASS at all five levels, revision A's project checks passed (48 of 48 targets,
0 shares outside their budgets), and revision B's passed 44 of 44 targets with
the eleven shares above outside, so ``make signoff`` ended with a failure.
On the same build, ``make views`` wrote the hand-off views of both
revisions, ``make check-views`` passed for both (every pin group of the
partitions' views within 12 ps of flat timing), and ``make compare-revisions``
passed for the requantizer and the top (all five classes the same).

The build of that run was lost with its machine before the ``--release`` run
of revision B's top had ended, so the release run was repeated: ``make
signoff RECORD=1`` at the default thread counts on a clean clone of
``4d6cd3b`` (which changes only documents) with an empty build folder, on
another machine, 72 minutes. It gave SIGNOFF PASS at all five levels, wrote
``runs/signoff.csv`` unchanged, and its project checks gave the same results:
48 of 48 targets and no share outside its budget in revision A, 44 of 44
targets and the same eleven shares outside in revision B. On its build,
``signoff run --release`` gave SIGNOFF PASS at every level (``are_slice``,
``are_requant``, ``are_top``, ``are_requant_b`` and ``are_top_b``, each into a
folder of its own), ``make views`` wrote the hand-off views of both
revisions, ``make check-views`` passed for both, and ``make
compare-revisions`` passed for the requantizer and the top.

Revision B's figures, release 1.3's run (before) and this one (after):

=========================================  =====================  ==============  ==============
Target                                     Bound                  Before          After
=========================================  =====================  ==============  ==============
flat timing, setup at SS and hold at FF    >= +10 ps, >= 0        +20.4, +6.6 ps  +20.4, +8.2 ps
hold at FF, B's top (sign-off)             >= +3 ps               +7.1 ps         +8.2 ps
setup at SS, B's top (sign-off)            >= +10 ps              +58.9 ps        +58.9 ps
hold buffers, B's top                      <= 768                 365             306
own logic power, B's top                   <= 8.89 mW             8.57 mW         8.56 mW
logic power of the block, revision B       <= 231.6 mW            230.6 mW        230.6 mW
placed instances without spares, B's top   <= 14,721              14,378          14,318
cell area without spares, B's top          <= 1,827.88 um²        1,795.9 um²     1,791.5 um²
static drop, B's top                       <= 1.481%              1.480%          1.480%
=========================================  =====================  ==============  ==============

Revision B's requantizer reads as before: hold +8.2 ps and setup +42.2 ps,
756 hold buffers, 38.88 mW of its own logic, 58,839 placed instances and
8,561.3 um² without spares, 0.686% of drop and a start of 54.4%.


Tried and dropped
-----------------

- The rebalance's first form aimed each pin at the top's mean, as the balance
  after the tree does, with the four delay cells of that balance. It removed
  the same buffer, and, run over every partition, also moved three slice
  pins whose views had not changed (one buffer removed, two added), so it now
  touches only partitions whose views changed.
- Scan chain lists over six layouts, release 1.3's layout of revision A and the
  rebalanced top of revision B added (``7bee78c``, trial ``make signoff
  RECORD=1`` on a clean clone). The lists rose by 5 to 30 ps on seven of the
  requantizer's chains, and every level was laid out anew: the requantizer's
  tree came out differently, with 1,300 hold buffers (461 between its own
  registers) against 151, and revision A missed three targets (hold buffers
  2,089 against 1,819, the top's placed cells 14,501 against 14,458, its drop
  1.478% against 1.477%) and 38 shares, mostly the top's egress writes at 40.0
  to 40.6 ps against the requantizer's 40 ps guarantee. Revision B's
  requantizer missed its drop by 0.001% (0.687%). The lists were taken back
  (``46c02d4``), and revision A's layouts came back byte for byte.

Open and unchecked
------------------

- Revision B's eleven shares (above) stay in ``signoff/pending``. This is the
  third set of fixes for revision B's shares: release 1.3's budgets, lists
  over six layouts with the rebalance, and the rebalance toward revision A's
  offsets over every buffer of the kit. What limits it is the step of the
  delay cells: a partition whose latency moved by less than one cell's delay
  can be put only to either side of its target, and the budgets on both sides
  keep 3 to 4 ps of margin. Taking the pin 2.7 ps before its target at FF
  moved the egress writes' need up by 10 ps, and 12.1 ps before it at SS took
  the scan chains' lists.
- The rebalance times candidates on the routed wires as they stand, with a
  changed net on its pins' load alone, and reports the routed offsets at the
  end of the ECO (0.8 ps at FF and -15.4 ps at SS, against 0.6 and -15.7 ps
  estimated).
