==========================================================
 Release Run of Commit fa5d6aa
==========================================================

1 Runs
======

Commit fa5d6aa changes the RTL in two places. The right transmit bank
divides its own edge clock source on CLKDIV_R1 through a second ECLKSYNCB
on bank 3 ECLK1, instead of taking its half-rate clock from PLL_LR CLKOS,
and runs the gearing start-up like the other banks (review finding D41).
Every domain reset other than the pin and a bank's own start-up asserts at
an edge of the domain's clock, the flush clears the elastic write count at
a receive edge, and the capture resets sample the other domain's flag
(D42, D43). The netlist checks ``make check-resets`` and ``make
line-phase-test`` are new and run in the release group release-checks.

``make release`` was run on commit fa5d6aa from a clean clone with an empty
build folder, under ``make -k -j 10`` on one machine of 15 cores, from 08:01
UTC. Beside it ran, for a few minutes at a time, the builds and runs of the
relock test and of a readout probe of the top-level testbench. A release run
of commit 5da9150, started at 07:00, was stopped at 07:45 before any group
ended, when the review of that commit found the stale transmit words of D43.
The groups and their results are given in the following table.

==================== =========================================================
 Group                Result
==================== =========================================================
 release-pnr          seeds 1 to 4 meet every clock, hold and crossing row
                      with no unlisted crossing, and all four pack (section
                      2). The group fails on the two interface budget lines
                      of the known issues (section 3)
 release-units        every unit meets its target (section 4)
 release-long         15 of 15 pass, the eight parts of capture_wrap_long
                      with the same ring digest (section 6)
 release-coverage     95.40 % (3,301 of 3,460 lines), 49 short tests pass
 release-four-state   pass, and the planted register without reset is caught
 release-gate         netlist smoke test 16 of 16 with 416,000 and 24,961
                      samples equal, and the planted LUT is caught
 release-equiv        every proof passes and every planted edit is caught
 release-model        six of six models pass (section 5)
 release-checks       check-domains 0 failures, check-resets 0 violations with
                      560 accepted by row R1, line-phase-test 64 of 64
==================== =========================================================

``make release`` ended at 09:44, 1 h 43 min after its start, and exited
with status 2 on the failure of release-pnr alone (``make[1]: ***
[release-pnr] Error 2`` is its only failing group). Every other group
passed.

2 Place and Route
=================

The four seeds ran side by side with the other groups. Placement took 314
to 532 s and routing 1,340, 1,440, 3,381 and 1,985 s on seeds 1 to 4
(router1), and the last seed finished at 09:20. Every seed meets every clock
with no hold violation and every row of constraints/crossings.csv with no
unlisted crossing, and all four pack. The right transmit half-rate clock is
now tx_sclk[1], the output of CLKDIV_R1, where the earlier releases list
right_clocks[1]. The summary of scripts/pnr_summary.py is given below,
with the crossing rows that the change touches, for seed 1. ::

    clock                                       target         1         2         3         4
    $glbnet$host_word_clocks[0]                  50.00   70.09     75.71     74.92     71.18
    $glbnet$left_clocks[1]                       50.00   61.63     62.74     66.84     61.95
    $glbnet$line_word_clocks[0]                  50.00   70.10     69.82     71.98     68.98
    $glbnet$right_clocks[2]                     125.00  137.16    144.38    137.65    137.85
    $glbnet$rx_sclk[0]                          125.00  175.32    178.09    178.76    179.44
    $glbnet$rx_sclk[1]                          125.00  178.22    205.25    217.96    201.86
    $glbnet$tx_sclk[0]                          125.00  162.68    162.71    161.32    160.10
    $glbnet$tx_sclk[1]                          125.00  171.97    159.29    158.33    151.95
    $glbnet$usb_clock$TRELLIS_IO_IN              60.00   71.73     75.10     68.98     67.75
    hold violations                                          0         0         0         0
    run 1: X8   flush                                      4 paths, worst  1.17 of 20.00  ok
    run 1: X23  receive reset assertion                    2 paths, worst  3.33 of  8.00  ok
    run 1: X23  transmit reset assertion                   2 paths, worst  3.47 of  8.00  ok
    run 1: X23  capture reset from the transmit domain     1 paths, worst  1.04 of  8.00  ok
    run 1: X30  gearing ready and DDR cell reset          22 paths, worst  2.94 of  8.00  ok
    run 1: X30  gearing ready and DDR cell reset          24 paths, worst  2.23 of  8.00  ok
    utilisation of run 1: DP16KD 109/208, TRELLIS_COMB 66297/83640, TRELLIS_FF 34756/83640, TRELLIS_IO 111/365
    4 passed, 0 failed

