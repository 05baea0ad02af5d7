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

2 Drift Run at +/-200 ppm
=========================

To exercise the servo at the specification's offset, the short test ``drift``
was run for 25 ms (``+duration_us=25000``) on the same commit, with the host
receive clock at +200 ppm, the line receive clock at -200 ppm and 64
characters of lane skew. It passed all 12 checks in 1,014 s of wall time
(24.7 simulated us per second). The results per port are given in the
following table.

====== ========== ========= ========== ================
 Port   Columns    Deleted   Inserted   Latency maximum
====== ========== ========= ========== ================
 H0     311,577    61        0          3.184 us
 H1     311,547    61        0          3.184 us
 L0     311,393    0         60         3.106 us
 L1     311,253    0         60         3.065 us
====== ========== ========= ========== ================

At 200 ppm one column in 5,000 must go, so 311,500 columns need about 62
operations, and 60 to 61 were made. The model predicted 19,993,968 code
groups, all of which matched, and counted no underflow, overflow or
violation::

    model_codes    pass     19993968          0
    INFO  25000.000 us  model port 0: in 311577 out 312472 deleted 61 inserted 0
                        underflow 0 overflow 0 drains 0 aborts 0 flushes 1 violations 0

3 What It Does Not Show
=======================

No port deleted or inserted a column in ``long_sweep``. At 200 ppm a port
drifts by one column every 5,000 columns, and over 5 ms the swept offset keeps
the averaged level inside the hysteresis band, so the servo is not exercised
by that run. The 25 ms drift run of section 2 exercises it at 200 ppm. The
runs of sections 1 and 2 carry no capture traffic and no 257b port.

4 Runs With 257b Built
======================

``make tb-long`` was run on commit 19bb387, with 257b, the trace unit and the
SDRAM controller built. Every long test passed, as given in the following
table. ``capture_wrap_long`` joined the long suite after this run and was
not run.

==================== ============ ========== ========
 Test                 Simulated    Wall       Checks
==================== ============ ========== ========
 long_sweep           5,136 us     545 s      14 of 14
 r3_min_gap_long      3,217 us     294 s      15 of 15
 r6_lost_clock_long   2,507 us     188 s      15 of 15
 r3_overflow          13,794 us    1,539 s    16 of 16
 drift_257b_long      26,301 us    2,220 s    16 of 16
==================== ============ ========== ========

``drift_257b_long`` runs every port in 257b mode with +200 ppm on the host
receive clock, -200 ppm on the line receive clock and 64 characters of lane
skew. Its results per port are given in the following table.

====== ========== ========= ========== ================
 Port   Columns    Deleted   Inserted   Latency maximum
====== ========== ========= ========== ================
 H0     389,265    78        0          3.808 us
 H1     393,277    78        0          3.808 us
 L0     393,119    0         77         3.701 us
 L1     395,022    0         77         3.659 us
====== ========== ========= ========== ================

The ports needed 78.0, 78.7, 78.7 and 79.0 operations for the columns they
received, and made 78, 78, 77 and 77. The model predicted 21,036,180 transmit
groups, all of which matched::

    model_codes    pass     21036180          0
    port 0: 389751 written, 78.0 operations needed at +200 ppm, 78 deletions, 0 insertions
    port 2: 393555 written, 78.7 operations needed at -200 ppm, 77 insertions, 0 deletions

The training of a 257b port after power-up took up to about 1.3 ms of the run
before traffic passed, within the bound of 18.1 ms that the test allows.

5 Runs on Commit ad21be0 and a Sustained Capture
================================================

The long tests were run again on commit ad21be0, with the reworked engine
and bit alignment and the new crossings, together with the new
``capture_sustained_long``. The results are given in the following table.

======================== ============ ========== ==========
 Test                     Simulated    Wall       Checks
