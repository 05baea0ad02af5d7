==========================================================
 Release Run of Commit 9c4a08c
==========================================================

1 Runs
======

Commit 9c4a08c keeps the RTL, constraints and synthesis scripts of commit
6a1a1c9 (``git diff 6a1a1c9 9c4a08c`` changes no file under rtl/,
constraints/ or syn/) and has the testbench of the Long Suite of Commit
1c36677: capture_wrap_long runs in the long suite as eight parts, each
reading one eighth of the wrapped ring through the pins, and ``make
ring-digests`` requires the same ring in all eight.

``make release`` was run on commit 9c4a08c from a clean clone with an empty
build folder, under ``make -k -j 9`` on one machine of 15 cores, from 15:11
UTC. Beside it ran, at nice 10 after 15:15 and at normal priority for a few
minutes at a time, the builds and unit tests that measured the processor
time of CI (section 8): a timing run of ``make unit-tests mutation-ci`` from
15:28 to 17:10, two builds of the top-level testbench, the trace and SDRAM
unit testbenches at three optimization levels, and ``make unit-tests
mutation-ci`` on commit c467091 from 17:22. The groups and their results
are given in the following table.

==================== =========================================================
 Group                Result
==================== =========================================================
 release-pnr          seeds 1 to 4 meet every clock, hold and crossing row
                      with no unlisted crossing, and all four pack (section
                      2). The group fails on the two interface budget lines
                      of the known issues (section 3)
 release-units        every unit meets its target, with the figures of the
                      release run of commit 6a1a1c9 (section 4)
 release-long         15 of 15 pass, the eight parts of capture_wrap_long
                      with the same ring digest (section 6)
 release-coverage     95.40 % (3,298 of 3,457 lines), 49 short tests pass
 release-four-state   pass, and the planted register without reset is caught
 release-gate         netlist smoke test 16 of 16 with 416,000 and 24,961
                      samples equal, and the planted LUT is caught
 release-equiv        every proof passes and every planted edit is caught
 release-model        six of six models pass (section 5)
==================== =========================================================

``make release`` ended at 18:58, 3 h 47 min after its start, and exited
with status 2 on the failure of release-pnr alone (``make[1]: ***
[release-pnr] Error 2`` is its only failing group). Every other group
passed.

2 Place and Route
=================

The synthesized netlist of commit 9c4a08c is byte for byte that of the
release run of commit 6a1a1c9 (SHA-1 59a707df of build/synth/efifo_top.json
in both), and nextpnr is deterministic for one netlist and seed, so the
routes are those of that release. The four seeds ran side by side with
the other groups, under a heavier load than there: routing took 4,140,
3,617, 3,917 and 5,161 s on seeds 1 to 4 (router1), against 2,744, 2,229,
2,574 and 3,580 s, and the last seed finished 2 h 29 min after the start.
Every seed meets every clock with no hold violation and every row of
constraints/crossings.csv with no unlisted crossing, and all four pack.
The summary of scripts/pnr_summary.py is given below, without its
crossing rows, which are line for line those of the release run of
commit 6a1a1c9. ::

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

The least margins are 60.39 MHz on the 50 MHz transmit word clock (seed
2), 128.12 MHz on the 125 MHz SDRAM clock (seed 4) and 66.34 MHz on the
60 MHz bus clock (seed 3). The placement of seed 1, drawn again by
scripts/placement_picture.py, is that of Release Run of Commit 6a1a1c9,
whose picture is kept with that record.

3 Interface Budgets
===================

