==========================================================
 Elasticity Subsystem Design Review
==========================================================

1 Scope
=======

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it. A second set of cases was later
worked through the architecture and the requirements. Every finding that held is
listed below with its failing case, its severity, the fix and the test or run
that covers it, or says that none does.

2 First Review
==============

The findings of the first review are listed in the following table.

===== ========= ============================================== ================================================== ============================================
 Id    Severity  Failing case                                   Fix                                                Covered by
===== ========= ============================================== ================================================== ============================================
 R1    serious   A 257b block whose first data word starts      The mask is the first payload byte, followed by    model test r1_mask_location, lane unit test
                 with 0x01 and whose first ordered set is word  the eight words with the first ordered set's       R1 case, top-level test r1_mask_257b
                 3 is read with word 0 as the mask, so an SOF   K28.5 byte left out (specification section 5).
                 turns into data.
 R2    serious   After start-up the source sends NOS or OLS     Markers are sent inside runs and are transparent   model test r2_continuous_sequences, top-
                 for 100 ms with no fill. The engine waits for  to gap and run positions. The engine may start at  level tests r2_sequences, r2_sequences_257b
                 a gap that never comes and the link stays      the first column of a run or inside a run with N
                 down.                                          equal columns waiting (specification sections
                                                                3.3, 3.5).
 R3    serious   Back-to-back maximum frames with gaps at the   The source gap assumption is stated and the        model test r3_min_gap_overflow, top-level
                 register minimum at +200 ppm offer no          overflow response is specified (section 3.5).      tests r3_min_gap (level rise without a
                 deletion site, and the level climbs until                                                         site) and r3_overflow (long suite, overflow
                 overflow.                                                                                         limit 40)
 R4    serious   In 257b columns arrive eight per block, and    The servo sums eight slot levels. The 257b         model tests r4_257b_ripple, b257_servo,
                 the level ripple exceeds the hysteresis band,  default watermark is 16 columns (sections 3.2,     top-level tests servo_257b, drift_257b_long
                 so every block triggers an operation at 0      4).                                                (long suite)
                 ppm.
 R5    serious   Minimum frames with a marker in every three-   Markers are 64 to 4,000 columns apart, more than   model test r5_deskew_minimum_spacing, top-
                 column gap and 16 columns of skew pair lane 3  twice the 29-column deskew window. After the       level tests r5_skew, r5_skew_257b
                 with the wrong marker.                         first alignment markers are checked (section
                                                                3.7).
 R6    serious   An OLS run starts nine columns before the      The crossing stops at empty, the write count       model test r6_lost_clock_positions, top-
                 clock stops. Switching to fill at detection    freezes, the engine drains every whole column and  level tests r6_lost_clock,
                 drops eight whole columns and cuts the run.    aborts only an open frame (section 3.6).           r6_lost_clock_257b
 R7    serious   With N = 3 and input IDLE, LR, LR, LRR, a      A copy is inserted after a SEQ column only at run  model test r7_short_run_insertion, top-
                 copy inserted after the second LR completes a  position N or above (section 3.4).                 level tests r7_short_runs,
                 Link Reset that the source never sent.                                                            r7_short_runs_257b
 R8    serious   A receive domain reset during a lost clock     Configuration lives in the bus domain and is       top-level tests r8_config_kept,
                 clears a 257b mode register, and the port      copied through synchronizers (section 4).          r8_config_kept_257b
                 never locks again without a register write.
 R9    minor     Marker spacing grows by the insertions of      Sources mark every 4,000 columns at most,          model test r9_marker_spacing
                 each hop, and generated fill has no markers.   receivers accept 4,096, and generated fill
                                                                carries markers every 64 columns (section 3.5).
 R10   minor     The watermark register has no range. Above     The register accepts 8 to 30 columns (section 4).  model test r10_watermark_range, top-level
                 about 1,000 it is never reached and below 5                                                       test registers
                 the bank drains before a lost clock is
                 detected.
 R11   minor     Capture records with flags do not pack two     Column records hold the 144 column bits, and       capture tests of the top level,
                 records into nine SDRAM words.                 deletions and insertions are event records.        capture_sustained_long, capture_wrap_long
                                                                                                                   (17 of 17 checks, Long Top-Level Runs, section 6),
                                                                                                                   capture_wrap_long_1 to _8 (Long Suite of Commit
                                                                                                                   1c36677, Release Run of Commit 9c4a08c,
                                                                                                                   section 6)
 R12   minor     The reference inputs were not on GPLL input    The reference clocks use the C/D pairs. Receive    first full place and route
                 pairs, and CLKDIV_x1 cannot divide ECLK0.      banks use ECLK0. nextpnr gives both banks of the   (First Full-Size Place and Route), make edge-clock-trial
                                                                right edge ECLK0, so the right transmit half-rate  (Edge Clock Dividers and Gearing Start-Up), pin plan check
                                                                clock comes from PLL_LR (a listed risk), and the   check_constraints.py
                                                                left transmit bank divides its edge clock on
                                                                CLKDIV_L1 through the left edge bridge
                                                                (specification section 7.1).
 R13   minor     The bridge clock has neither a clock pin nor   The bridge pin registers sit in the I/O cells,     make io-budget, make io-budget-bridge-pins;
                 a PLL, so its input hold depends on the        inputs are sampled at the falling edge, and the    output setup fails
                 insertion delay of general routing.            budget is taken from the routed delay file. Input
                                                                hold is met. Output setup misses by 1.05 ns after
                                                                three further attempts and stays open (Bridge
                                                                Output Setup).
