// ============================================================================
// tb_dpi_pkg.sv
// DPI imports between testbench shell and C++ side
// ============================================================================

package tb_dpi_pkg;

  // ------------------------------------------------------------------
  // Set-up and end of run
  // ------------------------------------------------------------------
  import "DPI-C" function void tb_init();
  import "DPI-C" function int  tb_done(input longint unsigned time_ps);
  import "DPI-C" function void tb_sdram_attach(input chandle model);
  import "DPI-C" function int  tb_core_force(input longint unsigned time_ps);

  // ------------------------------------------------------------------
  // Clocks and reset
  // ------------------------------------------------------------------
  import "DPI-C" function int  tb_reset_n(input longint unsigned time_ps);
  import "DPI-C" function int  tb_forwarded_half_period_ps(input int side,
                                                           input longint unsigned time_ps);
  import "DPI-C" function int  tb_forwarded_poll_ps(input int side);
  import "DPI-C" function int  tb_reference_half_period_ps(input longint unsigned time_ps);
  import "DPI-C" function int  tb_usb_clock_half_period_ps();

  // ------------------------------------------------------------------
  // Receive lanes
  // ------------------------------------------------------------------
  import "DPI-C" function int  tb_source_code(input int side, input int lane,
                                              input longint unsigned time_ps);
  import "DPI-C" function int  tb_lane_delay_ps(input int side, input int lane);
  import "DPI-C" function int  tb_jitter_ps(input int side, input int lane);

  // ------------------------------------------------------------------
  // Transmit lanes and probes
  // ------------------------------------------------------------------
  import "DPI-C" function int  tb_transmit_sampled(input longint unsigned time_ps);
  import "DPI-C" function void tb_sink_bit(input int side, input int lane, input int value,
                                           input longint unsigned time_ps);
  import "DPI-C" function void tb_tx_tick(input longint unsigned time_ps, input int reset,
                                          input int lost, input int decision, input int mode);
  import "DPI-C" function void tb_probe_write(input int port, input longint unsigned time_ps,
                                              input longint unsigned word0,
                                              input longint unsigned word1,
                                              input longint unsigned word2,
                                              input longint unsigned word3);
  import "DPI-C" function void tb_insertion_tick(input longint unsigned time_ps, input int insertions);
  import "DPI-C" function void tb_trace_tick(input longint unsigned time_ps, input int loads,
                                             input int deletions, input int recorder,
                                             input longint unsigned events, input int released,
                                             input longint unsigned bank_low,
                                             input longint unsigned bank_high, input int backlog);

endpackage
