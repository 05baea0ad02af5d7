# ============================================================================
# timing.lpf
# Clock frequencies for nextpnr
# ============================================================================

# ----------------------------------------------------------------------------
# Host receive side, forwarded clock
# ----------------------------------------------------------------------------
FREQUENCY PORT "host_rx_clock"          250.000000 MHz;
FREQUENCY NET  "u_host_rx.eclk"         250.000000 MHz;
FREQUENCY NET  "rx_sclk[0]"             125.000000 MHz;
FREQUENCY NET  "rx_word_clock[0]"        50.000000 MHz;

# ----------------------------------------------------------------------------
# Line receive side, forwarded clock
# ----------------------------------------------------------------------------
FREQUENCY PORT "line_rx_clock"          250.000000 MHz;
FREQUENCY NET  "u_line_rx.eclk"         250.000000 MHz;
FREQUENCY NET  "rx_sclk[1]"             125.000000 MHz;
FREQUENCY NET  "rx_word_clock[1]"        50.000000 MHz;

# ----------------------------------------------------------------------------
# Left reference, host transmit and transmit word
# ----------------------------------------------------------------------------
FREQUENCY PORT "reference_clock_left"   125.000000 MHz;
FREQUENCY NET  "u_host_tx.eclk"         250.000000 MHz;
FREQUENCY NET  "tx_sclk[0]"             125.000000 MHz;
FREQUENCY NET  "tx_word_clock"           50.000000 MHz;

# ----------------------------------------------------------------------------
# Right reference, line transmit and SDRAM
# ----------------------------------------------------------------------------
FREQUENCY PORT "reference_clock_right"  125.000000 MHz;
FREQUENCY NET  "u_line_tx.eclk"         250.000000 MHz;
FREQUENCY NET  "tx_sclk[1]"             125.000000 MHz;
FREQUENCY NET  "sdram_core_clock"       125.000000 MHz;
FREQUENCY NET  "right_clocks[3]"        125.000000 MHz;

# ----------------------------------------------------------------------------
# USB FIFO bridge and register bus
# ----------------------------------------------------------------------------
FREQUENCY PORT "usb_clock"               60.000000 MHz;
