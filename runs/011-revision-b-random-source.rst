Revision B random source
========================

Runs: ``make synth-are_requant_b equiv-are_requant_b group-area-b views-requant-b
top-b`` and ``make round-slack-session-b FLAT_INPUT_B_are_requant=routed`` at
commit ``467f076`` (RTL patch of ``bd66648``), synthesis on six threads and the
layout on eight, then sign-off as listed under Sign-off. The figures before are
those of release 1.0 (commit ``48cdfb0``, run records Revision B requantizer
synthesis and Whole sign-off of both revisions).

Cause
-----

Release 1.0 gave each of the 32 lanes its own 32-bit xorshift generator. The
1,024 state flip-flops, their steps and the choice between load and step in
every lane added 866.4 um² to revision A's 6,781.2 um², so B's requantizer
started at 57.9% in A's outline against the specification's 55%, which allows
489.2 um² (design review, case B1). The lanes' seeds differed by a constant, so
``u_i ^ u_j`` did not depend on the seed (case B4).

Fix
---

One random source now serves all lanes (specification, section Stochastic
rounding). Its 32-bit xorshift state steps as before, and lane ``i`` takes
``H ^ a_i * L`` from the state's halves in GF(2^16), which needs XORs only and
ties no two lanes. The budget was derived in the section Utilization before the
RTL, and the review of the new text (cases B8 to B15) showed that the lane
values do not fit inside the rounding stage beside the carry (case B9). Each
lane's value is therefore formed from the state that the register is about to
load and registered beside its lane, which costs 512 flip-flops and keeps the
latency at 11 cycles. The carry of the round-up decision and the seed register
moved into modules of their own, so that ``make group-area-b`` can report each
group from a synthesis that keeps them apart.

The check of the targets judges B's start against 55% like the other targets.
On the release 1.0 build of B it fails:

::

    start utilization are_requant   <= 55%   57.9%   build/rev_b/are_requant/macros.out   FAIL   +2.9 points, of 13219 um2 of rows

Figures
-------

===================================  ==================  ==================  ==========
Figure                               Before              After               Budget
===================================  ==================  ==================  ==========
cells, synthesized                   56,085 (+5,978)     53,231 (+3,124)
registers                            10,538 (+1,075)     10,052 (+589)
cell area, macros left out           7,647.7 um²         7,207.6 um²
added to revision A                  866.4 um²           426.4 um²           489.2 um²
starting utilization                 57.9%               54.5%               55%
random source, kept apart            818.4 um²,          282.6 um²,          290 um²
                                     5,732 cells         1,750 cells
round-up decision, kept apart        not a module        91.5 um², 736       120 um²
                                                         cells
seed load, kept apart                not a module        22.0 um², 169       25 um²
                                                         cells
rest (mode, strobes, wider leading   not a module        29.3 um²            10 um²
one)
rounding stage slack, synthesis      +57.8 ps            +49.6 ps
rounding stage slack, layout         +87.8 ps            +82.8 ps (routed)
latency                              11 cycles           11 cycles           14
throughput, all blocks in mode 1     100%                100%                99.5%
===================================  ==================  ==================  ==========

The groups come from ``make group-area-b``, a synthesis that keeps the group
modules apart and so cannot share logic across their borders. Its whole level
is 7,206.6 um², within 1 um² of the flat netlist. Before, only the lane
generators were modules, and kept apart they took 818.4 um² against their
share of about 485 um² in the flat netlist, because each lane then builds its
own seed logic. The rest, 29.3 um², lies above its line of the budget, which
left out the 17th bit of the rounded-up complement's leading one in each lane.
The whole stays 62.8 um² under the 489.2 um² that 55% allows.

The worst rounding paths start at the normalized fraction's registers and the
mode bit's copies (``build/checks/round_b/paths.txt``), as in the first design,
because the lane values now come from registers too. Formed inside the stage, in
a trial synthesis before the review, the values had left +22.5 ps before any
wire across the partition.

Layout
------

B's requantizer was laid out again by A's floorplan, pin and grid scripts:

::

    start utilization 54.5% of 13219 um2 of rows (target 51%)
    == are_requant cts      worst slack max -12.9   worst slack min 6.2
    == are_requant route    worst slack max 9.3     worst slack min 5.5
    == are_requant eco      worst slack max 9.0     worst slack min 11.2

The top's ECO on A's routed top with B's views changed 120 cells and ended at
+27.2 ps setup and +11.0 ps hold.

Mutants
-------

Sign-off draws its mutants from the design's sources, so the new modules gave
both B levels a new draw. On the tests of release 1.0 with the new source's
tables, ``are_requant_b`` caught 29 of 30 and ``are_top_b`` 26 of 30 (run with
``--only lock,design,bench,mutants``), against 30 and 27 at release 1.0.

