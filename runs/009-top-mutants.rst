Mutants of the top
==================

Runs: sign-off's mutants check of ``are_top``
(``signoff run signoff/are_top.toml --only mutants``) at commit ``920796c``, against
the whole sign-off's figure at ``9c0cd07``, and the coverage check of the same level
at commit ``29dc8de``, which differs from ``920796c`` only in the open items.

At ``9c0cd07`` the bench caught 25 of the 30 mutants of the whole draw, one short of
85%. One survivor, number 26, inverts bit 0 of the core side's next state in HALT
in ``u_header1.u_link``. That core side leaves HALT as soon as it is out of reset
and the port is neither in reset nor echoing, instead of waiting for the echo of
the core reset. After a short core reset it clears one or two core cycles early,
and the port's first credit comes one port cycle early at most phases of the port
clock and two at some. No run failed on it, because no check bounded the restart
from below after a core reset.

The testbench now follows each port's restart after a core reset that no other
reset comes within 100 ns of, on its own clock edges, as the specification
describes it (section Verification). It fails the run if the port returns a credit
before the edge at which its link can run again. The ``core_reset`` run pulses the
core reset alone at eleven phases of the port clocks, one tenth of a port cycle
apart. On the RTL every first credit comes 1.5 ns after that edge (one port edge
and half a cycle to the sampling edge), in 74 port restarts. With the mutation
applied by hand to a copy of the RTL, ``make sim TEST=core_reset`` fails:

.. code-block:: text

   ERROR at 2242.349 ns: port 1 returned a credit at 2241.848 ns after the core
   reset at 2222.855 ns, before its link can run again at 2242.348 ns

The same check catches control mutant 93, which drops ``!remote_rst_n`` from
the HALT condition of ``u_header0.u_link`` and so also clears without the echo.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 222 s
           fail pending/all: nothing fails under the pending row are_top:mutants:all: remove the row

=====================  ===========  ===========  =====
Draw                   ``9c0cd07``  ``920796c``  Bar
=====================  ===========  ===========  =====
all                    25 of 30     26 of 30     85%
                       (83.3%)      (86.7%)
control                17 of 20     18 of 20     70%
                       (85%)        (90%)
=====================  ===========  ===========  =====

The row of the open items was removed after this run. Coverage stays at 100% of
lines and 99.7% of branches (3 of 3 items passed, 47 s).

Four mutants of the whole draw and two of the control draw survive. For each but
number 13, an output trace of every port of the design (credits, the ring pins and
both memory streams) was compared edge by edge in all twelve runs between the RTL
and a copy with the mutation applied by hand. Number 0 was applied to every lane
and number 25 to every slice, and the others to the instance that the draw names
(number 103 at stage 5, which is the one drawn). Every trace was equal.

======  ====================================================================
Number  Why no test at the ports sees it
======  ====================================================================
0       The term ``exponent > 15`` only adds to the residual's overflow case.
        A lane above the top binade occurs only at scale 254, where the
        residual gain is 2, so its error exponent is 15 or more and the
        error's own rounding saturates the code at 0x7E with the same sign.
13      ``BLOCKS`` saturates only after 2^32 data blocks, at most one a core
        cycle. That is about 3.9 s of the design's time, or about three days
        of simulation at the bench's 13 to 20 us a second, against the
        bench's limit of 40 s a run.
17      Slice 1's read side misses the core reset, but the pop bundle that
        drives it is reset in the same cycle, so it only completes one read
        of the last pop into registers that the next data block reloads. Its
        ``rptr`` is cleared by ``pop_clear``, which every restart after a core
        reset sends before that port is popped again.
25      The slice's sum register then loads on every core edge, but its input
        is a function of the aligned registers alone, which change only on a
        read. Every extra load writes the value that the register already
        holds, so only the power differs.
100     ``seen_low`` is then also set while the port side sees the core in
        reset. The core reset clears ``ready``, which stays low for at least
        five core cycles after the release and crosses in the same
        synchronizer as the reset, so the port side sees it low after the
        release in either case.
103     The align stage's clocks also open for a configuration answer at
        stage 5. Every data block and residual pass loads those registers
        again on its own way through the stage, so the extra loads are never
        read.
======  ====================================================================

A second mutants run between these two is not counted. The test tables were
regenerated while it ran, so some runs read a table cut short, and one mutant
was caught through the short table.
