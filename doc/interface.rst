==========================================================
 Elasticity Subsystem Interface
==========================================================

1 Ports
=======

The subsystem meets the board through sixteen LVDS lanes in four ports with
their forwarded clocks, two reference clock inputs, a 32-bit SDR SDRAM and an
8-bit synchronous FIFO bridge. The bridge carries every register access and
the readout of the capture. The pin of every port is given in Elasticity
Subsystem Specification, section 8.3, and its bank plan in section 8.1.

1.1 Port Functions
------------------

The top-level ports of efifo_top are listed in the following table. An LVDS
port is one differential pair, named by its P side.

======================= =========== =============== ====== ==================================================
 Port                    Direction   Standard        Bank   Function
======================= =========== =============== ====== ==================================================
 host_rx_lane[7:0]       input       LVDS, 100 ohm   7      host receive lanes, H0 (port 0) lanes 0 to 3 in
                                                            bits 3:0 and H1 (port 1) in bits 7:4
 host_rx_clock           input       LVDS, 100 ohm   7      forwarded clock of the host receive lanes
 host_tx_lane[7:0]       output      LVDS            6      host transmit lanes, L0 (port 2) in bits 3:0 and
                                                            L1 (port 3) in bits 7:4
 host_tx_clock           output      LVDS            6      forwarded clock of the host transmit lanes
 line_rx_lane[7:0]       input       LVDS, 100 ohm   2      line receive lanes, L0 (port 2) in bits 3:0 and
                                                            L1 (port 3) in bits 7:4
 line_rx_clock           input       LVDS, 100 ohm   2      forwarded clock of the line receive lanes
 line_tx_lane[7:0]       output      LVDS            3      line transmit lanes, H0 (port 0) in bits 3:0 and
                                                            H1 (port 1) in bits 7:4
 line_tx_clock           output      LVDS            3      forwarded clock of the line transmit lanes
 reference_clock_left    input       LVDS, 100 ohm   6      125 MHz reference of PLL_LL
 reference_clock_right   input       LVDS, 100 ohm   3      125 MHz reference of PLL_LR
 sdram_clock             output      LVCMOS33        0      125 MHz SDRAM clock
 sdram_cke               output      LVCMOS33        0      SDRAM clock enable
 sdram_cs_n              output      LVCMOS33        0      SDRAM chip select
 sdram_ras_n             output      LVCMOS33        0      SDRAM command, row strobe
 sdram_cas_n             output      LVCMOS33        0      SDRAM command, column strobe
 sdram_we_n              output      LVCMOS33        0      SDRAM command, write enable
 sdram_ba[1:0]           output      LVCMOS33        0      SDRAM bank address
 sdram_a[12:0]           output      LVCMOS33        0      SDRAM row and column address
 sdram_dq[31:0]          inout       LVCMOS33        0, 1   SDRAM data, bit 31 in bank 1
 sdram_dqm[3:0]          output      LVCMOS33        0      SDRAM byte masks
 usb_clock               input       LVCMOS33        4      60 MHz clock of the bridge device, bus clock
 usb_data[7:0]           inout       LVCMOS33        4      bridge FIFO data
 usb_rxf_n               input       LVCMOS33        4      low when the bridge device holds a byte for the
                                                            subsystem
 usb_txe_n               input       LVCMOS33        4      low when the bridge device can take a byte
 usb_rd_n                output      LVCMOS33        4      read strobe
 usb_wr_n                output      LVCMOS33        4      write strobe
 usb_oe_n                output      LVCMOS33        4      output enable of the bridge device data drivers
 usb_siwu_n              output      LVCMOS33        4      send immediate
 reset_n                 input       LVCMOS33        4      device reset, active low, asynchronous
======================= =========== =============== ====== ==================================================

1.2 Lanes
---------

Each lane carries 500 Mb/s, two bits in every period of its 250 MHz forwarded
clock. Data change on both edges of the clock and are edge aligned with it.
Bit 9 of a 10-bit code group, the bit named a, is sent first. A receive
side's forwarded clock may differ from the reference by up to 200 ppm, and
the lanes of a receive port may be up to 64 characters apart. In 257b mode
the 64 characters include any difference between the block phases of the
lanes. The receiver
centres each lane on its own, so no phase relation between a lane and its
clock is needed within the 1.6 unit intervals of the input delay
(Elasticity Subsystem Specification, section 2.6).

A transmit port forwards its clock with the same edge alignment, and its
four lanes leave within one character of each other. Port 0 (H0) leaves on
line_tx_lane[3:0] and port 1 (H1) on line_tx_lane[7:4]. Port 2 (L0) leaves on
host_tx_lane[3:0] and port 3 (L1) on host_tx_lane[7:4]. Lane l of a port
uses bit l of its group of four.

1.2.1 Receive Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every receive lane passes its own input delay cell (DELAYF) into an
IDDRX2F, which takes the data on the edge clock of its bank. The edge clock
is the forwarded clock through ECLKSYNCB with no delay cell. The far end
sends the clock edge aligned with the data, and bit alignment moves each
lane's delay until the sampling point lies in the middle of the passing
settings (Elasticity Subsystem Specification, section 2.6). A fixed offset
between a lane and its clock therefore costs no margin. The budget rests on
the width of the eye and on the range of the delay line.

The figures of the receive budget are given in the following table. All of
them are assumed. The ECP5 figures are those of the ECP5 and ECP5-5G Family
Data Sheet, External Switching Characteristics, at its highest GDDRX2 rate
of 400 MHz, as quoted in ECP5 and ECP5-5G High-Speed I/O Interface, section
5.13, and are taken to hold at 250 MHz.

================================================= ============ ===========================
 Parameter                                         Value        Basis
================================================= ============ ===========================
 unit interval UI at 500 Mb/s                      2.000 ns     rate
 forwarded clock to data at the pins               edge         far end is an ODDRX2F
                                                   aligned      bank of this design
 data invalid before and after each clock edge     0.16 ns      assumed, tDIB and tDIA,
 at the far end's pins                             each         GDDRX2 transmit, aligned
 valid window that the receiver needs, GDDRX2      0.688 ns     assumed, tDVE - tDVA =
 receive, aligned                                               0.969 - 0.281 ns
 jitter between a lane and its clock, peak         0.10 ns      assumed
 to peak
 delay tap                                         25 ps        assumed
 tested delay settings                             0 to 124     Elasticity Subsystem
                                                                Specification, section 2.6
 distance between tested settings, STRIDE          4 taps       Elasticity Subsystem
                                                                Specification, section 2.6
================================================= ============ ===========================

The eye at the pins is the unit interval less the transmitter's invalid
window and the jitter, 2.000 - 0.32 - 0.10 = 1.58 ns. The receiver needs
0.688 ns of it, so the delay settings that pass span W = 1.58 - 0.688 =
0.89 ns, or 36 taps and eight or nine tested settings, above MIN_EYE. The
trained point lies within half a stride (0.05 ns) of the middle of the run
it was taken from. A run that an end of the delay line cuts by less than one
stride can tie with the whole run and be taken first, which moves the point
by up to one stride. The margin on either side of the trained point is
therefore at least W / 2 - 0.10 = 0.35 ns.

The passing runs repeat every unit interval, and bit alignment accepts any
of them. Every phase between a lane and its clock is therefore covered when
the tested settings hold a whole run wherever the first run starts. The run
that starts last begins just under one unit interval above tap 0, so the
tested range must be at least UI + W = 2.89 ns. The tested range is 124 x
25 ps = 3.10 ns, which leaves 0.21 ns, and the condition holds for every tap
of at least 2.89 ns / 124 = 23.3 ps. W is the narrowest span that the
assumed figures allow. A lane with a wider span W_s of more than 3.10 -
2.000 = 1.10 ns need not find a whole run in the tested range, because a run
can be cut by an end of the line. The longer of the two cut runs is then at
least (3.10 - 2.000 + W_s) / 2 long, which is more than 1.10 ns because W_s
is, and the trained point keeps at least 0.50 ns from the edge of the eye. Skew of whole bits and characters
is taken up by word alignment and deskew (section 1.2).

The results are summarized in the following table.

============================================== ==========
 Quantity                                       Value
