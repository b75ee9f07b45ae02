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
above them (green, hardened), from the release run at `081cbf6`
(`make doc/layout_top.png`).*

## Status

**Release 1.3.3** is the commit that carries this README. It repairs one fault
of release 1.3.2's RTL, in both revisions: the outbound gather held two groups
at most, so a long group after two short ones idled the outbound stream in
ordinary traffic. Buckets of 40 and 10 in turn ran at 0.83 blocks per port
clock, and a read of `BLOCKS` after the first block of each bucket of 33 at
0.57. The gather register now holds as many consecutive groups as fit, in
order from slot 0 up, and once a group's scale beat has left the read stage
the groups above it move down one slot a cycle, so groups of any lengths follow
each other with no idle cycle (specification, section Residual streams).

The testbench's `group_rate` run gained four stretches in which a long group
follows short ones. They fail on release 1.3.2's RTL and pass on this one, in
both revisions, at 0.9615, 0.9706, 0.9901 and 0.9709 blocks per port clock
(50/52, 33/34, 100/101 and 100/103 offered) with no credit wait at port 0
(run record Outbound groups of mixed lengths). The requantizer and the top of
both revisions were laid out again. No ECO script or metal change of release
1.3.2's layout was left out: every stage script runs in the new layout, as in
the old one.

The figures come from one `make signoff RECORD=1` with the default thread
counts (`THREADS=4`, `PNR_THREADS=4`) on a clean checkout of commit `081cbf6`
with an empty build folder, which gave SIGNOFF PASS at all five levels in 78
minutes. The same command on a clean checkout of `dcdf0ab`, whose design files
are those of `081cbf6`, gave SIGNOFF PASS at all five levels again, the same
targets and shares, and left `runs/signoff.csv` unchanged. On that build
`signoff run --release` gave SIGNOFF PASS at all five levels, and `make
compare-revisions`, `make views` and `make check-views` passed. The commits
after `081cbf6` take back two trials of the requantizer's clock tree, which
leave the design files as at `081cbf6`, and change the documents, the layout
pictures, `runs/signoff.csv` and `signoff/pending`. The project checks do not
all pass (section Closed and open): 38 of 48 targets of revision A and 36 of
44 of revision B. The misses are release 1.3's bounds of no rise against
release 1.2, revision A's hold buffers among them, revision B's start at
55.1%, and the budget shares (32 outside in A and 22 in B, against 4 and
2,442), so `make signoff` ends with a failure. Continuous integration
(`.ci/run` with an empty home folder) passed on clean clones of `081cbf6` in
1,406 s, of `dcdf0ab` in 1,775 s and of `101a58a` in 2,144 s, the last two
with other runs beside them.

Both revisions are routed to GDS in release 1.2's outlines, macro placement
and grid, and give SIGNOFF PASS at every level: `are_slice`, `are_requant`
and `are_top` (revision A), and `are_requant_b` and `are_top_b` (revision B,
stochastic rounding). Revision B is the patch `eco/rtl_b.patch` (and
`eco/tb_b.patch` for its testbench), applied by `make rev-b` to a copy in
`build/rev_b/`, so `rtl/` and `tb/` build revision A. The die is 241.3 x
206.6 um.

### Release 1.3.3 against release 1.3.2

Release 1.3.2's figures are those of its run at `f1aefa8`, release 1.3.3's
those of the run at `081cbf6`. Logic power is the whole block's sign-off power
on the workload less the 140 mW counted for the 35 SRAMs, and a level's own
logic is its power less its macros' and partitions' power, both with the spare
cells. Power rests on the macros' typical-only views and on the testbench's
workload, so its figures are estimates. Placed instances and cell area are
counted without the spare cells. The no-rise bounds are release 1.3's, set
against release 1.2.

