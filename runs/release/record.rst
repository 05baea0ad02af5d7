==========================================================
 Release Run of Commit 22b6ca0
==========================================================

1 Run
=====

``make release`` was run on commit 22b6ca0 from a clean clone with an empty
build folder. Its RTL equals that of commit 9959894. The groups ran side by
side on one machine of 15 cores under ``make -k -j 9``, so that each group
reported when another failed. The run took 4 hours of wall time, most of
it ``capture_wrap_long``. The results are given in the following table.

=========================== ========= ===============================================
 Group                       Result    Figure
=========================== ========= ===============================================
 place and route, 4 seeds    miss      seeds 1 and 2 meet every clock, hold and
                                       crossing, seed 3 misses crossing X23 and seed
                                       4 the bus clock (section 2)
 bitstreams                  pass      all four seeds pack (section 2)
 interface budgets           miss      bridge output setup -1.05 ns, SDRAM read
                                       capture -1.30 ns at the corners (section 3)
 out-of-context units        miss      trace unit 162.42 MHz on the SDRAM clock
                                       against 166.7, every other unit met
                                       (section 4)
 long suite                  pass      8 of 8, capture_wrap_long included
                                       (section 5)
 line coverage               pass      95.36 % (3,273 of 3,432 lines)
 four-state run              pass      no unknown output, planted register caught
 netlist smoke test          fail      15 of 16 checks, ``model_codes`` fails,
                                       passed after a harness fix (section 8)
 equivalence proofs          pass      bit alignment, compensation engine, SDRAM
                                       controller, planted edit caught
 protocol models             pass      six runs, 37 to 274 s each
=========================== ========= ===============================================

2 Place and Route
=================

``make pnr-seeds`` placed and routed the netlist with the heap placer, the
bridge region and the fixed capture FIFO RAM sites on seeds 1 to 4, four runs
at once. The routed maximum frequencies in MHz are given in the following
table.

=========================== ========= ========= ========= ========= =========
 Clock                       Target    Seed 1    Seed 2    Seed 3    Seed 4
=========================== ========= ========= ========= ========= =========
 transmit word               50        57.22     62.59     64.15     66.16
 host receive word           50        74.76     75.01     76.51     75.49
 line receive word           50        72.41     69.66     69.54     69.18
 left transmit half-rate     125       157.08    157.60    164.93    164.07
 right transmit half-rate    125       161.86    163.72    163.35    152.91
 host receive half-rate      125       164.42    170.50    189.83    176.46
 line receive half-rate      125       184.43    214.45    208.86    194.89
 SDRAM                       125       139.41    149.28    138.68    135.80
 bus                         60        71.21     64.94     70.48     59.17
 hold violations                       0         0         0         0
 router time (s)                       998       1,668     1,310     2,184
=========================== ========= ========= ========= ========= =========

The summary ends with ``2 passed, 2 failed``. Seeds 1 and 2 meet every
clock with no hold violation, and every crossing row with no unlisted
crossing. Seed 3 meets every clock, but the X23 row of the capture reset
from the transmit domain takes 8.17 ns against its bound of 8.00 ns. Seed 4
misses the bus clock by 0.83 MHz on a path of 16.9 ns from the registered
bus address through the register read decode, the counter read select and
a carry chain into the SDRAM ready register. Its first net alone runs 1.69
ns from (61,20) to (41,27). ::

    run 3: X23  capture reset from the transmit domain     2 paths, worst  8.17 of  8.00  FAIL
    ERROR: Max frequency for clock '$glbnet$usb_clock$TRELLIS_IO_IN': 59.17 MHz (FAIL at 60.00 MHz)

The requirements ask for every clock on the committed seed and on at least
one of three others, which seeds 1 and 2 give. Both misses are left in the
known issues, because their fixes change the RTL (a register stage in the
register read path, and a reset synchronizer placed nearer the transmit
domain), which would need the whole release again.

The seed 1 design uses 66,380 of 83,640 logic cells (79 %), 34,683
flip-flops, 109 of 208 DP16KD, 4 of 4 EHXPLLL, 111 of 365 I/O and 3 of 4
CLKDIVF. The tightest transmit word path of seed 1 is 17.48 ns of 20 ns and
starts at the lost flag of port 2, whose net crosses the die in 4.93 ns. ::

    Info:   clk-to-q  0.40  0.40 Source u_core.g_port[2].u_port.tx_lost_TRELLIS_FF_Q.Q
    Info:    routing  4.93  5.32 Net u_core.lost[1] (118,72) -> (72,11)

