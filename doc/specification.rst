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

Training starts after a receive reset, after a change of the mode of the
port, after a loss of lock, and when lock is not gained in time after the end
of training, within 16,384 characters in 8b/10b mode. The lane first steps
down 127 times, which reaches tap 0 from any setting because the cell ignores
steps beyond its ends. It then tests every fourth tap from 0 to 124. The
parameters of the sweep are given in the following table, and the test of a
setting below is that of 8b/10b mode. In 257b mode a setting is judged by
block validity (section 5.3).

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
words, and up to about 0.22 ms with back-to-back 537-word frames. In 257b
mode it takes about 0.84 ms and at most 1.67 ms (section 5.3). The setting
is not tracked after training, and the lane does not re-centre when the eye
changes during a sweep.

2.7 Lane Interfaces
-------------------

A receive lane delivers words only while it is locked. In 8b/10b mode it
starts with the ordered set that completed lock and pulses code_error once
for every character with a coding error. In 257b mode it starts with word 0
of the block after the one that completed lock and pulses code_error once for
every invalid block (section 5.3). The run history of the classifier is
cleared while the lane is not locked. A change of the mode of the port clears
the lane, which then trains and locks in the new format.

The transmit lane sends byte 31:24 of a word first. The first character of a
word appears on tx_group two cycles after the cycle in which word_load is
asserted, and a load always starts a new word. When no load arrives by the
end of a word, an IDLE word is sent. A K character that 8b/10b cannot encode
is sent as K30.7. After a transmit reset the lane sends one or two D21.5
characters and then IDLE words with negative running disparity, placed so that a load sampled at the
fifth edge after the reset starts a word.

The transmit lane in 257b mode follows section 5.4.

3 Compensation
==============

3.1 Timing of the Engine
------------------------

The compensation engine of a port works in column slots of the transmit word
clock. Edge 0 is the first rising edge at which the port is out of transmit
reset in its current mode. Slot decisions are made at the edges given in the
following table, counted from edge 0.

======== ================================================== =================
 Mode     Decision edges                                     Slot length
======== ================================================== =================
 8b/10b   3, 7, 11 and every fourth edge on                  4 cycles
 257b     column 8b + w, w from 0 to 7, at edge              3 or 4 cycles
          2 + floor((257 b + 32 w) / 10)
======== ================================================== =================

The 8b/10b edges come from a phase counter that counts modulo four, so the
first decision falls on the fourth edge after the reset is released. The
257b edges follow the line bits of the transmit lanes, eight columns to 257
bits or 25.7 cycles (section 5.4). The first 257b decisions fall on edges 2,
5, 8, 11, 14 and 18. In both modes the decided column is loaded into the four
transmit lanes of the port in the cycle after its decision edge.

A change of the transmit copy of the mode acts as a transmit reset of that
port alone, at the first edge at which the new value is held. No decision is
made at that edge. The engine enters FILLGEN with its elastic bank flushed,
G, R and K are cleared, an open frame is closed, and the transmit lanes of
the port restart in the new mode. The next edge is edge 0 of the new mode.
The other ports are not disturbed.

The receive side writes one column at a time into the elastic bank and
increments the port write count. The count crosses to the transmit domain as
a Gray code through a two-stage synchronizer. A column written at a receive
clock edge at time t is therefore seen by transmit logic at the third
transmit edge strictly after t. A transmit edge at exactly time t does not
sample the new count.

Between two decisions the read logic fetches columns in order into a window,
up to six columns beyond C. Once every column that the count covers has been
read, the next address is read ahead of the count, and the read is kept only
if the count covers the column at the next edge. The column was then written
before the edge ahead of the read. A column therefore reaches the window on
the second edge after the count covers it, and every column from C to the
lesser of C + 4 and Pp is present in the cycle before each decision, also
when decisions are three cycles apart. This needs the count to grow by at
most one column per cycle, so the receive side must write at most one column
every two receive cycles. The words of a lane are at least 24 line bits
apart in 257b mode and 40 in 8b/10b mode, which keeps to that.

At every slot decision the engine takes a snapshot P of the synchronized write
count. The decisions of slot n use the snapshot taken at slot n-1, which gives
the read logic one slot to prefetch. The count C holds the number of columns
consumed, which are the columns sent or deleted. The level of slot n is
L = P - C, before the decision. The level settles on the first edge after a
decision and the servo sum of section 3.2 on the second, so both are ready
for a decision three cycles later.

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
at most 16 transmit word cycles after the last edge of its clock, when its
PLL is unlocked, or while the gearing start-up of its receive bank is not
ready (section 7.2), and is reported present again after its PLL has been
locked, its start-up ready and its clock toggling for 256 cycles. The 16 cycles include the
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
receive domains of a side are held in reset until its PLL has locked again
and its gearing start-up has run (section 7.2), and after a receive domain
reset the receive side writes nothing until it has seen a flush. Because nothing is written during a flush, its length does not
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
8b/10b mode and 93 in 257b mode. The running disparity of every transmit lane is negative after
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

Every word of a deskew or elastic bank is stored with seven SECDED check
bits (section 10.3). A word read with one flipped bit is corrected, and a
word read with two is delivered as an ERROR word with its data and control
bits as read, so the transmit lane sends them as ordinary characters. Each
such word is counted
once per port as a corrected or an uncorrectable bank error, at its first
read that the write count covers, so the read ahead of the engine and a
read again after an overflow add nothing. The counters are described in
Elasticity Subsystem Interface, section 4, and an uncorrectable word is also
recorded by the trace unit (section 11.1).

5 Transcoded Blocks
===================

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
whatever the words hold, and its first bit sent belongs to word 0, so the
mask of a block whose only ordered set is word 3 is sent as 00010000. The payload has the same length for every mask,
8 + 8 x 32 - 8 = 256 bits. The ordered sets after the first keep their
first byte, which is always 0xBC. A decoded ordered set has the control bits
1000, and a decoded data word the control bits 0000.

A word with control bits other than 0000 and 1000, or with 1000 and a first
byte other than 0xBC, cannot be carried. The block that holds it is sent as
an error block, with a header of 0, a mask of 0x00 and the other 248 payload
bits at 0. A receiver delivers an error block as eight ERROR words, each with
data 0xFEFEFEFE (K30.7 in every byte), control bits 1111 and the flag set.
An EOF is carried as it is, because the disparity rule of section 2.3
applies only to 8b/10b lanes.

5.2 Scrambler
-------------

The payload is scrambled with the self-synchronizing scrambler
x^58 + x^39 + 1. The header is not scrambled. The scrambler runs on over the
payload bits of successive blocks and skips the headers. With d(n) the n-th
payload bit before scrambling and s(n) the bit sent, the transmitter sends
s(n) = d(n) XOR s(n-39) XOR s(n-58) and the receiver recovers
d(n) = s(n) XOR s(n-39) XOR s(n-58).

The transmitter starts with every earlier bit s(n) at 1, after the transmit
reset and after a change to 257b mode, which makes every transmitted bit
predictable. The descrambler holds only received bits, so its output is
correct from the 59th payload bit after a reset or a slip. The scrambler gives the bit alignment its transitions on any
traffic, including long runs of one ordered set.

5.3 Block Lock
--------------

A block is valid when its header is 1, or when its header is 0, its mask is
not zero and every ordered set after the first carries 0xBC in its first
byte. An error block is therefore invalid. A block becomes invalid at the
last bit of its mask, or at the last bit of the first byte that is not 0xBC.

The receive lane hunts for the block boundary one bit position at a time. An
invalid block slips the position by one bit at once, so the block after it
starts one bit later. That block is not judged, because the descrambler is
not yet in step, and the blocks after it are checked. Lock is gained at the
end of the 64th consecutive valid block (32.9 us).

At a wrong position the header is a payload bit and the mask a piece of the
data. With frame traffic a block is then valid with a probability of about
0.5 + 0.5 x 0.03 = 0.52, where 0.03 is the chance that a random block with a
header of 0 is valid, almost all of it from masks with a single ordered set
(8/256). A run of 64 valid blocks at a wrong position has a probability of
about 0.52^64 = 4 x 10^-19. A wrong position is left after about three
blocks, so a hunt over all 257 positions gains lock within about
257 x 3 + 65 = 836 blocks, or 0.43 ms. Over 2,570 hunts from every starting
position the lane testbench measured 465 blocks on average and 910 at most.

While the lane is locked, blocks are counted in consecutive windows of 64,
the first starting with the block after the one that completed lock. When
16 blocks of one window are invalid, the position slips by one bit at the
16th, and lock is lost at the end of that block, which the slip makes one bit
longer. Fifteen invalid blocks at the end of one window and fifteen at the
start of the next keep lock.

A locked lane delivers each word as soon as its last bit has arrived, from
word 0 of the block after the one that completed lock. The mask of a block
with a header of 0 comes before its words, so no word waits for the end of
its block. The words before the point at which a block became invalid are
delivered as decoded. The word that holds that point and every later word of
the block are ERROR words (section 5.1). In a block with a header of 0 and a
mask of 0x00, word 0 is taken as 24 bits long, as if it were the first
ordered set, so the eight words still end at the end of the block. An invalid
block pulses code_error once while the lane is locked, at the point at which
it became invalid. A lane carries 500 x 10^6 / 257 x 8 = 15.56 M words/s,
which is a column every 64.25 ns or every 3.21 transmit word cycles.

Bit alignment in 257b mode uses the sweep of section 2.6, with its steps,
stride, choice of run and centring, but judges a setting by block validity.
The lane keeps the block position from one setting to the next. A step of
delay that stays inside the eye samples the same bits, and a step up across
a bit edge makes the boundary one bit later, which is a slip. The parameters
of the setting test are given in the following table.

=============== ============== ===============================================
 Parameter       Value          Meaning
=============== ============== ===============================================
 BLOCK_WINDOW    32 blocks      valid blocks in a row for a pass at a known
                                position
 BLOCK_TIMEOUT   1,024 blocks   longest hunt at one setting, and longest wait
                                for lock after training
 PROBE           40 taps        step to the second hunt, half a unit interval
=============== ============== ===============================================

At tap 0 the position is not known. The lane hunts as for block lock, and the
setting passes when lock is gained within BLOCK_TIMEOUT blocks. A hunt that
fails at tap 0 means that tap 0 lies in the jitter of a bit edge, so the lane
steps up PROBE taps, where the eye is open for any jitter below 500 ps, and
hunts again. It then steps back down to tap 4. The probe is not a tested
setting. The edge at tap 0 lies below the first setting that passes after it,
and the next edge lies more than 500 ps above the probe, so the position
found holds at that setting. When the probe fails too, every later setting
hunts in the same way until one passes.

At a setting with a known position, the block that ends first after the last
step is not judged. The setting passes when BLOCK_WINDOW blocks in a row are
valid at the position of the last pass. After an invalid block the lane slips
one bit and needs BLOCK_WINDOW valid blocks in a row there, because the step
may have crossed a bit edge. A pass at the slipped position starts a new run
of passing settings, as a new alignment does in section 2.6. A second invalid
block fails the setting, and the next setting again tries the position of
the last pass and the one after it. The lane reaches a position by slipping,
and it goes one position back with 256 slips, one per cycle.

The longest run keeps the position at which it passed. After the step to the
centre the lane slips to that position, lets one block go by and enables
block lock. Lock is expected within BLOCK_TIMEOUT blocks, or training starts
again. BLOCK_WINDOW is long because the block checks see only the header, the
mask and the first byte of each ordered set, so a setting in the jitter of an
edge shows its errors less often than in 8b/10b mode.

The time of one training is derived in the following table, in blocks of
25.7 receive word cycles (514 ns). The worst case is a tap 0 in the jitter
of an edge with a hunt at the probe over all 257 positions. Settings that
fail or cross an edge take at most two tries of BLOCK_WINDOW blocks and 256
slips. With the 60 ps jitter of the top-level testbench at most three of
them occur in a sweep, two in the jitter of an edge and one crossing.

================================== ============ =========== ===============
 Stage                              Worst case   Typical     Basis
================================== ============ =========== ===============
 step down to tap 0                 20           20          127 steps of 4
                                                             cycles
 hunt at tap 0                      1,024        460         BLOCK_TIMEOUT,
                                                             half a hunt
 probe steps and hunt               922          0           76 steps, 910
                                                             blocks
 31 settings of 4 to 124            1,054        1,054       34 blocks each
 failing and crossing settings      126          0           3 x 42 blocks
                                                             more
 step to the centre                 20           20          up to 124 steps
 back to the position and lock      76           76          256 slips, 2 +
                                                             64 blocks
 total                              3,242        1,630
 time                               1.67 ms      0.84 ms
