# cordierite-efifo

Elasticity subsystem of a Fibre Channel retimer, prototyped on a Lattice
LFE5U-85F, speed grade 8, CABGA756. Sixteen 500 Mb/s LVDS lanes in four
ports are re-clocked from two forwarded receive clocks to a local reference,
with fill deletion and insertion under a watermark servo, port deskew on lane
alignment markers and lost-clock recovery. The core is technology-independent
SystemVerilog. SRAMs, synchronizers, clock gates, dividers, PLLs and DDR I/O
cells are reached only through the wrappers in `rtl/lib`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | line formats, classifier, compensation rules and slot procedure, deskew, lost clock, registers, 257b format, clocks and resets, pins, clock crossings, derived sizes and budgets |
| `doc/interface.rst` | top-level ports, bridge protocol, register map, counters, capture records, contention outcomes |
| `doc/design_review.rst` | review findings with their failing case, fix and covering test |
| `model/README.rst` | reference model |
| `tb/README.rst` | top-level testbench and its tests |
| `runs/` | records of the runs that decided something |

## Test command

CI runs `.ci/run`, which installs its packages and calls

    make ci

`make ci` runs these steps in parallel and prints one line per step, with
its wall time and the processor time of its processes, and a closing `N
passed, M failed` line.

| Step | Make target | Content |
|---|---|---|
| lint | `lint` | Verilator `-Wall` lint of the core and of the top level with both wrapper sets |
| parse | `parse` | yosys `read_slang` of every RTL file |
| model-test | `model-test` | unit tests of the reference model, judged against `tests/known_failures.txt` |
| unit-tests | `unit-tests mutation-ci` | unit testbenches of the lanes, the transmit lane in 257b, the port unit (compared with the model), the bridge, the domain copies through a bus reset, the SDRAM controller with its checking model and read training, the trace unit and the gearing start-up, the line word phase of efifo_top against the PLL phase with both wrapper sets (`make line-phase-test`) and the self-test of its lane checker, the transmit lanes across a transmit PLL lock loss and relock (`make relock-test`), the self-tests of the place-and-route summary, the interface budget check, the clock-domain check, the reset-domain check, the edge clock site check and the ring digest check of the long suite, the check that the netlist smoke test reads the same primitive models as the top-level testbench, and the hold probe, seven at a time; in the same make, the planted faults of `tests/mutation/faults.csv`, each of which must be caught by a check that passes on the unchanged design: a unit testbench is the target of this make on this checkout, and lint, the constraint and flow checks and the smoke test, when a fault reaches them, run on an unchanged copy |
| tb-short | `tb-short` | short top-level tests on Verilator through the real pins, in 8b/10b and 257b |
| pack | `pack check-domains check-resets` | `synth_ecp5 -nowidelut` of the whole design, `nextpnr-ecp5 --pack-only`, the check that every edge clock cell is packed on the site of its BEL attribute (`scripts/check_edge_clocks.py`), the check that every clock crossing of the netlist leaves a register of one domain (`scripts/crossing_domains.py`), and the check that no register, RAM write port or DDR cell reads a register of its clock that a reset clears asynchronously without clearing the reader (`scripts/reset_domains.py`, with the accepted rows of `constraints/reset_crossings.csv`) |

Other targets: `make mutation` runs the planted faults alone, each check
that catches one run on an unchanged copy. `make release` rebuilds every full-size result from the
committed files, outside CI: `make pnr-seeds` (place and route on seeds 1 to
4, placer by `RELEASE_PLACER`, each stopped after `RELEASE_TIMEOUT`
seconds, then clocks, hold and every clock crossing checked by
`scripts/pnr_summary.py` against `constraints/crossings.csv`),
`make tb-long` (long top-level runs, capture_wrap_long among them in eight
parts that each read one eighth of the ring through the pins, then `make
ring-digests`, which requires the same ring in all eight; `make tb-whole`
runs capture_wrap_long with the whole readout through the pins, about 7
hours, outside the release), `make coverage` (line coverage, 90 %
bar), the out-of-context runs `make port-ooc`, `make lanes-timing`, `make
tx257-timing`, `make bridge-ooc`, `make trace-ooc` and `make sdram-ooc`, the
I/O register checks `make bridge-pins` and `make sdram-io`, `make
hold-probe`, `make io-budget` (bridge and SDRAM interface budgets from the
routed seed 1), `make equiv` (equivalence proofs of the reworked engine,
bit alignment, SDRAM controller and register block, about 25 minutes), `make four-state` (four-state Icarus run
of the elaborated design from reset, about 7 minutes), `make gate-smoke`
(smoke test on the synthesized netlist, about an hour, mostly the Verilator
build) and `make model`
(Murphi protocol models, needs the `rumur` package). `make pnr` places and routes once, with `TOP_SEED` and
`TOP_PLACER`, and `make pin-plan` regenerates the pin plan from the Trellis
database. `make edge-clock-trial` repeats the divider placement trial of
Edge Clock Dividers and Gearing Start-Up, and `make gearing-planted` builds the testbench
with start-up sequencers that never stop the edge clock and passes only when
the CLKDIVF model ends the smoke test with its error.

