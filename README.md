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

`make ci` runs these steps, the first six in parallel, and prints one line
per step and a closing `N passed, M failed` line.

| Step | Make target | Content |
|---|---|---|
| lint | `lint` | Verilator `-Wall` lint of the core and of the top level with both wrapper sets |
| parse | `parse` | yosys `read_slang` of every RTL file |
| model-test | `model-test` | unit tests of the reference model, judged against `tests/known_failures.txt` |
| unit-tests | `unit-tests` | unit testbenches of the lanes, the transmit lane in 257b, the port unit (compared with the model), the bridge, the SDRAM controller with its checking model and the trace unit, the self-test of the place-and-route summary and the hold probe, four at a time |
| tb-short | `tb-short` | short top-level tests on Verilator through the real pins, in 8b/10b and 257b |
| pack | `pack` | `synth_ecp5 -nowidelut` of the whole design and `nextpnr-ecp5 --pack-only` |
| mutation | `mutation` | planted faults of `tests/mutation/faults.csv`, each of which must be caught |

Other targets: `make release` rebuilds every full-size result from the
committed files, outside CI: `make pnr-seeds` (place and route on seeds 1 to
4, placer by `RELEASE_PLACER`, then clocks, hold and every clock crossing
checked by `scripts/pnr_summary.py` against `constraints/crossings.csv`),
`make tb-long` (long top-level runs), `make coverage` (line coverage, 90 %
bar), the out-of-context runs `make port-ooc`, `make lanes-timing`, `make
tx257-timing`, `make bridge-ooc`, `make trace-ooc` and `make sdram-ooc`, the
I/O register checks `make bridge-pins` and `make sdram-io`, `make
hold-probe` and `make model` (Murphi protocol models, needs the `rumur`
package). `make pnr` places and routes once, with `TOP_SEED` and
`TOP_PLACER`, and `make pin-plan` regenerates the pin plan from the Trellis
database.

The build folder is `build/`. Stages are redone when the content of their
inputs changes.

## Status

Figures name the commit or run that made them. Every unit of the
requirements is built: all sixteen lanes in 8b/10b and 257b mode, from the
LVDS pins through bit alignment, word or block lock, classification,
deskew, the elastic bank and the compensation engine to the re-encoded or
re-transcoded transmit pins; the trace unit with its capture FIFO, the SDR
SDRAM controller with the bulk readout, and the USB FIFO bridge with the
register map, the counters and the domain resets.

### Met

| Item | Figure | Source |
|---|---|---|
| All sixteen lanes end to end through the pins in both modes, every code group compared with the reference model | 35 short tests: 32 pass and the three listed failures below fail; 257b tests compare 1.2 to 3.7 million transmit groups each | `make tb-short`, CI dry run on commit 04ff3f7 |
| 257b: smoke, drift (+200/-200 ppm, 64 characters of skew), servo, errors, R2, R3, R5, R6, resets, mixed modes, mode change on one port, R1, R7 and R8 on the pins | each test passes | same |
| Pin-to-pin latency with 64 characters of skew, limit 5 us | at most 3.14 us in 8b/10b and 3.81 us in 257b (specification estimates 3.18 and 4.28 us) | `drift`, `r5_skew`, `latency_257b` |
| Long runs on all sixteen lanes | `long_sweep` (5.1 ms swept over +/-200 ppm), `r3_min_gap_long`, `r6_lost_clock_long` and `r3_overflow` pass | `make tb-long`, commit 19bb387 |
| 257b servo over 25 ms at +/-200 ppm | 26.3 ms: 78 deletions per host port against 78.0 and 78.7 needed, 77 insertions per line port against 78.7 and 79.0, 21.0 million transmit groups matched, latency at most 3.808 us | `drift_257b_long`, commit 19bb387, `runs/tb_long/record.rst` |
| Reference model unit tests | 105 of 105 pass, including `r1_mask_location` and `r4_257b_ripple` | `make model-test` |
| Unit testbenches | lanes (10 seeds, 257b training 0.84 ms mean and 1.49 ms longest over 200 trainings), transmit lane in 257b (4 seeds), port unit (16 runs and 5 protocol cases), bridge (288,817 checks, 34 planted faults caught), SDRAM controller (8 tests; a controller with tRCD shortened by one clock is caught), trace unit (3 seeds, planted faults caught) | `make unit-tests` |
| Capture path at the top level | `capture_overflow` (906 dropped columns announced in 2 overrun records, nothing lost silently) and `capture_resets` (SDRAM domain reset in mid-capture and in a readout, the reply keeping its length with zeros) pass; the SDRAM model on the pins sees no command violation in any test | `make tb-short` |
| SDRAM write efficiency, 96.9 % required by the budget | 98.32 % (491.6 MB/s) with refresh | `make sdram-unit-test` |
| Bridge throughput, one byte per bus cycle | 60.0 MB/s with free flags | `make bridge-unit-test` |
| Out-of-context timing | every unit meets its clock with a third of margin except the trace unit's SDRAM side (155.8 MHz against 166.7); port unit 76.3 to 83.9 MHz, receive lane 109.4 MHz, transmit lane 88.0 MHz, SDRAM controller 180.3 to 186.5 MHz, bridge 93.9 MHz | commit 19bb387, `runs/ooc_units/record.rst` |
| Hold check of the place-and-route summary | a planted hold violation is reported by nextpnr and fails the summary | `make hold-probe`, `runs/timing_checks/record.rst` |
| Clock crossings | each crossing of `constraints/crossings.csv` checked against its own bound; the released 8b/10b netlist (49f4ca2) met every row | `make summary-test`, `runs/timing_checks/record.rst` |
| CI on a clean clone with an empty HOME | 7 of 7 steps pass in 23 minutes while four full-size routes shared the machine | `.ci/run`, commit 04ff3f7 |
| Planted faults (two RTL, one constraint, one flow setting) | 4 of 4 caught | `make mutation`, same run |
| Pins: every port placed with its I/O standard | 111 ports, 149 pins | `scripts/check_constraints.py` |
| Protocol models of the column protocol and the engine pipeline | six runs pass within five minutes each | `make model`, `runs/model/record.rst` |

