==========================================================
 Interface Budgets of the SDRAM and the Bridge
==========================================================

1 Cause
=======

The interface budget check (``scripts/io_budget.py``) failed five lines on
every routed run up to commit f82e661, and on some seeds a sixth (the
usb_txe_n hold), with the margins given in ``runs/pnr_closure/record.rst``
sections 4 to 7. On the SDRAM side the
sdram_clock pin took the same global clock as the pin registers, so
commands and write data changed at the part within t_co and the pad skew
of its clock edge, and at the slow corner the 90 degree capture edge fell
2.05 ns before the read data became valid. On the bridge side the bus
clock reaches the I/O cells 2.4 to 4.5 ns late through general routing,
which is more than the 1.0 ns that the device holds its outputs, so the
input registers missed hold by 3.01 ns and the usb_txe_n path by 1.12 ns.

2 Fix
=====

The SDRAM data pins are now BB buffers whose write data, tristate and read
registers all sit in the I/O cell on the controller clock, each tristate
register kept apart like the masks. An ECP5 I/O cell has one clock, one
clock enable and one set or reset, so the write data load on every edge and
the read and write data registers take the SDRAM reset. The 90 degree
capture clock is gone, and PLL_LR CLKOS3 drives the sdram_clock pin
through a DCCA, 3.75 ns behind the controller clock. The controller's read
latency is unchanged, because the beat that the 90 degree clock took at
edge p + 4.25 is now taken at edge p + 4.

The bridge samples usb_data, usb_rxf_n and usb_txe_n in the I/O cells at
the falling edge of usb_clock, and a fabric register gives the rest of the
bridge the value of the rising edge, so its cycle behaviour is unchanged.
usb_txe_n goes from its falling-edge register through the two LUT of the
skid buffer choice into the output registers.

nextpnr reports the falling-edge I/O cell registers as rising-edge ones, as
the report lines below show, so it gives their paths into the fabric a
whole period. The budget script follows them through the delay file and
checks them against the shortest low time of usb_clock, and it reads the
PLL phases and the input register edges from the synthesized netlist.

::

    usb_txe_n$tr_io$IOL INFF posedge $glbnet$usb_clock$TRELLIS_IO_IN
    (IOPATH CLK INFF (500:500:500) (500:500:500))

3 Results
=========

The SDRAM controller with PLL_LR alone on the SDRAM pins
(``make io-budget-sdram-pins``) and the bridge with the register block alone
on the bridge pins (``make io-budget-bridge-pins``), both seed 1, give the
margins in the following table, before and after the change, under the
assumed figures of Elasticity Subsystem Interface, sections 1.4 and 2.2.
The first phase tried, 3.25 ns, left the read capture hold at -0.40 ns and
its setup at 0.70 ns. 3.75 ns, the only step of 0.25 ns that meets both
lines, leaves 0.20 ns of setup and 0.10 ns of hold.

========================================= ================ ================
 Line                                      Commit 0cba99a   This change
========================================= ================ ================
 SDRAM command setup                       5.40 ns          0.90 ns
 SDRAM command hold                        -1.00 ns         3.00 ns
 SDRAM write data setup                    1.72 ns          0.90 ns
 SDRAM write data hold                     -0.23 ns         3.00 ns
 SDRAM read capture setup                  -2.05 ns         0.20 ns
 SDRAM read capture hold                   2.35 ns          0.10 ns
 SDRAM read transfer setup and hold        4.24, 2.68 ns    no transfer
 bridge input setup                        11.02 ns         1.86 ns
 bridge input hold                         -3.01 ns         4.49 ns
 bridge usb_txe_n setup                    6.68 ns          2.83 ns (into
                                                            the fabric)
 bridge usb_txe_n hold                     -1.12 ns         4.49 ns
 bridge output setup                       -1.05 ns         -1.05 ns
========================================= ================ ================

The bridge output setup is unchanged and still fails by 1.05 ns, because it
depends on the bus clock insertion delay alone. Bank 4 has no clock input
pin and all four PLLs are in use, so no earlier bus clock is available.

The self-test of the budget script (``make io-budget-test``) passes a
synthetic run and catches 19 planted faults, among them a bridge input
register on the rising edge, a long usb_txe_n route into the fabric, a
tristate or read register missing from an SDRAM data I/O cell, a wrong
sdram_clock phase and an sdram_clock pin on the controller's own PLL output.

4 Full-Size Runs
================

``make io-budget`` was run on seed 1 of the four routes of commit bc90e46
(``runs/pnr_closure/record.rst`` sections 8 and 9), and the script on the
other seeds. Every SDRAM line has the margin of the harness on every seed,
because the pin registers, the pads and the two global buffers route the
same way. The bridge lines differ, as given in the following table.

============================================ ============== ===================
 Line                                         No region      Bridge region
============================================ ============== ===================
 bridge inputs into the fabric, one low time  6.81 to 8.16   3.60 to 4.46 ns
                                              ns, fails on
                                              seeds 1 and 3
 bridge input setup and hold                  met            met
 bridge output setup                          -1.05 to       -1.45 to -1.13 ns
                                              -1.13 ns
============================================ ============== ===================

The usb_txe_n path, which nextpnr gives a whole period, was placed up to
8.16 ns long until the bridge was held beside its pins (specification
section 8.4).

5 Not Checked
=============

The difference between the network delays to the sdram_clock pad and to
the pin registers, the skew between banks 0 and 1 (sdram_dq[31] is in bank
1) and the jitter between two outputs of PLL_LR are not in the budget, and
each can take the 0.10 ns of read capture hold margin. The read capture is
therefore not shown to hold on the device. A read phase trained at
power-up would remove the first two terms, and the jitter must be bounded
from the data sheet. The PLL
phases themselves are not confirmed on the device.