The build folder is `build/`. Stages are redone when the content of their
inputs changes.

## Tools

The flow uses the tools of the machine image where they lie. The figures in
this README were made with the versions below, and `.ci/run` fails when one
of the first five is missing.

| Tool | Version | Used by |
|---|---|---|
| yosys with `read_slang` | 0.69 | parse, synthesis, equivalence proofs, four-state elaboration |
| nextpnr-ecp5 | 0.11.1 | packing, out-of-context and full-size place and route |
| ecppack and the Trellis database | 1.4-12-ge821bcb | bitstreams, pin plan (`iodb.json`) |
| Verilator | 5.046 | lint, unit and top-level testbenches, coverage, netlist smoke test |
| Icarus Verilog | 13.0 | four-state run |
| sby with Yices 2.7.0 and Z3 4.13.3 | | k-induction proofs of `make equiv` |
| rumur | 2025.02.02 | protocol models (`apt-get install rumur`) |
| gcc and g++ | 12.4.0 | reference model, testbench and model checkers, built without `-march=native` |

## Status

Figures name the commit or run that made them. The release commit is
fa5d6aa. Every transmit bank divides its own edge clock source, so no word
boundary rests on the phase between two PLL outputs, and every domain
reset other than the pin and a bank's own start-up asserts at an edge of
the domain's clock, so no register that a reset keeps reads a register
that the reset clears between edges (review findings D41 to D43,
Elasticity Subsystem Specification, sections 7.1, 7.2 and 9.1). `make
release` was run on it from a clean checkout (Release Run of Commit
fa5d6aa). The routes of seeds 1 to 4 meet every clock with hold and every
crossing row, and all four pack; every unit meets its clock out of
context; the whole long suite passes 15 of 15, the eight parts of
capture_wrap_long with the same ring digest and together every word of
the wrapped ring through the pins; line coverage, the four-state run, the
netlist smoke test, the equivalence proofs, the six protocol models, the
clock- and reset-domain checks of the netlist and the line phase test
pass. `make release` fails in one group, place and route, because two
interface budget lines still miss: the bridge output setup and the SDRAM
read capture at the corners (known issues).

The later commits add `make relock-test` to the unit tests, tie the new
gearing reset inputs of reset_control in the bridge and copies unit
testbenches, and change documents, not the RTL, constraints or synthesis
scripts.

Every unit of the requirements is built: all sixteen lanes in 8b/10b and
257b mode, from the LVDS pins through bit alignment, word or block lock,
classification, deskew, the elastic bank and the compensation engine to the
re-encoded or re-transcoded transmit pins, the trace unit with its capture
FIFO, the SDR SDRAM controller with the trained read capture and the bulk
readout, and the USB FIFO bridge with the register map, the counters and
the domain resets. The earlier release runs, of commits 22b6ca0, 70f7325,
6a1a1c9 and 9c4a08c, and the fixes between them are recorded in Release Run
of Commit 22b6ca0, in Second Release Run, Commits 70f7325 and a167760, in
Release Run of Commit 6a1a1c9 and in Release Run of Commit 9c4a08c; the
long suite with the eight parts was first run on commit 1c36677 (Long Suite
of Commit 1c36677).

### Met

