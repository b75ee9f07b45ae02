First routed databases
======================

Runs: ``make top`` (every level through clock tree, routing, ECO and GDS) in
eight rounds at ``ACC_WIDTH`` 28, 4 threads, the last at commit ``473af63``
with the requantizer outline of 186.624 x 91.8 um, then once more after the
outline grew to 95.58 um (the table row "run 9").

Each round was judged at global route or on the routed database, and the fix
of its first failure went into the next one.

* Round 1: detailed routing of the requantizer stopped on 14 pins without
  access. Its M6 pins fell on the M6 supply strap tracks, so the pin script
  now keeps them off those tracks.
* The slice's first route left 70 M6 supply spacing faults at vias on M5
  strap stubs along the core edge. The grid script keeps strap rows clear of
  the core edges and skips partial crossings.
* Round 2: 965 to 1,197 M4 faults on the pins of three requantizer SRAMs.
  M5 wires running along each pin edge took the vias that the M4 pins needed.
  A 0.4 um M5 obstruction along each SRAM pin edge removed them.
* Rounds 2 and 3: route and ECO judged timing without the extracted
  parasitics, because the extraction never reached the timer. Every stage
  now writes and reads a SPEF for each corner.
* Rounds 2 and 3: the top's global route failed where hold buffers of the
  memory fabric ports crowded the channel under the requantizer. The east
  strip now keeps 2.9 um of rows for them.
* Rounds 3 to 6: the requantizer missed setup by 46 to 82 ps, only on paths
  from the memory fabric ports (worst ``mem_out_ready`` to the outbound clock
  gate enable, -56.9 ps at route). The port budget left 159 ps inside the
  partition. The top's share of these short paths was cut to 100 ps (commit
  ``aa64b6f``), which cleared them.
* Round 6: the SRAM clock pins had 96 ps of slew against the 60 ps limit.
  Each SRAM clock pin now has its own buffer.
* Round 7: five M6 supply faults at the top, fixed by the partial-crossing
  rule.

Sign-off's ``--only slack,electrical`` on round 8 (ps, setup / hold):

===========  ===========  ===========  ============  ============
Level        func SS      func FF      shift SS      shift FF
===========  ===========  ===========  ============  ============
are_slice    18.3 / 26.8  92.6 / 5.6   6455 / 26.8   6583 / 5.6
are_requant  17.9 / 28.2  160.4 / 4.3  6403 / 28.2   6548 / 4.3
are_top      33.9 / 28.2  238.9 / 6.3  345.8 / 28.2  622.1 / 6.3
===========  ===========  ===========  ============  ============

The worst clock-pin slew at the typical corner was 28 ps (slice), 41 ps
(requantizer) and 27 ps (top), against 60 ps.

Round 8 left the requantizer at 54.2% starting utilization, outside the band
of 51% plus 2 points that the floorplan check holds, because the RTL had grown
to 50,838 cells after its outline was derived. The outline grew from 91.8 to
95.58 um (51.3% of 13,219 um2 of rows) and the die from 202.8 to 206.6 um.

Hold repair added about 8,000 buffers to the requantizer, 2,900 to the top
and 830 to each slice, most of them on input ports, whose hold budget counts
from the mean clock arrival with no external delay. With them the design
holds about 133,000 placed cells, not counting taps and fill, against the
plan's 108,000. The accumulation width was chosen from the synthesized
counts before these buffers were seen (record 001).

Not checked in these rounds: DRC, LVS, IR drop at sign-off and flat timing.
The top's static drop in the flow's own analysis was 2.17% (VDD) and 2.50%
(VSS) against its 2.0% share.