================================== ============ =========== ===============

With a closed eye every setting hunts for BLOCK_TIMEOUT blocks, so a sweep
takes about 32 x 1,024 blocks, or 17 ms, before it starts again. In the lane
testbench, with the eye model of the top-level testbench, 200 trainings took
0.84 ms on average and 1.49 ms at most, and 10 trainings with tap 0 on a bit
edge took at most 1.54 ms.

5.4 Transmit Schedule and Line Bits
-----------------------------------

The four transmit lanes of a 257b port follow the block schedule of the
engine of the port, so they start their blocks together. Edges are counted
from edge 0 of section 3.1, the first edge at which the lanes are out of
transmit reset with the port's transmit copy in 257b mode, after a transmit
reset or at the edge after a mode change took effect. The engine makes
exactly the 257b slot decisions of section 3.1 and no other.

The line stream of a lane is numbered from bit 0. Line bit n is sent in
tx_group bit 9 - (n mod 10) of the group registered at edge
8 + floor(n / 10), so the first bit sent is in tx_group[9] as in 8b/10b mode.
Before edge 8 the lane holds tx_group at 0. Line block j occupies bits 257 j
to 257 j + 256, header first. Line block 0 is an IDLE block generated by the
lane, with a header of 0, a mask of 0xFF and eight IDLE words of which the
first leaves out its K28.5. Line block b + 1 carries columns 8b to 8b + 7.
Each word is coded by section 5.1. Payload bits are scrambled by section 5.2
and numbered across blocks from the payload of line block 0.

Each load pushes the word into an eight-word register of the lane and takes
out the word loaded eight loads before. That word becomes payload slot w of
line block b + 1, the 32 payload bits from 32 w, with the header in front of
slot 0. Up to the first ordered set of a header-0 block, a slot starts with
the last byte of the word before it, or with the mask in slot 0, and the
K28.5 of the first ordered set is left out, so every slot has 32 bits. The
slot is scrambled 32 bits at a time and placed in a line register of 82 bits
that shifts ten bits out to tx_group every cycle. The timing of column
8b + w is given in the following table.

=========================================== =======================================
 Event                                       Edge
=========================================== =======================================
 decision                                    2 + floor((257 b + 32 w) / 10)
 load into the lanes                         3 + floor((257 b + 32 w) / 10)
 last word of line block b + 1 loaded        3 + floor((257 b + 224) / 10)
 handed to the scrambler as slot w           load of column 8b + w + 8
 first line bit n of slot w sent, with       8 + floor(n / 10), where
 the header for w = 0                        n = 257 (b + 1) + 32 w, plus 1 for
                                             w > 0
=========================================== =======================================

A slot handed off at the load of column 8 (b + 1) + w lands
41 + ((257 (b + 1) + 32 w) mod 10) bits ahead of the next bit to leave, or
one bit less with its header for w = 0, so the line register needs
82 bits. The last word of a block is loaded at least eight cycles before its
header leaves, which leaves room to form the mask. Bits that the line
register still holds at a change to 257b mode reach tx_group by edge 7, while
it is held at 0, so they never meet the first slot of line block 0, which is
placed at edge 3. The scrambler is filled with ones at edges 0 and 1, which
gives the starting state of section 5.2.

At the edge of a mode change tx_group is 0. After a change to 8b/10b mode the
lane continues as after the release of a transmit reset (section 2.7), and
after a change to 257b mode the next edge is edge 0. The testbench passes the
decision edges of the design to the reference model, which counts an edge
that differs from this schedule as a violation.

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
lanes of a port are at most 20 columns apart (section 10.2), and the deskew
window is 29 columns, so a wrong pairing needs a spacing of at most
20 + 29 = 49 columns. The receiver's limit of 59 is more than twice the
window, and the 5 columns between 59 and 64 are left for the deletions of the
hops before it. The upper bound leaves 4,096 - 4,000 = 96 columns for
insertions. At 200 ppm a hop inserts one column in 5,000, which is less than
one per marker interval.

The port checks the spacing on the aligned columns that it writes into the
elastic bank, from the first marker written after alignment or after a flush
of the elastic bank. A spacing below 59 is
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

========================== ================== ===== =============================== ============================== ========= ============= =============
 Clock                      Net                MHz   Source                          Logic                          CPHASE,   Phase (ns),   Phase (ns),
                                                                                                                    FPHASE    Lattice       ecppll
========================== ================== ===== =============================== ============================== ========= ============= =============
 host receive edge          u_host_rx.eclk     250   host_rx_clock (N6, PCLKT7_1),   IDDRX2F of bank 7              no PLL
                                                     ECLKSYNCB on bank 7 ECLK0
 host receive half-rate     rx_sclk[0]         125   CLKDIV_L0, edge clock           capture register, gearbox,     no PLL
                                                     divided by 2                    receive bank crossing write
                                                                                     side, heartbeats of the clock
                                                                                     monitor and the start-up
 host receive word          rx_word_clock[0]   50    PLL_UL CLKOP from               receive bank crossing read     5, 0      0 (feedback)  0 (feedback)
                                                     host_rx_clock (input            side, delay control, lanes,
                                                     divider 5, VCO 600 MHz,         deskew and elastic bank
                                                     output divider 12)              write side of ports 0 and 1
 line receive edge          u_line_rx.eclk     250   line_rx_clock (N27,             IDDRX2F of bank 2              no PLL
                                                     PCLKT2_1), ECLKSYNCB on bank
                                                     2 ECLK0
 line receive half-rate     rx_sclk[1]         125   CLKDIV_R0, edge clock           as host, for the line side     no PLL
                                                     divided by 2
 line receive word          rx_word_clock[1]   50    PLL_UR CLKOP from               as host, for ports 2 and 3     5, 0      0 (feedback)  0 (feedback)
                                                     line_rx_clock
 transmit word              tx_word_clock      50    PLL_LL CLKOS from               elastic bank read side,        0, 0      4.0           0
                                                     reference_clock_left            engines, transmit lanes,
                                                     (VCO 500 MHz, output            transmit bank crossing
                                                     divider 10)                     write side, clock monitor,
                                                                                     trace, gearing start-up of
                                                                                     every bank
 left transmit edge         u_host_tx.eclk     250   PLL_LL CLKOP (divider 2),       ODDRX2F of bank 6              0, 0      0 (feedback)  0 (feedback)
                                                     ECLKBRIDGECS1 and ECLKSYNCB
                                                     on bank 6 ECLK1
 left transmit half-rate    tx_sclk[0]         125   CLKDIV_L1, edge clock           transmit bank crossing read    no PLL
                                                     divided by 2                    side and gearbox of bank 6
 right transmit edge        u_line_tx.eclk     250   PLL_LR CLKOP from               ODDRX2F of bank 3              0, 0      0 (feedback)  0 (feedback)
                                                     reference_clock_right
                                                     (VCO 500 MHz, divider 2),
                                                     ECLKSYNCB on bank 3 ECLK0
 right transmit half-rate   tx_sclk[1]         125   CLKDIV_R1, PLL_LR CLKOP         transmit bank crossing read    no PLL
                                                     through a second ECLKSYNCB on   side and gearbox of bank 3
                                                     bank 3 ECLK1, divided by 2
 SDRAM                      sdram_core_clock   125   PLL_LR CLKOS2 (divider 4)       SDRAM controller, ring         0, 0      4.0           0
                                                                                     writer, SDRAM pin registers
 SDRAM pin                  right_clocks[3]    125   PLL_LR CLKOS3 (divider 4,       sdram_clock pin alone          2, 4      1.0           5.0
                                                     5.0 ns behind), DCCA
 bus                        usb_clock          60    usb_clock pin (AM28),           bridge, registers, counters,   no PLL
                                                     general routing                 readout
========================== ================== ===== =============================== ============================== ========= ============= =============

The phase of a PLL output is given against CLKOP of the same PLL, the
feedback output, which the loop holds in phase with the reference input.
CPHASE counts VCO periods (2 ns at 500 MHz, 1.67 ns at 600 MHz) and FPHASE
eighths of a period. The Lattice convention, which the primitive model of
the testbench follows (ECP5 Primitive Models, sections 2 and 3.1), puts
zero phase at CPHASE = DIV - 1, and ecppll puts it at the CPHASE of CLKOP.
The two differ by an offset that depends on the divider alone, so the
5.0 ns between the SDRAM clock and the SDRAM pin clock, whose dividers are
equal, holds under either. No PLL phase has been confirmed on the device.
The dividers and phases are set in efifo_top.sv, and lib_pll passes them
to EHXPLLL unchanged. Each is the setting that ecppll writes for the same
frequencies, with a phase of 225 degrees requested for PLL_LR CLKOS3.
CPHASE 5 on CLKOP of both receive PLLs (divider 12) is the value that
ecppll writes for a 250 MHz input and a 50 MHz output. CLKOP is the only
output of a receive PLL and its feedback, so in the primitive model this
setting moves no clock.

A half-rate clock that a CLKDIVF divides from its bank's edge clock keeps a
fixed word phase against that edge clock once the start-up sequence of
section 7.2 has run, so the word boundary of every IDDRX2F and ODDRX2F of the
bank is the same after each start. This holds for every bank, and no word
boundary rests on the phase between two PLL outputs. PLL_LL CLKOS2 and
PLL_LR CLKOS are not used.

nextpnr chooses the edge clock network of every bank itself and ignores BEL
and LOC attributes on the ECLKSYNCB of DDR cells. It gives the first edge
clock of a bank ECLK0, and ECLK1 only to a clock that arrives through an
edge clock bridge whose output is ECLK1, which the left bridge
(ECLKBRIDGECS1) is and the right bridge (ECLKBRIDGECS0) is not. A CLKDIVF
on such a clock is placed on the divider with the index of that network,
and each divider takes one of the two banks of its edge. Both right banks
are therefore on ECLK0, and CLKDIV_R0 can divide only one of them. The left
transmit clock passes ECLKBRIDGECS1 with both inputs tied to PLL_LL CLKOP
and SEL low, which puts it on ECLK1 of bank 6 and its divider on
CLKDIV_L1. The right transmit bank has a second ECLKSYNCB, on ECLK1 of bank
3, which takes the same PLL_LR CLKOP and the same STOP as the ECLKSYNCB of
its DDR cells and drives its CLKDIVF alone. nextpnr keeps the BEL attribute
of an ECLKSYNCB that drives no DDR cell and routes it to CLKDIV_R1 through
bank 3 ECLK1. The two edge clocks of bank 3 are buffers of one source of
the same kind, and their skew is not in the timing database.

The sites of the edge clock cells are given as BEL attributes in the RTL and
are listed in the following table. Because nextpnr overrides them, the pack
step compares every cell of the packed netlist with its attribute
(scripts/check_edge_clocks.py) and fails on any difference.

================= ====================== ======================== ==================
 Bank              Bridge                 Edge clock synchronizer  Divider
================= ====================== ======================== ==================
 7, host receive   none                   X0/Y46/ECLKSYNC0_BK7     X0/Y46/CLKDIV0
 2, line receive   none                   X126/Y46/ECLKSYNC0_BK2   X126/Y46/CLKDIV0
 6, host transmit  X0/Y46/ECLKBRIDGECS1   X0/Y46/BRGECLKSYNC1      X0/Y46/CLKDIV1
 3, line transmit  none                   X126/Y47/ECLKSYNC0_BK3,  X126/Y46/CLKDIV1
                                          X126/Y47/ECLKSYNC1_BK3
                                          for the divider
================= ====================== ======================== ==================

Bank 4 has no clock input pin and no PLL is left, so the bus clock reaches
the global network through general routing. The bridge timing budget in
Elasticity Subsystem Interface, section 2.2, accounts for that insertion
delay.

7.2 Resets
----------

Every clock domain has its own reset synchronizers. A lib_reset_sync
asserts its reset at once and releases it on the second edge of the domain's
clock, and a lib_sync samples its input on two edges. The receive reset nets are rx_word_reset_n and rx_sclk_reset_n, and
the transmit reset nets tx_word_reset_n and tx_sclk_reset_n. The two domains
of a bank crossing share their reset causes, so both of its pointers clear
together. The configuration copies, both sides of every handshake copy
between the bus domain and another domain, the bus domain and the toggle
flops of the clock monitor see the device reset alone.