| Item | Figure | Source |
|---|---|---|
| All sixteen lanes end to end through the pins in both modes, every code group compared with the reference model | the 49 short tests pass, none listed as failing; 257b tests compare 1.2 to 3.7 million transmit groups each (RTL bc90e46) | coverage group of the release run of commit fa5d6aa, where each short test must pass, and the CI dry run (CI row below) |
| 257b: smoke, drift (+200/-200 ppm, 64 characters of skew), servo, errors, R2, R3, R5, R6, resets, mixed modes, mode change on one port, R1, R7 and R8 on the pins | each test passes | same |
| Capture path at the top level, read back through the bridge pins and compared record by record and unit by unit with the predictor | `capture_midtraffic`, `capture_triggers`, `capture_overflow` (drops announced in an overrun record), `capture_resets` (SDRAM domain reset in mid-capture and in a readout, access at the first bridge edge after the release) and `capture_bus_reset` (bus domain reset alone in mid-capture, in a readout and idle, access at the third edge as specified) and `capture_257b` (a 257b port at +/-200 ppm, 1,840 column records equal the prediction) pass; the SDRAM model on the pins sees no command violation | same |
| SECDED at the top level | `secded_top`: single and double errors injected into elastic and deskew bank RAMs, counters and pins as predicted; with the testbench of commit b362856 the deskew double error is written as ERROR 40 ns after the read of its row | same |
| SDRAM read training at the top level | `sdram_training` (tap 63, width 128), `sdram_training_early` and `sdram_training_late` (window moved -2.71 and +2.71 ns: taps 97 and 30, widths 61 and 62, where the fixed tap 64 fails), `sdram_training_minimum` (57 taps, passes), `sdram_training_short` (56 taps, fails and refuses arm and readout), `sdram_training_unreachable`, `sdram_training_off`, every capture read back equal to the prediction; `make training-off-planted` catches all three trained runs with the training off | short suite on the RTL of commit 2db45b2 (testbench of commit 8424251), Top-Level Testbench, section 9 |
| Bus domain reset alone at the top level | `bus_reset_config` (the transmit copy of the mode back to 8b/10b 76 ns after the assertion, bound 200 ns, every register at its reset value from the first access), `bus_reset_transmit` (each arm acts once across a transmit reset overlap), `bus_reset_sdram_status` (16 trials one bus cycle apart around an SDRAM status change), `bus_reset_training` (both training copies through a bus reset alone) | same, and `bus_reset_transmit` on the testbench of commit 2abb519 |
| Testbench checks seen to fail on planted faults | a restart past its start in `lost_clock_restart` (restart check), an insertion decided after a loss report and seen 284 ns after it (lost_clock), a deskew double-error allowance bound to another write (probe_content), and runs without a complete summary in the top-level, list and model-test judges: 4 of 4 targets caught. Capture plants: a left-out overrun record, a changed bank error lane, a count flood of 8 steps, an extra unpaired model column at a transmit release and a word of the SDRAM model's memory changed before it is compared with the word read through the pins: 5 of 5 caught. The ring digest check of the long suite passes two parts of one ring and fails a changed digest, a missing or unparsed digest line and a part given twice | `make tb-plants` on commit 2221cfa, `make tb-capture-planted` on commit 1c36677, `make ring-digests-test` (CI), Long Suite of Commit 1c36677, section 4 |
| Pin-to-pin latency with 64 characters of skew, limit 5 us | at most 3.14 us in 8b/10b and 3.80 us in 257b (specification estimates 3.18 and 4.28 us); the largest in any short test is 3.81 us (`capture_257b`, `drift_257b`) | `drift`, `r5_skew`, `r5_skew_257b`, `latency_257b` in the coverage group of the release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 7 |
| Long runs on all sixteen lanes | the whole long suite passes 15 of 15 in the release run of commit fa5d6aa, from a clean checkout: `long_sweep` (5 ms swept over +/-200 ppm, 16 of 16 checks), `r3_min_gap_long` (17), `r6_lost_clock_long` (17), `r3_overflow` (18), `drift_257b_long` (18), `capture_sustained_long` (18), `capture_sustained_257b_long` (19) and `capture_wrap_long_1` to `_8` (18 each), with the checks of the release run of commit 9c4a08c | `make tb-long` in the release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 6 |
| 257b servo over 25 ms at +/-200 ppm | 26.2 ms: 79 and 78 deletions on the host ports, 75 and 76 insertions on the line ports, no underflow or overflow, latency at most 3.812 us (3.816 us on the four earlier release runs) | `drift_257b_long`, release run of commit fa5d6aa |
| Transmit word boundary against the PLL phase (review finding D41) | every host and line lane decodes as valid 8b/10b with PLL_LR CLKOS at each of 32 phase steps of 250 ps, on both wrapper sets: 64 of 64 runs on commit fa5d6aa, 38 of 64 on commit d1e64ee, where the right bank took CLKOS as its half-rate clock | `make line-phase-test` (CI unit tests and the release-checks group of the release run of commit fa5d6aa) |
| Reset-domain crossings on the netlist (review finding D42) | no register, RAM write port or DDR cell reads a register of its clock that a reset clears asynchronously without clearing it: 0 violations over 66,401 inputs on commit fa5d6aa, with 560 accepted by row R1 of `constraints/reset_crossings.csv` and 4 sources taken through synchronizers; 17,077 violations on commit d1e64ee; the self-test passes 14 cases | `make check-resets` (CI pack step and the release-checks group of the release run of commit fa5d6aa), `make resets-test` |
| Transmit pins across a transmit PLL relock (review finding D43) | after a 3 us stop of either reference every lane of the bank is 0 while the transmit domain is in reset, 0 nonzero samples in about 99,000 on each bank of commit fa5d6aa; 128 and 160 on commit 5da9150 | `make relock-test` (CI unit tests) |
| Reference model unit tests | 106 of 106 pass | `make model-test` on commit 2221cfa |
| Unit testbenches | lanes (10 seeds), transmit lane in 257b (4 seeds), port unit (12 runs and 5 protocol cases), bridge (288,817 checks, 34 planted faults caught), domain copies through a bus reset alone (3 seeds, about 14,500 checks each, 2 planted faults caught), SDRAM controller (11 tests with the register slice; a tRCD shortened by one clock and a slice that passes an arm early are caught), trace unit (3 seeds with bus reset, overlap and status scenarios, 8 planted faults caught) | `make unit-tests` on commit 852718b, trace unit on commit d722356; every unit testbench passes again in the CI dry run on commit 01299c8 |
| Bus domain reset alone, unit level | configuration copies at the register reset values by the 8th word clock edge after the assertion (bound 10) in 120 resets over 3 seeds; status and lane lock copies never other than the value before or after a change, and equal to it within 10 bus cycles, in 120 resets around the change; counters 0 after the reset and exact after it; after 48 overlaps of the bus reset with a transmit or SDRAM reset in four orders, the first accepted arm arms one capture of the written port, answered within 34 transmit word cycles; in 48 resets from before to after an SDRAM stop the trace status reads only running or stopped and the stop address within 10 bus cycles. Planted faults caught: copies on the bus reset, counters without the start drain, a command taken against the echo, the sequence on the bus reset, the SDRAM status copy on the bus reset | `make copies-unit-test` on commit 852718b, `make trace-unit-test` on commit d722356 |
| Gearing start-up, unit level | 466 of 492 cases pass on each wrapper set with 26 listed misses (known issues); the START bound removed, the READY limit lengthened, the DDR cells left out of the reset and the held steps cut to one cycle are each caught by their named check | `make gearing-unit-test` on the testbench of commit 6a14bd0 |
| SDRAM write efficiency, 96.9 % required by the budget | 98.31 % (491.5 MB/s) with refresh | `make sdram-unit-test` on commit 2221cfa |
| Full-length run with capture, the ring filled and wrapped | in the release run of commit fa5d6aa, each of `capture_wrap_long_1` to `_8` runs all sixteen lanes at +/-200 ppm for 311 ms with port 0 captured at the full column rate, with no underflow or overflow and no SDRAM command violation, stops at status 0E and stop address 795,325 as predicted, reads its eighth of the ring through the pins equal to the SDRAM model's memory and compares the whole ring, 115,704 groups with 3,876,759 column records and 741 event records, equal to the prediction; all eight print the same ring digest, and together they read all 16,777,080 words through the pins, in 1 h 31 min to 1 h 32 min of wall time each. The whole test with one readout through the pins passed the same counts on commit 22b6ca0 in 3 h 42 min | `make tb-long` and `make ring-digests` in the release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 6; Release Run of Commit 22b6ca0, section 5 |
| Capture rate at the full column rate with all sixteen lanes at +/-200 ppm | 226.5 MB/s in 8b/10b (requirements estimate 245 MB/s) and 281.7 MB/s in 257b (estimate 295 MB/s, column records with group headers 282.1 MB/s), no overrun, every record equal to the prediction; readout 55 MB/s (RTL f82e661). In the release run of commit fa5d6aa, 251,034 column records in 8b/10b and 312,331 in 257b read back equal to the prediction, with no overrun record and at least 980 and 983 capture FIFO entries free, the same counts as on commits 9c4a08c, 6a1a1c9, 22b6ca0 and 70f7325 | `capture_sustained_long`, `capture_sustained_257b_long`, Long Top-Level Runs, section 6, Release Run of Commit 9c4a08c, section 6 |
| LVDS lane budgets under assumed ECP5 figures | receive: 0.35 ns on either side of the trained point, and the tested delay range holds a whole passing run at any phase for taps of 23.3 ps or more; transmit: the lanes of a port within 0.32 ns of each other against one character (20 ns) | derived in Elasticity Subsystem Interface, sections 1.2.1 and 1.2.2 |
| Interface budgets on the release route | every bridge input line and every SDRAM command, write data and trained window line is met on seed 1 (least margin 0.30 ns, SDRAM write data hold) | `make io-budget` on seed 1 of the release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 3 |
| Bridge throughput, one byte per bus cycle | 60.0 MB/s with free flags | `make bridge-unit-test` on commit 2221cfa |
| Out-of-context timing, a third of margin | SDRAM controller 192.6 and 192.7 MHz (target 166.7), trace unit 168.3 MHz on the SDRAM clock (target 166.7; 174.1 on commit 9c4a08c), port unit 77.2 to 81.9 MHz, receive lane 110.2 MHz, transmit lane in 257b 87.4 and 88.0 MHz (target 66.7), bridge with the registers and counters 89.2 MHz on the bus clock (target 80) | release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 4 |
| Clock-domain rule on the netlist | every crossing net leaves a register of one domain: no break on the netlist of commit fa5d6aa (102,279 inputs checked) and on commits fa66847, bc90e46, 10eb018 and 01299c8; 108 breaks on commit 0cba99a | `make check-domains` (CI pack step and the release-checks group of the release run of commit fa5d6aa) |
| Full-size place and route, every clock with hold, on the committed seed and at least one other | heap placer with the bridge region and the fixed capture FIFO RAM sites: seeds 1 to 4 meet every clock with no hold violation, least margins 61.63 MHz on the 50 MHz transmit word clock (seed 1), 137.16 MHz on the 125 MHz SDRAM clock (seed 1) and 67.75 MHz on the 60 MHz bus clock (seed 4); 66,297 of 83,640 logic cells (79 %), 34,756 flip-flops, 109 of 208 DP16KD; routing 1,340 to 3,381 s per seed | `make release` from a clean checkout of commit fa5d6aa, Release Run of Commit fa5d6aa, section 2 |
| Bitstreams | all four routed seeds of commit fa5d6aa pack with ecppack | release run of commit fa5d6aa |
| Clock crossings in the routed design | every row of `constraints/crossings.csv` met, with no unlisted crossing, on seeds 1 to 4 of commit fa5d6aa; the sampled domain reset bits (X23) at most 3.47 ns against 8 ns, the gearing ready flag and DDR cell reset into the half-rate domains (X30) at most 2.94 ns against 8 ns on seed 1 | release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 2 |
| Line coverage of the RTL, 90 % bar | 95.40 % (3,301 of 3,460 lines) over the 49 short tests, each of which passed | `make coverage` in the release run of commit fa5d6aa (Release Run of Commit fa5d6aa, section 7) |
| Four-state run after reset (Icarus) | no unknown output: 120 signals (87 pins, the 32 SDRAM tristate registers and the bridge data output enable) sampled 240,000 times from the reset release to 120 us after it, every output known from 0 ns, with the SDRAM power-up seen on the pins; a register whose reset is removed gives 200,000 unknown samples and is caught | `make four-state` and `make four-state-planted` in the release run of commit fa5d6aa (Release Run of Commit fa5d6aa, section 5); Four-State Reset Run of the Device |
| Smoke test on the synthesized netlist | the smoke test passes 16 of 16 checks on the pins of the `synth_ecp5` netlist of commit fa5d6aa, run beside the RTL, and the two copies agree on 416,000 transmit and SDRAM samples and 24,961 bridge samples, with both copies started from zero; a complemented LUT4 in front of host lane 0 gives 103,436 mismatches from 3.26 us and fails 3 checks | `make release-gate` in the release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 5 |
| Hold check | a planted hold violation is reported by nextpnr and fails the summary, with the heap placer since commit 2454ebb | `make hold-probe` in the release run of commit fa5d6aa, Hold and Clock-Crossing Checks of the Routed Design |
| Equivalence of the reworked engine, bit alignment, SDRAM write mask and register block | k-induction closes against commit 0146a5b (bit alignment in 1 s, engine in 586 s with the other release groups on the machine); the SDRAM controller is proved equal to that of commit fa66847 by yosys equiv (18,327 pairs); the register block is proved equal to that of commit 70f7325 (8,065 pairs); planted differences leave 13 and 1 pairs unproven | `make equiv` in the release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 5 |
| CI on a clean clone with an empty HOME, about twenty minutes | 6 of 6 steps pass in 588 s (9.8 minutes) on commit 17b29a3 with nothing else on the machine, 7,558 s of processor time in all: pack 584 s (the longest step), tb-short 563 s, unit tests with the planted faults 507 s. The CI dry run of commit c467091 took 931 s on another machine of this kind. The dry run of commit 882385e failed in its unit tests on bridge-unit-test, whose reset_control had the new gearing reset inputs unconnected, and that of commit 5da9150 on a stop of the static placer in the hold probe | `.ci/run`, CI dry runs on commits 17b29a3, 882385e and 5da9150 |
| Planted faults drawn by `scripts/mutation.py` (eight RTL, one constraint, one flow setting) | 9 of 9 active rows caught: F001 to F004 as before, and F005 to F010 drawn from the 257b receive and transmit lanes, the trace unit, the SDRAM controller and the bridge, F008 caught by the lint step and the others by their unit testbenches; F007 is listed as equivalent under Verilator and F010 was drawn in its place | `make mutation`, CI dry runs on commits 945caea and e2e9585; `make mutation-ci` in the CI dry runs of commits c467091 and 17b29a3 with the same verdicts |
| Pins: every port placed with its I/O standard | 111 ports, 149 pins; 146 checks pass | `scripts/check_constraints.py` on commit 2221cfa |
| Protocol models of the column protocol and the engine pipeline | six runs pass, 35 to 305 s each, within the 1,800 s limit of the release with the place and route and the long suite on the machine; 37 to 274 s alone on commit 22b6ca0 | `make model` in the release run of commit fa5d6aa, Release Run of Commit fa5d6aa, section 5, Model Check of the Compensation Path |

