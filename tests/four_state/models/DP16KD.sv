// ============================================================================
// DP16KD.sv
// ECP5 block RAM, 1024 x 18 Icarus simulation model
// ============================================================================

module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter        REGMODE_A           = "NOREG",
  parameter        REGMODE_B           = "NOREG",
  parameter        RESETMODE           = "SYNC",
  parameter        CSDECODE_A          = "0b000",
  parameter        CSDECODE_B          = "0b000",
  parameter        WRITEMODE_A         = "NORMAL",
  parameter        WRITEMODE_B         = "NORMAL",
  /* verilator lint_off UNUSEDPARAM */
  parameter        ASYNC_RESET_RELEASE = "SYNC",
  parameter        GSR                 = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  logic ADA6, ADA5, ADA4, ADA1, ADA0,
  input  logic CEA, CLKA, WEA, RSTA,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ADA3, ADA2, OCEA,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  logic ADB6, ADB5, ADB4, ADB1, ADB0,
  input  logic CEB, CLKB, WEB, RSTB,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ADB3, ADB2, OCEB,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ------------------------------------------------------------------
  // Supported configuration
  // ------------------------------------------------------------------
  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
      $fatal(1, "DP16KD: only DATA_WIDTH 18 is modelled, got %0d and %0d",
             DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD: only REGMODE \"NOREG\" is modelled");
    if (RESETMODE != "SYNC")
      $fatal(1, "DP16KD: only RESETMODE \"SYNC\" is modelled");
  end

  // Icarus has no string methods, so the decode string is read as bytes. It
  // ends in the three select bits, CS2 first. The error injection of the
  // testbench model is left out.
  function automatic logic [2:0] chip_select(input [39:0] decode);
    return {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  localparam logic [2:0] SELECT_A = chip_select(CSDECODE_A);
  localparam logic [2:0] SELECT_B = chip_select(CSDECODE_B);

  // ------------------------------------------------------------------
  // Port buses
  // ------------------------------------------------------------------
  logic [17:0] data_in_a;
  logic [17:0] data_in_b;
  logic [9:0]  row_a;
  logic [9:0]  row_b;
  logic [1:0]  byte_enable_a;
  logic [1:0]  byte_enable_b;
  logic        selected_a;
  logic        selected_b;
  logic [17:0] data_out_a;
  logic [17:0] data_out_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  // In x18 mode AD[13:4] is the row and AD[1:0] are the byte enables
  assign row_a         = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  assign row_b         = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
  assign byte_enable_a = {ADA1, ADA0};
  assign byte_enable_b = {ADB1, ADB0};
  assign selected_a    = {CSA2, CSA1, CSA0} == SELECT_A;
  assign selected_b    = {CSB2, CSB1, CSB0} == SELECT_B;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // ------------------------------------------------------------------
  // Array, powers up cleared
  // ------------------------------------------------------------------
  /* verilator lint_off MULTIDRIVEN */
  logic [17:0] memory [1024];
  /* verilator lint_on MULTIDRIVEN */

  initial begin
    data_out_a = '0;
    data_out_b = '0;
    for (int i = 0; i < 1024; i++) memory[i] = '0;
  end

  function automatic logic [17:0] merge(logic [17:0] old_word, logic [17:0] new_word,
                                        logic [1:0] enable);
    merge[8:0]  = enable[0] ? new_word[8:0]  : old_word[8:0];
    merge[17:9] = enable[1] ? new_word[17:9] : old_word[17:9];
  endfunction

  // ------------------------------------------------------------------
  // Port A
  // ------------------------------------------------------------------
  always @(posedge CLKA) begin
    if (RSTA) begin
      data_out_a <= '0;
    end else if (CEA && selected_a) begin
      if (WEA) begin
        memory[row_a] <= merge(memory[row_a], data_in_a, byte_enable_a);
        if (WRITEMODE_A == "WRITETHROUGH")
          data_out_a <= merge(memory[row_a], data_in_a, byte_enable_a);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          data_out_a <= memory[row_a];
      end else begin
        data_out_a <= memory[row_a];
      end
    end
  end

  // ------------------------------------------------------------------
  // Port B
  // ------------------------------------------------------------------
  always @(posedge CLKB) begin
    if (RSTB) begin
      data_out_b <= '0;
    end else if (CEB && selected_b) begin
      if (WEB) begin
        memory[row_b] <= merge(memory[row_b], data_in_b, byte_enable_b);
        if (WRITEMODE_B == "WRITETHROUGH")
          data_out_b <= merge(memory[row_b], data_in_b, byte_enable_b);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          data_out_b <= memory[row_b];
      end else begin
        data_out_b <= memory[row_b];
      end
    end
  end

endmodule