===== ========= ============================================== ================================================== ============================================

3 Second Review
===============

The cases of the second review are listed in the following table. Every case
held for the architecture, and each was fixed in the specification, the model and the
RTL.

===== ========= ============================================== ================================================== ============================================
 Id    Severity  Failing case                                   Fix                                                Covered by
===== ========= ============================================== ================================================== ============================================
 S1    serious   Lock is gained inside a continuous NOS run.    START accepts a SEQ column inside a run when at    model test s1_lock_inside_sequence,
                 The first column of the run is long past and   least N columns of the same sequence, markers      top-level test r2_sequences
                 no FILL column comes, so the engine sends      excluded, wait at the head (section 3.5).
                 fill forever.
 S2    serious   The receive reset clears the write count       The write count is reset only by the flush, which  model test s2_drain_before_flush, top-level
                 while eight columns of a frame wait in the     is raised after the drain (section 3.6).           test r6_lost_clock
                 bank, so they are lost or 920 stale columns
                 replay.
 S3    serious   Generated and source markers of unrelated      Generated markers every 64 columns. SEEK forwards  model test s3_marker_handover
                 phase give a spacing of 5,000 columns or of    the first source marker at least 64 columns after
                 five columns at the handover to source         the last marker sent, before traffic starts
                 traffic.                                       (section 3.5).
 S4    serious   The effect of a SIGNAL column on the gap       Only FILL columns advance the gap position.        model test s4_signal_in_gap
                 position is undefined, so a gap FILL, SIGNAL,  SIGNAL and MARK leave it unchanged (section 3.3).
                 FILL has either an illegal site or none.
===== ========= ============================================== ================================================== ============================================

4 Findings During Design
========================

The following faults were found while the specification, the model and the
RTL were written and run. Each was fixed where the table says.

===== ========= ============================================== ================================================== ============================================
 Id    Severity  Failing case                                   Fix                                                Covered by
