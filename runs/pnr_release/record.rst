==========================================================
 Full-Size Place and Route on Four Seeds
==========================================================

1 Run
=====

Commit 49f4ca2 was synthesized once and placed and routed with
``make pnr-seeds`` on seeds 1 to 4 with the static placer, four runs side by
side while CI and the heap runs shared the machine. Every clock of
``constraints/timing.lpf`` was constrained at its real frequency, with no
allow-fail option. The committed placer and seed of ``make pnr`` are the
static placer and seed 1.

The runs that led here are given in the following table. The first release
runs, before the bridge was built, met every clock with both placers. Adding
the bridge made static seed 3 miss the host transmit half-rate clock in the
transmit gearbox, whose output select and group take formed one cone of
eight LUT levels. The gearbox now selects both candidate outputs by its
registered count alone, and group_take chooses last.

========= =============== ======== =========== ============================================
 Commit    Design          Placer   Seeds met   Least margin (MHz)
========= =============== ======== =========== ============================================
 0bcc91c   data path       heap     4 of 4      65.62 on transmit word
 0bcc91c   data path       static   4 of 4      64.54 on transmit word
 8afe0b3   with bridge     static   3 of 4      124.41 on host transmit half-rate (seed 3)
 49f4ca2   gearbox fixed   static   4 of 4      61.21 on transmit word
========= =============== ======== =========== ============================================

The heap placer was also run on 49f4ca2. With the bridge its routing
converged far more slowly than the static placer's. Seed 3 finished after
about 38 minutes and met every clock (least margin 63.24 MHz on the transmit
word clock), while seeds 1, 2 and 4 still had 20,000 to 46,000 arcs to
route after 48 minutes and were not waited for. The static runs took about
25 minutes on the same loaded machine, so the committed placer changed to
static.

2 Utilisation
=============

The runs on 49f4ca2 use the device as shown in the following table.

================ ============= =========
 Resource         Used          Share
================ ============= =========
 TRELLIS_COMB     49,138        59 %
 TRELLIS_FF       17,727        21 %
 DP16KD           96 of 208     46 %
 EHXPLLL          4 of 4        100 %
 TRELLIS_IO       111 of 365    30 %
 IOLOGIC          34 of 224     15 %
================ ============= =========

3 Timing
========

Every clock met its target on all four seeds. The routed maximum frequencies
in MHz are given in the following table.

============================================ ======== ======== ======== ======== ========
 Clock                                        Target   seed 1   seed 2   seed 3   seed 4
============================================ ======== ======== ======== ======== ========
 receive word, host (host_word_clocks)        50       86.68    85.62    87.00    87.59
 receive word, line (line_word_clocks)        50       83.92    79.99    86.61    81.18
 transmit word (left_clocks[1])               50       64.00    63.97    62.39    61.21
 receive half-rate, host (rx_sclk[0])         125      204.62   229.36   205.80   176.62
 receive half-rate, line (rx_sclk[1])         125      176.90   177.30   177.53   212.68
 transmit half-rate, line (right_clocks[1])   125      149.50   146.41   157.28   166.83
 transmit half-rate, host, and SDRAM          125      152.44   147.73   144.99   148.50
 bus (usb_clock)                              60       75.33    77.30    85.01    81.36
============================================ ======== ======== ======== ======== ========

The transmit word clock keeps the least margin, 22 % over 50 MHz in the worst
run. Its critical path on commit 0bcc91c ran from the synchronized alignment
flag of a port through the engine's slot decision into the enable of its
sent-word register, with most of its delay in routing::

    Info:   clk-to-q  0.40  0.40 Source u_core.g_port[3].u_port.tx_aligned_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00  15.49 Source u_core.g_port[3].u_port.u_engine.sent_words_..._TRELLIS_FF_Q_1.CE
    Info: 3.10 ns logic, 12.40 ns routing

The failing path of static seed 3 on 8afe0b3 was local to the host transmit
bank::

    Info:   clk-to-q  0.40  0.40 Source u_host_tx.u_crossing.memory.0.2_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.04 Source u_host_tx.u_gearbox.bits_TRELLIS_FF_Q_31.DI
    Info: 2.02 ns logic, 6.02 ns routing

4 Clock Crossings
=================

``scripts/pnr_summary.py`` checked the worst routed path of each of the 24
clock pairs that nextpnr reports on 49f4ca2 against one period of the
destination clock. All are within it in every run. The longest is 3.09 ns,
from the transmit word clock into the host receive word clock, against
20 ns.

5 Placement
===========

The placement picture (``placement.png``, static seed 1 on 49f4ca2, drawn by
``scripts/placement_picture.py`` from the routed configuration) shades
each tile by its configuration settings other than routing: logic in grey,
block RAM in blue and I/O in red. The logic spreads over the whole die, and
the used I/O lie along all four edges.

6 Not Checked
=============

nextpnr reports no hold analysis for the ECP5, so hold is unchecked. The
250 MHz edge-clock paths into IDDRX2F and ODDRX2F are not timed. The crossing
check covers only the worst path of each clock pair, as nextpnr reports it.
The routed input and output delays of the bridge pins, which its timing
budget needs, were not extracted.