``make io-budget`` on seed 1 gives the lines of the release run of commit
6a1a1c9. Every bridge input line and every SDRAM command, write data and
trained window line is met, and the two lines of the known issues fail,
so ``make release-pnr``, and with it ``make release``, fails. ::

    bridge input setup, falling edge                  -1.51 ns  <=    0.35 ns  margin   1.86 ns  ok
    bridge input hold, falling edge                   -4.01 ns  >=   -8.50 ns  margin   4.49 ns  ok
    bridge inputs into the fabric, one low time        4.33 ns  <=    7.50 ns  margin   3.17 ns  ok
    bridge output setup, I/O cell registers            8.71 ns  <=    7.67 ns  margin  -1.05 ns  FAIL
    bridge output hold, I/O cell registers             4.01 ns  >=    0.00 ns  margin   4.01 ns  ok
    bridge output enable setup, one cycle             10.51 ns  <=   24.33 ns  margin  13.82 ns  ok
    bridge output enable hold                          5.21 ns  >=    0.00 ns  margin   5.21 ns  ok
    SDRAM command setup at the SDRAM                   5.20 ns  <=    6.70 ns  margin   1.50 ns  ok
    SDRAM command hold at the SDRAM                    1.40 ns  >=    0.80 ns  margin   0.60 ns  ok
    SDRAM write data setup at the SDRAM                5.50 ns  <=    6.70 ns  margin   1.20 ns  ok
    SDRAM write data hold at the SDRAM                 1.10 ns  >=    0.80 ns  margin   0.30 ns  ok
    SDRAM read window after training                   5.30 ns  >=    3.90 ns  margin   1.40 ns  ok
    SDRAM read capture at the trained tap              0.23 ns  >=    1.52 ns  margin  -1.30 ns  FAIL
    SDRAM read registers into the fabric, one low time     1.92 ns  <=    2.95 ns  margin   1.03 ns  ok
    FAIL: 2 interface budget lines failed or missing

4 Out-of-Context Units
======================

Each unit was placed and routed alone with ``nextpnr-ecp5
--out-of-context``, and every figure equals that of Release Run of Commit
6a1a1c9, section 4: port unit 75.6 and 81.8 MHz receive, 82.8 and 79.3 MHz
transmit (seeds 1 and 2, target 66.7); receive lane 110.2 MHz; transmit
lane in 257b 88.0 and 87.4 MHz; bridge with the registers and counters
89.2 MHz on the bus clock (target 80); trace unit 174.1 MHz on the SDRAM
clock, 167.0 on the bus clock and 89.9 on the transmit word clock (target
166.7); SDRAM controller 192.6 and 192.7 MHz (target 166.7), bus clock
171.9 and 212.9. ``make sdram-io`` finds the 120 pin registers and 32
delay lines in their I/O cells and catches the planted data pin register
moved out, and ``make hold-probe`` fails its summary on the planted hold
violation.

5 Checks Without Timing
=======================

The six protocol models pass within the release limit of 1,800 s. The
times, with the other groups on the machine, are given in the following
table.

====================== ============ =========
 Model                  States       Time, s
====================== ============ =========
 column_clock_frames    4,046,367    90
 column_reset           8,920,435    186
 column_traffic         13,945,220   229
 column_stop_runs       14,501,286   329
 engine_pipeline        8,377,101    86
 column_unlock_runs     21,773,841   434
====================== ============ =========

The equivalence proofs close: bit alignment against commit 0146a5b in 3 s,
the compensation engine in 1,639 s, the SDRAM controller of commit f82e661
against commit fa66847 (18,327 pairs) and the register block against
commit 70f7325 (8,065 pairs), and the planted edits leave 13 and 1 pairs
unproven. The four-state run sees every one of the 120 outputs known from
157.5 ns, with 240,000 samples from 4 us to 124 us and the SDRAM power-up
on the pins, and the planted register without reset gives 200,000 unknown
samples from 4.0255 us and fails. The netlist smoke test passes 16 of 16
checks on the pins of the ``synth_ecp5`` netlist beside the RTL, with
416,000 transmit and SDRAM samples and 24,961 bridge samples equal, and the
complemented LUT in front of host lane 0 gives 103,436 mismatches from
3.26 us and fails 3 checks. ::

    gate-smoke: pass, 16 passed, 0 failed, 416000 + 24961 samples equal
    gate-smoke-planted: failed as expected, 103436 mismatches from 3260500 ps, test verdict 13 passed, 3 failed, status 1


6 Long Suite
============

