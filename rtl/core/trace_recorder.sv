// ============================================================================
// trace_recorder.sv
// Commands, trigger and records of the recorded port
// ============================================================================

module trace_recorder
  import efifo_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic                              copy_reset_n,

  // Commands from the bus domain
  input  logic [1:0]                        command_sequence,
  input  logic [1:0]                        command,
  input  logic [1:0]                        command_port,
  input  logic [1:0]                        command_source,
  input  logic [31:0]                       command_mask,
  input  logic [31:0]                       command_compare,
  input  logic [21:0]                       command_post,
  output logic [1:0]                        command_echo,

  // Transmit side of every port
  input  lane_word_t [PORTS-1:0][LANES-1:0] tx_word,
  input  logic       [PORTS-1:0]            tx_word_load,
  input  logic       [PORTS-1:0]            deletion,
  input  lane_word_t [PORTS-1:0][LANES-1:0] deleted_word,
  input  logic       [PORTS-1:0]            insertion,
  input  logic       [PORTS-1:0]            underflow,
  input  logic       [PORTS-1:0]            overflow,
  input  logic       [PORTS-1:0]            aborted,
  input  logic       [PORTS-1:0]            lost_drain,
  input  logic [1:0]                        lost,

  // Receive side event counts and lane lock
  input  logic [PORTS-1:0][2:0]             misaligned_gray,
  input  logic [PORTS-1:0][2:0]             spacing_gray,
  input  logic [PORTS-1:0][2:0]             dropped_gray,
  input  logic [PORTS-1:0][LANES-1:0][2:0]  code_error_gray,
  input  logic [PORTS-1:0][2*LANES-1:0][2:0] bank_error_gray,
  input  logic [PORTS-1:0][LANES-1:0]       lane_locked,

  // Capture state
  output logic                              arm,
  output logic [1:0]                        capture_id,
  output logic [1:0]                        port,
  output logic                              running,
  output logic                              triggered,
  output logic                              recording_done,
  input  logic                              finished,

  // Records of one transmit word cycle
  output logic [1:0]                        record_count,
  output logic [143:0]                      first_record,
  output logic [143:0]                      second_record,
  output logic [23:0]                       event_slots,
  output logic                              trigger_second,
  output logic [23:0]                       time_stamp,
  output logic [31:0]                       event_column
);

  localparam logic [1:0] COMMAND_ARM     = 2'd0;
  localparam logic [1:0] COMMAND_STOP    = 2'd1;
  localparam logic [1:0] COMMAND_TRIGGER = 2'd2;

  localparam logic [1:0] SOURCE_EVENT   = 2'd1;
  localparam logic [1:0] SOURCE_COMPARE = 2'd2;

  localparam int PRIME_CYCLES = 16;
  localparam int RX_SOURCES   = 3 + 3 * LANES;
  localparam int BANK_FIRST   = 3 + LANES;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUNNING,
    STATE_FINISHING
  } state_t;

  function automatic logic [143:0] column_record(lane_word_t [LANES-1:0] words);
    logic [143:0] value;
    for (int lane = 0; lane < LANES; lane++)
      value[36 * lane +: 36] = {words[lane].control, words[lane].data};
    return value;
  endfunction

  function automatic logic [2:0] gray_to_binary(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------
  // The echo and its synchronizer see the device reset alone, so the bus
  // side never takes an echo from before a domain reset for a new command.
  // After a reset of this domain no command is taken for PRIME_CYCLES, which
  // covers the bus side noticing the reset and withdrawing its request.
  logic [1:0]                       sequence_synced;
  logic [1:0]                       sequence_binary;
  logic [$clog2(PRIME_CYCLES)-1:0] prime_count;
  logic                             primed;
  logic                             take_command;
  logic                             skip_command;
  logic                             command_taken;
  logic [1:0]                       taken_command;
  logic [1:0]                       taken_port;
  logic [1:0]                       taken_source;
  logic [31:0]                      taken_mask;
  logic [31:0]                      taken_compare;
  logic [21:0]                      taken_post;

  lib_sync #(.WIDTH(2)) u_command_sync (
    .clock   (clock),
    .reset_n (copy_reset_n),
    .d       (command_sequence),
    .q       (sequence_synced)
  );

  assign sequence_binary = {sequence_synced[1], sequence_synced[1] ^ sequence_synced[0]};
  assign take_command    = primed && !command_taken && sequence_binary == command_echo + 2'd1;
  assign skip_command    = primed && !command_taken && sequence_binary != command_echo
                        && !take_command;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prime_count <= '0;
      primed      <= 1'b0;
    end else if (!primed) begin
      prime_count <= prime_count + 1'b1;
      primed      <= prime_count == '1;
    end
  end

  // The bus fields load straight into these registers, with an enable from
  // this domain alone, so each field crosses on a net of its own register.
  // The command acts one cycle later on the copy.
  always_ff @(posedge clock) begin
    if (take_command) begin
      taken_command <= command;
      taken_port    <= command_port;
      taken_source  <= command_source;
      taken_mask    <= command_mask;
      taken_compare <= command_compare;
      taken_post    <= command_post;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) command_taken <= 1'b0;
    else          command_taken <= take_command;
  end

  // The echo steps with the action, after every field has been taken, so
  // the status copy never shows the new echo with the old state.
  always_ff @(posedge clock or negedge copy_reset_n) begin
    if (!copy_reset_n)      command_echo <= '0;
    else if (command_taken) command_echo <= command_echo + 2'd1;
    else if (skip_command)  command_echo <= sequence_binary;
  end

  // ------------------------------------------------------------------
  // Receive events
  // ------------------------------------------------------------------
  // Every count is followed by a consumed copy that steps once per cycle,
  // so two changes seen in one cycle give records in two cycles. The deskew
  // and elastic bank errors of a lane share one record slot, so an elastic
  // bank error waits a cycle when the deskew bank of its lane has one.
  logic [PORTS-1:0][RX_SOURCES-1:0][2:0] rx_gray;
  logic [PORTS-1:0][RX_SOURCES-1:0][2:0] rx_gray_synced;
  logic [PORTS-1:0][RX_SOURCES-1:0][2:0] rx_consumed;
  logic [PORTS-1:0][RX_SOURCES-1:0]      rx_change;
  logic [PORTS-1:0][RX_SOURCES-1:0]      rx_event;
  logic [PORTS-1:0][LANES-1:0]           bank_event;
  logic [PORTS-1:0][LANES-1:0]           locked_synced;
  logic [PORTS-1:0][LANES-1:0]           locked_previous;
  logic [1:0]                            lost_previous;

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_port
    assign rx_gray[p][0] = misaligned_gray[p];
    assign rx_gray[p][1] = spacing_gray[p];
    assign rx_gray[p][2] = dropped_gray[p];
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign rx_gray[p][3 + lane] = code_error_gray[p][lane];
    end
    for (genvar source = 0; source < 2 * LANES; source++) begin : g_bank
      assign rx_gray[p][BANK_FIRST + source] = bank_error_gray[p][source];
    end
  end

  lib_sync #(.WIDTH(3 * RX_SOURCES * PORTS)) u_count_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (rx_gray),
    .q       (rx_gray_synced)
  );

  lib_sync #(.WIDTH(LANES * PORTS)) u_lock_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (lane_locked),
    .q       (locked_synced)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int source = 0; source < RX_SOURCES; source++)
        rx_change[p][source] = gray_to_binary(rx_gray_synced[p][source]) != rx_consumed[p][source];
      rx_event[p] = rx_change[p];
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_change[p][BANK_FIRST + lane]) rx_event[p][BANK_FIRST + LANES + lane] = 1'b0;
        bank_event[p][lane] = rx_event[p][BANK_FIRST + lane] || rx_event[p][BANK_FIRST + LANES + lane];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_consumed     <= '0;
      locked_previous <= '0;
      lost_previous   <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        for (int source = 0; source < RX_SOURCES; source++)
          if (rx_event[p][source]) rx_consumed[p][source] <= rx_consumed[p][source] + 3'd1;
      locked_previous <= locked_synced;
      lost_previous   <= lost;
    end
  end

  // ------------------------------------------------------------------
  // Input register of the recorded port
  // ------------------------------------------------------------------
  logic         input_load;
  logic         input_deletion;
  logic [143:0] input_sent;
  logic [143:0] input_deleted;
  logic [4:0]   input_tx_events;
  logic         input_side_lost;
  logic         input_side_present;
  logic [2:0]   input_port_events;
  logic [3:0]   input_code_errors;
  logic [3:0]   input_lock_lost;
  logic [3:0]   input_bank_errors;
  logic         side;

  assign side = port[1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_load         <= 1'b0;
      input_deletion     <= 1'b0;
      input_sent         <= '0;
      input_deleted      <= '0;
      input_tx_events    <= '0;
      input_side_lost    <= 1'b0;
      input_side_present <= 1'b0;
      input_port_events  <= '0;
      input_code_errors  <= '0;
      input_lock_lost    <= '0;
      input_bank_errors  <= '0;
    end else begin
      input_load         <= tx_word_load[port];
      input_deletion     <= deletion[port];
      input_sent         <= column_record(tx_word[port]);
      input_deleted      <= column_record(deleted_word[port]);
      input_tx_events    <= {lost_drain[port], aborted[port], overflow[port],
                             underflow[port], insertion[port]};
      input_side_lost    <= lost[side] && !lost_previous[side];
      input_side_present <= !lost[side] && lost_previous[side];
      input_port_events  <= {rx_event[port][2], rx_event[port][1], rx_event[port][0]};
      input_code_errors  <= rx_event[port][BANK_FIRST-1:3];
      input_lock_lost    <= locked_previous[port] & ~locked_synced[port];
      input_bank_errors  <= bank_event[port];
    end
  end

  // ------------------------------------------------------------------
  // Capture state
  // ------------------------------------------------------------------
  state_t      state;
  logic        recording;
  logic        stop_request;
  logic        trigger_request;
  logic [1:0]  source;
  logic [31:0] mask;
  logic [31:0] compare;
  logic [21:0] post;
  logic [23:0] cycle_time;
  logic [31:0] column;
  logic [31:0] stop_column;
  logic [31:0] stop_column_before;

  // Records, slots and trigger of the cycle
  logic [15:0] kinds;
  logic [23:0] slots;
  logic        first_present;
  logic        second_present;
  logic [31:0] first_data;
  logic [31:0] second_data;
  logic        compare_first;
  logic        compare_second;
  logic        event_match;
  logic        fire;
  logic        fire_second;
  logic [31:0] last_column;
  logic        last_first;
  logic        last_second;
  logic [1:0]  count;
  logic        record_cycle;
  logic        stop_now;

  assign first_present  = input_load;
  assign second_present = input_load && input_deletion;
  assign first_data     = input_deletion ? input_deleted[31:0] : input_sent[31:0];
  assign second_data    = input_sent[31:0];

  assign kinds = {|input_bank_errors, 2'b00, |input_lock_lost, |input_code_errors, input_port_events[2],
                  input_port_events[1], input_port_events[0], input_side_present,
                  input_side_lost, input_tx_events[4], input_tx_events[3],
                  input_tx_events[2], input_tx_events[1], input_tx_events[0],
                  input_deletion && input_load};

  // A stop request ends the capture before the cycle in which it is seen
  assign record_cycle = recording && !stop_request;

  always_comb begin
    compare_first  = source == SOURCE_COMPARE && first_present
                  && (first_data & mask) == (compare & mask);
    compare_second = source == SOURCE_COMPARE && second_present
                  && (second_data & mask) == (compare & mask);
    event_match    = source == SOURCE_EVENT && (kinds & mask[15:0]) != '0;

    fire        = record_cycle && !triggered && (trigger_request || event_match
                                              || compare_first || compare_second);
    fire_second = fire && !trigger_request && !event_match && !compare_first;

    // The trigger column is the one that matched, else the next one recorded.
    // In the trigger cycle the last column follows from the count alone, so
    // the sum is needed only for the register.
    last_column = column + 32'(fire_second) + 32'(post);
    if (fire) begin
      last_first  = first_present && !fire_second && post == '0;
      last_second = second_present && post == 22'(!fire_second);
    end else begin
      last_first  = record_cycle && triggered && first_present && column == stop_column;
      last_second = record_cycle && triggered && second_present && column == stop_column_before;
    end

    if (!first_present)            count = 2'd0;
    else if (last_first)           count = 2'd1;
    else if (second_present)       count = 2'd2;
    else                           count = 2'd1;

    slots = {fire, input_bank_errors, input_lock_lost, input_code_errors, input_port_events[2],
             input_port_events[1], input_port_events[0], input_side_present,
             input_side_lost, input_tx_events, input_deletion && input_load};

    stop_now = state == STATE_RUNNING && (stop_request || last_first || last_second);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state              <= STATE_IDLE;
      recording          <= 1'b0;
      stop_request       <= 1'b0;
      trigger_request    <= 1'b0;
      triggered          <= 1'b0;
      capture_id         <= '0;
      port               <= '0;
      source             <= '0;
      mask               <= '0;
      compare            <= '0;
      post               <= '0;
      cycle_time         <= '0;
      column             <= '0;
      stop_column        <= '0;
      stop_column_before <= '0;
      arm                <= 1'b0;
      recording_done     <= 1'b0;
    end else begin
      arm            <= 1'b0;
      recording_done <= 1'b0;

      if (command_taken) begin
        case (taken_command)
          COMMAND_ARM:
            if (state == STATE_IDLE) begin
              state           <= STATE_RUNNING;
              capture_id      <= capture_id + 1'b1;
              port            <= taken_port;
              source          <= taken_source;
              mask            <= taken_mask;
              compare         <= taken_compare;
              post            <= taken_post;
              cycle_time      <= '0;
              column          <= '0;
              triggered       <= 1'b0;
              trigger_request <= 1'b0;
              stop_request    <= 1'b0;
              arm             <= 1'b1;
            end
          COMMAND_STOP:
            if (state == STATE_RUNNING) stop_request <= 1'b1;
          COMMAND_TRIGGER:
            if (state == STATE_RUNNING && !triggered) trigger_request <= 1'b1;
          default: ;
        endcase
      end

      // The input register holds the new port one cycle after the arm
      if (state == STATE_RUNNING && !arm && !stop_now) recording <= 1'b1;

      if (stop_now) begin
        recording      <= 1'b0;
        stop_request   <= 1'b0;
        state          <= STATE_FINISHING;
        recording_done <= 1'b1;
      end

      if (record_cycle) column <= column + 32'(count);
      if (fire) begin
        triggered          <= 1'b1;
        trigger_request    <= 1'b0;
        stop_column        <= last_column;
        stop_column_before <= last_column - 1'b1;
      end

      if (recording || state == STATE_FINISHING) cycle_time <= cycle_time + 1'b1;
      if (finished) state <= STATE_IDLE;
    end
  end

  assign running = state != STATE_IDLE;

  // ------------------------------------------------------------------
  // Record register
  // ------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_count   <= '0;
      first_record   <= '0;
      second_record  <= '0;
      event_slots    <= '0;
      trigger_second <= 1'b0;
      time_stamp     <= '0;
      event_column   <= '0;
    end else begin
      time_stamp   <= cycle_time;
      event_column <= column;
      if (record_cycle) begin
        record_count   <= count;
        first_record   <= input_deletion ? input_deleted : input_sent;
        second_record  <= input_sent;
        event_slots    <= slots;
        trigger_second <= fire_second;
      end else begin
        record_count   <= '0;
        event_slots    <= '0;
        trigger_second <= 1'b0;
      end
    end
  end

endmodule
