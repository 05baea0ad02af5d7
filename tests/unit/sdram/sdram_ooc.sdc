# ============================================================================
# sdram_ooc.sdc
# Clock targets of the SDRAM controller out of context
# ============================================================================

# SDRAM clock and its 90 degree capture clock, 125 MHz and a third
create_clock -period 6.0 [get_ports clock]
create_clock -period 6.0 [get_ports capture_clock]

# Bus clock, the bridge's own target
create_clock -period 12.5 [get_ports usb_clock]