===== ========= ============================================== ================================================== ============================================
 D1    serious   FILLGEN sent a MARK only when K equalled 63,   MARK when K is 63 or more (section 3.5).           model test engine_marker_after_drain,
                 so after a long drain no marker was ever                                                          protocol case marker_after_seek_underflow
                 sent.
 D2    serious   Deletions between source markers 64 columns    A deletion needs K of 58 or more, and receivers    model tests engine_delete_needs_k_58,
                 apart gave an output spacing of 62, and the    accept 59 to 4,096. The level history is preset    engine_history_preset_at_start,
                 fill-phase levels in the servo history caused  at the start of traffic (sections 2.1, 3.4, 3.5).  invariants_markers_every_64
                 a burst of operations at the start of
                 traffic.
 D3    serious   With a minimum gap of 0 the only fill column   The minimum gap register accepts 1 to 15 (section  model test r10_watermark_range
                 between two runs of one sequence was deleted,  4).
                 which merged the runs.
 D4    minor     VC_RDY for circuit 0xF5 had the bytes of       VC_RDY is BC F5 vv vv (section 2.3).               model test classifier_ordered_sets
                 EOFa.
 D5    serious   A lane losing lock stopped the port's writes,  A port without alignment is handled like a lost    top-level test errors
                 and the engine inserted fill copies without    side (section 3.7).
                 end or underflowed.
 D6    serious   The clock monitor starts as lost after every   Receive domains reset on the device reset, their  top-level tests reset_midtraffic,
                 transmit reset, and its flag reset the         PLL lock, their gearing ready and their domain     r6_lost_clock
                 receive domains, so every lane retrained.      reset bit, never on the clock monitor (section
                                                                7.2).
 D7    serious   A drain ended one column early when a PLL      Lost is reported within 16 cycles of the clock     protocol cases pll_unlock_in_traffic,
                 unlock was reported at once, and a drain cut   stopping or the PLL unlocking, a started drain     present_during_drain, write_after_relock,
                 short by the side returning replayed columns.  runs to the end, and a flush needs an acknowledge  flush_after_short_transmit_reset
                                                                (section 3.6).
 D8    minor     The first full place and route missed the      Bank-crossing synchronizers carry no reset         First Full-Size Place and Route, release runs
                 host transmit half-rate clock at 114 MHz on a  (section 9).
                 reset release that crossed the die twice.
 D9    minor     The model test of R1 read the 257b mask with   The test reads the mask in transmission order,     model tests r1_mask_location, b257_blocks
                 its first bit as word 7, against the rule      and section 5.1 states that the first mask bit
                 that payload bit i marks word i, so it failed  sent belongs to word 0.
                 against a correct transmitter.
 D10   serious   With 257b slots three cycles apart the last    The window reads one address ahead of the          port unit test starved_257b, planted fault
                 column of a count snapshot reached the engine  synchronized count and keeps the read only when    late window reads
                 window one cycle too late, so a decision       the count has passed it at the next edge
                 could see a short window.                      (sections 3.1, 9).
 D11   minor     The capture FIFO of 16 units cannot hold one   The FIFO holds 1,024 half-unit entries in 9        trace unit test, forced overflow
                 group, because a group header needs all 16     DP16KD, and section 10.10 derives the 22 units
                 unit codes before it is written.               needed.
 D12   minor     nextpnr 0.11.1 applies the clock-to-clock      No clock of the design is derived through logic.   make hold-probe, Hold and Clock-Crossing Checks of the Routed Design
                 delay of clocks related through logic with     The hold probe records the behaviour, and the
                 the opposite sign, so a late capture clock     summary fails on any reported hold violation.
                 hides a hold violation and a late launch
                 clock reports a false one.
 D13   minor     One destination period is too loose a bound    Each crossing is listed with the bound of its      scripts/test_pnr_summary.py, make pnr-seeds
                 for a Gray pointer, whose bits must arrive     kind in constraints/crossings.csv and checked per
                 together, and the worst path per clock pair    source register in the routed report (section 9).
                 hides the crossing it belongs to.
 D14   serious   nextpnr gives each net one launch clock, so    Every crossing net is driven by a register of one  make check-domains in CI
                 logic that mixes two domains hides one         domain and enters the other with no mixing logic   (scripts/crossing_domains.py, 108 breaks on
                 crossing. The trace capture resets combined    (section 9). The trace recorder takes the command  0cba99a, none on a167760), make domains-test, make
                 both domains in one LUT (X23 had no routed     into transmit registers and acts a cycle later,    pnr-seeds
                 path), and the trace command opcode met        and every reset cause has its own synchronizer.
                 transmit state in a LUT (192 unlisted paths).
 D15   serious   A bus domain reset alone let a readout         The command sequence and the trace settle count    top-level test capture_bus_reset, trace
                 through during a running capture, left a cut   see the device reset alone (D27), the sequence     unit bus_reset, SDRAM unit
                 readout busy on the SDRAM side, and with the   steps back by two in a bus reset, and a bus-side   bus_reset_readout
                 command echo at 3 started a capture that no    flag ends the SDRAM side of a readout (sections
                 write armed.                                   7.2, 11).
 D16   minor     The SDRAM model counted the controller's       Pulled-in refreshes are counted within one         SDRAM model test (fast refresh),
                 refresh every 975 clocks as pulled in and      interval, and a surplus beyond eight earns no      capture_sustained_long
                 failed after 39 ms, although refreshing        credit against postponement.
                 faster than 7.8125 us is legal.
 D17   minor     The SDRAM clock missed 125 MHz at full size:   A register slice between the ring writer and the   SDRAM unit tests arm_order and slice_reset,
                 the ready of the controller crossed the die    controller, a registered ready, a registered       make pnr-seeds (Full-Size Closure of the SDRAM Clock and the Crossings)
                 combinationally, and later a 24-bit end-of-    capture FIFO output and an end-of-ring flag set a
                 ring compare fed the wrapped enable.           word ahead.
 D18   serious   At 78 % of the logic cells the static placer   The release places with the heap placer at its     make pnr-seeds (Full-Size Closure of the SDRAM Clock and the Crossings, section
                 spread the design over every tile, and         default density; every seed of commit fa66847      6)
                 router1 did not converge on two seeds in four  converged in 23 to 39 minutes of routing and met
                 (about 246,000 arcs left after 85 minutes).    every clock.
 D19   minor     The full-ring readout of capture_wrap_long     The testbench ends every readout request at the    capture_wrap_long with the change, 17 of 17
                 let one request cross the end of the ring; a   end of the ring (Elasticity Subsystem Interface,   checks: every record read equals the
                 bulk readout goes on into the SDRAM above the  section 2.3).                                      prediction (Long Top-Level Runs, section 6);
                 ring, so 180 unwritten words were stored over                                                     capture_wrap_long_8 of the long suite, whose
                 the first group after the wrap and the                                                            part crosses the end of the ring, 18 of 18
                 capture check failed.                                                                             checks (Long Suite of Commit 1c36677, Release
                                                                                                                   Run of Commit 9c4a08c, section 6)
 D20   minor     The event-position check of capture_wrap_long  The check adds the column records that the wrap    short capture tests; capture_wrap_long with
                 numbered the column records from the oldest    overwrote, and a ring that did not wrap must hold  the change, 17 of 17 checks (Long Top-Level Runs,
                 one read, which after the wrap is not the      every recorded column.                             section 6);
                 first column after the arm, so a correct                                                          capture_wrap_long_1 to _8, 18 of 18 checks each
                 event record failed.                                                                              (Long Suite of Commit 1c36677, Release Run of
                                                                                                                   Commit 9c4a08c, section 6)
 D21   serious   The SDRAM command and write data hold failed   Every data pin holds its write data, tristate and  make io-budget-sdram-pins, make io-budget
                 by 1.00 and 0.23 ns and the read capture       read registers in its I/O cell on the controller   on the full-size runs (Interface Budgets of the SDRAM and the Bridge),
                 setup by 2.05 ns under the assumed figures,    clock, and the sdram_clock pin runs from PLL_LR    SDRAM unit tests, tb-short
                 because the sdram_clock pin shared the edge    CLKOS3 3.75 ns behind (Elasticity Subsystem
                 of the pin registers and the 90 degree         Interface, section 1.4).
                 capture edge fell outside the read window.
 D22   serious   The bridge input registers missed the          Every bridge input is sampled at the falling edge  make io-budget-bridge-pins, bridge unit
                 device's hold by 3.01 ns, and usb_txe_n by     in its I/O cell, and usb_txe_n goes from that      tests, tb-short
                 1.12 ns, because the bus clock reaches them    register to the skid buffer choice (Elasticity
                 through general routing.                       Subsystem Interface, section 2.2).
 D23   minor     nextpnr times an I/O cell input register with  scripts/io_budget.py follows these paths through   scripts/test_io_budget.py (long usb_txe_n
                 an inverted clock as a rising-edge register,   the delay file and checks them against the         route)
                 so the paths from the falling-edge registers   shortest low time of usb_clock.
                 into the fabric got a whole period.
 D24   serious   The read capture window is 0.30 ns wide, and   Every data pin reaches its read register through   scripts/test_io_budget.py (29 planted
                 the difference between the network delays to   a DELAYF, one control moves all 32, the read       faults), make io-budget-sdram-pins
                 the sdram_clock pad and to the pin registers,  registers sample at the falling edge, sdram_clock  (Interface Budgets of the SDRAM and the Bridge, section 7). The trained
                 the skew between banks 0 and 1 (sdram_dq[31])  runs 5.0 ns behind, and a training after every     window is met by 1.40 ns, but the trained
                 and the jitter between two PLL outputs are     power-up sequence sets the centre of the longest   tap misses by 1.30 ns at the corners, so
                 not in the budget, so any of them can take     run of passing taps. The three terms are bounded   the finding stays open.
                 the 0.10 ns of hold margin.                    by assumed figures of -0.45 to 0.95 ns, 0.3 ns     make io-budget on seed 1 of each release
                                                                and 0.2 ns each way (Elasticity Subsystem          route gives the same 1.30 ns miss
                                                                Interface, section 1.4).                           (Release Run of Commit 22b6ca0, section 3,
                                                                                                                   Release Run of Commit 6a1a1c9, section 3, and
                                                                                                                   Release Run of Commit 9c4a08c, section 3).
 D25   minor     The first beat of a write burst leaves a       The budget takes the enable time as t_ob, which    make io-budget-sdram-pins
                 released pin, so it takes the enable time of   is marked as assumed.
                 the driver, not t_ob.
 D26   minor     The read latency rule was stated against the   The rule is stated in controller edges, beat k at  SDRAM unit tests, tb-short capture tests
                 sdram_clock edge, which at the slow corner     edge p + 4 + k after a READ on the pins from edge
                 reaches the part after the next controller     p (specification section 11.2.8).
                 edge reaches the read registers, so the rule
                 named the wrong edge.
 D27   serious   After a bus domain reset alone the port        Both sides of every handshake copy, the command    copies unit testbench (config_copies,
                 configuration copies kept the previous values  sequence and its fields see the device reset       status_copies, counter_reset), trace unit
                 while the registers read their reset values.   alone, a command after a bus reset waits until     bus_overlap and bus_reset_status, top-level
                 A bus reset overlapping a transmit reset       the echo copy equals the sequence, and each        tests bus_reset_config, bus_reset_transmit
                 could clear the command sequence while the     counter drains the samples taken in the first bus  and bus_reset_sdram_status
                 echo was kept, and a command stepped before    cycles after the release (sections 7.2, 9).
                 the transmit side had answered the reset was
                 skipped. A bus reset just after an SDRAM
                 status change left the status stale, and a
                 counter could read up to seven events per
                 source from before the reset.
 D28   serious   After two writes of the read delay register    The bus sides of the read delay and read training  top-level test bus_reset_training, which
                 and a bus reset alone, the register read       copies are reset by bus_config_reset_n, the        fails on the RTL of commit a7d0b8a. The
                 0x040 while the SDRAM side kept 0x95 and       device reset alone, as in every other handshake    copies unit testbench does not hold
                 skipped the training at tap 21 after the next  copy (specification sections 9, 11.2.9).           efifo_core, so no unit check sees this
                 SDRAM reset. After a passing training a bus                                                       wiring
                 reset alone cleared the read training
                 register until the next SDRAM reset. The bus
                 sides of both copies took the bus reset.
 D29   serious   A run of 16 taps was accepted. With a run of   A run shorter than 2 (d + e) / t_tap + 1 = 57      SDRAM unit tests with runs of 57 taps
                 20 taps the chosen tap lay 0.225 ns from a     taps fails the training (section 11.2.9). J is     (passes) and 56 taps (fails), window early
                 failing tap, and a drift of t_ob by 0.3 ns     left out, because it acts during the sweep as in   and late; the training of commit a7d0b8a is
                 after training made every read wrong while     service and the budget keeps it in S.              caught
                 the SDRAM side stayed in service and the
                 training read as passed.
 D30   minor     The corner text of the read training counted   The corners are derived from the figures of        SDRAM unit test at the fast corner, -3.985
                 t_g, which cancels, left out A, e and t_di,    Elasticity Subsystem Interface, section 1.4.       ns, 10 taps, fails
                 and claimed runs of about 50 taps or more,     Where the line cannot hold the window, the
                 while at the fast corner of the assumed        training fails and the SDRAM side stays out of
                 figures only taps 118 to 127 pass.             service.
 D31   minor     The read training register showed the tap and  The tap and the width are set in the clock that    SDRAM unit check published in every clock
                 the width 145 clocks before done, and with     sets done, failed or skipped (section 11.2.9).     of every run, which catches the training of
                 the training off the tap 42 clocks before                                                         commit a7d0b8a
                 skipped.
 D32   minor     The read delay and read training copies and    Rows X31 and X32 and an X16 row for in_service     make check-domains on RTL 2db45b2 (101,837
                 in_service, which now drives the capture       are added, X23 names the inverter in front of the  inputs, no failure). Each new row matches
                 reset of the transmit side and the ready flag  capture reset, and section 9 gives both copies in  only its own registers among the netlist
                 of the trace control, were not in the          reset.                                             crossings. No routed check was run
                 crossing table, and X23 named a driver that
                 no longer drives that reset, so the next
                 routed check would fail.
 D33   minor     The SDRAM budget results were introduced as    The lead-in names the trained run, and the slow    make io-budget-sdram-pins on commit 2db45b2
                 those of the earlier arrangement, and the      end gives tap 8 of the script (1.05 ns, 0.47 ns    (Interface Budgets of the SDRAM and the Bridge, section 7.3)
                 slow end was given as 1.25 ns of setup at tap  short) and tap 25 of the RTL (0.63 ns).
                 0, which neither the script nor the RTL
                 picks.
 D34   minor     The bus PLL plan put the sdram_clock pin 3.75  The record states that the plan must be redone     none, the plan is not built
                 ns behind, while the trained capture needs     with P = 5.0 ns and one bridge assignment for
                 5.0 ns, routed the right transmit edge clock   both edges before it could be built
                 through BRGECLKSYNC1, which the left transmit  (Bridge Output Setup, section 3.1).
                 bank takes in the gearing start-up, and took
                 the right transmit half-rate clock from a
                 CLKDIVF.
 D35   minor     The receive budget gave (3.10 - 2.000 + W) /   The wider span has its own symbol W_s, and the     derivation only
                 2 = 1.10 ns, which is 0.995 ns with W = 0.89   longer cut run is at least (3.10 - 2.000 + W_s) /
                 ns.                                            2, more than 1.10 ns (Elasticity Subsystem
                                                                Interface, section 1.2.1).
 D36   minor     A forwarded clock that stopped in the first    START returns to WAIT after 8 cycles without a     gearing unit testbench, F7 cases A and B
                 STOP cycle and returned 22 cycles later        heartbeat change, and READY is left after 8        and a sweep of stop lengths; planted START
                 passed START to READY without a divider        silent cycles, fewer than the monitor needs        bound and READY limit faults caught
                 reset, and a clock absent for 17 cycles in     (specification section 7.2).
                 READY was reported lost by the clock monitor
                 while the sequencer never restarted.
 D37   minor     Every left start-up stops host_tx_clock for    The stop and its length are stated (specification  text only
                 at least 240 ns while the transmit domain is   section 7.2, Elasticity Subsystem Interface,
                 in reset, although the forwarded clocks were   section 1.3), and the far end covers it with its
                 said to keep running.                          lost-clock handling.
 D38   minor     The lane DDR cell reset of the gearing         The forwarded clock ODDRX2F is left out of the     reset_midtraffic_257b (18 of 18 checks),
                 start-up also reset the ODDRX2F of             reset, because its constant words are never        make four-state on commit ad60401
                 host_tx_clock, whose asynchronous assertion    unknown (section 7.2).
                 cut a high phase below 1 ns at a device reset
                 in reset_midtraffic_257b.
 D39   minor     A short absence restarted a receive start-up,  The monitor reports a side lost while its          not exercised by a test, listed in
                 holding the receive domain in reset up to      start-up is not ready (section 3.6).               the known issues
                 about 0.9 us before the clock monitor
                 reported the side lost, so the engines could
                 underflow.
 D40   minor     A forwarded clock that stops low in the last   None yet. The cases stay in the gearing unit       gearing unit testbench, 26 listed misses of
                 8 cycles of WAIT is not seen before STOP       testbench as listed misses.                        492 cases; open, listed in the known issues
                 rises, and ECLKSYNCB takes STOP only at a
                 falling edge, so a clock that returns in the
                 held steps reaches the CLKDIVF while its
                 reset is high, or the word phase is lost
                 while ready still rises.
 D41   serious   The right transmit bank took its half-rate     The bank divides PLL_LR CLKOP on CLKDIV_R1         make line-phase-test, CLKOS at 32 phase
                 clock from PLL_LR CLKOS and its edge clock     through a second ECLKSYNCB on bank 3 ECLK1 with    steps on both wrapper sets, passes 38 of 64
                 from CLKOP, so its word boundary rested on     the same source and stop, and runs the gearing     runs on commit d1e64ee and 64 of 64 on
                 the phase between two PLL outputs. With the    start-up (specification section 7.1). PLL_LR       commit fa5d6aa. The pack step finds 10 of
                 generic wrappers every line lane sent the      CLKOS is not used.                                 10 edge clock cells on their sites, and the
                 halves of each 4-bit word swapped (D2 D3 D0                                                       release run of commit fa5d6aa meets every
                 D1) from the third code group on.                                                                 clock on four seeds.
 D42   serious   A domain reset bit or a PLL lock loss          Only the pin and a bank's own start-up assert a    make check-resets finds 17,077 violations
                 asserted the receive, transmit and SDRAM       domain reset at once, and every other cause        on commit d1e64ee and none on commit
                 resets between edges, so a register that the   passes a lib_sync into the flop that drives the    fa5d6aa, with 560 accepted by row R1. make
                 reset clears could change inside the setup     domain reset. The flush clears the write count at  resets-test passes 14 cases.
                 window of state that the reset keeps: the      a receive edge, and the capture resets sample the
                 elastic write count, its Gray copy and the     other domain's flag (specification sections 7.2
                 bank RAM write enables, and the event count    and 9.1).
                 sources.
 D43   medium    With every reset cause but the pin sampled, a  The DDR cell reset of each bank resets the bank's  make relock-test: both banks fail on commit
                 transmit PLL lock loss stopped the half-rate   own half-rate domain at once through a             5da9150 and pass on commit fa5d6aa
                 clock before its domain sampled the cause.     lib_reset_sync, and the sampled ready flag holds
                 When the start-up ran the clock again, both    it until the start-up is done (specification
                 transmit banks sent stale gearbox bits for     section 7.2).
                 three half-rate cycles while the transmit
                 domain was in reset (16 and 20 nonzero sample
                 times after a 3 us reference stop, commit
                 5da9150).
 D44   low       A domain reset bit pulse of 16 ns between two  None. The pins cannot reset the bus domain alone.  not exercised, listed in the known issues
                 transmit word edges, which a bus reset alone
                 can make one bus cycle after the bit was set,
                 can reset the two transmit half-rate domains
                 and not the transmit word domain, so the bank
                 crossings no longer share one reset event.
 D45   low       make check-resets missed a source cleared by   Every register of another clock behind a reset is  make resets-test, set-once case caught; the
                 a set-once flag of another clock, and takes a  a cause. The synchronizer rule is kept and         pipeline case listed in the known issues
                 plain two-bank register pipeline of a multi-   listed.
                 bit count as a synchronizer.
 D46   low       The flush clears the transmit read count in    None. The columns are discarded by the flush, so   listed in the known issues
                 one step, and the receive copy can sample a    no data is lost.
                 mixed value one cycle before the flush is
                 taken, so full can be wrong for that cycle
                 and count a dropped column. Found by
                 reasoning, not simulated.
===== ========= ============================================== ================================================== ============================================