The receive, transmit and SDRAM domains have causes of four kinds. The reset
pin has a lib_reset_sync in each domain and asserts the domain reset at
once. The PLL locks, the domain reset bit, which is a bus register, and the
gearing ready flag of each bank, a register of the transmit word clock set at
the end of the bank's gearing start-up described below, each have a lib_sync
of their own in every domain that they reset. The samples are joined in one
flop of the domain, which drives the domain's reset net. These domains
therefore enter reset at once when the pin falls and on the third edge of
their clock after any other cause, and leave it on the third edge after the
last other cause has ended and not before the fifth edge after the pin
rises. A domain whose clock is stopped when a cause other than the pin
arrives enters reset on the third edge after its clock returns. The causes
other than the pin are sampled because a domain reset that fell between two
edges could clear a register inside the setup window of a register, RAM
write port or count that the reset keeps (section 9.1).

The half-rate domains are the exception. A reset of the start-up sequencer
of a bank stops the bank's half-rate clock at once, before the domain could
sample the fall of the ready flag, and the gearbox would then send the words
that it held when the sequence runs the clock again. The DDR cell reset of
the bank, which the sequencer reset sets at the same moment, therefore
resets the bank's own half-rate domain at once through a lib_reset_sync of
its own, and the sampled ready flag holds the domain in reset until the
start-up is done. The reset domains are listed in the following table,
with their synchronizers and the edge of their clock, counted from the end
of the cause, on which the reset is released.

========================== =================== ============================ =========================== ================== =================================================
 Domain                     Clock               Asserted while               Synchronizers               Released on        Effect of this reset alone
========================== =================== ============================ =========================== ================== =================================================
 receive, side s            rx_word_clock[s],   reset_n is low, the receive  lib_reset_sync of the pin   3rd edge           The lanes of the side lose lock and train again,
                            rx_sclk[s]          PLL is unlocked, the side's  and a lib_sync of 2 stages                     deskew of its two ports restarts and the receive
                                                gearing is not ready, or     per other cause in each                        bank crossing empties. The elastic bank write
                                                the side's domain reset bit  clock, joined in one flop                      count and the configuration copies are kept. The
                                                is set                                                                      ports lose their alignment, and a PLL unlock is
                                                                                                                            also reported as a lost side, so the engines
                                                                                                                            drain and then send generated fill (section
                                                                                                                            3.6). The other side and the transmit lanes are
                                                                                                                            not disturbed.
 receive configuration      rx_word_clock[s]    reset_n is low               lib_reset_sync, 2 stages    2nd edge           The port configuration copies of the side hold
                                                                             in rx_word_clock[s]                            the register reset values.
 transmit                   tx_word_clock,      reset_n is low, either       lib_reset_sync of the pin   3rd edge           Every engine enters FILLGEN and every elastic
                            tx_sclk[1:0]        transmit PLL is unlocked,    and a lib_sync of 2 stages                     bank is flushed. Both transmit bank crossings
                                                either transmit gearing is   per other cause in each                        empty and the lanes are held at 0. Each
                                                not ready, or the transmit   clock, joined in one flop                      forwarded transmit clock keeps running unless
                                                domain reset bit is set                                                     the gearing of its bank holds its edge clock
                                                                                                                            (below). The clock monitor restarts with both
                                                                                                                            sides lost, so the engines stay in FILLGEN for
                                                                                                                            256 transmit word cycles after the release. The
                                                                                                                            receive sides are not reset and their lanes keep
                                                                                                                            lock. Registers and counters are kept.
 transmit configuration     tx_word_clock       reset_n is low               lib_reset_sync, 2 stages    2nd edge           The port configuration copies of the transmit
                                                                             in tx_word_clock                               side hold the register reset values.
 SDRAM                      SDRAM clock         reset_n is low, PLL_LR is    lib_reset_sync of the pin   3rd edge           The controller drops CKE at once, holds the pins
                                                unlocked, or the SDRAM       and a lib_sync of 2 stages                     idle and runs its power-up sequence again after
                                                domain reset bit is set      per other cause in each                        the release. A running capture ends and the
                                                                             clock, joined in one flop                      contents of the ring are lost. A bulk readout in
                                                                                                                            progress is completed with zero words. Status
                                                                                                                            bit 27 reads 1 until the power-up sequence and
                                                                                                                            the read training are done, about 123 us after
                                                                                                                            the release (section 11.2.9). After a failed
                                                                                                                            training it stays 1 until the next SDRAM reset.
 bus                        usb_clock           reset_n is low               lib_reset_sync, 2 stages    2nd edge           Registers return to their reset values, counters
                                                                             in usb_clock                                   to zero, and the bridge drops a request that it
                                                                                                                            has not finished. The port configuration copies
                                                                                                                            take the register reset values, and the status
                                                                                                                            copies go on following their domains. A domain
                                                                                                                            held in reset by its domain reset bit leaves
                                                                                                                            reset, because the bit clears. A capture runs
                                                                                                                            on, and the SDRAM side ends a bulk readout in
                                                                                                                            progress (section 11).
 bus configuration          usb_clock           reset_n is low               lib_reset_sync of its own,  2nd edge           The bus sides of the handshake copies outside
                                                                             2 stages in usb_clock                          the trace unit, and the bus copies of the PLL
                                                                                                                            locks and domain resets, hold their reset
                                                                                                                            values.
 trace bus copies           usb_clock           reset_n is low               lib_reset_sync in the       2nd edge           The trace command sequence with its fields, the
                                                                             trace unit, 2 stages in                        synchronized domain readiness and the bus sides
                                                                             usb_clock                                      of both trace status copies hold their reset
                                                                                                                            values (X13, X15).
 trace transmit copies      tx_word_clock       reset_n is low               lib_reset_sync in the       2nd edge           The synchronized command sequence, the command
                                                                             trace unit, 2 stages in                        echo and the transmit side of the trace transmit
                                                                             tx_word_clock                                  status copy hold their reset values.
 SDRAM copies               SDRAM clock         reset_n is low               two lib_reset_sync of 2     2nd edge           The SDRAM sides of the trace SDRAM status copy,
                                                                             stages in the SDRAM clock,                     the read delay copy and the read training copy
                                                                             one in the trace unit and                      hold their reset values, 0x040 for the read
                                                                             one for X31 and X32                            delay.
 capture, transmit side     tx_word_clock       the transmit domain is in    lib_sync of in_service, 2   2nd edge after     The recorder, the packer and the write side of
                                                reset, or in_service of the  stages, joined with the     the later of the   the capture FIFO are held, so a running capture
                                                SDRAM controller is low      transmit reset in a         transmit reset     ends and the write pointer clears (X21, X23).
                                                (SDRAM reset or failed       lib_reset_sync, 2 stages,   and the
                                                training)                    both in tx_word_clock       synchronized
                                                                                                         in_service
 capture, SDRAM side        SDRAM clock         in_service is low, or        lib_sync of tx_in_service,  2nd edge after     The read side of the capture FIFO and the ring
                                                tx_in_service is low         2 stages, joined with       the later of       writer are held, and the read pointer clears.
                                                (transmit domain in reset,   in_service in a             in_service and
                                                and for one transmit cycle   lib_reset_sync, 2 stages,   the synchronized
                                                after its release)           both in the SDRAM clock     tx_in_service
 gearing sequencer, bank b  tx_word_clock       reset_n is low or the PLL    lib_reset_sync in           2nd edge           The sequencer holds its reset step at once, with
                                                of the bank is unlocked      lib_gearing_sync, 2 stages                     the edge clock stopped, the DDR cells in reset
                                                (PLL_UL, PLL_UR, PLL_LL,     in tx_word_clock                               and the ready flag low. The half-rate domain of
                                                PLL_LR)                                                                     the bank enters reset at once, and every other
                                                                                                                            domain that waits for the bank on its third
                                                                                                                            edge. The three heartbeat stages clear. The
                                                                                                                            start-up runs again after the release (below).
 gearing heartbeat, bank b  rx_sclk[s],         reset_n is low               lib_reset_sync in           2nd edge once the  The heartbeat count of the bank is held at zero.
                            tx_sclk[b]                                       lib_gearing_sync, 2 stages  half-rate clock
                                                                             in the half-rate clock      runs, from WAIT
                                                                                                         on
 clock monitor heartbeat    rx_sclk[s]          reset_n is low               lib_reset_sync, 2 stages    2nd edge           The heartbeat stops, and the side is reported
                                                                             in rx_sclk[s]                                  lost until its clock has toggled for 256
                                                                                                                            transmit word cycles.
 flush, port p              rx_word_clock of    the engine flushes the port  lib_sync of the transmit    2nd edge           The elastic bank write count is cleared at each
                            the port's side     (section 3.6)                flush flop, 2 stages in                        edge while the flush is seen, and nothing is
                                                                             the receive word clock,                        written. The count and the receive copy of the
                                                                             reset by the receive reset                     read count see the device reset alone.
========================== =================== ============================ =========================== ================== =================================================

The release of every reset at power-up is given in the following table, for
usb_clock running and reset_n rising well before the PLLs lock. The bus is
released first, and the SDRAM domain before the transmit domain, which
waits for both transmit gearings. The gearing
sequencers run on the transmit word clock, so no bank starts before PLL_LL
runs. The lock times are not known, so a receive side can leave reset
before or after the SDRAM and transmit domains.

=========================== ===============================================================
 Reset                       Released at power-up on
=========================== ===============================================================
 bus                         2nd usb_clock edge after reset_n rises, together with the bus
                             configuration and the trace bus copies
 copies and heartbeats       2nd edge of their own clock after reset_n rises, once that
                             clock runs (receive and transmit configuration, trace transmit
                             copies, SDRAM copies, clock monitor and gearing heartbeats)
 gearing sequencer, bank b   2nd transmit word edge after the PLL of the bank locks
 SDRAM                       3rd SDRAM clock edge after PLL_LR locks
 transmit                    3rd edge after the later of the two transmit gearing ready
                             flags rises, about 52 transmit word cycles (1.04 us) after the
                             later of PLL_LL and PLL_LR locks
 receive, side s             3rd edge after the gearing ready flag of the side rises, about
                             1.04 us after its receive PLL locks
 capture                     2nd edge after the later of the transmit and SDRAM domains has
                             left reset and its flag (in_service or tx_in_service) has
                             crossed
=========================== ===============================================================

The domain reset bits are part of the register map of Elasticity Subsystem
Interface, section 3.1. Setting a receive bit reports the side lost, so it
acts as a lost clock of that side.

The pins cannot reset the bus domain alone, because reset_n resets every
domain. A bus reset alone arises only where bus_reset_n is driven on its own,
as the top-level testbench does. Its outcome is given in the following table,
with the bound within which each item reaches it. The bounds are derived in
section 9 for the clock frequencies of section 7.1. A copy whose destination
clock is stopped takes its value within the same bound after the clock runs
again.

=============================== ============================================ ==================================
 Item                            Value after a bus reset alone                Bound
=============================== ============================================ ==================================
 registers                       reset values                                 at the assertion
 counters                        0, then the events of their sources from     at the assertion
                                 the first bus edge after the release
 port configuration copies of    register reset values, until a register is   10 receive or transmit word
 the receive and transmit word   written                                      cycles after the assertion
 domains
 status bits 1:0, 11:8, 23:16    value of the domain, not disturbed by the    10 bus cycles after a change in
 and 25:24, lane lock, trace     reset                                        the domain
 status, stop address
 status bits 5:2 and 26          value of the PLL lock or domain reset, not   2 bus cycles after a change
                                 disturbed by the reset
 status bit 27                   1 during the reset, then the SDRAM domain    2 bus cycles after the release
                                 state
 read delay copy of the SDRAM    register reset value 0x040, taken at the     15 SDRAM clocks after the
 domain                          next power-up sequence                       assertion (X31)
 read training result (0x0218)   the last result, not disturbed by the reset  kept (X32)
 trace command sequence and      kept, and the sequence steps back by two     first command taken at or after
 echo                            (section 9, X15)                             the twelfth bus edge after the
                                                                              release, once the echo copy
                                                                              equals the sequence
=============================== ============================================ ==================================

The bus reset reaches the registers asynchronously, so the bus side of a
configuration copy can sample a mixed value when the assertion falls at its
sampling edge. That value differs from the registers and is replaced by the
next transfer, which the bound includes. A bus reset that overlaps a
transmit or SDRAM domain reset, in any order, clears neither the command
sequence nor the echo, because both see the device reset alone. The
transmit side moves its echo to the stepped sequence once it is primed
again, at most 21 transmit word cycles after the later of the two releases,
and the bus side takes no command before the echo copy shows it. The first
trace control write accepted after the resets is therefore carried out
exactly once, and no earlier command is carried out after it.

