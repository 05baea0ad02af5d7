==========================================================
 Model Check of the Compensation Path
==========================================================

1 Run
=====

Two Murphi models of one port were checked with Rumur v2025.02.02-1 before
the compensation engine is written. The column protocol model
(``column_protocol.m``) contains the source, the receive side with its elastic
bank and write count, the count and flush crossings, the clock monitor, the
servo requests and the engine, which runs the slot procedure once per step.
The pipeline model (``engine_pipeline.m``) steps the engine one transmit clock
edge at a time, with the phase counter, the snapshot, the prefetch window and
its RAM reads.

``make model`` generates each configuration with ``rumur --threads 2``,
compiles it with ``cc -std=c11 -O2 -mcx16 ... -lpthread`` and runs it under
``timeout 300``. Both models are checked at the smallest size at which
requests collide, given in the following table.

================================= =============== ===========================
 Parameter                         Model           Specification
================================= =============== ===========================
 Lanes                             2               4
 Elastic bank                      4 columns       1,024 columns
 Write and read counts             modulo 8        modulo 2,048
 Recognition count N               2               3 (reset)
 Minimum gap M                     1               1 (reset)
 Watermark W                       2               12
 Overflow limit                    3               1,000 (reset)
 Generated marker at K             2               63
 SEEK forwards a marker at K       3 or more       64 or more
 Source marker spacing             3 to 4          64 to 4,000
 Receiver spacing limit            9               4,096
 K saturates at                    3               4,095
================================= =============== ===========================

The receiver limit is scaled by its derivation rather than by ratio. The
longest spacing arises when SEEK is entered just before a generated marker,
discards a source marker below the threshold, waits for the next one, and
three cut or underflow columns follow. This gives 2 + 1 + 3 + 3 = 9 columns in
the model and 63 + 1 + 3,999 + 3 = 4,066 columns at full size, 30 inside the
limit of 4,096. The bank is never overrun, because the overflow limit of 1,000
plus a crossing lag of at most three columns stays below 1,024. The model
keeps the same order with a limit of 3 and a bank of 4.

2 Results
=========

With every fault and both sequences enabled, the column protocol model passed
80 million states without finishing in five minutes. It was cut down to five
configurations, each limited to one fault. The results of ``make model`` with
the changes of section 6 in place are given in the following table.

===================== ============================== ============ ======= ========
 Run                   Faults and source              States       Time    Result
===================== ============================== ============ ======= ========
 column_traffic        none, sequences A and B        13,945,220   124 s   pass
 column_reset          one transmit reset, A, frames  8,920,435    104 s   pass
 column_clock_frames   one stop or unlock, frames     4,046,367    47 s    pass
 column_stop_runs      one clock stop, A              14,501,286   186 s   pass
 column_unlock_runs    one unlock, clock running, A   21,773,841   244 s   pass
 engine_pipeline       none, A, frames                8,377,101    56 s    pass
===================== ============================== ============ ======= ========

Every run ends with "No error found", including the liveness property that
TRAFFIC can be reached again from every state. The whole target takes about
13 minutes on two threads. The slowest run (column_unlock_runs) leaves only
56 s of its five minutes, so any growth of that configuration must be paid for
by a further cut.

The window rule holds with RAM reads in the cycles with phase 0 and 1 alone,
with the same 8,377,101 states, because a read in the cycle with phase 2 never
finds a column that the next decision needs. With one read a slot the window
check fails after 939 states, which shows that the check can fail.

3 Decisions
===========

The following decisions were needed to write the models.

- The window holds four columns including the head, so "four columns ahead of
  the head" is read as the head and three more.
- The servo is reduced to its requests. A deletion or insertion request can be
  raised at any slot in TRAFFIC, which covers every value of S.
- The messages are the column writes, the count crossing, the flush and its
  acknowledge, the lost and present reports and the servo requests. A read of
  an unwritten or stale column, a level outside the bank, and a frame, run or
  marker out of place in the sent stream are errors.
- A column reaches the snapshot in order, one count at a time. A Gray count
  cleared by a flush changes several bits at once, so the transmit side may
  read one wrong value until it settles.
