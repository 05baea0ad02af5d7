==========================================================
 Elasticity Subsystem Specification
==========================================================

1 Design
========

The elasticity subsystem re-clocks sixteen 500 Mb/s LVDS lanes of a Fibre
Channel retimer from their forwarded receive clocks to a local reference. The
lanes form four ports of four lanes. The host-to-line direction receives ports
H0 and H1 on the left edge of the device and transmits them on the right edge.
The line-to-host direction receives ports L0 and L1 on the right edge and
transmits them on the left edge. Each port carries 8b/10b transmission words
or 256b/257b transcoded blocks, selected by its mode register.

Every lane is bit-aligned, geared down to one 10-bit character per 50 MHz
receive word clock cycle, locked to its words and decoded. A classifier marks
each word with its class. The four lanes of a port are aligned on lane
alignment markers in the deskew bank and written as columns into the elastic
bank. The compensation engine reads the elastic bank in the transmit word clock
domain, deletes or inserts whole fill or sequence columns under a watermark
servo, and hands one column at a time to the four transmit lanes, which
re-encode and serialize it.

The target device is an LFE5U-85F, speed grade 8, in the CABGA756 package.

2 Line Formats
==============

2.1 Port Column Stream
----------------------

A port's four lanes carry one striped stream. The stream is a sequence of
columns, each holding one transmission word per lane. The source obeys the
following rules, and the subsystem relies on them.

- Fill words, primitive signals, primitive sequences and lane alignment
  markers occupy whole columns, with the same word in all four lanes.
- A frame starts with its SOF in lane 0. Its words follow in lane order,
  column by column. The column holding the EOF is padded with IDLE in the
  lanes after the EOF.
- Between two frames the source sends at least two IDLE columns. This is one
  column more than the default minimum gap register.
- A lane alignment marker column is sent outside frames, within a gap or
  within a sequence run, every 64 to 4,000 columns. A receiver accepts a
  spacing of 59 to 4,096 columns, which leaves room for the deletions and
  insertions of the hops before it (section 6).

A frame contains between 9 words (SOF, six header words, CRC and EOF) and
537 words (2,112 payload bytes).

2.2 Internal Word
-----------------

Every unit after word or block lock carries one 40-bit word, with the fields
shown in the following table.

======= ========= =========================================================
 Bits    Field     Meaning
======= ========= =========================================================
 31:0    data      four bytes of the transmission word, first byte in 31:24
 35:32   control   bit 35 for byte 31:24, set for a K character
 38:36   class     word class set by the classifier (section 2.4)
 39      flag      first word of a sequence run, or a coding error for ERROR
======= ========= =========================================================

The class field is coded as shown in the following table.

======= ========= ========================================================
 Code    Class     Words
======= ========= ========================================================
 0       DATA      no K character
 1       SOF       start-of-frame delimiters
 2       EOF       end-of-frame delimiters
 3       FILL      IDLE
 4       SIGNAL    other primitive signals and unrecognized ordered sets
 5       SEQ       primitive sequences
 6       MARK      lane alignment marker
 7       ERROR     coding error or a K character outside byte 0
======= ========= ========================================================

A column is formed by the compensation engine from four words. Its class is
the common class of the four words, or MIXED when the lanes differ. Two SEQ
words are the same sequence when their data fields are equal. A column is
FILL, SEQ or MARK only when its four data fields are equal, and MIXED
otherwise.

2.3 Ordered Sets
----------------

Every ordered set starts with K28.5 (0xBC with control bit set) in byte 0, and
its other three bytes are data characters. The classifier recognizes the
ordered sets in the following table. Bytes are given in hexadecimal, first
byte first, and "x" marks the disparity-dependent byte of an EOF.

=============== ============= ======== =================================
 Ordered set     Bytes         Class    Note
=============== ============= ======== =================================
 IDLE            BC 95 B5 B5   FILL
 R_RDY           BC 95 4A 4A   SIGNAL
 VC_RDY          BC F5 vv vv   SIGNAL   vv is the virtual circuit
 BB_SCs          BC 95 96 96   SIGNAL
 BB_SCr          BC 95 D6 D6   SIGNAL
 ARB(ff)         BC 94 FF FF   SIGNAL
 SOFi3           BC B5 56 56   SOF
 SOFn3           BC B5 36 36   SOF
 SOFi2           BC B5 55 55   SOF
 SOFn2           BC B5 35 35   SOF
 SOFf            BC B5 58 58   SOF
 EOFt            BC x 75 75    EOF      x is 95 or B5
 EOFdt           BC x 95 95    EOF      x is 95 or B5
 EOFa            BC x F5 F5    EOF      x is 95 or B5
 EOFn            BC x D5 D5    EOF      x is 95 or B5
 NOS             BC 55 BF 45   SEQ
 OLS             BC 35 8A 55   SEQ
 LR              BC 49 BF 49   SEQ
 LRR             BC 35 BF 49   SEQ
 MARK            BC F0 F0 F0   MARK     lane alignment marker
=============== ============= ======== =================================

Any other word with K28.5 in byte 0 and data characters in bytes 1 to 3 is a
SIGNAL. A word with a K character in bytes 1 to 3, a K character other than
K28.5 in byte 0, or a coding error is an ERROR. A word with no K character is
DATA.

The second byte of an EOF is chosen by the transmitter from its running
disparity at the start of the word. It is D21.4 (0x95) when the running
disparity is negative and D21.5 (0xB5) when it is positive, so that the
disparity is negative after every EOF. The transmit lane rewrites this byte
for every EOF word that it sends, and the classifier accepts either value.

2.4 Classifier
--------------

The classifier sets the class from the word alone, by the table of section
2.3. It sets the flag of a SEQ word when the previous word of the same lane,
ignoring MARK words, is not the same sequence. It sets the flag of an ERROR
word when the word holds a coding error. The flag of every other class is 0.

2.5 8b/10b Transmission Words
-----------------------------

In 8b/10b mode a lane carries 50 M characters/s, so a word every four
characters and 12.5 M words/s. A character that is not a valid code group in
either running disparity, or that violates the running disparity, is a coding
error. The decoder replaces it by K30.7 (0xFE with control bit set) and
classifies the word as ERROR with the flag set. The transmit lane encodes
K30.7 as an ordinary K character, so the error travels on as an invalid
transmission word.

Character alignment follows a comma (bits 0011111 or 1100000 in the first
seven bits of a code group, first bit first). A word starts with its K28.5.
Word lock is gained after three ordered sets at one alignment with no coding
error between them. Word lock is lost after four consecutive words that hold
a coding error or a K28.5 outside byte 0.

2.6 Bit Alignment
-----------------

