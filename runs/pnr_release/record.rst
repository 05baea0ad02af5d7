==========================================================
 Full-Size Place and Route on Four Seeds
==========================================================

1 Run
=====

Commit 0bcc91c was synthesized once and placed and routed with
``make pnr-seeds`` on seeds 1 to 4, with the heap placer and with the static
placer, eight runs side by side. Every clock of ``constraints/timing.lpf`` was
constrained at its real frequency, with no allow-fail option. Each run took
about 18 minutes on one core while the others ran. The committed seed and
placer of ``make pnr`` are seed 1 and the heap placer.

2 Utilisation
=============

All eight runs use the device as shown in the following table.

================ ============= =========
 Resource         Used          Share
================ ============= =========
 TRELLIS_COMB     43,279        52 %
 TRELLIS_FF       14,985        18 %
 DP16KD           96 of 208     46 %
 EHXPLLL          4 of 4        100 %
 TRELLIS_IO       111 of 365    30 %
 IOLOGIC          34 of 224     15 %
================ ============= =========

3 Timing
========

Every clock met its target in all eight runs. The routed maximum frequencies
in MHz are given in the following table.

============================================ ======== ======== ======== ======== ======== ======== ======== ======== ========
 Clock                                        Target   heap 1   heap 2   heap 3   heap 4   stat 1   stat 2   stat 3   stat 4
============================================ ======== ======== ======== ======== ======== ======== ======== ======== ========
 receive word, host (host_word_clocks)        50       80.30    83.61    80.59    78.33    84.46    89.15    86.07    87.30
 receive word, line (line_word_clocks)        50       84.39    76.18    83.00    82.73    85.07    85.98    88.15    85.27
 transmit word (left_clocks[1])               50       66.68    73.00    69.91    65.62    64.54    68.28    68.73    68.36
 receive half-rate, host (rx_sclk[0])         125      231.37   291.38   247.65   239.69   234.69   232.72   223.02   247.40
 receive half-rate, line (rx_sclk[1])         125      289.94   229.83   220.56   241.08   228.26   217.63   236.74   236.80
 transmit half-rate, line (right_clocks[1])   125      134.93   141.16   135.08   133.17   155.52   134.19   144.34   136.13
 transmit half-rate, host, and SDRAM          125      140.00   135.24   149.93   145.31   146.07   146.99   135.21   139.16
 bus (usb_clock)                              60       1416     1406     1406     1230     1416     1406     1412     1282
============================================ ======== ======== ======== ======== ======== ======== ======== ======== ========

The transmit word clock has the least margin, 29 % over 50 MHz in the worst
run. Its critical path runs from the synchronized alignment flag of port 3
through the engine's slot decision into the enable of its sent-word
register, with most of its delay in routing::

    Info:   clk-to-q  0.40  0.40 Source u_core.g_port[3].u_port.tx_aligned_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00  15.49 Source u_core.g_port[3].u_port.u_engine.sent_words_..._TRELLIS_FF_Q_1.CE
    Info: 3.10 ns logic, 12.40 ns routing

The failing reset path of the first place and route is gone: the host
transmit half-rate clock now reaches 135 to 150 MHz.

4 Clock Crossings
=================

``scripts/pnr_summary.py`` checked the worst routed path of each of the 14
clock pairs that nextpnr reports against one period of the destination clock.
All are within it in every run. The longest is 1.91 ns, from the line receive
word clock into the line receive half-rate clock, against 8 ns.

5 Placement
===========

The placement picture (``placement.png``, heap seed 1) shades each tile by
its configuration settings other than routing: logic in grey, block RAM in
blue and I/O in red. The logic fills the upper two thirds of the die and the
used I/O lie along all four edges.

6 Not Checked
=============

nextpnr reports no hold analysis for the ECP5, so hold is unchecked. The
250 MHz edge-clock paths into IDDRX2F and ODDRX2F are not timed. The crossing
check covers only the worst path of each clock pair, as nextpnr reports it.
