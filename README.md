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
above them (green, hardened), from the run at `457bd33`
(`make doc/layout_top.png`).*

## Status

**Release 1.2** is the commit that carries this README. Its RTL, testbench and
constraints are those of commit `457bd33`, and its figures come from the
release run at commit `3a7b9c7` (run record Hold repair of revision B's
requantizer), whose layout of revision A is byte for byte that of `457bd33`
in every DEF. It recovers power and area in both revisions at the causes that
a breakdown of release 1.1 showed (run records Power breakdown of release 1.1,
Power and hold recovery, Hold repair of failing ends only, and Hold repair of
revision B's requantizer):

- Each SRAM clock is gated by the macro's own enable in its wrapper, since the
  macros' views charge every clock edge (specification, section Levels and
  units). The gates were reviewed before they were built (design review,
  cases G1 to G9 and H1 to H6).
- Each macro is clocked ahead of the registers that launch into it, through a
  buffer of its own high in its tree, so its 50 ps of hold needs few buffers.
- The scan chains are cut from one order that takes the flops branch by branch
  of the clock tree.
- A port buffer that is short of hold becomes a delay cell of no more area.
- The slice's lane FIFOs get M5 straps between the grid's own.
- Revision B's requantizer, laid out by revision A's scripts with a settings
  file of its own, repairs hold only at the ends short of the margin, where the
  router's hold repair otherwise pads ends that already meet it. Revision A and
  B's top keep that padding, which flat timing's die port and scan output
  paths need.

