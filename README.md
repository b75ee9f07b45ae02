# Buncrana-ARE

Buncrana-ARE is the FP8 block-scaled all-reduce engine of a training
accelerator's I/O chiplet. Four die-to-die ports deliver the gradient blocks
of a bucket in the same tag order, each block 32 E4M3 elements with a
power-of-two scale. Four lane slices align the four contributions of each
lane to the largest scale and sum them in fixed point. The requantizer adds
each lane's error-feedback residual, picks the new shared scale, rounds back
to E4M3 and streams the new residuals to the chip's memory fabric, and the
top sends the block to the inter-package ring. The design is built in the
ASAP7 kit at a 909 ps core clock, in three levels: the slice `are_slice`
(placed four times), the requantizer `are_requant` and the top `are_top`,
with 35 SRAM macros.

![Routed top level](doc/layout_top.png)

*The routed top level, 241.3 x 206.6 um, drawn without its wires: the top
column with its nine FIFO macros (yellow) and the top's own cells (grey) on
the west, the four slices in a row along the south edge and the requantizer
above them (green, hardened), from the release run at `f1aefa8`
(`make doc/layout_top.png`).*

## Status

**Release 1.3.2** is the commit that carries this README. It repairs one fault
of release 1.3.1's RTL, in both revisions: the outbound residual stream idled
whenever a group was longer than the one before it, so buckets longer than 32
blocks that are not a multiple of 32 ran at 0.55 to 0.83 blocks per port clock,
and configuration answers that close groups early cut a stream at `BUCKET` 0
to 0.72. Two groups now share the gather register from its two ends, so the
next group is gathered while the one before waits for its scale beat, and
groups of any lengths follow each other with no idle cycle (specification,
section Residual streams). Each slot of that register loads through a clock
gate, which keeps revision B's requantizer at a start of 54.9%, within its 55%.

The testbench's new runs `group_rate` (bucket lengths 33, 40, 48 and 100) and
`answer_rate` (a configuration read every 25 blocks at `BUCKET` 0) fail on
release 1.3.1's RTL and pass on this one, in both revisions, with 1.0000 and
0.9615 blocks per port clock (run record Outbound group rate). The
requantizer and the top of both revisions were laid out again. No ECO script or
metal change of release 1.3.1's layout was left out: every stage script runs in
the new layout, as in the old one.

The figures come from one `make signoff RECORD=1` with the default thread
counts (`THREADS=4`, `PNR_THREADS=4`) on a clean checkout of commit `f1aefa8`
with an empty build folder, which gave SIGNOFF PASS at all five levels in 82
minutes. The commits after it change only the documents, the layout pictures,
`runs/signoff.csv` and `signoff/pending`. The project checks do not all pass
(section Closed and open): 42 of 48 targets of revision A and 39 of 44 of
revision B, where the misses are release 1.3's own bounds of no rise in power,
area and drop against release 1.2, and the budget shares (4 outside in A and
2,442 in B), so `make signoff` ends with a failure. Continuous integration
(`.ci/run` with an empty home folder) passed on a clean clone of `f1aefa8` in
1,317 s. On the release build `signoff run --release` gave SIGNOFF PASS at
all five levels, and `make compare-revisions`, `make views` and `make
check-views` were not run.

Both revisions are routed to GDS in release 1.2's outlines, macro placement
and grid, and give SIGNOFF PASS at every level: `are_slice`, `are_requant`
and `are_top` (revision A), and `are_requant_b` and `are_top_b` (revision B,
stochastic rounding). The requantizer has one pin more than in release 1.3
(`res_out_taken`), in both revisions. Revision B is the patch
`eco/rtl_b.patch` (and `eco/tb_b.patch` for its testbench), applied by `make
rev-b` to a copy in `build/rev_b/`, so `rtl/` and `tb/` build revision A. The
die is 241.3 x 206.6 um.

### Release 1.3.2 against release 1.3.1

Release 1.3.1's figures are those of its run at `0607a49`, release 1.3.2's
those of the run at `f1aefa8`. Logic power is the whole block's sign-off power
on the workload less the 140 mW counted for the 35 SRAMs, and a level's own
logic is its power less its macros' and partitions' power, both with the spare
cells. Power rests on the macros' typical-only views and on the testbench's
workload, so its figures are estimates. Placed instances and cell area are
counted without the spare cells. The bounds are release 1.3's, set against
release 1.2.

