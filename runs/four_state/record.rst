==========================================================
 Four-State Reset Run of the Device
==========================================================

1 Route from the RTL to Icarus
==============================

Icarus 13 cannot read the RTL itself. It stops with a syntax error at the
first named assignment pattern (rtl/core/efifo_pkg.sv, line 94), and the
PLL wrapper takes unpacked array parameters, which Icarus does not support
either. The design is therefore elaborated by yosys 0.69 with read_slang,
from the same sources in the same order as the full-design synthesis, and
written out as plain Verilog. The RTL is that of commit f82e661, run from
the working tree of commit 154cbb7. The passes that follow the read are
listed in the following table. No technology mapping, FSM
extraction, memory mapping or flop optimization runs, so every register
keeps its name, its encoding and its asynchronous reset.

================================ =====================================================
 Pass                             Effect
================================ =====================================================
 ``hierarchy -check``             the hierarchy of efifo_top, which read_slang has
                                  already flattened
 ``proc``                         no process left to convert, because read_slang
                                  runs proc_mux and opt_expr itself during the read
                                  and writes the flops directly
 ``techmap`` with                 each of the 10 bitwise multiplexers into one
 tests/four_state/bwmux_map.v     two-way multiplexer per bit, which write_verilog
                                  can express
 ``pmuxtree``                     each of the 795 parallel multiplexers into a tree of
                                  two-way ones
 ``opt_clean``                    unused wires and cells removed
 ``write_verilog -noattr``        the netlist for Icarus
================================ =====================================================

The parallel multiplexers are rewritten because write_verilog gives each a
casez statement, which takes its default branch when a select bit is X and
would hide an unknown state. The elaborated design holds 4,759 flops with an
asynchronous reset, 35 flops without one and 6 distributed memories. Every
flop is written as an always block with no initial value, so a flop without
a reset and every memory word start as X. The 35 flops without a reset are
the SDRAM write data and read capture, the readout request copies and FIFO
write pointer, the captured trace command fields, the trace FIFO read data
and the transmit mode copies of the ports and lanes.

The netlist instantiates the ECP5 primitives with the parameters of the
yosys declarations. The block RAM declaration carries parameters that no model of the project
knows, so the lines that set them to their defaults (the identity input
multiplexers, zero INITVAL, static INIT_DATA and WID 0) are removed with
sed. A parameter at any other value stays and stops the compile. In the
run of section 4 the primitives were simulated by the models in the
following table. The three variants have since been folded into the
testbench models, which both simulators now read (section 7).

============ ====================================== ================================================
 Primitive    Model                                  Difference from the testbench model
============ ====================================== ================================================
 EHXPLLL      tests/four_state/models/EHXPLLL.sv     per-output figures from functions instead of
                                                     unpacked array parameters, untyped string
                                                     parameters
 DELAYF       tests/four_state/models/DELAYF.sv      each delayed transition handed to an automatic
                                                     task instead of a fork with automatic variables
 DP16KD       tests/four_state/models/DP16KD.sv      chip select decoded from the bytes of the
                                                     string, error injection left out
 CLKDIVF,     tb/models/ecp5                         none
 ECLKSYNCB,
 IDDRX2F,
 ODDRX2F,
 DCCA
============ ====================================== ================================================

The netlist holds 4 EHXPLLL, 16 DELAYF, 109 DP16KD, 2 CLKDIVF, 4 ECLKSYNCB,
16 IDDRX2F and 18 ODDRX2F. The DCCA model is compiled, but the design
instantiates no DCCA. The design has no I/O buffer primitives.

Icarus rejects the three testbench models for the reasons given in the
following table.

============ =========================================================================
 Model        Icarus 13 message
============ =========================================================================
 EHXPLLL      ``sorry: unpacked array parameters are not supported yet``, and with
              those replaced, an internal assertion on the string case items of
              its feedback path function
 DELAYF       ``sorry: Overriding the default variable lifetime is not yet
              supported``
 DP16KD       ``error: Method getc is not a string method``
============ =========================================================================

The project's model self-test passes 30 of 30 checks with the three variants
in place of the testbench models, the same count as with the testbench
models (``make four-state-models``, built by Verilator 5.046, because the
self-test passes a queue by reference, which Icarus does not support).

2 Stimulus
==========

The testbench (tests/four_state/four_state_tb.sv) drives every input pin
from time zero with the values in the following table.

=========================== =====================================================
 Input                       Value
=========================== =====================================================
 reference_clock_left        125 MHz
 reference_clock_right       125 MHz, 1.5 ns behind the left one
 host_rx_clock               250 MHz
 line_rx_clock               250 MHz, 0.7 ns behind the host clock
 host_rx_lane, line_rx_lane  IDLE words from negative running disparity, edge
                             aligned with the forwarded clock, each lane at its
                             own offset in the word
 usb_clock                   60 MHz (16,666 ps)
 usb_rxf_n, usb_txe_n        1 and 0, no byte waiting and room to send
 usb_data                    0 from the device while usb_oe_n is low, otherwise
                             released
 sdram_dq                    released, so the pins read Z unless the design
                             drives them
 reset_n                     low from time zero to 4 us, then high