No port and no crossing accepts a transfer while the logic behind it is in
reset. Section 9 gives the behaviour of each crossing while either of its
sides is in reset.

Every bank with a CLKDIVF runs a gearing start-up (lib_gearing_sync) that
stops the edge clock at its ECLKSYNCB, resets the CLKDIVF and every IDDRX2F
and lane ODDRX2F of the bank while the clock is stopped and then starts the
clock again, so that the divider and the DDR cells start on the same edge.
The ODDRX2F of a forwarded transmit clock is left out of the reset, because
its reset is asynchronous and would cut a high phase short on the pin, and
the constant words that it sends are never unknown. The
sequencer runs on the transmit word clock, which keeps running while an edge
clock is stopped and while a forwarded clock is missing. It is held in reset
while reset_n is low or the PLL of its bank is unlocked (PLL_UL and PLL_UR
for the receive banks, PLL_LL and PLL_LR for the transmit banks), so the start-up
runs after power-up and after every lock. It also runs after every recovery
from a lost clock, by the rules given below. The steps are listed in the
following table, in transmit word cycles of 20 ns.

=========== ======= ========== ============ ==================================================
 Step        STOP    CLKDIVF    DDR cell     Length and exit
                     RST        RST
=========== ======= ========== ============ ==================================================
 in reset    high    low        high         while reset_n is low or the bank's PLL is
                                             unlocked
 CLEAR       high    low        low          1 cycle, the DDR cells leave reset with the
                                             clock still held
 WAIT        low     low        low          until 32 cycles have passed with the heartbeat
                                             alive, counted again from 0 whenever it is not
 STOP        high    low        low          4 cycles
 RESET       high    high       high         4 cycles
 RELEASE     high    low        low          4 cycles
 START       low     low        low          to READY at the first heartbeat change, back to
                                             WAIT after 8 cycles without one
 READY       low     low        low          ready high, back to WAIT with ready low once the
                                             heartbeat has not changed for 8 cycles
=========== ======= ========== ============ ==================================================

STOP, the CLKDIVF RST and the DDR cell RST are driven straight by sequencer
registers, and both resets are released only while the edge clock is held.
Because the DDR cells are held in reset while the sequencer is, words that
an ODDRX2F took before the reset (unknown at power-up) are cleared and never
leave after the release.

The heartbeat of a bank is the top bit of a 3-bit count in its half-rate
clock, so it changes every 32 ns. It is seen through three synchronizer
stages in the transmit word clock, and a silence count restarts at every
change that is seen. In normal running at most 2 cycles pass between two
seen changes, or 3 when a stage resolves late. The heartbeat is alive while
the silence count is below 8. The count restarts and does not advance in
STOP, RESET and RELEASE, because no heartbeat can arrive then.

The clock counts as lost in READY when the silence count reaches 8. The ready
flag then falls at the next edge, at most 13 cycles (260 ns) after the last
edge of the half-rate clock: 3 for the synchronizer, 1 to restart the count,
8 of silence and 1 for the flag. The clock monitor uses the same heartbeat
and stages with a silence limit of 10 and reports a side lost only when 11
cycles pass between two seen changes (section 3.6), while the sequencer
restarts once 9 cycles pass. The sequencer therefore restarts after every
absence that the monitor reports, even when its heartbeat count is one
half-rate edge away from the monitor's. A shorter absence, with 9 or 10
cycles between seen changes, restarts the sequence without a silence report.
The monitor therefore also reports a side lost whenever its sequencer is not
ready, in the same transmit word clock, so the engines drain and send
generated fill from the first cycle in which the receive domain is held in
reset by the sequence.

START returns to WAIT when no heartbeat change is seen within 8 cycles
(160 ns) of the edge clock release. A running clock restarts at ECLKSYNCB
within two edge clock cycles (8 ns, assumed), the divider gives its first
edge within another 8 ns and the heartbeat changes within 3 more half-rate
cycles (24 ns), so the change is seen by the 5th cycle and READY is entered
at the 6th. The bound leaves 2 cycles for a slower restart of the device. A
forwarded clock that is lost in STOP, RESET or RELEASE and returns later
than that is taken through the whole sequence again, with the divider reset,
once WAIT has seen it alive for 32 cycles.

The edge clock is stopped for 12 cycles (240 ns) in every sequence. The
ready flag rises about 52 cycles (1.04 us) after the lock: 2 for the reset
synchronizer, 1 in CLEAR, 32 in WAIT, 12 in the held steps and about 5 until
the first heartbeat change. The domains that wait for it leave reset on the
third edge of their clock after that. RST rises 80 ns after STOP and falls
80 ns before the clock returns, far longer than the few edge clock cycles
that ECLKSYNCB is assumed to take to stop. The sequencer reset sets STOP and
the DDR cell reset at once and clears the CLKDIVF RST, so a reset or lock
loss in mid sequence releases the divider with the clock still held.

Each transmit bank forwards its clock (host_tx_clock on the left,
line_tx_clock on the right) through an ODDRX2F on its own edge clock, so
that clock stops with the bank. It is held low while reset_n is low and
while the PLL of the bank (PLL_LL, PLL_LR) is unlocked. After every lock of
that PLL it starts about 4 cycles (80 ns) later, runs for about 31 cycles
(0.6 us) and then stops for the 12 held cycles (at least 240 ns) before it
runs on. The transmit domain is in reset through all of this, because it
waits for the ready flags of both transmit banks, and the transmit lanes
are held at 0. The far end therefore sees its forwarded clock stop for at
least 240 ns shortly after every lock of the PLL of the bank, and its own
lost-clock handling must cover this.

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

The LVDS receive pins and the reference clock pairs use the on-die 100 ohm
differential termination (DIFFRESISTOR=100), and the LVDS transmit pins
have none, so the far end terminates them. The constraints set no drive
strength, slew rate or pull mode on the LVCMOS33 pins, which therefore keep
the defaults of nextpnr and the device. The SDRAM and bridge budgets take
their output buffer delays as assumed figures (Elasticity Subsystem
Interface, sections 1.4 and 2.2).

8.4 Floorplan
-------------

The placer is left free except for the bridge and the capture FIFO RAMs.
syn/floorplan.py, run by nextpnr before packing, holds every bridge LUT4,
CCU2C and fabric TRELLIS_FF in the region of the following table, beside
the bank 4 pins.
nextpnr times the falling-edge input registers in the I/O cells as
rising-edge ones and so allows the path from usb_txe_n through the skid
buffer choice into the output registers a whole period, where the design
has one low time of usb_clock (Elasticity Subsystem Interface, section
2.2). The region keeps that logic beside the pins. The script fails when it
finds fewer than 100 bridge cells.

============ ================ =========================================
 Region       Tiles            Cells
============ ================ =========================================
 bridge       X94 to X125,     LUT4, CCU2C and fabric TRELLIS_FF of
              Y84 to Y94       u_core.u_bridge
============ ================ =========================================

The nine DP16KD of the capture FIFO (u_core.u_trace.u_fifo.u_memory) have
fixed sites: piece 0 to piece 8 at X49/Y22/EBR0, X51/Y22/EBR1,
X53/Y22/EBR2, X55/Y22/EBR3, X58/Y22/EBR0, X60/Y22/EBR1, X62/Y22/EBR2,
X64/Y22/EBR3 and X69/Y22/EBR0, the block RAM row nearest the ring writer,
which reads them in the SDRAM clock domain with one read enable. Left free,
one route of commit 1645bdb put five of them in rows Y46 and Y70, and the
read enable net took 3.68 ns to the farthest, which missed the SDRAM
clock. A region does not serve here, because the heap placer of nextpnr
0.11 places a block RAM outside the region that it is constrained to. The
script fails unless it finds pieces 0 to 8.

Every other unit is placed by nextpnr. The receive lanes sit beside their
banks on the left and right edges, and the ports between them. The
transmit lanes fill the bottom half between the two columns of receive
lanes, the host transmit lanes (L0, L1) left of the middle and the line
transmit lanes (H0, H1) right of it, so the receive lanes of each edge lie
between the transmit lanes and their bank. The trace unit, the register
block and the counters sit under the SDRAM pins at the top. The placement
of the units on seed 1 of the place and route of commit a167760 (heap
placer, Second Release Run, Commits 70f7325 and a167760, section 5) is
given in the following table, as printed by
``scripts/placement_picture.py --units`` from the routed netlist of that
seed. The extent holds the middle 90 % of a unit's cells, so a few
synchronizers beside other pins do not widen it.

==== =============================== ========= ======= ======= =========================
 No.  Unit                            Colour    Tiles   Cells   Extent
==== =============================== ========= ======= ======= =========================
 1    port 0 (H0)                     #e6194b   845     7,759   X20 to X60, Y21 to Y44
 2    port 1 (H1)                     #f58230   863     8,214   X22 to X67, Y28 to Y69
 3    port 2 (L0)                     #3cb44b   834     7,785   X81 to X109, Y5 to Y47
 4    port 3 (L1)                     #0082c8   900     8,155   X65 to X101, Y29 to Y62
 5    host receive lanes              #ffe119   1,591   14,824  X4 to X28, Y11 to Y90
 6    line receive lanes              #46f0f0   1,587   14,841  X96 to X123, Y8 to Y90
 7    line transmit lanes (H0, H1)    #f032e6   828     8,111   X64 to X89, Y49 to Y91
 8    host transmit lanes (L0, L1)    #911eb4   782     7,665   X32 to X64, Y66 to Y92
 9    receive and transmit banks      #808000   400     3,767   X2 to X123, Y25 to Y91
 10   trace unit                      #fabebe   786     6,954   X30 to X93, Y3 to Y47
 11   SDRAM controller                #000080   275     2,680   X3 to X90, Y2 to Y22
 12   bridge                          #000000   26      283     X94 to X98, Y84 to Y93
 13   registers and counters          #008080   493     4,906   X27 to X95, Y3 to Y51
 14   other                           #a0a0a0   397     5,534   X7 to X119, Y2 to Y90
==== =============================== ========= ======= ======= =========================

The same script draws the picture of the placement, one square per tile in
the colour of the unit with most cells in it. It outlines the bridge region
and rings the nine capture FIFO RAM sites in black, both read from
syn/floorplan.py, and adds a strip of swatches numbered as in the table.
On this seed each of the nine sites holds a block RAM of the trace unit.
``make pnr-seeds`` draws the picture of seed 1 of every release route. The
SDRAM controller spreads along the top edge with its pin registers, so its
extent is wide although it owns few tiles.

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
matched by its clock pair and by the cell that drives the last net into the
destination register, as nextpnr reports it. A row with no routed path fails
the check, and so does a routed path between two clocks that no row claims.
X11, the receive PLL lock, has no row. The LOCK output is driven by the PLL
itself and not by a register of any clock, so the routed design holds no
path of that crossing for a row to match, and a row without a path fails
the check. Its synchronizer is described below.

nextpnr gives every net a single launch clock. A net driven by logic that
mixes two domains therefore shows only one of its crossings, and under a
name that changes with the netlist. For this reason every net that crosses
clock domains must be driven directly by a register of exactly one source
domain, or by a reset synchronizer, and must enter registers of the
destination domain with no logic that mixes in a signal of another domain.
Each row then names the source register. The one cell allowed between the
source register and an asynchronous reset input is the inverter that the
ECP5 mapping places before the LSR input, and yosys names it after the
source net. The fields of a trace command (X15) load straight into transmit
registers when the synchronized sequence steps, and the command acts on
that copy one cycle later, together with the echo. The capture reset of
each side (X21, X23) is built from the other domain's reset alone, taken
into the local domain by a lib_sync and combined with the local reset in a
lib_reset_sync. On the transmit side the SDRAM domain is
represented by in_service of the controller, which the SDRAM reset clears
and a failed training holds low (section 11.2.9). On the SDRAM side the
transmit domain is represented by tx_in_service of the trace unit, a
transmit register that the transmit reset clears and that is set one
transmit cycle after the release. It drives the two stages alone, so
the placer puts it beside them, where a synchronizer on the transmit reset
net itself took up to 8.17 ns from the net's driver against the 8 ns bound
of X23 (seed 3 of the release route of commit 22b6ca0). The bus side of the trace
control takes the same flag in two stages (X16). The flush of each port (X8) is copied into a
transmit flop of the elastic bank, and only that flop crosses. The copy holds
the flush at the receive side for one more transmit cycle, so a column that
arrives in that cycle is discarded with those that arrived during the flush,
and the engine starts again from the next marker as after any flush. Each
domain reset bit (X23) drives a lib_sync of its own in every domain that it
resets (section 7.2). The readout request fields (X22), which the bus
side reduces to the first eight-word block, the burst count and its read
pointer, load straight into SDRAM registers while the synchronized request
is low, and these hold once it is seen high. The SDRAM side takes the
request from that copy in the next clock, as before, so the readout keeps
its timing. A live flag of the bus side, which the bus reset clears, crosses
in two stages (X22), so the SDRAM side can end a readout that the bus side
has dropped. The trace command sequence and its fields (X15) are reset by a
lib_reset_sync of reset_n in usb_clock, so their reset crosses no clock. The lane lock (X28) leaves a flip-flop of the receive lane, one
receive cycle after the lock that clears the classifier, so it is high in
every cycle in which the lane delivers a word. The gearing heartbeat of each
bank with a CLKDIVF (X29) is the top bit of a count in the half-rate clock,
and it crosses into the transmit word clock in three stages like the clock
monitor toggle. The gearing ready flag (X30) is a register of the start-up
sequencer with a lib_sync of its own in every domain that waits for it. The STOP input of ECLKSYNCB and the RST input of CLKDIVF are driven
straight by sequencer registers. They have no clock at the primitive, and
their timing is set by the steps of the sequence (section 7.2).

