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

**Revision A is not signed off.** Every level has been routed to GDS and run
through the whole sign-off in both modes (functional and scan shift). The slice
and the requantizer give SIGNOFF PASS. The top gave SIGNOFF OPEN: every check
passed except `mutants`, where the testbench caught 25 of 30 mutants against the
85% needed. With the core restart check added to the testbench, the mutants
check alone catches 26 of 30 (86.7%) at commit `920796c` (run record Mutants of
the top), and that row has left `signoff/pending`. The whole sign-off of the top
has not been run again since. Flat timing across the
levels passes at both corners in both modes, and all 28 targets that sign-off
does not measure pass (`make check-targets`).

RTL freeze is declared at commit `5b8e216`, the port receiver's restart fix that
the link restart model called for. Every later RTL change names its reason: a
report, a review finding or a failing test. The outlines follow the measured
cell areas at the plan's starting utilization (specification, sections Sizes and
Utilization: a slice of 1,472.5 um² of cells in 41.472 x 97.2 um, the
requantizer's 6,781.2 um² in 186.624 x 95.58 um), so the die is fixed at
241.3 x 206.6 um.

Revision B (stochastic rounding) is not built. Its room in the requantizer's
outline is an estimate (specification, section Utilization).

## Targets

The figures come from the whole sign-off runs at commits `9ed9b6d` (the
partitions) and `9c0cd07` (the top), recorded in `runs/signoff.csv` (run record
Whole sign-off of revision A), and from the project's own checks run on the
same build at `9c0cd07`.