Both revisions are routed to GDS in the same outlines and pins and give SIGNOFF
PASS at every level: `are_slice`, `are_requant` and `are_top` (revision A), and
`are_requant_b` and `are_top_b` (revision B, stochastic rounding). The figures
below come from one `make signoff RECORD=1` with the default thread counts
(`THREADS=4`, `PNR_THREADS=4`) on a clean checkout of commit `3a7b9c7` with an
empty build folder. It rebuilt every level of both revisions, recorded the
figures in `runs/signoff.csv` and ran the project's own checks of both
revisions, and `signoff run --release` then gave SIGNOFF PASS at all five
levels (run record Hold repair of revision B's requantizer).

RTL freeze of revision A was declared at commit `5b8e216`, and release 1.2
changes its RTL only in the two memory wrappers (and the ports that bring
`scan_en` to them). Revision B is the patch `eco/rtl_b.patch` (and
`eco/tb_b.patch` for its testbench), applied by `make rev-b` to a copy in
`build/rev_b/`, so `rtl/` and `tb/` build revision A. The die is 241.3 x
206.6 um.

### Release 1.2 against release 1.1

Release 1.1's figures are those of its sign-off at `9b182d4`, release 1.2's
those of the run at `3a7b9c7`. Logic power is
the whole block's sign-off power on the workload less the 140 mW counted for
the 35 SRAMs, so it holds the macros' own Liberty power. A level's own logic is
its power less its macros' and partitions' power. Power rests on the macros'
typical-only views, so its figures are estimates.

| Target | Bound | Release 1.1 | Release 1.2 | From |
|---|---|---|---|---|
| Logic power of the block, revision A | <= 256.3 mW | 284.8 mW | 229.0 mW | sign-off `power`, `make check-targets` |
| Logic power of the block, revision B | <= 258.6 mW | 287.3 mW | 231.6 mW | sign-off `power`, `make check-targets-b` |
| Own logic power, each level | no rise | 7.90, 36.94, 9.49; B 39.38, 9.52 mW | 7.75, 36.59, 8.80; B 39.01, 8.89 mW | sign-off `power` |
| Hold buffers, revision A (four slices) | <= 4,431 | 8,863 | 3,638 | `make count-cells-LEVEL` |
| Hold buffers, B's requantizer and top | <= 1,852 and <= 1,225 | 3,704 and 2,450 | 958 and 768 | `make count-cells-are_requant_b`, `-are_top_b` |
| Static drop of the slice | <= 0.95% | 0.999% | 0.541% | sign-off `ir` |
| Static drop of the other levels | no rise | 0.812%, 1.740%; B 0.842%, 1.742% | 0.686%, 1.477%; B 0.686%, 1.481% | sign-off `ir` |
| Placed instances, each level | no rise | 13,369, 58,862, 16,114; B 62,140, 16,219 | 12,950, 57,536, 14,458; B 59,777, 14,721 | sign-off `placed_cells` |
| Cell area, each level | no rise | 1,802.9, 8,309.7, 1,938.7; B 8,770.6, 1,947.6 um² | 1,774.6, 8,168.9, 1,806.3; B 8,598.0, 1,827.9 um² | sign-off `cell_area_um2` |
| Setup at SS, every level | >= +10 ps | +21.5 to +35.5 ps | +23.6, +34.9, +44.2; B +14.0, +44.2 ps | sign-off `slack` |
| B's requantizer start | <= 55% | 54.5% | 54.7% | `make check-targets-b` |

## Targets

Revision A, from the sign-off runs and project checks of the release run at
`3a7b9c7`:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Core clock 909 ps, setup at SS with 5% OCV and 3% uncertainty | slack >= 0 | +23.6 ps slice, +34.9 ps requantizer, +44.2 ps top | sign-off `slack` |
| Port and ring clocks 1.0 ns | slack >= 0 | met, in the same runs | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.0 ps, +10.7 ps, +11.1 ps (FF) | sign-off `slack` |
| Scan shift mode, 100 MHz | slack >= 0 | +6.35 ns, +6.30 ns, +0.44 ns setup | sign-off `slack` |
| Flat timing across the levels | slack >= 0 | +22.2 ps setup (SS), +5.2 ps hold (FF) | `make flat-timing` |
| SLVT share | <= 35% of cells | 4.2% (7.5%, 1.8%, 1.7%) | `make check-targets` |
| Starting utilization | slice 53%, requantizer about 51% | 53.2%, 51.5% | `make check-targets` |
| Channels between partitions | <= 12 um | 7.056 um | `make check-targets` |
| Static IR drop per rail | <= 3%, shared 2.0% top and 1.0% each partition | 1.477% top, 0.541% slice, 0.686% requantizer | sign-off `ir` |
| Latency, port FIFO pop to egress write | <= 14 core cycles | 11 | `make latency` |
| Throughput, all four ports streaming | one block per port clock | 100% | testbench `workload` |
| Placed instances | about 108,000 (estimate) | 123,794 (slices 12,950, requantizer 57,536, top 14,458) | sign-off `placed_cells` |
| SRAM macros | 35 | 35 | sign-off `macros` |
| Routing layers | partitions M1 to M6 less a third of M6, top to M7, M8 and M9 power | met | sign-off `routing`, floorplan check |
| DRC and LVS | no error beyond a stock block's | 0 markers, LVS clean at every level | sign-off `drc`, `lvs` |
| Mutants caught | 85% | 93.3%, 93.3%, 90.0% | sign-off `mutants` |

Revision B, from the same run. The column Release 1.1 gives the figures of
release 1.1's run at `9b182d4` (run record Whole sign-off of release 1.1); the
groups come from `make group-area-b`, a synthesis that keeps the groups'
modules apart (run record Revision B random source).

| Target | Requirement | Release 1.1 | Measured | From |
|---|---|---|---|---|
| Outlines, pins, pin order, ports | as revision A | unchanged | unchanged | sign-off `frozen` at both levels |
| Macro placement, power grid, top-level budgets | as revision A | unchanged | unchanged | `make compare-revisions` |
| Starting utilization of the requantizer | <= 55% | 54.5% | 54.7% | `make check-targets-b` |
| Cells of the requantizer, synthesized | about 2,000 more than A (estimate) | 53,221 (+3,124) | 53,552 (+2,828) | sign-off `size` |
| Cell area added to A's requantizer, macros left out | <= 489.2 um² (55%) | 425.4 um² | 487.0 um² (55.0% start in the groups' own synthesis) | `make group-area-b` |
| Setup at SS, core clock | slack >= 0 | +21.5 ps requantizer, +35.5 ps top | +14.0 ps requantizer, +44.2 ps top | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +10.7 ps requantizer, +8.4 ps top (FF) | +1.8 ps requantizer, +11.1 ps top (FF) | sign-off `slack` |
| Rounding stage slack at SS | >= 0, and the plan's 136 ps | +88.2 ps (A: 134.5 ps) | +103.1 ps (A: 143.1 ps) | `make round-slack-b` |
| Latency | <= 14 core cycles | 11 | 11 | `make latency-b` |
| Throughput, stochastic rounding on | one block per port clock | 100% | 100% | B testbench `workload` |
| Static IR drop | 1.0% requantizer, 2.0% top | 0.842% requantizer, 1.742% top | 0.686% requantizer, 1.481% top | sign-off `ir` |
| Flat timing across the levels | slack >= 0 | +18.5 ps setup (SS), +5.5 ps hold (FF) | +13.9 ps setup (SS), +5.2 ps hold (FF) | `make flat-timing-b` |
| Placed instances | about 108,000 (estimate), requantizer about 26,000 | 131,835 (requantizer 62,140, top 16,219) | 126,298 (requantizer 59,777, top 14,721) | sign-off `placed_cells` |
| Mutants caught | 85%, and B's levels at release 1.0's figures or above | 100% requantizer, 86.7% top | 100% requantizer, 90.0% top | sign-off `mutants` |