The rule is checked on the synthesized netlist by ``make check-domains``
(scripts/crossing_domains.py). The cone of logic behind every input of a
flip-flop, block RAM, distributed RAM write port and I/O register is traced
back to registers, RAM outputs and pins, and the check fails when a cone
holds a register of another clock domain. Three cases pass: the input is
driven straight by that register, the only cell in between is a one-input
inverter in front of an LSR input, or the register is a RAM that a memory
row of the table names with the same two clocks. A cell, pin or net that the
check does not know is a failure. The reset pin and the PLL lock outputs
carry no clock, so logic may combine them with each other and with
registers of the destination domain. The netlist of the current design
meets the rule.

The receive PLL lock (X11) comes from the PLL itself, with no source
register, and is synchronized in two stages into the transmit word clock, so
it has no routed bound. The locks of the receive PLLs and of both transmit
PLLs also reset the start-up sequencers through a lib_reset_sync in the
transmit word clock. The assertion and the release of a domain reset by its
register bit (X23) are synchronized by the lib_sync of the bit. Both sides of
every handshake copy (X12, X13, X31, X32) see the device reset pin alone,
through a lib_reset_sync in each clock, so their resets cross no clock and a
domain reset never leaves the request and the acknowledge out of step.

A handshake copy takes a new value whenever its last transfer has been
acknowledged and the source value differs from the value held. With a
source period Ts and a destination period Td, the request reaches the
destination register after at most 3 Td, and the acknowledge returns after
at most 3 Ts more, so a transfer takes at most 3 Td + 3 Ts. A change waits
for at most one transfer in progress, and it reaches the destination within
6 Td + 3 Ts. For a configuration copy this is 6 x 20 + 3 x 16.67 = 170 ns.
After a bus reset alone the first transfer can carry a value sampled as the
registers changed, and the reset values follow one transfer later, within
4 Ts + 6 Td = 187 ns, or 10 receive or transmit word cycles, and for the
read delay copy into the SDRAM clock within 4 x 16.67 + 6 x 8 = 115 ns, or
15 SDRAM clocks. A status copy
from a 50 MHz domain reaches the bus side within 6 x 16.67 + 3 x 20 = 160 ns,
or 10 bus cycles, and one from the SDRAM domain within
6 x 16.67 + 3 x 8 = 124 ns, or 8 bus cycles. A single synchronized bit
arrives within 2 bus cycles. These are the bounds of section 7.2.

The crossings inside a RAM (X1, X6, X17, X21 and X22) need no routed bound,
because a word is read at least one read cycle after it was written, far more than the
write to read time of the RAM. The engine may read the elastic bank one
address ahead of the synchronized write count, but it keeps such a read only
when the count has passed the address at the next edge. nextpnr gives
the distributed RAM of X1 and X17 no timing arc from its write clock, so the
check confirms only that no routed path joins the two clocks there. The
SDRAM pin clock drives the sdram_clock pin alone, and the read data are
taken in the SDRAM clock, so no register crosses between the two.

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
               count is cleared once the receive side takes the flush, and the
               transmit copy is zero.
 X7            The receive copy sees the device reset alone and follows the
               transmit count, which the transmit reset and the flush clear.
 X8, X9        The receive side takes the flush only while its clock runs and
               its domain is out of reset. Until the acknowledge returns with a
               zero count, the engine holds the flush and stays in FILLGEN.
 X10, X11      While the transmit side is in reset both sides read as lost.
 X12           The copy keeps its value through a receive or transmit reset,
               because its reset is the device reset. A bus reset alone
               returns the registers to their reset values, which the copy
               then carries like any write. While the destination clock is
               stopped, the latest value waits in the source and is taken
               when the clock runs again.
 X13           The copy keeps following its source through a reset of either
               side other than the device reset. A bus reset alone does not
               clear it.
 X14           The counts are reset only by the device reset, so a domain
               reset adds no count.
 X15           An arm or a trigger is refused with 0x03 while the bus side sees
               the transmit word or SDRAM domain in reset, and a command not
               echoed within 48 bus cycles is withdrawn. After a reset of its
               domain the transmit side takes no command for 16 cycles, so a
               withdrawn command is never carried out later. The echo, the
               sequence and its fields see the device reset alone. A bus reset
               steps the sequence back by two, which the transmit side takes
               as nothing to do. No command is taken until 12 bus cycles after
               the release of a bus reset, nor while the echo copy differs
               from the sequence.
 X16           The bus side sees the domain as in reset and not ready.
 X17 to X20    As X1 to X4.
 X21           Both sides are held in the capture reset while either domain is
               in reset, so a reset of either side ends the capture and clears
               both pointers.
 X22           A reset of the SDRAM side during a readout fills the rest of
               the reply with zero words, and a request taken while the power-up
               sequence is not done is answered with zeros alone. The SDRAM
               side takes a request only after its power-up sequence, and its
               write pointer, which no reset clears, is loaded again at every
               request. A bus reset alone ends the readout at the SDRAM side,
               which takes no request until 31 SDRAM clocks after it sees the
               bus side out of reset.
 X23           Not applicable.
 X24           A receive side in reset reads as not aligned, so its ports
               are handled as lost. The transmit copy resets to not aligned.
 X25           The delay control is reset with the receive side and holds MOVE
               low, so no step is taken while the side is in reset. The delay
               lines have no reset and keep their taps, and the training after
               the release first steps down to tap 0 (section 2.6). A reset
               that asserts while MOVE is high ends the pulse at once, and the
               step then taken can go either way, because DIRECTION changes at
               the same time. The descent to tap 0 covers it.
 X26           The synchronizer is cleared by the transmit reset, which
               reports both sides lost in any case (X10). A receive reset
               leaves it alone. A bus reset alone clears the domain reset
               bits, and a side forced lost by its bit is reported lost until
               its clock has toggled for 256 transmit word cycles after the
               cleared bit has crossed.
 X27           The counts are reset only by the device reset. The recorder's
               copies of them are cleared by the capture reset and catch up
               within eight cycles, before a command can be taken.
 X28           A receive side in reset reads as unlocked, which a running
               capture records as a lane lock loss.
 X29           The heartbeat count sees the device reset alone, through a
               lib_reset_sync in its half-rate clock, and the three stages are
               cleared with the sequencer while reset_n is low or the PLL of
               the bank is unlocked. A receive, transmit or domain reset
               touches neither. While the sequence holds the edge clock, in
               STOP, RESET and RELEASE, the heartbeat stops and the silence
               count is held at 0.
 X30           The ready flag is cleared by the sequencer reset and when the
               heartbeat falls silent in READY. Each domain that waits for it
               takes it through a lib_sync of its own, so the domain reset
               asserts on the 3rd edge of the domain clock after the flag falls
               and is released on the 3rd edge after it rises (section 7.2).
               A reset of a waiting domain leaves the sequencer and its flag
               alone, so it does not restart the start-up.
 X31           The SDRAM side keeps its copy through an SDRAM reset, because
               its reset is the device reset, and the controller takes it in
               the first clock after the release. A bus reset alone returns
               the read delay register to 0x040, which the copy then carries
               like any write.
 X32           The bus side keeps the last result through a bus reset alone.
               An SDRAM reset returns the result to 0, which the copy carries,
               and the new result follows once, at the end of the training or
               its skip.
============= ================================================================

9.1 Reset Domains
-----------------

A reset-domain crossing is a path from a register that a reset clears
asynchronously to a register, RAM write port, I/O register or DDR cell of
the same clock that this reset does not clear. The reset can clear the
source between two edges, inside the setup window of the reader, so that the
bits of a count, its Gray copy or the write enables of the three RAMs of a
lane bank take different steps. The design has none but the row of the
table below. Every domain reset other than the reset pin and the start-up
of a bank is asserted by a register of the domain's own clock (section 7.2),
the flush clears the
elastic bank count at a receive edge, and each capture reset samples the
other domain's flag.

The rule is checked on the synthesized netlist by ``make check-resets``
(scripts/reset_domains.py). The cone behind every input of a flip-flop,
DP16KD write port, distributed RAM write port and DDR cell is traced back to
the source registers of the same clock. The asynchronous causes of a
source's reset are the pins, PLL lock outputs and registers of other clocks
behind its reset net, through reset synchronizers. The check fails when a
source has a cause that does not also reset the reader asynchronously. Three
cases pass. The reset pin clears every count, pointer and flag of the design
and is exempt. A source that drives the first stage of a synchronizer (a
flip-flop that loads on every edge, with no logic in front, and feeds only
such flip-flops of the same clock) is taken as a crossing, like a source of
another clock, which the checks of this section cover. A violation that a
row of constraints/reset_crossings.csv names is accepted and reported with
its row, and a row that names no violation fails the check. The accepted row
is listed in the following table.

===== ==================================== ==========================================================
 No.   Crossing                             Reason
===== ==================================== ==========================================================
 R1    receive bank crossing RAM, written   The start-up sequencer resets the half-rate domain of its
       by a half-rate domain that the       bank at once, with the DDR cells (section 7.2), so a
       start-up resets at once              write that it meets can leave one entry mixed. The same
                                            sequencer reset holds the read side of the crossing in
                                            reset from the third edge of its clock until the start-up
                                            is done, and both pointers restart at zero, so the entry
                                            is written again before it is read.
===== ==================================== ==========================================================

The start-up sequencer is the one block that takes a PLL lock at once, so
that it stops its edge clock at once. Its ready flag reaches every domain,
the clock monitor included, through a lib_sync, and its DDR cell reset
reaches the half-rate domain of its bank through a lib_reset_sync.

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
1.28 us / 64.25 ns = 19.9 columns. Words arrive a block at a time, and the
64 characters include any difference between the block phases of the lanes,
so the lanes are at most 20 columns apart. The deskew window of 29 columns
covers this with one column for the time at which a marker is recorded. It is 29 x 4 = 116 receive word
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

In 257b mode each side adds up to one block of 514 ns, because a block fills before it is read and empties as it is sent.
The fixed latency is then about 0.94 + 2 x 0.514 = 1.97 us, and a column of
level lasts 64.25 ns. The earliest lane waits in the deskew bank for the
latest, 64 characters or 1.28 us more. The totals are given in the following
table.

======================================= =================== ===================
 Item                                    8b/10b              257b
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
watermark register value in 8b/10b mode. The top-level tests measure at most
3.14 us in 8b/10b and 3.81 us in 257b with 64 characters of skew at the
default watermarks, below these totals because the skew of the tests'
lanes and the block phases rarely add up to the worst case. In 257b mode it holds up to a
watermark of 27 columns, which is why section 4 caps the 257b watermark at
27.

10.7 Output Lane Skew
---------------------

The four transmit lanes of a port take one load pulse, one transmit bank
crossing and one gearbox, so they leave the logic in the same cycle. Their
remaining skew is that of the edge clock and the output buffers of one bank,
assumed below 0.5 ns, against the limit of one character (20 ns). In 257b
mode the four transcoders of a port share the block schedule of the port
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
The controller is built from them, and the SDRAM model of the testbench
checks every command against them.

=================================== ============ ==========
 Parameter                           Assumed      Clocks
