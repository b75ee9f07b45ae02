Link restart model
==================

Runs: ``make model`` at commit ``3d04ca6`` on the RTL as built, and at commit
``e2c373c`` on the fixed RTL, with rumur v2025.02.02 (two threads). ``make model``
runs ``model/murphi/are_link_restart.m`` after the message model.

The model steps one header FIFO crossing of the RTL (``are_link_core``,
``are_link_remote``, the port receiver, the header FIFO, the pop bundle and the
slices' ``rptr``) through port and core resets. On the RTL as built it stops
with an error:

.. code-block:: text

   The following is the error trace for the error:

   	credits due exceed the FIFO depth

   	1 error(s) found.

The cause is in the port receiver. While its link is in CLEAR, ``freed`` takes
``wptr_next`` at every edge, but ``wptr`` reaches 0 only three edges into the
clear, through the registers ``clear`` and ``clear_q``. If a core reset reaches
the port side in the first two edges of its clear, the link drops to HALT with
``freed`` at the old write pointer, and the delayed clear still sets ``wptr`` to
0. At the next clear ``emptied`` is ``wptr - freed``, minus the old write pointer
modulo 128, so ``due`` falls by that amount. The port then withholds those
credits for good, or grants more than 64 when ``due`` wraps, and the sender can
overwrite entries. A port reset hides the error, because its clear sets ``due``
to 64. A core reset asserted within a few core cycles after the core side reaches
DONE causes it, because the port side can see ``ready`` one or two edges before
the reset.

The trace below is the shortest one in which the port reset is asserted only at
power-up and the core reset twice after it. It was found with a copy of the model
restricted to those resets. The model's FIFO holds two entries, so pointers count
modulo 4.

=====  =====  ==============================================================
Edge   Clock  Event
=====  =====  ==============================================================
1-31   both   power-up restart, core side in RUN at edge 31
34     port   a packet is written at entry 0, ``wptr`` is 1
38-45  core   the head is read, popped, and the lane entry is read
47     core   first core reset asserted
48     port   the pop arrives, ``freed`` is 1
51     core   core reset released
54     port   port side sees the reset, HALT
59     core   CLEAR on the echo
64     port   the sender sends, the packet is dropped at edge 67 (``due`` 1)
65     core   DONE, ``ready`` rises
68     core   second core reset asserted
69     port   ``ready`` reaches the port side
71     port   CLEAR, while the reset reaches the port side's synchronizer
73     port   HALT after one clear edge, ``freed`` stays 1, ``clear`` is set
77     core   CLEAR on the echo
78     port   ``clear_q`` sets ``wptr`` to 0
83     core   DONE
88     port   CLEAR
90     port   ``emptied`` is 0 - 1, and ``due`` would reach 4 in a FIFO of 2
=====  =====  ==============================================================

In the RTL the last step sets ``due`` to 1 + 127 modulo 128, which is 0, so the
credit of the dropped packet never returns.

The fix was applied in commit ``5b8e216``. In the port receiver ``freed`` now
takes ``wptr_next`` and ``emptied`` counts ``wptr - freed`` while the link is in
CLEAR and also while ``clear_q`` is set, so both follow the write pointer until
the delayed clear has zeroed it. The model was brought to the fix in commit
``11978e3``, and ``make model`` at ``e2c373c`` passes every check:

.. code-block:: text

   	No error found.

   	1286871 states, 3430501 rules fired in 17s.

=====================================  ================  =================  ========
Port receiver                          States            Result             Run time
=====================================  ================  =================  ========
as built (``3d04ca6``)                 0.3 to 0.5 M      credits due        5 s
                                       when it stops     exceed the depth
fixed (``5b8e216``, run at             1,286,871         no error           17 s
``e2c373c``)
=====================================  ================  =================  ========

With the fix the link is up on both sides within 21 port cycles after the later
reset is released. Before the fix was applied, a copy of the model with the
same change gave the same count of states, and the following faults, each
planted in a further copy of it, were reported:

* a port clear of one cycle: ``port resumes before the cleared pop pointer
  arrived``,
* the core side leaving DONE without ``up``: ``core resumes before the cleared
  write pointer arrived``,
* a core reset that clears the pop pointer: ``pop pointer jumps while the port
  uses it``,
* a port reset that clears ``wptr``: ``write pointer jumps while the core uses
  it``.

A core clear of one cycle and a port side that takes ``ready`` without
``seen_low`` gave no error, so at these clocks the port side's six-cycle clear
covers both. With a port clock allowed to run up to twice as fast as the core,
the core side missed the port side's echo after overlapping resets and stayed in
HALT (specification, section Model check).

Not checked: the egress crossing and the ring reset, the other ports, the reset
synchronizers ahead of the reset registers, a metastable second synchronizer
flop, and the seven-bit arithmetic, which was worked out from the RTL rather
than modeled. The planted faults were not run again on the committed model. The
bound of 21 port cycles holds for the fixed RTL only, because the model as built
stops at its first error. The testbench's ``core_reset`` run now sweeps a second core reset over 1 to 24
core cycles after the first release. On the RTL before the fix it failed at a
gap of 9 cycles::

    ERROR at 7841.993 ns: credits held 46 46 64 48 after a second core reset 9 core cycles after the first release, expected 64 each

and lost credits at 10 and 11 and granted 65 at 12. On the fixed RTL it passes at
every gap (design review, case C4).
