==========================================================
 Second Release Run, Commits 70f7325 and a167760
==========================================================

1 Runs
======

The first release run, of commit 22b6ca0 (Release Run of Commit 22b6ca0), left
three timing misses whose fixes change the RTL: crossing row X23 on seed 3,
the bus clock on seed 4 and the trace unit out of context. Commit 70f7325
holds the three fixes, and ``make release`` was run on it from a clean
clone with an empty build folder, under ``make -k -j 9`` on one machine of
15 cores. Its place and route group showed two faults of those fixes, which
commits de9f4df and a167760 remove, and the place and route group alone
(``make release-pnr``) was then run from a clean clone of commit a167760.
The runs are given in the following table.

============================== ========== =================================================
 Run                            Commit     Result
============================== ========== =================================================
 make release                   70f7325    place and route miss (section 3), units pass
                                           (section 6), long suite 7 of 8 with
                                           capture_wrap_long unfinished, coverage
                                           95.40 % (section 7), four-state pass, netlist
                                           smoke test pass, equivalence pass, protocol
                                           models 5 of 6 (section 8)
 router2 on seeds 1 and 3       70f7325    did not converge in 32 iterations (section 4)
 make release-pnr               a167760    seeds 1 to 4 meet every clock, hold and
                                           crossing (section 5), and the group fails
                                           on two interface budget lines
 CI dry run                     70f7325    six steps pass, tb-short stops three tests
                                           at its 600 s limit with the release on the
                                           machine (section 9)
============================== ========== =================================================

2 Changes
=========

The following changes were made after the first release run. Each names
the path that it cuts.

``register_block``, commit 70f7325
    The address is decoded as the request is registered: the spaces, the
    counter select and the counter entry now leave registers. The path of
    seed 4 on the first release ran 16.9 ns from the registered address
    through the decode and the counter read select.

``trace_fifo``, commit 70f7325
    Both comparisons of the synchronized published count, with the read
    pointer and with the pointer after a read, are registered, and the read
    enable chooses between them by the read of the previous clock. The
    trace unit alone went from 162.42 MHz to 175.7 MHz on the SDRAM clock on
    seed 1 with this change alone, and to 169.7 MHz with the change below
    as well (target 166.7). A published entry is read one clock later, which
    the capture FIFO depth table of the specification, section 10.10, now
    counts.

``trace_unit``, commits 70f7325 and a167760
    The transmit reset reaches the SDRAM domain from a transmit register of
    its own, tx_in_service, whose only loads are the two synchronizer
    stages. On seed 3 of the first release, the synchronizer on the
    transmit reset net itself took 8.17 ns from the net's inverter against
    the 8 ns bound. On the route of commit 70f7325 the row takes 1.21 and
    1.22 ns (section 3). In commit 70f7325 the register loaded a constant 1,
    and yosys merged it with the write awake flags of the two transmit banks,
    which load the same constant under the same reset; the merged register
    then drove their crossings, which the routed check reported as two
    unlisted crossings and row X20 without a path. Commit a167760 loads the
    reset itself, which is 1 whenever the register loads at all, and the
    merge no longer applies (section 5).

``register_block``, commit de9f4df
    A trace control write is decided from the trace space and its value
    alone. The bus clock path of 17.04 ns on seed 2 of commit 70f7325 ran
    from the registered address through fourteen LUT levels and a carry
    chain of the range check of a port write into the control write, and
    then 4.51 ns across the die into a register beside the bridge. ``make
    equiv-registers`` proves the register block of the working tree equal
    to that of commit 70f7325 (8,065 pairs, none unproven), and a control
    write decoded at the wrong index leaves one pair unproven.

3 Place and Route of Commit 70f7325
===================================

The four seeds ran side by side with the other groups of the release.
Their routing took far longer than on the first release: seed 2 finished
after 4,730 s of routing and seed 4 after 7,074 s, against 998 to 2,184 s
before, and seeds 1 and 3 still had 22,488 and 16,158 overused wires after
7,897 and 8,085 s. Seeds 1 and 3 were stopped by hand at that point, within
the three-hour limit, to leave the machine to the routes of the next
commit; their logs were not finished and the group failed. The figures of
seeds 2 and 4 are given below (scripts/pnr_summary.py). ::

    clock                                       target   seed 2    seed 4
    $glbnet$host_word_clocks[0]                  50.00   74.87     72.82
    $glbnet$left_clocks[1]                       50.00   67.19     64.45
    $glbnet$line_word_clocks[0]                  50.00   70.24     69.74
    $glbnet$right_clocks[1]                     125.00  176.30    166.69
    $glbnet$right_clocks[2]                     125.00  136.84    136.41
    $glbnet$rx_sclk[0]                          125.00  211.06    200.20
    $glbnet$rx_sclk[1]                          125.00  174.43    177.43
    $glbnet$tx_sclk[0]                          125.00  166.81    164.18
    $glbnet$usb_clock$TRELLIS_IO_IN              60.00   58.70 !   61.43
    hold violations                                          0         0
    X23  capture reset from the transmit domain     2 paths, worst  1.21 of  8.00  ok
    unlisted crossing $glbnet$left_clocks[1] -> $glbnet$tx_sclk[0] at u_host_tx.u_crossing.u_writer_running_sync.stage_TRELLIS_FF_Q.M from u_core.u_trace.tx_in_service_TRELLIS_FF_Q (0.96 ns)