============================================== ==========
 eye at the pins                                1.58 ns
 passing span of the delay, W                   0.89 ns
 margin on either side of the trained point     0.35 ns
 tested delay range                             3.10 ns
 range for a whole run at any phase, UI + W     2.89 ns
 smallest tap that keeps a whole run            23.3 ps
============================================== ==========

The delay is not tracked after training, so a drift of the lane against its
clock after training with temperature or supply takes the margin directly.
No such drift is in the budget. The tap delay and the receiver figures must
be confirmed on hardware.

1.2.2 Transmit Timing Budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four lanes of a transmit port and the forwarded clock of their bank
leave from ODDRX2F cells of one bank on one edge clock and one half-rate
clock. The forwarded clock is an ODDRX2F that sends a fixed pattern, so its
edges fall on the bit boundaries of the lanes. The lanes take one load
pulse, one transmit bank crossing and one gearbox, so they leave the logic
in the same cycle (Elasticity Subsystem Specification, section 10.7). What
remains between them at the pins is the output skew of one bank.

The figures of the transmit budget are given in the following table. They
are assumed from the same sources as those of section 1.2.1.

================================================= ============ ===========================
 Parameter                                         Value        Basis
================================================= ============ ===========================
 data invalid before a clock edge, tDIB            0.16 ns      assumed, GDDRX2 transmit,
                                                                aligned
 data invalid after a clock edge, tDIA             0.16 ns      assumed, the same
 the specification's limit between the lanes of    20 ns        one character at 500 Mb/s
 a port
================================================= ============ ===========================

Each lane changes within 0.16 ns of the forwarded clock edge, so two lanes
of a port leave at most 0.32 ns apart. This is within the 0.5 ns assumed in
Elasticity Subsystem Specification, section 10.7, and leaves 19.68 ns of the
one-character limit.

The far end is taken to be an ECP5 DDRX2 receiver like that of section
1.2.1, with its own delay training. A fixed offset between a lane and its
clock costs it no margin, and board skew between lanes of whole bits and
characters is taken up by its word alignment and deskew. The far end needs
the eye that section 1.2.1 starts from. The transmitted eye is 2.000 - 0.32
= 1.68 ns, and the far end keeps 0.35 ns on either side of its trained point
when the board adds no more than the 0.10 ns of jitter assumed there. The
transmit budget is met under these assumed figures.

1.3 Reset
---------

A low level on reset_n asserts every domain reset at once, and each domain
leaves reset on its own clock (Elasticity Subsystem Specification, section
7.2). The level of every output pin group while the domain that governs it
is in reset is given in the following table. The SDRAM and bridge pin
registers take their reset asynchronously, so once the reset has asserted
their levels hold also while the clock of the domain is stopped. The reset
pin asserts it at once, and every other cause on the third edge of the
domain clock.

========================== ==================== =============================================
 Pins                       Governed by          Level
========================== ==================== =============================================
 host_tx_lane[7:0],         transmit domain      0, and 0 after the release until the bank
 line_tx_lane[7:0]                               crossing holds five groups
 host_tx_clock              reset_n and the      low while reset_n is low or PLL_LL is
                            PLL_LL lock          unlocked, running during a transmit reset
                                                 set by the domain reset register
 line_tx_clock              reset_n and the      low while reset_n is low or PLL_LR is
                            PLL_LR lock          unlocked, running during a transmit reset
                                                 set by the domain reset register
 sdram_clock                no reset             running whenever PLL_LR runs
 sdram_cke                  SDRAM domain         low
 sdram_cs_n, sdram_ras_n,   SDRAM domain         high, COMMAND INHIBIT
 sdram_cas_n, sdram_we_n
 sdram_ba[1:0],             SDRAM domain         0
 sdram_a[12:0]
 sdram_dqm[3:0]             SDRAM domain         high
 sdram_dq[31:0]             SDRAM domain         released
 usb_rd_n, usb_wr_n,        bus domain           high
 usb_oe_n, usb_siwu_n
 usb_data[7:0]              bus domain           released
========================== ==================== =============================================

host_tx_clock and line_tx_clock come from the edge clocks of banks 6 and
3, which the gearing start-up holds. After every lock of the bank's PLL
(PLL_LL, PLL_LR) the clock runs for about 0.6 us and then stops for at
least 240 ns (12 transmit word cycles) while the transmit domain is still
in reset. The far end sees its forwarded clock stop for that time after
every transmit PLL lock, and its own lost-clock handling must cover it. After the release of the SDRAM reset the command pins keep CKE
low and COMMAND INHIBIT for the first 50 us of the power-up sequence, and
then send NOP with CKE high (Elasticity Subsystem Specification, section
11.2.1).

1.4 SDRAM Timing Budget
-----------------------

Every SDRAM pin register sits in the I/O cell of its pin and runs on the
SDRAM clock (PLL_LR CLKOS2 through one global buffer): the command,
address and mask registers, and on each data pin the write data, tristate
and read registers. The sdram_clock pin is driven by a second output of the
same PLL (CLKOS3) through a global buffer of its own, 5.0 ns behind the
SDRAM clock. The part takes a command or a write beat at the sdram_clock
edge nominally 5.0 ns after the controller edge that launched it.

Each data pin reaches its read register through a DELAYF of 128 taps in its
I/O cell, and one control moves all 32 delay lines together. The read
registers sample at the falling edge of the SDRAM clock 2.5 periods after
the controller edge that precedes the sdram_clock edge launching the beat.
After every power-up sequence the controller writes a pattern, reads it back
at every tap and sets the centre of the longest run of passing taps
(Elasticity Subsystem Specification, section 11.2.9), which removes every delay
that is the same for all pins and does not change after training.

The figures on which the budget rests are given in the following table. A
figure marked assumed is not given by the routed design. The SDRAM figures
are those of a PC133-class part at CAS latency 3 and must be confirmed
against the data sheet of the device used. The FPGA figures must be
confirmed against the ECP5 and ECP5-5G Family Data Sheet for speed grade 8,
the jitter and duty cycle in its section sysCLOCK PLL Timing (tOPJIT, tDT)
and the clock skew in its section External Switching Characteristics
(tSKEW_PRI). The FPGA figures serve the bridge budget of section 2.2 as
well.

==================================================== ================== ====================================
 Parameter                                            Value              Basis
==================================================== ================== ====================================
 SDRAM clock period T                                 8.0 ns             125 MHz
 sdram_clock pin behind the SDRAM clock, P            5.0 ns             PLL_LR CPHASE and FPHASE
 access time from clock tAC, CAS latency 3            5.4 ns maximum     assumed
 output hold from clock tOH                           2.7 ns minimum     assumed
 input setup tIS at the SDRAM                         1.5 ns             assumed
 input hold tIH at the SDRAM                          0.8 ns             assumed
 board delay b of the clock and of each signal        0.4 to 0.6 ns      assumed
 LVCMOS33 input buffer t_ib                           0.5 to 1.2 ns      assumed, no delay in the model
 LVCMOS33 output buffer t_ob, 8 mA                    1.5 to 3.5 ns      assumed, no delay in the model,
                                                                         also taken as the enable time of
                                                                         the data drivers
 skew between two pads of one bank                    0.3 ns             assumed
 skew of a bank 1 pad beyond that, s_bank             0.3 ns each way    assumed
 DCC and primary clock network t_g                    0.5 to 1.5 ns      assumed, the model gives 0 ns
 skew between two primary clock sinks, s_net          0.45 ns            assumed, the model gives 0 ns
 network into the data input of the sdram_clock pad   0 to 0.5 ns        assumed, the model gives 0 ns
 I/O cell output register to its buffer t_co          0.3 to 0.6 ns      assumed, no arc in the model
 I/O cell input register setup t_su                   0.2 ns             assumed, no check in the model
 I/O cell input register hold t_h                     0.6 ns             assumed, no check in the model
 phase error between two outputs of one PLL           0.25 ns each way   assumed
 jitter from a CLKOS3 edge to a later CLKOS2 edge, J  0.2 ns each way    assumed, 0.2 ns peak to peak on
                                                                         each output
 falling edge of the SDRAM clock from mid-period, e   0.4 ns each way    assumed, duty cycle 45 to 55 %
 drift of t_ob, t_ib, t_g, DELAYF after training, d   0.3 ns each way    assumed
 DELAYF taps and tap delay t_tap                      128, 25 ps         assumed
 DELAYF delay at tap 0, t_di                          0.1 to 0.5 ns      assumed, no arc in the model
