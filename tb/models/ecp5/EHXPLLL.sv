// ============================================================================
// EHXPLLL.sv
// ECP5 general-purpose PLL, simulation model
// ============================================================================

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter        CLKOP_ENABLE     = "ENABLED",
  parameter        CLKOS_ENABLE     = "DISABLED",
  parameter        CLKOS2_ENABLE    = "DISABLED",
  parameter        CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter        FEEDBK_PATH      = "CLKOP",
  parameter        OUTDIVIDER_MUXA  = "DIVA",
  parameter        OUTDIVIDER_MUXB  = "DIVB",
  parameter        OUTDIVIDER_MUXC  = "DIVC",
  parameter        OUTDIVIDER_MUXD  = "DIVD",
  parameter        DPHASE_SOURCE    = "DISABLED",
  parameter        PLLRST_ENA       = "DISABLED",
  /* verilator lint_off UNUSEDPARAM */
  parameter        CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter        STDBY_ENABLE     = "DISABLED",
  parameter        REFIN_RESET      = "DISABLED",
  parameter        SYNC_ENABLE      = "DISABLED",
  parameter        INT_LOCK_STICKY  = "ENABLED",
  parameter        INTFB_WAKE       = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic CLKI,
  input  logic CLKFB,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Model timing, in input cycles
  // ------------------------------------------------------------------
  localparam int  ACQUIRE_CYCLES = 16;
  localparam int  LOCK_CYCLES    = 256;
  localparam int  RUN_ON_CYCLES  = 1024;
  localparam real TOLERANCE      = 1.0 / 32.0;

  // ------------------------------------------------------------------
  // Divider arithmetic
  // ------------------------------------------------------------------
  // Icarus has no unpacked array parameters, so the figures of each output
  // come from functions. String parameters are left untyped, because Icarus
  // cannot compare strings of different lengths in a constant function.
  localparam bit [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                   CLKOS_ENABLE  == "ENABLED", CLKOP_ENABLE  == "ENABLED"};

  function automatic int divider(int k);
    case (k)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Zero phase is CPHASE = DIV - 1, in VCO cycles
  function automatic real phase(int k);
    case (k)
      0:       return CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0 - (CLKOP_DIV  - 1);
      1:       return CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 - (CLKOS_DIV  - 1);
      2:       return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 - (CLKOS2_DIV - 1);
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 - (CLKOS3_DIV - 1);
    endcase
  endfunction

  function automatic int feedback_output(input [63:0] path);
    if (path == "CLKOP" || path == "INT_OP")   return 0;
    if (path == "CLKOS" || path == "INT_OS")   return 1;
    if (path == "CLKOS2" || path == "INT_OS2") return 2;
    if (path == "CLKOS3" || path == "INT_OS3") return 3;
    return -1;
  endfunction

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // An untyped string parameter takes the width of its value, and is padded
  // with zeros where it meets a longer string
  /* verilator lint_off WIDTHEXPAND */
  localparam int FEEDBACK_FOUND = feedback_output(FEEDBK_PATH);
  localparam bit EXTERNAL = FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "CLKOS"
                         || FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3";
  /* verilator lint_on WIDTHEXPAND */
  localparam int FEEDBACK = FEEDBACK_FOUND < 0 ? 0 : FEEDBACK_FOUND;

  // VCO cycles per comparison, and per pattern of all enabled outputs
  localparam int PFD_VCO = CLKFB_DIV * divider(FEEDBACK);

  function automatic int pattern_cycles();
    int cycles = PFD_VCO;
    for (int k = 0; k < 4; k++)
      if (ENABLED[k]) cycles = cycles / gcd(cycles, divider(k)) * divider(k);
    return cycles;
  endfunction

  localparam int PATTERN_VCO  = pattern_cycles();
  localparam int ALIGN_CYCLES = CLKI_DIV * PATTERN_VCO / PFD_VCO;

  // ------------------------------------------------------------------
  // Supported configuration
  // ------------------------------------------------------------------
  initial begin
    if (FEEDBACK_FOUND < 0)
      $fatal(1, "EHXPLLL: FEEDBK_PATH \"%s\" is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE != "DISABLED")
      $fatal(1, "EHXPLLL: dynamic phase shift is not modelled");
    if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB"
        || OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
      $fatal(1, "EHXPLLL: only the divider outputs DIVA to DIVD are modelled");
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128
        || CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128
        || CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128)
      $fatal(1, "EHXPLLL: a divider is outside 1 to 128");
  end

  // ------------------------------------------------------------------
  // Input measurement and alignment
  // ------------------------------------------------------------------
  real  last_rise    = -1.0;
  real  input_period = 0.0;
  real  align_start  = -1.0;
  real  align_time   = 0.0;
  real  align_period = 0.0;
  int   stable       = 0;
  int   align_index  = 0;
  int   align_count  = 0;
  bit   running      = 1'b0;
  bit   run_on       = 1'b0;
  bit   give_up      = 1'b0;
  event aligned;

  wire reset_held = PLLRST_ENA == "ENABLED" && RST;

  // Every ALIGN_CYCLES input periods the feedback and all outputs at zero
  // phase rise together with CLKI, in the same time step
  initial forever begin
    real now;
    real period;
    @(posedge CLKI);
    now = $realtime;
    if (last_rise >= 0.0) begin
      period = now - last_rise;
      if (input_period > 0.0 && (period > input_period * (1.0 + TOLERANCE)
                              || period < input_period * (1.0 - TOLERANCE)))
        stable = 0;
      else if (stable < 1_000_000)
        stable++;
      input_period = period;
    end
    last_rise = now;
    if (reset_held) stable = 0;

    if (stable < ACQUIRE_CYCLES) begin
      align_index = 0;
      align_start = -1.0;
    end else begin
      if (align_index == 0) begin
        if (align_start >= 0.0) begin
          align_period = now - align_start;
          align_time   = now;
          run_on       = 1'b0;
          align_count++;
          -> aligned;
        end
        align_start = now;
      end
      align_index = align_index == ALIGN_CYCLES - 1 ? 0 : align_index + 1;
    end
  end

  // When an alignment is a quarter input period overdue the outputs run on
  // from the last one, and after RUN_ON_CYCLES without input they stop
  /* verilator lint_off ZERODLY */
  initial forever begin
    int     watched;
    longint pause;
    wait (running);
    watched = align_count;
    pause   = longint'($ceil(align_time + align_period * (1.0 + 0.25 / ALIGN_CYCLES)
                             - $realtime));
    if (pause > 0) #(pause);
    if (running && align_count == watched) begin
      if (reset_held || $realtime - last_rise > RUN_ON_CYCLES * input_period) begin
        give_up = 1'b1;
        -> aligned;
        wait (!running);
      end else begin
        align_time = align_time + align_period;
        run_on     = 1'b1;
        align_count++;
        -> aligned;
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // ------------------------------------------------------------------
  // Feedback connection
  // ------------------------------------------------------------------
  bit feedback_seen = 1'b0;

  initial begin
    @(posedge CLKFB);
    feedback_seen = 1'b1;
  end

  // ------------------------------------------------------------------
  // Output generation
  // ------------------------------------------------------------------
  logic [3:0] level  = '0;
  logic       locked = 1'b0;

  real     base;
  real     window;
  real     half [4];
  real     offset [4];
  longint  index [4];
  longint  next_edge [4];
  longint  window_end;
  bit      checked = 1'b0;

  // Testbench hook, extra delay of each output in ps, set at time zero
  real     phase_trim [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic longint edge_time(real first, real step, longint j);
    return longint'(first + j * step);
  endfunction

  // Edge indices restart from the current time, so a phase jump gives one
  // short pulse at most and never a burst of edges
  task automatic plan();
    real vco;
    real shift;
    vco = window / PATTERN_VCO;
    for (int k = 0; k < 4; k++) begin
      if (!ENABLED[k]) continue;
      half[k]      = vco * divider(k) / 2.0;
      shift        = phase(k) - phase(FEEDBACK);
      shift        = shift - divider(k) * $floor(shift / divider(k));
      offset[k]    = vco * shift + phase_trim[k];
      index[k]     = longint'($ceil(($realtime - base - offset[k]) / half[k]));
      level[k]     = index[k][0];
      next_edge[k] = edge_time(base + offset[k], half[k], index[k]);
    end
    window_end = longint'(base + window);
  endtask

  task automatic check_frequencies();
    real input_mhz;
    real pfd_mhz;
    real vco_mhz;
    input_mhz = 1.0e6 / input_period;
    pfd_mhz   = input_mhz / CLKI_DIV;
    vco_mhz   = pfd_mhz * PFD_VCO;
    if (input_mhz < 8.0 || input_mhz > 400.0)
      $error("CLKI at %0.3f MHz is outside 8 to 400 MHz", input_mhz);
    if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
      $error("PFD at %0.3f MHz is outside 3.125 to 400 MHz", pfd_mhz);
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $error("VCO at %0.3f MHz is outside 400 to 800 MHz", vco_mhz);
    for (int k = 0; k < 4; k++)
      if (ENABLED[k] && vco_mhz / divider(k) > 400.0)
        $error("output %0d at %0.3f MHz is above 400 MHz", k, vco_mhz / divider(k));
    if (EXTERNAL && !feedback_seen)
      $error("CLKFB has not toggled, it must carry %s", FEEDBK_PATH);
  endtask

  // Every delay is guarded to be positive
  /* verilator lint_off ZERODLY */
  initial forever begin
    longint first;
    longint now;
    int     seen;
    running = 1'b0;
    give_up = 1'b0;
    locked  = 1'b0;
    level   = '0;
    @(aligned);
    if (run_on || give_up) continue;
    running = 1'b1;

    while (!give_up) begin
      seen   = align_count;
      base   = align_time;
      window = align_period;
      if (run_on || reset_held)
        locked = 1'b0;
      else if (stable >= ACQUIRE_CYCLES + LOCK_CYCLES && !locked) begin
        if (!checked) check_frequencies();
        checked = 1'b1;
        locked  = 1'b1;
      end else if (stable < ACQUIRE_CYCLES)
        locked = 1'b0;
      plan();

      // Edges inside this window, the closing edge belongs to the next
      forever begin
        first = window_end;
        for (int k = 0; k < 4; k++)
          if (ENABLED[k] && next_edge[k] < first) first = next_edge[k];
        if (first >= window_end) break;
        now = longint'($time);
        if (first > now) #(first - now);
        now = longint'($time);
        for (int k = 0; k < 4; k++) begin
          if (ENABLED[k] && next_edge[k] <= now) begin
            level[k] = !index[k][0];
            index[k]++;
            next_edge[k] = edge_time(base + offset[k], half[k], index[k]);
          end
        end
      end
      if (align_count == seen) @(aligned);
    end
  end
  /* verilator lint_on ZERODLY */

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = level;
  assign CLKINTFB = level[FEEDBACK];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;

endmodule