### Known issues

Each open item is listed with its reason.

| Item | Reason |
|---|---|
| SDRAM read capture (review finding D24) | under the assumed figures of Elasticity Subsystem Interface, section 1.4, the centre of the read window moves over 6.2 ns across the corners, and the trained delay line spans 3.175 ns, so it follows 4.6 ns of it: at the tap that the training picks the capture misses by 1.30 ns (`make io-budget-sdram-pins` on commit 2db45b2, Interface Budgets of the SDRAM and the Bridge section 7). The training needs a passing run of 57 taps (specification section 11.2.9), so at those corners it fails at power-up, status bit 27 stays set and arm and bulk readout are refused, rather than capturing wrong data. The three terms of D24 are bounded by assumed figures only (-0.45 to 0.95 ns, 0.3 ns and 0.2 ns each way), because no ECP5 data-sheet figure for PLL jitter, duty cycle or clock skew was found. Three attempts are recorded: the fixed phase of 3.75 ns (commit bc90e46) misses setup by 1.25 ns and hold by 0.85 ns with the D24 terms in; the trained delay line (this RTL) misses by 1.30 ns at the corners; a trained step of the sdram_clock phase is held by the command hold margin of 0.60 ns against the 1.29 ns needed at the fast end, so it was not built. A read register clock of its own with a trained PLL phase would need the write data and tristate registers out of the data pin I/O cells and a free PLL output |
| Bridge output setup | misses by 1.05 ns alone on the bridge pins, by 1.13 to 1.45 ns on the full-size routes of commit 40071c2 and by 1.05 ns on seed 1 of every release route, the last of commit fa5d6aa, because the bus clock reaches the I/O cells 2.4 to 4.5 ns late through general routing; bank 4 has no clock input pin. Three further attempts are recorded in Bridge Output Setup: 16 mA with FAST slew changes no routed figure and no data-sheet buffer delay was found for it; a falling-edge launch needs 5.16 to 6.46 ns of output delay against the 3.18 ns of DELAYF and was not built; a bus PLL at PLL_LR meets every bridge line on the bridge pins (0.52 ns of output setup, harness of commit 69b6089) but needs PLL_LR freed, the right transmit edge clock through an edge clock bridge that the left transmit bank now uses, and P = 5.0 ns, so it is not built (review finding D34). The Trellis timing database gives the I/O cell output register 1.018 ns clock-to-out against the 0.3 to 0.6 ns assumed, which would take up to 0.52 ns more of every output margin |
| Place and route runs of the release | the four seeds of commit fa5d6aa meet every clock, hold and crossing, and routing took 1,340 to 3,381 s per seed with the other groups of the release on the machine (3,617 to 5,161 s in the release of commit 9c4a08c on another machine); router2 did not converge on this design (Second Release Run, Commits 70f7325 and a167760, section 4). The least bus clock margin is 7.75 MHz on a 60 MHz clock (seed 4) |
| Readout of the wrapped ring in one run | the long suite reads the wrapped ring of `capture_wrap_long` in eight runs of the same capture, each of which reads one eighth through the pins and takes the other seven eighths from the SDRAM model's memory, because the whole readout through the pins in one run (`make tb-whole`) takes about 7 h on this machine: on commit 6a1a1c9 it was stopped at 941 ms of its 1,530 ms after 4 h 59 min, with a readback of about 76 us of simulated time a second. So no run since commit 22b6ca0, where the whole test passed in 3 h 42 min, has read the whole wrapped ring through the pins in one go, and a fault that shows only after more than one eighth of the ring has been read in one run would not be seen. The parts rest on the simulation being deterministic, which the same ring digest in all eight shows for the ring, not for every signal (Long Suite of Commit 1c36677, section 2) |
| Release runs | `make release` on commit fa5d6aa ends with a failure of its place and route group alone, because `make io-budget` fails on the bridge output setup and the SDRAM read capture above, so `make release` cannot pass until both are closed; every other group passed, the long suite with capture_wrap_long in eight parts among them (Release Run of Commit fa5d6aa). The protocol model group passes with its release limit of 1,800 s, while `make model` alone keeps 300 s, which column_unlock_runs (274 s alone on commit 22b6ca0, 305 s in the release of fa5d6aa) passes only on an otherwise idle machine. `make tb-plants`, `make tb-capture-planted` and `make tb-whole` are not part of `make release` and were last run on commits 2221cfa, 1c36677 and 6a1a1c9 (stopped), so none of them has run on the RTL of commit fa5d6aa |
| Sizes against the estimates | LUT4 cells of the out-of-context runs in the release run of commit fa5d6aa: port unit 5,791 per port (classifier and engine estimated at 2,800; 5,522 before the flush cleared the write count at an edge), receive lane 1,361 (1,000), trace unit 4,591 (2,500), bridge, registers and counters 4,112 in their harness (2,000), SDRAM controller with the read training 1,566 (1,500); the design fills 79 % of the logic cells (66,297 of 83,640 on seed 1) |
| Bus domain reset alone | built and tested at the top level (`bus_reset_config`, `bus_reset_transmit`, `bus_reset_sdram_status`, `bus_reset_training`). The bus reset alone reaches the registers asynchronously, so a configuration copy can sample a mixed value at the assertion, which the next transfer replaces within the bound; the pins cannot make this reset, and no simulation shows the mixed value. Status bit 27 reads 1 during the bus reset and for 2 bus cycles after it, because the readout keeps its synchronizer on the bus reset. `bus_reset_transmit` and `bus_reset_sdram_status` pass on the RTL before the fix as well, so the old faults are caught only by the trace unit testbench |
| Trace control register | a control write sends the arm or stop of bit 4 first and then the trigger of bit 5, so a write of 0x20 stops a running capture, and a running capture is triggered with 0x30. An arm ignored because a capture runs completes with 0x00 and its port and source are read back, so they can differ from those of the running capture. An arm is accepted while the SDRAM read training runs (status bit 27 reads 1), and the capture FIFO then fills in about 80 us and drops units, marked by an overrun record, until the training passes. A change of line format on the recorded port leaves no record (Elasticity Subsystem Interface, sections 3.3 and 6) |
| Transmit edge clocks | every bank divides its own edge clock source, and no word boundary rests on the phase between two PLL outputs (review finding D41). The DDR cells of bank 3 take ECLK0 and their divider takes ECLK1 of the same bank, through two ECLKSYNCB cells with one source (PLL_LR CLKOP) and one STOP, because nextpnr 0.11 gives both right banks ECLK0 and CLKDIV_R0 to the receive bank; the skew between the two edge clock networks of bank 3 is not in the timing database and is taken to be small. The left transmit bank divides its edge clock on CLKDIV_L1 through the left edge bridge, and nextpnr writes no ECLKBRIDGECS mode bit. Neither arrangement is known to work on the device |
| PLL output phases | ecppll and the Lattice convention for CPHASE differ by an offset that depends on the divider alone, so the 5.0 ns between CLKOS2 and CLKOS3 (both divider 4) holds under either; no PLL phase is confirmed on the device |
| DELAYF tap delay | 25 ps per tap is assumed; the lane does not track the eye after training and does not re-centre when the eye changes |
| ECP5 gearing start-up | the ECLKSYNCB stop with the CLKDIVF and lane DDR cell reset runs on every bank. The gearing unit testbench (`make gearing-unit-test`) passes 466 of 492 cases on each wrapper set, and 26 are listed misses (`tests/unit/gearing/known_misses.txt`): a forwarded clock that stops low in the last 8 cycles of WAIT is not seen before STOP rises, and because ECLKSYNCB takes STOP only at a falling edge of its input, a clock that returns in the held steps reaches the divider while its reset is high (13 cases) or loses the word phase while ready still rises (11 cases); 2 are a model artefact. No fix is built. The 80 ns allowed for the stop and the margin of the 8-cycle START bound are assumed, and the top-level tests do not exercise the START bound or the READY limit, because the PLL model unlocks before the heartbeat falls silent. A receive side is reported lost while its sequencer is not ready (commit 5eef9cf), which no test exercises. host_tx_clock and line_tx_clock stop for at least 240 ns about 0.7 us after every lock of PLL_LL and PLL_LR and are low while their PLL is unlocked (Elasticity Subsystem Interface, section 1.3). The sequencer is the one block that takes a PLL lock at once, and its ready flag reaches every domain through a synchronizer. The DDR cell RST pins are not timed. Bit alignment still absorbs the receive word offset, and the fixed word phase is not used by the lanes |
| Reset-domain check | `make check-resets` covers the assertion of a reset, not its release, and counts two resets with the same causes as one even when they are released by different synchronizers. DP16KD read ports and output registers are neither sinks nor sources, and a source of another clock is left to the clock-domain checks, so a multi-bit Gray source that a reset clears without clearing its reader of another clock is not found by it. A flip-flop that loads on every edge with no logic in front and feeds only such flip-flops is taken as a synchronizer, so a plain two-register pipeline of one or more bits passes the same way (review finding D45). A source that a reset clears less often than its reader is not a violation by the rule, which is how the stale transmit words of review finding D43 passed it. The reset pin is exempt, on the argument that it clears every count, pointer and flag, which the check does not prove. Row R1 (the receive bank crossing RAM written by a half-rate domain that the start-up resets at once, 560 violations) is accepted by the argument of Elasticity Subsystem Specification, section 9.1, which no test exercises. Cell names are those that yosys gives |
| Line phase test | the ECP5 ODDRX2F model takes its word at every rising edge of the edge clock that finds the half-rate clock low, so with the ECP5 wrappers a word boundary that rests on a PLL phase still passes at every phase step; only the generic half of `make line-phase-test` detects it (38 of 64 runs on commit d1e64ee, all failures on the generic set). Since no bank takes a PLL half-rate clock, the sweep moves a PLL output that no logic uses and guards only against its return; the skew between the two edge clock networks of bank 3 is not modelled |
| Domain resets | every domain reset but the pin and a bank's own start-up asserts on the third edge of its clock, so a domain whose clock stops first enters reset only when the clock returns. When the heartbeat of a receive bank falls silent without a lock loss, the half-rate domain enters reset on the third edge after its clock returns and one bank crossing write can be taken while the read side is in reset, which nothing downstream reads (review). A domain reset bit pulse of 16 ns, which only a bus reset alone can make, can reset the two transmit half-rate domains without the transmit word domain (review finding D44). At a flush the receive copy of the read count can be mixed for one cycle before the flush is taken, which can count one dropped column (review finding D46, by reasoning, not simulated) |
| Hold analysis | nextpnr applies the clock-to-clock delay of clocks related through logic with the opposite sign (Hold and Clock-Crossing Checks of the Routed Design); no clock of the design is derived through logic, so the reported hold figures stand, but a clean report would not prove hold for such a clock |
| Crossing names | the routed crossing check and `check-domains` match rows by the cell names that yosys gives; a renamed register needs its row changed, and the checks fail rather than pass when a row matches nothing |
| Crossings inside distributed RAM | nextpnr gives the bank-crossing RAM (X1, X17) no timing arc from its write clock, so those crossings rest on the read following the pointer, not on a routed figure |
| Edge-clock paths | the 250 MHz paths into IDDRX2F and ODDRX2F are not timed by nextpnr |
| Release checks | the netlist smoke test runs without delays, in two states and on the smoke test alone, with the testbench's primitive models in both copies, and its flip-flops start at zero like the RTL copy, so no run starts the netlist from its configured state; the four-state run covers one power-up reset with idle inputs and runs on a yosys elaboration, because Icarus 13 rejects the named assignment patterns of the RTL, with the testbench's primitive models, whose RAM error injection is left out under Icarus (Smoke Test on the Synthesized Netlist section 4, Four-State Reset Run of the Device section 6) |
| Testbench | the SEEK and START replay of the restart check runs unexcused only in `lost_clock_restart`, and the other tests excuse it inside their disturbance windows; lost_clock takes the decision of an insertion from the engine's insertion pulse; the deskew double-error window of 60 ns is set for 8b/10b ports; the capture predictor takes the capture FIFO release count from the design, no test fills the batch queue, and receive events other than bank errors are taken from the input register of the recorder; the transmit release check of the capture predictor counts what is left over and does not prove that a dropped column came from the decision cut by the reset; the SDRAM model's read window has fixed edges, with no jitter or pin spread; one run of `capture_resets` exited with status 1 and no summary at 1,383 us (RTL f82e661) and was not seen again in eleven later runs on RTL f82e661, fourteen with the testbench of commit 6ec1958, nor 41 runs on seeds 101 to 141 and four sanitizer runs with the testbench of commit 69966c0, and no exit path of the testbench that ends that way was found (Top-Level Testbench, section 9), so its cause is unknown |
| Long capture runs | the readout of `capture_wrap_long` and its eight parts, `capture_sustained_long` and `capture_sustained_257b_long` runs with the forwarded clocks stopped, so a long readout is not checked against running traffic (the short capture tests read back with traffic running); `capture_wrap_long` and its parts run without jitter and sub-bit lane delays to halve their time steps |
| Equivalence proofs | they rely on every register keeping its name and encoding; the bounded tasks from reset (40 and 600 cycles) do not finish within an hour |
| Trace event floods | receive events leave a 16-entry queue at one record per cycle, so a flood loses records, which an overrun record counts. A receive count 8 steps ahead of the recorder would be lost without a record. No count steps in more than 12 of 16 cycles (Elasticity Subsystem Interface, section 5.3), so this cannot happen at 200 ppm, and every capture test fails on a backlog of 8; the largest backlog in the short tests and the long suite of the release run of commit fa5d6aa was 1 step, in 3 of 64 runs, as in that of commit 9c4a08c |
| Protocol models | SIGNAL and DATA columns, the servo sums, deskew and 257b are left out to keep each run under five minutes |

The first place and route, which missed one clock with the static placer, is
recorded in First Full-Size Place and Route with the fix that followed.