==================================================== ================== ====================================

Buffers of one standard and the clock network track each other across the
die. Each of t_ib, t_ob and t_g is therefore taken as one value at either end
of its range, and two pads differ by the skews alone. Every condition is
checked at all eight corners. The read capture is checked in addition at
either end of the phase error, of A, of e, of both board delays and of
t_di, 512 cases in all. The worst margin is given.

C is the insertion delay from PLL_LR to the pin registers, with t_g. A is
the network delay to the sdram_clock pad less that to the pin registers,
-0.45 to 0.95 ns (s_net either way, and up to 0.5 ns more for the hop into
the pad). K is the delay from the SDRAM clock edge at PLL_LR to the
sdram_clock edge at the SDRAM, with P, the phase error, the routed path to
the pad, t_g, A, t_ob and the board. D is the delay of the chosen tap, and
t_r the register setup of section 2.2. The routed design must meet the
conditions in the following table.

============================================== ==================================================================
 Path                                           Condition on the routed design
============================================== ==================================================================
 command setup at the SDRAM                     C(max) + t_co(max) + t_ob + b(max) + J + tIS <= K(min)
 command hold at the SDRAM                      C(min) + t_co(min) + t_ob + b(min) - J + 8.0 - K(max) >= tIH
 write data setup at the SDRAM                  the same as command setup, with s_bank added to the launch
 write data hold at the SDRAM                   the same as command hold, with s_bank taken from the launch
 read window after training                     8.0 - tAC + tOH >= t_su + t_h + S + 2 (d + e) + 2 t_tap
 read capture at the trained tap                min(D - D_min, D_max - D) >= S / 2 + d + e in every case, with D
                                                the delay of the tap that the training picks
 read registers into the fabric, one low time   t_f(max) + t_r <= 4.0 - e - J - s_net
============================================== ==================================================================

S holds the terms that narrow the run of passing taps on both sides: 2 J,
the skews within a bank and of bank 1, s_net between the read registers,
the spread of b between data lines, and the routed spreads of C and of h,
which is the routed path from a data pad through its delay line to the read
register. d and e can move the window either way after training, and the
two steps of t_tap cover the ends of the run and the rounding of its
centre. With the capture edge at E = C + 20.0 + e and the data reaching the
read register at tap 0 at R = K + b + t_ib + h + t_di, the delays that just
meet hold and setup are the following.

::

    D_min = E - R - 8.0 - tOH + t_h
    D_max = E - R - tAC - t_su

The training picks the centre of the taps between D_min + S / 2 and
D_max - S / 2 within 0 to 3.175 ns. Where no tap lies in that run, the tap
nearest its centre is taken, and the condition fails. t_f is the delay from
the clock of a read register through the routed path to the register that
it reaches. nextpnr times the read registers as rising-edge registers, so
``scripts/io_budget.py`` follows these paths through the delay file. It
reads the PLL phases, the clock edge of every read register and the DELAYF
in front of it from the synthesized netlist. The check fails when a data pin
has no DELAYF in USER_DEFINED mode, when the delay lines are not moved by
one control, when a read register takes the rising edge, when P is not
5.0 ns, or when a figure of the table is missing.

The three terms that the budget of the earlier arrangement (3.75 ns, rising
edge, no delay lines) left out are bounded as in the following table. The
routed design gives each of them 0 ns, so every bound is an assumed figure.

======== ========================== ==================== ==================== ======================================
 Term     Content                    Routed               Bound                In the budget
======== ========================== ==================== ==================== ======================================
 A        network delay to the       0.00 ns, PLL_LR to   -0.45 to 0.95 ns,    in full in K for the commands and
          sdram_clock pad less that  each DCC 0.15 ns     assumed              write data. For the reads the
          to the pin registers       and DCC to every                          training removes the part common to
                                     sink 0 ns                                 the 32 read registers, and s_net
                                                                               between them stays in S.
 s_bank   skew of bank 1             0.00 ns, every data  0.3 ns each way      in full on the write data. For the
          (sdram_dq[31]) against     pad reaches its      beyond the skew      reads the training removes only the
          bank 0 (sdram_clock and    read register in     within a bank,       offset of all 32 pins together, and
          the other data pads)       0.15 ns              assumed              s_bank stays whole in S, because one
                                                                               tap serves every pin.
 J        jitter between PLL_LR      no figure            0.2 ns each way,     in full on every line. The training
          CLKOS2 and CLKOS3                               assumed              cannot remove it, and it narrows the
                                                                               run of passing taps by 2 J.
======== ========================== ==================== ==================== ======================================

The SDRAM controller with the delay lines and PLL_LR placed alone on the
SDRAM pins, with the pin registers marked as in the full-design synthesis
(``make io-budget-sdram-pins``, seed 1, commit 2db45b2), gives the routed
figures in the following table. nextpnr places every DELAYF in the I/O cell
of its pin.

==================================================== ========================================
 Figure                                               SDRAM pins alone
==================================================== ========================================
 PLL_LR to the DCC, routed part of C and K            0.15 ns
 DCC and global network to every sink                 0 ns in the model
 sdram_clock pad from its DCC                         0 ns in the model
 data pad to read register, routed part of h          0.15 ns on every pin
 t_f, read registers into the fabric                  1.07 to 1.87 ns
==================================================== ========================================

The same run gives the results in the following table for the trained
read capture at P = 5.0 ns, with A, J and s_bank at their bounds.

============================================== =========== ============== ==========
 Path                                           Figure      Bound          Margin
============================================== =========== ============== ==========
 command setup at the SDRAM                     5.20 ns     <= 6.70 ns     1.50 ns
 command hold at the SDRAM                      1.40 ns     >= 0.80 ns     0.60 ns
 write data setup at the SDRAM                  5.50 ns     <= 6.70 ns     1.20 ns
 write data hold at the SDRAM                   1.10 ns     >= 0.80 ns     0.30 ns
 read window after training                     5.30 ns     >= 3.90 ns     1.40 ns
 read capture at the trained tap                0.23 ns     >= 1.52 ns     -1.30 ns
 read registers into the fabric, one low time   1.97 ns     <= 2.95 ns     0.98 ns
============================================== =========== ============== ==========

The budget is not met. The commands and write data keep at least 0.30 ns
with the three terms in, and the trained window keeps 1.40 ns, or 0.70 ns
on each side. The read registers reach the fabric with 0.98 ns to spare in
the shortest low time. The read capture at the trained tap fails by
1.30 ns, because over the 512 cases the centre of the data window moves
across 6.2 ns of delay, while the delay line spans 3.175 ns and the 4.5 ns
window keeps only 0.73 ns on each side beyond S / 2 + d + e. The training
can therefore follow 4.6 ns of that movement. At the fast end the centre
lies 5.20 ns into the line and tap 127 leaves 0.23 ns of hold. At the slow
end it lies 1.00 ns before tap 0. The script then takes the centre of taps
0 to 17, the run narrowed by S / 2 on each side, and tap 8 leaves 1.05 ns of
setup, 0.47 ns short. The RTL centres on the run that it sees, which with
no spread between pins covers taps 0 to 50, and tap 25 leaves 0.63 ns.
Centring on a run that an end of the line cuts gives away setup margin that
tap 0 would keep (1.25 ns). At both ends the run is shorter than the 57 taps
that the training accepts (Elasticity Subsystem Specification, section
11.2.9), so the training fails there and the SDRAM side stays out of
service. The shortfall of 1.6 ns does not depend on P, so no phase step of
the PLL closes both ends. The largest contributions to the movement are
t_ob (2.0 ns), A (1.4 ns), e (0.8 ns), t_ib (0.7 ns) and the phase error
(0.5 ns). The read capture can be shown to hold only once the confirmed
figures move the window by less than 4.6 ns, or with a coarse step added to
the training.

The turn-off time of the part's data outputs is not in the script. The
controller waits 12 clocks from a READ to a WRITE, so with tHZ equal to
tAC the part has let go of the bus 5.4 ns before the FPGA drives it.

2 Bridge
========

The bridge connects a bridge device with a 245-style
synchronous FIFO interface, such as the FT232H, to the register bus and to
the readout of the SDRAM.

2.1 Cycle Timing
----------------

