Outbound groups of mixed lengths
================================

Runs: the testbench's ``group_rate`` with four new stretches on release
1.3.2's RTL and on the repair, in both revisions; a standalone simulation of
the outbound side paced at the port rate; synthesis of both revisions'
requantizers for each form of the repair, and floorplans of two of them; the
requantizer and top layouts of both revisions, continuous integration and the
release run at ``081cbf6`` (section Results); then a bound on revision A's
requantizer clock tree, its layouts, continuous integration and a release run
at ``5e02842``, which sign-off's frozen check stopped, so the bound was taken
back; then the same bound in both revisions, whose budget shares rose, so it
was taken back too (section Requantizer clock tree).

Cause
-----

Release 1.3.2 let two groups share the 32-slot gather register, one at each
end. A group could be gathered only once the group two ahead of it had issued
its scale beat and freed its end of the register. A group's element beats
issue only after the whole group is written, so while a long group issues, the
short groups after it are gathered and wait, and the next long group waits
with its slots written. When the first short group issues its scale beat, only
the two short groups' beats remain before the long group's scale beat is due,
but its gather still reads one slot a cycle, and the stream idles for the
difference. No fabric stall is needed, and any fixed number of gathered groups
leaves the same fault for a longer run of short groups. On release 1.3.2
(revision B gives the same lines)::

    ERROR at 9533.642 ns: BUCKET 40 and 10 in turn: the ring carries 0.8333 blocks per port clock, expected 0.9615 within 0.5%
    ERROR at 9533.642 ns: BUCKET 40 and 10 in turn: port 0 waited 145 port clocks for credits, at most 0 allowed
    ERROR at 11901.587 ns: BUCKET 33 with a read of BLOCKS after block 1: the ring carries 0.5674 blocks per port clock, expected 0.9706 within 0.5%
    ERROR at 11901.587 ns: BUCKET 33 with a read of BLOCKS after block 1: port 0 waited 773 port clocks for credits, at most 0 allowed
    ERROR at 13633.232 ns: BUCKET 100 with a read of BLOCKS after block 1: the ring carries 0.8397 blocks per port clock, expected 0.9901 within 0.5%
    ERROR at 13633.232 ns: BUCKET 100 with a read of BLOCKS after block 1: port 0 waited 199 port clocks for credits, at most 0 allowed
    ERROR at 15481.229 ns: BUCKET 100 with a read of BLOCKS after each of blocks 1 to 3: the ring carries 0.8094 blocks per port clock, expected 0.9709 within 0.5%
    ERROR at 15481.229 ns: BUCKET 100 with a read of BLOCKS after each of blocks 1 to 3: port 0 waited 226 port clocks for credits, at most 0 allowed

Fix
---

The gather register now holds as many consecutive groups as fit, in order
from slot 0 up, and each slot marks the first block of its group
(specification, section Residual streams). Once the bottom group's scale beat
has left the read stage, the slots above it move down one slot a cycle, so the
next group reaches slot 0 as the last element beat issues, and the gather goes
on into the slots that this frees. Only slots above the freed ones move, and a
bottom group with nothing above it is dropped at once, so a stream of full
groups moves no data. Group lengths come from the start marks, so the two
banks, their lengths, the count of gathered groups and the reversed read of
the top bank are gone. Odd slots are stored inverted, since the library's
registers have an inverted output only and each move then takes it as it is.

The requantizer's synthesized area moves by up to 160 um² between equivalent
forms of this RTL, as synthesis picks other adder structures in the lanes.
Revision A's placed requantizer must start at most 53% of its rows, which
continuous integration checks, and revision B's at most 55%. Start figures in
parentheses are estimated from the synthesized area, the others come from the
floorplan:

==========================================  =================  ===========  ==================  ===========
Form of the gather                          Synthesized, A     Start, A     Synthesized, B      Start, B
==========================================  =================  ===========  ==================  ===========
two groups (release 1.3.2)                  9,627.8 um²        52.0%        10,003.5 um²        54.9%
slots stored true, with a count of groups   9,665.3 um²        (52.3%)      10,109.7 um²        (55.7%)
slots stored true                           9,781.3 um²        53.2%        10,010.5 um²        54.9%
odd slots inverted (kept)                   9,729.4 um²        52.8%        10,039.2 um²        55.1%
every slot inverted                         9,673.1 um²        (52.4%)      10,143.1 um²        (55.9%)
scale beat a cycle after the last read      9,733.0 um²        (52.8%)      10,018.8 um²        (55.0%)
==========================================  =================  ===========  ==================  ===========

The last form drops the path that issues a scale beat in the cycle that reads
the group's last slot. Its rate was the same, but every release to the ring
came a cycle later, and the testbench's ``restart`` run then lost more popped
blocks across its resets than it allows::

    ERROR at 12440.624 ns: 2001 popped blocks never reached the ring, 1984 allowed

A standalone simulation of the outbound side alone, paced at 10/11 of the core
clock with a configuration packet ahead of each bucket, carried 0.9617, 0.9430
and 0.9804 blocks per port clock in the three streams of the task (0.9615,
0.9428 and 0.9802 offered), with every scale, pad and element beat as
expected, and no errors with random group lengths, closes and fabric stalls.

