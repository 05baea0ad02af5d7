==========================================================
 First Full-Size Place and Route
==========================================================

1 Run
=====

The whole design was synthesized with ``synth_ecp5 -nowidelut`` and placed
and routed with nextpnr-ecp5 for the LFE5U-85F, speed grade 8, CABGA756,
with every clock of ``constraints/timing.lpf`` at its real frequency. Seed 1
was run with the static and the heap placer side by side. The netlist came
from the working tree while the port unit was being committed, so it matches
commit 3541c13 in the port unit and commit 9282382 elsewhere. The figures
are superseded by the release runs on four seeds, but the decisions below
come from this run.

Synthesis took 4 min 30 s. The static run took 13 min 12 s and the heap run
14 min 7 s, each on one core with about 1.4 GB of memory.

2 Utilisation
=============

Both runs report the same use of the device, shown in the following table.

================ ============= =========
 Resource         Used          Share
================ ============= =========
 TRELLIS_COMB     43,240        52 %
 TRELLIS_FF       14,993        18 %
 DP16KD           96 of 208     46 %
 EHXPLLL          4 of 4        100 %
 TRELLIS_IO       111 of 365    30 %
 IOLOGIC          34 of 224     15 %
 ECLKSYNCB        4 of 10
 CLKDIVF          2 of 4
 DCCA             7 of 56
================ ============= =========

Synthesis reported 38,528 LUT4, 1,393 CCU2C and 80 TRELLIS_DPR16X4. Counting
a CCU2C as two LUTs and a DPR16X4 as four, that is about 41,600 LUTs for the
built units, against the specification's estimate of 51,600 for all units.
The trace unit, the SDRAM controller and the bridge are not built yet.

3 Timing
========

The routed maximum frequencies are given in the following table. The 250 MHz
edge clocks drive only I/O cells and are not timed by nextpnr.

========================================= ======== ========== ==========
 Clock                                     Target   static     heap
========================================= ======== ========== ==========
 receive word, host (host_word_clocks)     50       86.51      79.16
 receive word, line (line_word_clocks)     50       88.27      81.81
 transmit word (left_clocks[1])            50       74.44      73.95
 receive half-rate, host (rx_sclk[0])      125      206.70     190.73
 receive half-rate, line (rx_sclk[1])      125      196.00     213.49
 transmit half-rate, line (right_clocks)   125      142.13     135.92
 transmit half-rate, host, and SDRAM       125      114.39     142.78
 bus (usb_clock)                           60       1416.43    1282.05
========================================= ======== ========== ==========

The static run failed on the host transmit half-rate clock, which is also
the SDRAM clock::

    ERROR: Max frequency for clock '$glbnet$sdram_clock$TRELLIS_IO_OUT': 114.39 MHz (FAIL at 125.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source u_core.u_reset_control.g_tx[0].u_sclk.reset_n_TRELLIS_FF_Q.Q
    Info:    routing  3.88  4.28 Net tx_sclk_reset_n[0] (110,66) -> (15,66)
    Info:    routing  3.99  8.45 Net u_core.u_reset_control.g_tx[0].u_sclk.reset_n_LUT4_D_Z (15,66) -> (106,73)
    Info:      setup  0.29  8.74 Source u_host_tx.u_crossing.u_writer_running_sync.stage_TRELLIS_FF_Q.LSR

The reset of the host transmit half-rate domain is inverted in a LUT near
the left edge and then drives the reset of a synchronizer flop of the host
transmit bank crossing. The placer put that flop near its source, the port
units of the line side on the right, so the reset release crosses the die
twice within one 8 ns period. The heap run placed the crossing differently
and passed every clock. Hold is not reported by nextpnr for the ECP5.

4 Decisions
===========

The bank crossings' synchronizers no longer carry a reset. Both sides of a
crossing share one reset source, so a synchronizer has sampled the other
side's reset value for longer than its depth before its own side is
released. This removes the failing path instead of relying on a placement.

The release runs use both placers on seeds 1 to 4 (``make pnr-seeds`` with
``RELEASE_PLACER``), because the two placers differ by 28 MHz on the failing
clock at equal run time.

The placement picture of the release runs (Full-Size Place and Route on Four
Seeds) replaces the one of this run.

5 Not Checked
=============

The 250 MHz edge-clock paths into IDDRX2F and ODDRX2F, the ODDRX2F pairing of
a PLL half-rate clock with its edge clock (the transmit half-rate clocks come
from PLL outputs rather than CLKDIVF), hold times and the routed bounds of
the clock crossings were not checked by this run.
