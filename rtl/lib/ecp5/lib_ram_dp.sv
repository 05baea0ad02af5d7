// ============================================================================
// lib_ram_dp.sv
// Pseudo dual-port RAM on DP16KD, 1024 x 18 pieces
// ============================================================================

module lib_ram_dp #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 47
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clock,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  localparam int PIECES = (WIDTH + 17) / 18;

  if (DEPTH > 1024) begin : g_depth_check
    $error("lib_ram_dp: DEPTH %0d exceeds one DP16KD in 1024 x 18", DEPTH);
  end

  logic [9:0]             write_row;
  logic [9:0]             read_row;
  logic [PIECES*18-1:0]   write_padded;
  // The padding bits above WIDTH are read back and dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIECES*18-1:0]   read_padded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_row    = 10'(write_address);
  assign read_row     = 10'(read_address);
  assign write_padded = (PIECES*18)'(write_data);
  assign read_data    = read_padded[WIDTH-1:0];

  // Port A writes, port B reads. In x18 mode ADA[1:0] are the byte enables.
  for (genvar p = 0; p < PIECES; p++) begin : g_piece
    logic [17:0] din;
    logic [17:0] dout;
    logic [13:0] address_a;
    logic [13:0] address_b;

    assign din       = write_padded[p*18 +: 18];
    assign address_a = {write_row, 4'b0011};
    assign address_b = {read_row, 4'b0000};
    assign read_padded[p*18 +: 18] = dout;

    // Port A read data is not used
    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("NOREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) u_ram (
      .CLKA  (write_clock),
      .CEA   (write_enable),
      .OCEA  (1'b1),
      .WEA   (write_enable),
      .RSTA  (1'b0),
      .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]),
      .ADA10 (address_a[10]), .ADA9  (address_a[9]),  .ADA8  (address_a[8]),
      .ADA7  (address_a[7]),  .ADA6  (address_a[6]),  .ADA5  (address_a[5]),
      .ADA4  (address_a[4]),  .ADA3  (address_a[3]),  .ADA2  (address_a[2]),
      .ADA1  (address_a[1]),  .ADA0  (address_a[0]),
      .DIA17 (din[17]), .DIA16 (din[16]), .DIA15 (din[15]), .DIA14 (din[14]),
      .DIA13 (din[13]), .DIA12 (din[12]), .DIA11 (din[11]), .DIA10 (din[10]),
      .DIA9  (din[9]),  .DIA8  (din[8]),  .DIA7  (din[7]),  .DIA6  (din[6]),
      .DIA5  (din[5]),  .DIA4  (din[4]),  .DIA3  (din[3]),  .DIA2  (din[2]),
      .DIA1  (din[1]),  .DIA0  (din[0]),
      .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (),
      .DOA11 (), .DOA10 (), .DOA9  (), .DOA8  (), .DOA7  (), .DOA6  (),
      .DOA5  (), .DOA4  (), .DOA3  (), .DOA2  (), .DOA1  (), .DOA0  (),

      .CLKB  (read_clock),
      .CEB   (read_enable),
      .OCEB  (1'b1),
      .WEB   (1'b0),
      .RSTB  (1'b0),
      .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]),
      .ADB10 (address_b[10]), .ADB9  (address_b[9]),  .ADB8  (address_b[8]),
      .ADB7  (address_b[7]),  .ADB6  (address_b[6]),  .ADB5  (address_b[5]),
      .ADB4  (address_b[4]),  .ADB3  (address_b[3]),  .ADB2  (address_b[2]),
      .ADB1  (address_b[1]),  .ADB0  (address_b[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
      .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0),
      .DIB7  (1'b0), .DIB6  (1'b0), .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0),
      .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
      .DOB17 (dout[17]), .DOB16 (dout[16]), .DOB15 (dout[15]), .DOB14 (dout[14]),
      .DOB13 (dout[13]), .DOB12 (dout[12]), .DOB11 (dout[11]), .DOB10 (dout[10]),
      .DOB9  (dout[9]),  .DOB8  (dout[8]),  .DOB7  (dout[7]),  .DOB6  (dout[6]),
      .DOB5  (dout[5]),  .DOB4  (dout[4]),  .DOB3  (dout[3]),  .DOB2  (dout[2]),
      .DOB1  (dout[1]),  .DOB0  (dout[0])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
