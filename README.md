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
above them (green, hardened) (`make doc/layout_top.png`).*

## Status

**Release 1.1** is the commit that carries this README; its RTL, testbench,
constraints and flow are those of commit `9b182d4`. It brings revision B's
requantizer to the specification's 55% start in revision A's outline by one
random source for the stochastic rounding of all lanes (run record Revision B
random source). Both revisions are routed to GDS in the same outlines and pins
and give SIGNOFF PASS at every level: `are_slice`, `are_requant` and `are_top`
(revision A), and `are_requant_b` and `are_top_b` (revision B, stochastic
rounding). The figures below come from one `make signoff RECORD=1` on a clean
checkout of commit `9b182d4` with an empty build folder, which rebuilt every
level of both revisions, recorded the figures in `runs/signoff.csv` and ran the
project's own checks of both revisions (run record Whole sign-off of release
1.1). `signoff run --release` then gave SIGNOFF PASS at all five levels.
Revision A's RTL, scripts and layout are those of release 1.0 (commit
`48cdfb0`), and its levels rebuilt to the same figures.

RTL freeze of revision A is declared at commit `5b8e216`. Revision B is the
patch `eco/rtl_b.patch` (and `eco/tb_b.patch` for its testbench), applied by
`make rev-b` to a copy in `build/rev_b/`, so `rtl/` and `tb/` build revision A.
The die is 241.3 x 206.6 um.

## Targets

Revision A, from the sign-off runs and project checks of the release run at
`9b182d4`:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Core clock 909 ps, setup at SS with 5% OCV and 3% uncertainty | slack >= 0 | +23.3 ps slice, +32.6 ps requantizer, +35.5 ps top | sign-off `slack` |
| Port and ring clocks 1.0 ns | slack >= 0 | met, in the same runs | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.7 ps, +10.8 ps, +8.4 ps (FF) | sign-off `slack` |
| Scan shift mode, 100 MHz | slack >= 0 | +6.43 ns, +6.39 ns, +0.37 ns setup | sign-off `slack` |
| Flat timing across the levels | slack >= 0 | +22.5 ps setup (SS), +5.5 ps hold (FF) | `make flat-timing` |
| SLVT share | <= 35% of cells | 4.3% (7.9%, 1.7%, 1.7%) | `make check-targets` |
| Starting utilization | slice 53%, requantizer about 51% | 53.0%, 51.3% | `make check-targets` |
| Channels between partitions | <= 12 um | 7.056 um | `make check-targets` |
| Static IR drop per rail | <= 3%, shared 2.0% top and 1.0% each partition | 1.740% top, 0.999% slice, 0.812% requantizer | sign-off `ir` |
| Latency, port FIFO pop to egress write | <= 14 core cycles | 11 | `make latency` |
| Throughput, all four ports streaming | one block per port clock | 100% | testbench `workload` |
| Placed instances | about 108,000 (estimate) | 128,452 (slices 13,369, requantizer 58,862, top 16,114) | sign-off `placed_cells` |
| SRAM macros | 35 | 35 | sign-off `macros` |
| Routing layers | partitions M1 to M6 less a third of M6, top to M7, M8 and M9 power | met | sign-off `routing`, floorplan check |
| DRC and LVS | no error beyond a stock block's | 0 markers, LVS clean at every level | sign-off `drc`, `lvs` |
| Mutants caught | 85% | 93.3%, 93.3%, 86.7% | sign-off `mutants` |

Revision B, from the same run. The column Release 1.0 gives the figures of
release 1.0's run at `48cdfb0`, with one generator in each lane (run record
Whole sign-off of both revisions); the groups come from `make group-area-b`,
a synthesis that keeps the groups' modules apart (run record Revision B random
source).

