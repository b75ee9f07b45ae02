Outbound group rate
===================

Runs: the testbench's new runs ``group_rate`` and ``answer_rate`` on release
1.3.1's RTL and on the repair, in both revisions; a standalone simulation of the
outbound side with its window kept full; synthesis and floorplan of both
revisions' requantizers for each design of the gather; layouts of the
requantizer, the top and revision B's top at ``8a8ccae``; ``make signoff`` on
that build, which stopped at the top's ``record`` check; then the release run
(section Results).

Cause
-----

The outbound gather held one group in its registers, and could start on the
next group only as that group's scale beat issued. It reads one slot a cycle,
so a group longer than the one before it was ready only after the element
beats of the shorter group had ended, and the stream idled for about the
difference. Buckets longer than 32 blocks that are not a multiple of 32 give
such groups, and since release 1.3.1 so does every configuration answer that
closes a group early. On release 1.3.1 (revision B gives the same figures)::

    ERROR at 5353.151 ns: BUCKET 33: the ring carries 0.5500 blocks per port clock, expected 1.0000 within 0.5%
    ERROR at 7392.038 ns: BUCKET 40: the ring carries 0.6671 blocks per port clock, expected 1.0000 within 0.5%
    ERROR at 9132.773 ns: BUCKET 48: the ring carries 0.8000 blocks per port clock, expected 1.0000 within 0.5%
    ERROR at 10872.599 ns: BUCKET 100: the ring carries 0.8333 blocks per port clock, expected 1.0000 within 0.5%
    ERROR at 4910.468 ns: a read every 25 blocks: the ring carries 0.7187 blocks per port clock, expected 0.9615 within 0.5%
    ERROR at 4910.468 ns: a read every 25 blocks: port 0 waited 356 port clocks for credits, at most 5 allowed

Fix
---

The first repair gave the gather two banks of its own (``b1ed65c``). It ran at
full rate, but revision B's requantizer then started at 56.2% of its rows
against the 55% that the requirements allow in revision A's outline, and A at
53.2%.

The repair as built (``23804b2``) keeps one 32-slot register and lets two
groups share it from its two ends (specification, section Residual streams).
The gather goes on with the next group while the one before waits for its
scale beat, as far as both fit in 32 slots, and reads the rest once the
waiting beat leaves the read stage. A group that follows a group of ``m``
blocks then needs at most ``m`` more reads, which that group's element beats
cover. Each slot now loads through a clock gate instead of a multiplexer at
every bit, which pays for the reversed read of the upper group.

=========================  ===============  ==================  =====================
Design of the gather       Synthesized      Start, revision A   Start, revision B
                           cells, A and B
=========================  ===============  ==================  =====================
one group (release 1.3.1)  50,976, 53,233   51.9%               54.8%
two banks                  52,307 (A)       53.2%               56.2%
one shared register        51,118, 53,016   52.0%               54.9%
=========================  ===============  ==================  =====================

A standalone simulation of the outbound side, with its window kept full and
every scale, pad and element beat checked in order, gave one beat per core
cycle at bucket lengths 33, 40, 48 and 100 (0.53 to 0.79 before) and with a
close every 25 blocks. With a close after every 25 written blocks and writes
at every free cycle, which is faster than the ports can deliver, both repaired
designs gave 0.837 beats per cycle at bucket length 40: two short groups
waited while the next, longer group could not be gathered
(specification, section Residual streams).

The requantizers' benches now also run the four follow-on tests, so that the
requantizer's mutants and netlist runs meet them.

Results
-------

After the repair ``group_rate`` gives 1.0000 at every length and
``answer_rate`` 0.9615 with no credit wait, in both revisions, and every bench
run of both revisions passes.

The development run of ``make signoff`` failed at the top on sign-off's
``record`` check alone: the top's wire length came to 163,058 um against
157,415 um recorded, outside 2%. The top's RTL is unchanged. Its placement
follows the requantizer's new timing views and came out with 2.6% more
half-perimeter wire, and its repair after global routing added 1,492 buffers
against 1,193. The release run records the new figures.