| Target | Bound | Release 1.3.1 | Release 1.3.2 | From |
|---|---|---|---|---|
| Flat timing, revision A | setup >= +10 ps at SS, hold >= 0 at FF | +20.4, +6.8 ps | +20.4, +7.1 ps | `make flat-timing` |
| Flat timing, revision B | setup >= +10 ps at SS, hold >= 0 at FF | +20.2, +6.0 ps | +20.4, +6.1 ps | `make flat-timing-b` |
| Hold at FF, every level | >= +3 ps | +7.6, +8.0, +7.4; B +8.9, +7.8 ps | +7.6, +7.2, +7.3; B +6.1, +5.0 ps | sign-off `slack` |
| Setup at SS, every level | >= +10 ps | +20.6, +26.2, +38.9; B +20.2, +38.8 ps | +20.6, +26.3, +38.2; B +28.6, +38.2 ps | sign-off `slack` |
| Hold buffers, revision A (four slices) | <= 1,819 | 1,797 | 1,304 | `make count-cells-LEVEL` |
| Hold buffers, B's requantizer and top | <= 958 and <= 768 | 781 and 302 | 249 and 621 | `make count-cells-are_requant_b`, `-are_top_b` |
| Logic power of the block | <= 229.0 mW (A), <= 231.6 mW (B) | 231.0, 232.9 mW | 230.7, 233.0 mW (missed) | sign-off `power`, `make check-targets` |
| Own logic power, each level | no rise | 7.69, 37.03, 8.55; B 39.00, 8.56 mW | 7.69, 36.58, 8.74; B 38.78, 8.86 mW | sign-off `power` |
| Placed instances, each level | no rise | 12,701, 57,102, 14,483; B 59,484, 14,558 | 12,701, 56,902, 14,846 (missed); B 58,549, 15,261 (missed) | sign-off `placed_cells` less the spares |
| Cell area, each level | no rise | 1,748.7, 8,174.8, 1,809.4; B 8,588.6, 1,814.9 um² | 1,748.7, 8,171.7 (missed), 1,842.0 (missed); B 8,561.8, 1,874.9 (missed) um² | sign-off `cell_area_um2` less the spares |
| Static drop of the slice | <= 0.95% | 0.544% | 0.544% | sign-off `ir` |
| Static drop of the other levels | no rise | 0.690%, 1.490%; B 0.690%, 1.491% | 0.690%, 1.491%; B 0.691%, 1.492% (all missed) | sign-off `ir` |
| B's requantizer start | <= 55% | 54.8% | 54.9% | `make check-targets-b` |

The own logic bounds are 7.75, 36.59 and 8.80 mW in A and 39.01 and 8.89 mW
in B, so every level meets its own, and the requantizer of revision A meets it
again. The requantizer's synthesized cells rose by 142 in revision A and fell
by 217 in B. The top's RTL is unchanged, but its layout follows the
requantizer's new timing views: it came out with 2.6% more half-perimeter
wire and 1,492 repair buffers after global routing against 1,193, hence its
rise in cells, area and own power. Revision A's hold buffers fell from 1,797
to 1,304 with the new layouts. Revision B's top, an ECO on A's routed top, has
621 hold buffers, since B's requantizer now puts its registers 36.6 ps (FF)
after the arrival that A's top was balanced for (section Closed and open).

### Spare cells

The starting utilization is the specification's, from the synthesized netlist
alone, and the spares come on top of it.

| Level | Start | Groups | Spare cells | Spare area | Share of the synthesized cell area |
|---|---|---|---|---|---|
| `are_slice` | 53.2% | 5 at `u_read`, 4 spread | 135 | 17.3 um² | 1.2% |
| `are_requant` | 52.0% (B 54.9%) | 12 at `u_ctrl`, 12 at `u_frame`, 18 spread | 630 | 80.8 um² | 1.2% |
| `are_top` (own) | | 5 at `u_pop`, 5 at `u_config`, 6 spread in the top column | 256 | 36.9 um² | 3.8% (2.0% of its routed cell area) |

A group holds two NAND2, two NOR2, two INV, an XOR2, an AOI22, an OAI22, an
AO22 (the library has no two-input mux), a BUFx2 and two SDFHx1, with a TIELO
and a TIEHI of its own, and at the top also a DFFASRHQNx1. The die holds
1,426 spares.

## Targets