=================================== ============ ==========
 precharge time tRP                  24 ns        3
 activate to command tRCD            24 ns        3
 refresh cycle time tRFC             72 ns        9
 write recovery tWR                  16 ns        2
 CAS latency                                      3
 activate to precharge tRAS          42 ns        6
 activate to activate, one bank tRC  60 ns        8
 activate to activate, two banks     12 ns        2
 tRRD
 mode register to command tMRD                    2
 longest row open time               120 us
 read data valid after the clock     6 ns
 edge, with the board
 wait after power and clock are      100 us       12,500
 stable
 AUTO REFRESH commands in the        8
 power-up sequence
 refresh interval, mean              7.8125 us    976.5
 refresh commands postponed or       8
 pulled in, at most
=================================== ============ ==========

The part needs 8,192 refresh commands in 64 ms. The controller issues one
every 975 clocks, or 7.80 us, which is 8,205 in 64 ms. A refresh lets the
burst on the bus finish and waits out its write recovery, closes every bank,
refreshes and opens the capture row again. Counted from the WRITE before
it, the next WRITE follows after 8 + tWR - 1 + tRP + tRFC + tRCD = 24
clocks instead of 8, so a refresh costs at least 16 clocks. A stream of
200,000 words in the unit testbench loses 3,426 clocks to 208 refreshes,
16.5 clocks each, so refresh takes 16.5 / 975 = 1.7% of the clocks.

Captured data fill the ring in address order, and a row of 512 words takes
64 BL8 bursts or 512 clocks. Consecutive rows lie in the four banks in turn,
so the next row is activated during the last bursts of the current one and
a row change costs nothing. Without that overlap it would cost
tWR + tRP + tRCD = 8 clocks per row, or 1.6%.

The write efficiency is therefore 98.3%, or 491 MB/s, well above the
350 MB/s assumed by the requirements. The unit testbench measures it on a
stream that offers a word at every clock, and fails below 96.9%. A row
change that loses its overlap at every row would bring it to 96.7%.

10.10 Capture FIFO
------------------

The capture FIFO carries entries of 146 bits, a tag of 2 bits and half a
unit of 144 bits, which is exactly one column record. A column pair, a single
column and an event unit take two entries each, a padding unit none, and
every group one entry for its header. The FIFO is nine DP16KD in 1,024 x 18
mode. A block costs the same at any depth up to 1,024, so the FIFO holds
1,024 entries.

Refresh has priority over the capture, and the FIFO absorbs the stall. The
longest stall is a refresh, a row change without overlap and a burst in
progress, 15 + 8 + 8 = 31 clocks or 248 ns. The header of a group holds the
codes of all 16 units and is sent before them, so a group can pass to the
SDRAM clock only once it is complete. Its header is written when the next
unit is taken or when the capture stops. The depth needed at the highest
capture rate of section 10.8, 295 MB/s or 73.75 M words/s, which is
16.4 M entries/s at 4.5 words per entry, is derived in the following table.

========== =================================================================
 Entries    Item
========== =================================================================
 33         a complete group, its header and 16 units of two entries
 2          the next unit, which releases the header
 4.1        arrivals during the longest stall, 248 ns x 16.4 M/s
 1.8        arrivals while the counts cross, four transmit word cycles and
            four SDRAM clocks
 3          kept in hand, because the free count is registered and one unit
            of up to three entries can be taken in the cycle it trails
 43.9       total, so 44 entries or 22 units
========== =================================================================

A FIFO of 16 units could not hold one complete group, so the FIFO must be
larger. The 1,024 entries leave about 980 for bursts. The unit testbench
measures 159 clocks per group from a full FIFO with a stall of 31 clocks in
every 976, so the ring writer sends a group in about 154 clocks when the
controller is ready, 118 M words/s or 26.8 M entries/s. The recorder writes
at most one entry per transmit word cycle, 50 M entries/s. A burst at that
rate fills the spare entries after 980 / (50 - 26.8) M/s = 42 us. A unit
that finds the FIFO full is dropped, and an overrun record marks the gap
(Elasticity Subsystem Interface, section 5.3).

10.11 Readout Time
------------------

The ring holds 16,777,080 words, or 67,108,320 bytes. The bridge moves one
byte per 60 MHz cycle, 60 MB/s at its peak, which reads the ring in 1.12 s.
At an assumed 67% efficiency of the USB link the rate is 40 MB/s and the
readout takes 1.68 s.

11 Trace, SDRAM and Bridge
==========================

The trace unit records one port into a ring in the SDRAM, the SDRAM
controller writes the ring and reads it back for the bulk readout, and the
bridge carries the register accesses and the readout to the host.
Elasticity Subsystem Interface, sections 2 to 5, gives their behaviour at the
pins and registers.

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

The unit spans three clock domains. Its blocks are listed in the following
table.

=================== =============== ==============================================
 Block               Clock           Function
=================== =============== ==============================================
 trace_control       usb_clock       commands of the register block, status and
                                     stop address
 trace_recorder      tx_word_clock   port selection, receive event counts,
                                     trigger and the records of each cycle
 trace_packer        tx_word_clock   event records, units, groups and FIFO writes
 trace_fifo          both            capture FIFO of section 10.10
 trace_ring_writer   SDRAM clock     groups in address order to the SDRAM
                                     controller
=================== =============== ==============================================

Commands. An arm or a trigger needs the transmit word and SDRAM domains. It
is refused with status 0x03 and has no effect while either domain is in
reset, as the bus side sees it through a two-stage synchronizer of the
domain's reset. A stop is never refused, because a reset of either domain
ends the capture anyway. An arm while a capture runs, a trigger while none
runs and a second trigger complete with 0x00 and have no effect. A command
crosses to the transmit word clock as a 2-bit Gray sequence count, with its
fields held from one bus cycle before the count steps until the answer. It
completes when the count comes back as the echo in the status copy. The echo
sees the device reset alone, and after a reset of its domain the transmit
side takes no command for 16 cycles, so a command that the bus side has
withdrawn is never carried out later. A command not echoed within 48 bus
cycles is refused, which keeps trace_done within 64 bus cycles of the
request.

Records. The arm clears the time and the column count, and recording starts
within two transmit word cycles. Each record takes the time of the transmit
word cycle in which it is recorded, as listed in the following table.

=========================================== =================================================
 Source                                      Cycle of the record
=========================================== =================================================
 column sent and deleted column,             the cycle of tx_word_load, the deleted column
 deletion, insertion, underflow, overflow,   first
 abort, lost drain
 side lost, side present                     the cycle in which lost of the side of the
                                             recorded port shows the change
 misaligned marker, marker spacing,          the cycle in which the change leaves the
 dropped column, coding error, lane lock     two-stage synchronizer, two cycles after it
 lost, bank error                            when the clocks are in step, with at most one
                                             record per count and cycle
 trigger bit                                 the cycle in which the command is taken
=========================================== =================================================

The column number of an event is that of the first column recorded in or
after its cycle. The records of one cycle are ordered by kind and, for one
kind, by lane, and the trigger record comes last. A lane lock loss is a
falling lock bit. A bank error is an uncorrectable word read from the deskew
or the elastic bank of a lane (section 4). Both banks of a lane share one
record per cycle, so an elastic bank error that meets a deskew bank error of
its lane is recorded one cycle later.

Trigger. Bits 0 to 12 and 15 of the trigger mask select event kinds. For a compare
trigger every column record is compared, and when both columns of a deletion
slot match the deleted one triggers. The trigger column is the matching
column, or for the trigger bit and an event trigger the first column
recorded in or after the trigger cycle. The capture records every column up
to the trigger column plus the post-trigger count and the events of the cycle
of that column, and then stops. A stop request ends the capture before the
cycle in which it is taken.

Units. A column record is written in the cycle in which it is recorded,
into the unit of its pair, so an event unit never falls between the two
columns of a pair. The events of one cycle enter a batch queue of 16 cycles
as one entry. Their records leave the queue in order, one per cycle, into
the event unit under assembly, each two cycles after its own cycle at the
earliest and only while that unit holds fewer than four records and is not
being written. The unit is written at the first unit boundary at which it
holds four records or no record of an earlier cycle waits in the queue. A
cycle is a unit boundary when none of its column records starts a unit, no
pair is half filled at its end, and the capture FIFO has taken the last
event unit and any due group header in earlier cycles. The FIFO takes one
entry per cycle, in this order: the first column record of the cycle, the
second column record of an earlier cycle, the two halves of an event unit, and a
group header, which is due once the first unit of the next group has been
taken. A cycle whose events find the batch queue full loses them, and a
unit that finds the FIFO full is dropped. Both losses are counted in an
overrun record. After a dropped unit every further unit is dropped until
the overrun unit has been written, so the overrun record comes before every
unit recorded after the gap.

Stop. When the capture stops, a pair with one column becomes a single column
unit, the waiting events and any overrun record are written, and the last
group is completed with padding units and marked as the last in its FIFO
entry. The ring writer sends capture_last with the last word of that group.
On capture_flushed it takes capture_address as the stop address and reports
the capture as stopped. A capture that stops before any unit is written ends
with one group of padding units.

Resets and status. Both sides of the capture path leave reset only when both
domains are out of reset. A reset of either domain therefore ends a capture
and clears both FIFO pointers, and the ring keeps nothing usable. The status
comes from two handshake copies, one from each domain, whose source sides see
the device reset alone. The bus side reads the status as 0 while either
domain is in reset and for 15 bus cycles after both have left it, until both
copies are fresh. A capture runs from the arm until the SDRAM side reports
it stopped, including the time in which the SDRAM side has not yet taken the
arm.

A bus reset alone leaves the capture as it is. The command sequence, its
fields, both sides of the two status copies and the bus side's view of the
domain resets see the device reset alone, so the sequence keeps its value
and the status keeps following the capture. While the bus reset lasts, the
sequence steps back by two. The transmit side stands at the sequence or one
step behind it, so it takes this step as nothing to do, and a command cut by
the reset is either carried out before the step or not at all. A command is
taken from the twelfth bus edge after the release and only once the echo
copy equals the sequence. A command that arrives earlier waits in the bus
side. The wait covers a transmit or SDRAM domain reset that overlaps the
bus reset, after which the transmit side answers the step only once it is
primed, so the next command can never be skipped as part of the step.

11.2 SDRAM Controller
---------------------

The SDRAM is a 16M x 32 SDR part of four banks of 8,192 rows of 512 columns,
clocked at 125 MHz. A 24-bit word address holds the column in bits 8:0, the
bank in bits 10:9 and the row in bits 23:11, so consecutive rows fall into
the four banks in turn. The controller writes the capture as a ring with BL8
bursts and CAS latency 3, and refreshes the part 8,192 times in 64 ms with
priority over the capture. The ring holds 115,704 groups of 145 words, or
16,777,080 words from address 0, and the last 136 words of the part are not
written. Read data are taken at the falling edge of the SDRAM clock by the
registers in the data pins' I/O cells, each behind an input delay line
(section 11.2.8). After the SDRAM reset the controller runs the power-up
sequence of the part, loads its mode register and trains the tap of the
delay lines (section 11.2.9) before it takes a capture word or a readout
request.

The controller (sdram_controller) runs in the SDRAM clock with the SDRAM
reset. It contains the read training (sdram_training) and the readout
crossing (sdram_readout), whose bus side runs in usb_clock with the bus
reset. Its ports are listed in the following table.

================================ ====== ========= ==============================================
 Port                             Dir.   Clock     Function
