Residual release and outbound gather
====================================

Runs: the testbench's new runs ``residual_reset`` and ``bucket_rate`` on
release 1.3's RTL and on the repair, in both revisions; layouts of every level
of both revisions at ``6cdc57c``, ``da9aeda`` and ``01d26be``, each followed
by ``make flat-timing``, ``make flat-timing-b`` and ``scripts/budget_shares.py``;
a whole ``make signoff RECORD=1`` on the last of these; then the release run
(section Release run).

Cause
-----

Two faults of the RTL, in both revisions.

A block could leave on the ring before the fabric had taken its new residual.
The egress FIFO's ring side sent each entry on a ring credit, while the
outbound side sent a block's residual only once its group had closed, and a
core reset discarded the window. After the restart the fabric resent the old
residuals from the first tag it had not received, and rule 4b passed them on,
so each was applied twice and the blocks' rounding errors were lost.

The outbound side gathered the next group's scales only after the previous
group's scale beat had left the read stage. The gather of n slots needs n reads,
the read latency and a state cycle, so the stream idled two core cycles after
each group, and buckets of 10 to 29 blocks ran below one block per port clock.

The testbench on release 1.3's RTL (revision B gives the same lines, with
0.9773 and 0.9267 at 24 and 16)::

    ERROR at 21910.586 ns: after the 20 us core reset: tag 20000 reached the ring, but the fabric holds its old residual
    ERROR at 24553.958 ns: core reset at cycle 17: tag 20246 reached the ring, but the fabric holds its old residual
    ERROR at 8291.039 ns: BUCKET 24: the ring carries 0.9782 blocks per port clock, expected 1 within 0.005
    ERROR at 9689.081 ns: BUCKET 16: the ring carries 0.9259 blocks per port clock, expected 1 within 0.005
    ERROR at 11215.292 ns: BUCKET 10: the ring carries 0.8463 blocks per port clock, expected 1 within 0.005

The sweep of ``residual_reset`` failed at every core reset from cycle 17 to 58
of its stream, with 1 to 12 tags each.

Fix
---

A block is released to the ring only once the fabric has taken its residual
(specification, sections Egress FIFO and Crossings). The requantizer keeps a
block mark beside each slot's scale and reports each taken element beat of a
block from a register without reset. The egress FIFO counts the reports into a
release count, held through a core reset and crossed to the ring side as a Gray
pointer, and the ring side sends a block only while its sent count is behind
it. On a core reset the ring side drains every entry ahead of the first block
that is not released before it halts. After a core reset, rule 4a waits until
the egress crossing has run.

A review of the repair as first designed (design review, cases R1 to R5) found
that an answer behind an open group waited for good, and with 34 answers
stopped the engine, and that the interface told the fabric to discard a group
cut short. A configuration answer now closes the open group, and the fabric
keeps every element beat it took.

The gather reads each slot as it is written, the scale beat issues on the last
slot's read, and the gather starts on the next group as that beat leaves the
read stage, so the groups follow each other with no idle cycle.

The first layout of the repair moved two paths of the top past their shares:
the taken report through the release, pending and skip counters (499.4 ps of
318.1 ps for the residual credits) and the requantizer's egress enable through
the pending count (528.1 ps of 500 ps). Both now pass a register of the top
first, the report's without reset, and the drain waits four ring cycles at
least for the later release.

Results
-------

After the repair both new runs pass in both revisions, and every bench run of
both revisions passes in ``make bench`` and in sign-off's bench. ``bucket_rate``
measured 1.0000 blocks per port clock at every bucket length, and the
workload's port-to-ring time rose from 21 to 61.7 core cycles (61.9 in
revision B), since a block now waits for its group's residuals.

The egress restart model, extended to the release (specification, section
Model check), found no error in 10,001,785 states in 235 s. A copy with three
ring cycles of DRAIN lost a block taken at the edge of a core reset
(``block whose residual was taken is lost without a ring reset``), and a copy
of release 1.3's protocol sent a block before its residual was taken.