The pnr-seeds target stopped at the summary, so the bitstreams were packed
and the placement picture drawn by hand afterwards with the committed rules
(``make build/release/heap/seedN/efifo_top.bit`` and
scripts/placement_picture.py). The first attempt started placement again on
every seed, because make had deleted the route stamps as intermediate
files. It was stopped before any routed file was written, the stamps were
written again from the same inputs, and ecppack then packed all four seeds
without error.
placement_units.png is drawn from seed 1, one square per tile in the
colour of the unit that holds most of its cells. The colours and the extent
of each unit are given in Elasticity Subsystem Specification, section 8.4.

3 Interface Budgets
===================

``make io-budget`` on seed 1 gives the lines below. Every bridge input line
and every SDRAM command and write line is met. Two lines fail, as in the
known issues: the bridge output setup, because the bus clock reaches the
I/O cells through general routing, and the SDRAM read capture at the
corners of the assumed figures (review finding D24). ::

    bridge output setup, I/O cell registers            8.71 ns  <=    7.67 ns  margin  -1.05 ns  FAIL
    SDRAM command hold at the SDRAM                    1.40 ns  >=    0.80 ns  margin   0.60 ns  ok
    SDRAM write data hold at the SDRAM                 1.10 ns  >=    0.80 ns  margin   0.30 ns  ok
    SDRAM read window after training                   5.30 ns  >=    3.90 ns  margin   1.40 ns  ok
    SDRAM read capture at the trained tap              0.23 ns  >=    1.52 ns  margin  -1.30 ns  FAIL

The release target ran the budgets only after a passing place and route
group, so this step was also run by hand.

4 Out-of-Context Units
======================

Each unit was placed and routed alone with its clocks a third above the
device clock. The final figures in MHz are given in the following table.

===================== ============== ======== ================== ==================
 Unit                  Clock          Target   Seed 1             Seed 2
===================== ============== ======== ================== ==================
 port unit             receive word   66.7     75.57              81.77
 port unit             transmit word  66.7     82.78              79.34
 receive lane          word           66.7     110.23             --
 transmit lane, 257b   word           66.7     87.95              87.43
 trace unit            SDRAM          166.7    162.42 (miss)      --
 trace unit            bus            80.0     179.53             --
 trace unit            transmit word  66.7     91.73              --
 SDRAM controller      SDRAM          166.7    192.64             192.72
 SDRAM controller      bus            80.0     171.85             212.86
 bridge                bus            80.0     89.61              --
 bridge pins           bus            60.0     97.65              --
===================== ============== ======== ================== ==================

The trace unit misses on the path from the published count synchronizer of
the capture FIFO through five LUT levels of the flush logic into the read
enable and its 1.98 ns route to the clock enable of RAM piece 7. Two other
seeds of the same unit, run by hand on the netlist of commit 9c2435c (the
same RTL), reached 173.88 and 167.64 MHz. ``make sdram-io`` found the 120
command, address, mask and data pin registers and the 32 delay lines in
their I/O cells and caught its planted register, and ``make hold-probe``
saw the summary fail on its planted hold violation.

5 Long Suite
============

``make tb-long`` ran the eight long tests at once on Verilator 5.046. Each
test passes only with exit status 0 and a complete summary
(scripts/run_verdict.py). The results are given in the following table.

============================= ======== ============== ========== ============= ===========
 Test                         Result   Simulated      Wall       Codes         Checks
============================= ======== ============== ========== ============= ===========
 long_sweep                   pass     5,136 us       284 s      4,101,936     16 passed
 r3_min_gap_long              pass     3,217 us       180 s      2,566,736     17 passed
 r6_lost_clock_long           pass     2,507 us       142 s      1,998,736     17 passed
 r3_overflow                  pass     13,794 us      659 s      11,028,336    18 passed
 drift_257b_long              pass     26,217 us      1,190 s    20,968,580    18 passed
 capture_sustained_long       pass     103,565 us     1,726 s    16,980,992    18 passed
 capture_sustained_257b_long  pass     124,002 us     1,806 s    17,255,124    19 passed
 capture_wrap_long            pass     1,530,228 us   13,328 s   248,980,992   18 passed
============================= ======== ============== ========== ============= ===========

The codes column counts the transmit codes or groups compared with the
model, none of which differed. In ``drift_257b_long`` the host ports
deleted 79 and 78 columns and the line ports inserted 75 and 76 in 26.2 ms
at +/-200 ppm, with no underflow or overflow and a latency of at most
3.816 us. ``capture_sustained_long`` read back 251,034 column records and
48 event records in 7,848 groups, and ``capture_sustained_257b_long``
312,331 column records and 64 event records in 9,764 groups, each equal to
the prediction, with no overrun record and at least 980 capture FIFO
entries free. ::

    INFO  103554.883 us  capture 0: 7848 groups, 251034 column records, 48 event records and 0 overrun records equal the prediction
    INFO  123991.215 us  capture 0: 9764 groups, 312331 column records, 64 event records and 0 overrun records equal the prediction

