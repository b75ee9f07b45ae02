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
above them (green, hardened), from the run at `550c1bf`, whose layout the
release run at `56496b4` repeated byte for byte (`make doc/layout_top.png`).*

## Status

**Release 1.3** is the commit that carries this README. Its RTL and testbench
are release 1.2's (commit `457bd33`), and its figures come from one
`make signoff RECORD=1` with the default thread counts (`THREADS=4`,
`PNR_THREADS=4`) on a clean checkout of commit `56496b4` with an empty build
folder (run record Revision B's clock rebalance). That run rebuilt every level
of both revisions and gave SIGNOFF PASS at all five. Revision A's three levels and
revision B's requantizer came out byte for byte as in the first release 1.3
run at `550c1bf` (run record Partition budgets and spare cells), and only
revision B's top changed. The project checks of revision A pass (48 of 48
targets, every budget share inside its budget); those of revision B pass 44 of
44 targets, and eleven of its budget shares lie outside their budgets by up to
0.1 ps (section Closed and open), so `make signoff` ends with a failure.
The same command on a clean checkout of `4d6cd3b`, which changes only
documents, on another machine gave the same figures (`runs/signoff.csv` came
out unchanged) and the same eleven shares, and on its build
`signoff run --release` then gave SIGNOFF PASS at every level, `make views`
wrote the hand-off views, and `make check-views` and `make compare-revisions`
passed.
Release 1.3 readies both revisions for tapeout:

- Every budget that crosses a level boundary is derived from the period, the
  specification's outside budget and the top's measured share, for setup and
  hold in both modes (integration notes, section Budgets across the
  boundaries). The partitions' constraints carry those figures, chain by
  chain for the scan chains, whose top wires take from about 110 ps to 410 ps.
  The specification's own budgets are unchanged.
- `make flat-timing` counts each die pin's budget from the top's own register
  nearest the mean arrival, as the top's sign-off does, reports the worst path
  of each class of boundary paths, and records each partition's own reference
  registers. `scripts/budget_shares.py`, run by `make signoff`, measures every
  share from the references at both its ends and fails on a share outside its
  budget.
- With budgets that add up, every level of both revisions repairs hold only at
  the ends short of an 8 ps margin, and the padding setting is gone. Revision
  A's hold buffers fell from 3,638 to 961.
- Every level holds spare cells for a metal-only fix, placed by a layout stage
  of their own that finds the units by name (specification, section Spare
  cells), and the floorplan and scan check fails on a spare that is clocked,
  chained, on a keep-out or left floating.
- Revision B's top, an ECO on revision A's routed top, balances the
  requantizer's clock pin again against revision B's own views, whose mean
  latency came out 8.4 ps later at FF (specification, section Clocks as
  built). That took the 425 hold shares of revision B that release 1.3's first
  run left outside their budgets inside them.
- The design review of the new budgets (cases P1 to P9) is in the review
  table, and each fix is in.

Both revisions are routed to GDS in release 1.2's outlines, pins, macro
placement and grid, and give SIGNOFF PASS at every level: `are_slice`,
`are_requant` and `are_top` (revision A), and `are_requant_b` and `are_top_b`
(revision B, stochastic rounding). Revision B is the patch `eco/rtl_b.patch`
(and `eco/tb_b.patch` for its testbench), applied by `make rev-b` to a copy in
`build/rev_b/`, so `rtl/` and `tb/` build revision A. The die is 241.3 x
206.6 um.

### Release 1.3 against release 1.2

Release 1.2's figures are those of its run at `3a7b9c7`, release 1.3's those
of the run at `56496b4`. Logic power is the whole block's sign-off power on the
workload less the 140 mW counted for the 35 SRAMs, and a level's own logic is
its power less its macros' and partitions' power, both with the spare cells.
Power rests on the macros' typical-only views, so its figures are estimates.
Placed instances and cell area are counted without the spare cells.

| Target | Bound | Release 1.2 | Release 1.3 | From |
|---|---|---|---|---|
| Flat timing, revision A | setup >= +10 ps at SS, hold >= 0 at FF | +22.2, +5.2 ps | +20.4, +6.3 ps | `make flat-timing` |
| Flat timing, revision B | setup >= +10 ps at SS, hold >= 0 at FF | +13.9, +5.2 ps | +20.4, +8.2 ps | `make flat-timing-b` |
| Hold at FF, every level | >= +3 ps | +7.0, +10.7, +11.1; B +1.8, +11.1 ps | +7.6, +6.3, +8.2; B +8.2, +8.2 ps | sign-off `slack` |
| Setup at SS, every level | >= +10 ps | +23.6, +34.9, +44.2; B +14.0, +44.2 ps | +20.6, +29.0, +58.9; B +42.2, +58.9 ps | sign-off `slack` |
| Hold buffers, revision A (four slices) | <= 1,819 | 3,638 | 961 | `make count-cells-LEVEL` |
| Hold buffers, B's requantizer and top | <= 958 and <= 768 | 958 and 768 | 756 and 306 | `make count-cells-are_requant_b`, `-are_top_b` |
| Logic power of the block | <= 229.0 mW (A), <= 231.6 mW (B) | 229.0, 231.6 mW | 227.8, 230.6 mW | sign-off `power`, `make check-targets` |
| Own logic power, each level | no rise | 7.75, 36.59, 8.80; B 39.01, 8.89 mW | 7.62, 36.08, 8.56; B 38.88, 8.56 mW | sign-off `power` |
| Placed instances, each level | no rise | 12,950, 57,536, 14,458; B 59,777, 14,721 | 12,701, 55,652, 14,319; B 58,839, 14,318 | sign-off `placed_cells` less the spares |
| Cell area, each level | no rise | 1,774.6, 8,168.9, 1,806.3; B 8,598.0, 1,827.9 um² | 1,748.7, 8,035.3, 1,791.6; B 8,561.3, 1,791.5 um² | sign-off `cell_area_um2` less the spares |
| Static drop of the slice | <= 0.95% | 0.541% | 0.541% | sign-off `ir` |
| Static drop of the other levels | no rise | 0.686%, 1.477%; B 0.686%, 1.481% | 0.686%, 1.476%; B 0.686%, 1.480% | sign-off `ir` |
| B's requantizer start | <= 55% | 54.7% | 54.4% | `make check-targets-b` |