- A stopped clock is reported lost only once every whole column is in the
  snapshot, which the 16-cycle timeout guarantees. The 256-cycle present
  qualification spans many slots, so present is reported only after a slot
  has seen the loss, after the engine has flushed (unless it is still
  draining) and after every crossing has settled.
- Only stops long enough to be detected and to unlock the receive PLL are
  modelled.
- In the pipeline model the receive side has one write in flight at a time,
  which bounds the growth of the count to two columns a slot in 8b/10b mode
  at any phase and drift, and source markers are at least three columns
  apart, as they are at least 64 apart at full size.
- A transmit reset restarts the outgoing stream, so the output checks restart
  with it.
- The last consumed column is cleared on entry to SEEK, as specified. SEEK
  always consumes a column other than MARK before it forwards a marker,
  because K is at most 63 on entry and markers are at least 64 columns apart.
  The pipeline model showed that two source markers closer than that let
  START begin in the middle of a run and cut it, so the legal start depends on
  the source's marker spacing. No change is proposed.

4 Omissions
===========

The models leave out the following.

- The servo sum S, the hysteresis and the level history.
- The 257b mode, whose slot is not four cycles long and whose columns arrive
  eight at a time.
- Deskew, marker alignment and misaligned markers. The receive side writes
  whole columns in source order.
- DATA columns inside frames. A frame is an SOF column and an EOF column.
- SIGNAL columns. Case 4 of section 5.2 is therefore unchecked.
- The second sequence in every run with a fault and in the pipeline model.
- More than one fault in a run, and frames and sequence runs together in a
  run with a clock stop.
- The lost clock, the flush and the transmit reset in the pipeline model,
  which the column protocol model covers at slot level.
- Marker spacing in the pipeline model.

5 Counterexamples
=================

5.1 Faults Found
----------------

Each change of section 6 was switched off in turn with ``make model-RUN
MODEL_AS_WRITTEN=FIX_...``, which restores the specification as written for
that rule. Every one of them fails, as the following table shows, and each
counterexample became a test case in ``tests/cases/murphi``.

=================== ==================== ================================== =========== ===================================
 Change off          Run                  Failure                            States      Test case
=================== ==================== ================================== =========== ===================================
 FIX_MARKER_REPEAT   column_traffic       marker spacing above the limit     4,493       marker_after_seek_underflow
 FIX_FLUSH_ACK       column_reset         write count behind read count      3,195       flush_after_short_transmit_reset
 FIX_LOST_QUALIFY    column_clock_frames  whole column left after a loss     105,001     pll_unlock_in_traffic
 FIX_DRAIN_LATCH     column_clock_frames  liveness, TRAFFIC never reached    4,044,469   present_during_drain
 FIX_RX_WAIT         column_clock_frames  whole column left after a loss     352,529     write_after_relock
=================== ==================== ================================== =========== ===================================

Without 6.1, SEEK discards source columns until K passes the generated marker
value, and then underflows. FILLGEN compares K with 63 for equality, so no
marker is sent again. At full size K saturates at 4,095 and the generated fill
carries no marker until traffic resumes.

Without 6.2, a transmit reset that is shorter than the receive side's flush
synchronizer ends the flush before the cleared count has crossed. The first
snapshot reads an old or unsettled count, and the engine reads a bank that the
receive side has already cleared. A first form of the fix, which ended the
flush as soon as the count read zero, also failed, because the transmit reset
holds the count synchronizer at zero by itself.

Without 6.3, a PLL unlock is reported at once while the last whole column is
still crossing. The drain ends one column early, and the flush discards that
column. If it holds the EOF, a frame that arrived whole is aborted.

Without 6.4, the side is reported present while the engine is still
draining. The engine then ends the drain without a flush, and the receive side,
which waits for a flush after its reset, never writes again. Note that at
full size this needs a level above about 70 columns, so the test case first
lets the level climb with gaps at the register minimum.

Without 6.5, the receive side writes again as soon as its PLL relocks. The new
columns are appended behind the columns still being drained, with no flush
between them, so the old frame is joined to the new stream.