The device launches and samples every bridge signal at the rising edge of
usb_clock.
A byte moves from the bridge device to the subsystem at every rising edge at
which usb_rxf_n, usb_oe_n and usb_rd_n are all low, and from the subsystem to
the bridge device at every rising edge at which usb_txe_n and usb_wr_n are
both low. While the flags allow it, the bridge moves one byte per cycle in
either direction, or 60 MB/s, and the first word of a bulk readout follows
the status byte after at most 32 bus cycles, while the SDRAM side reads it.

The bridge drives usb_oe_n low one cycle before its first read strobe, and it
never drives usb_data while usb_oe_n is low. It samples usb_rxf_n, usb_txe_n
and usb_data in the I/O cells at the falling edge of usb_clock that follows
the rising edge at which the device launched them (section 2.2), and the
rest of the bridge sees them at the next rising edge. It therefore learns
whether a byte moved one cycle after the edge, when the strobe for the next
edge has already left. For this reason it holds usb_rd_n low, whatever
usb_rxf_n does, only while the request needs more bytes than the strobe in
flight, and it never reads a byte of the next request. A byte strobed while usb_rxf_n is high is not taken. When this
happens to the strobe of the last byte of a request, the next strobe comes
one cycle later.

The device samples usb_txe_n at the edge of the write strobe, and a byte
offered while usb_txe_n is high is offered again at the next edge. The bridge
takes usb_txe_n from its falling-edge sample to choose the byte and the
strobe for the next edge, through two LUT ahead of the pin registers, and
all its other logic follows a registered copy of the flag one cycle later.
A skid buffer of four bytes between the reply and the pins holds the byte
on the pins, the byte after it and one byte more for the refill, so a reply
leaves at one byte per cycle. The bridge drives usb_data from the cycle after usb_oe_n has gone
high, raises its first write strobe one cycle after that, and turns its
drivers off one cycle before usb_oe_n goes low again.

The bridge pulses usb_siwu_n low for one cycle after the last byte of every
reply, so that a short reply reaches the host without waiting for the latency
timer of the bridge device. The bridge device samples usb_siwu_n low at the
second rising edge after the edge that took the last reply byte.

The turnaround of the bridge with both flags low is given in the following
table. Each interval is counted between the rising edges at which its two
bytes move. The first read strobe after the bus reset comes at the third rising
edge after the release, and a trace control write adds the time that the
trace unit takes for its commands. After a bus reset the trace unit takes no
command before the twelfth rising edge after the release, nor before the
transmit side has answered the step of the command sequence (Elasticity
Subsystem Specification, section 7.2), so a trace control write that
completes earlier waits until then.

===================================================== ============
 Interval                                              Bus cycles
===================================================== ============
 last request byte to first reply byte, register       7
 write or read
 the same, counter read                                9
 the same, bulk readout                                5
 status byte to first word, bulk readout               at most 32
 last reply byte to first byte of the next request     4
===================================================== ============

2.2 Timing Budget
-----------------

The figures on which the interface budget rests are given in the following
table. The assumed figures are those of an FT232H-style device and must be
confirmed against the data sheet of the device used.

=================================================== ================ ==================
 Parameter                                           Value            Basis
=================================================== ================ ==================
 usb_clock period                                    16.67 ns         60 MHz
 usb_clock high and low time                         7.5 ns minimum   assumed
 usb_clock to usb_data, usb_rxf_n, usb_txe_n valid   1.0 to 7.15 ns   assumed
 usb_data, usb_rd_n, usb_wr_n and usb_oe_n setup     8.0 ns           assumed
 the same, hold at the device                        0 ns             assumed
 board delay of the clock and of each signal         0.5 ns           assumed, matched
 setup of a fabric or I/O cell register, t_r         0.1 ns           largest in the
                                                                      nextpnr model
=================================================== ================ ==================

The bus clock enters on a general-purpose pin and reaches the global network
through general routing, so its insertion delay t_clk from the pin to the
bridge registers counts in every path. t_clk holds the input buffer t_ib, the
routed delay from the pin to the DCC and the network delay t_g of section
1.4. Every bridge input is sampled at the falling edge of usb_clock that
follows the rising edge at which the device launched it, one high time
later, and every output leaves from a rising edge. With t_in the delay from
an input pin to its register, t_out the delay from a register to its output
pin, t_su and t_h the setup and hold times of the I/O cell input registers,
and t_f the delay from the clock of a falling-edge input register through
the routed path to the register it reaches, the routed design must meet the
conditions in the following table. The conditions are checked at
the corners of section 1.4.

======================== ==============================================================
 Path                     Condition on the routed design
======================== ==============================================================
 input setup              t_in(max) - t_clk(min) + t_su <= 7.5 - 7.15 = 0.35 ns
 input hold               t_in(min) - t_clk(max) - t_h >= -1.0 - 7.5 = -8.5 ns
 inputs into the fabric   t_f(max) + t_r <= 7.5 ns
 output setup             t_clk(max) + t_out(max) <= 16.67 - 8.0 - 1.0 = 7.67 ns
 output hold              t_clk(min) + t_out(min) >= 0 ns
 output enable setup      t_clk(max) + t_out(max) <= 7.67 + 16.67 = 24.33 ns
======================== ==============================================================

nextpnr times an I/O cell input register with an inverted clock as a
rising-edge register, so it gives the paths from the falling-edge registers
into the fabric a whole period. ``scripts/io_budget.py`` therefore follows
them through the delay file and checks them against the shortest low time,
and it reads the clock edge of every input register from the synthesized
netlist.

The bridge keeps its pin registers in the I/O cells wherever the protocol
allows, so that t_in and t_out are the delays of the I/O cells and buffers
alone. The place of every register is given in the following table.

========================== ================= ===============================================
 Pin                        Register          Path in the fabric
========================== ================= ===============================================
 usb_data, input            I/O cell,         into a rising-edge register
                            falling edge
 usb_data, output           I/O cell
 usb_data, output enable    fabric            register to pin through 1 LUT
 usb_rxf_n                  I/O cell,         into a rising-edge register
                            falling edge
 usb_txe_n                  I/O cell,         through 2 LUT into the usb_data and usb_wr_n
                            falling edge      registers, and into a rising-edge register
 usb_rd_n, usb_wr_n         I/O cell
 usb_oe_n, usb_siwu_n       I/O cell
========================== ================= ===============================================

usb_txe_n must reach the usb_data and usb_wr_n registers at the rising edge
after the one at which the device launched it (section 2.1), so its path
from the falling-edge register has one low time. The output enable serves
all eight data pins from one register and reaches their tristate control
through an inverter, which keeps it out of the I/O cells. It leads the
first write strobe and trails the last by a cycle, so its path has a cycle
of slack.

The bridge and the register block placed alone with the bridge pins on
their sites (``make io-budget-bridge-pins``, seed 1) give the routed figures
in the following table.

================================================ =====================
 Figure                                           bridge pins alone
================================================ =====================
 usb_clock pin to the DCC, routed part of t_clk   1.51 to 1.61 ns
 DCC and global network to every sink             0 ns in the model
 t_clk with t_ib and t_g                          2.36 to 4.46 ns
 t_f, falling-edge registers into the fabric      1.30 to 4.57 ns
 usb_data output enable register to pad           1.76 to 2.24 ns
================================================ =====================

With the assumed figures the run gives the results in the following table.

========================================= ========== ============= ==========
 Path                                      Figure     Bound         Margin
========================================= ========== ============= ==========
 input setup, falling edge                 -1.51 ns   <= 0.35 ns    1.86 ns
 input hold, falling edge                  -4.01 ns   >= -8.50 ns   4.49 ns
 inputs into the fabric, one low time      4.67 ns    <= 7.50 ns    2.83 ns
 output setup, I/O cell registers          8.71 ns    <= 7.67 ns    -1.05 ns
 output hold, I/O cell registers           4.01 ns    >= 0 ns       4.01 ns
 output enable setup                       10.36 ns   <= 24.33 ns   13.97 ns
 output enable hold                        5.46 ns    >= 0 ns       5.46 ns
========================================= ========== ============= ==========

