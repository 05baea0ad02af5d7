// ============================================================================
// efifo_core.sv
// Elasticity core, sixteen lanes in four ports
// ============================================================================

module efifo_core
  import efifo_pkg::*;
(
  input  logic                  reset_n,

  // Receive sides, 0 host and 1 line
  input  logic [1:0]            rx_word_clock,
  input  logic [1:0]            rx_sclk,
  input  logic [1:0]            rx_pll_locked,
  input  logic [1:0]            rx_gearing_ready,
  input  logic [1:0]            rx_gearing_reset,
  output logic [1:0]            rx_word_reset_n,
  output logic [1:0]            rx_sclk_reset_n,
  input  logic [1:0][7:0][9:0]  rx_group,
  input  logic [1:0][7:0]       rx_group_valid,
  output logic [1:0][7:0]       delay_step,
  output logic [1:0][7:0]       delay_up,

  // Transmit sides, 0 host (ports 2 and 3) and 1 line (ports 0 and 1)
  input  logic                  tx_word_clock,
  input  logic [1:0]            tx_sclk,
  input  logic [1:0]            tx_pll_locked,
  input  logic [1:0]            tx_gearing_ready,
  input  logic [1:0]            tx_gearing_reset,
  output logic                  tx_word_reset_n,
  output logic [1:0]            tx_sclk_reset_n,
  output logic [1:0][7:0][9:0]  tx_group,

  // SDRAM
  input  logic                  sdram_clock,
  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_a,
  output logic [3:0]            sdram_dqm,
  input  logic [31:0]           sdram_dq_in,
  output logic [31:0]           sdram_dq_out,
  output logic [31:0]           sdram_dq_tristate,
  output logic                  sdram_delay_load,
  output logic                  sdram_delay_move,
  output logic                  sdram_delay_increase,

  // USB FIFO bridge
  input  logic                  usb_clock,
  input  logic [7:0]            usb_data_in,
  output logic [7:0]            usb_data_out,
  output logic                  usb_data_enable,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,
  output logic                  usb_siwu_n
);

  // ------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------
  // Read by the testbench through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  logic              probe_tx_reset;
  logic [1:0]        probe_lost;
  logic [3:0]        probe_unaligned;
  logic [3:0]        probe_write;
  logic [3:0][159:0] probe_column;
  logic [3:0]        probe_decision;
  logic [3:0]        probe_mode;
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------------
  // Resets and clock monitor
  // ------------------------------------------------------------------
  logic [3:0] domain_reset;
  logic [1:0] lost;
  logic [1:0] rx_config_reset_n;
  logic       tx_config_reset_n;
  logic       sdram_reset_n;
  logic       sdram_in_service;
  logic       bus_reset_n;
  logic       bus_config_reset_n;

  reset_control u_reset_control (
    .reset_n            (reset_n),
    .domain_reset       (domain_reset),
    .rx_pll_locked      (rx_pll_locked),
    .tx_pll_locked      (tx_pll_locked),
    .rx_gearing_ready   (rx_gearing_ready),
    .rx_gearing_reset   (rx_gearing_reset),
    .tx_gearing_ready   (tx_gearing_ready),
    .tx_gearing_reset   (tx_gearing_reset),
    .rx_word_clock      (rx_word_clock),
    .rx_sclk            (rx_sclk),
    .tx_word_clock      (tx_word_clock),
    .tx_sclk            (tx_sclk),
    .sdram_clock        (sdram_clock),
    .bus_clock          (usb_clock),
    .rx_word_reset_n    (rx_word_reset_n),
    .rx_sclk_reset_n    (rx_sclk_reset_n),
    .rx_config_reset_n  (rx_config_reset_n),
    .tx_word_reset_n    (tx_word_reset_n),
    .tx_sclk_reset_n    (tx_sclk_reset_n),
    .tx_config_reset_n  (tx_config_reset_n),
    .sdram_reset_n      (sdram_reset_n),
    .bus_reset_n        (bus_reset_n),
    .bus_config_reset_n (bus_config_reset_n)
  );

  clock_monitor u_clock_monitor (
    .reset_n       (reset_n),
    .rx_sclk       (rx_sclk),
    .rx_pll_locked (rx_pll_locked),
    .force_lost    (domain_reset[1:0]),
    .gearing_ready (rx_gearing_ready),
    .clock         (tx_word_clock),
    .clock_reset_n (tx_word_reset_n),
    .lost          (lost)
  );

  assign probe_tx_reset = !tx_word_reset_n;
  assign probe_lost     = lost;

  // ------------------------------------------------------------------
  // Bridge and registers
  // ------------------------------------------------------------------
  logic         bus_request;
  logic         bus_write;
  logic [15:0]  bus_address;
  logic [31:0]  bus_write_data;
  logic         bus_done;
  logic [31:0]  bus_read_data;
  logic [1:0]   bus_status;

  logic [1:0]                              status_lost;
  logic [1:0]                              status_rx_pll_locked;
  logic [1:0]                              status_tx_pll_locked;
  logic [PORTS-1:0]                        status_aligned;
  logic [PORTS-1:0][1:0]                   engine_state;
  logic [PORTS-1:0][1:0]                   status_engine_state;
  logic [3:0]                              status_in_reset;
  logic [PORTS-1:0][LANES-1:0]             status_lane_locked;
  logic [PORTS-1:0][8:0][2:0]              event_gray;
  logic [PORTS-1:0][LANES-1:0][2:0]        code_error_gray;
  logic [PORTS-1:0][1:0][2*LANES-1:0][2:0] bank_error_gray;
  logic                                    sdram_status;

  logic        trace_request;
  logic [1:0]  trace_command;
  logic [1:0]  trace_port;
  logic [1:0]  trace_source;
  logic [31:0] trace_mask;
  logic [31:0] trace_compare;
  logic [21:0] trace_post;
  logic        trace_done;
  logic        trace_refused;
  logic [4:0]  trace_status;
  logic [23:0] trace_stop_address;
  logic [7:0]  bus_read_delay;
  logic [18:0] bus_read_training;

  logic        readout_request;
  logic [23:0] readout_address;
  logic [24:0] readout_length;
  logic [31:0] readout_word;
  logic        readout_valid;
  logic        readout_ready;
  logic        readout_available;

  port_config_t [PORTS-1:0] bus_config;
  port_config_t [PORTS-1:0] rx_config;
  port_config_t [PORTS-1:0] tx_config;

  bridge u_bridge (
    .clock           (usb_clock),
    .reset_n         (bus_reset_n),
    .data_in         (usb_data_in),
    .rxf_n           (usb_rxf_n),
    .txe_n           (usb_txe_n),
    .data_out        (usb_data_out),
    .data_enable     (usb_data_enable),
    .rd_n            (usb_rd_n),
    .wr_n            (usb_wr_n),
    .oe_n            (usb_oe_n),
    .siwu_n          (usb_siwu_n),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data),
    .bus_status      (bus_status),
    .readout_request (readout_request),
    .readout_address (readout_address),
    .readout_length  (readout_length),
    .readout_word    (readout_word),
    .readout_valid   (readout_valid),
    .readout_ready   (readout_ready),
    .sdram_in_reset  (sdram_status),
    .capture_running (trace_status[0])
  );

  register_block u_registers (
    .clock              (usb_clock),
    .reset_n            (bus_reset_n),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (bus_done),
    .bus_read_data      (bus_read_data),
    .bus_status         (bus_status),
    .port_config        (bus_config),
    .domain_reset       (domain_reset),
    .trace_request      (trace_request),
    .trace_command      (trace_command),
    .trace_port         (trace_port),
    .trace_source       (trace_source),
    .trace_mask         (trace_mask),
    .trace_compare      (trace_compare),
    .trace_post         (trace_post),
    .trace_done         (trace_done),
    .trace_refused      (trace_refused),
    .trace_status       (trace_status),
    .trace_stop_address (trace_stop_address),
    .read_delay         (bus_read_delay),
    .read_training      (bus_read_training),
    .lost               (status_lost),
    .rx_pll_locked      (status_rx_pll_locked),
    .tx_pll_locked      (status_tx_pll_locked),
    .aligned            (status_aligned),
    .engine_state       (status_engine_state),
    .in_reset           (status_in_reset),
    .lane_locked        (status_lane_locked),
    .event_gray         (event_gray),
    .code_error_gray    (code_error_gray),
    .bank_error_gray    (bank_error_gray)
  );

  // ------------------------------------------------------------------
  // Receive lanes
  // ------------------------------------------------------------------
  lane_word_t [PORTS-1:0][LANES-1:0] rx_word;
  logic       [PORTS-1:0][LANES-1:0] rx_word_valid;
  logic       [PORTS-1:0][LANES-1:0] rx_locked;
  logic       [PORTS-1:0][LANES-1:0] code_error;

  for (genvar lane = 0; lane < 16; lane++) begin : g_rx_lane
    localparam int PORT = lane / LANES;
    localparam int SIDE = lane / 8;
    localparam int PIN  = lane % 8;

    rx_lane u_rx_lane (
      .rx_clock       (rx_word_clock[SIDE]),
      .rx_reset_n     (rx_word_reset_n[SIDE]),
      .rx_group       (rx_group[SIDE][PIN]),
      .rx_group_valid (rx_group_valid[SIDE][PIN]),
      .mode           (rx_config[PORT].mode),
      .delay_step     (delay_step[SIDE][PIN]),
      .delay_up       (delay_up[SIDE][PIN]),
      .word           (rx_word[PORT][lane % LANES]),
      .word_valid     (rx_word_valid[PORT][lane % LANES]),
      .locked         (rx_locked[PORT][lane % LANES]),
      .code_error     (code_error[PORT][lane % LANES])
    );
  end

  // ------------------------------------------------------------------
  // Port units
  // ------------------------------------------------------------------
  lane_word_t [PORTS-1:0][LANES-1:0] tx_word;
  logic       [PORTS-1:0]            tx_word_load;
  logic       [PORTS-1:0]            deletion;
  logic       [PORTS-1:0]            insertion;
  logic       [PORTS-1:0]            underflow;
  logic       [PORTS-1:0]            overflow;
  logic       [PORTS-1:0]            aborted;
  logic       [PORTS-1:0]            lost_drain;
  logic       [PORTS-1:0]            misaligned;
  logic       [PORTS-1:0]            dropped;
  logic       [PORTS-1:0]            marker_spacing;
  lane_word_t [PORTS-1:0][LANES-1:0] deleted_word;
  logic       [PORTS-1:0][LANES-1:0] deskew_corrected;
  logic       [PORTS-1:0][LANES-1:0] deskew_uncorrectable;
  logic       [PORTS-1:0][LANES-1:0] elastic_corrected;
  logic       [PORTS-1:0][LANES-1:0] elastic_uncorrectable;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    port_unit #(.PORT(port)) u_port (
      .rx_clock              (rx_word_clock[port / 2]),
      .rx_reset_n            (rx_word_reset_n[port / 2]),
      .rx_device_reset_n     (rx_config_reset_n[port / 2]),
      .rx_word               (rx_word[port]),
      .rx_word_valid         (rx_word_valid[port]),
      .rx_locked             (rx_locked[port]),
      .rx_config             (rx_config[port]),
      .misaligned            (misaligned[port]),
      .dropped               (dropped[port]),
      .marker_spacing        (marker_spacing[port]),
      .deskew_corrected      (deskew_corrected[port]),
      .deskew_uncorrectable  (deskew_uncorrectable[port]),
      .probe_write           (probe_write[port]),
      .probe_column          (probe_column[port]),
      .tx_clock              (tx_word_clock),
      .tx_reset_n            (tx_word_reset_n),
      .tx_lost               (lost[port / 2]),
      .tx_config             (tx_config[port]),
      .tx_word               (tx_word[port]),
      .tx_word_load          (tx_word_load[port]),
      .deletion              (deletion[port]),
      .insertion             (insertion[port]),
      .underflow             (underflow[port]),
      .overflow              (overflow[port]),
      .aborted               (aborted[port]),
      .lost_drain            (lost_drain[port]),
      .engine_state          (engine_state[port]),
      .deleted_word          (deleted_word[port]),
      .elastic_corrected     (elastic_corrected[port]),
      .elastic_uncorrectable (elastic_uncorrectable[port]),
      .probe_unaligned       (probe_unaligned[port]),
      .probe_decision        (probe_decision[port]),
      .probe_mode            (probe_mode[port])
    );
  end

  // ------------------------------------------------------------------
  // Transmit lanes
  // ------------------------------------------------------------------
  // Ports 0 and 1 leave on the line side, ports 2 and 3 on the host side.
  for (genvar lane = 0; lane < 16; lane++) begin : g_tx_lane
    localparam int PORT = lane / LANES;
    localparam int SIDE = 1 - lane / 8;
    localparam int PIN  = lane % 8;

    tx_lane u_tx_lane (
      .tx_clock   (tx_word_clock),
      .tx_reset_n (tx_word_reset_n),
      .word       (tx_word[PORT][lane % LANES]),
      .word_load  (tx_word_load[PORT]),
      .mode       (tx_config[PORT].mode),
      .tx_group   (tx_group[SIDE][PIN])
    );
  end

  // ------------------------------------------------------------------
  // Configuration and status copies
  // ------------------------------------------------------------------
  logic [1:0]       bus_side_ready;
  logic             bus_tx_ready;
  logic             bus_sdram_ready;

  bus_copies u_copies (
    .bus_clock          (usb_clock),
    .bus_config_reset_n (bus_config_reset_n),
    .rx_word_clock      (rx_word_clock),
    .rx_config_reset_n  (rx_config_reset_n),
    .tx_word_clock      (tx_word_clock),
    .tx_config_reset_n  (tx_config_reset_n),
    .bus_config         (bus_config),
    .rx_config          (rx_config),
    .tx_config          (tx_config),
    .engine_state       (engine_state),
    .unaligned          (probe_unaligned),
    .lost               (lost),
    .rx_locked          (rx_locked),
    .rx_pll_locked      (rx_pll_locked),
    .tx_pll_locked      (tx_pll_locked),
    .rx_word_reset_n    (rx_word_reset_n),
    .tx_word_reset_n    (tx_word_reset_n),
    .sdram_reset_n      (sdram_reset_n),
    .bus_engine_state   (status_engine_state),
    .bus_aligned        (status_aligned),
    .bus_lost           (status_lost),
    .bus_lane_locked    (status_lane_locked),
    .bus_rx_pll_locked  (status_rx_pll_locked),
    .bus_tx_pll_locked  (status_tx_pll_locked),
    .bus_side_ready     (bus_side_ready),
    .bus_tx_ready       (bus_tx_ready),
    .bus_sdram_ready    (bus_sdram_ready)
  );

  // The SDRAM domain reads as in reset until its power-up sequence and read
  // training are done, and a receive side reported lost reads as in reset
  // because its clock may be gone.
  assign sdram_status    = !bus_sdram_ready || !readout_available;
  assign status_in_reset = {sdram_status, !bus_tx_ready, ~bus_side_ready | status_lost};

  // ------------------------------------------------------------------
  // Event counts
  // ------------------------------------------------------------------
  // The counts see the device reset alone, so a domain reset adds no count.
  logic [5:0][PORTS-1:0][2:0] tx_event_gray;

  event_counter_source #(.SOURCES(6 * PORTS)) u_tx_events (
    .clock   (tx_word_clock),
    .reset_n (tx_config_reset_n),
    .pulse   ({aborted, lost_drain, overflow, underflow, insertion, deletion}),
    .gray    (tx_event_gray)
  );

  for (genvar side = 0; side < 2; side++) begin : g_rx_events
    logic [2:0][1:0][2:0]            port_gray;
    logic [1:0][1:0][LANES-1:0][2:0] bank_gray;

    event_counter_source #(.SOURCES(6)) u_port_events (
      .clock   (rx_word_clock[side]),
      .reset_n (rx_config_reset_n[side]),
      .pulse   ({marker_spacing[2 * side +: 2], misaligned[2 * side +: 2], dropped[2 * side +: 2]}),
      .gray    (port_gray)
    );

    event_counter_source #(.SOURCES(2 * LANES)) u_lane_events (
      .clock   (rx_word_clock[side]),
      .reset_n (rx_config_reset_n[side]),
      .pulse   (code_error[2 * side +: 2]),
      .gray    (code_error_gray[2 * side +: 2])
    );

    event_counter_source #(.SOURCES(4 * LANES)) u_bank_events (
      .clock   (rx_word_clock[side]),
      .reset_n (rx_config_reset_n[side]),
      .pulse   ({deskew_uncorrectable[2 * side +: 2], deskew_corrected[2 * side +: 2]}),
      .gray    (bank_gray)
    );

    for (genvar index = 0; index < 2; index++) begin : g_port
      localparam int PORT = 2 * side + index;

      assign event_gray[PORT][0] = port_gray[0][index];
      assign event_gray[PORT][1] = port_gray[2][index];
      assign event_gray[PORT][8] = port_gray[1][index];

      for (genvar kind = 0; kind < 2; kind++) begin : g_kind
        assign bank_error_gray[PORT][kind][LANES-1:0] = bank_gray[kind][index];
      end
    end
  end

  logic [1:0][PORTS-1:0][LANES-1:0][2:0] tx_bank_gray;

  event_counter_source #(.SOURCES(2 * PORTS * LANES)) u_tx_bank_events (
    .clock   (tx_word_clock),
    .reset_n (tx_config_reset_n),
    .pulse   ({elastic_uncorrectable, elastic_corrected}),
    .gray    (tx_bank_gray)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_tx_bank
    for (genvar kind = 0; kind < 2; kind++) begin : g_kind
      assign bank_error_gray[port][kind][2*LANES-1:LANES] = tx_bank_gray[kind][port];
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_tx_events
    assign event_gray[port][7:2] = {tx_event_gray[5][port], tx_event_gray[4][port],
                                    tx_event_gray[3][port], tx_event_gray[2][port],
                                    tx_event_gray[1][port], tx_event_gray[0][port]};
  end

  // ------------------------------------------------------------------
  // Trace unit
  // ------------------------------------------------------------------
  logic        capture_arm;
  logic [31:0] capture_word;
  logic        capture_valid;
  logic        capture_ready;
  logic        capture_last;
  logic [23:0] capture_address;
  logic        capture_wrapped;
  logic        capture_flushed;

  logic        controller_arm;
  logic [31:0] controller_word;
  logic        controller_valid;
  logic        controller_ready;
  logic        controller_last;
  logic [23:0] controller_address;
  logic        controller_wrapped;
  logic        controller_flushed;

  logic [PORTS-1:0][2:0]              misaligned_gray;
  logic [PORTS-1:0][2:0]              spacing_gray;
  logic [PORTS-1:0][2:0]              dropped_gray;
  logic [PORTS-1:0][2*LANES-1:0][2:0] uncorrectable_gray;

  for (genvar port = 0; port < PORTS; port++) begin : g_trace_counts
    assign misaligned_gray[port]    = event_gray[port][8];
    assign spacing_gray[port]       = event_gray[port][1];
    assign dropped_gray[port]       = event_gray[port][0];
    assign uncorrectable_gray[port] = bank_error_gray[port][1];
  end

  // The trace unit takes the SDRAM domain as in reset after a failed read
  // training as well, so an arm is refused until an SDRAM reset retries.
  trace_unit u_trace (
    .reset_n            (reset_n),
    .bus_clock          (usb_clock),
    .bus_reset_n        (bus_reset_n),
    .trace_request      (trace_request),
    .trace_command      (trace_command),
    .trace_port         (trace_port),
    .trace_source       (trace_source),
    .trace_mask         (trace_mask),
    .trace_compare      (trace_compare),
    .trace_post         (trace_post),
    .trace_done         (trace_done),
    .trace_refused      (trace_refused),
    .trace_status       (trace_status),
    .trace_stop_address (trace_stop_address),
    .tx_clock           (tx_word_clock),
    .tx_reset_n         (tx_word_reset_n),
    .tx_word            (tx_word),
    .tx_word_load       (tx_word_load),
    .deletion           (deletion),
    .deleted_word       (deleted_word),
    .insertion          (insertion),
    .underflow          (underflow),
    .overflow           (overflow),
    .aborted            (aborted),
    .lost_drain         (lost_drain),
    .lost               (lost),
    .misaligned_gray    (misaligned_gray),
    .spacing_gray       (spacing_gray),
    .dropped_gray       (dropped_gray),
    .code_error_gray    (code_error_gray),
    .bank_error_gray    (uncorrectable_gray),
    .lane_locked        (rx_locked),
    .sdram_clock        (sdram_clock),
    .sdram_reset_n      (sdram_in_service),
    .capture_arm        (capture_arm),
    .capture_word       (capture_word),
    .capture_valid      (capture_valid),
    .capture_ready      (capture_ready),
    .capture_last       (capture_last),
    .capture_address    (capture_address),
    .capture_wrapped    (capture_wrapped),
    .capture_flushed    (capture_flushed)
  );

  // ------------------------------------------------------------------
  // Capture register slice
  // ------------------------------------------------------------------
  // The ring writer sits mid-die and the controller next to the SDRAM pins,
  // so every capture signal crosses the die in a cycle of its own.
  capture_slice u_capture_slice (
    .clock          (sdram_clock),
    .reset_n        (sdram_reset_n),
    .source_arm     (capture_arm),
    .source_word    (capture_word),
    .source_valid   (capture_valid),
    .source_ready   (capture_ready),
    .source_last    (capture_last),
    .source_address (capture_address),
    .source_wrapped (capture_wrapped),
    .source_flushed (capture_flushed),
    .sink_arm       (controller_arm),
    .sink_word      (controller_word),
    .sink_valid     (controller_valid),
    .sink_ready     (controller_ready),
    .sink_last      (controller_last),
    .sink_address   (controller_address),
    .sink_wrapped   (controller_wrapped),
    .sink_flushed   (controller_flushed)
  );

  // ------------------------------------------------------------------
  // SDRAM controller
  // ------------------------------------------------------------------
  // A testbench forces the stall to hold capture bursts back
  logic sdram_stall;

  assign sdram_stall = 1'b0;

  // Read training copies. Both sides see the device reset alone, because
  // the controller takes the delay setting in the first clock after an
  // SDRAM reset, and a reset of the bus side alone leaves request and
  // acknowledge equal with a stale copy on the other side.
  logic        sdram_copy_reset_n;
  logic [7:0]  sdram_read_delay;
  logic [6:0]  training_tap;
  logic [7:0]  training_width;
  logic        training_done;
  logic        training_failed;
  logic        training_skipped;

  lib_reset_sync u_sdram_copy_reset (
    .clock         (sdram_clock),
    .async_reset_n (reset_n),
    .reset_n       (sdram_copy_reset_n)
  );

  config_sync #(
    .WIDTH       (8),
    .RESET_VALUE (8'h40)
  ) u_read_delay_copy (
    .source_clock        (usb_clock),
    .source_reset_n      (bus_config_reset_n),
    .source_data         (bus_read_delay),
    .destination_clock   (sdram_clock),
    .destination_reset_n (sdram_copy_reset_n),
    .destination_data    (sdram_read_delay)
  );

  config_sync #(
    .WIDTH (19)
  ) u_read_training_copy (
    .source_clock        (sdram_clock),
    .source_reset_n      (sdram_copy_reset_n),
    .source_data         ({training_skipped, training_failed, training_done, training_width, 1'b0,
                           training_tap}),
    .destination_clock   (usb_clock),
    .destination_reset_n (bus_config_reset_n),
    .destination_data    (bus_read_training)
  );

  sdram_controller u_sdram (
    .clock             (sdram_clock),
    .reset_n           (sdram_reset_n),
    .capture_arm       (controller_arm),
    .capture_word      (controller_word),
    .capture_valid     (controller_valid),
    .capture_last      (controller_last),
    .capture_ready     (controller_ready),
    .capture_address   (controller_address),
    .capture_wrapped   (controller_wrapped),
    .capture_flushed   (controller_flushed),
    .stall             (sdram_stall),
    .usb_clock         (usb_clock),
    .bus_reset_n       (bus_reset_n),
    .readout_request   (readout_request),
    .readout_address   (readout_address),
    .readout_length    (readout_length),
    .readout_word      (readout_word),
    .readout_valid     (readout_valid),
    .readout_ready     (readout_ready),
    .readout_available (readout_available),
    .training_off      (sdram_read_delay[7]),
    .fixed_tap         (sdram_read_delay[6:0]),
    .training_tap      (training_tap),
    .training_width    (training_width),
    .training_done     (training_done),
    .training_failed   (training_failed),
    .training_skipped  (training_skipped),
    .in_service        (sdram_in_service),
    .delay_load        (sdram_delay_load),
    .delay_move        (sdram_delay_move),
    .delay_increase    (sdram_delay_increase),
    .cke               (sdram_cke),
    .cs_n              (sdram_cs_n),
    .ras_n             (sdram_ras_n),
    .cas_n             (sdram_cas_n),
    .we_n              (sdram_we_n),
    .ba                (sdram_ba),
    .a                 (sdram_a),
    .dqm               (sdram_dqm),
    .dq_out            (sdram_dq_out),
    .dq_tristate       (sdram_dq_tristate),
    .dq_in             (sdram_dq_in)
  );

endmodule