![Routed requantizer of revision B](doc/layout_requant_b.png)

*Revision B's routed requantizer, 186.6 x 95.6 um, drawn without its wires,
in revision A's outline with its ten residual SRAM macros (yellow) along the north edge
and its cells (grey) below them, from the run at `3a7b9c7`
(`make doc/layout_requant_b.png`; A's is `doc/layout_requant.png`).*

### Placed instances and hold buffers

Layout's additions are counted by `make count-cells-LEVEL` on the routed levels
(run records Hold repair at its causes, and Power breakdown of release 1.1).
Release 1.1 is the layout of `9b182d4`, release 1.2 that of `3a7b9c7`.

| Level | Placed, 1.1 | Hold buffers, 1.1 | Placed, 1.2 | Hold buffers, 1.2 |
|---|---|---|---|---|
| `are_slice` (each of four) | 13,369 | 680 | 12,950 | 331 |
| `are_requant` | 58,862 | 3,798 | 57,536 | 1,809 |
| `are_top` (own) | 16,114 | 2,345 | 14,458 | 505 |
| Revision A, all levels | 128,452 | 8,863 | 123,794 | 3,638 |
| `are_requant_b` | 62,140 | 3,704 | 59,777 | 958 |
| `are_top_b` (own) | 16,219 | 2,450 | 14,721 | 768 |

`ACC_WIDTH` is 28, set from the synthesized counts before the layout's
additions were seen. The design stays above the requirements' estimate of about
108,000 placed instances, with nothing padded or cut.

## Closed and open

Closed:

- The specification, interface, integration notes and review table (with the
  reviews of revision B and of the SRAM clock gates), the bit-exact reference
  model of both roundings, and the message, link restart and egress restart
  models (`make model`).
- The RTL of every level at full size, and revision B as a patch on it.
- The testbench of each revision: twelve runs in about 5 s, throughput 100%
  with all four ports streaming, each reset alone in mid-traffic with an access
  in the first cycle after it, the tests of the review tables, and in revision
  B every block and residual against the model with the mode bit switched
  between buckets, core resets with stochastic blocks in flight, a `SEED` read
  right after its write, and a test that a `SEED` write changes which lanes
  round up together. The locked testbench runs unchanged on release 1.2.
- Mutants: 28 of 30 in each partition and 27 of 30 at the top, and in revision
  B 30 of 30 and 27 of 30. The wrappers' new ports moved sign-off's draw at
  B's top, which now catches 27 of 30, release 1.0's figure, where release 1.1
  caught 26.
- Release 1.2's power and hold recovery (run records Power breakdown of release
  1.1, and Power and hold recovery): the block's logic power 19.6% below
  release 1.1 in revision A and 19.4% in B, hold buffers down 59% in A and by
  half or more in each of B's levels, the slice's drop at 0.541%, every placed
  count and cell area below release 1.1's, every level's own logic power below
  release 1.1's, and setup at SS of +14.0 ps or more at every level.
- Revision B's requantizer's own logic power (39.01 mW against release 1.1's
  39.38 mW) and its setup floor (+14.0 ps against +10 ps), missed by 0.04 mW
  and 0.1 ps in the first release run, met by the fourth set of fixes (run
  records Hold repair of failing ends only, and Hold repair of revision B's
  requantizer).
- The hand-off views of both revisions (`make views`), read back by
  `make check-views` against the routed levels and flat timing, which
  `make check-views-test` shows failing on an altered LEF and Liberty view.