Each receive lane centres its sampling point with the input delay cell
(DELAYF) of its pin. The cell has 128 taps of an assumed 25 ps, which gives
3.2 ns or 1.6 unit intervals of 2,000 ps. The tap delay is an assumption that
must be confirmed on hardware.

The lane moves the cell one tap at a time. It asserts delay_step for one cycle
and gives the direction on delay_up, where 1 adds delay. Steps are at least
four receive word cycles apart.

Training starts after a receive reset, after a loss of word lock, and when
word lock is not gained within 16,384 characters of the end of training. The
lane first steps down 127 times, which reaches tap 0 from any setting because
the cell ignores steps beyond its ends. It then tests every fourth tap from 0
to 124. The parameters of the sweep are given in the following table.

=============== ================== =========================================
 Parameter       Value              Meaning
=============== ================== =========================================
 STRIDE          4 taps             distance between tested settings
 SETTLE          16 characters      ignored after the last step to a setting
 WINDOW          64 characters      decoded without error for a pass
 COMMA_TIMEOUT   4,096 characters   longest wait for a comma
 MIN_EYE         8 taps             shortest accepted run, two settings
=============== ================== =========================================

At a setting that follows a failed one, the lane waits for a comma and aligns
to it. At a setting that follows a passing one, it keeps the alignment,
because a step inside the eye samples the same bits. A setting passes when
the next WINDOW characters hold no coding error and no comma at another
alignment. A setting at which no comma arrives within COMMA_TIMEOUT
characters fails. A new alignment during the settle after a passing setting
means that the step crossed a bit boundary, so the run of passing settings
ends there and the setting is tested with a comma search.

The lane then takes the longest run of passing settings, the first one on a
tie, and steps down to the first setting of the run plus half the distance to
its last setting, rounded down to a whole tap. A run of fewer than two
settings restarts training. When the eye is split by an end of the delay
line, the centre can be off by up to 200 ps with 60 ps of jitter and by up to
250 ps without jitter. Training takes about 80 us with frames of up to 64
words, and up to about 0.22 ms with back-to-back 537-word frames. The setting
is not tracked after training, and the lane does not re-centre when the eye
changes during a sweep.

2.7 Lane Interfaces
-------------------

A receive lane delivers words only while it is locked, starting with the
ordered set that completed lock. It pulses code_error once for every
character with a coding error while it is locked. The run history of the
classifier is cleared while the lane is not locked.

The transmit lane sends byte 31:24 of a word first. The first character of a
word appears on tx_group two cycles after the cycle in which word_load is
asserted, and a load always starts a new word. When no load arrives by the
end of a word, an IDLE word is sent. A K character that 8b/10b cannot encode
is sent as K30.7. After a transmit reset the lane sends D21.5 and then IDLE
words with negative running disparity, placed so that a load sampled at the
fifth edge after the reset starts a word.

In 257b mode, which is not built, the receive lane stays cleared and the
transmit lane holds tx_group at zero.

3 Compensation
==============

3.1 Timing of the Engine
------------------------

The compensation engine of a port works in column slots of the transmit word
clock. In 8b/10b mode a slot lasts four cycles. A phase counter is cleared by
the transmit reset and counts modulo four on every cycle out of reset. A slot
decision is made at every clock edge at which the counter holds 3, so the
first decision falls on the fourth edge after the reset is released.

The receive side writes one column at a time into the elastic bank and
increments the port write count. The count crosses to the transmit domain as
a Gray code through a two-stage synchronizer. A column written at a receive
clock edge at time t is therefore seen by transmit logic at the third
transmit edge strictly after t. A transmit edge at exactly time t does not
sample the new count.

Between two decisions the read logic fetches columns in order into a window
as soon as the synchronized count covers them, up to six columns beyond C. A
column reaches the window two cycles after its read, so every column from C
to the lesser of C + 4 and Pp is present before each decision. This needs the
count to grow by at most one column per cycle, which the receive side
guarantees.

At every slot decision the engine takes a snapshot P of the synchronized write
count. The decisions of slot n use the snapshot taken at slot n-1, which gives
the read logic one slot to prefetch. The count C holds the number of columns
consumed, which are the columns sent or deleted. The level of slot n is
L = P - C, before the decision.

3.2 Servo
---------

The servo sums the levels of the current and the seven previous slots into
S. In the TRAFFIC state it raises a deletion request when S is greater than
8 x (W + H) and an insertion request when S is less than 8 x (W - H), where W
is the nominal watermark and H the hysteresis. A raised request replaces a
pending request of the other kind. A request is held until an operation
carries it out, and it is then cleared. While the clock monitor reports a
lost clock, no insertion request is raised and a pending one is cleared. In
every other state the request is cleared. The level history is cleared by the
transmit reset and by a flush.

3.3 Gap and Run Positions
-------------------------

The engine keeps a gap position G and a run position R for the columns that
it sends. Each sent column updates them as shown in the following table.

=========================== ====================== =======================
 Sent column                 G                      R
=========================== ====================== =======================
 FILL                        G + 1                  0
 SIGNAL                      unchanged              0
 MARK                        unchanged              unchanged
 SEQ, same as the run        0                      R + 1
 SEQ, another sequence       0                      1
 DATA, SOF, EOF, ERROR,      0                      0
 MIXED
=========================== ====================== =======================

A deleted column changes neither position. Generated fill counts as FILL and
generated markers as MARK. Only FILL columns count towards the minimum gap,
and a SIGNAL column inside a gap neither ends it nor lengthens it.

3.4 Deletion and Insertion
--------------------------

The head column is the oldest column in the elastic bank that has not been
consumed. Its candidate position is G + 1 for a FILL column, R + 1 for a SEQ
column of the current run, and 1 for any other SEQ column. The rules are
given in the following table, where M is the minimum gap register and N the
recognition count register.

============ ======================== ====================================
 Operation    Allowed on               Condition
============ ======================== ====================================
 Delete       head FILL column         candidate position greater than M
 Delete       head SEQ column          candidate position greater than N
 Insert       copy of the last sent    the last sent column was FILL
              column
 Insert       copy of the last sent    the last sent column was SEQ with
              column                   R at or above N
 Neither      MARK, DATA, SOF, EOF,    never
              SIGNAL, ERROR, MIXED
============ ======================== ====================================

A deletion also needs a level of at least 2, so that the next column can be
sent in the same slot, and K of at least 58. The last condition keeps the
marker spacing at the output at 59 columns or more, which is more than twice
the deskew window of section 3.7, while a source that marks every 64 columns
still offers sites. At most one column is deleted in a slot. A column is
sent once its deletion has been decided against, and the column after a
deleted one is sent without a second deletion check.

3.5 Engine States
-----------------

The engine has four states, FILLGEN, SEEK, START and TRAFFIC, and handles one
slot as follows. The slot count K counts the columns sent since the last MARK
column sent, generated or forwarded.

