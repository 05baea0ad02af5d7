// ============================================================================
// hold_probe.v
// Flop pairs with a clock delayed through logic
// ============================================================================

module hold_probe (
  input  wire clock,
  input  wire data,
  output wire capture_late_q,
  output wire launch_late_q,
  output wire count_q
);

  // Clock delayed by eight LUTs
  wire [8:0] delayed;
  assign delayed[0] = clock;

  genvar stage;
  for (stage = 0; stage < 8; stage = stage + 1) begin : g_delay
    LUT4 #(.INIT(16'hAAAA)) u_buffer (
      .A(delayed[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[stage + 1])
    );
  end

  // Capture clock late: a true hold violation
  reg capture_launch, capture_sample;
  always @(posedge clock)      capture_launch <= data;
  always @(posedge delayed[8]) capture_sample <= capture_launch;

  // Launch clock late: no hold hazard
  reg launch_launch, launch_sample;
  always @(posedge delayed[8]) launch_launch <= data;
  always @(posedge clock)      launch_sample <= launch_launch;

  // Counter, so the clock has an interior path and an Fmax
  reg [7:0] count;
  always @(posedge clock) count <= count + 8'd1;
  assign count_q = count[7];

  assign capture_late_q = capture_sample;
  assign launch_late_q  = launch_sample;

endmodule
