==========================================================
 Out-of-Context Timing of the Port Unit
==========================================================

1 Run
=====

The port unit (deskew banks, elastic bank with its crossings, compensation
engine) is synthesized alone by Yosys 0.69 with ``read_slang`` and
``synth_ecp5 -nowidelut`` on the ECP5 wrappers, and placed and routed by
nextpnr-ecp5 0.11.1 with ``--out-of-context`` on the LFE5U-85F, speed grade 8,
CABGA756. Both word clocks are constrained to 66.7 MHz, a third above the
50 MHz at which the core runs. The two clocks are asynchronous, and the paths
between them end in synchronizers, so they are not timed here. ``make
port-ooc`` runs seeds 1 and 2 and fails unless both clocks of both seeds reach
66.7 MHz.

2 Result
========

The figures of the final run are given in the following table. LUT4 counts
the logic cells of nextpnr (TRELLIS_COMB), which include the carry cells.

====== ====== ====== ===== ================ ================
 Seed   LUT4   FF     EBR   rx_clock (MHz)   tx_clock (MHz)
====== ====== ====== ===== ================ ================
 1      6837   2230   24    85.8             83.3
 2      6837   2230   24    84.7             83.7
====== ====== ====== ===== ================ ================

The corresponding lines of the seed 2 log are::

    Info:           TRELLIS_FF:    2230/  83640     2%
    Info:         TRELLIS_COMB:    6837/  83640     8%
    Info:               DP16KD:      24/    208    11%
    Info: Max frequency for clock 'rx_clock': 84.66 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock 'tx_clock': 83.74 MHz (PASS at 66.70 MHz)

In both clocks the critical path starts at a DP16KD read port, which has a
clock-to-output time of 4.26 ns without its output register, and runs through
the SECDED decoder into a register. In the receive clock that register is the
aligned column stage of the deskew (11.8 ns in seed 2), and in the transmit
clock it is the decoded column that enters the window on the next cycle
(11.9 ns in seed 2).

3 Cause and Fix
===============

A first window decoded, classified and placed a column in the cycle after its
read. With a placeholder engine the transmit clock reached only 62.4 MHz,
because the RAM output, the SECDED decoder, the column class and the window
write multiplexer formed one path. The landing was split into a decode cycle
and a classify cycle. The window was deepened from four to six columns, so
that every column that a decision may look at is still read by the previous
decision edge and lands two cycles before it is used.

The first complete engine evaluated the window in the decision cycle itself:
the 128-bit sequence comparisons, the deletion and legal-start tests, the
state case and the 160-bit multiplexer of the sent column. Seed 2 failed at
66.53 MHz. Because the window columns land two cycles ahead and the engine
registers change only at a decision, the column tests are now taken in the
cycle before the decision and registered. Only the lost flag, which may change
on any edge, and the level flags meet the registered tests at the decision
edge. The results before and after the two changes are compared in the
following table.

=============================== ====== ================ ================
 Design                          Seed   rx_clock (MHz)   tx_clock (MHz)
=============================== ====== ================ ================
 One-cycle landing               1      85.7             62.4
 Tests in the decision cycle     1      84.2             66.8
 Tests in the decision cycle     2      82.5             66.5
 Tests registered ahead          1      85.8             83.3
 Tests registered ahead          2      84.7             83.7
=============================== ====== ================ ================

4 Open Points
=============

The logic is larger than the share of the customer's estimate that falls on
one port. Of the 6,400 LUT4 that Yosys reports for the unit before packing,
the engine holds 4,798, most of them in the six-column window with its shift
and landing multiplexers, and the eight SECDED decoders and encoders hold
1,344. Four ports need about 27,300 logic cells of the 83,640 in the device.

The clock crossings of the port (write count, read count, flush and flush
acknowledge) are not bounded by this run. Their skew and delay bounds are
checked on the routed full design. The run was made with the ECP5 wrappers
and no other unit of the core, so placement pressure from the rest of the
design is not represented.