The release run, ``make signoff RECORD=1`` at the default thread counts on a
clean clone of ``f1aefa8`` with an empty build folder, took 82 minutes. Its
first three levels gave the development run's figures exactly::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    shares: wrote build/checks/flat/budget_shares.txt, 4 shares outside their budgets
    42 of 48 targets pass
    shares: wrote build/checks/flat_b/budget_shares.txt, 2442 shares outside their budgets
    39 of 44 targets pass

=========================================  =====================  ===========================  ===========================
Target                                     Bound                  Release 1.3.1 (``0607a49``)  This run (``f1aefa8``)
=========================================  =====================  ===========================  ===========================
flat timing, A                             >= +10 ps, >= 0        +20.4, +6.8 ps               +20.4, +7.1 ps
flat timing, B                             >= +10 ps, >= 0        +20.2, +6.0 ps               +20.4, +6.1 ps
hold at FF, slice, requantizer, top        >= +3 ps               +7.6, +8.0, +7.4 ps          +7.6, +7.2, +7.3 ps
hold at FF, B requantizer, B top           >= +3 ps               +8.9, +7.8 ps                +6.1, +5.0 ps
setup at SS, slice, requantizer, top       >= +10 ps              +20.6, +26.2, +38.9 ps       +20.6, +26.3, +38.2 ps
setup at SS, B requantizer, B top          >= +10 ps              +20.2, +38.8 ps              +28.6, +38.2 ps
hold buffers, A                            <= 1,819               1,797                        1,304
hold buffers, B requantizer, B top         <= 958, <= 768         781, 302                     249, 621
logic power, A and B                       <= 229.0, <= 231.6 mW  231.0, 232.9 mW              230.7, 233.0 mW (missed)
own logic, requantizer, top                no rise                37.03, 8.55 mW               36.58, 8.74 mW
own logic, B requantizer, B top            no rise                39.00, 8.56 mW               38.78, 8.86 mW
placed without spares, requantizer, top    no rise                57,102, 14,483               56,902, 14,846 (top missed)
cell area without spares, requantizer,     no rise                8,174.8, 1,809.4 um²         8,171.7, 1,842.0 um²
top                                                                                            (both missed)
drop of the requantizer and top            no rise                0.690%, 1.490%;              0.690%, 1.491%;
                                                                  B 0.690%, 1.491%             B 0.691%, 1.492% (missed)
B requantizer start                        <= 55%                 54.8%                        54.9%
budget shares outside, A and B             none                   404, 234                     4, 2,442
=========================================  =====================  ===========================  ===========================

The own-power and no-rise bounds are release 1.3's, set against release 1.2.
The requantizer's own power, 36.58 mW against 36.59 mW, now meets its bound,
and revision A's hold buffers fell from 1,797 to 1,304.

Open and unchecked
------------------

- Revision B's budget shares: B's requantizer puts its registers 36.6 ps (FF)
  after the arrival for which revision A's routed top was balanced. The top's
  rebalance for revision B can only add, resize or remove delay ahead of the
  requantizer's clock pin, and no such change came closer, so it kept the pin
  as it was.
  The lane sum, memory fabric and scan inputs' hold shares and some scan output
  and egress write setup shares miss. Flat timing of revision B passes, with
  +6.1 ps of hold. No attempt was made.
- Revision A's four misses: two egress write setup shares (510.8 ps and
  500.5 ps against 500 ps) and one slice scan input (70.9 ps against 75 ps).
- The top's growth against release 1.3.1 (363 placed cells, 32.7 um²) comes
  with a new placement and repair, not with its own logic. No attempt was made
  to recover it.
- Gate-level simulation of the new runs ran only within sign-off's ``gatesim``
  check. ``signoff run --release`` on the release build gave SIGNOFF PASS at
  all five levels, each run to its own output folder. ``make
  compare-revisions``, ``make views`` and ``make check-views`` were not run.