| Target | Requirement | Release 1.0 | Measured | From |
|---|---|---|---|---|
| Outlines, pins, pin order, ports | as revision A | unchanged | unchanged | sign-off `frozen` at both levels |
| Macro placement, power grid, top-level budgets | as revision A | unchanged | unchanged | `make compare-revisions` |
| Starting utilization of the requantizer | <= 55% | 57.9% (missed) | 54.5% | `make check-targets-b` |
| Cells of the requantizer, synthesized | about 2,000 more than A (estimate) | 56,075 (+5,978) | 53,221 (+3,124) | sign-off `size` |
| Cell area added to A's 6,781 um², macros left out | <= 489.2 um² (55%) | 866.4 um² | 425.4 um² | `make group-area-b` |
| Random source, kept apart | 290 um² | 818.4 um², 5,732 cells (lane generators) | 282.6 um², 1,750 cells | `make group-area-b` |
| Round-up decision, kept apart | 120 um² | not a module | 91.5 um², 736 cells | `make group-area-b` |
| Seed load, kept apart | 25 um² | not a module | 22.0 um², 169 cells | `make group-area-b` |
| Rest (mode, strobes, wider leading one) | 10 um² | not a module | 29.3 um² | `make group-area-b` |
| Setup at SS, core clock | slack >= 0 | +14.1 ps requantizer, +35.5 ps top | +21.5 ps requantizer, +35.5 ps top | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +8.0 ps requantizer, +8.4 ps (FF) top | +10.7 ps requantizer, +8.4 ps top (FF) | sign-off `slack` |
| Rounding stage slack at SS | >= 0, and the plan's 136 ps | +87.8 ps | +88.2 ps (A: 134.5 ps) | `make round-slack-b` |
| Latency | <= 14 core cycles | 11 | 11 | `make latency-b` |
| Throughput, stochastic rounding on | one block per port clock | 100% | 100% | B testbench `workload` |
| Static IR drop | 1.0% requantizer, 2.0% top | 0.923%, 1.743% | 0.842% requantizer, 1.742% top | sign-off `ir` |
| Flat timing across the levels | slack >= 0 | +11.7 ps setup (SS), +5.5 ps hold (FF) | +18.5 ps setup (SS), +5.5 ps hold (FF) | `make flat-timing-b` |
| Placed instances | about 108,000 (estimate), requantizer about 26,000 | 135,198 (requantizer 65,228, top 16,494) | 131,835 (requantizer 62,140, top 16,219) | sign-off `placed_cells` |
| Mutants caught | 85%, and B's levels at release 1.0's figures or above | 100% requantizer, 90.0% top | 100% requantizer, 86.7% top (open) | sign-off `mutants` |

![Routed requantizer of revision B](doc/layout_requant_b.png)

*Revision B's routed requantizer, 186.6 x 95.6 um, drawn without its wires,
in revision A's outline with its ten residual SRAM macros (yellow) along the north edge
and its cells (grey) below them, from the run at `9b182d4`
(`make doc/layout_requant_b.png`; A's is `doc/layout_requant.png`).*

### Placed instances and hold buffers

Hold repair is counted apart by `make count-cells-LEVEL` (run record Hold repair
at its causes). Before is the sign-off of `9c0cd07`, after the layout of
`48cdfb0`.

| Level | Placed before | Hold buffers before | Placed after | Hold buffers after |
|---|---|---|---|---|
| `are_slice` (each of four) | 13,454 | 867 | 13,369 | 680 |
| `are_requant` | 61,324 | 7,621 | 58,862 | 3,798 |
| `are_top` (own) | 18,097 | 4,522 | 16,114 | 2,345 |
| All levels | 133,237 | 15,611 | 128,452 | 8,863 |

`ACC_WIDTH` is 28, set from the synthesized counts (101,034 cells) before the
layout's additions were seen. The design stays above the requirements' estimate
of about 108,000, with nothing padded or cut.

## Closed and open

Closed:

- The specification, interface, integration notes and review table (with the
  review of revision B), the bit-exact reference model of both roundings, and
  the message, link restart and egress restart models (`make model`).
- The RTL of every level at full size, and revision B as a patch on it.
- The testbench of each revision: twelve runs in about 5 s, throughput 100%
  with all four ports streaming, each reset alone in mid-traffic with an access
  in the first cycle after it, the tests of the review tables, and in revision
  B every block and residual against the model with the mode bit switched
  between buckets, core resets with stochastic blocks in flight, a `SEED` read
  right after its write, and a test that a `SEED` write changes which lanes
  round up together.
- Mutants at the top: 26 of 30 caught from the main bench alone. The four
  survivors are shown to leave every output unchanged or out of reach (run
  record Mutants of the top). Revision B's requantizer: 30 of 30.
- Revision B's requantizer at 54.5% start in revision A's outline, against the
  specification's 55%: one random source for all lanes in place of a
  generator in each lane, within a budget derived in the specification's
  section Utilization before the RTL and reviewed (design review, cases B8 to
  B15), laid out again by A's floorplan, pin and grid scripts, with the top's
  ECO on A's routed top (run record Revision B random source).
- Hold repair at its causes: minimum budget pairs at every partition boundary,
  the top's trees balanced against the partitions' mean register arrivals, and
  no ECO margin beyond every level's 5 ps (run record Hold repair at its
  causes).