The budget is not met. At the slow corner the output registers miss the
device setup by 1.05 ns, because t_clk(max) is 4.46 ns and the device asks
for 8.0 ns of setup in a 16.67 ns period. An output buffer of 2.45 ns or
less at the slow corner would meet the line, but no such figure is known
for the fastest drive and slew of bank 4, and the budget keeps the 8 mA
figure. Launching the outputs from the falling edge would miss their hold by
up to 5.16 ns, with the low time between 7.5 and 9.17 ns, which is more than
the 3.18 ns that an output delay cell can add. An earlier bus clock needs a
clock input pin or a PLL, and bank 4 has no clock input pin while the
design uses all four PLLs, so the line stays open.

A PLL at PLL_LR fed from the usb_clock pin through general routing, with the
bridge on CLKOS 15.00 ns behind the CLKOP feedback, meets every line on the
bridge pins under the assumed figures. Each phase of such a clock lasts half
a period, which takes the place of the high and low times above. The
harness with the PLL (``make io-budget-bridge-pins`` on the netlist of the
bridge pins with ``BUS_PLL``, commit 69b6089, seed 1) gives the routed
figures in the following table.

=============================================== ==========================
 Figure                                          bridge pins, PLL, seed 1
=============================================== ==========================
 usb_clock pin to PLL CLKI, routed               1.70 to 1.90 ns
 CLKOP to CLKFB, routed, cancelled by the loop   0.58 to 0.65 ns
 CLKOS to the DCC, routed                        0.15 ns
 t_clk with t_ib, t_g and 0.25 ns phase error    0.14 to 2.90 ns
=============================================== ==========================

The results of that run are given in the following table.

========================================= ========== ============= ==========
 Path                                      Figure     Bound         Margin
========================================= ========== ============= ==========
 input setup, falling edge                 0.71 ns    <= 1.18 ns    0.47 ns
 input hold, falling edge                  -2.45 ns   >= -9.33 ns   6.88 ns
 inputs into the fabric, half a period     3.80 ns    <= 8.33 ns    4.53 ns
 output setup, I/O cell registers          7.15 ns    <= 7.67 ns    0.52 ns
 output hold, I/O cell registers           1.79 ns    >= 0 ns       1.79 ns
 output enable setup                       8.87 ns    <= 24.33 ns   15.46 ns
 output enable hold                        3.19 ns    >= 0 ns       3.19 ns
========================================= ========== ============= ==========

PLL_LR is freed when PLL_LL makes every transmit and SDRAM clock, with the
transmit half-rate clocks on CLKDIVF and the right transmit edge clock
reaching bank 3 through the edge clock bridge (ECLKBRIDGECS). This clock
plan is not built, and the jitter of usb_clock and of the PLL output is not
in the budget.

2.3 Packets
-----------

The host sends requests, and the bridge answers each with one reply. The
bridge reads the next request only after the whole reply to the last one has
been written, so requests never overlap. Fields of more than one byte are
sent most significant byte first. Register addresses are byte addresses of
32-bit registers. The packets are listed in the following table.

================ ================================ =======================================
 Command          Request                          Reply
================ ================================ =======================================
 register write   'W' (0x57), address (2 bytes),   'W', status
                  data (4 bytes)
 register read    'R' (0x52), address (2 bytes)    'R', status, data (4 bytes), which is
                                                   zero unless the status is 0x00
 bulk readout     'B' (0x42), start word address   'B', status, and when the status is
                  (4 bytes), length in words       0x00, the words (4 bytes each)
                  (4 bytes)
================ ================================ =======================================

A bulk readout sends the words of the SDRAM from the start address on,
wrapping from 16,777,215 to 0. A byte that does not start a known command is
dropped without a reply, and the next byte is taken as a command byte. A
request that is not complete waits for its remaining bytes.

2.4 Status
----------

The status byte of a reply takes the values in the following table. When
several apply, the lowest code is given.

====== ======================================================================
 Code   Meaning
====== ======================================================================
 0x00   done
 0x01   unmapped address: no register at the address, an address that is not
        a multiple of four, or a write to a read-only register
 0x02   value out of range, register unchanged: a value outside the range of
        the register, a reserved bit set, or a bulk readout whose start
        address is above 16,777,215 or whose length is 0 or above
        16,777,216 words
 0x03   domain in reset or without its clock, no effect, given within 64
        bus cycles of the last request byte
 0x04   capture running, readout refused
====== ======================================================================

Only the accesses in the following table need a domain other than the bus
domain. Every other access is served in the bus domain and never returns
0x03. The bus side sees the transmit word reset and in_service of the SDRAM
controller, which is low in the SDRAM reset and after a failed read
training, each through a two-stage synchronizer.

============================ =========================== ===================================================
 Access                       Domains needed              Refused with 0x03 while
============================ =========================== ===================================================
 trace control write with     transmit word, SDRAM        the transmit word domain is in reset or in_service
 bit 4 set (arm)              in service                  is low. The power-up sequence and the read
                                                          training do not refuse it.
 trace control write with     transmit word, SDRAM        as for the arm. The arm or stop of the same write
 bit 5 set (trigger)          in service                  is carried out or refused first (section 3.3).
 trace control write with     none                        never, because a reset of either domain ends the
 bits 5:4 clear (stop)                                    capture
 bulk readout                 SDRAM, powered up and       status bit 27 reads 1
                              trained
============================ =========================== ===================================================

3 Register Map
==============

Registers are 32 bits wide at 16-bit byte addresses that are multiples of
four. Reserved bits read as 0. RO registers are read-only, RW registers can
be written, and RC registers are counters that any write clears. A write
that sets a reserved bit of an RW register is refused with status 0x02. The
range of a port register applies to the whole 32-bit value written.

3.1 Global Registers
--------------------

The global registers are listed in the following table.

========= ================ ====== ============ ======== =======================
 Address   Register         Bits   Reset        Access   Domain
========= ================ ====== ============ ======== =======================
 0x0000    identification   31:0   0x45464946   RO       constant
 0x0004    version          31:0   0x00000001   RO       constant
 0x0010    status           31:0   0x0F000003   RO       copies of all domains
 0x0014    domain reset     3:0    0x0          RW       bus
 0x0018    lane lock        15:0   0x0000       RO       copy of rx word
========= ================ ====== ============ ======== =======================

The identification register holds "EFIF" in ASCII, and the version register
holds 1 for the map described here. The fields of the status register are
given in the following table. The status register reads 0x0F000003 until the
first copies arrive after the device reset.

======== ===================== =========================================================
 Bits     Field                 Meaning
======== ===================== =========================================================
 1:0      lost                  side reported lost by the clock monitor, bit 0 host
                                receive and bit 1 line receive
 3:2      receive PLL locked    PLL_UL in bit 2, PLL_UR in bit 3
 5:4      transmit PLL locked   PLL_LL in bit 4, PLL_LR in bit 5
 11:8     aligned               deskew of port p aligned, in bit 8 + p, as seen in
                                the transmit word clock, so 0 while the transmit
                                domain is in reset
 23:16    engine state          state of port p in bits 17 + 2p and 16 + 2p: 0 FILLGEN,
                                1 SEEK, 2 START, 3 TRAFFIC
 27:24    in reset              domain in reset or without its clock, with the bit
                                order of the domain reset register. Bits 25:24 also
                                read 1 for a side reported lost in bits 1:0, which
                                includes both sides while the transmit domain is in
                                reset and for 256 transmit word cycles after its
                                release. Bit 27 stays 1 until the power-up sequence
                                and the read training of the SDRAM are done, about
                                123 us after the release of the SDRAM reset, and
                                after a failed training until the next SDRAM reset
 others   reserved              read as 0
======== ===================== =========================================================

The domain reset register holds a domain in reset while its bit is set. Its
bits are listed in the following table, and the effect of each reset is that
of Elasticity Subsystem Specification, section 7.2.

===== ============== ======================================================
 Bit   Domain         Effect while set
===== ============== ======================================================
 0     host receive   side 0 reported lost, its receive domains in reset
 1     line receive   side 1 reported lost, its receive domains in reset
 2     transmit       transmit word and both transmit half-rate domains in
                      reset
 3     SDRAM          SDRAM domain in reset
===== ============== ======================================================

The lane lock register holds the word or block lock of lane l of port p in
bit 4p + l.