Seed 2 misses the bus clock on the path of the control write given in
section 2. Both seeds report the two unlisted crossings of the merged
register and no path for the X20 write awake row. The X23 row that seed 3
of the first release missed takes 1.21 and 1.22 ns.

4 Router2 Trial
===============

Because router1 on seeds 1 and 3 spent up to 550 s per thousand arcs late
in the route, the same netlist was placed on seeds 1 and 3 and routed with
``--router router2 --threads 2``. It did not converge: overused wires fell
from 84,305 after the first iteration to 2,793 after the fifteenth and then
rose again to 7,465 and 7,648 after the thirtieth and thirty-second, when
both runs were stopped. The release flow keeps router1.

5 Place and Route of Commit a167760
===================================

``make release-pnr`` ran alone from a clean clone of commit a167760, with
the long test and the protocol models of the previous run still on the
machine. Its synthesis keeps tx_in_service as a register of its own
(u_core.u_trace.sdram_tx_reset_n_TRELLIS_FF_Q_LSR_LUT4_Z_D_TRELLIS_FF_Q)
and the write awake flags of the banks as before. The routed maximum
frequencies in MHz are given in the following table (scripts/pnr_summary.py).

=========================== ========= ========= ========= ========= =========
 Clock                       Target    Seed 1    Seed 2    Seed 3    Seed 4
=========================== ========= ========= ========= ========= =========
 transmit word               50        62.10     60.39     65.93     63.03
 host receive word           50        78.06     74.89     79.19     75.22
 line receive word           50        70.04     70.17     74.69     70.62
 left transmit half-rate     125       154.51    161.39    158.38    155.52
 right transmit half-rate    125       145.20    157.78    148.83    157.95
 host receive half-rate      125       205.42    192.60    173.16    191.68
 line receive half-rate      125       179.12    200.04    189.79    185.36
 SDRAM                       125       140.94    132.35    130.75    128.12
 bus                         60        67.95     66.35     66.34     68.22
 hold violations                       0         0         0         0
 router time (s)                       3,010     2,630     2,866     3,652
=========================== ========= ========= ========= ========= =========

All four seeds meet every clock with no hold violation, and every
crossing row with no unlisted crossing; the least margins are 60.39 MHz on
the 50 MHz transmit word clock (seed 2) and 128.12 MHz on the 125 MHz SDRAM
clock (seed 4), and the bus clock reaches 66.34 to 68.22 MHz. The X23 row of
the capture reset from the transmit domain takes 1.26 to 1.82 ns against
its bound of 8 ns, and the X20 write awake row, which had no path
on commit 70f7325, takes 1.15 to 1.37 ns against 8 ns. The design uses 66,321 of 83,640 logic cells (79 %),
34,698 flip-flops and 109 of 208 DP16KD (seed 2). ::

    $glbnet$usb_clock$TRELLIS_IO_IN              60.00   67.95     66.35     66.34     68.22
    hold violations                                          0         0         0         0
    run 3: X23  capture reset from the transmit domain     2 paths, worst  1.82 of  8.00  ok
    4 passed, 0 failed

Seed 4 finished last, after 3,652 s of routing. While it routed,
ecppack was run by hand on seeds 1 to 3 with the rule's command, and all
three packed without error; the target then wrote its summary (``4
passed, 0 failed``) and packed all four seeds itself. The group fails only
on the two interface budget lines below. ``make io-budget`` on seed 1 gives the same lines as on the first
release: every bridge input line and every SDRAM command, write and window
line is met (least margin 0.30 ns, SDRAM write data hold), and the bridge
output setup (-1.05 ns) and the SDRAM read capture at the corners (-1.30
ns) fail as listed in the known issues. The release run of commit 6a1a1c9
routed the same netlist on the same seeds with the same results, and the
placement picture of seed 1 is kept with its record (Release Run of Commit
6a1a1c9, section 2).

6 Out-of-Context Units
======================

``make release-units`` on commit 70f7325 passed. The trace unit is the
only unit whose RTL changed after the first release. The figures in MHz
are given in the following table.

===================== ============== ======== ================== ==================
 Unit                  Clock          Target   Seed 1             Seed 2
