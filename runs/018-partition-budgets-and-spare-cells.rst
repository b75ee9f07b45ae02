Partition budgets and spare cells
=================================

Runs: a rebuild of release 1.2 (``make top-b views-requant-b`` on a clean
clone of ``3c2a83c``) and its flat timing with the old and new scripts; four
trial layouts of both revisions (``make -j3 top-b views-requant-b`` at the
default thread counts, then ``make flat-timing flat-timing-b``,
``scripts/budget_shares.py`` and ``make count-cells-LEVEL``); two trial
layouts of revision B's requantizer alone; a sign-off dry run of the first
three levels with spares; then the release run, ``make signoff RECORD=1`` at
the default thread counts on a clean clone of ``550c1bf`` with an empty build
folder, 72 minutes. Its project checks stopped on a fault of the flat timing
script, so they were run again on the same build at ``53c9309``, which
changes only ``scripts/flat_timing.tcl``, followed by ``signoff run
--release`` on each level into a folder of its own and ``make
doc/layout_LEVEL.png``.

Budgets that add up
-------------------

Release 1.2's partitions gave their scan ports 30% of the period at each side,
and the top's scan ports have the die's 30%, so the top's wires from the west
edge to a partition had no share. On release 1.2's layout those wires took up
to 374 ps into a slice and 300 ps out of one, and the flat setup of revision
A's ``scan_out[61]`` held only while the requantizer stayed inside its own
budget. Flat timing also counted the die pins' budgets from the register
nearest the mean arrival of all of a clock's registers, the partitions'
included, where the top's sign-off picks among its own.

The fix, in the order it was found:

- ``make flat-timing`` counts each die pin's budget from the top's own register
  nearest the mean arrival at the session's corner, reports the worst path to
  every end of fifteen classes of boundary paths, and records each partition's
  own reference registers, from its sign-off run where the layout is signed
  off.
- ``scripts/budget_shares.py`` measures the top's share of every path, counted
  from the references at both its ends, and fails on a share outside its
  budget. The integration notes derive each budget from the period, the
  outside budget and the measured share (section Budgets across the
  boundaries), and the partitions' constraints carry those figures.
- The scan chains' budgets are the die's 30% plus the top's share of each
  chain, 25 ps above the greatest of four layouts (``scripts/scan_budgets.py``).
  The pop bundle and the port controls leave the slice 30% of the period, for
  the 556 to 646 ps that the top needs to reach the farthest slice, and the
  requantizer's egress outputs and residual credits leave the top 55% and 35%.
- The minimum budgets follow the least delays at FF counted from the
  receiver's own reference: die pins 5 ps into a slice and 8 ps into the
  requantizer, port controls 30 ps, scan inputs 20 to 90 ps by chain, and for
  the lane sums a guarantee of 48 ps against 38 ps assumed, because the
  requantizer's reference came up to 8.8 ps after the slices'.
- With budgets that add up, every level of both revisions repairs hold only at
  the ends short of its margin (``-hold_missed_only`` in
  ``tools/router_options.tcl``), and revision B's requantizer takes revision
  A's settings. The margin is 8 ps at the tree, routing and ECO stages (release
  1.2: 6, 6 and 5 ps), because sign-off read hold up to 3.7 ps below the
  router after an ECO.