The least margins are 61.63 MHz on the 50 MHz transmit word clock (seed
1), 137.16 MHz on the 125 MHz SDRAM clock (seed 1) and 67.75 MHz on the
60 MHz bus clock (seed 4), against 60.39, 128.12 and 66.34 MHz in the
release run of commit 9c4a08c. The placer's estimates before routing were
96.6 to 111.2 MHz on the SDRAM clock and 59.5 MHz on the bus clock of seed
4, and the routes beat them as on earlier runs: the netlist of commit
d1e64ee, placed once more with seed 1 for comparison, gave 107.5 and 58.5
MHz before routing. The placement of seed 1, drawn by
scripts/placement_picture.py, is kept as placement.png beside this record,
with the units numbered as follows: 1 to 4 ports 0 to 3, 5 and 6 host and
line receive lanes, 7 and 8 line and host transmit lanes, 9 the receive and
transmit banks, 10 the trace unit, 11 the SDRAM controller, 12 the bridge,
13 the registers and counters, 14 the rest.

3 Interface Budgets
===================

``make io-budget`` on seed 1 gives the figures of the release run of commit
9c4a08c to within 0.19 ns, and the same two lines of the known issues fail,
so ``make release-pnr``, and with it ``make release``, fails. ::

    bridge inputs into the fabric, one low time        4.52 ns  <=    7.50 ns  margin   2.98 ns  ok
    bridge output setup, I/O cell registers            8.71 ns  <=    7.67 ns  margin  -1.05 ns  FAIL
    bridge output enable setup, one cycle             10.48 ns  <=   24.33 ns  margin  13.86 ns  ok
    SDRAM read capture at the trained tap              0.23 ns  >=    1.52 ns  margin  -1.30 ns  FAIL
    SDRAM read registers into the fabric, one low time     1.70 ns  <=    2.95 ns  margin   1.25 ns  ok
    FAIL: 2 interface budget lines failed or missing

Every other line is met with the margin of that run or more.

4 Out-of-Context Units
======================

Each unit was placed and routed alone with ``nextpnr-ecp5
--out-of-context``. The port unit grows from 5,522 to 5,791 LUT4, because
the elastic write count and its Gray copy are now cleared by the flush at
an edge and keep a reset of their own, and it meets 78.1 and 81.3 MHz
receive, 77.2 and 81.9 MHz transmit (seeds 1 and 2, target 66.7). The
transmit lane in 257b meets 88.0 and 87.4 MHz, the bridge with the
registers and counters 89.2 MHz on the bus clock (target 80), the trace
unit 89.9 MHz on the transmit word clock, 168.3 on the SDRAM clock and
190.9 on the bus clock (target 166.7 and 80), and the SDRAM controller
192.6 and 192.7 MHz (target 166.7) with the bus clock at 171.9 and 212.9.
The receive lane meets 110.2 MHz, as before. The trace unit's SDRAM clock
figure falls from 174.1 to 168.3 MHz with the capture resets taken through
lib_sync. ``make sdram-io`` finds the 120 pin registers and 32 delay lines
in their I/O cells and catches the planted data pin register moved out, and
``make hold-probe``, now with the heap placer, fails its summary on the
planted hold violation.

5 Checks Without Timing
=======================

The six protocol models pass within the release limit of 1,800 s, with
the states of the release run of commit 9c4a08c. The times, with the
other groups on the machine, are given in the following table.

====================== ============ =========
 Model                  States       Time, s
====================== ============ =========
 column_clock_frames    4,046,367    35
 column_reset           8,920,435    72
 column_traffic         13,945,220   88
 column_stop_runs       14,501,286   153
 engine_pipeline        8,377,101    65
 column_unlock_runs     21,773,841   305
====================== ============ =========

The equivalence proofs close: bit alignment against commit 0146a5b in 1 s,
the compensation engine in 586 s, the SDRAM controller against commit
fa66847 (18,327 pairs) and the register block against commit 70f7325
(8,065 pairs), and the planted edits leave 13 and 1 pairs unproven. The
four-state run sees every one of the 120 outputs known from 0 ps, with
240,000 samples from 4 us to 124 us and the SDRAM power-up on the pins, and
the planted register without reset gives 200,000 unknown samples from
4.0415 us and fails. The netlist smoke test passes 16 of 16 checks with
416,000 transmit and SDRAM samples and 24,961 bridge samples equal, and the
complemented LUT in front of host lane 0 gives 103,436 mismatches from
3.26 us and fails 3 checks. ``make check-domains`` reports 0 failures,
``make check-resets`` 66,401 register inputs checked, 0 violations, 4
sources taken through a synchronizer and 560 violations accepted by row
R1, and ``make line-phase-test`` passes 64 of 64 runs.