A bus domain reset alone (Elasticity Subsystem Specification, section 7.2)
returns every RW register to its reset value and every counter to 0 at
once. The status, lane lock, trace status and stop address registers are
copies of other domains that the bus reset does not clear, so a read in the
first cycle after the release returns the current state of those domains,
as at any other time. Such a copy follows its domain within 10 bus cycles,
and the PLL lock bits and status bit 26 within 2 bus cycles. Status bit 27
reads 1 during the bus reset and for 2 bus cycles after its release. The
port configuration copies in the receive and transmit word domains hold the
register reset values within 10 word cycles of the bus reset assertion, so
every port runs with the values that its registers read.

3.2 Port Registers
------------------

The registers of port p start at 0x0100 + 0x40 x p, so port 0 is at 0x0100
and port 3 at 0x01C0. Their offsets are listed in the following table. The
ranges of the configuration registers are those of Elasticity Subsystem
Specification, section 4, and the counters are described in section 4 of
this document.

======== ======================= ====== ======= ======== ===============================
 Offset   Register                Bits   Reset   Access   Domain
======== ======================= ====== ======= ======== ===============================
 0x00     mode                    0      0       RW       bus, copied to rx and tx word
 0x04     watermark               4:0    0       RW       bus, copied to rx and tx word
 0x08     hysteresis              2:0    2       RW       bus, copied to rx and tx word
 0x0C     minimum gap             3:0    1       RW       bus, copied to rx and tx word
 0x10     recognition             1:0    3       RW       bus, copied to rx and tx word
 0x14     overflow limit          9:0    1000    RW       bus, copied to rx and tx word
 0x18     dropped columns         31:0   0       RC       bus, events from rx word
 0x1C     marker spacing events   31:0   0       RC       bus, events from rx word
 0x20     deletions               31:0   0       RC       bus, events from tx word
 0x24     insertions              31:0   0       RC       bus, events from tx word
 0x28     underflows              31:0   0       RC       bus, events from tx word
 0x2C     overflows               31:0   0       RC       bus, events from tx word
 0x30     lost drains             31:0   0       RC       bus, events from tx word
 0x34     aborts                  31:0   0       RC       bus, events from tx word
 0x38     misaligned markers      31:0   0       RC       bus, events from rx word
 0x3C     coding errors           31:0   0       RC       bus, events from rx word
======== ======================= ====== ======= ======== ===============================

A watermark of 0 selects the default of the mode and reads back as 0.

3.3 Trace Registers
-------------------

The trace registers are listed in the following table.

========= ==================== ====== ============ ======== ==================================
 Address   Register             Bits   Reset        Access   Domain
========= ==================== ====== ============ ======== ==================================
 0x0200    control              9:0    0x000        RW       bus, copied to tx word and SDRAM
 0x0204    trigger mask         31:0   0x00000000   RW       bus, copied to tx word
 0x0208    trigger compare      31:0   0x00000000   RW       bus, copied to tx word
 0x020C    post-trigger count   21:0   0x1B7740     RW       bus, copied to tx word
 0x0210    trace status         4:0    0x00         RO       copy of tx word and SDRAM
 0x0214    stop address         23:0   0x000000     RO       copy of SDRAM
 0x0218    read training        18:0   0x00000      RO       copy of SDRAM
 0x021C    read delay           8:0    0x040        RW       bus, copied to SDRAM
========= ==================== ====== ============ ======== ==================================

The fields of the control register are given in the following table.

======== ========== ==============================================================
 Bits     Field      Meaning
======== ========== ==============================================================
 1:0      port       port to record
 4        arm        a write of 1 arms a capture and a write of 0 stops a running
                     capture. A read gives bit 0 of the trace status (running)
 5        trigger    a write of 1 sends a trigger after the command of bit 4.
                     Reads as 0
 9:8      source     trigger source: 0 the trigger bit alone, 1 an event of a
                     kind selected in the trigger mask, 2 a column whose lane 0
                     data, ANDed with the trigger mask, equal the trigger compare
                     value ANDed with it. A write of 3 is refused with 0x02
 others   reserved   read as 0, a write that sets one is refused with 0x02
======== ========== ==============================================================

A control write that passes the range check sends its commands to the trace
unit one after the other. The arm or the stop chosen by bit 4 is sent first,
and the trigger follows when bit 5 is set. A refused arm is not followed by
its trigger. The outcome of each setting of bits 5:4 is given in the
following table, with the port and source fields added to the value.

======= ================ ===========================================================
 Value   Commands         Outcome
======= ================ ===========================================================
 0x00    stop             a running capture stops
 0x10    arm              a capture is armed when none runs, and the arm is ignored
                          otherwise
 0x20    stop, trigger    a running capture stops, and the trigger then finds no
                          capture and is ignored
 0x30    arm, trigger     a running capture is triggered, because its arm is
                          ignored. With no capture running, a new capture is armed
                          and then triggered by the trigger command that follows
                          (Elasticity Subsystem Specification, section 11.1)
======= ================ ===========================================================

Note that a write of 0x20 stops the capture rather than triggering it. A
running capture is triggered with 0x30 and the port and source of that
capture.

Every setting of a capture is taken at the arm: the port and source of the
arm write, and the trigger mask, trigger compare and post-trigger count
registers as they stand then. A write to any of them while a capture runs
acts only from the next arm. The port and source fields read back the
values of the last control write that completed with 0x00, also a stop, an
ignored arm or an ignored trigger, and a bus reset returns them to 0. A
write that completes with 0x02 or 0x03 leaves them unchanged. Note that
after an ignored arm they can differ from the port and source of the
running capture.

For an event trigger, bit k of the trigger mask selects event kind k of
section 5.3, for the recorded port. Bits 13, 14 and 31:16 select nothing.
The post-trigger count is the number of column records written after the
trigger column, from 0 to 3,600,000 (0x36EE80), and its reset value is
1,800,000. The limit keeps the trigger within the 3,702,528 columns that the
ring holds. A value above it is refused with 0x02.

The fields of the trace status register are given in the following table.

===== =========== ======================================================
 Bit   Field       Meaning
===== =========== ======================================================
 0     running     armed, and not yet reported stopped by the SDRAM side
 1     triggered   the trigger has been seen
 2     stopped     the capture has ended and the stop address is valid
 3     wrapped     the ring has been written around at least once
 4     overrun     units were dropped because the capture FIFO was full
===== =========== ======================================================

The stop address is the word address that follows the last group written. It
reads 0 whenever bit 2 of the trace status reads 0.

The read training register gives the result of the read capture training
that follows every power-up sequence of the SDRAM (Elasticity Subsystem
Specification, section 11.2.9). It reads 0 from an SDRAM reset until the
training or its skip has ended, and then changes once, with every field at
its final value. A bus reset alone does not change it. Its fields are given
in the following table.

======== ========== ==============================================================
 Bits     Field      Meaning
======== ========== ==============================================================
 6:0      tap        tap of the data pin delay lines in use, the centre of the
                     longest passing run, or the tap of the read delay register
                     when the training is off. After a failed training it holds
                     the centre of the longest run, and the delay lines stay
                     where the training left them
 15:8     width      length of the longest run of passing taps, 0 to 128, and 0
                     when the training is off
 16       done       the training has run to its end, passed or failed
 17       failed     no run of at least 57 passing taps, or the read at the
                     chosen tap did not match. The SDRAM stays out of service
                     until the next SDRAM reset
 18       skipped    the training was off, and the tap of the read delay
                     register is in use
 others   reserved   read as 0
======== ========== ==============================================================

The read delay register is taken by the SDRAM side at the start of every
power-up sequence, so a change takes effect at the next SDRAM reset. A bus
reset alone returns it to 0x040, and the SDRAM side takes that value within
115 ns, so the next SDRAM reset trains again. Its fields are given in the
following table.

======== ============== ==========================================================
 Bits     Field          Meaning
======== ============== ==========================================================
 6:0      tap            tap used when the training is off, reset 64
 8        training off   1 skips the training and uses the tap field, reset 0
 others   reserved       read as 0, a write that sets one is refused with 0x02
======== ============== ==========================================================

3.4 Bank Error Counters
-----------------------

The bank error counters of port p start at 0x0400 + 0x10 x p, so port 0 is
at 0x0400 and port 3 at 0x0430. Their offsets are listed in the following
table. Offsets 0x08 and 0x0C of each port are unmapped.

======== ======================== ====== ======= ======== ==============================
 Offset   Register                 Bits   Reset   Access   Domain
======== ======================== ====== ======= ======== ==============================
 0x00     corrected bank errors    31:0   0       RC       bus, events from rx and tx word
 0x04     uncorrectable bank       31:0   0       RC       bus, events from rx and tx word
          errors