================================ ====== ========= ==============================================
 clock, reset_n                   in     SDRAM     SDRAM clock and SDRAM reset
 capture_arm                      in     SDRAM     pulse, the next word goes to address 0 and
                                                   the wrapped flag clears
 capture_word[31:0]               in     SDRAM     capture word
 capture_valid                    in     SDRAM     a word is offered, and it moves in a clock
                                                   with capture_ready high and capture_arm low
 capture_last                     in     SDRAM     with the last word of a stopped capture
 capture_ready                    out    SDRAM     register, the controller takes a word
 capture_address[23:0]            out    SDRAM     address of the next word taken
 capture_wrapped                  out    SDRAM     the ring has been written around since the
                                                   arm
 capture_flushed                  out    SDRAM     pulse, every word up to capture_last is in
                                                   the part
 stall                            in     SDRAM     holds new capture bursts back, for tests,
                                                   tied low in the design
 usb_clock, bus_reset_n           in     bus       bus clock and bus reset
 readout_request                  in     bus       pulse that starts a readout
 readout_address[23:0]            in     bus       first word, taken with the request
 readout_length[24:0]             in     bus       1 to 16,777,216 words, taken with the
                                                   request
 readout_word[31:0]               out    bus       readout word
 readout_valid                    out    bus       a word is offered, and it moves in a clock
                                                   with readout_ready high
 readout_ready                    in     bus       the bridge takes a word
 readout_available                out    bus       the power-up sequence and the read training
                                                   are done and the SDRAM side is out of reset
 training_off, fixed_tap[6:0]     in     SDRAM     copy of the read delay register, taken in
                                                   the first clock after the SDRAM reset
 training_tap[6:0]                out    SDRAM     tap in use (section 11.2.9)
 training_width[7:0]              out    SDRAM     longest run of passing taps
 training_done, training_failed,  out    SDRAM     result flags of the read training register
 training_skipped
 in_service                       out    SDRAM     register, low in the SDRAM reset and after a
                                                   failed training, the SDRAM reset of the
                                                   trace unit
 delay_load, delay_move,          out    SDRAM     registers, common control of the 32 data pin
 delay_increase                                    delay lines
 cke, cs_n, ras_n, cas_n, we_n    out    SDRAM     command pins
 ba[1:0], a[12:0]                 out    SDRAM     bank and address pins
 dqm[3:0]                         out    SDRAM     byte masks
 dq_out[31:0]                     out    SDRAM     write data
 dq_tristate[31:0]                out    SDRAM     tristate control of each data pin, high
                                                   releases the pin
 dq_in[31:0]                      in     SDRAM     data pins behind their delay lines
================================ ====== ========= ==============================================

11.2.1 Power-Up
~~~~~~~~~~~~~~~

In reset the pins hold CKE low, INHIBIT, DQM high and the data bus
released. After the reset the controller waits 12,500 clocks, or 100 us,
and raises CKE halfway through the wait under NOP. It then issues
PRECHARGE ALL, eight AUTO REFRESH commands tRFC apart and LOAD MODE REGISTER
with 0x033, which selects burst length 8, sequential bursts, CAS latency 3
and burst writes. The part is ready 100.6 us after the reset release, and
the read training follows (section 11.2.9). Refresh runs from the end of
the sequence. A reset during operation drops CKE at once, refresh stops and
the contents of the ring are lost (section 7.2), so the whole sequence runs
again.

11.2.2 Command Choice
~~~~~~~~~~~~~~~~~~~~~

A command is chosen in one clock, held in the command register in the next,
and reaches the pin registers and the bank state at the end of that clock.
No command is chosen while one is held. Commands are therefore at least two
clocks apart, and every choice sees the state after the last command. Each
candidate command is checked against the bank state and the waits of the
next clock and registered as a flag, so the choice itself is a priority
among flags. The candidates are listed in the following table, highest
priority first.

========== ================================ ===================================================
 Priority   Candidate                        Condition
========== ================================ ===================================================
 1          PRECHARGE ALL                    a refresh is owed, a bank is open and every bank
                                             is past tRAS, its write recovery and its READ
 2          AUTO REFRESH                     a refresh is owed and every bank is closed and
                                             past tRP and tRFC
 3          WRITE                            a capture burst is due, its row is open, tRCD
                                             has passed, 8 clocks have passed since the last
                                             READ or WRITE and 12 since the last READ
 4          PRECHARGE or ACTIVE of the       a capture burst is due and its bank holds
            capture row                      another row or none
 5          READ                             a readout burst is wanted, no capture burst is
                                             due, its row is open and tRCD and 8 clocks
                                             since the last READ or WRITE have passed
 6          PRECHARGE or ACTIVE of the       as 5, with its bank holding another row or none
            readout row
 7          PRECHARGE or ACTIVE of the       the capture is in the last four bursts of its
            next capture row                 row and no WRITE can be chosen in the next clock
========== ================================ ===================================================

A wait is a counter per bank or for the part, loaded with its figure less
two when its command reaches the pins. The bank of a WRITE may be
precharged 9 clocks after it, at the end of its write recovery, and the
bank of a READ 8 clocks after it. A WRITE waits 12 clocks after a READ, so
that its data never meet the last read beat on the bus. No candidate other
than a refresh is taken while a refresh is owed.

11.2.3 Refresh
~~~~~~~~~~~~~~

A counter adds an owed refresh every 975 clocks from the end of the
power-up sequence. The owed count is kept, so a refresh that waits is never
lost, and in operation it stays at one. A refresh waits for the burst on
the bus and its write recovery, closes every bank and refreshes. The capture
buffer of the controller and the capture FIFO take the stall (section
10.10).

11.2.4 Capture Writes
~~~~~~~~~~~~~~~~~~~~~

Capture words enter a buffer of 16 words and receive the address
capture_address, which counts to 16,777,079 and returns to 0 with
capture_wrapped set. capture_ready is a register. It is low during the
power-up sequence, from the clock after the buffer reaches 15 words, and
from the clock after capture_arm until that arm has taken effect. A word
offered in the clock of capture_arm does not move, so it belongs to the new
capture. A burst is due when the buffer holds the words to the end of the
eight-word block of its oldest word. Its WRITE carries the column of the
block, and its words follow on the data pins in the same clock and the seven
after it.

After capture_last every word in the buffer is written, and the words of
the last burst beyond the end of the capture are masked by DQM.
capture_flushed pulses in the clock after the last data beat. An arm takes
effect once the buffer is empty, so words left by a capture that ended
without capture_last are written at their addresses first. While stall is
high no new WRITE is chosen, the buffer fills and capture_ready falls, and
refresh goes on.

The ring writer is placed in the middle of the die and the controller next
to the SDRAM pins on the top edge, so a register slice (capture_slice)
between them gives the crossing a clock of its own. It runs in the SDRAM
clock with the SDRAM reset, which empties it. Every signal between the ring
writer and the slice and between the slice and the controller leaves a
flip-flop, and the handshake rule of the controller ports holds on both
sides of the slice. The slice registers the word with its valid and last
bits, keeps a skid entry of one word for the clock in which the controller's
ready falls, and offers its own ready from a register, so a word can pass
in every clock. An arm waits in the slice until every word taken before it
has reached the controller, and the slice takes no word while the arm
waits. The delays that the slice adds are given in the following table.

============================================== ==================================
 Signal                                         Delay in SDRAM clocks
============================================== ==================================
 word, from the ring writer to the controller   1
 capture_arm                                    1, or more while earlier words
                                                wait in the slice
 capture_address, capture_wrapped and           1
 capture_flushed, back to the ring writer
============================================== ==================================

The controller clears capture_wrapped only when the arm takes effect, so the
ring writer ignores the flag from its arm until it has seen the flag low.
The capture FIFO registers the output of its block RAM next to the RAM, so
an entry reaches the ring writer's logic three clocks after its read. The
FIFO registers two comparisons of the synchronized published count, one
with the read pointer and one with the pointer after a read, and the read
enable chooses between them by the read of the previous clock, so that
the read enable of the nine RAMs depends on registers through that choice
and the request count of the ring writer alone. A published entry can be read three SDRAM clocks after its count
reaches the synchronizer, one clock later than with a direct comparison.

11.2.5 Bank Interleave
~~~~~~~~~~~~~~~~~~~~~~

When the oldest buffered word lies in the last 32 words of its row, the
controller prepares the next row of the ring, with a PRECHARGE of its bank
if another row is open there and then its ACTIVE. Both go into the free
command slots between the WRITE commands, never into the clock before a
WRITE can be chosen, so the next WRITE finds its row open. A row stays open
after the capture has moved on, until a refresh or a row change in its bank
closes it. The last row of the ring holds 376 words, and the change from it
to address 0 is not prepared ahead, which costs one row change per pass of
the ring.

11.2.6 Reads and Read Capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout asks for bursts of eight words from the eight-word block that
holds the readout address. A READ carries the column of its block and is
chosen when no capture burst is due. DQM stays low outside write bursts
from the end of the power-up sequence, so no read beat is masked. The
register in each data pin's I/O cell samples at the falling edge of the
SDRAM clock, and a fabric register (read_word) takes the word at the next
rising edge. With the READ on the pins from edge p, the read register takes
beat k at the falling edge p + 4.5 + k (section 11.2.8), and read_word
holds it from rising edge p + 5 + k. The read pipeline from the READ to
read_word therefore keeps its length of five clocks, the same as with the
rising-edge capture of commit bc90e46. The path from the read register to
read_word is a half-cycle path of 4 ns. Out of context, where the read
register is a fabric flip-flop, nextpnr times it from the falling edge. In
the full design the register sits in the I/O cell, whose registers
nextpnr 0.11 times from the rising edge alone, so the routed reports take
the path as a full clock and do not check its 4 ns.

11.2.7 Readout Crossing
~~~~~~~~~~~~~~~~~~~~~~~

The bus side takes readout_request with its address and length, and hands
them with its own FIFO read pointer to the SDRAM side by a four-phase
request and acknowledge. The SDRAM side takes a request only after the
power-up sequence, loads its FIFO write pointer from the bus side's read
pointer and raises the acknowledge a clock later. It asks for one burst
after another while the FIFO has room for eight more words, and writes
every word of every burst into the FIFO of 512 words, two DP16KD, with
Gray-coded pointers (crossing X22). The bus side drops the words before the
readout address, hands over exactly readout_length words, and leaves the
rest of the last burst, which the pointer load of the next request
discards.

readout_available is the end of the power-up sequence synchronized into the
bus clock. When it falls during a readout, the bus side hands over the
remaining words as zero, and a request taken while it is low is answered
with zeros alone. Every SDRAM reset is seen, because the power-up sequence
that follows it lasts far longer than the synchronizer. The FIFO write
pointer is not cleared by the SDRAM reset, because a pointer that jumps to
zero could be read as a valid level by a bus side still running. It is
loaded again at the next request.

A bus reset alone clears the bus side and drops the reply. The SDRAM side
sees it through a bus flag that the bus reset clears, taken in two stages.
While the flag is low it asks for no burst and ends the readout, and it
takes no request until 31 SDRAM clocks after the flag is high again. Every
burst that the controller had already chosen has landed in the FIFO by then,
so the next readout is served in full from its own pointer.

11.2.8 Pins, Size and Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command, address and mask register drives its pin alone and can be
placed in the I/O cell of its pin. Each data pin has a write data register,
a tristate register and a read register of its own in its I/O cell, all on
the SDRAM clock, because an ECP5 I/O cell has one clock and one set or
reset for its registers. The read and write data registers therefore take
the SDRAM reset as well. The cell inverts the clock of its input register
and of its output registers separately (CLKIMUX and CLKOMUX), so the read
register samples at the falling edge while the write data and tristate
registers stay on the rising edge with the command, address and mask
registers. An input delay line (lib_delay_line on DELAYF) is placed in the
same cell between the buffer and the read register, with its output delay
disabled (OUTDEL), so write data and tristate control leave undelayed. One
load, move and direction control from the controller drives all 32 delay
lines, which therefore always hold the same tap.

The four mask registers share one value, as do the 32 tristate registers,
and every copy is kept in synthesis so that each can sit in its own I/O
cell. The data pads are BB buffers (lib_bidir_pad), so that each tristate
register drives its buffer directly, with no inverter between. The write
data registers load on every edge, because the output and tristate
registers of an I/O cell share one clock enable.

``make sdram-io`` packs the controller with its pads and delay lines on the
pins of the pin plan, with the attribute syn_useioff set on these 120
registers, and reads the packed netlist. Each of the 32 data pin cells
must hold the delay and all three registers, with FF.INREGMODE FF, CLKIMUX
INV, OUTREG and TSREG in FF mode and CLKOMUX CLK, and each of the 24
command cells its output register. nextpnr 0.11 reports the data pin cells
by the name of their delay, as in the following line, and uses 56 of the
141 SIOLOGIC.

::

    Info: IOLOGIC component g_sdram_dq[0].u_delay.u_delay connected to PIO Bel X31/Y0/PIOB

The delay alone already gives a data pin its cell, so the count of cells
cannot show a read register left in the fabric. The target therefore packs
a second copy with one read register unmarked and requires the check to
fail on it. The full-design synthesis sets the attribute on the same
registers, found by the same rule through the delay line, and stops when
it finds another number.

The sdram_clock pin is driven by PLL_LR CLKOS3 through a DCCA, on a global
network of its own, 5.0 ns behind the controller clock (CPHASE 2 and
FPHASE 4 against CPHASE 0 and FPHASE 0 of CLKOS2, both with divider 4 at a
VCO of 500 MHz, 2.5 VCO periods of 2 ns). The relative phase of two outputs
with the same divider does not depend on the convention for CPHASE. The
part takes a command or a write beat at the sdram_clock edge nominally
5.0 ns after the controller edge that launched it. With the READ on the
pins from controller edge p, the read registers take beat k at the falling
edge p + 4.5 + k. Without pin delays, the beat that the part drives after
its clock edge S is taken at the controller falling edge S + 15.0 ns.

