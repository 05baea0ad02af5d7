==========================================================
 Elasticity Subsystem Design Review
==========================================================

1 Scope
=======

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it. A second set of cases was later
worked through the plan and the requirements. Every finding that held is
listed below with its failing case, its severity, the fix and the test or run
that covers it. A test that is not yet written is shown as planned.

2 First Review
==============

The findings of the first review are listed in the following table.

===== ========= ================================================ ==================================================== ==============================================
 Id    Severity  Failing case                                     Fix                                                  Covered by
===== ========= ================================================ ==================================================== ==============================================
 R1    serious   A 257b block whose first data word starts with   The mask is the first payload byte, followed by the  model test r1_mask_location (fails, 257b not
                 0x01 and whose first ordered set is word 3 is    eight words with the first ordered set's K28.5 byte  modelled), top-level test planned with the
                 read with word 0 as the mask, so an SOF turns    left out (specification section 2).                 257b datapath
                 into data.
 R2    serious   After start-up the source sends NOS or OLS for   Markers are sent inside runs and are transparent to  model test r2_continuous_sequences, top-level
                 100 ms with no fill. The engine waits for a gap  gap and run positions. The engine may start at the   test r2_sequences
                 that never comes and the link stays down.        first column of a run or inside a run with N equal
                                                                  columns waiting (specification sections 3.3, 3.5).
 R3    serious   Back-to-back maximum frames with gaps at the     The source gap assumption is stated and the          model test r3_min_gap_overflow, top-level test
                 register minimum at +200 ppm offer no deletion   overflow response is specified (section 3.5).        r3_min_gap (shortened in CI)
                 site, and the level climbs until overflow.
 R4    serious   In 257b columns arrive eight per block, and the  The servo sums eight slot levels. The 257b default    model test r4_257b_ripple (fails, 257b not
                 level ripple exceeds the hysteresis band, so     watermark is 16 columns (sections 3.2, 4).           modelled)
                 every block triggers an operation at 0 ppm.
 R5    serious   Minimum frames with a marker in every            Markers are 64 to 4,000 columns apart, more than     model test r5_deskew_minimum_spacing,
                 three-column gap and 16 columns of skew pair     twice the 29-column deskew window. After the first   top-level test r5_skew
                 lane 3 with the wrong marker.                    alignment markers are checked (section 3.7).
 R6    serious   An OLS run starts nine columns before the clock  The crossing stops at empty, the write count         model test r6_lost_clock_positions,
                 stops. Switching to fill at detection drops      freezes, the engine drains every whole column and    top-level test r6_lost_clock
                 eight whole columns and cuts the run.            aborts only an open frame (section 3.6).
 R7    serious   With N = 3 and input IDLE, LR, LR, LRR, a copy   A copy is inserted after a SEQ column only at run    model test r7_short_run_insertion
                 inserted after the second LR completes a Link    position N or above (section 3.4).
                 Reset that the source never sent.
 R8    serious   A receive domain reset during a lost clock       Configuration lives in the bus domain and is copied  top-level test planned with the bridge
                 clears a 257b mode register, and the port never  through synchronizers (section 4).
                 locks again without a register write.
 R9    minor     Marker spacing grows by the insertions of each   Sources mark every 4,000 columns at most, receivers  model test r9_marker_spacing
                 hop, and generated fill has no markers.          accept 4,096, and generated fill carries markers
                                                                  every 64 columns (section 3.5).
 R10   minor     The watermark register has no range. Above       The register accepts 8 to 30 columns (section 4).    model test r10_watermark_range, bridge test
                 about 1,000 it is never reached and below 5 the                                                       planned
                 bank drains before a lost clock is detected.
 R11   minor     Capture records with flags do not pack two       Column records hold the 144 column bits, and         full-length capture run planned with the trace
                 records into nine SDRAM words.                   deletions and insertions are event records.          unit
 R12   minor     The reference inputs were not on GPLL input      The reference clocks use the C/D pairs. Receive      first full place and route
                 pairs, and CLKDIV_x1 cannot divide ECLK0.        banks use ECLK0 and transmit banks ECLK1.
 R13   minor     The bridge clock has neither a clock pin nor a   The bridge interface budget is taken from routed     bridge timing budget planned with the bridge
                 PLL, so its input hold depends on the insertion  delays, with input delay cells where hold needs
                 delay of general routing.                        them.
===== ========= ================================================ ==================================================== ==============================================

3 Second Review
===============

The cases of the second review are listed in the following table.

===== ========= ================================================ ==================================================== ==============================================
 Id    Severity  Failing case                                     Fix                                                  Covered by
===== ========= ================================================ ==================================================== ==============================================
 S1    serious   Lock is gained inside a continuous NOS run. The  START accepts a SEQ column inside a run when at      model test s1_lock_inside_sequence, top-level
                 first column of the run is long past and no      least N columns of the same sequence, markers        test r2_sequences
                 FILL column comes, so the engine sends fill      excluded, wait at the head (section 3.5).
                 forever.
 S2    serious   The receive reset clears the write count while  The write count is reset only by the flush, which    model test s2_drain_before_flush, top-level
                 eight columns of a frame wait in the bank, so    is raised after the drain (section 3.6).             test r6_lost_clock
                 they are lost or 920 stale columns replay.
 S3    serious   Generated and source markers of unrelated phase  Generated markers every 64 columns. SEEK forwards    model test s3_marker_handover
                 give a spacing of 5,000 columns or of five       the first source marker at least 64 columns after
                 columns at the handover to source traffic.       the last marker sent, before traffic starts
                                                                  (section 3.5).
 S4    serious   The effect of a SIGNAL column on the gap         Only FILL columns advance the gap position. SIGNAL   model test s4_signal_in_gap
                 position is undefined, so a gap FILL, SIGNAL,    and MARK leave it unchanged (section 3.3).
                 FILL has either an illegal site or none.
===== ========= ================================================ ==================================================== ==============================================