======== ======================== ====== ======= ======== ==============================

4 Counters
==========

Every port has the ten counters of section 3.2 and the two bank error
counters of section 3.4. A counter is 32 bits wide, counts up and saturates
at 0xFFFFFFFF. Any write to its address clears it, whatever the value
written, and the bus reset clears it. A domain reset does not change it.

Each event source keeps a 3-bit Gray-coded count of its event pulses in its
own domain, one count for every port and event, one for every lane for
coding errors and one for every lane of each bank for bank errors. The
counts are cleared only by the device reset, so a domain reset adds no
count. The bus domain synchronizes each count in two stages and extends it
to a small count of its own, 6 bits for a single source, 8 bits for the
four lanes of the coding errors and 9 bits for the eight bank sources of a
port. A count of several sources adds the change of each source since the
last bus cycle, which is at most 2 because a source pulses at most once per
50 MHz cycle and the bus samples at 60 MHz.

The 48 counters keep their 32-bit values in one block RAM and share one
saturating adder. The adder visits the counters in turn and adds the events
of each since its last visit, and a counter read visits its counter next and
returns the stored value plus the events not yet added. The sweep visits
every counter within 51 bus cycles even with a counter read in every
request, in which time a single source adds at most 45 events, four lanes
180 and eight bank sources 360, well within the small counts. An event
reaches its counter within 4 bus cycles of its pulse.

The events are listed in the following table.

=================== ========= =========================================================
 Event               Domain    Pulses
=================== ========= =========================================================
 deletion            tx word   once for each deleted column
 insertion           tx word   once for each inserted copy
 underflow           tx word   once for each underflow of section 3.5
 overflow            tx word   once for each overflow of section 3.5
 lost drain          tx word   once when the drain of a lost side ends (section 3.6)
 abort               tx word   once for each abort column sent
 misaligned marker   rx word   once for each misaligned marker column (section 3.7)
 coding error        rx word   once for each character with a coding error on a locked
                               lane, or each invalid block in 257b mode, per lane
 dropped column      rx word   once for each aligned column not written because the
                               elastic bank was full
 marker spacing      rx word   once for each marker spacing event (section 6)
 corrected bank      rx word,  once for each bank word read with one flipped bit, in the
 error               tx word   deskew bank (rx word) or the elastic bank (tx word)
                               of each lane, at its first read (Elasticity Subsystem
                               Specification, section 4)
 uncorrectable       rx word,  once for each bank word read with two flipped bits, which
 bank error          tx word   is delivered as an ERROR word
=================== ========= =========================================================

5 Capture Records
=================

The trace unit writes its records into the SDRAM ring in the groups and units
of this section, so that a readout can be decoded from it alone.

5.1 Groups and Units
--------------------

A capture is written as groups of 145 words, each holding a header word and
16 units of nine words. Unit i is described by bits 2i + 1 and 2i of the
header word, with the codes in the following table.

====== =============== ===========================================
 Code   Unit            Content
====== =============== ===========================================
 0      column pair     two column records
 1      single column   one column record, the second record zero
 2      event unit      one to four event records
 3      padding         nine zero words
====== =============== ===========================================

Groups are written from word address 0 upward after the capture is armed.
The ring holds 115,704 groups, or 16,777,080 words, and the group after the
last starts at address 0 again. When the capture stops, its last group is
completed with padding units, so the stop address is always the start of a
group. Padding units appear only at the end of the last group, and a capture
that stops before any unit is written holds one group of 16 padding units.
The groups before the stop address lie at the stop address less multiples of
145, modulo 16,777,080. Group 0 at address 0 is the oldest when the wrapped
bit of the trace status is clear.

5.2 Column Records
------------------

A column record holds the 32 data bits and 4 control bits of each of the
four lanes of a column, 4 x 36 = 144 bits. The class and flag are not
recorded, because the classifier rules of Elasticity Subsystem
Specification, section 2.3, give them again. A column pair unit holds 288
bits, and word k of the unit holds unit bits 32k + 31 to 32k, for k from 0
to 8. The lanes of the two records are placed in the unit as shown in the
following table.

=========== =============== ======
 Unit bits   Record          Lane
=========== =============== ======
 35:0        first record    0
 71:36       first record    1
 107:72      first record    2
 143:108     first record    3
 179:144     second record   0
 215:180     second record   1
 251:216     second record   2
 287:252     second record   3
=========== =============== ======

Within the 36 bits of a lane, bits 31:0 hold the data and bits 35:32 the
control bits, in the order of bits 35:32 of the internal word.

Column records are written in the order of the stream. Every column sent is
recorded, and so is every deleted column, before the column sent in its
place. A deleted column and an inserted copy are marked by their event
records. A single column unit is written only as the last column unit of a
capture that stops after the first column of a pair.

5.3 Event Records
-----------------

An event record is two words, laid out as shown in the following table.

====== ======= ======== ========================================================
 Word   Bits    Field    Meaning
====== ======= ======== ========================================================
 0      31:28   kind     event kind from the table below
 0      27:26   port     port of the event, the recorded port for side lost and
                         side present
 0      25:24   lane     lane for coding error, lane lock lost and bank error, 0
                         otherwise
 0      23:0    time     transmit word cycles since the capture was armed,
                         modulo 2^24
 1      31:0    column   number of the column record that the event refers to,
                         counted from 0 at arm, modulo 2^32
====== ======= ======== ========================================================

The time stamp wraps after 2^24 x 20 ns = 335.5 ms, which is longer than
the 0.30 s that the ring holds at the lowest capture rate. The next column
recorded is the first column recorded in or after the cycle of the event.
The event kinds are listed in the following table.

======== =================== ========================================================
 Kind     Event               Column number
======== =================== ========================================================
 0        deletion            the deleted column
 1        insertion           the inserted copy
 2        underflow           the column sent in the slot of the event
 3        overflow            the column sent in the slot of the event
 4        abort               the abort column
 5        lost drain          the next column recorded
 6        side lost           the next column recorded
 7        side present        the next column recorded
 8        misaligned marker   the next column recorded
 9        marker spacing      the next column recorded
 10       dropped column      the next column recorded
 11       coding error        the next column recorded
 12       lane lock lost      the next column recorded
 13       trigger             the column that triggered, or the next column recorded
                              for the trigger bit and for an event trigger
 14       overrun             the first column recorded after the dropped records
 15       bank error          the next column recorded
======== =================== ========================================================

An event unit holds the number of its records, from 1 to 4, in bits 2:0 of
its first word, and records 0 to 3 in words 1 and 2, 3 and 4, 5 and 6, and
7 and 8. Unused words are zero. Events of the receive domains reach the
trace unit through the event counts of section 4, so their column number is
that of the next column recorded when they arrive.

The trace unit takes at most one step of each receive count per transmit
word cycle and compares the counts in 3 bits. A count 8 or more steps ahead
of the steps taken would look unchanged, and its events would be lost
without an overrun record. This cannot happen at 200 ppm, because no count
steps nearly as often as the trace unit takes steps. Every count except the
coding errors steps at most once per column, which is once in 4 receive
word cycles in 8b/10b mode and once in about 3.2 in 257b mode. A lane counts
coding errors only while it holds lock, and four consecutive words with a
coding error end its word lock, so it counts at most 12 of every 16
characters, and in 257b mode at most one per block. The elastic bank count
of a lane waits only in a cycle in which the deskew bank count of the lane
steps, which is at most once per column. With the receive word clock
400 ppm faster than the transmit word clock, the longest run of counts in
consecutive cycles, 16 coding errors, gains less than one step. The
testbench checks every count for a backlog of 8 in every capture test
(Top-Level Testbench, section 7).

An overrun record marks records lost for want of room, in the capture FIFO
or in the queue of event records of the trace unit. It has no time, and its
two words are laid out as shown in the following table.

====== ======= ========= =======================================================
 Word   Bits    Field     Meaning
====== ======= ========= =======================================================
 0      31:28   kind      14
 0      27:26   port      the recorded port
 0      25:24   zero
 0      23:12   columns   column records dropped since the last overrun record,
                          saturating at 4,095
 0      11:0    events    event records dropped since the last overrun record,
                          saturating at 4,095
 1      31:0    column    number of the first column record after the dropped
                          ones