FILLGEN. The engine sends generated fill and consumes nothing. The generated
column is MARK when K is 63 or more and IDLE otherwise, so generated markers
are sent every 64 columns, and the first one follows at once when the engine
returns to FILLGEN long after the last marker. When the level is at or above
W, the port is not flushed and no clock is lost, the next slot is in SEEK.

SEEK. The engine discards source columns until it finds a marker that can be
forwarded. If the head column is a MARK column and K is 64 or more, it is sent
and the next slot is in START. Otherwise the head column is consumed without
being sent and a generated column is sent. It is MARK when K is 4,031 or more
and IDLE otherwise. Generated markers are therefore rare in this state, and a
source that itself marks every 4,096 columns still sees its spacing kept.

START. The engine discards source columns until a legal start. The head column
is examined as follows.

- A FILL column is a legal start.
- A SEQ column is a legal start when it is not the same sequence as the last
  consumed column other than MARK, or when the head column and the columns
  after it, MARK columns excluded, hold at least N columns of the same
  sequence. The engine sees at most four columns ahead of the head.
- A MARK column is sent, and the engine stays in START.
- Any other column is consumed without being sent, and generated IDLE is
  sent.

At a legal start every entry of the level history is set to the level of the
slot, so that the fill phase does not bias the servo. The slot is then handled
as a TRAFFIC slot and the state becomes TRAFFIC.

TRAFFIC. The engine applies the rules of section 3.4 to the head column,
sends a column and updates G and R.

In SEEK, START and TRAFFIC a level of 0 is an underflow. In every state a
level greater than the overflow limit register is an overflow, and the engine
sets C to P. After an underflow or an overflow the engine sends an abort
column if a frame is open, and generated IDLE otherwise, counts the event and
enters FILLGEN. A frame is open after a sent column that holds an SOF and
until a sent column that holds an EOF. The abort column holds EOFa in lane 0
and IDLE in lanes 1 to 3.

3.6 Lost Clock and Flush
------------------------

A clock monitor in the transmit word clock domain watches the receive
half-rate clock and the receive PLL lock of each side. A side is reported lost
at most 16 transmit word cycles after the last edge of its clock, or when its
PLL is unlocked, and is reported present again after its PLL has been locked
and its clock toggling for 256 cycles. The 16 cycles include the
synchronizer, and they are 4 columns in 8b/10b mode and 5 in 257b mode, below
the lowest level that the servo holds (section 4).

In TRAFFIC the engine drains a lost side's ports by the normal rules, without
insertions, until the level reaches 0. This is not counted as an underflow.
The engine then closes an open frame with an abort column and enters FILLGEN.
A drain that has started runs to a level of 0 and is followed by a flush, even
if the side is reported present before it ends.
In SEEK and START a lost clock moves the engine to FILLGEN at once.

The elastic bank of a port is flushed while the transmit domain is in reset
and while the engine is in FILLGEN with its side lost or with a finished
drain not yet flushed. A flush clears C, the
write count, the snapshot P and the level history. The receive side holds its
write count at zero and writes nothing while it sees the flush through its
synchronizer. The write count is reset only by the flush, never by the
receive domain reset, so a column that arrived whole before a lost clock is
never lost or replayed.

A flush ends only at a slot edge at which the acknowledge was already seen at
the previous slot edge and the synchronized write count reads 0. The receive
side returns the flush that it sees as the acknowledge, through a two-stage
synchronizer that is held reset while the receive domain is in reset, so a
side acknowledges only while its own domain runs. Until the flush ends, the
engine stays in FILLGEN and keeps C, Pp and the level history cleared. The
receive domains of a side are held in reset until its PLL has locked again,
and after a receive domain reset the receive side writes nothing until it has
seen a flush. Because nothing is written during a flush, its length does not
change the columns sent.

3.7 Deskew
----------

Each lane writes its words into its deskew bank in the receive word clock.
A lane records the write address and time of every MARK word. When every lane
of the port holds a recorded marker, and the four markers were written within
29 columns of each other, the port sets each lane's read address to its
marker and starts reading aligned columns, beginning with the marker column.
A column is read as soon as every lane has written the word at its read
address, and every aligned column is written into the elastic bank.

A lock loss on any lane ends the alignment, and markers recorded before a
misaligned marker or a lock loss are not used.

A port without alignment writes nothing. Its alignment state reaches the
transmit word clock through a synchronizer that resets to not aligned, and
the engine of the port treats a port without alignment exactly like a port
whose side is lost (section 3.6). A lane that loses lock therefore ends in a
drain, an abort of an open frame, generated fill with markers and a flush,
and traffic restarts by the rule of section 3.5 after the next alignment.

After alignment every column that holds a MARK word is checked. A column in
which some but not all lanes hold MARK is a misaligned marker. It is counted,
the column is not written, and the port waits for a new alignment.

3.8 Slot Procedure
------------------

The procedure below is normative for the engine and for the reference model.
It is evaluated once per slot, for one port. The names are those of sections
3.1 to 3.7. Pp holds the snapshot taken at the previous slot, and P is the
synchronized write count at the current slot edge.

::

    if flush:
        C = 0; Pp = 0; history = 0; request = NONE; state = FILLGEN
        draining = 0; send generated column; return
    Pu = Pp; Pp = P                          # Pp is kept for the next slot
    L = Pu - C
    history = shift(history, L); S = sum(history)
    if lost and state in (SEEK, START): state = FILLGEN
    if state == TRAFFIC:
        if lost: draining = 1
        if S > 8 * (W + H): request = DELETE
        elif S < 8 * (W - H) and not (lost or draining): request = INSERT
        if (lost or draining) and request == INSERT: request = NONE
    else:
        request = NONE
    if L > limit:
        C = Pu
        count overflow; send abort or IDLE; state = FILLGEN; request = NONE
        draining = 0; return
    case state:
      FILLGEN:
        send MARK if K >= 63 else IDLE
        if L >= W and not lost: state = SEEK
      SEEK:
        if L == 0: count underflow; send IDLE; state = FILLGEN
        elif head is MARK and K >= 64: send head; C += 1; state = START
        else:
            last_consumed = head unless MARK; C += 1
            send MARK if K >= 4031 else IDLE
      START:
        if L == 0: count underflow; send IDLE; state = FILLGEN
        elif head is MARK: send head; C += 1
        elif legal start (section 3.5):
            history = L in all eight entries; state = TRAFFIC; do TRAFFIC
        else: last_consumed = head; C += 1; send IDLE
      TRAFFIC:
        if L == 0:
            if not (lost or draining): count underflow
            send abort if frame open else IDLE; state = FILLGEN
        elif request == DELETE and L >= 2 and K >= 58 and head deletable:
            C += 1; count deletion; request = NONE
            send the next column; C += 1
        elif request == INSERT and last sent column eligible:
            send a copy of the last sent column; count insertion
            request = NONE
        else:
            send head; C += 1

