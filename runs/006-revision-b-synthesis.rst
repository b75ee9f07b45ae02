Revision B requantizer synthesis
================================

Run: ``make synth-are_requant`` and ``make synth-are_requant_b`` at commit
``7de1924``, four threads, slow corner libraries of the three flavours and the
requantizer's functional constraints, then ``make equiv-are_requant_b``. The
netlist of revision A from this run is byte for byte the one built from the
frozen RTL.

Revision B keeps A's pipeline. Each lane's generator state is loaded at edge 9
beside the normalized value, the stochastic decision is taken in the rounding
stage that loads the egress register at edge 10, and the latency stays at 11
cycles (``make latency SIM_RTL_DIR=build/rev_b/rtl``: 256 data blocks and 8
answers, all 11 cycles). The spare register stage was not needed.

==========================  ==========  ==========  ========
Figure                      A           B           Change
==========================  ==========  ==========  ========
cells                       50,107      56,085      +5,978
registers                   9,463       10,538      +1,075
area, macros included       9,533.2     10,399.7    +866.4
cell area, macros left out  6,781.2     7,647.7     +866.4
starting utilization        51.3%       57.9%       +6.6
SLVT share                  6.6%        5.8%
rounding stage slack (ps)   +161.5      +57.8       -103.7
residual stage slack (ps)   -99.5       -79.2
estimate of the layout      met, 2 ps   met, 4 ps
==========================  ==========  ==========  ========

The stage slacks come from ``round_slack.txt`` and take ideal clocks before any
buffering, like ``clock_slack.txt``. The residual stage of A already reads
negative there and is met by the estimate of the layout. The utilization is
the cell area over the 13,219 um² of rows in the requantizer's outline, which
revision B keeps.

The first patch (commit ``d29bc72``) wrote the stochastic carry as one 16-bit
addition, and synthesis built it as a ripple of complex gates:

.. code-block:: text

   rounding -21.4 g_lane[19].u_round.element[4]$_DFF_P_/D

The carry is now merged in a tree of four levels, which gave +51.7 ps and 980
fewer cells (``9019ae5``). Feeding the lanes the seed from the answer pipeline
in place of four registered copies then removed 127 registers (``7de1924``,
the table above).

Synthesis estimates that the layout meets the clock with 4 ps to spare, and
the equivalence check proves B's netlist equal to the patched RTL (exit 0,
excerpts in Tools, section Log excerpts). The same job with revision A's RTL as
the reference finds them different (exit 1), so the check can fail.

The generators are the bulk of the growth: 1,024 of the 1,075 new registers
hold their states (313 um² of flip-flops in all), and their steps add 1,074
exclusive ORs (172 um²). The specification's estimate of 2,000 instances and 270 um² for the rounding
stage is therefore exceeded about three times, and the start at 57.9% lies
above the 55% that the section Utilization allows in the same outline. The
20 scan chains hold the 10,538 registers with at most 527 in a chain.

Revision A's testbench on B's RTL (``make bench SIM_RTL_DIR=build/rev_b/rtl``)
passes ten runs and fails two, which the simulator's four-state runs
(``make sim``) repeat:

===========  ======  =====================================================================
Run          Result  Cause
===========  ======  =====================================================================
``buckets``  fail    the fourth bucket sets the mode bit, so its blocks round
                     stochastically, and the answer of that ``BUCKET`` write keeps bit 16
``config``   fail    the identity reads 0x4152450B, ``BUCKET`` keeps bit 16 and ``SEED``
                     reads back the value written
others       pass    mode 0 traffic, resets and stalls behave as in A
===========  ======  =====================================================================

Not checked here: the layout and sign-off of revision B, and the testbench
runs of revision B, which are written separately.