The release run, ``make signoff RECORD=1`` at the default thread counts on a
clean clone of ``0607a49`` with an empty build folder, took 79 minutes. Its
``runs/signoff.csv`` equals that of the run before it on the development build
at ``01d26be``, whose RTL, constraints and flow are the same::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    shares: wrote build/checks/flat/budget_shares.txt, 404 shares outside their budgets
    41 of 48 targets pass
    shares: wrote build/checks/flat_b/budget_shares.txt, 234 shares outside their budgets
    41 of 44 targets pass

``make compare-revisions`` on the same build found revision B's requantizer and
top the same as revision A's in all five classes. ``signoff run --release``
gave SIGNOFF PASS for ``are_slice`` and ``are_requant`` and was not run to its
end at the other levels, and ``make views`` and ``make check-views`` were not
run.

=========================================  =====================  ===========================  ===========================
Target                                     Bound                  Release 1.3 (``56496b4``)    Release 1.3.1 (``0607a49``)
=========================================  =====================  ===========================  ===========================
flat timing, A                             >= +10 ps, >= 0        +20.4, +6.3 ps               +20.4, +6.8 ps
flat timing, B                             >= +10 ps, >= 0        +20.4, +8.2 ps               +20.2, +6.0 ps
hold at FF, slice, requantizer, top        >= +3 ps               +7.6, +6.3, +8.2 ps          +7.6, +8.0, +7.4 ps
hold at FF, B requantizer, B top           >= +3 ps               +8.2, +8.2 ps                +8.9, +7.8 ps
setup at SS, slice, requantizer, top       >= +10 ps              +20.6, +29.0, +58.9 ps       +20.6, +26.2, +38.9 ps
setup at SS, B requantizer, B top          >= +10 ps              +42.2, +58.9 ps              +20.2, +38.8 ps
hold buffers, A                            <= 1,819               961                          1,797
hold buffers, B requantizer, B top         <= 958, <= 768         756, 306                     781, 302
logic power, A and B                       <= 229.0, <= 231.6 mW  227.8, 230.6 mW              231.0, 232.9 mW (missed)
own logic, slice, requantizer, top         no rise                7.62, 36.08, 8.56 mW         7.69, 37.03 (missed), 8.55 mW
placed without spares                      no rise                12,701, 55,652, 14,319       12,701, 57,102, 14,483
                                                                                               (top missed)
cell area without spares, A                no rise                1,748.7, 8,035.3, 1,791.6    1,748.7, 8,174.8, 1,809.4
                                                                  um²                          um² (requantizer and top
                                                                                               missed)
drop of the other levels                   no rise                0.686%, 1.476%;              0.690%, 1.490%;
                                                                  B 0.686%, 1.480%             B 0.690%, 1.491% (missed)
B requantizer start                        <= 55%                 54.4%                        54.8%
synthesized cells, requantizer A and B     estimate               50,203, 52,527               50,976, 53,233
synthesized cells, top                     estimate               6,758                        7,076
=========================================  =====================  ===========================  ===========================

Open and unchecked
------------------

- The bounds of no rise against release 1.2 that the table marks missed. The
  repair's logic accounts for part; revision A's requantizer also came out
  with 1,066 hold buffers (512 on the lane sum inputs, 208 on the memory fabric
  inputs), whose cause in its new tree was not analyzed.
- All misses of the budget shares are memory fabric inputs' hold shares (202
  bits in A at 6.5 ps or more, 116 in B at 3.3 ps or more, against 8 ps) and,
  in B, one scan input at 39.2 ps against 40 ps. Flat hold of these paths is
  +6.0 ps or more. No attempt was made to move the requantizer's clock pin
  against the new top's reference register.
- No run stalls the fabric while measuring throughput, withholds ring credits
  across a core reset or overlaps a ring reset with a core reset. Gate-level
  simulation of the new runs ran only within sign-off's ``gatesim`` check.