Every sent column updates G, R, K, the open-frame state and the last sent
column. A generated column is built with all four lanes equal. The generated
fill of a port and its abort column are defined in section 3.5.

The flush condition is evaluated with the state, the draining flag and the
lost flag held before the slot edge. An overflow clears the draining flag. The transmit reset sets G, R and K to 0, closes the open frame,
sets the state to FILLGEN and makes the last sent column an IDLE column. A
flush leaves G, R and K unchanged, so generated markers keep their spacing.
The last consumed column is cleared on entry to SEEK. K saturates at 4,095.
In the deskew rule of section 3.7, four markers are within 29 columns when
the first and the last were written at most 116 receive word cycles apart in
8b/10b mode. The running disparity of every transmit lane is negative after
the transmit reset.

4 Registers
===========

The configuration registers live in the bus clock domain and reach the other
domains through synchronizers. A reset of a receive, transmit or SDRAM domain
does not change them. Each port has the registers in the following table.

================ ========= ========= =====================================
 Register         Reset     Range     Meaning
================ ========= ========= =====================================
 mode             0         0 to 1    0 for 8b/10b, 1 for 257b
 watermark        0         0, 8-30   nominal level W in columns, 0 selects
                                      12 in 8b/10b and 16 in 257b, at most
                                      27 in 257b
 hysteresis       2         1 to 4    H in columns
 minimum gap      1         1 to 15   M in columns
 recognition      3         1 to 3    N in columns
 overflow limit   1000      40-1000   level that forces an overflow
================ ========= ========= =====================================

A write of a value outside the range is refused with an error status and
leaves the register unchanged. A write that would leave W - H below 6 is
refused in the same way, so that the bank holds more than the 16 cycles of
lost-clock detection, and so is a mode write of 1 while the watermark is
above 27. The 257b limit of 27 keeps the pin-to-pin latency within
5 us (section 10.6). The addresses of these registers and the other
registers of the design are given in Elasticity Subsystem Interface,
section 3.

5 Transcoded Blocks
===================

The 257b datapath is not built. This section fixes its format so that the
model, the testbench and the design agree on it when it is written.

5.1 Block Format
----------------

In 257b mode a lane carries blocks of 257 bits, each holding the words of
eight consecutive columns. The first bit of a block is its header and the
other 256 bits are its payload. A header of 1 marks a block of eight data
words. A header of 0 marks a block with at least one ordered set. Every word
is sent from bit 31 down to bit 0, so its first byte goes first as in 8b/10b
mode. The transmitter packs words into blocks without regard to markers, so
block boundaries are local to each hop.

The payload is laid out as shown in the following table. Payload bits are
numbered from 0 in the order of transmission.

======== ============== ===================================================
 Header   Payload bits   Content
======== ============== ===================================================
 1        0 to 255       words 0 to 7, 32 bits each
 0        0 to 7         mask, with payload bit i set when word i is an
                         ordered set
 0        8 to 255       words 0 to 7 in order, 32 bits each, except that
                         the first ordered set leaves out its K28.5 byte
                         and gives only bits 23:0
======== ============== ===================================================

Every Fibre Channel ordered set begins with K28.5, so the byte that is left
out carries no information. The mask always sits in payload bits 0 to 7,
whatever the words hold. The payload has the same length for every mask,
8 + 8 x 32 - 8 = 256 bits. The ordered sets after the first keep their
first byte, which is always 0xBC. A decoded ordered set has the control bits
1000, and a decoded data word the control bits 0000.

A word with control bits other than 0000 and 1000, or with 1000 and a first
byte other than 0xBC, cannot be carried. The block that holds it is sent as
an error block, with a header of 0, a mask of 0x00 and the other 248 payload
bits at 0. A receiver delivers an error block as eight ERROR words, each with
data 0xFEFEFEFE (K30.7 in every byte), control bits 1111 and the flag set.

5.2 Scrambler
-------------

The payload is scrambled with the self-synchronizing scrambler
x^58 + x^39 + 1. The header is not scrambled. The scrambler runs on over the
payload bits of successive blocks and skips the headers. With d(n) the n-th
payload bit before scrambling and s(n) the bit sent, the transmitter sends
s(n) = d(n) XOR s(n-39) XOR s(n-58) and the receiver recovers
d(n) = s(n) XOR s(n-39) XOR s(n-58).

The initial state of the scrambler is free. The descrambler holds only
received bits, so its output is correct from the 59th payload bit after a
reset or a slip. The scrambler gives the bit alignment its transitions on any
traffic, including long runs of one ordered set.

5.3 Block Lock
--------------

A block is valid when its header is 1, or when its header is 0, its mask is
not zero and every ordered set after the first carries 0xBC in its first
byte. An error block is therefore invalid.

The receive lane hunts for the block boundary one bit position at a time.
After each slip the next block is skipped, because the descrambler is not yet
in step, and the blocks after it are checked. An invalid block slips the
position by one bit. Lock is gained after 64 consecutive valid blocks
(32.9 us).

At a wrong position the payload descrambles to random bits. A block is then
valid with a probability of about 0.5 + 0.5 x 0.03 = 0.52, where 0.03 is the
chance that a random block with a header of 0 is valid, almost all of it
from masks with a single ordered set (8/256). A run of 64 valid blocks at a
wrong position has a probability of about 0.52^64 = 4 x 10^-19. A wrong
position is left after about three blocks, so a hunt over all 257 positions
gains lock within about 257 x 3 + 65 = 836 blocks, or 0.43 ms.

While the lane is locked, blocks are counted in consecutive windows of 64,
the first starting at lock. When 16 blocks of one window are invalid, lock is
lost and the hunt restarts one bit further on. An invalid block received
while locked is delivered as eight ERROR words and pulses code_error once.

Bit alignment in 257b mode follows section 2.6, except that a tap passes when
block lock is gained within 1,000 blocks and the next 64 blocks are valid.

A locked lane delivers each word as soon as its last bit has arrived. The
mask of a block with a header of 0 comes before its words, so no word waits
for the end of its block. A lane carries 500 x 10^6 / 257 x 8 = 15.56 M
words/s, which is a column every 64.25 ns or every 3.21 transmit word cycles.

5.4 Transmit Slot Schedule
--------------------------

In 257b mode the slot decisions of section 3.1 are set by the transcoder
instead of the phase counter. The transcoder of lane 0 of a port requests one
column at a time with a one-cycle request, and the engine makes a slot
decision at every edge that samples a request. The column is loaded on the
next cycle, as in 8b/10b mode. The other three transcoders of the port follow
the block timing of lane 0, so the four lanes start their blocks together.

