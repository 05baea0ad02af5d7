// ============================================================================
// lint_cells.vlt
// Lint waiver for the installed ECP5 black boxes
// ============================================================================

`verilator_config

// Black boxes declare ports that they never read or drive
lint_off -file "*/yosys/ecp5/cells_bb.v"
lint_off -file "*/DP16KD.v"
lint_off -file "*ecp5_pads.v"