### Known issues

Each open item is listed with its reason.

| Item | Reason |
|---|---|
| Full-size place and route of the whole design | not met on commit 0cba99a: seeds 1 and 4 meet every clock except the SDRAM clock (112.13 and 108.97 MHz against 125), with no hold violation; least margin elsewhere 61.26 MHz on the 50 MHz transmit word clock; 72,380 logic cells (86 %), 33,887 flip-flops, 109 of 208 DP16KD; the SDRAM path is the combinational ready between the controller and the trace ring writer across the die, which needs a registered stage; seeds 2 and 3 did not finish routing because of congestion; the crossing check fails on one X23 row without a routed path and on 192 unlisted paths from the bus clock into trace-unit enables that are not yet analysed (`runs/pnr_257b/record.rst`); the last netlist that met every clock on four seeds is the 8b/10b one of commit 49f4ca2 |
| `capture_midtraffic`, `capture_triggers` (listed failures) | every column and event record matches the prediction, but the design writes the column pair recorded meanwhile before an event unit, while the predictor places the event unit one unit boundary earlier; the interface (section 5.4) and the specification (section 11.1) disagree on this placement, and one of them, with the predictor or the RTL, must be changed |
| `secded_top` (listed failure) | the bank error counters read the injected counts and the pins match the model, but the testbench's probe check does not accept the ERROR class that a double error in a deskew bank gives the written word |
| Full-length run with capture | the run that fills the 64 MB ring and wraps it (about 0.27 s of traffic, hours of simulation) is not done; `capture_wrap_long` is in the long suite but was not run to the end, so the simulated capture rate and the readout time of the full ring are not measured |
| Capture resets | the bus domain cannot be reset alone from the pins (only `reset_n` resets it), so the bus-domain case of `capture_resets` is not done; the access after an SDRAM reset arrives a few bus cycles after the release rather than in the first cycle |
| Trace unit timing | its SDRAM-clock side reaches 155.8 MHz out of context against the 166.7 MHz target; the capture FIFO's DP16KD output is not registered by the RAM wrapper |
| Sizes against the estimates | receive lane 1,482 LUT equivalents (about 23,700 for sixteen lanes against 16,000), trace unit about 4,700 against 2,500, bridge, registers and counters about 3,360 against 2,000, port units above their share; the design uses 86 % of the logic cells, which makes routing slow |
| Transmit half-rate clocks | come from PLL outputs, not CLKDIVF, because nextpnr 0.11 gives both banks of an edge ECLK0; the ODDRX2F pairing of a PLL clock with its edge clock is a hardware risk |
| PLL output phases | ecppll and the Lattice convention for CPHASE differ; no interface may rely on the SDRAM read-capture phase yet |
| DELAYF tap delay | 25 ps per tap is assumed; the lane does not track the eye after training and does not re-centre when the eye changes |
| ECP5 gearing start-up | the ECLKSYNCB stop and CLKDIVF reset sequence that fixes the word phase of IDDRX2F and ODDRX2F is not implemented; bit alignment absorbs the offset |
| Hold analysis | nextpnr applies the clock-to-clock delay of clocks related through logic with the opposite sign (`runs/timing_checks/record.rst`); no clock of the design is derived through logic, so the reported hold figures stand, but a clean report would not prove hold for such a clock |
| Crossings inside distributed RAM | nextpnr gives the bank-crossing RAM (X1, X17) no timing arc from its write clock, so those crossings rest on the read following the pointer, not on a routed figure |
| Edge-clock paths | the 250 MHz paths into IDDRX2F and ODDRX2F are not timed by nextpnr |
| Release checks | a smoke test on the synthesized netlist, a four-state Icarus run (Icarus 13 rejects named assignment patterns and packed array parameters used in the RTL), interface timing budgets (SDRAM, bridge R13) and line coverage of the current RTL are not done; coverage was 91.98 % on commit 65c6642, before 257b and the capture path |
| Testbench | the restart check added to the stream checker never fires in the short tests, because every restart falls inside a disturbance window where stream errors are excused; the allowance for an insertion decided just before a loss report can hide an insertion in the first slot after the report; FILLGEN marker spacing and the SEEK conditions are left to the model comparison and the marker spacing check |
| Trace event floods | receive events leave a 16-entry queue at one record per cycle, so a flood loses records (counted in an overrun record); a receive count with 8 or more unconsumed steps would be lost silently, which cannot happen at +/-200 ppm |
| Lane lock into the trace | `rx_lane.locked` is a LUT output feeding the trace's lane-lock synchronizer (X28), so a glitch could record a false lane lock loss |
| Heap placer | not run on the current design; with the bridge built its routing converged far more slowly than the static placer's |
| Protocol models | SIGNAL and DATA columns, the servo sums, deskew and 257b are left out to keep each run under five minutes |

The first place and route, which missed one clock with the static placer, is
recorded in `runs/pnr_first/record.rst` with the fix that followed.