===================== ============== ======== ================== ==================
 port unit             receive word   66.7     75.6               81.8
 port unit             transmit word  66.7     82.8               79.3
 receive lane          word           66.7     110.2              --
 transmit lane, 257b   word           66.7     88.0               87.4
 trace unit            SDRAM          166.7    169.7              --
 trace unit            bus            80.0     179.4              --
 trace unit            transmit word  66.7     87.9               --
 SDRAM controller      SDRAM          166.7    192.6              192.7
 SDRAM controller      bus            80.0     171.9              212.9
 bridge                bus            80.0     94.2               --
===================== ============== ======== ================== ==================

``make sdram-io`` found the 120 pin registers and 32 delay lines in their
I/O cells and caught its planted register, and ``make hold-probe`` saw its
summary fail on the planted hold violation. The bridge pins harness placed
its 14 I/O cell registers and reported the input path at 1.85 ns and the
output path at 2.41 ns.

7 Long Suite and Coverage
=========================

``make tb-long`` ran the eight long tests at once on commit 70f7325. Each
test passes only with exit status 0 and a complete summary. The results
are given in the following table.

============================= ======== ========== =============
 Test                         Result   Wall (s)   Checks
============================= ======== ========== =============
 long_sweep                   pass     363        16 passed
 r3_min_gap_long              pass     207        17 passed
 r6_lost_clock_long           pass     161        17 passed
 r3_overflow                  pass     1,037      18 passed
 drift_257b_long              pass     1,883      18 passed
 capture_sustained_long       pass     2,664      18 passed
 capture_sustained_257b_long  pass     2,948      19 passed
 capture_wrap_long            running  --         --
============================= ======== ========== =============

``capture_sustained_long`` read back 251,034 column records and 48 event
records in 7,848 groups, and ``capture_sustained_257b_long`` 312,331
column records and 64 event records in 9,764 groups, each equal to the
prediction with no overrun record, the same counts as on commit 22b6ca0:
the capture FIFO's later read does not change what is captured. In
``drift_257b_long`` the line ports inserted 75 and 76 columns and host port
1 deleted 78.

``capture_wrap_long`` filled and wrapped the 64 MB ring: at 311.2 ms of
simulated time it stopped the forwarded clocks with trace status 0E and
the stop address 795,325 that the prediction gives, and it was still
reading the ring back through the bridge pins, after more than four hours
of wall time with the other groups on the machine, when this record was
written. Its result on this commit is therefore not known. ::

    INFO  311235.408 us  capture 0: trace status 0E, stop address 795325

``make coverage`` ran the 49 short tests with Verilator line coverage, all
of which passed, and reported 95.40 % (3,298 of 3,457 lines) against the
90 % bar.

8 Four-State Run, Netlist Smoke Test, Equivalence and Models
============================================================

The four-state run of commit 70f7325 checked 120 outputs 240,000 times from
4 us to 124 us with no unknown sample, every output known from 157.5 ns,
and its planted run failed with 200,000 unknown samples. The netlist smoke
test passed 16 of 16 checks with 416,000 transmit and SDRAM samples and
24,961 bridge samples equal between the netlist and the RTL, and its
planted LUT failed with 103,436 mismatches from 3,260.5 ns. ``make equiv``
proved bit alignment in 3 s and the compensation engine in 1,161 s against
commit 0146a5b, and the SDRAM controller structurally (18,327 pairs), with
the planted edit left unproven in 13 pairs. The netlist of commit a167760
differs from that of commit 70f7325 in the register block and in the
tx_in_service register, and the netlist smoke test was not run on it.

The protocol model group failed at first, because rumur was not installed
on the machine, and its check stopped the group rather than skipping it.
After ``apt-get install rumur`` the group was run again alone in the same
clone, with four place and route runs and the long test on the machine,
and the runs that timed out were run once more. The results are given in
the following table; the limit is 300 s.

======================= ============ =========================================
 Model                   States       Result
======================= ============ =========================================
 column_traffic          13,945,220   no error, 225 s
 column_reset            8,920,435    no error, 176 s
 column_clock_frames     4,046,367    no error, 95 s
 column_stop_runs        14,501,286   timed out at 300 s, then no error in 252 s
 column_unlock_runs      --           timed out at 300 s twice (274 s on the
                                      first release run)
 engine_pipeline         8,377,101    no error, 81 s
======================= ============ =========================================

9 CI Dry Run Under Load
=======================

``.ci/run`` ran on a clean clone of commit 70f7325 with an empty HOME while
the release run of that commit used the machine (load average above 20).
Lint, parse, model-test, unit-tests, pack with check-domains, and mutation
passed. tb-short failed: errors_257b, r6_lost_clock_257b and
domain_reset_257b ended at the 600 s limit per test without a summary,
which counts as failure, while the other 46 tests passed. ``make
tb-short`` on the working tree of commits 70f7325 and a167760 with a
lighter load then passed all 49 tests.
