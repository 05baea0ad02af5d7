==========================================================
 Line Coverage of the RTL by the Top-Level Testbench
==========================================================

1 Measurement
=============

``make coverage`` builds a second copy of the top-level testbench with
Verilator's ``--coverage-line`` and otherwise the options of ``mk/tb.mk``.
It runs the nine short tests of ``tests/top/tests.list``, two at a time, each
with its own data file, merges the data with ``verilator_coverage --write``
and counts the lines of every file in ``rtl/core``, ``rtl/io``,
``rtl/lib/ecp5`` and ``rtl/top`` with ``scripts/coverage_report.py``. The
release bar of the requirements is 90 % of the RTL lines. The target fails
below it, when a test fails or leaves no data, and when a data file cannot be
parsed or disagrees with the merge.

Verilator places a line point on each procedural block and a branch point on
each arm of an ``if``, a ``case`` and a conditional operator. A line is
counted as covered when every point attached to it was reached at least once,
with the instances of a module summed. This is the rule of
``verilator_coverage --annotate-min 1`` taken over instances, and the script
checks its lines against the annotated copies that verilator_coverage writes.
Continuous assignments and instances carry no point, so the package, the
structural core and port unit, the reset control, the idle placeholders and
seven of the ten ECP5 wrappers have no line to count.

2 Run
=====

The target was run on the RTL of commit 9868f2d with Verilator 5.046. The
instrumented binary took 127 s to build. Every test passed, as shown in the
following table.

==================== ======== ======= ===================
 Test                 Result   Wall    Checks
==================== ======== ======= ===================
 smoke                pass     22 s    12 passed, 0 failed
 drift                pass     23 s    12 passed, 0 failed
 servo                pass     21 s    12 passed, 0 failed
 errors               pass     37 s    12 passed, 0 failed
 r2_sequences         pass     23 s    10 passed, 0 failed
 r5_skew              pass     20 s    12 passed, 0 failed
 r6_lost_clock        pass     58 s    13 passed, 0 failed
 r3_min_gap           pass     85 s    13 passed, 0 failed
 reset_midtraffic     pass     38 s    13 passed, 0 failed
==================== ======== ======= ===================

3 Result
========

The total is 88.16 %, below the bar, so ``make coverage`` fails. The files
that have lines to count are listed in the following table. Repeated runs gave
the same figures.

================================= ======= ========= =========
 File                              Lines   Covered   Percent
================================= ======= ========= =========
 rtl/core/bit_align.sv             135     115       85.2
 rtl/core/classifier.sv            51      49        96.1
 rtl/core/clock_monitor.sv         20      20        100.0
 rtl/core/compensation_engine.sv   323     304       94.1
 rtl/core/config_sync.sv           14      8         57.1
 rtl/core/decoder_8b10b.sv         103     103       100.0
 rtl/core/encoder_8b10b.sv         71      65        91.5
 rtl/core/port_deskew.sv           44      41        93.2
 rtl/core/port_elastic.sv          34      32        94.1
 rtl/core/register_block.sv        47      24        51.1
 rtl/core/rx_comma_align.sv        48      40        83.3
 rtl/core/rx_lane.sv               25      22        88.0
 rtl/core/secded_decoder.sv        8       0         0.0
 rtl/core/secded_encoder.sv        8       0         0.0
 rtl/core/tx_lane.sv               42      34        81.0
 rtl/core/word_lock.sv             75      69        92.0
 rtl/lib/ecp5/lib_pll.sv           4       0         0.0
 rtl/lib/ecp5/lib_reset_sync.sv    3       3         100.0
 rtl/lib/ecp5/lib_sync.sv          3       3         100.0
 rtl/io/bank_fifo.sv               29      29        100.0
 rtl/io/delay_control.sv           27      18        66.7
 rtl/io/rx_bank.sv                 13      13        100.0
 rtl/io/rx_gearbox.sv              19      17        89.5
 rtl/io/tx_bank.sv                 8       8         100.0
 rtl/io/tx_gearbox.sv              18      18        100.0
 rtl/top/efifo_top.sv              2       0         0.0
 rtl/core                          1048    926       88.4
 rtl/lib/ecp5                      10      6         60.0
 rtl/io                            114     103       90.4
 rtl/top                           2       0         0.0
 Total                             1174    1035      88.2
================================= ======= ========= =========

