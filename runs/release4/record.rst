==========================================================
 Long Suite of Commit 1c36677
==========================================================

1 Runs
======

Commit 1c36677 holds the RTL, constraints and synthesis scripts of the
release commit 6a1a1c9 (``git diff 6a1a1c9 1c36677`` changes no file under
rtl/, constraints/ or syn/), so the netlist and the place and route, unit,
equivalence and model results of Release Run of Commit 6a1a1c9 stand for it.
It changes the testbench in three ways:

- capture_wrap_long_1 to capture_wrap_long_8 replace capture_wrap_long in
  the long suite. Each makes the same capture, reads one eighth of the
  wrapped ring through the bridge pins and takes the other words from the
  SDRAM model's memory, then compares the whole ring with the prediction
  and prints a digest of it. ``make ring-digests``, run by ``make
  tb-long``, requires the same digest in all eight and parts 1 to 8 once
  each, end to end. capture_wrap_long stays, run by ``make tb-whole``.
- Every capture test compares the words read through the pins with the
  SDRAM model's memory.
- A forwarded clock stopped without a restart is asked every microsecond
  instead of every nanosecond.

From a clean clone with an empty build folder, ``make TB_JOBS=15
tb-long`` ran the fifteen long tests at once from 08:16 UTC on one machine
of 15 cores. Beside it ran the capture plants (section 4), two CI dry runs
(section 5), a timing run of the unit tests and, from 10:17, ``make
release-coverage release-four-state release-gate`` in the same clone
(section 3).

2 Long Suite
============

All fifteen tests pass. ::

    test                   result     wall    simulated  verdict
    capture_wrap_long_1    pass     10400s  463662.0 us  18 passed, 0 failed
    capture_wrap_long_2    pass     10407s  463518.0 us  18 passed, 0 failed
    capture_wrap_long_3    pass     10501s  463383.0 us  18 passed, 0 failed
    capture_wrap_long_4    pass     10487s  463254.0 us  18 passed, 0 failed
    capture_wrap_long_5    pass     10512s  463119.0 us  18 passed, 0 failed
    capture_wrap_long_6    pass     10535s  462971.0 us  18 passed, 0 failed
    capture_wrap_long_7    pass     10772s  463935.0 us  18 passed, 0 failed
    capture_wrap_long_8    pass     10594s  463486.0 us  18 passed, 0 failed
    long_sweep             pass       306s    5136.0 us  16 passed, 0 failed
    r3_min_gap_long        pass       180s    3217.0 us  17 passed, 0 failed
    r6_lost_clock_long     pass       139s    2507.0 us  17 passed, 0 failed
    r3_overflow            pass       871s   13794.0 us  18 passed, 0 failed
    drift_257b_long        pass      1639s   26217.0 us  18 passed, 0 failed
    capture_sustained_long pass      2020s  103565.0 us  18 passed, 0 failed
    capture_sustained_257b_long pass      2006s  124002.0 us  19 passed, 0 failed
    15 passed, 0 failed
    tb-long: 15 passed, 0 failed, 0 listed as known failures
    8 runs captured the same ring, 16777080 words read through the pins, 16777080 words in the ring

Each part of capture_wrap_long stopped its capture at 311,235 us with trace
status 0E and stop address 795,325, as on commits 22b6ca0 and 6a1a1c9, and
read its 2,097,135 words (14,463 groups) through the pins, part 8 across the
end of the ring. Each compared the whole ring, 115,704 groups, with the
prediction. Part 8 gives: ::

    INFO  311235.408 us  capture 0: trace status 0E, stop address 795325
    INFO  311235.408 us  capture 0: part 8 of 8, ring words 14679945 to 16777079 read through the pins, the other 14679945 from the SDRAM model
    INFO  463475.469 us  capture 0: 2097135 words through the pins equal the SDRAM model's memory, ring digest 54A58E9E1AEC5224 over 16777080 words from address 795325
    INFO  463475.469 us  capture 0: 115704 groups, 3876759 column records, 741 event records and 0 overrun records equal the prediction
    INFO  sdram sdram: 57935732 clocks, 97613 ACTIVE, 2196552 WRITE, 267357 READ, 58567 PRECHARGE, 59416 AUTO REFRESH, 1 LOAD MODE REGISTER, 17572416 write beats (3 masked), 2138856 read beats, refresh mean 7800 ns, longest 7872 ns, 0 violations

All eight print the same digest and the same 3,876,759 column records and
741 event records, the counts of the whole test on commit 22b6ca0, and
17,572,416 write beats as there. The 248,980,992 transmit groups of each
part equal the model, with 776 deletions on each host port, 774 insertions
on each line port, no underflow or overflow and a latency of at most
3.191 us. The parts took 10,400 to 10,772 s of wall time. Read from the
simulator's time with gdb, part 1 had simulated 150 ms after 62 minutes
and 300 ms after 149 minutes, so the capture took about 2 h 34 min and the
readout of one eighth about 19 minutes, about 130 us of simulated time a
second.

