// ============================================================================
// files.f
// Gate-level testbench shell, ECP5 primitive models and SDRAM model
// ============================================================================

tb/models/ecp5/BB.sv
tb/models/ecp5/CLKDIVF.sv
tb/models/ecp5/DCCA.sv
tb/models/ecp5/DELAYF.sv
tb/models/ecp5/DP16KD.sv
tb/models/ecp5/ECLKBRIDGECS.sv
tb/models/ecp5/ECLKSYNCB.sv
tb/models/ecp5/EHXPLLL.sv
tb/models/ecp5/IDDRX2F.sv
tb/models/ecp5/ODDRX2F.sv

tb/models/sdram/sdram_model_pkg.sv
tb/models/sdram/sdram_model.sv

tb/sv/tb_dpi_pkg.sv
tb/sv/tb_receive_side.sv
tb/sv/tb_transmit_side.sv
tb/gate/tb_gate_top.sv