=========================== =====================================================

The run ends at 124 us, 120 us after the release. The SDRAM domain leaves
reset about 4.03 us after time zero, so the run covers the whole power-up
sequence of Elasticity Subsystem Specification, section 11.2.1, and the
first two periodic refreshes after it. No register is written through the
bridge, so the ports keep their reset configuration and no capture runs.

3 Checked Outputs
=================

Every output pin of efifo_top counts as a control output. The transmit pins
and forwarded clocks are line signals that the next device locks to, and
every SDRAM and bridge pin acts on its device at each clock. The two data
buses are the only pins whose driven value is data, and they may also be
released. The two output enables are watched by name in the elaborated top
level as well, so that an unknown enable is reported as such. The checked
signals and their rules are listed in the following table.

============================================ ======= ==========================
 Signal                                       Bits    Allowed values
============================================ ======= ==========================
 sdram_clock, sdram_cke, sdram_cs_n,          25      0 or 1
 sdram_ras_n, sdram_cas_n, sdram_we_n,
 sdram_ba, sdram_a, sdram_dqm
 usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n     4       0 or 1
 host_tx_clock, host_tx_lane,                 18      0 or 1
 line_tx_clock, line_tx_lane
 sdram_dq_enable, usb_data_enable (nets of    2       0 or 1
 the elaborated top level)
 sdram_dq                                     32      0, 1 or Z
 usb_data                                     8       0, 1 or Z
============================================ ======= ==========================

Every signal is sampled every 500 ps, 250 ps off the clock grid, from the
release at 4 us to the end, and any change that makes a signal unknown
between two samples is counted as well. The run fails when a signal is
unknown once, when the SDRAM pins show no CKE rise, no PRECHARGE ALL, fewer
than nine AUTO REFRESH or other than one LOAD MODE REGISTER, when a
transmit pin never toggles after the release, or when the run does not
reach its end.

4 Results
=========

``make four-state`` ran from an empty build folder on a
machine shared with other simulations and Verilator builds (load average
about 6). The run printed the following lines.

::

    four-state: 104633500 ps LOAD MODE REGISTER a=0x0033 ba=00
    four-state: SDRAM CKE high at 54033500 ps, 1 PRECHARGE ALL, 10 AUTO REFRESH, 1 LOAD MODE REGISTER
    four-state: every output known from 188000 ps
    four-state: transmit pins toggled 111111111111111111 (host clock, host lanes 7:0, line clock, line lanes 7:0)
    four-state: 89 outputs checked (87 pins, 2 output enables) from 4000000 ps to 124000000 ps, 240000 samples, 0 X/Z samples, 0 X/Z changes, end reached

No checked signal was unknown after 188 ns, well before the release. The
mode register was loaded with 0x033 at 104.63 us, 100.6 us after the SDRAM
domain left reset as the specification requires, and the 10 refreshes are
the eight of the power-up sequence and two periodic ones. The wall time of
each stage is given in the following table.

=================================== ============
 Stage                               Wall time
=================================== ============
 elaboration (yosys)                 14 s
 write_verilog                       4 s
 compile (iverilog)                  109 s
 run of 124 us (vvp)                 289 s
 ``make four-state``, total          6 min 57 s
 ``make four-state-planted``, total  7 min 49 s
 ``make four-state-models``, total   22 s
=================================== ============

The planted target spent 5 s on the plant, 140 s on the compile and 325 s
on the run. Four runs of the same netlist in vvp took between 219 and
289 s, as the load of the machine changed.

5 Planted Faults
================

5.1 Register Without Reset
--------------------------

``make four-state-planted`` takes the elaborated design and removes the
reset of one register, named by FOUR_STATE_PLANT, which is
u_core.u_sdram.power_stable by default. Its asynchronous load input is tied
inactive, opt_dff turns it into a plain flop, and yosys asserts that exactly
one such flop results. The register sets CKE and chooses between INHIBIT and
NOP, and it is set only halfway through the power-up wait. The run printed
the following lines and exited with status 1, and the target passed because
the check failed as expected.

::

    four-state: 4025500 ps sdram_cs_n is x
    four-state: 4025500 ps sdram_cke is x
    four-state: every output known from 54025500 ps
    four-state: FAIL unknown outputs, the first at 4025500 ps
    four-state: 89 outputs checked (87 pins, 2 output enables) from 4000000 ps to 124000000 ps, 240000 samples, 200000 X/Z samples, 102204 X/Z changes, end reached
    FATAL: tests/four_state/four_state_tb.sv:332: four-state: 1 checks failed

The two pins were unknown from the first SDRAM clock after the release
until the register was set 50 us later. The two runs are compared in the
following table.