Revision A, from the sign-off runs and project checks of the release run at
`f1aefa8`:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Core clock 909 ps, setup at SS with 5% OCV and 3% uncertainty | slack >= 0 | +20.6 ps slice, +26.3 ps requantizer, +38.2 ps top | sign-off `slack` |
| Port and ring clocks 1.0 ns | slack >= 0 | met, in the same runs | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.6 ps, +7.2 ps, +7.3 ps (FF) | sign-off `slack` |
| Flat timing across the levels | slack >= 0 | +20.4 ps setup (SS), +7.1 ps hold (FF) | `make flat-timing` |
| SLVT share | <= 35% of cells | 4.8% (8.8%, 1.9%, 2.0%) | `make check-targets` |
| Starting utilization | slice 53%, requantizer about 51% | 53.2%, 52.0% | `make check-targets` |
| Channels between partitions | <= 12 um | 7.056 um | `make check-targets` |
| Static IR drop per rail | <= 3%, shared 2.0% top and 1.0% each partition | 1.491% top, 0.544% slice, 0.690% requantizer | sign-off `ir` |
| Latency, port FIFO pop to egress write | <= 14 core cycles | 11 | `make latency` |
| Throughput, all four ports streaming | one block per port clock | 100%, 1.0000 at buckets of 24, 16, 10, 31, 32, 0, 33, 40, 48 and 100, and 0.9615 of the 25/26 offered with a configuration read every 25 blocks | testbench `workload`, `bucket_rate`, `group_rate`, `answer_rate` |
| Residuals across a core reset | every block on the ring has its new residual in the fabric, every other tag its old one | met for a core reset at each cycle of a short stream and for a 20 us reset over an open group | testbench `residual_reset` |
| Placed instances | about 108,000 (estimate) | 123,978 with 1,426 spares (slices 12,836, requantizer 57,532, top 15,102) | sign-off `placed_cells` |
| SRAM macros | 35 | 35 | sign-off `macros` |
| Routing layers | partitions M1 to M6 less a third of M6, top to M7, M8 and M9 power | met | sign-off `routing`, floorplan check |
| DRC and LVS | no error beyond a stock block's | 0 markers, LVS clean at every level | sign-off `drc`, `lvs` |
| Mutants caught | 85% | 93.3%, 96.7%, 90.0% | sign-off `mutants` |

Revision B, from the same run:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Outlines, pins, pin order, ports | as revision A | unchanged | sign-off `frozen` at both levels |
| Macro placement, power grid, top-level budgets | as revision A | unchanged | `make compare-revisions` |
| Starting utilization of the requantizer | <= 55% | 54.9% | `make check-targets-b` |
| Cells of the requantizer, synthesized | about 2,000 more than A (estimate) | 53,016 (+1,898) | sign-off `size` |
| Setup at SS, core clock | slack >= 0 | +28.6 ps requantizer, +38.2 ps top | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +6.1 ps requantizer, +5.0 ps top (FF) | sign-off `slack` |
| Rounding stage slack at SS | >= 0, and the plan's 136 ps | +98.6 ps | `make round-slack-b` |
| Latency | <= 14 core cycles | 11 | `make latency-b` |
| Throughput, stochastic rounding on | one block per port clock | 100%, and at every bucket length and configuration read rate that `bucket_rate`, `group_rate` and `answer_rate` run | B testbench `workload`, `bucket_rate`, `group_rate`, `answer_rate` |
| Residuals across a core reset | as revision A | met | B testbench `residual_reset` |
| Static IR drop | 1.0% requantizer, 2.0% top | 0.691% requantizer, 1.492% top | sign-off `ir` |
| Flat timing across the levels | slack >= 0 | +20.4 ps setup (SS), +6.1 ps hold (FF) | `make flat-timing-b` |
| Placed instances | about 108,000 (estimate), requantizer about 26,000 | 126,040 with 1,426 spares (requantizer 59,179, top 15,517) | sign-off `placed_cells` |
| Mutants caught | 85%, and B's levels at release 1.0's figures or above | 100% requantizer, 90.0% top | sign-off `mutants` |

![Routed requantizer of revision B](doc/layout_requant_b.png)