A block of 257 bits lasts 25.7 transmit word cycles at 10 bits per cycle, so
eight requests come in 25.7 cycles, and they are at least three cycles
apart. The slot procedure of section 3.8 is unchanged. The reference model
is given the decision edges of the design, as it is given the elastic bank
writes.

6 Lane Alignment Markers
========================

The lane alignment marker is the ordered set BC F0 F0 F0 of section 2.3. It
is sent as a whole column outside frames, in a gap or within a sequence run.
A marker column leaves the gap and run positions unchanged (section 3.3), so
it neither ends nor lengthens a gap or a run.

The spacing of two markers is counted in columns from one marker column to
the next, so a spacing of 64 places 63 other columns between them. The
spacing rules are given in the following table.

=========================== ==================
 Rule                        Spacing (columns)
=========================== ==================
 Sent by a source            64 to 4,000
 Generated fill (FILLGEN)    64
 Accepted by a receiver      59 to 4,096
=========================== ==================

The lower bound keeps a lane from pairing a marker with its neighbour. The
lanes of a port are at most 28 columns apart (section 10.2), and the deskew
window is 29 columns, so a wrong pairing needs a spacing of at most
28 + 29 = 57 columns. The receiver's limit of 59 is more than twice the
window, and the 5 columns between 59 and 64 are left for the deletions of the
hops before it. The upper bound leaves 4,096 - 4,000 = 96 columns for
insertions. At 200 ppm a hop inserts one column in 5,000, which is less than
one per marker interval.

The port checks the spacing on the aligned columns that it writes into the
elastic bank, from the first marker after alignment. A spacing below 59 is
counted as a marker spacing event when the second marker is written. A
spacing above 4,096 is counted once, when the 4,097th column after the last
marker is written, and the check starts again at the next marker. A spacing
event neither realigns the port nor changes the stream, whose columns are
written as usual. A column in which only some lanes hold a marker is a
misaligned marker (section 3.7), not a spacing event.

In TRAFFIC the engine forwards every source marker and never deletes one, so
the output spacing is the input spacing less the deletions and plus the
insertions between the two markers. While the engine sends generated fill
the spacing is 64. At the change from generated fill to source traffic
(SEEK in section 3.5) the spacing is at least 65 and can reach 64 columns
more than the spacing of the source markers, when a source marker arrives at
K = 63 and is discarded. After source markers spaced at 4,096 this gives
4,160 columns, which the next receiver counts as one spacing event.

7 Clocks and Resets
===================

7.1 Clocks
----------

Each receive side forwards a 250 MHz clock with its lanes. The edge clock,
the half-rate clock and the word clock of a side all come from that forwarded
clock, so they never slip against each other, and the two sides drift
independently of each other and of the reference by up to 200 ppm. The
reference is a 125 MHz LVDS oscillator fanned out on the board to the two
transmit PLLs, so both transmit edges run at one frequency with unrelated
phases. The clocks are listed in the following table as built.

========================== ================== ===== =============================== ==============================
 Clock                      Net                MHz   Source                          Logic
========================== ================== ===== =============================== ==============================
 host receive edge          u_host_rx.eclk     250   host_rx_clock (N6, PCLKT7_1),   IDDRX2F of bank 7
                                                     ECLKSYNCB
 host receive half-rate     rx_sclk[0]         125   CLKDIVF, edge clock             capture register, gearbox,
                                                     divided by 2                    receive bank crossing write
                                                                                     side, clock monitor toggle
 host receive word          rx_word_clock[0]   50    PLL_UL CLKOP from               receive bank crossing read
                                                     host_rx_clock (input            side, delay control, lanes,
                                                     divider 5, VCO 600 MHz,         deskew and elastic bank
                                                     output divider 12)              write side of ports 0 and 1
 line receive edge          u_line_rx.eclk     250   line_rx_clock (N27,             IDDRX2F of bank 2
                                                     PCLKT2_1), ECLKSYNCB
 line receive half-rate     rx_sclk[1]         125   CLKDIVF, edge clock             as host, for the line side
                                                     divided by 2
 line receive word          rx_word_clock[1]   50    PLL_UR CLKOP from               as host, for ports 2 and 3
                                                     line_rx_clock
 transmit word              tx_word_clock      50    PLL_LL CLKOS from               elastic bank read side,
                                                     reference_clock_left            engines, transmit lanes,
                                                     (VCO 500 MHz, output            transmit bank crossing
                                                     divider 10)                     write side, clock monitor,
                                                                                     trace
 left transmit edge         u_host_tx.eclk     250   PLL_LL CLKOP (divider 2),       ODDRX2F of bank 6
                                                     ECLKSYNCB
 left transmit half-rate    tx_sclk[0]         125   PLL_LL CLKOS2 (divider 4)       transmit bank crossing read
                                                                                     side and gearbox of bank 6
 right transmit edge        u_line_tx.eclk     250   PLL_LR CLKOP from               ODDRX2F of bank 3
                                                     reference_clock_right
                                                     (VCO 500 MHz, divider 2),
                                                     ECLKSYNCB
 right transmit half-rate   tx_sclk[1]         125   PLL_LR CLKOS (divider 4)        transmit bank crossing read
                                                                                     side and gearbox of bank 3
 SDRAM                      sdram_core_clock   125   PLL_LR CLKOS2 (divider 4)       SDRAM controller, ring
                                                                                     writer, sdram_clock pin
 SDRAM capture              right_clocks[3]    125   PLL_LR CLKOS3 (divider 4,       SDRAM read data capture
                                                     90 degrees)
 bus                        usb_clock          60    usb_clock pin (AM28),           bridge, registers, counters,
                                                     general routing                 readout
========================== ================== ===== =============================== ==============================

The transmit half-rate clocks are PLL outputs rather than CLKDIVF outputs,
because nextpnr places the edge clocks of both banks of an edge on one edge
clock network, which leaves a single CLKDIVF per edge to the receive bank.
Bank 4 has no clock input pin and no PLL is left, so the bus clock reaches
the global network through general routing. The bridge timing budget in
Elasticity Subsystem Interface, section 2.2, accounts for that insertion
delay.

7.2 Resets
----------

Every clock domain has its own reset synchronizer (lib_reset_sync), which
asserts the reset at once and releases it on the second edge of the domain's
clock. The receive reset nets are rx_word_reset_n and rx_sclk_reset_n, and
the transmit reset nets tx_word_reset_n and tx_sclk_reset_n. The two domains
of a bank crossing share one reset source, so both of its pointers clear
together. The configuration copies and the toggle flops of the clock
monitor see the device reset alone. The reset domains are listed in the
following table.

========================= =================== ============================ =================================================
 Domain                    Clock               Asserted while               Effect of this reset alone