``capture_wrap_long`` ran all sixteen lanes at +/-200 ppm for 311 ms with
port 0 captured at the full column rate, wrapped the 64 MB ring (status 0E,
stop address 795,325 as predicted, 17,572,416 write beats) and read it back
whole through the bridge pins, 16,777,080 words, with no SDRAM command
violation. Every record read back equals the prediction. ::

    INFO  1530217.081 us  capture 0: 115704 groups, 3876759 column records, 741 event records and 0 overrun records equal the prediction
    INFO  1530228.000 us  trace recorder: no receive event backlog
    tb-long: 8 passed, 0 failed, 0 listed as known failures

``make release`` ended with an error, because its place and route, unit
and netlist smoke groups failed as given above.

6 Line Coverage
===============

``make coverage`` ran the short suite with Verilator line coverage and
reported 95.36 % (3,273 of 3,432 lines) against the 90 % bar. Every short
test passed in the coverage build.

7 Four-State Run
================

The Icarus run of the elaborated design checked 120 outputs 240,000 times
from 4 us to 124 us with no unknown sample, and every transmit pin
toggled. The planted run, with the reset of one SDRAM register removed,
failed with 200,000 unknown samples from 4.0255 us, as required.

8 Netlist Smoke Test
====================

``make gate-smoke`` failed. The netlist's pins passed every invariant of the
smoke test, but 2,959 of 317,992 transmit codes differed from the model,
and the pin comparison with the RTL copy counted 349,388 mismatches from
2,284.5 ns. ``make gate-smoke-planted`` failed as required. ::

    model_codes    FAIL       317992       2959
    gate-smoke: FAIL, exit status 1; test verdict 15 passed, 1 failed; 349388 mismatches and 0 sampling races
    gate-smoke-planted: failed as expected, 363064 mismatches from 2284500 ps, test verdict 13 passed, 3 failed, status 1

The cause was the start state of the two copies: a set register of the
left transmit gearing start-up began at 1 in the netlist and at 0 in the
RTL copy, and the start-ups of the two copies then became ready in
different cycles. The cause and the fix in scripts/gate_cells.py are given
in the netlist smoke test record, section 7. With the fix, ``make
release-gate`` was run alone from a clean clone of commit 834ee04 with an
empty build folder. Its synthesis gave a netlist with the same SHA-256 as
that of this run, and both targets gave the results below. ::

    gate-smoke: pass, 16 passed, 0 failed, 416000 + 24961 samples equal
    gate-smoke-planted: failed as expected, 103436 mismatches from 3260500 ps, test verdict 13 passed, 3 failed, status 1

Each Verilator build took 71 minutes with 7 jobs, the two side by side,
and each run about 43 s.

9 Equivalence Proofs
====================

``make equiv`` proved bit alignment (1 s) and the compensation engine
(666 s) equal to commit 0146a5b by k-induction, and ``make equiv-sdram``
proved the SDRAM controller of commit f82e661 equal to that of commit
fa66847 structurally (18,327 pairs, none unproven), while its planted edit
left 13 pairs unproven. The SDRAM controller proof does not cover the
trained read capture added after commit f82e661.

10 Protocol Models
==================

``make model`` ran the six Murphi models with rumur, each within five
minutes, as given in the following table.

======================= ============ ===========
 Model                   States       Time (s)
======================= ============ ===========
 column_clock_frames     4,046,367    37
 column_reset            8,920,435    82
 column_stop_runs        14,501,286   151
 column_traffic          13,945,220   100
 column_unlock_runs      21,773,841   274
 engine_pipeline         8,377,101    42
======================= ============ ===========

11 Flow Faults Found by the Release Runs
========================================

An earlier release run on commit 9c2435c, whose RTL is the same, found four
faults of the flow, and this run found three more. Each is fixed in the
commit named in the following table.

================================================ ===========================
 Fault                                            Fixed in
================================================ ===========================
 two groups synthesized at once and one lost its  9c2435c
 stamp
 the netlist smoke build lacked the ECLKBRIDGECS  003cac2
 model
 the X30 rows did not match the names that yosys  22b6ca0
 gives the clock monitor's ready register and
 its inverter
 the capture FIFO RAMs left their region under    691f6c0
 the heap placer
 a seed that finished with a miss left no         mk/top_release.mk, after
 bitstream, picture or interface budget           this run
 make deleted the route stamps as intermediate    mk/top_release.mk, after
 files, so a second run routed every seed again   this run
 the two copies of the netlist smoke test         scripts/gate_cells.py,
 started from different states                    after this run
================================================ ===========================