| Target | Bound | Release 1.3.2 | Release 1.3.3 | From |
|---|---|---|---|---|
| Flat timing, revision A | setup >= +10 ps at SS, hold >= 0 at FF | +20.4, +7.1 ps | +14.1, +7.0 ps | `make flat-timing` |
| Flat timing, revision B | setup >= +10 ps at SS, hold >= 0 at FF | +20.4, +6.1 ps | +20.4, +7.0 ps | `make flat-timing-b` |
| Hold at FF, every level | >= +3 ps | +7.6, +7.2, +7.3; B +6.1, +5.0 ps | +7.6, +9.8, +6.2; B +9.7, +6.2 ps | sign-off `slack` |
| Setup at SS, every level | >= +10 ps | +20.6, +26.3, +38.2; B +28.6, +38.2 ps | +20.6, +14.1, +28.1; B +41.5, +28.1 ps | sign-off `slack` |
| Hold buffers, revision A (four slices) | <= 1,819 | 1,304 | 2,480 (missed) | `make count-cells-LEVEL` |
| Hold buffers, B's requantizer and top | <= 958 and <= 768 | 249 and 621 | 485 and 388 | `make count-cells-are_requant_b`, `-are_top_b` |
| Logic power of the block | <= 229.0 mW (A), <= 231.6 mW (B) | 230.7, 233.0 mW | 231.6, 233.4 mW (missed) | sign-off `power`, `make check-targets` |
| Own logic power, each level | no rise | 7.69, 36.58, 8.74; B 38.78, 8.86 mW | 7.69, 37.08 (missed), 9.02 (missed); B 39.01, 9.03 (missed) mW | sign-off `power` |
| Placed instances, each level | no rise | 12,701, 56,902, 14,846; B 58,549, 15,261 | 12,701, 59,627 (missed), 15,728 (missed); B 59,356, 15,729 (missed) | sign-off `placed_cells` less the spares |
| Cell area, each level | no rise | 1,748.7, 8,171.7, 1,842.0; B 8,561.8, 1,874.9 um² | 1,748.7, 8,359.2 (missed), 1,922.4 (missed); B 8,646.4 (missed), 1,922.6 (missed) um² | sign-off `cell_area_um2` less the spares |
| Static drop of the slice | <= 0.95% | 0.544% | 0.544% | sign-off `ir` |
| Static drop of the other levels | no rise | 0.690%, 1.491%; B 0.691%, 1.492% | 0.691%, 1.493%; B 0.690%, 1.494% (all missed) | sign-off `ir` |
| Requantizer start | A 51 +- 2%, B <= 55% | 52.0%, B 54.9% | 52.8%, B 55.1% (missed) | `make check-targets`, `-b` |

The own logic bounds are 7.75, 36.59 and 8.80 mW in A and 39.01 and 8.89 mW
in B. Revision A's requantizer came out of synthesis with 52,757 cells
against 51,128, most of the rise in the lanes, where synthesis picked other
adder structures, and its clock tree spent its skew on setup and put lane
registers up to 24 ps after the mean arrival. The slices' sums then took over
1,000 hold buffers, and the requantizer 1,588 in all. A 20 ps bound on that
tree gave 432, but revision B's top then needed no ECO change, and sign-off's
frozen check refuses a final layout equal to its start, so the bound was taken
back. The same bound in both revisions met the hold buffers' bound (1,185),
but took the budget shares outside from 32 to 136 in A and from 22 to 2,186
in B, so it was taken back too. The top follows the requantizer's new views, hence its growth. Revision
B's requantizer now reaches its clock pin within 0.5 ps (FF) of the arrival
that A's top was balanced for once the top's rebalance has added a buffer
there, and its budget shares fell from 2,442 to 22.

The requantizer's synthesized area moves by up to 160 um² between equivalent
forms of the new gather. Of the forms that keep revision A within its 53%, the
one kept brings revision B closest, to 55.1% (run record Outbound groups of
mixed lengths).

### Spare cells

The starting utilization is the specification's, from the synthesized netlist
alone, and the spares come on top of it.

| Level | Start | Groups | Spare cells | Spare area | Share of the synthesized cell area |
|---|---|---|---|---|---|
| `are_slice` | 53.2% | 5 at `u_read`, 4 spread | 135 | 17.3 um² | 1.2% |
| `are_requant` | 52.8% (B 55.1%) | 12 at `u_ctrl`, 12 at `u_frame`, 18 spread | 630 | 80.8 um² | 1.2% |
| `are_top` (own) | | 5 at `u_pop`, 5 at `u_config`, 6 spread in the top column | 256 | 36.9 um² | 3.8% (2.0% of its routed cell area) |

A group holds two NAND2, two NOR2, two INV, an XOR2, an AOI22, an OAI22, an
AO22 (the library has no two-input mux), a BUFx2 and two SDFHx1, with a TIELO
and a TIEHI of its own, and at the top also a DFFASRHQNx1. The die holds
1,426 spares.

