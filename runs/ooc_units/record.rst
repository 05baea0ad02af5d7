==========================================================
 Out-of-Context Timing of the Units
==========================================================

1 Runs
======

Each unit was synthesized alone and placed and routed with
``nextpnr-ecp5 --out-of-context`` and the static placer on commit 19bb387,
whose RTL is that of commit 0cba99a. The targets carry about a third of
margin over the real clocks (66.7 MHz for the 50 MHz word clocks, 166.7 MHz
for the 125 MHz SDRAM clock, 80 MHz for the 60 MHz bus clock), which a full
device takes back. The machine ran four full-size routes and the long tests
at the same time, which changes no figure. The results are given in the
following table.

=================== ============================ ============== ============ ===============
 Unit                Command                      Logic          Clock        Fmax
=================== ============================ ============== ============ ===============
 port unit           ``make port-ooc``, seed 1    7,271 LUT4     rx word      82.3 MHz
                                                                 tx word      83.9 MHz
 port unit           ``make port-ooc``, seed 2    7,271 LUT4     rx word      82.9 MHz
                                                                 tx word      76.3 MHz
 receive lane        ``make lanes-timing``        1,482 LUT eq.  rx word      109.4 MHz
 transmit lane       ``make lanes-timing``        478 LUT4       tx word      88.0 MHz
 trace unit          ``make trace-ooc``           4,689 COMB     tx word      87.9 MHz
                                                                 SDRAM        155.8 MHz
                                                                 bus          236.0 MHz
 SDRAM controller    ``make sdram-ooc``, seed 1   1,360 COMB     SDRAM        186.5 MHz
                                                                 bus          203.3 MHz
 SDRAM controller    ``make sdram-ooc``, seed 2   1,360 COMB     SDRAM        180.3 MHz
                                                                 bus          209.5 MHz
 bridge, registers   ``make bridge-ooc``          3,626 LUT eq.  bus          93.9 MHz
 and counters
=================== ============================ ============== ============ ===============

2 Misses
========

The SDRAM-clock side of the trace unit reached 155.8 MHz against the
166.7 MHz target, so ``make trace-ooc`` fails. It had reached 168.4 MHz
before the bank error event (record kind 15) was added to the recorder. The
worst path starts at the capture FIFO's DP16KD, whose clock-to-out of
4.26 ns the project's RAM wrapper does not register. The real clock of
125 MHz still has 25 % of margin, and the full-size runs show whether it
holds. The port unit's second seed gave 76.3 MHz on the transmit word clock,
above the target but 12 % lower than its first seed.

The bridge figure includes 263 LUT equivalents of test event sources in the
harness. Without them the bridge, the register block and the counters take
about 3,360 LUT equivalents against the estimate of 2,000, most of it in the
front ends of the 48 counters.

3 Runs on Commit fa66847
========================

The units were run again on commit fa66847, after the register slice, the
registered capture FIFO output, the size rework of the engine and the bit
alignment, and the single-domain crossings. The machine ran four
full-size routes, coverage and two long tests at the same time. The
results are given in the following table.

=================== ============================ ============== ============ ===============
 Unit                Command                      Logic          Clock        Fmax
=================== ============================ ============== ============ ===============
 port unit           ``make port-ooc``, seed 1    5,754 LUT4     rx word      75.6 MHz
                                                                 tx word      82.8 MHz
 port unit           ``make port-ooc``, seed 2    5,754 LUT4     rx word      81.8 MHz
                                                                 tx word      79.3 MHz
 receive lane        ``make lanes-timing``        1,361 LUT eq.  rx word      110.2 MHz
 transmit lane       ``make tx257-timing``        479 LUT4       tx word      88.0, 87.4 MHz
 trace unit          ``make trace-ooc``           4,736 COMB     tx word      89.5 MHz
                                                                 SDRAM        167.6 MHz
                                                                 bus          203.5 MHz
 SDRAM controller    ``make sdram-ooc``, seed 1   1,365 COMB     SDRAM        174.5 MHz
                                                                 bus          189.4 MHz
 SDRAM controller    ``make sdram-ooc``, seed 2   1,365 COMB     SDRAM        179.9 MHz
                                                                 bus          186.4 MHz
 bridge, registers   ``make bridge-ooc``          3,626 LUT eq.  bus          93.9 MHz
 and counters
=================== ============================ ============== ============ ===============

Every unit meets its target. The trace unit's SDRAM side passes with
0.5 % to spare. Its worst path is now the DP16KD clock-to-out of the
capture FIFO into the new fabric register, which a registered RAM output
(REGMODE) would remove. The port unit lost 1,517 LUT4 to the engine
rework, and its receive word clock on seed 1 is 6.7 MHz lower than
before, within the spread between seeds.


4 SDRAM Controller of Commit f82e661
====================================

``make sdram-ooc`` was run on commit f82e661, whose controller writes the
burst mask bit by bit, on a machine that also ran two long tests. It gave
1,383 COMB and 778 flip-flops, 178.3 MHz (seed 1) and 171.7 MHz (seed 2) on
the SDRAM clock against 166.7, and 192.3 and 192.8 MHz on the bus clock
against 80. Against commit fa66847 seed 1 gained 3.8 MHz and seed 2 lost
8.2 MHz; out of context the worst path is not the write mask, so the change
shows at full size only (runs/pnr_closure, section 7).

5 SDRAM Controller of Commit bc90e46
====================================

With a tristate register per data pin and a write data register that loads
on every edge, ``make sdram-ooc`` on commit bc90e46 gives 1,381 COMB and
809 flip-flops (31 tristate registers more than commit f82e661), 172.2 MHz
(seed 1) and 183.8 MHz (seed 2) on the SDRAM clock against 166.7, and 192.4
and 189.5 MHz on the bus clock against 80.
