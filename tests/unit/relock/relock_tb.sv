// ============================================================================
// relock_tb.sv
// Transmit pins across a transmit PLL lock loss
// ============================================================================

module relock_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int REFERENCE_HALF = 4000;
  localparam int USB_HALF       = 8333;
  localparam int RESET_PS       = 300_000;
  localparam int SAMPLE_PS      = 500;
  localparam int POLL_PS        = 100_000;
  localparam int TRAFFIC_PS     = 2_000_000;
  localparam int STOP_PS        = 3_000_000;
  localparam int MARGIN_PS      = 3_000_000;
  localparam int LIMIT_PS       = 80_000_000;

  // ------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------
  logic        host_rx_clock         = 1'b0;
  logic [7:0]  host_rx_lane          = '0;
  wire         host_tx_clock;
  wire  [7:0]  host_tx_lane;
  logic        line_rx_clock         = 1'b0;
  logic [7:0]  line_rx_lane          = '0;
  wire         line_tx_clock;
  wire  [7:0]  line_tx_lane;
  logic        reference_clock_left  = 1'b0;
  logic        reference_clock_right = 1'b0;

  wire         sdram_clock;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  tri   [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  logic        usb_clock             = 1'b0;
  tri0  [7:0]  usb_data;
  logic        usb_rxf_n             = 1'b1;
  logic        usb_txe_n             = 1'b1;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;

  logic        reset_n               = 1'b0;

  efifo_top u_dut (.*);

  // ------------------------------------------------------------------
  // Bank under test
  // ------------------------------------------------------------------
  string bank_name = "";
  int    bank      = 0;
  int    stop_ps   = STOP_PS;

  initial begin
    void'($value$plusargs("bank=%s", bank_name));
    if (bank_name == "left")       bank = 0;
    else if (bank_name == "right") bank = 1;
    else $fatal(1, "relock: +bank=left or +bank=right is required");
    void'($value$plusargs("stop_ps=%d", stop_ps));
  end

  wire [7:0] lanes  = bank == 1 ? line_tx_lane : host_tx_lane;
  wire       locked = bank == 1 ? u_dut.tx_pll_locked[1] : u_dut.tx_pll_locked[0];

  // ------------------------------------------------------------------
  // Clocks and reset
  // ------------------------------------------------------------------
  bit stopped = 1'b0;

  always #(REFERENCE_HALF) if (!(stopped && bank == 0)) reference_clock_left  = !reference_clock_left;
  always #(REFERENCE_HALF) if (!(stopped && bank == 1)) reference_clock_right = !reference_clock_right;
  always #(USB_HALF) usb_clock = !usb_clock;

  initial #(RESET_PS) reset_n = 1'b1;

  // ------------------------------------------------------------------
  // Event times
  // ------------------------------------------------------------------
  realtime first_release = -1.0;
  realtime stop_time     = -1.0;
  realtime unlock_time   = -1.0;
  realtime reset_time    = -1.0;
  realtime relock_time   = -1.0;
  realtime release_time  = -1.0;

  always @(posedge u_dut.tx_word_reset_n) begin
    if (first_release < 0.0)                          first_release = $realtime;
    else if (reset_time >= 0.0 && release_time < 0.0) release_time  = $realtime;
  end

  always @(negedge u_dut.tx_word_reset_n)
    if (stop_time >= 0.0 && reset_time < 0.0) reset_time = $realtime;

  always @(negedge locked)
    if (stop_time >= 0.0 && unlock_time < 0.0) unlock_time = $realtime;

  always @(posedge locked)
    if (unlock_time >= 0.0 && relock_time < 0.0) relock_time = $realtime;

  // ------------------------------------------------------------------
  // Lane levels in reset
  // ------------------------------------------------------------------
  longint  checked       = 0;
  longint  nonzero       = 0;
  longint  nonzero_times = 0;
  realtime first_nonzero = -1.0;
  realtime last_nonzero  = -1.0;

  always #(SAMPLE_PS) begin
    if (first_release >= 0.0 && u_dut.tx_word_reset_n !== 1'b1) begin
      for (int lane = 0; lane < 8; lane++) begin
        checked++;
        if (lanes[lane] !== 1'b0) nonzero++;
      end
      if (lanes !== 8'h00) begin
        nonzero_times++;
        if (first_nonzero < 0.0) first_nonzero = $realtime;
        last_nonzero = $realtime;
      end
    end
  end

  // Traffic before the stop and after the second release
  longint changes_before = 0;
  longint changes_after  = 0;

  always @(lanes) begin
    if (first_release >= 0.0 && stop_time < 0.0) changes_before++;
    if (release_time >= 0.0)                     changes_after++;
  end

  // ------------------------------------------------------------------
  // Reference stop
  // ------------------------------------------------------------------
  initial begin
    wait (bank_name != "");
    while (first_release < 0.0 && $realtime < LIMIT_PS) #(POLL_PS);

    if (first_release >= 0.0) begin
      #(TRAFFIC_PS);
      if (bank == 1) @(negedge reference_clock_right);
      else           @(negedge reference_clock_left);
      stopped   = 1'b1;
      stop_time = $realtime;
      #(stop_ps);
      stopped = 1'b0;

      while (release_time < 0.0 && $realtime < LIMIT_PS) #(POLL_PS);
      if (release_time >= 0.0) #(MARGIN_PS);
    end

    verdict();
    $finish;
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------
  function automatic string stamp(realtime moment);
    if (moment < 0.0) return "none";
    return $sformatf("%0.3f us", moment / 1.0e6);
  endfunction

  function automatic void verdict();
    string reasons [$];
    string joined = "";

    if (first_release < 0.0)  reasons.push_back("transmit domain never left reset at power-up");
    if (changes_before == 0)  reasons.push_back("no lane traffic before the stop");
    if (unlock_time < 0.0)    reasons.push_back("lock never lost");
    if (reset_time < 0.0)     reasons.push_back("transmit domain never entered reset");
    if (relock_time < 0.0)    reasons.push_back("lock never regained");
    if (release_time < 0.0)   reasons.push_back("transmit domain never left reset again");
    if (changes_after == 0)   reasons.push_back("no lane traffic after the release");
    if (checked == 0)         reasons.push_back("no lane sample taken in reset");
    if (nonzero > 0)
      reasons.push_back($sformatf("nonzero lanes in reset from %s to %s", stamp(first_nonzero),
                                  stamp(last_nonzero)));

    foreach (reasons[n]) joined = {joined, n == 0 ? "" : ", ", reasons[n]};
    if (reasons.size() > 0) $display("relock %s failures: %s", bank_name, joined);

    $display("relock %s: %s, %0d lane samples checked in reset, %0d nonzero at %0d sample times, unlock %s, reset %s, relock %s, release %s, %0d lane changes before the stop, %0d after the release",
             bank_name, reasons.size() == 0 ? "PASS" : "FAIL", checked, nonzero, nonzero_times,
             stamp(unlock_time), stamp(reset_time), stamp(relock_time), stamp(release_time),
             changes_before, changes_after);
    if (reasons.size() > 0) $fatal(1, "relock: %s bank fails", bank_name);
  endfunction

endmodule
