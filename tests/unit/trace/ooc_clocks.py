# ============================================================================
# ooc_clocks.py
# Clock targets of the trace unit out of context
# ============================================================================

# A third of margin over 50 MHz and 125 MHz, and over 60 MHz on the bus side
ctx.addClock("tx_clock", 66.7)
ctx.addClock("sdram_clock", 166.7)
ctx.addClock("bus_clock", 80.0)