- The layout scripts keep to OpenROAD's commands: the router's own options
  (the tree builder's skew and slew bounds, the slice's setup repair without
  rebuilt logic, and the hold repair's option that leaves met ends unpadded,
  which revision B's requantizer takes) stand in `tools/router_options.tcl`.
- The whole sign-off: SIGNOFF PASS at all five levels, and the project's own
  checks of revision A (45 of 45 targets) and of revision B (42 of 42).

Open:

- No target of release 1.2 is open, and `signoff/pending` is empty.
- The sustained saving of the SRAM gates while all four ports stream is about
  12 mW before the gates' own power, an estimate. The workload run's saving
  comes mostly from its start and drain, when the enables are low.
- Revision B adds 2,828 cells to revision A's requantizer against the
  requirements' estimate of about 2,000 (design review, case B1); the area
  target, 55%, is met.
- Lanes of revision B are still tied beyond pairs: three lanes by a linear
  relation that no seed changes, and four lanes whose indices XOR to zero by
  values that XOR to zero. The specification states both, and case B4 of the
  design review keeps them as an open weakness. The numerics of revision B
  await the customer's approval.
- Revision B's requantizer keeps +1.8 ps of hold at FF at its sign-off
  (limit 0), on `mem_in_data[44]`: with hold repaired only where it misses,
  the ECO left four ends short of its 5 ps margin, since a buffer would break
  their setup margin, so a later ECO has less room there. Flat timing of
  revision B rose from +1.6 to +13.9 ps of setup at SS because this layout's
  requantizer came out with shorter scan-out arcs, not by a change of budget.
- Weaknesses found along the way: the testbench's probes (Gray pointer steps,
  header overwrites, counter saturation) run only in `make bench` and
  `make sim`, not in sign-off's bench or on netlists. The core restart check
  bounds only the first credit of a port from below, after a core reset that
  stands alone, and leaves the ring side out. Both restart models leave out a
  metastable second synchronizer flop and hold only for a core clock faster
  than a port's or the ring's but less than twice as fast, and the egress model
  lets one reserved block be in flight in place of the requantizer's pipeline.
  `make check-views` judges only the worst path of each partition's pin group,
  and `make flat-timing` counts the die ports' budgets from other reference
  registers than the hand-off constraints do: from the register nearest the
  mean arrival of all of a clock's sinks, the partitions' included, so that a
  die port that the top's own timing meets with its margin read 0.6 ps short
  of hold without the hold repair's padding. The scan outputs' budgets do not
  compose either: the requantizer may use 0.30 of the period after its mean
  clock arrival for `scan_out` and the top keeps another 0.30 at the die pin,
  so the top's path from the requantizer's `scan_out[19]` holds only while
  the requantizer stays far inside its budget (its arc grew by 54 ps in a
  layout without the padding, and the top's setup fell to +13.5 ps); this is
  why revision A keeps the padding.
  Sign-off's frozen check does not take a start layout equal to the final one
  (`frozen.start is the final layout itself`), which revision B's top would
  be if its ECO changed nothing, as it did without the padding. Sign-off's DRC samples windows,
  so a slice-level run passed the M4 spacing fault that the top's run found
  (run record Whole sign-off of release 1.2).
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
scan check, and the latency and utilization targets.

| Command | What it does |
|---|---|
| `make test` | The tests of continuous integration, about 16 minutes |
| `make synth` | Synthesis of every level |
| `make rev-b`, `make synth-are_requant_b`, `make views-requant-b`, `make top-b` | Revision B: the patched copy, the requantizer's synthesis and layout, and the top's ECO on revision A's routed top |
| `make count-cells-LEVEL` | The cells that layout added to a level, by kind and path class |
| `make top` | Every level through floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS, the partitions' hand-off views first |
| `make views-slice`, `make views-requant` | A partition's LEF, Liberty for each corner (one corner a session), netlist, SPEF and constraints |
| `make views` | The hand-off views of every level of both revisions in `build/handoff/rev_a/` and `rev_b/` (`REVISION=a` for one) |
| `make check-views` | The partitions' hand-off views read back (`REVISION=a` for one): each LEF against its routed DEF, and the top's boundary timing through the Liberty views against flat timing; `make check-views-test` shows it failing on an altered LEF and Liberty file |
| `make compare-revisions` | Revision A's and B's requantizer and top compared in outline, pins, macros, power grid and budgets; `make compare-revisions-test` shows it failing on altered copies of A |
| `make signoff` | The whole sign-off of every level of both revisions, then the project's own checks of both; `RECORD=1` records the figures in `runs/signoff.csv`. Release 1.2's figures come from `make signoff RECORD=1` at the default thread counts |
| `make power-breakdown` | Each level's sign-off power by kind and by class of cell, in `build/breakdown/` |
| `make check-recovery-test` | Release 1.2's power, hold, area, drop and setup targets failing on altered sign-off figures |
| `make sources` | The top's feed points for sign-off, from its power grid |
| `make bench`, `make sim TEST=name` | The testbench's runs |
| `make latency`, `make xcheck`, `make scan-shift LEVEL=name` | Latency, unknown-value and scan shift checks |
| `make flat-timing`, `make check-targets` | Flat timing across the hierarchy and the targets that sign-off does not measure |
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
