==========================================================
 Hold and Clock-Crossing Checks of the Routed Design
==========================================================

1 Hold Probe
============

nextpnr-ecp5 0.11.1 reports hold from the min delays of the speed grade and
prints ``N Hold/min time violations`` only when N is above zero.
``make hold-probe`` (syn/hold_probe) places two flop pairs whose second clock
is the first one delayed through eight LUTs: in one pair the capture clock is
late, which is a real hold hazard, and in the other the launch clock is late,
which is not. The design uses its pins rather than ``--out-of-context``,
because out of context the clock net has no driver and nextpnr then finds no
relation between the two clocks. The run on commit 567668d printed the
following lines.

::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge delayed[8]' -> 'posedge $glbnet$clock$TRELLIS_IO_IN':
    Info: clk-to-clk -1.44 -1.44 Net  (55,40) -> (56,40)
    Info:   clk-to-q  0.33 -0.60 Source launch_launch_TRELLIS_FF_Q.Q
    Info:       hold -0.23 -0.31 Source launch_sample_TRELLIS_FF_Q.M

``scripts/pnr_summary.py --hold-only`` fails on this log, which the probe
requires. The violation is reported on the pair whose launch clock is late,
and the pair whose capture clock is late passes with no hold line and with
its clock delay added to the setup path instead. The clock-to-clock delay
between related clocks therefore enters nextpnr's analysis with the opposite
sign. In the full design no two clocks are related through logic (every
clock is a PLL, CLKDIVF or pin output), so this affects no reported figure,
but a clean hold report from nextpnr does not prove hold for a clock derived
through logic.

2 Crossings of the Released Netlist
===================================

The netlist of commit 49f4ca2 was routed once more with static seed 1 and
``--detailed-timing-report``, and checked against constraints/crossings.csv.
Every row met its bound. The closest rows are given in the following table.

====== ================================= ========== ========= ==========
 No.    Crossing                          Paths      Worst     Bound
====== ================================= ========== ========= ==========
 X23    SDRAM reset assertion             4          6.01 ns   8 ns
 X23    receive reset assertion, sclk     8          5.76 ns   8 ns
 X8     flush                             12         2.05 ns   20 ns
 X25    input delay control               32         1.83 ns   8 ns
 X3     receive bank read pointer         10         1.20 ns   8 ns
====== ================================= ========== ========= ==========

In that netlist the host transmit half-rate clock and the SDRAM clock were one
net, so the host transmit bank crossings (X18 to X20) appeared as crossings
into the SDRAM clock, which the table does not list, and the check failed on
them as unlisted. Commit 567668d gives the SDRAM its own PLL outputs. The
distributed RAM of the bank crossings (X1, X17) has no timing arc from its
write clock in nextpnr, so no routed path is reported there and the check
confirms only that none exists.