Requantizer clock tree
----------------------

The release run at ``081cbf6`` gave SIGNOFF PASS at all five levels, but
revision A's hold buffers came to 2,480 against the 1,819 of release 1.3's
bound. Revision A's requantizer had taken 1,588 against 594 in release 1.3.2,
1,003 of them on ``sumN_data`` and 403 on ``mem_in_data``. Its tree had spent
the 30 ps of skew that every level allows on setup. Clock arrival at the
registers by module at the tree stage (SS, placement parasitics)::

    release 1.3.2   g_lane[].u_align     2400 mean 276.7 min 267.7 max 281.9
                    u_inbound             566 mean 281.8 min 270.9 max 295.6
    081cbf6         g_lane[].u_align     2400 mean 286.8 min 266.3 max 309.9
                    u_inbound             566 mean 301.1 min 269.1 max 316.3

The slices' sums arrive no sooner than 38 ps after the level's mean arrival,
so lane registers up to 24 ps after that mean needed hold delay. A bound of
20 ps for revision A's requantizer (``flow/settings/are_requant.tcl``) gave a
tree of 230.7 to 240.8 ps with 10.1 ps of skew, where the timer's spread fell
from 58.7 ps to 47.2 ps:

==========================  ===============  ===============  ===============  ===============
Requantizer layout          Hold buffers     Clock buffers    Setup at ECO     Hold at ECO
==========================  ===============  ===============  ===============  ===============
A, 30 ps (``081cbf6``)      1,588            362              +7.2 ps          +5.3 ps
A, 20 ps                    432              423              +8.3 ps          +8.5 ps
B, 30 ps (``081cbf6``)      485              366              +35.5 ps         +8.4 ps
B, 20 ps                    902              489              +14.4 ps         +8.4 ps
==========================  ===============  ===============  ===============  ===============

Revision B's tree did not gain from the bound, so B kept 30 ps through a
settings file of its own. With A's new requantizer views the top took 249 hold
buffers against 388. Revision B's requantizer then reached its clock pin within
1.6 ps of the arrival that A's new top was balanced for, so the rebalance kept
the pin and the ECO changed nothing, and B's top came out byte for byte A's
routed top. The release run at ``5e02842`` (continuous integration had passed
there in 1,071 s) stopped at B's top::

    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ERROR frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL are_top_b (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

Sign-off's frozen check does not take a final layout equal to its start (run
record Hold repair of failing ends only). Every level signs off at
``081cbf6``, so the bound was taken back (``976d5a6``).

