Egress restart model
====================

Run: ``make model`` at commit ``4d3c7fd``, with rumur v2025.02.02 (two threads).
``make model`` runs ``model/murphi/are_egress_restart.m`` after the message and
restart models, which gave the same counts of states as at ``e2c373c``
(740,634 and 1,286,871, no error, in 71 s and 20 s). The three models took
3 min 3 s.

The model steps the egress FIFO's crossing of the RTL as built
(``are_link_core`` and ``are_link_remote`` in ``are_egress_fifo``, the write and
read pointers, the entry held at the memory output, the ring credit count, the
slots returned to the pop control and its slot count) through ring and core
resets asserted at any edge. It finds no error on the RTL:

.. code-block:: text

   	cover "ring reset with an entry in the FIFO" hit 176038 times
   	cover "core reset with an entry in the FIFO" hit 136972 times
   	cover "both resets with an entry in the FIFO" hit 242169 times
   	cover "FIFO full" hit 327256 times
   	cover "egress write dropped" hit 992095 times
   	cover "entry sent during a core reset" hit 23888 times
   	cover "drained after settling" hit 332 times
   	No error found.
   	5050608 states, 14746268 rules fired in 81s.

A copy of the model with a cover for each value of its two counters reached a
restart of 20 ring edges and a drain of 22, so the limits of 21 and 23 ring
cycles are the tightest that pass.

The first version of the model let up to two reserved blocks wait in the
requantizer's pipeline for any number of cycles. It also found no error, with
12,508,375 states in 307 s, which is over the five-minute limit of ``make
model``. The committed model therefore takes the egress register one edge after
the reservation.

Planted faults
--------------

Each fault below was planted in a scratch copy of the committed model, and
the copies were run on one thread each, two at a time. Each stops with the
error given.

==========================================================  ==============================================  ==========  ========
Fault                                                       Error                                           States      Run time
==========================================================  ==============================================  ==========  ========
slots of the FIFO returned at a clear after a core reset    egress slots exceed the FIFO depth              12,734      0 s
ring side's clear of one cycle                              ring side resumes before the cleared write      2,055,671   61 s
                                                            pointer arrived
ring reset clears the read pointer                          egress read pointer jumps while the core side   651,749     19 s
                                                            reads it
core reset clears the write pointer                         egress write pointer jumps while the ring side  902,401     27 s
                                                            reads it
ring reset keeps the ring credit count                      ring credits match the credits granted          88,540      1 s
a send that keeps the entry held                            entry sent out of order                         1,975,570   61 s
a dropped write that returns no slot                        the FIFO drains and every slot and credit       3,291,847   100 s
                                                            returns
core side that leaves DONE without ``up``                   core side resumes before the cleared read       867,219     24 s
                                                            pointer arrived
``read_seen`` not cleared by the core side's clear          egress slots exceed the FIFO depth              2,280,130   70 s
ring side's clear that keeps the held entry                 entry sent out of order                         4,938,716   152 s
==========================================================  ==============================================  ==========  ========

Other clocks
------------

Two scratch copies were run outside the clock ratio that the model assumes, on
one thread each. Neither result applies at the specification's clocks.

* With the core clock up to three times as fast as the ring clock, the copy
  stops with ``the link comes back up`` after 5,129,300 states (173 s). Right
  after power-up a core reset is asserted and released within three core
  edges between two ring edges. The ring side never sees it and never raises
  ``echo``, so the core side waits in HALT for good.
* With the ring clock faster than the core clock but less than twice as fast,
  and the order of edges after an old value left free, the copy stops with
  ``core side resumes before the cleared read pointer arrived`` after 5,579,646
  states (177 s, restart and drain limits raised to 60). The ring side's clear
  of six ring cycles ends while the core side is still in CLEAR, and a second
  ring reset of two ring cycles follows at once. The core side reaches DONE
  before it sees that reset, takes the ``up`` raised just before it and runs,
  while the ring side, out of reset, takes ``ready`` and clears its read
  pointer.

Note
----

An entry written before a core reset can still leave on the ring while the
core is in reset, until the ring side sees the reset through its synchronizer
(cover ``entry sent during a core reset``). The interface document (section
Resets, core reset alone) says that ``ring_valid`` is 0 until new entries
arrive, which holds only from the cycle in which the ring side halts.

Not checked: the requantizer's pipeline of 11 cycles and the pop rules, the
header FIFO crossings, the reset synchronizers ahead of the reset registers, the
receiver's wait of eight ring cycles before its first credit, clocks
outside the ratio that the model assumes (specification, section Model check),
a metastable second synchronizer flop, the entry contents and the seven-bit
arithmetic of the slot count.