====== ======= ========= =======================================================

The overrun record is the only record of its event unit, and that unit comes
before every unit recorded after the loss. The column records that follow it
therefore continue from its column number, and the dropped columns lie
between the column count of the reader and that number.

5.4 Interleaving
----------------

Event records are written in the order in which the events occur, and the
records of one transmit word cycle in the order of their kinds and, for one
kind, of their lanes, with the trigger record last. An event unit holds up
to four records and never falls between the two records of a pair. Every
column record before the column that an event names is written in an earlier
unit, and the column number of each record places it exactly in the column
stream, so a reader needs no other rule. The unit boundary at which an event
unit is written depends on the column records and the other units around it,
and is given in Elasticity Subsystem Specification, section 11.1. An event
unit can therefore follow column records of cycles after its events. An
overrun record stands outside the order of events, because it has no time.

6 Contention Outcomes
=====================

Where two requests can meet on one address or resource, the outcome is given
in the following table. Where the table says that the order is free, either
order can occur and both are correct.

=========================================== ===========================================================
 Requests that meet                          Outcome
=========================================== ===========================================================
 counter clear and an event of the counter   Edge P is the usb_clock edge at which the last byte of
                                             the write request moves, and the clear takes effect at
                                             edge P + 4. An event pulsed in its own domain at or
                                             before edge P is cleared, and one pulsed after edge P + 1
                                             is counted. For an event between the two edges the order
                                             is free.
 counter read and an event of the counter    With P the edge of the last byte of the read request, the
                                             read returns every event pulsed at or before edge P and
                                             none pulsed after edge P + 1. For an event between the
                                             two edges the order is free. An event that the read
                                             leaves out is counted afterwards.
 events of several ports or lanes in one     Every event is counted.
 bus cycle
 counter at 0xFFFFFFFF and an increment      The counter stays at 0xFFFFFFFF.
 configuration write while the domain of     The write completes with 0x00. The copy reaches the
 the port is in reset or without its clock   domain within 6 Td + 3 Ts of the write, or of the restart
                                             of a stopped clock, with Td the period of the domain and
                                             Ts that of the bus clock (170 ns for a configuration
                                             copy, Elasticity Subsystem Specification, section 9). The
                                             latest value always arrives, while a value that is
                                             overwritten within that bound may never be seen there.
 a write to a port register during traffic   The new value applies from the first slot after the copy
                                             arrives. The order of that slot against the write is
                                             free.
 mode write to the recorded port while a     The capture runs on with the settings of its arm. The new
 capture runs                                mode restarts the engine of the port in FILLGEN with its
                                             elastic bank flushed (Elasticity Subsystem Specification,
                                             section 3.1), and the lanes of the port align again, so
                                             the capture records the generated fill and a lane lock
                                             lost record for each lane that held lock. No record marks
                                             the change of mode, and the records of both modes have
                                             the same layout. The order of the change against the
                                             columns recorded is free.
 trace arm or trigger write, or bulk         0x03, with no effect (section 2.4).
 readout, while a domain that it needs is
 in reset or without its clock
 such an access in the first cycles after    The bus side sees the release of the transmit reset or of
 the domain reset ends                       in_service within 4 bus cycles. An arm or trigger before
                                             that completes with 0x03 and one after it with 0x00.
                                             After an SDRAM reset a bulk readout is refused until
                                             status bit 27 reads 0 (section 3.1).
 a domain entering reset during such an      The access completes with 0x00 when the domain took it
 access                                      before the reset, and with 0x03 otherwise. A reset of the
                                             transmit or SDRAM domain ends a capture, so an arm that
                                             was taken has no lasting effect either way.
 trace arm during the SDRAM power-up         The arm is accepted with 0x00, because in_service rises
 sequence and read training                  in the first SDRAM clock after the reset, although status
                                             bit 27 reads 1 and a bulk readout is refused. The
                                             capture runs, but the
                                             controller takes its words only once the training has
                                             passed, as status bit 27 falls (section 3.1), and writes
                                             them from address 0. The capture FIFO is full after about
                                             80 us of 8b/10b columns or 65 us of 257b columns. Units
                                             that find it full meanwhile are dropped and marked by an
                                             overrun record and the overrun bit. A failed training
                                             ends the capture as an SDRAM reset does, and later arms
                                             are refused (section 2.4).
 trace status and stop address during a      Both read 0 from at most 2 bus cycles after the assertion
 transmit or SDRAM domain reset              until 17 bus cycles after the release, 2 for the
                                             synchronizer and 15 until both status copies are fresh,
                                             and one SDRAM clock more after an SDRAM reset. The same
                                             holds while in_service is low after a failed training.
                                             The reset has ended the capture, so the status then reads
                                             0 until the next arm, and the stop address until the next
                                             capture stops.
 trace status read while a capture ends      Bit 0 reads 1 until the SDRAM side reports the capture
                                             stopped, and bit 2 reads 1 from then on, with the stop
                                             address valid in the same read. No read shows both bits
                                             or neither, because the SDRAM side clears its active flag
                                             and sets its stopped flag in one copy, and bit 2 is
                                             formed only while bit 0 is 0. A stop write completes
                                             before the last group is written, so bit 0 can still read
                                             1 after it.
 arm write meeting the end of a capture      An arm is ignored with 0x00 while bit 0 of the trace
                                             status reads 1, also after the capture has reached its
                                             last column, and arms a new capture once bit 2 reads 1.
                                             The order is free, so bit 2 must be seen before an arm
                                             that has to take effect.
 stop write meeting the end of a capture     A stop taken before the last column of the capture ends
                                             it before the cycle in which it is taken, and one taken
                                             later is ignored. The order is free. In either order the
                                             write completes with 0x00 and the capture stops once,
                                             with a valid stop address.
 bulk readout while a capture runs           0x04, with no data.
 trace write or readout during another       Cannot happen, because requests are served one at a time.
 request
 trigger and readout                         Cannot meet, because readout is refused while the capture
                                             runs and a trigger acts only while it runs.
 a second trigger of a running capture       Ignored, status 0x00. A trigger bit that finds no capture
                                             running is ignored as well, also after the stop of its
                                             own write (section 3.3).
 arm write of 1 while running                No effect on the capture, status 0x00. The port and
                                             source of the write are read back all the same (section
                                             3.3).
 SDRAM reset during a bulk readout           The reply keeps its length, and words not yet read are
                                             sent as zero.
 capture and SDRAM refresh                   Refresh goes first, and the capture FIFO absorbs the
                                             stall (Elasticity Subsystem Specification, section
                                             10.10). A unit that finds the FIFO full is dropped and
                                             sets the overrun bit.
 a marker next to a deletion site            The FILL or SEQ column just before or after a marker may
                                             be deleted. The marker is never deleted and keeps its
                                             place among the other columns.
 a deletion request and a lost clock         The deletion request is kept until an operation carries
                                             it out. A pending insertion request is cleared, and none
                                             is raised while the side is lost.
 a deletion and an insertion request         The request raised last replaces the other (Elasticity
                                             Subsystem Specification, section 3.2).
 reset_n during a request or reply           The request or reply is dropped and the bridge waits for
                                             a new command byte.
 bus domain reset alone during a capture     The capture runs on. The trace status keeps following the
                                             capture through the reset, so a bulk readout that follows
                                             is refused with 0x04 while the capture runs.
 bus domain reset alone during a bulk        The reply is dropped. The SDRAM side ends the readout,
 readout                                     and the next bulk readout is answered in full.
 bus domain reset alone during a trace       No capture starts or stops that no write asked for. A
 control write or while idle, also when it   command cut by the reset is carried out or not, and the
 overlaps a transmit or SDRAM domain reset   status tells which. The first trace control write
                                             accepted after the resets is carried out once.
=========================================== ===========================================================

7 Implementation Status
=======================

Every unit is built: the pins, PLLs, receive and transmit banks, the lanes
in both modes, the port units, the bridge, the register map, the counters,
the trace unit and the SDRAM controller. The bridge moves one byte per bus
cycle while the device flags allow it (section 2.1). The register block sends the arm, stop
and trigger commands of the trace control register to the trace unit and
reads the trace status and stop address from it, and the bridge asks the
readout unit of the SDRAM controller for the words of a bulk readout. The 48
counters share one adder and keep their counts in a block RAM (section 4).