At the typical values of the assumed figures of Elasticity Subsystem
Interface, section 1.4 (t_g 1.0 ns, t_ob 2.5 ns, b 0.5 ns, t_ib 0.85 ns),
the beat driven after S is valid at the FPGA pad from S + tAC + t_g + t_ob
+ 2b + t_ib = S + 10.75 ns until one period plus tOH later, S + 16.05 ns.
With the delay lines at their middle tap (64, 1.6 ns) the window reaches
the read register from S + 12.35 ns to S + 17.65 ns, and the capture edge
at S + 15.0 ns lies in its middle. Against the rising-edge capture at P =
3.75 ns of commit bc90e46, the capture edge moved 4 ns later and the part's
clock 1.25 ns later. The later part clock adds 1.25 ns to the setup margin
of the commands and write data at the part and takes 1.25 ns from their
hold margin, which were 0.90 ns and 3.00 ns. The timing budget of the pins
is given in Elasticity Subsystem Interface, section 1.4.

Out of context the controller with the read training (commit 9ac3dec)
takes the resources and reaches the clock frequencies given in the
following table (``make sdram-ooc``, static placer, seeds 1 and 2), beside
the figures of commit bc90e46. The read registers are fabric flip-flops on
the falling edge there, and the critical path of the SDRAM clock is a
rising-edge path on both seeds.

=================================== ================== ================== =====================
 Item                                Commit 9ac3dec     Commit bc90e46     Target or estimate
=================================== ================== ================== =====================
 LUTs, with carry and RAM LUTs       1,512              1,267              1,500
 flip-flops                          903                809
 DP16KD                              2                  2                  2
 SDRAM clock                         185.4, 180.3 MHz   172.2, 183.8 MHz   166.7 MHz
 bus clock                           218.8, 192.4 MHz   192.4, 189.5 MHz   80 MHz
=================================== ================== ================== =====================

The controller now exceeds the estimate of 1,500 LUTs by 12.

11.2.9 Read Training
~~~~~~~~~~~~~~~~~~~~

After each power-up sequence the controller trains the tap of the 32 data
pin delay lines before it takes a capture word or a readout request. Each
delay line (DELAYF) has 128 taps of an assumed 25 ps, 3.2 ns in all, and
all 32 share one control, so a tap is judged on all pins at once.

The training puts one burst of the pattern in the following table into the
write buffer, and the burst is written to word addresses 0 to 7 through the
normal command choice. Every pin toggles between the first four beats. In
the last four each pin carries bits 4:1 of its own index, so that no two
pins share a code across the burst and a short or a swap between pins
fails as well.

====== ============ ====== ============
 Beat   Word         Beat   Word
====== ============ ====== ============
 0      0x5555AAAA   4      0xCCCCCCCC
 1      0xAAAA5555   5      0xF0F0F0F0
 2      0x5555AAAA   6      0xFF00FF00
 3      0xAAAA5555   7      0xFFFF0000
====== ============ ====== ============

Once the burst is written the controller loads tap 0 and then, for every
tap from 0 to 127, reads the burst back and compares all eight beats. A
tap passes when all eight beats match on all pins. The READ is a candidate
of the normal command choice at address 0, so refresh keeps its priority
and the timing rules of section 11.2.2 hold. A move pulse is high for one
clock and low for at least one, and the cell steps at its falling edge.
LOADN, MOVE and DIRECTION have no clock in the cell, so all three leave
flip-flops. The next READ reaches the pins at least four clocks after the
step, and its first beat reaches the read registers 4.5 clocks later.

The longest run of passing taps is taken, the first one on a tie, and the
chosen tap is the first tap of the run plus half the distance to its last,
rounded down, as in the lanes (section 2.6). The controller loads tap 0
again, steps up to the chosen tap and reads the burst once more. When that
read matches, the training has passed. The controller then acts as if
armed, so the first capture starts at address 0 and overwrites the pattern,
and capture_ready and readout_available may rise. Status bit 27 falls a few
bus clocks later.

A tap takes about 20 clocks: the step, the READ chosen three clocks later,
the five clocks to read_word and the eight beats. The sweep of 128 taps
therefore takes about 20.5 us, the steps to the chosen tap at most 0.25 us
for every 16 taps, and the whole training 20.8 to 22.6 us in the unit
testbench, well under 100 us. With the power-up sequence, status bit 27
falls about 123 us after the release of the SDRAM reset (122.6 us with
all taps passing).

The data window at the read register is one period plus tOH less tAC, t_su
and t_h long, 8.0 + 2.7 - 5.4 - 0.8 = 4.5 ns with the assumed figures,
which is longer than the delay line. Every tap passes at the typical values
(section 11.2.8).

After training the window can still move either way by the drift d of the
buffer, network and delay line delays and by the duty-cycle error e of the
falling capture edge, 0.3 and 0.4 ns with the assumed figures of Elasticity
Subsystem Interface, section 1.4. No retraining follows either, so the
chosen tap must lie at least d + e = 0.70 ns (28 taps) inside both ends of
the run. The chosen tap of a run of L taps lies (L - 1) / 2 taps, rounded
down, from its first tap and at least as far from its last. The shortest
run that the training accepts is therefore

::

    L_min = 2 (d + e) / t_tap + 1 = 2 x 0.70 / 0.025 + 1 = 57 taps

and a run of 56 taps or fewer fails. The jitter J between CLKOS2 and
CLKOS3 is left out of L_min, because it acts during the sweep as it does
in service and does not move the window after training. The budget keeps
2 J in the spread S, which narrows the run on both sides. Note that each
tap is judged on one burst of eight beats, so a tap at an end of the run
can pass on an edge that carries less than the full jitter, and L_min does
not cover that case.

Over the corners of the assumed figures the centre of the data window moves
across 6.2 ns of delay (Elasticity Subsystem Interface, section 1.4), about
twice the 3.175 ns of the line. At the fast corner (t_ob 1.5 ns, t_ib 0.5
ns, both board delays 0.4 ns, A -0.45 ns, phase error -0.25 ns, e +0.4 ns,
t_di 0.1 ns) only taps 118 to 127 pass, a run of 10 taps, even with no
spread between pins. At the slow corner (t_ob 3.5 ns, t_ib 1.2 ns, both
board delays 0.6 ns, A 0.95 ns, phase error +0.25 ns, e -0.4 ns, t_di 0.5
ns) the run is cut by tap 0 and covers taps 0 to 50. t_g cancels, and of the
256 corners that remain 24 give a run below 57 taps with no spread between
pins and 74 with the full spread S of the budget. Where the delay line
cannot hold the window in this way, the training fails and the SDRAM side
stays out of service, so the shortfall of the budget shows at power-up as a
failed training instead of as wrong data in service.

The training fails when no run reaches L_min or when the read at the
chosen tap does not match. The controller then keeps capture_ready
and readout_available low and drops in_service, which the trace unit takes
as its SDRAM reset. Status bit 27 stays 1, and an arm or a bulk readout is
answered 0x03, until an SDRAM reset (the domain reset bit, a PLL_LR relock
or the device reset) runs the power-up sequence and the training again.
The delay lines are left at tap 127, or at the chosen tap when its read
failed.

When the training off bit of the read delay register is set, the controller
loads tap 0, steps to the tap of that register and goes into service
without a READ. The register reaches the SDRAM clock through a handshake
copy (config_sync, u_read_delay_copy), and the controller takes the copy in
the first clock after the SDRAM reset, so a change takes effect at the next
power-up sequence. The result returns to the bus clock through a second
copy (u_read_training_copy). The tap, the width and the three flags are
set together in the clock in which the training or its skip ends, so the
read training register reads 0 from an SDRAM reset until then and changes
once. The fields of both registers are given in Elasticity Subsystem
Interface, section 3.3.

The SDRAM side of both copies sees the device reset alone, through a
lib_reset_sync in the SDRAM clock, because the controller must find the
copy in place in the first clock after an SDRAM reset. The bus side of both
copies is reset by bus_config_reset_n, the device reset alone, as in every
other handshake copy (section 9). A bus reset alone therefore leaves the
result copy as it was, so the read training register keeps its value. It
returns the read delay register to 0x040, and the read delay copy carries
that value to the SDRAM side like a write, within 4 Ts + 6 Td = 4 x 16.67 +
6 x 8 = 115 ns of the assertion. The next SDRAM reset then trains with the
delay setting that the register reads.

In the zero-delay simulation the read window at the pads runs from S +
10.75 ns + o to S + 16.05 ns + o, where o is the read offset of the SDRAM
model, and the capture edge is at S + 15.0 ns. Tap k delays the data by k x
25 ps, so it passes when -1.05 ns - o < k x 0.025 ns < 4.25 ns - o. The
runs at the offsets used by the unit and top-level tests follow from this
and are given in the following table. Tap 64 is the reset tap of the read
delay register.

============== ============ ====== ========== ========= ========
 Offset o       Passing      Run    Training   0x0218    Tap 64
============== ============ ====== ========== ========= ========
 0              0 to 127     128    tap 63     0x1803F   passes
 +2.010 ns      0 to 89      90     tap 44     0x15A2C   passes
 +2.710 ns      0 to 61      62     tap 30     0x13E1E   fails
 -2.710 ns      67 to 127    61     tap 97     0x13D61   fails
 -2.810 ns      71 to 127    57     tap 99     0x13963   fails
 -2.835 ns      72 to 127    56     fails      0x33863   fails
 -3.010 ns      79 to 127    49     fails      0x33167   fails
 -3.510 ns      99 to 127    29     fails      0x31D71   fails
 +3.510 ns      0 to 29      30     fails      0x31E0E   fails
 -3.985 ns      118 to 127   10     fails      0x30A7A   fails
 -6.000 ns      none         0      fails      0x30000   fails
============== ============ ====== ========== ========= ========

The unit testbench gives the read data the window of the typical figures
at the pads (new data from S + 10.75 ns, the previous beat held until the
next edge plus 8.05 ns, all bits wrong in between) and passes them
through the behavioural delay lines. It moves the window by an offset that
meets no tap boundary and compares the result with a reference that judges
each tap from the window. The results are given in the following table
(``make sdram-unit-test`` on commit 2db45b2).

================================ ============ ============ ======= ======= ==========
 Case                             Offset       Passing      Tap     Width   Duration
================================ ============ ============ ======= ======= ==========
 window at its place              0            0 to 127     63      128     21.99 us
 window early                     -2.710 ns    67 to 127    97      61      22.54 us
 window late                      +2.010 ns    0 to 89      44      90      21.69 us
 shortest run that passes         -2.810 ns    71 to 127    99      57      22.57 us
 one tap short                    -2.835 ns    72 to 127    99      56      20.82 us,
                                                                            failed
 run of 49 taps                   -3.010 ns    79 to 127    103     49      20.82 us,
                                                                            failed
 fast corner, 10 taps             -3.985 ns    118 to 127   122     10      20.82 us,
                                                                            failed
 data pin 17 stuck at 0           0            none         0       0       20.82 us,
                                                                            failed
 run of 8 taps                    -4.040 ns    120 to 127   123     8       20.82 us,
                                                                            failed
 retry after an SDRAM reset       0            0 to 127     63      128     21.99 us
 training off, tap 20             0            no READ      20      0       skipped
================================ ============ ============ ======= ======= ==========

After each failure the testbench checks for 20 us that in_service,
capture_ready and readout_available stay low, and after each pass it
checks the tap of all 32 delay lines and reads back a capture of 1,000
words. In every clock of every run it checks that the tap and the width
stay 0 until done or skipped is set. A mutant that takes the first tap of
the run instead of its centre chooses tap 67 in the early window and is
caught. The planted faults of the testbench spoil each training check
once, and each is caught. The training of commit a7d0b8a, with a minimum of
16 taps, fails three of these checks: it passes the run of 56 taps and
keeps the SDRAM side in service after it, and it sets the tap and the width
145 clocks before done at offset 0 and the tap 42 clocks before skipped
with the training off.

11.3 Bridge
-----------

The bridge connects a 60 MHz synchronous FIFO of 8 bits to the register bus
and to the readout of the ring. A packet protocol carries register writes,
register reads and bulk readout. The bus clock is the bridge's own output
clock.