======================== ============ ========== ==========
 long_sweep               5,136 us     249 s      15 of 15
 r3_min_gap_long          3,217 us     147 s      16 of 16
 r6_lost_clock_long       2,507 us     103 s      16 of 16
 r3_overflow              13,794 us    637 s      17 of 17
 drift_257b_long          26,301 us    1,132 s    17 of 17
 capture_sustained_long   103,565 us   5,498 s    16 of 17
======================== ============ ========== ==========

``drift_257b_long`` gave the same operations and group count as on commit
19bb387 (78, 78, 77 and 77 operations, 21,036,180 groups matched).

``capture_sustained_long`` runs all sixteen lanes in 8b/10b with +200 ppm on
the host side, -200 ppm on the line side, 64 characters of lane skew and
frames of up to 537 words, and captures port 0 at the full column rate for
20 ms before it reads the capture back through the bridge pins. The capture
and every lane were clean::

    INFO  21235.409 us  capture 0: trace status 06, stop address 1137960
    INFO  103554.883 us  capture 0: 7848 groups, 251034 column records and 48 event records equal the prediction
    model_codes    pass     82845968          0
    model port 0: in 1291540 out 1294534 deleted 258 inserted 0 underflow 0 overflow 0
    model port 2: in 1292088 out 1294534 deleted 0 inserted 255 underflow 0 overflow 0

The capture wrote 1,137,960 words (4,551,840 bytes) from the arm at
1,134.8 us to the stop at 21,235.4 us, or 226.5 MB/s, with no overrun
record. The requirements estimate 245 MB/s for 8b/10b, and the column
records of the design take 4.53 words per column. The readout moved the
same bytes through the bridge in about 82 ms of bus time, or 55 MB/s with
the device's flags busy 5 % of the time, which would read the full ring of
67,108,320 bytes in about 1.2 s.

The one failed check was the SDRAM model, which counted the controller's
refresh every 975 clocks as refreshes pulled in ahead of the schedule and
reported it from 39.1 ms on, during the readout. Refreshing faster than the
schedule is legal, and the model was corrected (commit b3ab2e9).

``capture_sustained_long`` was run again on commit b3ab2e9, with the
corrected SDRAM model and the new domain reset synchronizers, and passed
all 17 checks in 103,565 us of simulated time and 5,925 s of wall time::

    INFO  103554.883 us  capture 0: 7848 groups, 251037 column records and 51 event records equal the prediction
    model port 0: in 1291540 out 1294534 deleted 259 inserted 0 underflow 0 overflow 0
    model port 2: in 1292088 out 1294534 deleted 0 inserted 257 underflow 0 overflow 0
    sdram          pass            1          0
    17 passed, 0 failed

The stop address, and so the capture rate of 226.5 MB/s, was the same as in
the first run. The release of each domain reset one edge later moved the
servo's operations by one per port.


6 Quiet Readout, a 257b Capture and the Full Ring
=================================================

The long captures now stop both forwarded clocks once the capture has
stopped (tb/README.rst), so that the readout runs without the receive
shells, the delay cells and the transmit samplers. The first run of
``capture_sustained_long`` with this change failed ``model_codes``: the
model was still stepped after the transmit pins were no longer sampled, so
200,001 predicted codes per lane stayed unpaired. The model is no longer
stepped from the quiet time on. A run that ends before its quiet time fails
(``+duration_us=300`` gives "the test ended before its quiet time").

The runs of this section are given in the following table. The testbench
is that of commit 07b94f8 except where a run names another.

============================== ======== ============ ========== ==========
 Test                           RTL      Simulated    Wall       Checks
============================== ======== ============ ========== ==========
 long_sweep                     f82e661  5,136 us     274 s      15 of 15
 r3_min_gap_long                f82e661  3,217 us     151 s      16 of 16
 r6_lost_clock_long             f82e661  2,507 us     106 s      16 of 16
 r3_overflow                    f82e661  13,794 us    827 s      17 of 17
 drift_257b_long                f82e661  26,269 us    1,429 s    17 of 17
 capture_sustained_long         f82e661  103,565 us   1,877 s    17 of 17
 capture_sustained_257b_long    f82e661  124,002 us   2,073 s    18 of 18