- Every level of both revisions through floorplan, power grid, scan,
  placement, clock trees, routing, ECO and GDS, and the hand-off views
  (`make views`).
- The whole sign-off: SIGNOFF PASS at all five levels, and the project's own
  checks for both revisions.

Open:

- The slice's static drop is 0.999% against its 1.0% share, a margin of
  0.005 mV. It passes, but a change of the slice's current would fail it.
- Mutants of revision B's top: 26 of 30 (86.7%, control 18 of 20) from the
  main bench, below release 1.0's 27 of 30 for the same level. The new modules
  gave sign-off a new draw, and its four survivors are argued to be unseen at
  the ports or out of reach (run record Revision B random source). Numbers 1,
  18 and 27 pass B's bench with the mutation applied by hand to a copy of the
  RTL, and the RTL shows why no port sees them. Number 14, a counter that
  saturates only after 2^32 blocks, applied by hand fails B's `config` run of
  `make bench`, whose probes preload the counters, but sign-off's bench
  simulates a flattened netlist without the probes. No run of sign-off's bench
  of practical length can catch the four, and neither the design nor the draw
  is changed to remove a survivor, so this item of release 1.1 stays open.
- Revision B adds 3,124 cells to revision A's requantizer against the
  requirements' estimate of about 2,000 (design review, case B1); the area
  target, 55%, is met. Of the budget's lines, the rest (mode, strobes and the
  wider leading one) takes 29.3 um² against its 10 um², inside the total.
- Lanes of revision B are still tied beyond pairs: three lanes by a linear
  relation that no seed changes, and four lanes whose indices XOR to zero by
  values that XOR to zero. The specification states both, and case B4 of the
  design review keeps them as an open weakness. The numerics of revision B
  await the customer's approval.
- Revision A's rounding stage keeps 134.5 ps of slack on the routed layout against
  the plan's 136 ps, which was met at synthesis (161.5 ps).
- Weaknesses found along the way: the testbench's probes (Gray pointer steps,
  header overwrites, counter saturation) run only in `make bench` and
  `make sim`, not in sign-off's bench or on netlists. The core restart check
  bounds only the first credit of a port from below, after a core reset that
  stands alone, and leaves the ring side out. The repeated port and ring reset
  counts of the fabric model were fixed, but no run's verdict depends on them.
  Both restart models leave out a metastable second synchronizer flop and hold
  only for a core clock faster than a port's or the ring's but less than twice
  as fast, and the egress model lets one reserved block be in flight in place
  of the requantizer's pipeline.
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
| `make compare-revisions` | Revision A's and B's requantizer and top compared in outline, pins, macros, power grid and budgets; `make compare-revisions-test` shows it failing on altered copies of A |
| `make signoff` | The whole sign-off of every level of both revisions, then the project's own checks of both; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make sources` | The top's feed points for sign-off, from its power grid |
| `make bench`, `make sim TEST=name` | The testbench's runs |
| `make latency`, `make xcheck`, `make scan-shift LEVEL=name` | Latency, unknown-value and scan shift checks |
| `make flat-timing`, `make check-targets` | Flat timing across the hierarchy and the targets that sign-off does not measure |
| `make group-area-b` | Revision B's requantizer synthesized with the random source, round-up decision and seed load kept apart, and the cells and cell area of each group |
| `make signoff-checks-b` | Revision B's own checks, each to its end: `xcheck-b`, `latency-b`, `scan-shift-b LEVEL=are_requant` and `are_top`, `flat-timing-b` (reports in `build/checks/flat_b`), `round-slack-b` and `check-targets-b` |
| `make model`, `make model-test` | The protocol models and the reference model's tests (outside continuous integration) |

`THREADS` (default 4) pins the thread count, since a layout run repeats
exactly only at a fixed count. Results go to `build/`, which you can make a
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