=========================== ================ =================
 Figure                      Design           Planted register
=========================== ================ =================
 X/Z samples                 0                200,000
 X/Z changes                 0                102,204
 unknown pins                none             sdram_cs_n,
                                              sdram_cke
 every output known from     188 ns           54.03 us
 exit status                 0                1
=========================== ================ =================

5.2 Other Checks of the Testbench
---------------------------------

The activity checks and the width guard of the signal list were each run
once on a bad input, with the results in the following table.

=============================== ============================================ ===================================
 Bad input                      Command                                      Result
=============================== ============================================ ===================================
 reset_n held low to the end    ``vvp -n sim.vvp +hold_reset``, same         the SDRAM sequence and transmit
                                testbench and netlist as section 4           toggle checks fail, only the two
                                                                             forwarded clocks toggle, exit
                                                                             status 1
 signal list sized 47 instead   testbench copy with DRIVEN = 47 in the       stop at time 0 with "49 driven
 of 49                          build folder                                 signals listed, 47 named", exit
                                                                             status 1
 DELAYF stepping two taps up    variant copy in the build folder, built      4 of 30 checks fail
                                as in ``make four-state-models``
=============================== ============================================ ===================================

6 Limits
========

The run is zero-delay and exercises a single reset from power-up with idle
inputs. A reset during operation, register writes, a capture and traffic
through the bridge are not covered, and whether the receive lanes gain lock
on the IDLE stream is not checked.

The netlist is more pessimistic than the RTL in some places and more
optimistic in others. read_slang turns every if and case into
multiplexers, and a multiplexer whose select is X gives X wherever its
inputs differ, where an RTL simulator takes the else branch. The written
netlist also holds 16,440 constants with X bits, which read_slang writes
for values that the RTL leaves unassigned on some paths, and these can
reach the flops as X where an RTL simulation would keep an earlier value.
On the other side, a flop with an X on its asynchronous reset takes its
data input, and a memory write with an X enable or address writes nothing.
The released data pins read Z, which their input registers store as X.
Only outputs are checked, so such an X shows only when it reaches one.

read_slang warns that 8 block-local variables of the SDRAM command flags
have no reset value. They are assigned before every use, and opt_clean
removes the flops made for them.

The primitive models start cleared rather than unknown, as in the
testbench: the block RAM array and its outputs, the DDR registers, the edge
clock divider and the edge clock stop. A fault that leaves one of them
uninitialized cannot show here. The PLL model reaches lock after 272 input
periods, far sooner than the device.

7 Shared Models
===============

After the runs of sections 4 and 5, the three variants of section 1 were
folded into tb/models/ecp5, and ``make four-state`` now compiles every model
of that folder. The testbench models took the forms of the variants: the
per-output figures of EHXPLLL come from functions, string parameters are
untyped, each delayed DELAYF transition is handed to an automatic task, and
the DP16KD chip select is read from the bytes of its string. The DP16KD error
injection is compiled only when ``__ICARUS__`` is not defined, so Icarus
runs have none. Verilator lint with all warnings flags an untyped string
parameter compared with a longer string, so those comparisons are made once
in local parameters with the width warning turned off around them.

The checks in the following table were run on the shared models, with the
RTL of commit f82e661.

=============================== ================================================
 Command                         Result
=============================== ================================================
 ``make tb-shell-lint``          no warning
 ``make tb-models-test``         ``ecp5 models: 30 passed, 0 failed``
 ``make four-state``             89 outputs, 240,000 samples, 0 X/Z samples,
                                 0 X/Z changes, every output known from
                                 188,000 ps
 ``make four-state-planted``     exit status 1, FAIL unknown outputs from
                                 4,025,500 ps, 200,000 X/Z samples, 102,204
                                 X/Z changes
=============================== ================================================

Each figure equals that of sections 4 and 5. The ``four-state-models``
target, which ran the self-test on the variants, was removed with them.

8 SDRAM Data Pads
=================

Commit bc90e46 gave each SDRAM data pin a BB buffer with a tristate
register of its own, so the run now checks the 32 tristate registers in
place of the single data output enable. A BB model was added to
tb/models/ecp5 and its self-test, and the transmit pins moved to bits 33 to
50 of the checked signals. The commands of the following table were run
on that commit.

=============================== ================================================
 Command                         Result
=============================== ================================================
 ``make tb-models-test``         ``ecp5 models: 34 passed, 0 failed``
 ``make four-state``             120 outputs, 240,000 samples, 0 X/Z samples,
                                 0 X/Z changes, every output known from
                                 188,000 ps, every transmit pin toggled
 ``make four-state-planted``     exit status 1, FAIL unknown outputs from
                                 4,025,500 ps, 200,000 X/Z samples, 102,204
                                 X/Z changes
=============================== ================================================

A run before the testbench change failed its toggle check, because it
still took the transmit pins from bits 2 to 19, which now hold tristate
registers.