``make tb-long`` ran the fifteen long tests at once, with the other groups
beside them until 17:41, and ``make ring-digests`` then passed. All fifteen
pass. ::

    test                   result     wall    simulated  verdict
    capture_wrap_long_1    pass     12362s  463662.0 us  18 passed, 0 failed
    capture_wrap_long_2    pass     12360s  463518.0 us  18 passed, 0 failed
    capture_wrap_long_3    pass     12595s  463383.0 us  18 passed, 0 failed
    capture_wrap_long_4    pass     12398s  463254.0 us  18 passed, 0 failed
    capture_wrap_long_5    pass     12354s  463119.0 us  18 passed, 0 failed
    capture_wrap_long_6    pass     12434s  462971.0 us  18 passed, 0 failed
    capture_wrap_long_7    pass     12523s  463935.0 us  18 passed, 0 failed
    capture_wrap_long_8    pass     12431s  463486.0 us  18 passed, 0 failed
    long_sweep             pass       659s    5136.0 us  16 passed, 0 failed
    r3_min_gap_long        pass       352s    3217.0 us  17 passed, 0 failed
    r6_lost_clock_long     pass       235s    2507.0 us  17 passed, 0 failed
    r3_overflow            pass      1527s   13794.0 us  18 passed, 0 failed
    drift_257b_long        pass      2856s   26217.0 us  18 passed, 0 failed
    capture_sustained_long pass      3389s  103565.0 us  18 passed, 0 failed
    capture_sustained_257b_long pass      3491s  124002.0 us  19 passed, 0 failed
    15 passed, 0 failed
    tb-long: 15 passed, 0 failed, 0 listed as known failures
    8 runs captured the same ring, 16777080 words read through the pins, 16777080 words in the ring

Every test ends at the simulated time of the Long Suite of Commit 1c36677
with the same checks, and the figures below are those of that run. Each
part of capture_wrap_long stopped its capture at 311,235 us with trace
status 0E and stop address 795,325, read its 2,097,135 words through the
pins equal to the SDRAM model's memory, part 8 across the end of the ring,
and compared the whole ring, 115,704 groups with 3,876,759 column records
and 741 event records, equal to the prediction. All eight print ring
digest 54A58E9E1AEC5224. Part 8 gives: ::

    INFO  311235.408 us  capture 0: part 8 of 8, ring words 14679945 to 16777079 read through the pins, the other 14679945 from the SDRAM model
    INFO  463475.469 us  capture 0: 2097135 words through the pins equal the SDRAM model's memory, ring digest 54A58E9E1AEC5224 over 16777080 words from address 795325
    INFO  463475.469 us  capture 0: 115704 groups, 3876759 column records, 741 event records and 0 overrun records equal the prediction
    INFO  sdram sdram: 57935732 clocks, 97613 ACTIVE, 2196552 WRITE, 267357 READ, 58567 PRECHARGE, 59416 AUTO REFRESH, 1 LOAD MODE REGISTER, 17572416 write beats (3 masked), 2138856 read beats, refresh mean 7800 ns, longest 7872 ns, 0 violations

The 248,980,992 transmit code groups of each part equal the model, with
776 deletions on each host port, 774 insertions on each line port and a
latency of at most 3.191 us. The parts took 12,354 to 12,595 s, against
10,400 to 10,772 s when the long suite ran without the place and route and
the other groups. capture_sustained_long and capture_sustained_257b_long
read back 251,034 and 312,331 column records equal to the prediction with
no overrun record and at least 980 and 983 capture FIFO entries free, and
drift_257b_long deleted 79 and 78 columns on the host ports and inserted 75
and 76 on the line ports. No long run had a receive event backlog; over
the 49 short runs of the coverage group and the 15 long runs the largest
was 1 step, in 3 of the 64 runs.

No run of this release reads the whole wrapped ring through the pins in
one go (``make tb-whole``, last passed on commit 22b6ca0).

7 Coverage
==========

``make coverage`` builds the coverage testbench and runs the 49 short
tests, each of which passes, and gives the figure of the release run of
commit 6a1a1c9: 95.40 % of lines (3,298 of 3,457), against the bar of
90 %: rtl/core 95.9 %, rtl/lib/ecp5 81.9 %, rtl/io 90.6 %.

8 CI
====

CI ran its four long steps to within four minutes of each other, so the
cores of the machine, not one step, set its time (Long Suite of Commit
1c36677, section 5). Commit c467091 cuts processor time in four places,
each measured on this machine beside the release run, so that the
processor times below are inflated by the load, alike for both sides of
each comparison:

- The planted faults of ``tests/mutation/faults.csv`` no longer repeat
  their checks on an unchanged copy of the design. In CI they run as
  ``make mutation-ci`` in the same make as ``make unit-tests``, and the six
  unit testbenches that judge them are prerequisites of that target, so
  each runs once, on the unchanged checkout, and a fault counts only if
  they pass. A check outside the unit tests (lint, the constraint and flow
  checks, the smoke test) runs on an unchanged copy, and only when a fault
  reaches it: the smoke test, which needed a second build of the top-level
  testbench, is reached by no fault, since the lane unit testbench catches
  F001 and F002 first. ``make mutation`` alone keeps its own baseline the
  same way. Shown to fail: on a scratch copy whose fault table held only
  F003, F004 and F008 (caught by the constraint check, the flow check and
  lint), with an input added to the bridge and left unconnected in the
  core, ``scripts/mutation.py run`` reported ``baseline: lint fail on the
  unchanged design`` and ``0 passed, 3 failed`` and exited with 1; the
  same copy without the added input passed 3 of 3.
- The top-level testbench is compiled with -O2 given to the per-cycle
  code, the testbench and the model only, so that the __Slow files of
  Verilator, constructors and initial code, are compiled without
  optimization. The build took 536 + 17 s of processor time against
  845 + 18 s, and 5 min 31 s of wall time against 7 min 51 s; smoke and
  capture_overflow gave the same output, line for line but for their
  times, at 29.2 against 28.9 s and 80.1 against 78.3 s of processor time.
  The build now runs in four parts.
- The eight planted faults of the trace unit testbench each run one seed,
  so their copies are compiled at -O0: 88 s to build and 46 s to run seed
  1, against 279 s and 4 s at -Os (-O1: 242 s and 4.5 s). The eight
  verdict lines are the same as those of the -Os copies in the CI dry run
  of commit c62f0c4.
- The three planted faults of the SDRAM unit testbench are compiled at -O0
  (48 to 52 s against 115 to 123 s at -O2); each runs one short test. The
  whole SDRAM unit test at -O0 took 477 s of processor time against 541 s,
  but 400 s of wall time against 234 s, because the test list ran 9 times
  slower, so the main build stays at -O2. The verdict lines of the three
  faults are the same at both levels.

``make -j7 unit-tests mutation-ci`` on a clean clone of commit c467091, at
nice 10 beside the long suite, passed in 1,301 s with 6,415 + 231 s of
processor time, every planted fault caught: ::

    baseline: bridge-unit-test, lanes-unit-test, port-unit-test, sdram-unit-test, trace-unit-test, tx257-unit-test left to the calling make, which needs them to pass on this checkout
    baseline: check-constraints, check-flow, lint run on an unchanged copy
    9 passed, 0 failed
    mutation: every planted fault caught; lanes-unit-test port-unit-test tx257-unit-test bridge-unit-test sdram-unit-test trace-unit-test pass on the unchanged checkout

A CI dry run (``.ci/run`` with an empty HOME on a clean clone) of commit
c467091, started at 19:00 after the release run had ended, with nothing
else on the machine, passed 6 of 6 steps in 931 s, within the twenty
minutes that CI aims at. The steps used 11,687 s of processor time in all.
::

    step         result  seconds  cpu-seconds
    lint         pass         38           37
    model-test   pass         53           52
    pack         pass        922          883
    parse        pass         20           19
    tb-short     pass        865         4968
    unit-tests   pass        815         5728
    6 passed, 0 failed
    rc=0 seconds=931

The unit-test step caught all nine active planted faults with the same
checks as before (F001, F002 and F005 by the lane unit testbench, F006 by
the 257b transmit lane, F008 by lint, F009 by the bridge, F010 by the trace
unit, F003 and F004 by the constraint and flow checks). The longest short
tests took 393 to 437 s of their 1,200 s limit. The pack step is now the
longest: its synthesis alone took 876 s of wall time and 722 s of processor
time in one thread, so CI cannot end before it.

9 Not Checked
=============

The interface budgets are computed on seed 1 only. The netlist smoke test
runs the smoke test alone. ``make tb-whole``, the readout of the whole
wrapped ring through the pins in one run, is not part of the release and
was not run. ``make tb-plants`` and ``make tb-capture-planted`` are not
part of the release and were last run on commits 2221cfa and 1c36677.
Place and route on seeds other than 1 to 4, and any run on the device
itself, were not made.
