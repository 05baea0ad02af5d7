==========================================================
 Long Top-Level Runs
==========================================================

1 Run
=====

The three long tests of the top-level testbench were run with ``make tb-long``
on commit 0bcc91c, three at a time, on Verilator 5.046 with the options of
``mk/tb.mk``. The results are given in the following table.

==================== ========= =========== ========= ===================
 Test                 Result    Simulated   Wall      Checks
==================== ========= =========== ========= ===================
 long_sweep           pass      5,136 us    274 s     12 passed, 0 failed
 r3_min_gap_long      pass      3,217 us    149 s     13 passed, 0 failed
 r6_lost_clock_long   pass      2,507 us    119 s     13 passed, 0 failed
==================== ========= =========== ========= ===================

In ``long_sweep`` both forwarded clocks were swept over +/-200 ppm with frames
up to 537 words on all sixteen lanes. The reference model predicted
4,102,768 code groups, all of which matched the transmit pins, and the model
counted no violation. The latency was at most 2.995 us::

    model_codes    pass      4102768          0
    INFO   5136.000 us  port 0: 60862 written, first sent 445.936 us, 58625 columns,
                        667 frames, 66 runs, 79 markers, 0 deleted, 0 inserted, 0 aborts

2 What It Does Not Show
=======================

No port deleted or inserted a column in ``long_sweep``. At 200 ppm a port
drifts by one column every 5,000 columns, and over 5 ms the swept offset keeps
the averaged level inside the hysteresis band, so the servo is not exercised
by this run. Operations are exercised by the short test ``servo``, which
offsets the clocks by 1,500 ppm. A run long enough for several operations at
200 ppm (tens of milliseconds) was not made. Capture is not built, so the
runs carry no capture traffic, and 257b mode was not run.
