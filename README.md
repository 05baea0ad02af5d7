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
| unit-tests | `unit-tests` | lane and port unit testbenches, the port unit compared with the model |
| tb-short | `tb-short` | short top-level tests on Verilator through the real pins |
| pack | `pack` | `synth_ecp5 -nowidelut` of the whole design and `nextpnr-ecp5 --pack-only` |
| mutation | `mutation` | planted faults of `tests/mutation/faults.csv`, each of which must be caught |

Other targets: `make release` rebuilds every full-size result from the
committed files, outside CI: `make pnr-seeds` (place and route on seeds 1 to
4, placer by `RELEASE_PLACER`), `make tb-long` (long top-level runs), `make
coverage` (line coverage, 90 % bar), `make port-ooc`, `make lanes-timing` and
`make bridge-ooc` (out-of-context timing) and `make model` (Murphi protocol
models, needs the `rumur` package). `make pnr` places and routes once, with
`TOP_SEED` and `TOP_PLACER`, and `make pin-plan` regenerates the pin plan
from the Trellis database.

The build folder is `build/`. Stages are redone when the content of their
inputs changes.

## Status

Figures name the commit or run that made them. The design as built covers the
8b/10b data path of all sixteen lanes, from the LVDS pins through bit
alignment, word lock, classification, deskew, the elastic bank and the
compensation engine to the re-encoded transmit pins, and the USB FIFO bridge
with the register map, the counters and the domain resets. 257b mode, the
trace unit and the SDRAM controller are not built.

### Met

| Item | Figure | Source |
|---|---|---|
| All sixteen lanes end to end through the pins, every code group compared with the reference model | 153,968 code groups in `smoke`, 0 mismatches; 13 of 13 short tests pass | `make tb-short`, commits 0bcc91c and 49f4ca2 |
| +200 ppm on one receive clock, -200 ppm on the other, 64 characters of lane skew | `drift` 12 of 12 checks | same |
| Six invariants, output lane skew within one character, pin-to-pin latency under 5 us | checked in every short test; latency at most 3.14 us with 64 characters of skew in `drift` and `r5_skew` (specification estimate 3.18 us) | same |
| Review tests R2, R3 (level rise without a site), R5, R6 on the real pins | `r2_sequences`, `r3_min_gap`, `r5_skew`, `r6_lost_clock` pass | same |
| Reference model unit tests | 75 of 77 pass, the two 257b tests fail and are listed | `make model-test`, commit c445ff3 |
| Protocol models of the column protocol and the engine pipeline | six runs pass within five minutes each | `make model`, `runs/model/record.rst` |
| Port unit out of context, target 66.7 MHz | 83.7 to 85.8 MHz on both clocks, two seeds | `make port-ooc`, `runs/ooc_port/record.rst` |
| Receive and transmit lane out of context, target 66.7 MHz | 153.1 and 98.4 MHz | `make lanes-timing` |
| Lint and parse of all RTL | clean | `make lint`, `make parse` |
| Planted faults (two RTL, one constraint, one flow setting) | 4 of 4 caught | `make mutation`, CI dry runs on commits 9868f2d and a76ceec |
| CI on a clean clone with an empty HOME | 7 of 7 steps pass in 9 minutes on an idle machine and 14 minutes on a loaded one | `.ci/run`, commits 9868f2d and a76ceec |
| Pins: every port placed with its I/O standard | 111 ports, 149 pins | `scripts/check_constraints.py` |
| Full-size place and route, every clock at its real frequency, no allow-fail option | every clock met on seeds 1 to 4 with the static placer, the committed one; least margin 61.21 MHz on the 50 MHz transmit word clock | `make pnr-seeds`, commit 49f4ca2, `runs/pnr_release/record.rst` |
| Clock crossings in the routed design | worst path of each of 24 clock pairs within one destination period, longest 3.09 ns | same |
| Utilisation of the built units | 49,138 logic cells (59 %), 17,727 flip-flops, 96 of 208 DP16KD, 4 of 4 PLLs, 111 of 365 I/O | same |
| Long runs on all sixteen lanes | 5.1 ms swept over +/-200 ppm, 4.1 million code groups matched the model | `make tb-long`, commit 0bcc91c, `runs/tb_long/record.rst` |
| Servo at +/-200 ppm with 64 characters of skew | 25 ms: 61 deletions per host port and 60 insertions per line port against about 62 needed, 20.0 million code groups matched, latency at most 3.184 us | `drift` with `+duration_us=25000`, commit 0bcc91c, same record |
| Protocol-model counterexamples replayed on the port unit | 5 of 5 pass, compared column by column with the model | `make port-unit-test` |
| Register bus through the bridge pins | `registers` (R10 range refusal), `counters`, `domain_reset` (each domain alone in mid-traffic, an access in the first bus cycle after release), `r8_config_kept` pass; `r3_overflow` (long suite, limit 40) passes with the overflow response within its derived window | commit 8afe0b3 with the tests of f56d931 |
| Bridge out of context, target 80 MHz | usb_clock 110.2 MHz | `make bridge-ooc` |
| Line coverage of the RTL by the short top-level tests, release bar 90 % | 91.98 % (1,274 of 1,385 lines); it was 88.16 % before the register tests | `make coverage`, commit 65c6642, `runs/coverage/record.rst` |