A second trial gave both revisions' requantizers the same 20 ps
(``7621c4f``), so that revision B's tree moves with A's. It was laid out on
a clean clone of ``dcdf0ab`` with that setting and an empty build folder, at
the default thread counts
(``make top top-b``), then checked with ``signoff run --only
slack,electrical`` at each of the four changed levels (with ``frozen`` at
B's top), ``make flat-timing``, ``make flat-timing-b`` and
``scripts/budget_shares.py``:

=========================================  =====================  ===============
Figure                                     30 ps (``081cbf6``)    20 ps, both
=========================================  =====================  ===============
hold buffers, A (bound 1,819)              2,480                  1,185
hold buffers, B requantizer (bound 958)    485                    902
hold buffers, B top (bound 768)            388                    718
setup at SS, A requantizer                 +14.1 ps               +23.4 ps
setup at SS, B requantizer                 +41.5 ps               +22.6 ps
hold at FF, A requantizer, top             +9.8, +6.2 ps          +7.7, +7.1 ps
hold at FF, B requantizer, top             +9.7, +6.2 ps          +7.6, +6.7 ps
flat hold at FF, A and B                   +7.0, +7.0 ps          +8.3, +5.8 ps
budget shares outside, A and B             32, 22                 136, 2,186
=========================================  =====================  ===============

Every level met its slack and B's top its frozen check, and revision A's
hold buffers met their bound. But A's top then needed up to 44.4 ps of hold
delay on 64 egress write paths against the requantizer's guarantee of 40 ps.
In revision B the top's rebalance kept B's clock pin (its target was -0.1 ps
at FF and -15.6 ps at SS), the top's least delay on all 960 lane sums fell to
-32.4 ps against -10 ps, and B's top took 446 hold buffers on
``mem_in_data``. The budget shares are what lets each level be signed off
alone, so the bound was taken back again (``49ea8b7``), and revision A's hold
buffers stay over their bound.
The release figures below are those of ``081cbf6``.

Results
-------

All twelve bench runs of both revisions pass, and ``group_rate`` gives in
both:

========================================================  ==========  ===========  ================
Stretch                                                   Offered     Carried      Port 0 waits
========================================================  ==========  ===========  ================
``BUCKET`` 33, 40, 48 and 100                             1           1.0000 each  0
``BUCKET`` 40 and 10 in turn                              50/52       0.9615       0
``BUCKET`` 33, a read after block 1                       33/34       0.9706       0
``BUCKET`` 100, a read after block 1                      100/101     0.9901       0
``BUCKET`` 100, reads after blocks 1 to 3                 100/103     0.9709       0
========================================================  ==========  ===========  ================

The release run, ``make signoff RECORD=1`` at the default thread counts on a
clean clone of ``081cbf6`` with an empty build folder, took 78 minutes, with
continuous integration on another clean clone beside it (passed in 1,406 s)::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    shares: wrote build/checks/flat/budget_shares.txt, 32 shares outside their budgets
    38 of 48 targets pass
    shares: wrote build/checks/flat_b/budget_shares.txt, 22 shares outside their budgets
    36 of 44 targets pass

=========================================  =====================  ===========================  ===========================
Target                                     Bound                  Release 1.3.2 (``f1aefa8``)  This run (``081cbf6``)
=========================================  =====================  ===========================  ===========================
flat timing, A                             >= +10 ps, >= 0        +20.4, +7.1 ps               +14.1, +7.0 ps
flat timing, B                             >= +10 ps, >= 0        +20.4, +6.1 ps               +20.4, +7.0 ps
hold at FF, slice, requantizer, top        >= +3 ps               +7.6, +7.2, +7.3 ps          +7.6, +9.8, +6.2 ps
hold at FF, B requantizer, B top           >= +3 ps               +6.1, +5.0 ps                +9.7, +6.2 ps
setup at SS, slice, requantizer, top       >= +10 ps              +20.6, +26.3, +38.2 ps       +20.6, +14.1, +28.1 ps
setup at SS, B requantizer, B top          >= +10 ps              +28.6, +38.2 ps              +41.5, +28.1 ps
hold buffers, A                            <= 1,819               1,304                        2,480 (missed)
hold buffers, B requantizer, B top         <= 958, <= 768         249, 621                     485, 388
logic power, A and B                       <= 229.0, <= 231.6 mW  230.7, 233.0 mW              231.6, 233.4 mW (missed)
own logic, requantizer, top                no rise                36.58, 8.74 mW               37.08, 9.02 mW (missed)
own logic, B requantizer, B top            no rise                38.78, 8.86 mW               39.01, 9.03 mW (top missed)
placed without spares, requantizer, top    no rise                56,902, 14,846               59,627, 15,728 (missed)
cell area without spares, requantizer,     no rise                8,171.7, 1,842.0 um²         8,359.2, 1,922.4 um²
top                                                                                            (missed)
cell area without spares, B requantizer    no rise                8,561.8 um²                  8,646.4 um² (missed)
drop of the requantizer and top            no rise                0.690%, 1.491%;              0.691%, 1.493%;
                                                                  B 0.691%, 1.492%             B 0.690%, 1.494% (missed)
A requantizer start                        51 +- 2%               52.0%                        52.8%
B requantizer start                        <= 55%                 54.9%                        55.1% (missed)
budget shares outside, A and B             none                   4, 2,442                     32, 22
=========================================  =====================  ===========================  ===========================

Revision A's requantizer grew by 1,629 synthesized cells (52,757 against
51,128), most of them in the lanes, where synthesis picked other adder
structures, and its tree spent its skew on setup, which left 1,588 hold
buffers (section Requantizer clock tree). The rise in its placed cells, area
and power follows from both. The top was laid out again on the requantizer's
new views, whose registers now lie up to 24 ps after their mean arrival, hence
its new shares and growth. Revision B's requantizer now reaches its clock pin
11.3 ps (FF) off the arrival that A's top was balanced for, against 36.6
ps after it in release 1.3.2, and the top's rebalance added a buffer at the
pin that brought it to within 0.5 ps. Revision B's budget shares fell from
2,442 to 22.

Release build again
-------------------

The same ``make signoff RECORD=1`` on a clean clone of ``dcdf0ab``, whose
design files are those of ``081cbf6``, with an empty build folder, took 130
minutes with continuous integration and the second clock tree trial beside it.
It gave the same five SIGNOFF PASS lines, 32 and 22 shares outside, 38 of 48
and 36 of 44 targets, and left ``runs/signoff.csv`` unchanged. On that build::

    signoff run --release:
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_requant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS are_requant_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS are_top_b: 31 passed; not applicable: antenna, rebuilt, faults
    make compare-revisions:
    compare are_requant: PASS, all 5 classes the same
    compare are_top: PASS, all 5 classes the same
    make check-views:
    views: rev_a PASS
    views: rev_b PASS

``make views`` wrote each corner's timing view in a session of its own, and
``make check-views`` read every pin group of both revisions' partitions within
4.1 ps of flat timing (12 ps allowed). Continuous integration passed on clean
clones of ``dcdf0ab`` in 1,775 s and of ``101a58a`` in 2,144 s, with other runs
beside them.

Open and unchecked
------------------

- Revision A's hold buffers (2,480 against 1,819) and release 1.3's other
  no-rise bounds, revision B's start (55.1%) and the budget shares of both
  revisions, all in ``signoff/pending``. Two attempts were made at the hold
  buffers (section Requantizer clock tree) and none at the others.
- The standalone simulation of the outbound side is a scratch test outside the
  repository. The bench measures the new streams with the fabric always ready;
  no run measures the rate after a fabric stall.