The seven other tests end at the simulated times of the release run of
commit 6a1a1c9 with the same checks. capture_sustained_long and
capture_sustained_257b_long read back 251,034 and 312,331 column records
equal to the prediction, as there, in 2,020 and 2,006 s against 2,418 and
2,630 s, and drift_257b_long deleted 79 columns on port 0 with a latency of
at most 3.816 us.

What the parts leave out: no run read the whole wrapped ring through the
pins in one go. A fault that showed only after more than one eighth of the
ring had been read in one run would not be seen, and the whole readout
through the pins in one run was last done on commit 22b6ca0 (Release Run of
Commit 22b6ca0, section 5).

3 Coverage, Four-State and Netlist Groups
=========================================

``make release-coverage`` on commit 1c36677 gives the figure of the
release run of commit 6a1a1c9: all 49 short tests pass and line coverage is
95.40 % (3,298 of 3,457 lines). The four-state and netlist groups are
given below.

``make four-state`` gives no unknown output: 120 outputs sampled 240,000
times from 4 us to 124 us, every output known from 157.5 ns, and the
planted register without reset gives 200,000 unknown samples and fails, as
in the release run. ``make gate-smoke`` passes the smoke test 16 of 16 on
the netlist with the two copies equal on 416,000 transmit and SDRAM samples
and 24,961 bridge samples, and the planted LUT gives 103,436 mismatches
from 3.26 us and fails 3 checks, as in the release run. ::

    line coverage 95.40 % (3298/3457), minimum 90 %: pass
    four-state: 120 outputs checked (87 pins, 33 tristate and output enables) from 4000000 ps to 124000000 ps, 240000 samples, 0 X/Z samples, 0 X/Z changes, end reached
    gate-smoke: pass, 16 passed, 0 failed, 416000 + 24961 samples equal
    gate-smoke-planted: failed as expected, 103436 mismatches from 3260500 ps, test verdict 13 passed, 3 failed, status 1

4 Planted Faults of the Capture Checks
======================================

``make tb-capture-planted`` on commit 1c36677 catches five of five plants,
the new one among them: ::

    caught  overrun in capture_overflow: ERROR capture        1080.282 us  capture 0: event record 0 reads kind 14 port 0 lane 0 time 3710976 column 1924, predicted kind 13 port 0 lane 0 time
    caught  bank in secded_top: ERROR capture        1153.462 us  capture 0: event record 0 reads kind 15 port 1 lane 3 time 3086 column 771, predicted kind 15 port 1 lane 2 time 308
    caught  flood in capture_overflow: ERROR capture         257.816 us  marker spacing count of port 0 is 8 steps behind its synchronized value, so the trace recorder loses them without a
    caught  release in bus_reset_transmit: ERROR capture           3.296 us  transmit release: 0 engine loads and 2 model columns unpaired, more than the decision that the reset cut
    caught  memory in capture_midtraffic: ERROR capture        2007.395 us  capture 0: 1 words read through the pins differ from the SDRAM model's memory, the first at address 0
    5 caught, 0 missed

``make ring-digests-test`` passes two hand-written parts of one ring and
fails a changed digest, a missing digest line, an unparsed line and one
part given twice (tests/cases/ring_digests).

Before the commit, a test made for the measurement (a 300 us capture read
back with the clocks stopped, three runs of it reading one third each, not
committed) passed 18 of 18 checks in each run, and the three printed the
same digest. The whole run took 49.8 s with the poll of a nanosecond and
42.6 to 44.4 s with the poll of a microsecond.

5 CI
====

A CI dry run (``.ci/run`` with an empty HOME on a clean clone) of commit
cba116e, started at 09:24 with the eight parts of capture_wrap_long on the
machine, failed tb-short: bus_reset_sdram_status, domain_reset_257b,
r6_lost_clock_257b and r8_config_kept_257b were stopped at the 600 s limit
of a short test with no summary, and every other step passed (mutation
2,553 s, unit tests 1,886 s, pack 1,842 s). These four are the longest
short tests, 279 to 305 s in a run of ``make tb-short`` on commit a167760.
Commit c62f0c4 gives a short test 1,200 s.

A CI dry run of commit c62f0c4, started at 11:26 with only the netlist
smoke test group of section 3 on the machine, passed 7 of 7 steps in
1,467 s, over the twenty minutes that CI aims at. The longest short tests
took 405 to 435 s. ::

    step         result seconds
    lint         pass   62
    model-test   pass   86
    mutation     pass   1248
    pack         pass   1324
    parse        pass   40
    tb-short     pass   1461
    unit-tests   pass   1290
    7 passed, 0 failed
    rc=0 seconds=1467

Four steps end within four minutes of each other, so the machine's 15 cores
are the limit, not one step. The trace and lane unit tests now run their
seeds and planted faults side by side (trace-unit-test 725 s in one loop
and 317 s as targets under load, the lane unit test 333 s and 37 s with its
binary built), which shortens the unit tests alone, but not the CI total
when every core is busy.