### Known issues

Each open item is listed with its reason.

| Item | Reason |
|---|---|
| 257b mode (block lock, descrambler, transcoders) | not built; model tests `r1_mask_location` and `r4_257b_ripple` fail and are listed in `tests/known_failures.txt` |
| Trace unit and SDRAM controller | not built; the SDRAM pins are idle, the trace registers hold the values written, arm and trigger and bulk readout answer 0x03 |
| Configuration kept across a receive reset in 257b (R8) | needs 257b; `r8_config_kept` covers the 8b/10b registers |
| Bridge throughput | the bridge registers the device flags before use and moves one byte every two bus cycles, 30 MB/s, half the rate that the readout budget of the specification (section 10.11) assumes |
| Bridge size | the bridge, register block and 40 counters take about 5,200 LUT-equivalents out of context, against the estimate of 2,000; the counters are flip-flop counters, not block RAM |
| Transmit half-rate clocks | come from PLL outputs, not CLKDIVF, because nextpnr 0.11 gives both banks of an edge ECLK0; the ODDRX2F pairing of a PLL clock with its edge clock is a hardware risk |
| PLL output phases | ecppll and the Lattice convention for CPHASE differ; no interface may rely on the SDRAM read-capture phase yet |
| DELAYF tap delay | 25 ps per tap is assumed; the lane does not track the eye after training and does not re-centre when the eye changes during a sweep |
| ECP5 gearing start-up | the ECLKSYNCB stop and CLKDIVF reset sequence that fixes the word phase of IDDRX2F and ODDRX2F is not implemented; bit alignment absorbs the offset |
| Hold timing | nextpnr does not report hold for the ECP5, so hold is unchecked |
| Heap placer | with the bridge built, its routing converged far more slowly than the static placer's, so the committed placer is static; the heap placer met every clock on all four seeds before the bridge (commit 0bcc91c) |
| Edge-clock paths | the 250 MHz paths into IDDRX2F and ODDRX2F are not timed by nextpnr |
| Clock-crossing bounds | checked against one destination period from nextpnr's cross-domain report, which gives only the worst path per clock pair |
| Release checks | a smoke test on the synthesized netlist, a four-state Icarus run (Icarus 13 rejects named assignment patterns and packed array parameters used in the RTL), interface timing budgets (SDRAM, bridge, R13) and full-length runs with capture are not done |
| Port unit size | four port units take about 27,300 logic cells out of context, more than the estimate allows for the elastic FIFOs, engines and port deskew; the six-column prefetch window and SECDED are most of it |
| Marker spacing and SECDED event counters | specified, but no unit raises the events yet, so the marker spacing counter reads 0 and SECDED errors are not counted |
| Protocol models | SIGNAL and DATA columns, the servo sums, deskew and 257b are left out to keep each run under five minutes |
| Testbench | the stream check cannot tell generated fill from inserted IDLE copies; an insertion decided just before a side is reported lost can be reported as a false failure |

The first place and route, which missed one clock with the static placer, is
recorded in `runs/pnr_first/record.rst` with the fix that followed.