The closing lines of the report are::

    total                                 1174     1035     88.2
    not covered: rtl/io/rx_gearbox.sv: 43, 45
    not covered: rtl/top/efifo_top.sv: 203-204
    line coverage 88.16 % (1035/1174), minimum 90 %: FAIL

3.1 After the Bridge
--------------------

The target was run again on commit 65c6642, whose RTL is that of 49f4ca2,
with the bridge, the register block and the counters built and thirteen
short tests, all of which passed. The report closes with these lines::

    rtl/core/                             1256     1161     92.4
    rtl/lib/ecp5/                           10        6     60.0
    rtl/io/                                117      106     90.6
    rtl/top/                                 2        1     50.0
    total                                 1385     1274     92.0
    line coverage 91.98 % (1274/1385), minimum 90 %: pass

The register tests reach the configuration changes of section 4.3. The lines
left are those of sections 4.1, 4.2, 4.5 (the overflow response is reached
only by the long test r3_overflow), 4.6 and 4.7.

4 Lines Not Covered
===================

The 139 lines not covered fall into seven groups. They are listed in the
following table with the total that is reached when that group and every
group above it are covered. At least 22 more lines are needed for the bar.

=== ========================================= ======= ===============
 No  Group                                     Lines   Total after
=== ========================================= ======= ===============
 1   Functions evaluated at elaboration        20      89.86 %
 2   Lane idle mode (257b hooks)               27      92.16 %
 3   Register bus and configuration changes    29      94.63 %
 4   Placeholder pins                          2       94.80 %
 5   Overflow response                         8       95.49 %
 6   Error and recovery paths                  42      99.06 %
 7   Arms that cannot be reached as built      11      100.00 %
=== ========================================= ======= ===============

4.1 Functions Evaluated at Elaboration
--------------------------------------

The SECDED position tables (``secded_decoder.sv`` 14-23,
``secded_encoder.sv`` 13-22) and the PLL parameter helpers (``lib_pll.sv``
17-22) are functions that only compute parameters. Verilator instruments
their bodies although they never run in simulation, so no test can cover
them. Enclosing them in ``verilator coverage_off`` and ``coverage_on``
comments would take them out of the count. That is an RTL change and has not
been made. Without them the total would be 89.69 %, still below the bar.

4.2 Lane Idle Mode
------------------

A lane whose mode is not 0 clears its bit alignment, comma alignment, decoder
and transmit lane (``bit_align.sv`` 133-140, ``rx_comma_align.sv`` 39-40,
57-58 and 91-94, ``rx_lane.sv`` 95-97, ``tx_lane.sv`` 81-88). These are the
hooks for 257b mode, which is not built, and the mode can only be set through
the register bus. A short test that switches a port to 257b and back through
the bridge will cover them.

4.3 Register Bus and Configuration Changes
------------------------------------------

At commit 9868f2d the USB bridge is a placeholder that never starts a bus
cycle. No register is written or read (``register_block.sv`` 53-58, 78-85,
94-99, 107 and 110-111), so the configuration synchronizers never carry a
change (``config_sync.sv`` 34-36 and 61-63). A test that writes every
register, reads it back and writes a value out of range (review finding R10)
will cover the group. These figures will change with the register block when
the bridge is built.

4.4 Placeholder Pins
--------------------

The SDRAM and USB data pins are driven by the idle placeholders, and their
output enables are never asserted (``efifo_top.sv`` 203-204). They will be
covered by any test of the SDRAM controller and the bridge.

4.5 Overflow Response
---------------------

The overflow jump of the compensation engine (``compensation_engine.sv``
435-441 and 621) is not reached, because the overflow limit cannot be
lowered without the bridge and no short test fills the bank to the reset
limit. A test that writes a low limit and then holds the transmit side back
(review finding R3) will cover it.

4.6 Error and Recovery Paths
----------------------------

The remaining lines belong to faults that no short test produces. They are
listed in the following table with a stimulus that would reach them.

=============================================== =================================== ==========================================
 Lines                                           Condition                           Stimulus