## Targets

Revision A, from the sign-off runs and project checks of the release run at
`081cbf6`:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Core clock 909 ps, setup at SS with 5% OCV and 3% uncertainty | slack >= 0 | +20.6 ps slice, +14.1 ps requantizer, +28.1 ps top | sign-off `slack` |
| Port and ring clocks 1.0 ns | slack >= 0 | met, in the same runs | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.6 ps, +9.8 ps, +6.2 ps (FF) | sign-off `slack` |
| Flat timing across the levels | slack >= 0 | +14.1 ps setup (SS), +7.0 ps hold (FF) | `make flat-timing` |
| SLVT share | <= 35% of cells | 4.7% (8.8%, 2.0%, 1.5%) | `make check-targets` |
| Starting utilization | slice 53%, requantizer about 51% | 53.2%, 52.8% | `make check-targets` |
| Channels between partitions | <= 12 um | 7.056 um | `make check-targets` |
| Static IR drop per rail | <= 3%, shared 2.0% top and 1.0% each partition | 1.493% top, 0.544% slice, 0.691% requantizer | sign-off `ir` |
| Latency, port FIFO pop to egress write | <= 14 core cycles | 11 | `make latency` |
| Throughput, all four ports streaming | one block per port clock | 100%, 1.0000 at buckets of 24, 16, 10, 31, 32, 0, 33, 40, 48 and 100, 0.9615 of the 25/26 offered with a configuration read every 25 blocks, and the offered 50/52, 33/34, 100/101 and 100/103 with `BUCKET` at 40 and 10 in turn and with reads of `BLOCKS` after the first one or three blocks of each bucket of 33 or 100 | testbench `workload`, `bucket_rate`, `group_rate`, `answer_rate` |
| Residuals across a core reset | every block on the ring has its new residual in the fabric, every other tag its old one | met for a core reset at each cycle of a short stream and for a 20 us reset over an open group | testbench `residual_reset` |
| Placed instances | about 108,000 (estimate) | 127,585 with 1,426 spares (slices 12,836, requantizer 60,257, top 15,984) | sign-off `placed_cells` |
| SRAM macros | 35 | 35 | sign-off `macros` |
| Routing layers | partitions M1 to M6 less a third of M6, top to M7, M8 and M9 power | met | sign-off `routing`, floorplan check |
| DRC and LVS | no error beyond a stock block's | 0 markers, LVS clean at every level | sign-off `drc`, `lvs` |
| Mutants caught | 85% | 93.3%, 96.7%, 90.0% | sign-off `mutants` |