Release 1.2's flat timing figures are those of its record. Release 1.2's
layout, rebuilt on this machine byte for byte (its sign-off slack figures came
out the same), reads +17.8 and +11.1 ps in revision A and +7.3 and +9.3 ps in
revision B with release 1.3's flat timing script, so that layout would miss
the +10 ps of flat setup in revision B (run record Partition budgets and spare
cells).

### Spare cells

The starting utilization is the specification's, from the synthesized netlist
alone, and the spares come on top of it.

| Level | Start | Groups | Spare cells | Spare area | Share of the synthesized cell area |
|---|---|---|---|---|---|
| `are_slice` | 53.2% | 5 at `u_read`, 4 spread | 135 | 17.3 um² | 1.2% |
| `are_requant` | 51.4% (B 54.4%) | 12 at `u_ctrl`, 12 at `u_frame`, 18 spread | 630 | 80.8 um² | 1.2% |
| `are_top` (own) | | 5 at `u_pop`, 5 at `u_config`, 6 spread in the top column | 256 | 36.9 um² | 3.8% (2.0% of its routed cell area) |

A group holds two NAND2, two NOR2, two INV, an XOR2, an AOI22, an OAI22, an
AO22 (the library has no two-input mux), a BUFx2 and two SDFHx1, with a TIELO
and a TIEHI of its own, and at the top also a DFFASRHQNx1. The die holds
1,426 spares.

## Targets

Revision A, from the sign-off runs and project checks of the release run at
`56496b4`:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Core clock 909 ps, setup at SS with 5% OCV and 3% uncertainty | slack >= 0 | +20.6 ps slice, +29.0 ps requantizer, +58.9 ps top | sign-off `slack` |
| Port and ring clocks 1.0 ns | slack >= 0 | met, in the same runs | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.6 ps, +6.3 ps, +8.2 ps (FF) | sign-off `slack` |
| Flat timing across the levels | slack >= 0 | +20.4 ps setup (SS), +6.3 ps hold (FF) | `make flat-timing` |
| SLVT share | <= 35% of cells | 4.7% (8.8%, 1.8%, 1.8%) | `make check-targets` |
| Starting utilization | slice 53%, requantizer about 51% | 53.2%, 51.4% | `make check-targets` |
| Channels between partitions | <= 12 um | 7.056 um | `make check-targets` |
| Static IR drop per rail | <= 3%, shared 2.0% top and 1.0% each partition | 1.476% top, 0.541% slice, 0.686% requantizer | sign-off `ir` |
| Latency, port FIFO pop to egress write | <= 14 core cycles | 11 | `make latency` |
| Throughput, all four ports streaming | one block per port clock | 100% | testbench `workload` |
| Placed instances | about 108,000 (estimate) | 122,201 with 1,426 spares (slices 12,836, requantizer 56,282, top 14,575) | sign-off `placed_cells` |
| SRAM macros | 35 | 35 | sign-off `macros` |
| Routing layers | partitions M1 to M6 less a third of M6, top to M7, M8 and M9 power | met | sign-off `routing`, floorplan check |
| DRC and LVS | no error beyond a stock block's | 0 markers, LVS clean at every level | sign-off `drc`, `lvs` |
| Mutants caught | 85% | 93.3%, 93.3%, 90.0% | sign-off `mutants` |

Revision B, from the same run:

