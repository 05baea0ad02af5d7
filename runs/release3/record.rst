==========================================================
 Release Run of Commit 6a1a1c9
==========================================================

1 Runs
======

Commit 6a1a1c9 holds the RTL of commit a167760, whose place and route group
alone met every clock, hold and crossing on four seeds (Second Release Run,
Commits 70f7325 and a167760, section 5). Its only change to the flow gives
the protocol model checks of ``make release`` a limit of 1,800 s in place
of the 300 s of ``make model``. The groups of a release run side by side,
and column_unlock_runs, which takes 274 s alone, passed 300 s twice in the
release of commit 70f7325. The limit is there to stop a check that hangs,
and a time-out still fails the group.

``make release`` was run on commit 6a1a1c9 from a clean clone with an empty
build folder, under ``make -k -j 9`` on one machine of 15 cores, from 02:15
UTC. The planted-fault targets of section 7 ran beside it from 03:10 to
03:45 and the CI dry run of section 8 from 03:54 to 04:20, and nothing else
ran on the machine. The groups and their results are given in the
following table.

==================== =========================================================
 Group                Result
==================== =========================================================
 release-pnr          seeds 1 to 4 meet every clock, hold and crossing row
                      with no unlisted crossing, and all four pack (section
                      2). The group fails on the two interface budget lines
                      of the known issues (section 3)
 release-units        every unit meets its target (section 4)
 release-long         seven of eight pass, capture_wrap_long stopped in
                      its readback (section 6)
 release-coverage     95.40 % (3,298 of 3,457 lines), 49 short tests pass
 release-four-state   pass, and the planted register without reset is caught
 release-gate         netlist smoke test 16 of 16 with 416,000 and 24,961
                      samples equal, and the planted LUT is caught
 release-equiv        every proof passes and every planted edit is caught
 release-model        six of six models pass (section 5)
==================== =========================================================

2 Place and Route
=================

The netlist of commit 6a1a1c9 is that of commit a167760, and nextpnr is
deterministic for one netlist and seed, so every figure below equals that
of ``make release-pnr`` on commit a167760. The four seeds ran side by side
with the other groups. Their routing took 2,744, 2,229, 2,574 and 3,580 s
on seeds 1 to 4, and the last seed finished 86 minutes after the start of
the group. The summary of scripts/pnr_summary.py is given below. ::

    clock                                       target         1         2         3         4
    $glbnet$host_word_clocks[0]                  50.00   78.06     74.89     79.19     75.22
    $glbnet$left_clocks[1]                       50.00   62.10     60.39     65.93     63.03
    $glbnet$line_word_clocks[0]                  50.00   70.04     70.17     74.69     70.62
    $glbnet$right_clocks[1]                     125.00  145.20    157.78    148.83    157.95
    $glbnet$right_clocks[2]                     125.00  140.94    132.35    130.75    128.12
    $glbnet$rx_sclk[0]                          125.00  205.42    192.60    173.16    191.68
    $glbnet$rx_sclk[1]                          125.00  179.12    200.04    189.79    185.36
    $glbnet$tx_sclk[0]                          125.00  154.51    161.39    158.38    155.52
    $glbnet$usb_clock$TRELLIS_IO_IN              60.00   67.95     66.35     66.34     68.22
    hold violations                                          0         0         0         0
    run 3: X23  capture reset from the transmit domain     2 paths, worst  1.82 of  8.00  ok
    utilisation of run 1: DP16KD 109/208, TRELLIS_COMB 66321/83640, TRELLIS_FF 34698/83640, TRELLIS_IO 111/365
    4 passed, 0 failed

The least figures over the finished seeds are given in the following table,
with those of the two earlier release runs.

================================ ========= ============ ============ ============
 Figure                           Target    22b6ca0      70f7325      6a1a1c9
================================ ========= ============ ============ ============
 transmit word clock, MHz         50.00     57.22        64.45        60.39
 SDRAM clock, MHz                 125.00    135.80       136.41       128.12
 bus clock, MHz                   60.00     59.17        58.70        66.34
 X23 from the transmit domain,    8.00      8.17         1.22         1.82
 ns
 unlisted crossings               0         0            2            0
 seeds finished                   4         4            2            4
 seeds meeting every row          4         2            0            4
================================ ========= ============ ============ ============

The placement of seed 1 is drawn in placement_units.png by
scripts/placement_picture.py, with the unit colours and numbers of
Elasticity Subsystem Specification, section 8.4. The bridge region is
outlined and the nine capture FIFO RAM sites are ringed.