Flat timing also met a property of the router's timer: by default it counts
the inputs of a gate that carry one signal as switching together, and joined
to the top it counted every register behind a partition's synchronous reset
as carrying the top's reset. On the first trial that cost a requantizer path
43 ps (flat -0.1 ps, against +43.3 ps in the requantizer's own timing):

::

    A ^ -> Y v
    Table value = 42.72
    Inputs that switch together: delay 14.45, slew 1.21

``tools/timing_options.tcl`` sets ``set_joint_inputs 0`` for flat timing, as
each level's sign-off times the inputs, and each session reports the default's
figure beside its own (+17.6 ps of setup in the release run).

Budget table's effect
---------------------

Worst flat slack of each class in ps, functional mode, setup at SS and hold at
FF, on release 1.2's layout rebuilt here (before) and on the release run
(after), both with release 1.3's flat timing script. Top-only classes keep the
specification's budgets.

=============================  ===============  ===============  ==============  ==============
Class                          Setup, before    Setup, after     Hold, before    Hold, after
=============================  ===============  ===============  ==============  ==============
port data to a slice           163.4            139.0            12.8            8.2
port controls to a slice       235.3            214.9            41.2            51.6
pop bundle and core reset      185.8            203.2            65.2            58.2
credit outputs (top only)      111.6            175.0            68.8            67.3
ring outputs (top only)        159.3            201.3            77.2            75.7
``ring_credit`` (top only)     380.6            386.4            20.2            18.1
memory fabric inputs           73.2             137.3            29.6            6.3
memory fabric outputs          104.1            105.0            65.4            55.6
scan inputs, slices            110.5            151.2            81.6            57.1
scan inputs, requantizer       173.5            215.1            61.3            22.3
scan outputs, slices           68.2             103.7            135.9           130.6
scan outputs, requantizer      21.9             98.8             134.1           127.3
lane sums                      461.3            537.3            55.8            37.6
header pipe and core reset     370.9            383.5            49.4            32.7
egress writes                  201.4            170.4            53.2            47.1
residual credits               560.7            397.3            63.4            76.8
=============================  ===============  ===============  ==============  ==============

The scan outputs of the requantizer rose from +21.9 to +98.8 ps, because its
constraints now leave the top its share. Hold fell where the padding of met
ends had left tens of ps (memory fabric inputs from 29.6 to 6.3 ps). In
revision A every share lies within its budget (``0 shares outside their
budgets``). Release 1.2's layout read +17.8 ps of flat setup and +11.1 ps of
hold in revision A and +7.3 and +9.3 ps in revision B with this script, and
+17.4 and +7.2 ps of setup with release 1.2's, where its record gave +22.2 and
+13.9 ps. Its sign-off slack figures came out exactly as recorded (revision B's
requantizer +14.008 and +1.764 ps), so the layout was the same and the flat
figures moved with the machine's timer.

Spare cells
-----------

A layout stage ``spares`` (``flow/spares.tcl``) runs after scan stitching and
builds the plan of ``flow/settings/spare_cells.tcl``. It finds each unit's
cells by the name prefix of its registers after global placement and puts the
unit's groups at the centres of equal parts of them, 2 um clear of every
keep-out and 5 um from each other. The floorplan and scan check knows the
plan, and ``tests/check_floorplan_spares`` shows it failing on four altered
copies of the placed requantizer:

::

    FAIL spare flops unclocked: 1 clocked, first spare_any0_flop_0/CLK on _010120_
    FAIL spares off the chains: 1 on a chain, first spare_any0_flop_0/SI
    FAIL spare places: 3 misplaced, first spare_any0_nand_0 on u_inbound.g_window\[0\].u_ram.u_ram keep-out
    FAIL spare inputs tied: 1 floating, first spare_any0_nand_0/A

============  =====  ====  ====  ====  ====  ====  ====  ====  ====  ========  =====  =====  =========
Level         nand   nor   inv   xor   aoi   oai   mux   buf   flop  resetflop  ties   cells  area
============  =====  ====  ====  ====  ====  ====  ====  ====  ====  ========  =====  =====  =========
slice         18     18    18    9     9     9     9     9     18    0         18     135    17.3 um²
requantizer   84     84    84    42    42    42    42    42    84    0         84     630    80.8 um²
top           32     32    32    16    16    16    16    16    32    16        32     256    36.9 um²
============  =====  ====  ====  ====  ====  ====  ====  ====  ====  ========  =====  =====  =========

Sign-off's structure, equivalence, constrained and clocks checks pass with the
spares, and ``make equiv-place-are_requant`` stays equivalent. An ``[[allow]]``
entry that names them fails the structure check (``[[allow]] names that match
no finding: constant_output spare_*``), so the configurations give the reason
in a comment instead.

Verdicts
--------

::

    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_requant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    all 48 targets pass
    all 44 targets pass
    shares: wrote build/checks/flat/budget_shares.txt, 0 shares outside their budgets
    shares: wrote build/checks/flat_b/budget_shares.txt, 850 shares outside their budgets

``signoff run --release`` gave SIGNOFF PASS at every level, and
``make compare-revisions`` on the same build found revision B's requantizer and
top the same as revision A's in all five classes (outline, pins, macros, power
grid and budgets). ``make check-views`` and ``make views`` were not run on this
build.

