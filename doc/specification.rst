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
  insertions of the hops before it.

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
returns to FILLGEN long after the last marker. When the level is at or above W, the port is not flushed and
no clock is lost, the next slot is in SEEK.

SEEK. The engine discards source columns until it finds a marker that can be
forwarded. If the head column is a MARK column and K is 64 or more, it is sent
and the next slot is in START. Otherwise the head column is consumed without
being sent and generated IDLE is sent. Generated markers stop in this state.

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
when its clock has not toggled for 16 transmit word cycles or its PLL is
unlocked, and is reported present again after its PLL has been locked and its
clock toggling for 256 cycles.

In TRAFFIC the engine drains a lost side's ports by the normal rules, without
insertions, until the level reaches 0. This is not counted as an underflow.
The engine then closes an open frame with an abort column and enters FILLGEN.
In SEEK and START a lost clock moves the engine to FILLGEN at once.

The elastic bank of a port is flushed while the transmit domain is in reset
and while the engine is in FILLGEN with its side lost. A flush clears C, the
write count, the snapshot P and the level history. The receive side holds its
write count at zero and writes nothing while it sees the flush through its
synchronizer. The write count is reset only by the flush, never by the
receive domain reset, so a column that arrived whole before a lost clock is
never lost or replayed.

3.7 Deskew
----------

Each lane writes its words into its deskew bank in the receive word clock.
A lane records the write address and time of every MARK word. When every lane
of the port holds a recorded marker, and the four markers were written within
29 columns of each other, the port sets each lane's read address to its
marker and starts reading aligned columns, beginning with the marker column.
A column is read when every lane holds at least one word beyond its read
address, and every aligned column is written into the elastic bank.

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
        send generated column; return
    Pu = Pp; Pp = P                          # Pp is kept for the next slot
    L = Pu - C
    history = shift(history, L); S = sum(history)
    if lost and state in (SEEK, START): state = FILLGEN
    if state == TRAFFIC:
        if S > 8 * (W + H): request = DELETE
        elif S < 8 * (W - H) and not lost: request = INSERT
        if lost and request == INSERT: request = NONE
    else:
        request = NONE
    if L > limit:
        C = Pu
        count overflow; send abort or IDLE; state = FILLGEN; request = NONE
        return
    case state:
      FILLGEN:
        send MARK if K >= 63 else IDLE
        if L >= W and not lost: state = SEEK
      SEEK:
        if L == 0: count underflow; send IDLE; state = FILLGEN
        elif head is MARK and K >= 64: send head; C += 1; state = START
        else: last_consumed = head unless MARK; C += 1; send IDLE
      START:
        if L == 0: count underflow; send IDLE; state = FILLGEN
        elif head is MARK: send head; C += 1
        elif legal start (section 3.5):
            history = L in all eight entries; state = TRAFFIC; do TRAFFIC
        else: last_consumed = head; C += 1; send IDLE
      TRAFFIC:
        if L == 0:
            if not lost: count underflow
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

The flush condition is evaluated with the state and the lost flag held before
the slot edge. The transmit reset sets G, R and K to 0, closes the open frame,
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
                                      12 in 8b/10b and 16 in 257b
 hysteresis       2         1 to 4    H in columns
 minimum gap      1         1 to 15   M in columns
 recognition      3         1 to 3    N in columns
 overflow limit   1000      40-1000   level that forces an overflow
================ ========= ========= =====================================

A write of a value outside the range is refused with an error status and
leaves the register unchanged.
