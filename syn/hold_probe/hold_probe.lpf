# ============================================================================
# hold_probe.lpf
# Pins and clock of the hold probe
# ============================================================================

LOCATE COMP "clock"          SITE "N6";
LOCATE COMP "data"           SITE "B3";
LOCATE COMP "capture_late_q" SITE "C3";
LOCATE COMP "launch_late_q"  SITE "D3";
IOBUF  PORT "clock"          IO_TYPE=LVCMOS33;
IOBUF  PORT "data"           IO_TYPE=LVCMOS33;
IOBUF  PORT "capture_late_q" IO_TYPE=LVCMOS33;
IOBUF  PORT "launch_late_q"  IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock" 100 MHz;
LOCATE COMP "count_q"        SITE "E3";
IOBUF  PORT "count_q"        IO_TYPE=LVCMOS33;