========================= =================== ============================ =================================================
 receive, side s           rx_word_clock[s],   reset_n is low, the receive  The lanes of the side lose lock and train again,
                           rx_sclk[s]          PLL is unlocked, or the      deskew of its two ports restarts and the receive
                                               side's domain reset bit is   bank crossing empties. The elastic bank write
                                               set                          count and the configuration copies are kept. The
                                                                            ports lose their alignment, and a PLL unlock is
                                                                            also reported as a lost side, so the engines
                                                                            drain and then send generated fill (section
                                                                            3.6). The other side and the transmit lanes are
                                                                            not disturbed.
 receive configuration     rx_word_clock[s]    reset_n is low               The port configuration copies of the side hold
                                                                            the register reset values.
 transmit                  tx_word_clock,      reset_n is low, either       Every engine enters FILLGEN and every elastic
                           tx_sclk[1:0]        transmit PLL is unlocked,    bank is flushed. Both transmit bank crossings
                                               or the transmit domain       empty and the lanes are held at 0, while the
                                               reset bit is set             forwarded transmit clocks keep running. The
                                                                            clock monitor restarts with both sides lost, so
                                                                            the engines stay in FILLGEN for 256 transmit
                                                                            word cycles after the release. The receive sides
                                                                            are not reset and their lanes keep lock.
                                                                            Registers and counters are kept.
 transmit configuration    tx_word_clock       reset_n is low               The port configuration copies of the transmit
                                                                            side hold the register reset values.
 SDRAM                     SDRAM clock         reset_n is low, PLL_LR is    The controller starts its power-up sequence
                                               unlocked, or the SDRAM       again, a running capture ends and the contents
                                               domain reset bit is set      of the ring are lost. As built, the SDRAM pins
                                                                            are held idle.
 bus                       usb_clock           reset_n is low               Registers return to their reset values, counters
                                                                            to zero, and the bridge drops a request that it
                                                                            has not finished.
 clock monitor heartbeat   rx_sclk[s]          reset_n is low               The heartbeat stops, and the side is reported
                                                                            lost until its clock has toggled for 256
                                                                            transmit word cycles.
 flush, port p             rx_word_clock of    the engine flushes the port  The elastic bank write count and the receive
                           the port's side     (section 3.6)                copy of the read count are held at zero.
========================= =================== ============================ =================================================

The domain reset bits are part of the register map of Elasticity Subsystem
Interface, section 3.1. Setting a receive bit reports the side lost, so it
acts as a lost clock of that side.

No port and no crossing accepts a transfer while the logic behind it is in
reset. Section 9 gives the behaviour of each crossing while either of its
sides is in reset.

8 Pins and Banks
================

8.1 Banks
---------

Host lanes sit on the left edge and line lanes on the right edge. Each edge
holds its receive lanes and their forwarded clock in one bank and its
transmit lanes, their forwarded clock and a reference input in the other.
The SDRAM is on the top edge and the bridge on the bottom edge. LVDS outputs
are available only in banks 2, 3, 6 and 7, and need a bank supply of 2.5 V.
The use of every bank is shown in the following table.

====== ======== ======= ========================================= ========
 Bank   Edge     VCCIO   Use                                       Pins
====== ======== ======= ========================================= ========
 0      top      3.3 V   SDRAM                                     56 of 56
 1      top      3.3 V   SDRAM (sdram_dq[31])                      1 of 48
 2      right    2.5 V   line receive, 8 lanes and clock           18 of 48
 3      right    2.5 V   line transmit, 8 lanes and clock, right   20 of 64
                         reference
 4      bottom   3.3 V   bridge and reset_n                        16 of 24
 6      left     2.5 V   host transmit, 8 lanes and clock, left    20 of 64
                         reference
 7      left     2.5 V   host receive, 8 lanes and clock           18 of 48
 8      -        -       configuration, not used                   0 of 13
====== ======== ======= ========================================= ========

The package has no user pins in bank 5. Every lane and forwarded clock uses
a true differential A/B pair, named by its P side on the A pad. The
forwarded receive clocks enter on the primary clock inputs PCLKT7_1 (N6) and
PCLKT2_1 (N27). The reference clocks use the C/D pairs of the GPLL inputs
LLC_GPLL0T_IN (AD1) and LRC_GPLL0T_IN (AD32). LVDS inputs are terminated on
chip with 100 ohm.

8.2 Pin Count
-------------

The pin count is derived in the following table.

========= ====== ===================================================
 Signals   Pins   Group
========= ====== ===================================================
 36        72     LVDS lanes and forwarded clocks, 2 x (9 + 9) pairs
 2         4      reference clocks
 57        57     SDRAM: clock and 5 control, 2 bank, 13 address,
                  32 data and 4 mask signals
 15        15     bridge: clock, 8 data, 2 flags and 4 strobes
 1         1      reset_n
 111       149    total
========= ====== ===================================================

The design uses 149 of the 365 user pins, below the limit of 170. Of the 36
LVDS pairs, 18 are outputs.

8.3 Pin Assignments
-------------------

The pin of every port is listed in the following table, which
scripts/pin_plan.py generates from the Trellis I/O database together with
constraints/pins.lpf.

.. include:: pin_plan.inc.rst

9 Clock Domain Crossings
========================

Every signal that crosses between clock domains is listed in the following
table with its synchronizer and the bound that the routed design must meet.
The bound depends on the kind of crossing. The bits of a Gray-coded pointer
or count must arrive together, so their skew, from the source register to the
first synchronizer stage, must stay below the source period, and the worst
path below the smaller of the two periods. The data of a handshake copy are
held stable until the acknowledge returns, and their worst path must stay
below the smaller period. A single synchronized bit and the asynchronous
assertion of a reset must arrive within one destination period. A crossing
inside a RAM has no routed path at all. The periods are 20 ns at 50 MHz,
16.67 ns at 60 MHz and 8 ns at 125 MHz.

.. include:: crossings.inc.rst

The table is generated from constraints/crossings.csv, which
scripts/pnr_summary.py also reads to check every routed run. Each row is
matched by its clock pair and its source register. A row with no routed path
fails the check, and so does a routed path between two clocks that no row
claims.
The receive PLL lock (X11) comes from the PLL itself, with no source
register, and is synchronized in two stages into the transmit word clock, so
it has no routed bound. The release of each domain reset (X23) is
synchronized by the lib_reset_sync of that domain. The crossings of the
trace unit and the SDRAM controller (X15 trace control, X21 capture FIFO and
X22 readout FIFO) are planned with those units and join the table when they
are built.

The crossings inside a RAM (X1, X6 and X17) need no routed bound, because a
word is written at least two read cycles before the pointer that covers it
has crossed, far more than the write to read time of the RAM. nextpnr gives
the distributed RAM of X1 and X17 no timing arc from its write clock, so the
check confirms only that no routed path joins the two clocks there. The SDRAM
capture clock and the SDRAM clock come from one PLL with a fixed phase of 90
degrees, so the transfer of read data between them is bounded by the 6 ns
from a capture edge to the next SDRAM clock edge.

