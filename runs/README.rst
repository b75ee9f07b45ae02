Runs
====

One row for each run that decided something, newest last. Slack is the worst
setup slack of the functional mode at the slow corner and hold the worst hold
slack at either corner, both in picoseconds, from the level named. Overflow is
global routing's, DRC the router's and the deck's markers, and area the die's.
Each record gives the report lines, the diagnosis and the fix.

===  ==========================  ============  ================  ==============  =========  ============  ========  ============  ==============
Run  Record                      Commit        Stage reached     WNS (ps)        TNS (ps)   Hold (ps)     Overflow  DRC           Area (um²)
===  ==========================  ============  ================  ==============  =========  ============  ========  ============  ==============
1    First synthesis and the     1dd93a4       synthesis         -9,             not run    not run       not run   not run       netlists
     accumulation width                                          requantizer                                                      90,642 cells
                                                                 estimate
2    Requantizer outline         not recorded  global placement  -73.8,          -436.6     not run       0         not run       12,681 of
                                                                 requantizer                                                      rows,
                                                                                                                                  requantizer
3    First routed databases,     473af63       GDS, every level  +17.9,          0          +4.3          0         0 (router)    48,936
     rounds 1 to 9                                               requantizer
4a   Whole sign-off of revision  6ad2da6       sign-off, every   +18.3, slice    0          +5.6, slice   0         0, lvs        49,853
     A, first pass                             level                                                                failed
                                                                                                                    (wells)
4b   Whole sign-off of revision  9dca02a       sign-off, every   +59.6, top      0          -8.5, top     0         0             49,853
     A, second pass                            level                                        ports
4c   Whole sign-off of revision  9ed9b6d,      partitions PASS,  +14.5, slice    0          +6.8,         0         0             49,853
     A, final pass               9c0cd07 top   top OPEN                                     requantizer
5    Link restart model          e2c373c       model check       not timed       not timed  not timed     not run   not run       not run
6    Revision B requantizer      7de1924       synthesis         +57.8,          not run    not run       not run   not run       netlist
     synthesis                                                   rounding stage                                                   56,085 cells
                                                                 (ideal clocks)
7    Egress restart model        4d3c7fd       model check       not timed       not timed  not timed     not run   not run       not run
8    Hold repair at its causes   8e36d3a       GDS, every level  +27.2, top      0          +11.0, top    0         0 (router)    49,853
9    Mutants of the top          920796c       mutants check     not timed       not timed  not timed     not run   not run       not run
10   Whole sign-off of both      48cdfb0       sign-off, every   +14.1,          0          +5.5, flat    0         0             49,853
     revisions                                 level, both       requantizer B              (FF)
                                               revisions PASS
11   Revision B random source    467f076       GDS, both B       +9.0,           0          +11.0, top B  not       0 (router)    49,853
                                               levels            requantizer B                            recorded
                                                                 (ECO)
12   Whole sign-off of release   9b182d4       sign-off, every   +21.5,          0          +5.5, flat    0         0             49,853
     1.1                                       level, both       requantizer B              (FF)
                                               revisions PASS
13   Power breakdown of release  9b182d4       sign-off, every   +21.5,          0          +5.5, flat    0         0             49,853
     1.1                                       level (read)      requantizer B              (FF)
14   Power and hold recovery     6ad2da6 to    GDS, every level  +9.9,           0          +7.0, slice   0         0 (router)    49,853
                                 457bd33       (trials)          requantizer B
15   Whole sign-off of release   457bd33       sign-off, every   +9.9,           0          +5.2, flat    0         0             49,853
     1.2                                       level, both       requantizer B              (FF)
                                               revisions PASS
16   Hold repair of failing      d3aa7e8,      sign-off, every   +14.0,          0          -0.6, flat    0         0             49,853
     ends only (second and       a6d96e8,      level (second     requantizer B              (FF),
     third sets, dropped)        trial         set); GDS                                    second set
                                               (third)
17   Hold repair of revision     3a7b9c7       sign-off, every   +14.0,          0          +1.8,         0         0             49,853
     B's requantizer (fourth                   level, both       requantizer B              requantizer
     set)                                      revisions PASS                               B (FF)
18   Partition budgets and       550c1bf       sign-off, every   +20.6, slice    0          +6.3,         0         0             49,853
     spare cells (release 1.3)                 level, both                                  requantizer
                                               revisions PASS                               (FF)
19   Revision B's clock          56496b4       sign-off, every   +20.6, slice    0          +6.3,         0         0             49,853
     rebalance (release 1.3)                   level, both                                  requantizer
                                               revisions PASS                               (FF)
20   Residual release and        0607a49       sign-off, every   +20.2,          0          +7.4, top     0         0             49,853
     outbound gather (release                  level, both       requantizer B              (FF)
     1.3.1)                                    revisions PASS
21   Outbound group rate         f1aefa8       sign-off, every   +20.6, slice    0          +5.0, top B   0         0             49,853
     (release 1.3.2)                           level, both                                  (FF)
                                               revisions PASS
22   Outbound groups of mixed    081cbf6       sign-off, every   +14.1,          0          +6.2, top     0         0             49,853
     lengths (release 1.3.3)                   level, both       requantizer                (FF)
                                               revisions PASS
23   Outbound groups of mixed    5e02842       sign-off, B top   +20.6, slice    0          +7.1, top     0         0             49,853
     lengths: clock tree bound                 FAIL (frozen),                               (FF)
                                               bound taken back
24   Outbound groups of mixed    7621c4f       GDS, every        +20.6, slice    0          +5.8, flat B  0         0 (router)    49,853
     lengths: the bound in                     level; slack and                            (FF)
     both revisions                            frozen PASS,
                                               shares 136 and
                                               2,186, taken back
25   Outbound groups of mixed    dcdf0ab       sign-off, every   +14.1,          0          +6.2, top     0         0             49,853
     lengths: release build                    level, both       requantizer                (FF)
     again                                     revisions PASS,
                                               also --release
===  ==========================  ============  ================  ==============  =========  ============  ========  ============  ==============

``signoff.csv`` holds the figures of the last recorded whole runs, which
sign-off's ``record`` check compares with each later run.
