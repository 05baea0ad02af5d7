// ============================================================================
// lib_pll.sv
// Phase-locked loop on EHXPLLL
// ============================================================================

module lib_pll #(
  parameter int INPUT_DIVIDER        = 1,
  parameter int FEEDBACK_DIVIDER     = 1,
  parameter int OUTPUT_DIVIDER[4]    = '{8, 0, 0, 0},
  parameter int OUTPUT_PHASE[4]      = '{0, 0, 0, 0},
  parameter int OUTPUT_FINE_PHASE[4] = '{0, 0, 0, 0}
) (
  input  logic       clock_in,
  output logic [3:0] clock_out,
  output logic       locked
);

  function automatic string enable(int divider);
    return divider > 0 ? "ENABLED" : "DISABLED";
  endfunction

  function automatic int divider_or_default(int divider);
    return divider > 0 ? divider : 8;
  endfunction

  /* verilator lint_off PINCONNECTEMPTY */
  // Charge pump and filter settings are the values ecppll gives for every ratio
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (INPUT_DIVIDER),
    .CLKFB_DIV        (FEEDBACK_DIVIDER),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (OUTPUT_DIVIDER[0]),
    .CLKOP_CPHASE     (OUTPUT_PHASE[0]),
    .CLKOP_FPHASE     (OUTPUT_FINE_PHASE[0]),
    .CLKOS_ENABLE     (enable(OUTPUT_DIVIDER[1])),
    .CLKOS_DIV        (divider_or_default(OUTPUT_DIVIDER[1])),
    .CLKOS_CPHASE     (OUTPUT_PHASE[1]),
    .CLKOS_FPHASE     (OUTPUT_FINE_PHASE[1]),
    .CLKOS2_ENABLE    (enable(OUTPUT_DIVIDER[2])),
    .CLKOS2_DIV       (divider_or_default(OUTPUT_DIVIDER[2])),
    .CLKOS2_CPHASE    (OUTPUT_PHASE[2]),
    .CLKOS2_FPHASE    (OUTPUT_FINE_PHASE[2]),
    .CLKOS3_ENABLE    (enable(OUTPUT_DIVIDER[3])),
    .CLKOS3_DIV       (divider_or_default(OUTPUT_DIVIDER[3])),
    .CLKOS3_CPHASE    (OUTPUT_PHASE[3]),
    .CLKOS3_FPHASE    (OUTPUT_FINE_PHASE[3]),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) u_pll (
    .CLKI         (clock_in),
    .CLKFB        (clock_out[0]),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clock_out[0]),
    .CLKOS        (clock_out[1]),
    .CLKOS2       (clock_out[2]),
    .CLKOS3       (clock_out[3]),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