The behaviour of every crossing while one of its sides is in reset is given
in the following table.

============= ================================================================
 No.           While either side is in reset
============= ================================================================
 X1 to X4      Both sides share one reset source. A write is dropped until the
               read side has left reset, and a read waits until the write
               side has left reset. The synchronizers themselves carry no
               reset, because with a shared source they have sampled the other
               side's reset values for longer than their depth before their
               own side is released.
 X5, X6        A receive side in reset writes no column, so the count holds.
               While the transmit side is in reset the bank is flushed, the
               count is held at zero and the transmit copy is zero.
 X7            The receive copy is cleared by the flush, and the transmit
               count is cleared by the transmit reset and by the flush.
 X8, X9        The flush asserts even with the receive clock stopped.
 X10, X11      While the transmit side is in reset both sides read as lost.
 X12           The copy keeps its value through a receive or transmit reset,
               because its reset is the device reset. While the destination
               clock is stopped, the latest value waits in the source and is
               taken when the clock runs again.
 X13, X16      The bus side sees the domain as in reset and not ready.
 X14           The counts are reset only by the device reset, so a domain
               reset adds no count.
 X15           A request to a domain in reset is refused by the bridge.
 X17 to X20    As X1 to X4.
 X21           A reset of either side ends the capture and clears both
               pointers.
 X22           A reset of the SDRAM side during a readout fills the rest of
               the reply with zero words.
 X23           Not applicable.
 X24           A receive side in reset reads as not aligned, so its ports
               are handled as lost. The transmit copy resets to not aligned.
============= ================================================================

10 Sizes and Budgets
====================

10.1 Rates
----------

A lane carries 500 Mb/s. In 8b/10b mode that is 50 M characters/s and
12.5 M words/s, so a column lasts 80 ns or four transmit word cycles. In 257b
mode it is 500 x 10^6 / 257 x 8 = 15.56 M words/s, so a column lasts
64.25 ns. At the limit of 200 ppm between a receive clock and the reference,
one column in 1 / (200 x 10^-6) = 5,000 must be deleted or inserted, which
is one every 400 us in 8b/10b mode.

10.2 Deskew Window
------------------

The lanes of a port may arrive up to 64 characters apart, which is 1.28 us.
In 8b/10b mode that is 64 / 4 = 16 columns. In 257b mode it is
1.28 us / 64.25 ns = 19.9 columns, and the block phase of each lane adds up to
8 columns because words arrive a block at a time, so the lanes are at most
28 columns apart. The deskew window of 29 columns covers this with one column
for the time at which a marker is recorded. It is 29 x 4 = 116 receive word
cycles in 8b/10b mode and 29 x 3.21 = 93 cycles in 257b mode.

10.3 Bank Depth
---------------

Each lane has a deskew bank and an elastic bank of 1,024 words of 47 bits,
which are the 40 bits of a word and 7 SECDED check bits. A bank is three
DP16KD in 1,024 x 18 mode, so the sixteen lanes use 16 x 2 x 3 = 96 DP16KD.

The deskew bank holds the skew of at most 29 columns and the two words that
the read waits for, far less than 1,024. It keeps the depth of the elastic
bank because a DP16KD is no cheaper when shallower.

The elastic bank must hold the highest level that the engine lets through.
The overflow limit is at most 1,000 columns, and the engine acts on the first
level above it, 1,001 columns. The write count reaches the transmit side
three cycles late and the read count copy lags the consumed count by at most
one column, so the write side never sees more than about 1,003 columns in
normal operation, which leaves 21 columns to the 1,024 of the bank. After an
overflow the consumed count jumps ahead and its copy catches up at one column
per cycle, faster than columns arrive, so the level seen by the write side
only falls. A column that finds the bank full anyway is dropped and
counted.

10.4 Watermark and Servo
------------------------

The servo compares the sum of eight slot levels with 8 x (W + H) and
8 x (W - H). With the defaults in 8b/10b mode (W = 12, H = 2) these are 112
and 80, so the level is held between 10 and 14 columns. In 257b mode columns
arrive eight per block, and the sum over eight slots spans one block, so the
ripple of the arrival does not reach the thresholds.

A deletion needs a FILL column beyond the minimum gap or a SEQ column beyond
the recognition count. A maximum frame of 537 words spans 135 columns, and
every source gap holds at least two FILL columns against the default minimum
gap of one, so a pending deletion waits at most about 137 columns. This is
far less than the 5,000 columns between operations at 200 ppm.

When the source gap equals the minimum gap register there is no site. At
+200 ppm the level then rises by one column per 5,000 columns. From the top
of the band at 14 columns it passes the latency limit of 34 columns
(section 10.6) after (34 - 14) x 5,000 = 100,000 columns, or 8 ms, and
reaches the overflow limit of 1,000 columns after about 4.9 M columns, or
0.39 s. The testbench runs this traffic and checks that no column is
deleted. The overflow response itself needs a lower overflow limit, which can
be written only once the bridge is built.

10.5 Lost Clock Margin
----------------------

The clock monitor reports a stopped clock at most 16 transmit word cycles
(320 ns) after its last edge, synchronizer and compare register included.
Until then the engine runs by the normal rules, so the elastic bank must not
run dry in that time. This needs 320 / 80 = 4 columns in 8b/10b mode and
320 / 64.25 = 5.0, so 5 columns, in 257b mode. The lowest level that the
servo holds is W - H. It is 10 at the 8b/10b defaults and 14 at the 257b
defaults, and section 4 refuses any setting below 6.

10.6 Latency
------------

The latency of a column is counted from the first bit of its first character
at the receive pins to the last bit of its last character at the transmit
pins. The stages of the latest lane of a port in 8b/10b mode are listed in
the following table. The figures are counted from the built pipeline, except
those marked as assumed.

============== =========================================== ===============================
 Latency (ns)   Stage                                       Basis
============== =========================================== ===============================
 55             character on the line, DELAYF, IDDRX2F,     IDDRX2F output after two
                capture register and gearbox                half-rate cycles, assumed
 160            receive bank crossing                       5 entries primed, two-stage
                                                            pointer, output register
 200            receive lane, first character to word       comma alignment 3, decode 1,
                                                            word assembly 4 and
                                                            classifier 2 cycles
 140            deskew, latest lane                         one word of wait, read and
                                                            stage
 100 + 80 L     elastic bank, count crossing and slot       L is the level in columns
 120            load and transmit lane, to last character   load 1, first character 2,
                                                            last character 3 cycles
 120            transmit bank crossing                      5 entries primed
 45             gearbox, ODDRX2F and last character         ODDRX2F latency of two
                                                            half-rate cycles, assumed
 940            fixed total