Targets
-------

=========================================  =====================  ===========================  ===========================
Target                                     Bound                  Release 1.2 (``3a7b9c7``)    Release 1.3 (``550c1bf``)
=========================================  =====================  ===========================  ===========================
flat timing, A                             >= +10 ps, >= 0        +22.2, +5.2 ps               +20.4, +6.3 ps
flat timing, B                             >= +10 ps, >= 0        +13.9, +5.2 ps               +20.4, +6.6 ps
hold at FF, slice, requantizer, top        >= +3 ps               +7.0, +10.7, +11.1 ps        +7.6, +6.3, +8.2 ps
hold at FF, B requantizer, B top           >= +3 ps               +1.8, +11.1 ps               +8.2, +7.1 ps
setup at SS, slice, requantizer, top       >= +10 ps              +23.6, +34.9, +44.2 ps       +20.6, +29.0, +58.9 ps
setup at SS, B requantizer, B top          >= +10 ps              +14.0, +44.2 ps              +42.2, +58.9 ps
hold buffers, A                            <= 1,819               3,638                        961
hold buffers, B requantizer, B top         <= 958, <= 768         958, 768                     756, 365
logic power, A and B                       <= 229.0, <= 231.6 mW  229.0, 231.6 mW              227.8, 230.6 mW
own logic, slice, requantizer, top         no rise                7.75, 36.59, 8.80 mW         7.62, 36.08, 8.56 mW
own logic, B requantizer, B top            no rise                39.01, 8.89 mW               38.88, 8.57 mW
placed without spares                      no rise                12,950, 57,536, 14,458;      12,701, 55,652, 14,319;
                                                                  B 59,777, 14,721             B 58,839, 14,378
cell area without spares                   no rise                1,774.6, 8,168.9, 1,806.3;   1,748.7, 8,035.3, 1,791.6;
                                                                  B 8,598.0, 1,827.9 um²       B 8,561.3, 1,795.9 um²
drop of the slice                          <= 0.95%               0.541%                       0.541%
drop of the other levels                   no rise                0.686%, 1.477%;              0.686%, 1.476%;
                                                                  B 0.686%, 1.481%             B 0.686%, 1.480%
B requantizer start                        <= 55%                 54.7%                        54.4%
=========================================  =====================  ===========================  ===========================

Tried and dropped
-----------------

- First trial, with release 1.2's split for the egress outputs and residual
  credits (65% to the top): revision B's requantizer missed setup by 1.5 ps at
  its egress outputs in the router's own timing. The top needs 433 ps there, so
  they now leave it 55% and 35%.
- Scan lists from release 1.2's layout alone, counted from the top's
  reference: the trial's top took up to 108 ps more on 35 chains, and the
  review of the budgets showed that the shares must count from each level's own
  reference (design review, cases P1 to P9). Lists from three layouts with
  15 ps on top: the third trial's top still took up to 18 ps more on seven
  chains, and revision B's requantizer needed 2,424 hold buffers (937 of them
  between its own registers, after a tree that came out differently), so that
  layout was dropped for the fourth.
- Revision B's requantizer alone with a hold margin of 6 ps at the tree and
  routing (1,080 hold buffers, against 1,104 at 8 ps) and with a sum guarantee
  of 50 ps (1,389): neither moved the count at its cause, and both were
  dropped.

Open and unchecked
------------------

- Revision B's shares fail: 185 memory fabric inputs get 5.3 ps or more from
  the top at FF against 8 ps assumed, and 240 lane sum bits 12.8 ps before the
  slices' guarantee against 10 ps allowed. Revision B's requantizer counts
  revision A's budgets from a reference register whose clock came 6.1 ps later
  than revision A's (``g_lane[3].u_round.fraction_s10[13]`` at 218.2 ps early,
  against ``u_outbound.output_data[224]`` at 212.1 ps). Flat hold of revision B
  is met (+6.6 ps). It stays in ``signoff/pending``.
- The references move from layout to layout, so the measured scan lists and
  the thin hold margins of the minimum budgets (3.0 to 6.0 ps) hold for these
  layouts, and a new layout of the top may exceed them. The check fails when
  it does.
- No metal-only fix was made with a spare.