6 Long Suite
============

``make tb-long`` ran the fifteen long tests at once, and ``make
ring-digests`` then passed. All fifteen pass, with the checks and
simulated times of the release run of commit 9c4a08c. ::

    test                   result     wall    simulated  verdict
    capture_wrap_long_1    pass      5541s  463662.0 us  18 passed, 0 failed
    capture_wrap_long_2    pass      5484s  463518.0 us  18 passed, 0 failed
    capture_wrap_long_3    pass      5496s  463383.0 us  18 passed, 0 failed
    capture_wrap_long_4    pass      5505s  463254.0 us  18 passed, 0 failed
    capture_wrap_long_5    pass      5466s  463119.0 us  18 passed, 0 failed
    capture_wrap_long_6    pass      5531s  462971.0 us  18 passed, 0 failed
    capture_wrap_long_7    pass      5476s  463935.0 us  18 passed, 0 failed
    capture_wrap_long_8    pass      5450s  463486.0 us  18 passed, 0 failed
    long_sweep             pass       234s    5136.0 us  16 passed, 0 failed
    r3_min_gap_long        pass       151s    3217.0 us  17 passed, 0 failed
    r6_lost_clock_long     pass       107s    2507.0 us  17 passed, 0 failed
    r3_overflow            pass       615s   13794.0 us  18 passed, 0 failed
    drift_257b_long        pass      1077s   26217.0 us  18 passed, 0 failed
    capture_sustained_long pass      1377s  103565.0 us  18 passed, 0 failed
    capture_sustained_257b_long pass      1452s  124002.0 us  19 passed, 0 failed
    15 passed, 0 failed
    tb-long: 15 passed, 0 failed, 0 listed as known failures
    8 runs captured the same ring, 16777080 words read through the pins, 16777080 words in the ring

Each part of capture_wrap_long stopped its capture at 311,235 us with trace
status 0E and stop address 795,325, read its 2,097,135 words through the
pins equal to the SDRAM model's memory and compared the whole ring, 115,704
groups with 3,876,759 column records and 741 event records, equal to the
prediction. All eight print ring digest 54A58E9E1AEC5224, that of the
release run of commit 9c4a08c, so the ring written by the new RTL is word
for word the same. drift_257b_long counts 79 and 78 deletions and 75 and
76 insertions with the latency at most 3.812 us (3.816 us before). Part 8
gives: ::

    INFO  463475.469 us  capture 0: 2097135 words through the pins equal the SDRAM model's memory, ring digest 54A58E9E1AEC5224 over 16777080 words from address 795325
    INFO  463475.469 us  capture 0: 115704 groups, 3876759 column records, 741 event records and 0 overrun records equal the prediction
    INFO  sdram sdram: 57935732 clocks, 97613 ACTIVE, 2196552 WRITE, 267357 READ, 58567 PRECHARGE, 59416 AUTO REFRESH, 1 LOAD MODE REGISTER, 17572416 write beats (3 masked), 2138856 read beats, refresh mean 7800 ns, longest 7872 ns, 0 violations

The parts took 1 h 31 min to 1 h 32 min each, against 3 h 26 min to
3 h 30 min in the release run of commit 9c4a08c on another machine.

7 Coverage
==========

Line coverage of the 49 short tests is 95.40 % (3,301 of 3,460 lines),
against 95.40 % (3,298 of 3,457) on commit 9c4a08c. The latency figures
of the short tests are at most 3.137 us in 8b/10b (drift) and 3.802 us in
257b (r5_skew_257b), and 3.812 us in any run (capture_257b, drift_257b),
against 3.14, 3.81 and 3.82 us.

8 Not Checked
=============

``make tb-whole``, ``make tb-plants`` and ``make tb-capture-planted`` are
not part of the release and were not run. No run of the release stops a
reference clock; ``make relock-test``, added after this commit, does, and
passes on this RTL. The relock probe of the review and the readout probe of
the top-level testbench are not part of any target. No result of this run
was checked on the device.