============== =========================================== ===============================

In 257b mode, which is not built, each side adds up to one block of
514 ns, because a block fills before it is read and empties as it is sent.
The fixed latency is then about 0.94 + 2 x 0.514 = 1.97 us, and a column of
level lasts 64.25 ns. The earliest lane waits in the deskew bank for the
latest, 64 characters or 1.28 us more. The totals are given in the following
table.

======================================= =================== ===================
 Item                                    8b/10b              257b (estimate)
======================================= =================== ===================
 fixed latency                           0.94 us             1.97 us
 level at the default watermark          12 x 80 ns          16 x 64.25 ns
                                         = 0.96 us           = 1.03 us
 skew of the earliest lane               1.28 us             1.28 us
 total at the default watermark          3.18 us             4.28 us
 largest watermark within 5 us           34 columns          27 columns
 total at a watermark of 30              4.62 us             5.18 us
======================================= =================== ===================

The limit of 5 us at the nominal watermark therefore holds for every
watermark register value in 8b/10b mode. In 257b mode it holds up to a
watermark of 27 columns, which is why section 4 caps the 257b watermark at
27.

10.7 Output Lane Skew
---------------------

The four transmit lanes of a port take one load pulse, one transmit bank
crossing and one gearbox, so they leave the logic in the same cycle. Their
remaining skew is that of the edge clock and the output buffers of one bank,
assumed below 0.5 ns, against the limit of one character (20 ns). In 257b
mode the four transcoders of a port share the block timing of lane 0
(section 5.4), so the skew is the same.

10.8 Capture Bandwidth
----------------------

A column record holds 4 x 36 = 144 bits, or 18 bytes, and two records fill
nine 32-bit SDRAM words. The capture is written in groups of one header word
and 16 units of nine words (Elasticity Subsystem Interface, section 5), which
adds 1/144 to the data. The capture bandwidth is derived in the following
table, where the rates with events are those of the requirements and the
ring holds 67,108,320 bytes (section 10.11).

======================================= ============ ============
 Item                                    8b/10b       257b
======================================= ============ ============
 columns                                 12.5 M/s     15.56 M/s
 column records                          225 MB/s     280.2 MB/s
 column records with group headers       226.6 MB/s   282.1 MB/s
 capture with events                     245 MB/s     295 MB/s
 left for event units of 36 bytes        0.51 M/s     0.36 M/s
 SDRAM at 70% of 500 MB/s                350 MB/s     350 MB/s
 ring time with events                   0.27 s       0.23 s
======================================= ============ ============

Each event unit holds up to four event records, so the budget allows
2.0 M events/s in 8b/10b mode and 1.4 M events/s in 257b mode, far more than
the servo produces.

10.9 SDRAM Efficiency
---------------------

The SDRAM runs at 125 MHz with 32 data bits, which gives 500 MB/s at its
peak. The timing figures assumed for the part are given in the following
table. They must be replaced by the data sheet figures of the part chosen.

=================================== ============ ==========
 Parameter                           Assumed      Clocks
=================================== ============ ==========
 precharge time tRP                  24 ns        3
 activate to command tRCD            24 ns        3
 refresh cycle time tRFC             72 ns        9
 write recovery tWR                  16 ns        2
 CAS latency                                      3
=================================== ============ ==========

The part needs 8,192 refresh commands in 64 ms, one every 7.81 us or 976
clocks. A refresh takes a precharge of all banks, the refresh itself and the
activation of the open row again, 3 + 9 + 3 = 15 clocks, so refresh costs
15 / 976 = 1.5%. Captured data fill the ring in address order, and a row of
512 words takes 64 BL8 bursts or 512 clocks. Consecutive rows lie in the
four banks in turn, so the next row is activated during the last bursts of
the current one and a row change costs nothing. Without that overlap it
would cost tWR + tRP + tRCD = 8 clocks per row, or 1.6%. The write efficiency
is therefore at least 96.9%, or 484 MB/s, above the 350 MB/s assumed by the
requirements.

10.10 Capture FIFO
------------------

Refresh has priority over the capture, and the capture FIFO absorbs the
stall. The longest stall is a refresh, a row change without overlap and a
burst in progress, 15 + 8 + 8 = 31 clocks or 248 ns. At 295 MB/s, or
73.75 M words/s, 18.3 words arrive in that time, which is 2.03 units of nine
words. The pointer crossing adds about 0.7 units, so 3 units are needed. The
FIFO holds 16 units, which leaves 13 units for bursts of event records.

10.11 Readout Time
------------------

The ring holds 16,777,080 words, or 67,108,320 bytes. The bridge moves one
byte per 60 MHz cycle, 60 MB/s at its peak, which reads the ring in 1.12 s.
At an assumed 67% efficiency of the USB link the rate is 40 MB/s and the
readout takes 1.68 s.

11 Trace, SDRAM and Bridge
==========================

The units of this section are not built. Their outputs are held idle in the
current design, and Elasticity Subsystem Interface, sections 2 to 5, gives
their behaviour at the ports and registers.

11.1 Trace
----------

The trace unit records one port, selected by register, at the output of its
compensation engine. Every column that the engine sends is written as a
column record, whether forwarded, copied, generated or an abort column, and
so is every deleted column, at its place in the incoming stream. Every event
of the port, of its side and of its lanes is written as an event record. The
capture therefore shows both the incoming and the outgoing stream.

A capture is armed by register and runs until a trigger. The trigger comes
from a register write, from an event of a selected kind, or from a column
whose lane 0 data match a mask and compare value. After the trigger the
capture goes on for the post-trigger count of column records, completes its
last group and stops. The stop address then tells where the capture ends in
the ring.

11.2 SDRAM Controller
---------------------

The SDRAM is a 16M x 32 SDR part of four banks of 8,192 rows of 512 columns,
clocked at 125 MHz. A 24-bit word address holds the column in bits 8:0, the
bank in bits 10:9 and the row in bits 23:11, so consecutive rows fall into
the four banks in turn. The controller writes the capture as a ring with BL8
bursts and CAS latency 3, and refreshes the part 8,192 times in 64 ms with
priority over the capture. The ring holds 115,704 groups of 145 words, or
16,777,080 words from address 0, and the last 136 words of the part are not
written. Read data are captured in the 90 degree clock and moved into the
SDRAM clock. After the SDRAM reset the controller runs the power-up sequence
of the part and loads its mode register.

11.3 Bridge
-----------

The bridge connects a 60 MHz synchronous FIFO of 8 bits to the register bus
and to the readout of the ring. A packet protocol carries register writes,
register reads and bulk readout. The bus clock is the bridge's own output
clock.