=============================================== =================================== ==========================================
 compensation_engine.sv 453-455, 468-470         underflow in SEEK or START          stall a port just after it starts
 compensation_engine.sv 419, 430                 side lost in SEEK or START, drain   clock stop during start-up or insertion
                                                 with an insertion pending
 compensation_engine.sv 276, 461, 664            sequence mismatch, marker in SEEK,  marker before the first SOF, run of
                                                 slot count saturated                changing ordered sets, no marker for
                                                                                     more slots than the counter holds
 port_deskew.sv 53, 86                           SECDED double error in deskew       two bit flips in the DP16KD model
 port_elastic.sv 169, 204                        SECDED double error in the bank     two bit flips in the DP16KD model
 port_deskew.sv 119                              lane misaligned while all locked    marker moved on one lane in traffic
 classifier.sv 43-44                             control pattern not an ordered      ordered set with a bad first character
                                                 set, or byte 0 not K28.5
 encoder_8b10b.sv 43-46, 128-129                 invalid K code replaced by K30.7,   invalid control word into a lane, K28.y
                                                 K28.y other than K28.5              other than K28.5 in the stream
 bit_align.sv 173, 187, 198, 205-209, 229-233    no valid character, narrow eye,     narrow eye in the DELAYF model, lane
                                                 lock time-out                       that never locks
 word_lock.sv 62, 110, 125-126, 135-136          code error or realignment while     code errors during training
                                                 hunting
=============================================== =================================== ==========================================

4.7 Arms That Cannot Be Reached as Built
----------------------------------------

The receive gearbox takes four bits and gives ten per group, so its count of
held bits is always even and only fill levels 10 and 12 occur. The arms for
11 and 13 (``rx_gearbox.sv`` 43 and 45) cannot be reached. The delay control
can queue a step that arrives while the previous one is applied
(``delay_control.sv`` 34, 37-38, 43-45 and 51-53). A step takes three word
clock cycles and the bit aligner spaces its steps four cycles apart, so the
queue is never used. Both need either an RTL change or a unit test with a
faster step source.

5 Checks of the Report
======================

The report was seen to fail on bad inputs. The error lines are given in the
following table.

========================================== ==================================================================
 Input                                      Result
========================================== ==================================================================
 merged file cut inside a line              ``last line is not terminated, the file is cut short``
 merged file cut after line 500             ``drift.dat: 0 points of the merged data missing, 629 points
                                            not in it``
 merged file of nine runs against one run   ``926 merged counts differ from the sum of the runs``
 missing data file                          ``no such file``
 test time-out of 3 s                       every test ``FAIL``, ``coverage: no test left coverage data``
 test time-out of 30 s                      four tests ``FAIL`` without data, report at 85.94 %,
                                            ``coverage: 4 test(s) failed``
========================================== ==================================================================

Every case ended with a non-zero exit status. The first four are script
errors (status 2), and the time-outs were run through ``make coverage`` with
``COVERAGE_TIMEOUT`` lowered.

6 Not Checked
=============

The long tests are not part of the measurement. Toggle, expression and FSM
coverage were not measured. The generic wrappers in ``rtl/lib/generic`` are
not in the top-level build, so they are not counted. A file with only
continuous assignments is shown as having no lines, so a module of that kind
that is compiled but never instantiated would not be noticed here.

7 Run on Commit fa66847
=======================

``make coverage`` was run again on commit fa66847, with 257b, the trace
unit, the SDRAM controller and the register slice built, over the 36 short
tests (``COVERAGE_JOBS=4``). Every test passed, and the report gave the
following total::

    total                                 3222     3078     95.5
    line coverage 95.53 % (3078/3222), minimum 90 %: pass

Of the 144 lines not covered, the largest groups are the SECDED encoder and
decoder functions (shown as not covered, as in section 4), the trace
packer's overrun and flush corners, the bus-reset branches of the trace
control, the readout's abandon path, the bit alignment's give-up branches,
and the end-of-ring branch of the SDRAM controller, which only the unit test
and a full ring reach.


8 Run on Commit d9679d3
=======================

``make coverage`` was run on commit d9679d3 (RTL of f82e661, with the
SDRAM write mask written bit by bit) over the 37 short tests, now including
``capture_257b``, with ``COVERAGE_JOBS=8`` in 1,001 s on a machine that also
ran two long tests. All 37 tests passed, and the report gave::

    total                                 3224     3080     95.5
    line coverage 95.53 % (3080/3224), minimum 90 %: pass

The SDRAM controller counts two lines more than on commit fa66847 (333
against 331), both in the new mask logic and both covered; its seven lines
not covered are the same as before. The other lines not covered are the
same groups as in section 7.