3 Interface Budgets
===================

``make io-budget`` on seed 1 gives the lines of the earlier release routes.
Every bridge input line and every SDRAM command, write data and trained
window line is met, and the two lines of the known issues fail. ::

    bridge input setup, falling edge                  -1.51 ns  <=    0.35 ns  margin   1.86 ns  ok
    bridge output setup, I/O cell registers            8.71 ns  <=    7.67 ns  margin  -1.05 ns  FAIL
    SDRAM command hold at the SDRAM                    1.40 ns  >=    0.80 ns  margin   0.60 ns  ok
    SDRAM write data hold at the SDRAM                 1.10 ns  >=    0.80 ns  margin   0.30 ns  ok
    SDRAM read window after training                   5.30 ns  >=    3.90 ns  margin   1.40 ns  ok
    SDRAM read capture at the trained tap              0.23 ns  >=    1.52 ns  margin  -1.30 ns  FAIL
    FAIL: 2 interface budget lines failed or missing

Because ``make io-budget`` fails on these two lines, ``make release-pnr``
and so ``make release`` cannot pass until both are closed.

4 Out-of-Context Units
======================

Each unit was placed and routed alone with ``nextpnr-ecp5
--out-of-context``. The figures are given in the following table in MHz.

======================== =========== ========================================
 Unit                     Target      Result
======================== =========== ========================================
 port unit                66.7        receive 75.57 and 81.77, transmit
                                      82.78 and 79.34 (seeds 1 and 2)
 receive lane             66.7        110.23
 transmit lane, 257b      66.7        87.95 and 87.43 (seeds 1 and 2)
 bridge                   80.0        89.21 on the bus clock
 bridge on its pins       60.0        102.35
 trace unit               166.7       174.13 on the SDRAM clock, 166.97 on
                                      the bus clock, 89.86 on the transmit
                                      word clock
 SDRAM controller         166.7       192.64 and 192.72 (seeds 1 and 2), bus
                                      clock 171.85 and 212.86
======================== =========== ========================================

The trace unit meets its target on this RTL (174.13 MHz against 169.7 MHz
on commit 70f7325 and 162.42 MHz on commit 22b6ca0). ``make sdram-io``
finds the 120 pin registers and 32 delay lines in their I/O cells and
catches a data pin register moved out, and ``make hold-probe`` fails its
summary on the planted hold violation.

5 Checks Without Timing
=======================

The protocol models all passed within the limit of 1,800 s. The times, with
the place and route and the long suite on the machine, are given in the
following table.

====================== ============ =========
 Model                  States       Time, s
====================== ============ =========
 column_clock_frames    4,046,367    62
 column_reset           8,920,435    134
 column_traffic         13,945,220   161
 column_stop_runs       14,501,286   246
 engine_pipeline        8,377,101    76
 column_unlock_runs     21,773,841   424
====================== ============ =========

The equivalence proofs close: bit alignment against commit 0146a5b in 1 s,
the compensation engine in 989 s, the SDRAM controller of commit f82e661
against commit fa66847 (18,327 pairs) and the register block against
commit 70f7325 (8,065 pairs), and the planted edits leave 13 and 1 pairs
unproven. The four-state run sees every one of the 120 outputs known from
157.5 ns to 124 us, and the planted register without reset gives 200,000
unknown samples. The netlist smoke test passes 16 of 16 checks on the pins
of the ``synth_ecp5`` netlist of this commit, with 416,000 transmit and
SDRAM samples and 24,961 bridge samples equal to the RTL, and the
complemented LUT in the transmit bank crossing of host lane 0 gives 103,436
mismatches from 3.26 us and fails 3 checks.

6 Long Suite
============

``make tb-long`` ran the eight long tests at once. The results are given
in the following table, with the wall times of the first release run.

============================= ======== ============ ========== ============ ===========
 Test                          Result   Simulated    Wall       Checks       Wall on
                                                                             22b6ca0
============================= ======== ============ ========== ============ ===========
 long_sweep                    pass     5,136 us     345 s      16 passed    284 s
 r3_min_gap_long               pass     3,217 us     200 s      17 passed    180 s
 r6_lost_clock_long            pass     2,507 us     149 s      17 passed    142 s
 r3_overflow                   pass     13,794 us    875 s      18 passed    659 s
 drift_257b_long               pass     26,217 us    1,617 s    18 passed    1,190 s
 capture_sustained_long        pass     103,565 us   2,418 s    18 passed    1,726 s
 capture_sustained_257b_long   pass     124,002 us   2,630 s    19 passed    1,806 s
 capture_wrap_long             stopped  941,491 us   17,956 s   none         13,328 s