5.2 Second Review Cases
-----------------------

The four cases of the second review of the plan were checked as follows.

1. Lock gained inside a continuous sequence. The source can start and stay
   inside a run of sequence A or B with markers and no fill, and the liveness
   property shows that TRAFFIC is reached. START finds N identical columns in
   the window and starts.
2. Lost clock with a frame in the bank. The fault runs assert that the read
   count equals the write count when the drain ends, and the bank is flushed
   only in FILLGEN. This holds only with changes 6.3 to 6.5.
3. Marker spacing at the handover. Every generated marker, and the first
   source marker after generated columns, is checked against the generated
   spacing, and every spacing against the receiver limit, scaled as in
   section 1. This found fault 6.1.
4. SIGNAL column inside a gap. Not checked (section 4).

6 Proposed Specification Changes
================================

6.1 Generated Markers
---------------------

In section 3.5, replace "The generated column is MARK when K is 63 and IDLE
otherwise, so generated markers are sent every 64 columns." with "The
generated column is MARK when K is 63 or more and IDLE otherwise, so generated
markers are sent every 64 columns and a marker is sent at once when FILLGEN is
entered with K above 63." In section 3.8, replace "send MARK if K == 63 else
IDLE" with "send MARK if K >= 63 else IDLE".

6.2 Flush Handshake
-------------------

Add to section 3.6: "A flush ends only at a slot edge at which the
acknowledge was already seen at the previous slot edge and the synchronized
write count reads 0. The receive side returns the flush that it sees as the
acknowledge, through a two-stage synchronizer. Until the flush ends, the
engine stays in FILLGEN and keeps C, Pp and the level history cleared. A
transmit reset starts a flush that ends by the same rule."

6.3 Lost Report
---------------

In section 3.6, replace "A side is reported lost when its clock has not
toggled for 16 transmit word cycles or its PLL is unlocked" with "A side is
reported lost 16 transmit word cycles after its clock stops toggling or its
PLL unlocks, whichever comes first, so that every whole column is in the
snapshot before a drain can end".

6.4 Drain to the End
--------------------

In section 3.6, after "The engine then closes an open frame with an abort
column and enters FILLGEN.", add "A drain that has started runs to a level of
0 and is followed by a flush, even if the side is reported present before it
ends." Replace "while the engine is in FILLGEN with its side lost" with "while
the engine is in FILLGEN with its side lost or with a finished drain not yet
flushed".

6.5 Receive Side after a Reset
------------------------------

Add to section 3.6: "The receive domains of a lost side are held in reset
until its PLL has locked again. After a receive domain reset the receive side
writes nothing until it has seen a flush."

6.6 Prefetch Window
-------------------

Add to section 3.1: "Between two decisions the read logic fetches the columns
from C up to the lesser of C + 4 and Pp into the window, with one RAM read in
each of the cycles with phase 0 and 1. This needs the synchronized count to
grow by at most two columns a slot, which holds in 8b/10b mode."

7 Replay at Full Size
=====================

The five cases are replayed on the port unit by ``make port-unit-test``
(``+case=FILE`` in the port unit testbench), with every sent column compared
with the reference model. As first written, four cases failed their
``traffic_within`` check because their source traffic broke the stream rules
of the specification: one case sent no marker at all, and the three unlock
cases sent their only marker after the lock while the port was still flushed
or aligning, so SEEK found no marker to forward. Markers were added at legal
spacings (one after 100 OLS columns, and one 140 or 160 columns after the
marker that follows the lock, or a longer fill before it). With that, all five
pass, and every other check held on the cases as first written.

At full size two cases no longer reach the fault that they came from. The
flush clears the write count asynchronously, so the short transmit reset of
``flush_after_short_transmit_reset`` passes even with the acknowledge rule
removed, and ``pll_unlock_in_traffic`` passes with the lost report made
immediate, because the receive reset removes the port's alignment and the
W - H limit of 6 keeps the drain longer than the synchronizer delay. The
``no_replay`` check was never seen to fail. The cases stay as regression
tests.
