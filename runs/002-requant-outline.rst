Requantizer outline
===================

Run: ``make place-requant`` at the plan's outline (186.6 x 52.7 um) with the
first full requantizer netlist (44,101 cells at ``ACC_WIDTH`` 24).

Global placement stopped with GPL-0301. The rows left beside the ten
128x64 SRAMs and their halos hold 5,417 um2, and the standard cells need
5,911 um2, 110% of the rows before the flops are swapped for scan flops and
121% in an earlier netlist. No placement setting can fix that: the outline
was sized for 24,000 instances, and the synthesized requantizer is twice
that.

The slices, planned at 18,000 instances each in 41.5 x 136.1 um, placed at
30.3% starting utilization against the target of 53%. The fix moves height
from the slices to the requantizer inside the same die, so that each
partition starts at its target:

==============  ==================  ===================  ===================  ===========
Partition       Cell area (um2),    Rows needed at the   Outline (um)         Start util.
                ACC_WIDTH 28        target (um2)                              target
==============  ==================  ===================  ===================  ===========
are_slice       1,472.5             2,778 (53%)          41.472 x 97.2        53%
are_requant     6,493.8             12,733 (51%)         186.624 x 91.8       51%
==============  ==================  ===================  ===================  ===========

The row area beside the macros was taken from the first floorplans (a slice
loses 1,102 um2 to its four FIFOs, halos and short rows, the requantizer
4,151 um2), so each height follows from the rows needed plus those losses. The
slices keep their origins at y = 4.608 um, the requantizer moves to
y = 108.864 um (on the 0.576 um grid), the channel between them is 7.056 um
and the die keeps its 241.3 x 202.8 um. The plan counts revision B's
stochastic rounding at about 2,000 instances. Against 47,629 cells that is
about 4%, so B should start near 53% in the same outline, under the 55% that
the requirements allow; this is an estimate until B is synthesized.

======================  ===================  ==============
Requantizer at ACC 24    Plan outline         New outline
======================  ===================  ==============
Rows (um2)              5,417                12,681
Start utilization       110%                 47.4%
Global placement        stopped (GPL-0301)   placed
Worst slack (ps)        none                 -73.8
TNS (ps)                none                 -436.6
Global route overflow   none                 0 (284 gcell edges over the adjusted capacity, all with free tracks)
Static drop VDD / VSS   none                 0.41% / 0.45%
======================  ===================  ==============

The placed slack of -73.8 ps came from the block maximum (``block_or_s7``)
and the inbound ready register; placement had no timing repair yet, which the
next flow revision adds.