Requantizer survivor 29 holds ``stage_valid`` at 1 in the skid selection of the
outbound residual stream. The output register then loads the stale skid data
when the fabric refuses a beat for exactly one cycle while the read stage is
empty and the next group's scale beat enters it in the following cycle. Random
refusals never met that moment. Revision B's ``stalls`` run now builds a backlog
and refuses the last beat of each outbound group once (12 groups). With the
mutation applied by hand to a copy of the RTL the run fails:

::

    ERROR at 2081.205 ns: outbound residual tag 876: scale b1, expected 00

The top's four survivors of the whole draw are not seen at the ports, by the
reasons below, so its figure stands at 26 of 30 (86.7%), one below release
1.0's, and 18 of 20 in control logic, as at release 1.0.

=======  ===========================================  ===============================================
Number   Mutation                                     Why no port sees it
=======  ===========================================  ===============================================
1        ``exponent > NEXT_EXPONENT`` held at 0 in    A lane's exponent can exceed 15 only at a scale
         lane 15's overflow term                      clamped at 254, where the lane is saturated
                                                      already and its residual rounds to the top code
                                                      with or without the term. Sixteen blocks at
                                                      scale 254 (``numerics_b.hex``) pass with the
                                                      mutation applied to a copy of the RTL.
14       counter 0 (``BLOCKS``) never saturates       reaching 0xFFFFFFFF takes 2^32 data blocks, and
                                                      a counter can only be cleared
18       slice 1's registered core reset held at 1    the link clear after every core reset clears the
                                                      slice's read pointers through ``pop_clear``, and
                                                      its data registers are overwritten before use
27       test enable held at 1 on slice 2's sum       the sum register changes only after its aligned
         register gate                                inputs change, which its enable already lets
                                                      through
=======  ===========================================  ===============================================

Numbers 18 and 27 were run by hand on copies of B's patched RTL from the release
build, each mutation applied to all four slices (``core_rst_n_q <= 1'b1`` and
the sum gate's ``test_enable`` tied to 1), with B's bench built by ``make bench
SIM_RTL_DIR=COPY SIM_TB_DIR=build/rev_b/tb SIM_DESIGN=designs/are_top_b.json``:
all twelve runs pass for both. The same bench on a copy with the registered
reset held at 0 fails its runs, so the copies were the ones simulated.

Number 14 was first judged by reading the RTL. It was then run by hand in the
same way, on a copy of B's patched RTL from the release build at ``9b182d4``
with counter 0's saturation term tied to 0 (``(i == 0) ? 1'b0 :
(&counter[i][31:3])`` in ``are_config.sv``), in B's ``config`` run of ``make
bench``. That bench binds the probes, which preload the counters just below
their top, and the run fails:

::

    ERROR at 3450.614 ns: counter 0003 reads 00000017 after 31 events from fffffff8, expected ffffffff

The same run on the unchanged copy passes and reads ``ffffffff``. Sign-off's
bench compiles the design without the probes, because its mutant runs simulate
a flattened netlist in which the counters' names are gone, so there the counter
counts from zero and the survivor stands. By the reasons in the table, read in
the RTL, and by these hand runs, numbers 1, 18 and 27 leave the ports
unchanged: a lane exceeds exponent 15 only at scale 254, where the residual's
scale gain is 2 and its code saturates without the term; the link clear after
every core reset does what the slice's registered reset does; and the ungated
sum register reloads the value it holds. Number 14 is out of reach of
sign-off's bench: 2^32 blocks, or a preload that only the probes can make.

Sign-off
--------

The whole sign-off of release 1.1 (run record Whole sign-off of release 1.1)
rebuilt both B levels from a clean clone of ``9b182d4``, with the layout on five
threads, and gave:

::

    SIGNOFF PASS are_requant_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS are_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    start utilization are_requant                <= 55%        54.5%      build/rev_b/are_requant/macros.out          PASS    -0.5 points, of 13219 um2 of rows
    rounding stage setup slack, slow corner      >= 0 ps       88.2 ps    build/checks/round_b/result.txt             PASS    signoff layout, at g_lane[30].u_round.element[2]$_DFF_P_/D; revision A 134.5 ps (signoff); goal 136 ps in revision A
    all 29 targets pass

=================  ========  ========  ========  ======  ==========  =======
Level              Setup SS  Hold FF   Drop      Placed  Mutants     Control
=================  ========  ========  ========  ======  ==========  =======
``are_requant_b``  +21.5 ps  +10.7 ps  0.842%    62,140  100%        100%
``are_top_b``      +35.5 ps  +8.4 ps   1.742%    16,219  86.7%       90.0%
=================  ========  ========  ========  ======  ==========  =======

B's requantizer came out of routing at -28.3 ps on five threads, and its ECO
ended at +9.0 ps setup and +11.2 ps hold, as in the run on eight threads above.

The first partial sign-off of B's requantizer did not check power and drop: it
simulated the workload with the tables of the old random source and stopped on
its first stochastic block. In the whole sign-off, with the new source's
tables, both pass.