Revision B, from the same run:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Outlines, pins, pin order, ports | as revision A | unchanged | sign-off `frozen` at both levels |
| Macro placement, power grid, top-level budgets | as revision A | unchanged | `make compare-revisions` |
| Starting utilization of the requantizer | <= 55% | 55.1% (missed) | `make check-targets-b` |
| Cells of the requantizer, synthesized | about 2,000 more than A (estimate) | 53,386 (+730 over A's 52,656) | sign-off `size` |
| Setup at SS, core clock | slack >= 0 | +41.5 ps requantizer, +28.1 ps top | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +9.7 ps requantizer, +6.2 ps top (FF) | sign-off `slack` |
| Rounding stage slack at SS | >= 0, and the plan's 136 ps | +112.7 ps | `make round-slack-b` |
| Latency | <= 14 core cycles | 11 | `make latency-b` |
| Throughput, stochastic rounding on | one block per port clock | 100%, and at every bucket length and configuration read rate that `bucket_rate`, `group_rate` and `answer_rate` run | B testbench `workload`, `bucket_rate`, `group_rate`, `answer_rate` |
| Residuals across a core reset | as revision A | met | B testbench `residual_reset` |
| Static IR drop | 1.0% requantizer, 2.0% top | 0.690% requantizer, 1.494% top | sign-off `ir` |
| Flat timing across the levels | slack >= 0 | +20.4 ps setup (SS), +7.0 ps hold (FF) | `make flat-timing-b` |
| Placed instances | about 108,000 (estimate), requantizer about 26,000 | 127,315 with 1,426 spares (requantizer 59,986, top 15,985) | sign-off `placed_cells` |
| Mutants caught | 85%, and B's levels at release 1.0's figures or above | 100% requantizer, 90.0% top | sign-off `mutants` |

![Routed requantizer of revision B](doc/layout_requant_b.png)

*Revision B's routed requantizer, 186.6 x 95.6 um, drawn without its wires,
in revision A's outline with its ten residual SRAM macros (yellow) along the
north edge and its cells (grey) below them, from the release run at
`081cbf6` (`make doc/layout_requant_b.png`; A's is `doc/layout_requant.png`).*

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
  release 1.3.1's repair of the residual release and release 1.3.3's gather,
  which holds as many consecutive groups as fit and moves them down.
- The testbench of each revision: twelve sign-off runs in about 10 s (four of
  them carry a second test each), throughput 100% with all four ports
  streaming and one block per port clock at buckets of 10 to 32, 33, 40, 48,
  100 and 0, 25/26 of the port clock with a configuration read every 25 blocks
  at `BUCKET` 0, the offered rate where a long group follows short ones
  (`BUCKET` at 40 and 10 in turn, reads after the first one or three blocks of
  a bucket), a core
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
  which also gave `runs/signoff.csv`, and with `signoff run --release` on a
  second build of the same design files.

Open:

- Release 1.3's bounds of no rise against release 1.2 (`signoff/pending`,
  row `targets-no-rise`): the logic power of the block (231.6 mW in A against
  229.0 mW, 233.4 mW in B against 231.6 mW), the own logic of the requantizer
  (37.08 mW against 36.59 mW) and of the top (9.02 mW against 8.80 mW, B 9.03
  mW against 8.89 mW), the placed instances and cell area of the requantizer
  (59,627 against 57,536, 8,359.2 um² against 8,168.9 um², B 8,646.4 um²
  against 8,598.0 um²) and of the top (15,728 against 14,458, B 15,729 against
  14,721, 1,922.4 um² against 1,806.3 um², B 1,922.6 um² against 1,827.9 um²),
  the static drop of the requantizer (0.691% against 0.686%, B 0.690%) and of
  the top (1.493% against 1.477%, B 1.494% against 1.481%), and revision A's
  hold buffers (2,480 against 1,819). Revision A's requantizer's clock tree
  spent its skew on setup and left 1,588 hold buffers, 1,003 of them on the
  slices' sums. A 20 ps bound on that tree gave 432, but revision B's top then
  needed no ECO change and sign-off's frozen check refuses a final layout equal
  to its start, so the bound was taken back. The same bound in both
  revisions gave revision A 1,185 hold buffers, but took the budget shares
  outside from 32 to 136 in A and from 22 to 2,186 in B, so it was taken back
  too (run record Outbound groups of mixed lengths). No other attempt has been
  made. The specification's limits
  (drop 1% and 2%, revision B's hold buffer counts) are met.
- Revision B's requantizer starts at 55.1% of its rows against 55%
  (`signoff/pending`, row `start-util-b`). Its synthesized area moves by up to
  160 um² between equivalent forms of the new gather, and of the forms that
  keep revision A within its 53%, the one kept comes closest.
- Budget shares (`signoff/pending`, rows `budget-shares` and
  `budget-shares-b`). Revision A has 32 shares outside: the top's share of
  egress write paths (up to 543.2 ps against 500 ps), of three requantizer
  scan inputs (up to 166.9 ps against 155 ps) and of two scan outputs (up to
  316.4 ps against 310 ps), and its least delay to four slice die port inputs
  (3.8 ps against 5 ps). Revision B has 22 of the same kinds, against 2,442 in
  release 1.3.2. The top was laid out on the requantizer's new views, whose
  registers lie up to 24 ps after their mean arrival. Flat timing passes in
  both revisions (hold +7.0 ps in A and B), and every level signs off. No
  attempt has been made yet.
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
  one seed with the fabric always ready, puts at most three short groups
  ahead of a long one, judges credit waits at port 0 only, and changes the
  length only at the end of a bucket; after its 1,024-block warm-up the
  outbound window is full only at a shortfall of 12.5% or more. `answer_rate` reads `BLOCKS` at a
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
- Revision B adds 730 synthesized cells to revision A's requantizer (53,386
  against 52,656 in sign-off's count) against the requirements' estimate of
  about 2,000 (design review, case B1), 1,898 in release 1.3.2 and 2,257 in
  release 1.3.1, since synthesis of the two revisions settles differently at
  each change, here with other adder structures in revision A's lanes.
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