*Revision B's routed requantizer, 186.6 x 95.6 um, drawn without its wires,
in revision A's outline with its ten residual SRAM macros (yellow) along the
north edge and its cells (grey) below them, from the release run at
`f1aefa8` (`make doc/layout_requant_b.png`; A's is `doc/layout_requant.png`).*

`ACC_WIDTH` is 28, set from the synthesized counts before the layout's
additions were seen. The design stays above the requirements' estimate of
about 108,000 placed instances, with nothing padded or cut; the spares are
counted in the placed figures above.

## Closed and open

Closed:

- The specification, interface, integration notes and review table (with the
  reviews of revision B, of the SRAM clock gates, of the partition budgets and
  of the residual release), the bit-exact reference model of both roundings,
  and the message, link restart and egress restart models (`make model`).
- The RTL of every level at full size, and revision B as a patch on it, with
  release 1.3.1's repair of the residual release and release 1.3.2's gather
  of two groups in one register.
- The testbench of each revision: twelve sign-off runs in about 10 s (four of
  them carry a second test each), throughput 100% with all four ports
  streaming and one block per port clock at buckets of 10 to 32, 33, 40, 48,
  100 and 0, 25/26 of the port clock with a configuration read every 25 blocks
  at `BUCKET` 0, a core
  reset at each cycle of a short stream with every residual checked against
  the fabric's, each reset alone in mid-traffic with an access in the first
  cycle after it, the tests of the review tables, and in revision B every block
  and residual against the model with the mode bit switched between buckets,
  core resets with stochastic blocks in flight, a `SEED` read right after its
  write, and a test that a `SEED` write changes which lanes round up together.
- Mutants: 28 of 30 in the slice, 29 of 30 in the requantizer and 27 of 30 at
  the top, and in revision B 30 of 30 and 27 of 30.
- The latency target judged on its run's verdict, which `make
  check-latency-test` shows failing on altered logs, and `make test` failing
  with a failed latency run.
- The layout scripts keep to OpenROAD's commands: the router's own options
  stand in `tools/router_options.tcl`, and the timer's option for flat timing
  in `tools/timing_options.tcl`.
- The whole sign-off: SIGNOFF PASS at all five levels in the release run,
  which also gave `runs/signoff.csv`.

Open:

- Release 1.3's bounds of no rise against release 1.2 (`signoff/pending`,
  row `targets-no-rise`): the logic power of the block (230.7 mW in A against
  229.0 mW, 233.0 mW in B against 231.6 mW), the requantizer's cell area
  (8,171.7 um² against 8,168.9 um²), the top's placed instances (14,846
  against 14,458, B 15,261 against 14,721) and cell area (1,842.0 um² against
  1,806.3 um², B 1,874.9 um² against 1,827.9 um²), and the static drop of the
  requantizer (0.690% against 0.686%, B 0.691%) and of the top (1.491%
  against 1.477%, B 1.492% against 1.481%). The top's own logic is unchanged,
  and its rise follows a new placement and repair (section Status). No attempt
  has been made yet to recover them. The specification's limits (drop 1% and
  2%, the utilization, the hold buffer counts) are met.
- Budget shares (`signoff/pending`, rows `budget-shares` and
  `budget-shares-b`). Revision A has 4 shares outside: two egress write setup
  shares (510.8 ps and 500.5 ps against 500 ps) and one slice scan input's
  hold share (70.9 ps against 75 ps, in both modes). Revision B has 2,442,
  mostly hold shares of the requantizer's lane sum, memory fabric and scan
  inputs, down to -31.4 ps. B's new requantizer puts its registers 36.6 ps
  (FF) after the arrival that A's routed top was balanced for, and the top's
  rebalance for B can only add, resize or remove delay ahead of the
  requantizer's clock pin, none of which came closer, so it kept the pin as it
  was. Flat timing passes in both revisions (hold +7.1 ps in A, +6.1 ps in B),
  and every level signs off. No attempt has been made yet.
- `make compare-revisions`, `make views` and `make check-views` were not run
  on the release build.
- The outbound gather holds two groups at most. When two gathered groups wait
  for their scale beats, which needs a backlog in the outbound window, a group
  that follows them and is longer than both together by more than one block
  leaves the stream idle for the difference (specification, section Residual
  streams). A fixed bucket length never gives such a sequence, and
  configuration answers give it only in bursts. A standalone run with writes at
  every free core cycle, faster than the ports deliver, and a close every 25
  blocks at bucket length 40 gave 0.837 beats per cycle. No run of the
  testbench measures the rate after a fabric stall.
- The ring now carries blocks at the rate at which the fabric takes their
  residuals. A `mem_out_ready` stall holds back the ring once the few released
  blocks have gone, where release 1.3's 128-block window hid it (design
  review, case R3). The integration notes ask the fabric to take each beat when
  it is offered, and no run stalls the fabric while measuring throughput.
- A ring reset alone still loses the blocks that it empties from the egress
  FIFO or drops on the write side, while their new residuals reach the fabric,
  as the specification states (section Reset of one domain).
- After a core reset the restart of the egress crossing waits for the drain,
  which waits for ring credits, so it has no fixed bound while the ring
  withholds them (design review, case R4). No run withholds ring credits across
  a core reset or overlaps a ring reset with one.
- Gaps of the new runs: `residual_reset` sweeps one stream shape (12 blocks
  in buckets of 8, one-cycle resets), and 32-block groups at `BUCKET` 0 only
  in its 20 us case. `bucket_rate` is sure to catch a shortfall of 2% or more
  at a bucket of 24, while at 16 and 10 it relies on the window that the
  earlier lengths left. The bench lets each configuration packet account for
  one short group but does not check that a group closes ahead of it, and no
  run holds an answer behind an open group (design review, case R1). Each new
  test shares its verdict with the run that it follows. `group_rate` runs
  only the lengths 33, 40, 48 and 100 at one seed, and changes the length only
  at the end of a bucket; after its 1,024-block warm-up the outbound window is
  full only at a shortfall of 12.5% or more. `answer_rate` reads `BLOCKS` at a
  fixed spacing of 25 and writes nothing, and judges credit waits at port 0
  only.
- The partitions' budgets count from the register nearest each level's mean
  clock arrival, which moves from one layout to the next. The minimum budgets
  therefore keep only a few picoseconds of margin at the die pins, the lane
  sums and the requantizer's outputs, and the scan chains' lists are measured,
  not derived, so a new layout of the top can exceed them. `make signoff` fails
  on either.
- Sign-off's structure allowances hold no entry for the spares: sign-off
  finds nothing in them to allow, and an `[[allow]]` entry that matches no
  finding fails the run, so each configuration gives the written reason in a
  comment instead.
- The router's timer counts the inputs of a gate that carry one signal as
  switching together, which joined flat made the partitions' synchronous
  resets cost 43 ps on a requantizer path. Flat timing times them one by one,
  as each level's sign-off does, and reports the joint figure beside its own
  (+17.6 ps of setup in both revisions).
- The sustained saving of the SRAM gates while all four ports stream is about
  12 mW before the gates' own power, an estimate.
- Revision B adds 1,898 synthesized cells to revision A's requantizer
  against the requirements' estimate of about 2,000 (design review, case B1),
  2,257 in release 1.3.1, since synthesis of the two revisions settles
  differently at each change.
- Lanes of revision B are still tied beyond pairs: three lanes by a linear
  relation that no seed changes, and four lanes whose indices XOR to zero by
  values that XOR to zero (design review, case B4). The numerics of revision
  B await the customer's approval.
- Weaknesses found along the way: the testbench's probes (Gray pointer steps,
  header overwrites, counter saturation) run only in `make bench` and
  `make sim`, not in sign-off's bench or on netlists. The core restart check
  bounds only the first credit of a port from below, after a core reset that
  stands alone, and leaves the ring side out. Both restart models leave out a
  metastable second synchronizer flop and hold only for a core clock faster
  than a port's or the ring's but less than twice as fast, and the egress model
  lets one reserved block be in flight in place of the requantizer's pipeline.
  `make check-views` judges only the worst path of each partition's pin group.
  Sign-off's frozen check does not take a start layout equal to the final one
  (`frozen.start is the final layout itself`). Sign-off's DRC samples windows,
  so a slice-level run passed the M4 spacing fault that the top's run found
  (run record Whole sign-off of release 1.2). No metal-only fix has been made
  with a spare yet.
- Sign-off's drop analysis feeds a hardened block's current in at the middle
  of each of its supply pin shapes. The partitions give their M6 pins in
  overlapping 4 um pieces, so that the top's figure reflects current drawn
  along the whole strap (run record Whole sign-off of revision A).

## Building

You need the tools of the flow (`tools/README.rst` gives the tools, their
versions and which one runs each step), the sign-off command `signoff`, which
is the project's sign-off (version 1.6d was used), Verilator, Python 3 with
Tk, KLayout's Python module for the GDS merge, ImageMagick for the README
picture and, for `make model` only, the model checker rumur.

The test command is `make test`. It is what continuous integration runs
(`.ci/run`): sign-off's lock, design, bench, mutant and coverage checks at
every level of revision A and the lock, design, bench and mutant checks of
revision B's two levels, synthesis, the requantizer through placement, equivalence of that
netlist with the RTL, the early sign-off of every level, the floorplan and
scan check with its test on altered spares, the latency target on altered
logs, and the latency and utilization targets.

| Command | What it does |
|---|---|
| `make test` | The tests of continuous integration, about 22 minutes |
| `make synth` | Synthesis of every level |
| `make rev-b`, `make synth-are_requant_b`, `make views-requant-b`, `make top-b` | Revision B: the patched copy, the requantizer's synthesis and layout, and the top's ECO on revision A's routed top |
| `make count-cells-LEVEL` | The cells that layout added to a level, by kind and path class |
| `make top` | Every level through floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS, the partitions' hand-off views first |
| `make views-slice`, `make views-requant` | A partition's LEF, Liberty for each corner (one corner a session), netlist, SPEF and constraints |
| `make views` | The hand-off views of every level of both revisions in `build/handoff/rev_a/` and `rev_b/` (`REVISION=a` for one) |
| `make check-views` | The partitions' hand-off views read back (`REVISION=a` for one): each LEF against its routed DEF, and the top's boundary timing through the Liberty views against flat timing; `make check-views-test` shows it failing on an altered LEF and Liberty file |
| `make compare-revisions` | Revision A's and B's requantizer and top compared in outline, pins, macros, power grid and budgets; `make compare-revisions-test` shows it failing on altered copies of A |
| `make signoff` | The whole sign-off of every level of both revisions, then the project's own checks of both; `RECORD=1` records the figures in `runs/signoff.csv`. Release 1.3's figures come from `make signoff RECORD=1` at the default thread counts |
| `make power-breakdown` | Each level's sign-off power by kind and by class of cell, in `build/breakdown/` |
| `make check-recovery-test` | Release 1.3's power, hold, area, drop and slack targets failing on altered sign-off figures |
| `make check-latency-test` | The latency target failing on altered latency logs, and passing on a good one |
| `make budget-shares-test` | The budget shares failing on altered flat timing reports of revision A |
| `make check-floorplan-spares-test` | The floorplan and scan check failing on a placed requantizer with a spare clocked, chained, on a keep-out or with a floating input |
| `make sources` | The top's feed points for sign-off, from its power grid |
| `make bench`, `make sim TEST=name` | The testbench's runs |
| `make latency`, `make xcheck`, `make scan-shift LEVEL=name` | Latency, unknown-value and scan shift checks |
| `make flat-timing`, `make check-targets` | Flat timing across the hierarchy, with the worst path of each class of boundary paths, and the targets that sign-off does not measure; `python3 scripts/budget_shares.py` then checks the top's shares against the partitions' budgets |
| `make group-area-b` | Revision B's requantizer synthesized with the random source, round-up decision and seed load kept apart, and the cells and cell area of each group |
| `make signoff-checks-b` | Revision B's own checks, each to its end: `xcheck-b`, `latency-b`, `scan-shift-b LEVEL=are_requant` and `are_top`, `flat-timing-b` (reports in `build/checks/flat_b`), `round-slack-b` and `check-targets-b` |
| `make model`, `make model-test` | The protocol models and the reference model's tests (outside continuous integration) |

`THREADS` and `PNR_THREADS` (default 4 each) pin the thread counts, since a
layout run repeats exactly only at a fixed count, and the recorded figures are
those of the defaults. Results go to `build/`, which you can make a
link to a scratch disk. A stage runs again when the content of its inputs
changes.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes and the design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | Testbench, SRAM models, test vectors and the project's own check scripts |
| `model/` | Reference model, vector generator and the message, link restart and egress restart models |
| `constraints/` | Constraints by level and mode |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, with their settings |
| `scripts/` | Floorplan, flat timing and target checks |
| `signoff/` | Sign-off configurations, the specification's limits, the top's feed points and the list of open items |
| `runs/` | The table of runs, a record of each run that decided something and the recorded sign-off figures |
| `tools/` | Everything that names the tools of the flow |