============================== ======== ============ ========== ==========

The five tests without a capture ran side by side with two other long
tests. ``drift_257b_long`` made 78 and 79 deletions on the host ports against
78.0 and 78.7 needed and 76 insertions on each line port against 78.7 and
78.5, with 21,010,572 transmit groups matched.

``capture_sustained_long`` gave the same capture as on commit b3ab2e9: stop
address 1,137,960, and 251,037 column records and 51 event records equal to
the prediction. Its wall time fell from 5,925 s to 1,877 s.

``capture_sustained_257b_long`` runs every port in 257b with the same
traffic, +200 ppm on the host side and -200 ppm on the line side, and
captures port 0 for 20 ms::

    INFO   1475.016 us  capture 0 armed
    INFO  21575.000 us  forwarded clocks stopped and transmit pins no longer sampled for the rest of the test
    INFO  21575.712 us  capture 0: trace status 06, stop address 1415780
    INFO  123991.215 us  capture 0: 9764 groups, 312333 column records and 65 event records equal the prediction
    operations     pass            4          0
    capture        pass            4          0
    18 passed, 0 failed

The capture wrote 1,415,780 words (5,663,120 bytes) in the 20,100.7 us from
the arm to the stop, or 281.7 MB/s, against the 295 MB/s that the
requirements estimate for 257b and the 282.1 MB/s of column records with
group headers in the specification (section 10.8); 312,333 columns in that
time are 15.54 M columns/s. The readout of those bytes took 102.4 ms of bus
time, 55.3 MB/s. A first run with the testbench before commit 07b94f8 kept
the forwarded clocks running until 38,699 us, because the checkpoint of the
257b start-up moved the capture plan but not the quiet time, and gave the
same capture and 18 of 18 checks. Up to the quiet time the servo made 64
deletions on each host port against 63.0 and 63.9 needed, and 61 insertions
on each line port against 64.0 and 63.8.

``capture_wrap_long`` (testbench of commit ced3ec5, RTL of fa66847) ran all
sixteen lanes at +200 and -200 ppm with 64 characters of skew, captured
port 0 from the arm at 1,134.8 us to the stop at 311,235.4 us, and read the
whole ring back through the bridge pins. It simulated 1,529,425 us in
16,295 s of wall time (1.9 GB of memory) and passed 16 of 17 checks::

    INFO  311235.408 us  capture 0: trace status 0E, stop address 795180
    INFO  1529414.463 us  capture 0: 3701279 column records and 779 event records read, ...
    ERROR capture       1529414.463 us  capture 0: group 110220 unit 0 holds an event count word of 1520805155
    ERROR capture       1529414.463 us  capture 0: overrun bit 0 and 1 overrun records, none expected
    model_codes    pass    248981808          0
    flow           pass     15538527          0
    sdram          pass            1          0
    capture        FAIL            3          5

The SDRAM model took 17,572,264 write beats, the full ring of 16,777,080
words and 795,180 more, in 310.1 ms, or 226.7 MB/s, with 196,074 refreshes
(mean interval 7,800 ns, longest 7,872 ns) and no command violation. The
trace status shows the wrapped bit and no overrun. The traffic checks held
over the 311 ms: 248,981,808 transmit groups matched, no underflow or
overflow, 776 and 778 deletions on the host ports and 776 and 774 insertions
on the line ports (about 777 needed at 200 ppm over 311 ms), latency at
most 3.171 us. The readout
of 67,108,320 bytes took 1,218 ms of bus time, 55.1 MB/s.