| Target | Requirement | Measured | From |
|---|---|---|---|
| Core clock 909 ps, setup at SS with 5% OCV and 3% uncertainty | slack >= 0 | +14.5 ps slice, +19.3 ps requantizer, +45.8 ps top | sign-off `slack` |
| Port and ring clocks 1.0 ns | slack >= 0 | met, in the same runs | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.9 ps, +6.8 ps, +23.6 ps (FF) | sign-off `slack` |
| Scan shift mode, 100 MHz | slack >= 0 | +6.46 ns, +6.41 ns, +0.50 ns setup | sign-off `slack` |
| Flat timing across the levels | slack >= 0 | +19.0 ps setup, +3.1 ps hold (FF) | `make flat-timing` |
| Register skew at partition ports | <= 45.5 ps from the mean | 16.8 ps worst (slices' pop inputs) | `make flat-timing` |
| SLVT share | <= 35% of cells | 4.0% (7.6%, 1.5%, 1.3%) | `make check-targets` |
| Starting utilization | slice 53%, requantizer about 51% | 53.0%, 51.3% | `make check-targets` |
| Channels between partitions | <= 12 um | 7.056 um | `make check-targets` |
| Static IR drop per rail | <= 3%, shared 2.0% top and 1.0% each partition | 1.739% top, 0.999% slice, 0.894% requantizer; 1.73% top and slice added | sign-off `ir`, `make check-targets` |
| Latency, port FIFO pop to egress write | <= 14 core cycles | 11 | `make latency` |
| Throughput, all four ports streaming | one block per port clock | 100% | testbench `workload` |
| Placed instances | about 108,000 (estimate) | 133,237 | sign-off figures of each level |
| SRAM macros | 35 | 35 | sign-off `macros` |
| Routing layers | partitions M1 to M6 less a third of M6, top to M7, M8 and M9 power | met | sign-off `routing`, floorplan check |
| Pin edges | ports south, ring north, memory fabric east | met | floorplan check |
| DRC and LVS | no error beyond a stock block's | 0 markers, LVS clean at every level | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100% lines, 99.7% to 100% branches | sign-off `coverage` |
| Mutants caught | 85% | 93.3%, 93.3%, 86.7% (top, mutants check at `920796c`) | sign-off `mutants` |

## Closed and open

Closed:

- The specification, interface, integration notes and review table, the
  bit-exact reference model of both roundings, and the message, link restart
  and egress restart models (`make model`: no error, the egress restart model
  through ring and core resets at any edge).
- The RTL of every level at full size, `ACC_WIDTH` 28, frozen at `5b8e216`.
- The testbench: twelve runs in about 5 s, throughput 100% with all four ports
  streaming, each reset alone in mid-traffic with an access in the first cycle
  after it, the first credit of each port after a lone core reset against the
  earliest edge at which its link can run again, and the tests of the review
  table. Coverage is 100% of lines and
  at least 99.7% of branches at every level.
- Every level through floorplan, power grid, scan, placement, clock trees,
  routing, ECO and GDS, with the partitions' hand-off views (`make top`).
- The whole sign-off: SIGNOFF PASS for `are_slice` and `are_requant`, and
  every check of `are_top` but `mutants`.
- The project's own checks: the four-state check after reset (`make xcheck`),
  scan shift through all 62 chains of the top, 20 of the requantizer and 8 of
  the slice (`make scan-shift`), latency (11 cycles), flat timing across the hierarchy at both corners in both
  modes, and the 28 targets of `make check-targets`.
- The review's second set of cases: S1 (an all-zero residual takes scale 0),
  S2 (start beats and the expected tag after a core reset), S4 (the top forwards
  revision B's mode and seed) and S5 (credits follow the pop pointer) are fixed
  and tested. S3 (pointers through a reset): no reset clears a crossing
  pointer, the testbench's probes check every Gray pointer capture at the
  receiving edge that uses it, and the model of the restart as built found one credit-count fault in
  the port receiver (case C4), now fixed and tested by a sweep of a second core
  reset.

Open (each with its figure in `signoff/pending` where sign-off or a project
check misses it):

- The whole sign-off of `are_top` after the testbench's changes. Its mutants
  check alone passes at 26 of 30. The four survivors are a redundant term of
  the rounding overflow, counter saturation after 2^32 events (checked only by
  a probe of `make bench`), the slice's own core reset register and a clock
  gate's test enable held at 1 (run record Mutants of the top).
- Placed instances: 133,237 (four slices of 13,454, the requantizer's
  61,324 and the top's 18,097) against the requirements' estimate of about
  108,000. `ACC_WIDTH` was set to 28 from the synthesized counts (101,034 cells)
  before hold repair added about 17,000 buffers, most of them on input ports.
  Nothing was padded or cut.
- The slice's static drop is 0.999% against its 1.0% share, with no margin.
- Revision B: the stochastic rounding RTL, its sign-off in the same outlines
  and pins, and its hand-off views and comparison with revision A
  (`make views`, `make compare-revisions`), which wait for its routed levels.
- Weaknesses found along the way: the testbench's probes (Gray pointer steps,
  header overwrites, counter saturation) run only in `make bench` and
  `make sim`, not in sign-off's bench or on netlists; a probe judges a link as
  running at the first synchronizer stage, so a jump one or two edges before
  the link starts would pass; the fabric model restarts its grace count on a
  repeated core reset but not on a repeated port or ring reset; no test drives
  a residual of zeros with a nonzero residual scale from the fabric (rule of
  case C2); the two restart models leave out a metastable second synchronizer
  flop and hold only for a core clock faster than a port's or the ring's but
  less than twice as fast, and the egress restart model lets at most one
  reserved block be in flight in place of the requantizer's pipeline.
- Sign-off's drop analysis feeds a hardened block's current in at the middle
  of each of its supply pin shapes. The partitions therefore give their M6
  pins in overlapping 4 um pieces, so that the top's figure reflects current
  drawn along the whole strap (run record Whole sign-off of revision A).

## Building

You need the tools of the flow (`tools/README.rst` gives the tools, their
versions and which one runs each step), the sign-off command `signoff`, which
is the project's sign-off (version 1.6d was used), Verilator, Python 3 with
Tk, KLayout's Python module for the GDS merge, ImageMagick for the README
picture and, for `make model` only, the model checker rumur.

The test command is `make test`. It is what continuous integration runs
(`.ci/run`): sign-off's lock, design, bench, mutant and coverage checks at
every level, synthesis, the requantizer through placement, equivalence of that
netlist with the RTL, the early sign-off of every level, the floorplan and
scan check, and the latency and utilization targets.

| Command | What it does |
|---|---|
| `make test` | The tests of continuous integration, about eight minutes |
| `make synth` | Synthesis of every level |
| `make top` | Every level through floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS, the partitions' hand-off views first |
| `make views-slice`, `make views-requant` | A partition's LEF, Liberty for each corner (one corner a session), netlist, SPEF and constraints |
| `make views` | The hand-off views of every level of both revisions in `build/handoff/rev_a/` and `rev_b/` (`REVISION=a` for one) |
| `make compare-revisions` | Revision A's and B's requantizer and top compared in outline, pins, macros, power grid and budgets; `make compare-revisions-test` shows it failing on altered copies of A |
| `make signoff` | The whole sign-off of every level, then the project's own checks; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make sources` | The top's feed points for sign-off, from its power grid |
| `make bench`, `make sim TEST=name` | The testbench's runs |
| `make latency`, `make xcheck`, `make scan-shift LEVEL=name` | Latency, unknown-value and scan shift checks |
| `make flat-timing`, `make check-targets` | Flat timing across the hierarchy and the targets that sign-off does not measure |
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