============================= ======== ============ ========== ============ ===========

The seven tests that pass end at the same simulated times as on commit
22b6ca0, and their wall times are longer because the release groups ran
beside them. ``drift_257b_long`` deleted 79 and 78
columns on the host ports and inserted 75 and 76 on the line ports, with a
latency of at most 3.816 us. The two sustained captures read back 251,034
and 312,331 column records equal to the prediction, with no overrun record
and at least 980 and 983 capture FIFO entries free. ::

    INFO  103554.883 us  capture 0: 7848 groups, 251034 column records, 48 event records and 0 overrun records equal the prediction
    INFO  123991.215 us  capture 0: 9764 groups, 312331 column records, 64 event records and 0 overrun records equal the prediction

``capture_wrap_long`` stopped its capture as predicted 2 h 33 min after its
start. ::

    INFO  311235.000 us  forwarded clocks stopped and transmit pins no longer sampled for the rest of the test
    INFO  311235.408 us  capture 0: trace status 0E, stop address 795325

Its readback through the bridge pins then ran at 75.6 us of simulated time
per second of wall time, read from the simulator's time with gdb over two
minutes. A profile of the simulator (perf, 15 s) spent most of its time in
the evaluation of the design and in the timing scheduler of Verilator. The
run was stopped at 941,491 us, 4 h 59 min after its start (its status file
gives exit status 143 and no summary), so that the records of this release
could be committed. On commit 22b6ca0 the whole test ended at 1,530,228 us
after 13,328 s, so its readback ran at 91 us/s or more even if its capture
had taken no time, and on commit 70f7325 the readback had not finished
about 80 minutes after the end of the capture either.

To find whether the RTL changes since commit 22b6ca0 slowed the readback,
capture_sustained_long, whose readback also runs with the forwarded clocks
stopped, was run alone on the testbench binaries of commits 22b6ca0 and
6a1a1c9 side by side, with capture_wrap_long the only other run on the
machine. Both passed 18 of 18 checks with
the same 251,034 column records. Over the same two minutes their readbacks
ran at 59.9 us/s on commit 22b6ca0 and 61.4 us/s on commit 6a1a1c9, and the
whole runs took 2,683 and 2,850 s, against 1,726 s for the same test in the
first release run with the other groups beside it. So the readback is not
slower on the release RTL, and the time of the first release run is not
repeated on this machine. At the rate measured capture_wrap_long takes
about 7 h, and the wrapped ring is not read back on the release RTL.

7 Planted-Fault Targets
=======================

The planted faults of the testbench checks are outside ``make release``
and were run on later commits. ``make tb-plants`` had built its
plants in the wrong folder since the capture plants were added, because
both makefiles used the names TB_PLANT_BUILD and TB_PLANTS. Commit 09470b0
renames those of the capture plants, and on commit 2221cfa ``make
tb-plants`` catches all of its targets: the restart check, the insertion
after a loss report, the deskew double-error allowance bound to another
write, and the four runs without a complete summary.

``make tb-capture-planted`` on commit 2221cfa caught three of its four
plants and missed the release plant. That plant added a model column only
when the transmit release had cut a decision, and on this RTL no release
of bus_reset_transmit cuts one, so the plant changed nothing. Commit
01299c8 makes it leave two unpaired columns when nothing was cut, and the
capture check then fails at the first transmit release, 3.3 us into the
run, so all four plants are caught.

8 CI
====

A CI dry run (``.ci/run`` with an empty HOME on a clean clone) of commit
01299c8, whose RTL and tests are those of the release commit, passed 7 of 7
steps in 1,537 s with capture_wrap_long still running on the machine. The
unit tests (1,532 s) and tb-short (1,530 s) were the longest steps, and
the pack step found no clock-domain break. ::

    step         result seconds
    lint         pass   48
    model-test   pass   75
    mutation     pass   1321
    pack         pass   1243
    parse        pass   30
    tb-short     pass   1530
    unit-tests   pass   1532
    7 passed, 0 failed

This is above the twenty minutes that CI aims at. CI of commit d8f78c4, on
the same RTL and tests with nothing else on the machine, took 1,104 s.

9 Not Checked
=============

The interface budgets are computed on seed 1 only. The netlist smoke test
runs the smoke test alone. Place and route on seeds other than 1 to 4, and
any run on the device itself, were not made.
