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
congested arcs. Seeds 1 and 4 finished after about 1 hour 35 minutes of
placement and routing; seeds 2 and 3 still had about 218,000 and 165,000 arcs
left at over 100 s per 1,000 iterations and were not waited for. The routed
results are given in the following table in MHz.

=========================== ========= ========= =========
 Clock                       Target    Seed 1    Seed 4
=========================== ========= ========= =========
 transmit word               50        61.26     61.47
 host receive word           50        66.37     67.87
 line receive word           50        66.49     70.25
 left transmit half-rate     125       146.37    142.23
 right transmit half-rate    125       154.94    157.60
 host receive half-rate      125       237.64    204.08
 line receive half-rate      125       177.94    204.08
 SDRAM                       125       112.13    108.97
 bus                         60        74.09     77.72
 hold violations                       0         0
=========================== ========= ========= =========

Every clock is met except the SDRAM clock, on both seeds. Its critical path
on seed 1 is the handshake between the ring writer of the trace unit and the
controller: the controller's ready is formed combinationally from its burst
state near the SDRAM pins at the top edge, crosses to the ring writer placed
in the middle of the die and returns as the enable of the ring address
registers, 1.48 ns of logic and 7.44 ns of routing::

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sdram.chosen_kind_TRELLIS_FF_DI.Q
    Info:    routing  1.70  4.54 Net u_core.u_sdram.beat_data_LUT4_Z_C_LUT4_C_Z[2] (31,4) -> (44,18)
    Info:    routing  1.54  6.26 Net ... (44,18) -> (51,37)
    Info:    routing  1.53  8.92 Net u_core.u_trace.u_ring_writer.wrapped_..._CE (51,33) -> (44,18)
    Info: 1.48 ns logic, 7.44 ns routing

The fix is a registered ready and valid stage, with a skid buffer, on the
word stream between the ring writer and the controller, so that neither side
sees the other's state combinationally; it has not been made.

The crossing check of both seeds fails. Every listed row met its bound
(the tightest is X15, the held trace command fields, at 10.84 ns of
16.67 ns), except that one row of X23 (capture reset from the transmit
domain) matched no routed path. The check also found 192 paths from the bus
clock into enables of the trace unit's transmit-domain registers through
logic (driver u_core.u_trace.tx_running_LUT4_D and one packer net) that no
row claims. They have not been analysed; they may be the held command fields
used after the command crossed, which would need a row of their own, or an
unsynchronized use of a bus-domain signal. The read data capture registers
of the SDRAM sit in the I/O cells, so row X29 now matches their I/O cell
names.

4 Picture
=========

placement.png is drawn from seed 1 by scripts/placement_picture.py.
