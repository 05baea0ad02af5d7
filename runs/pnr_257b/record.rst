==========================================================
 Full-Size Place and Route With 257b, Trace and SDRAM
==========================================================

1 Runs
======

Commit 0cba99a, the first with every unit built, was synthesized once
(``synth_ecp5 -nowidelut``) and placed and routed with ``make pnr-seeds`` on
seeds 1 to 4 with the static placer, four runs side by side on a machine that
also ran CI, the long tests and the out-of-context runs. The netlist is given
in the following table against the released 8b/10b netlist.

========= =============== ============ ========= ==========
 Netlist   Logic cells     Flip-flops   DP16KD    I/O regs
========= =============== ============ ========= ==========
 49f4ca2   49,138 (59 %)   17,727       96        34
 0cba99a   72,380 (86 %)   33,887       109       103
========= =============== ============ ========= ==========

Before that, a trial netlist of the working tree with the 257b lanes but
without the trace unit and the SDRAM controller (70,148 logic cells, 83 %)
was routed once on seed 1. It met every clock: transmit word 59.85 MHz,
host and line receive word 60.83 and 62.71 MHz, transmit half-rate 129.68
and 149.70 MHz, bus 76.06 MHz. Its routing took about 55 minutes, more than
twice the time of the 8b/10b netlist, and its crossings met every row of the
table except one elastic count bit that yosys had merged with its Gray copy,
which the table now matches.

2 Placement
===========

The placer's estimates after placement, which the trial's routing improved
by 25 to 40 %, are given in the following table in MHz.

=========================== ========= ======= ======= ======= =======
 Clock                       Target    Seed 1  Seed 2  Seed 3  Seed 4
=========================== ========= ======= ======= ======= =======
 transmit word               50        51.22   52.76   44.94   53.96
 host receive word           50        47.51   52.11   57.52   51.03
 line receive word           50        53.22   53.98   57.73   58.90
 left transmit half-rate     125       116.12  106.88  115.29  104.80
 right transmit half-rate    125       109.05  124.16  98.41   120.45
 SDRAM                       125       84.98   75.09   92.28   80.73
 bus                         60        68.89   69.22   64.70   69.49
=========================== ========= ======= ======= ======= =======

The SDRAM clock is far below its target on every seed, which routing is not
expected to recover.

3 Routing
=========

At 86 % of the logic cells the router spent most of its time ripping up
congested arcs. After about 90 minutes of routing, seeds 1 and 4 were within
10,000 arcs of the end, while seeds 2 and 3 still had 218,000 and 165,000
arcs left at over 100 s per 1,000 iterations.
