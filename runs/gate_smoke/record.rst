==========================================================
 Smoke Test on the Synthesized Netlist
==========================================================

1 Method
========

``make gate-smoke`` runs the top-level smoke test of tests/top/tests.list on
the netlist of ``make synth`` (``synth_ecp5 -nowidelut``, RTL of commit
f82e661), written back as Verilog by scripts/gate_netlist.tcl. The RTL and
the netlist run side by side in tb/gate/tb_gate_top.sv on the same input
pins. The RTL copy feeds the internal probes of the reference model, which
the netlist no longer has, and every checker, the SDRAM model and the bridge
device act on the netlist's pins. The two copies are also compared pin by
pin. The 76 transmit and SDRAM pins, with the SDRAM data enable, are sampled
500 ps after each whole nanosecond, and the 13 bridge pins at each falling
bus clock edge. A pin change at a sampling instant is counted as a sampling
race and fails the run.

The LUT4, carry, flip-flop, distributed RAM and tristate cells are simulated
with the yosys ECP5 models, cut from the installed library by
scripts/gate_cells.py. The PLL, DDR, delay, edge clock and block RAM
primitives use the testbench's own models in tb/models/ecp5, the same ones
that the RTL copy uses. Before the block RAM parameters that the model does
not declare are dropped, each is checked to be the plain pin setting or a
zero content (12,644 pin settings on 109 DP16KD). The cells of the netlist
are listed in the following table.

================ ========= =================
 Cell             Count     Model
================ ========= =================
 LUT4             56,839    yosys
 TRELLIS_FF       34,452    yosys
 CCU2C            2,654     yosys
 TRELLIS_DPR16X4  109       yosys
 DP16KD           109       testbench
 $_TBUF_          40        yosys
 ODDRX2F          18        testbench
 IDDRX2F          16        testbench
 DELAYF           16        testbench
 EHXPLLL          4         testbench
 ECLKSYNCB        4         testbench
 CLKDIVF          2         testbench
================ ========= =================

2 Results
=========

Both targets were run from an empty build folder with Verilator 5.046. The
run passed with the following lines.

::

    15 passed, 0 failed
    GATE  compared 416000 transmit/SDRAM samples and 24961 bridge samples, 197313 lane changes, 0 mismatches (0 transmit/SDRAM, 0 bridge), 0 sampling races
    - Verilator: $finish at 417us; walltime 43.024 s; speed 9.696 us/s
    gate-smoke: pass, 15 passed, 0 failed, 416000 + 24961 samples equal

Every check of the smoke test held on the netlist's pins, among them 327,552
transmit groups compared with the model, 971 frames and 95 ordered
sequences. The cost of each stage is given in the following table.

============================== ============ ==================
 Stage                          Wall time    Peak memory
============================== ============ ==================
 Verilator build, 4 jobs        55 min 12 s  4.7 GB
 run of 417 us                  43 s         25 MB
============================== ============ ==================

The two builds of section 3 ran at the same time on one machine.

3 Planted Fault
===============

``make gate-smoke-planted`` complements the truth table of the LUT4 found by
scripts/gate_plant.py behind input D0 of the ODDRX2F of host lane 0, which
every transmit word of that lane passes. The run failed as required.

::

    planted: u_host_tx.u_crossing.memory.0.4_DO_1_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_29 INIT 0000000000001100 -> 1111111111110011
    line_code      FAIL        81252      16146
    model_codes    FAIL       307080          1
    flow           FAIL        11832          1
    12 passed, 3 failed
    GATE  compared 416000 transmit/SDRAM samples and 24961 bridge samples, 200572 lane changes, 103688 mismatches (103688 transmit/SDRAM, 0 bridge), 0 sampling races
    gate-smoke-planted: failed as expected, 103688 mismatches from 2252500 ps, test verdict 12 passed, 3 failed, status 1

The fault was caught both by the pin comparison and by three checkers on
the netlist's pins. scripts/gate_verdict.py takes a planted run as caught
only when it ended with its summary lines, a non-zero status and at least
one mismatch, so a crash or a time-out does not count.

4 Limits
========

The netlist is simulated without delays and in two states, so it shows
that synthesis kept the function, not that the routed design meets its
timing or starts from unknown values (the four-state run covers the reset).
The primitives with testbench models are the same in both copies, so a
synthesis fault inside their parameters would show only through the checks
of the RTL-side model of that primitive. Only the smoke test is run, which
covers 8b/10b traffic at one setting. Tests that force internal signals are
refused, because the netlist has no such nets left.

5 Repeat with the Shared Testbench Parts
========================================