| Target | Requirement | Measured | From |
|---|---|---|---|
| Outlines, pins, pin order, ports | as revision A | unchanged | sign-off `frozen` at both levels |
| Macro placement, power grid, top-level budgets | as revision A | unchanged | `make compare-revisions` |
| Starting utilization of the requantizer | <= 55% | 54.4% | `make check-targets-b` |
| Cells of the requantizer, synthesized | about 2,000 more than A (estimate) | 52,527 (+2,324) | sign-off `size` |
| Setup at SS, core clock | slack >= 0 | +42.2 ps requantizer, +58.9 ps top | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +8.2 ps requantizer, +8.2 ps top (FF) | sign-off `slack` |
| Rounding stage slack at SS | >= 0, and the plan's 136 ps | +118.9 ps (A: 139.9 ps) | `make round-slack-b` |
| Latency | <= 14 core cycles | 11 | `make latency-b` |
| Throughput, stochastic rounding on | one block per port clock | 100% | B testbench `workload` |
| Static IR drop | 1.0% requantizer, 2.0% top | 0.686% requantizer, 1.480% top | sign-off `ir` |
| Flat timing across the levels | slack >= 0 | +20.4 ps setup (SS), +8.2 ps hold (FF) | `make flat-timing-b` |
| Placed instances | about 108,000 (estimate), requantizer about 26,000 | 125,387 with 1,426 spares (requantizer 59,469, top 14,574) | sign-off `placed_cells` |
| Mutants caught | 85%, and B's levels at release 1.0's figures or above | 100% requantizer, 90.0% top | sign-off `mutants` |

![Routed requantizer of revision B](doc/layout_requant_b.png)

*Revision B's routed requantizer, 186.6 x 95.6 um, drawn without its wires,
in revision A's outline with its ten residual SRAM macros (yellow) along the
north edge and its cells (grey) below them, from the run at `550c1bf`, whose
layout the release run at `56496b4` repeated byte for byte
(`make doc/layout_requant_b.png`; A's is `doc/layout_requant.png`).*

`ACC_WIDTH` is 28, set from the synthesized counts before the layout's
additions were seen. The design stays above the requirements' estimate of
about 108,000 placed instances, with nothing padded or cut; the spares are
counted in the placed figures above.

## Closed and open

Closed:

- The specification, interface, integration notes and review table (with the
  reviews of revision B, of the SRAM clock gates and of the partition
  budgets), the bit-exact reference model of both roundings, and the message,
  link restart and egress restart models (`make model`).
- The RTL of every level at full size, and revision B as a patch on it. Release
  1.3 changes no RTL, and the locked testbench runs unchanged.
- The testbench of each revision: twelve runs in about 5 s, throughput 100%
  with all four ports streaming, each reset alone in mid-traffic with an access
  in the first cycle after it, the tests of the review tables, and in revision
  B every block and residual against the model with the mode bit switched
  between buckets, core resets with stochastic blocks in flight, a `SEED` read
  right after its write, and a test that a `SEED` write changes which lanes
  round up together.
- Mutants: 28 of 30 in each partition and 27 of 30 at the top, and in revision
  B 30 of 30 and 27 of 30.
- Release 1.3's budgets, hold repair without padding, spare cells and every
  target of the release table above, in both revisions.
- The hand-off views of both revisions (`make views`), read back by
  `make check-views` against the routed levels and flat timing, which
  `make check-views-test` shows failing on an altered LEF and Liberty view.
- The layout scripts keep to OpenROAD's commands: the router's own options
  stand in `tools/router_options.tcl`, and the timer's option for flat timing
  in `tools/timing_options.tcl`.
- The whole sign-off: SIGNOFF PASS at all five levels, with and without
  `--release`, and the project's own checks of revision A (48 of 48 targets,
  every budget share inside its budget) and of revision B (44 of 44 targets;
  its budget shares are open, below).

Open:

- Revision B's budget shares (`signoff/pending`), missed by three sets of
  fixes: the top's wire to the requantizer's scan chain 19 takes 125.1 ps at
  SS against the 125 ps of its list, and five egress write bits need 40.0 to
  40.1 ps after the requantizer's reference at FF against its guarantee of
  40 ps, so `make signoff`'s shares of revision B fail by up to 0.1 ps while
  the flat slack of those paths is +271.1 ps and +47.8 ps or more. Revision B's
  requantizer has a tree of its own, whose mean latency is 8.4 ps longer at FF
  and 6.6 ps at SS than revision A's, and the top's ECO can put its clock pin 11.6 ps after the top's
  registers at FF (425 hold shares then miss by up to 2.8 ps, as in release
  1.3's first run) or, with its delay buffer removed, 0.6 ps after at FF and
  15.7 ps before at SS (these eleven miss): no buffer of the kit adds less than
  8.7 ps at FF in front of that pin, so it cannot be moved by less. Scan lists measured over
  revision B's top as well laid every level out anew and missed three of
  revision A's targets (run record Revision B's clock rebalance).
- The partitions' budgets count from the register nearest each level's mean
  clock arrival, which moves from one layout to the next (up to 25.5 ps apart
  at SS between levels). The minimum budgets therefore keep only 3.0 to
  6.0 ps of margin at the die pins, the lane sums and the requantizer's
  outputs, and the scan chains' lists are measured, not derived, so a new
  layout of the top can exceed them (a trial top did by up to 18 ps on seven
  chains against lists from three layouts). `make signoff` fails on either.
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
- Revision B adds 2,324 cells to revision A's requantizer against the
  requirements' estimate of about 2,000 (design review, case B1).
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
scan check with its test on altered spares, and the latency and utilization
targets.

| Command | What it does |
|---|---|
| `make test` | The tests of continuous integration, about 18 minutes |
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