The failing group is number 110,220 from the stop address, the one at ring
address 0, written first after the wrap. The testbench read the ring in
requests of 256 words from the stop address on and stored each word at its
address modulo the ring. A bulk readout wraps at the end of the SDRAM, word
16,777,215, not at the end of the ring (Elasticity Subsystem Interface,
section 2.3), so the request from word 16,777,004 returned 180 words from
above the ring, which were never written, and the testbench stored them at
ring addresses 0 to 179, over the first group after the wrap and the start
of the next. The testbench now ends each request at the end of the ring.
The run has not been repeated with the change, so the full ring is not yet
shown to equal the prediction.

The run was repeated with the testbench of commit 154cbb7, which ends each
readout request at the end of the ring, on RTL f82e661. It simulated
1,529,214 us in 16,415 s of wall time (4 h 34 min, 2.2 GB of memory) and
passed 16 of 17 checks::

    INFO  311235.408 us  capture 0: trace status 0E, stop address 795180
    INFO  1529203.888 us  capture 0: armed at cycle 56809, 3876770 columns and 0 events at the probes, 16777080 words read
    INFO  1529203.888 us  capture 0: 3701320 column records and 741 event records read, events: 740 of kind 0, 1 of kind 13
    INFO  1529203.888 us  capture 0: predicted status 0E, stop address 795180, 3876760 column records
    ERROR capture       1529203.888 us  capture 0: event record 0 of kind 0 names column 176498, but its unit follows column record 1060
    model_codes    pass    248981808          0
    bridge         pass     67305135          0
    sdram          pass            1          0
    capture        FAIL            3          1

The capture and traffic figures equal those of the first run (17,572,264
write beats, no violation, 776 and 778 deletions, 776 and 774 insertions);
the SDRAM model counted 196,047 refreshes, mean interval 7,800 ns, longest
7,872 ns. The readout no longer stored unwritten
words: the status and stop address equal the prediction, and every one of
the 3,701,320 column records and 741 event records read equals the
predicted record in content and order. The capture check failed its next
step, which requires every column before the one that an event record names
to lie in an earlier unit. The testbench numbered the column records from
the oldest one read, but after the wrap the oldest surviving record is
column 175,440 from the arm (3,876,760 recorded less 3,701,320 read), so
the first deletion event, at column 176,498, was compared with position
1,060 instead of 176,500. The check now adds that offset, and requires a
ring without the wrapped bit to hold every recorded column. It stopped
before the last step, the comparison of the places of the units with the
prediction, so that step has not run on a wrapped ring. The short tests pass
with the change (37 of 37); capture_wrap_long has not been repeated with it.
The new count check was run once on a bad input: a copy of the testbench
that takes one column more than the predictor recorded failed
capture_triggers with "537 column records read of 538 recorded, wrapped
bit 0" and the same for its two other captures (16 of 17 checks, exit
status 1).


The run was repeated with the testbench of commit 504b8ee on RTL f82e661
and passed every check::

    capture 0: trace status 0E, stop address 795180
    capture 0: 3701320 column records and 741 event records read, events: 740 of kind 0, 1 of kind 13
    capture 0: 115704 groups, 3876760 column records and 741 event records equal the prediction
    sdram sdram: 191151731 clocks, ..., 17572264 write beats (4 masked), 17276520 read beats, refresh mean 7800 ns, longest 7872 ns, 0 violations
    test capture_wrap_long simulated 1529214.0 us in 16085.7 s wall time
    17 passed, 0 failed

The event positions, counted from the arm, and the places of the units in
the groups now equal the prediction on a wrapped ring, and every traffic
check held as in the two runs before (248,981,808 transmit groups equal to
the model, 67,305,135 bridge bytes checked). The run took 4 h 28 min of
wall time and 2.2 GB of memory on a machine that also placed and routed the
design on four seeds and built the netlist smoke test. It was not repeated
on the RTL of commit bc90e46, whose SDRAM data pins take the read data two
controller edges after the READ as the 90 degree capture did.