The primitive models were then shared with the four-state run, and the
reset, clock, side and probe blocks of both testbench tops were moved into
includes (tb/sv/tb_sources.svh, tb_sides.svh and tb_probes.svh). Both
targets were run again with the testbench of commit 6ec1958 on a netlist
synthesized from the RTL of commit f82e661 in an empty build folder, with
the same cell counts as section 1. The results equal those of sections 2
and 3::

    15 passed, 0 failed
    GATE  compared 416000 transmit/SDRAM samples and 24961 bridge samples, 197313 lane changes, 0 mismatches (0 transmit/SDRAM, 0 bridge), 0 sampling races
    gate-smoke: pass, 15 passed, 0 failed, 416000 + 24961 samples equal
    gate-smoke-planted: failed as expected, 103688 mismatches from 2252500 ps, test verdict 12 passed, 3 failed, status 1

The clean run took 145 s of wall time, against 43 s in section 2, with the
planted run and a long top-level test on the machine at the same time. The
builds ran side by side under one ``make -j2``. Their compile stage was
stopped once and restarted by hand in the object folders, so no build time
is given for this repeat. Verilator splits the generated code into four
parts of each kind for four build jobs, and the last part alone compiled for
about 15 minutes.


6 SDRAM Data Pads
=================

Commit bc90e46 put BB buffers on the SDRAM data pins, which synth_ecp5 maps
to TRELLIS_IO. scripts/gate_netlist.tcl checks that each of the 32 is
bidirectional and gives it back to BB, which the testbench models, and the
pin comparison now holds the 32 tristate registers in place of the single
output enable, 107 bits in all. The first build stopped in
scripts/gate_cells.py, because the installed TRELLIS_IO model names a
module that exists only as an error for an unknown direction. Both targets
were then run on the netlist of commit bc90e46, with the results below::

    15 passed, 0 failed
    GATE  compared 416000 transmit/SDRAM samples and 24961 bridge samples, 197313 lane changes, 0 mismatches (0 transmit/SDRAM, 0 bridge), 0 sampling races
    gate-smoke: pass, 15 passed, 0 failed, 416000 + 24961 samples equal
    gate-smoke-planted: failed as expected, 103688 mismatches from 2252500 ps, test verdict 12 passed, 3 failed, status 1

The Verilator build of the clean copy took 58 minutes of wall time beside
four place and route runs, and its run 112 s.

7 Start State of the Two Copies
===============================

The release run of commit 22b6ca0, whose RTL adds the gearing start-up,
failed the smoke test on the netlist. The netlist's pins kept every
invariant of the smoke test, but 2,959 of 317,992 transmit codes differed
from the model, and the pin comparison counted 349,388 mismatches. The
first was a single pulse on host_tx_clock at 2,284.5 ns, and from 3,420.5
ns the sixteen data lanes of the two copies differed while the forwarded
clocks agreed. ::

    GATE  2284500 ps transmit/SDRAM pins differ: rtl 0040278000f00000000ffffffff netlist 0000278000f00000000ffffffff, bits 004000000000000000000000000
    GATE  3420500 ps transmit/SDRAM pins differ: rtl 7fffe78000f00000000ffffffff netlist 0040278000f00000000ffffffff, bits 7fbfc0000000000000000000000
    model_codes    FAIL       317992       2959
    gate-smoke: FAIL, exit status 1; test verdict 15 passed, 1 failed; 349388 mismatches and 0 sampling races

The two copies did not start from the same state. Verilator starts every
RTL variable at zero, and an asynchronous reset acts only at its edge or at
the next clock, so the stop register of the left transmit gearing
start-up, whose reset value is 1, was 0 in the RTL until the first edge of
the transmit word clock. The yosys model of TRELLIS_FF starts at its set or
reset value, as the device does after configuration, so the netlist held
the edge clock stopped from the start. The first edge clock cycles after
PLL_LL began to run passed ECLKSYNCB in the RTL copy alone, and the
start-up of the two copies then became ready in different cycles. The
domain resets were released apart, and the netlist's compensation engines
chose their sites in other cycles than the RTL copy, whose decisions the
model follows. The model codes and not the invariants therefore failed.

scripts/gate_cells.py now starts the cut TRELLIS_FF model at zero, as the
RTL copy starts, and fails unless it finds the initial statement that it
replaces. On the netlist of the release run the smoke test then passed::

    16 passed, 0 failed
    GATE  compared 416000 transmit/SDRAM samples and 24961 bridge samples, 196601 lane changes, 0 mismatches (0 transmit/SDRAM, 0 bridge), 0 sampling races
    gate-smoke: pass, 16 passed, 0 failed, 416000 + 24961 samples equal

The Verilator build took 18 min 24 s with 10 jobs and the run 40 s. The
smoke test now compares the copies from an equal start, so it does not show
what the netlist does from its configured state, in which set registers
start at 1. The four-state run starts the RTL from unknown values, and no
run starts the netlist from its configured state.
