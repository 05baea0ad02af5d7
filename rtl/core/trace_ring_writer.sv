// ============================================================================
// trace_ring_writer.sv
// Capture groups from the FIFO to the SDRAM controller
// ============================================================================

module trace_ring_writer (
  input  logic         clock,
  input  logic         reset_n,

  // Capture FIFO
  output logic         read_enable,
  input  logic         read_available,
  input  logic [145:0] read_data,

  // SDRAM controller
  output logic         capture_arm,
  output logic [31:0]  capture_word,
  output logic         capture_valid,
  input  logic         capture_ready,
  output logic         capture_last,
  input  logic [23:0]  capture_address,
  input  logic         capture_wrapped,
  input  logic         capture_flushed,

  // Status
  output logic [1:0]   capture_id,
  output logic         active,
  output logic         stopped,
  output logic         wrapped,
  output logic [23:0]  stop_address
);

  localparam logic [1:0] TAG_HEADER      = 2'd1;
  localparam logic [1:0] TAG_HEADER_LAST = 2'd2;
  localparam logic [1:0] TAG_ARM         = 2'd3;

  localparam logic [1:0] CODE_PADDING = 2'd3;

  // One-hot states, tested by their bit
  localparam int ENTRY = 0;
  localparam int EMIT  = 1;
  localparam int WAIT  = 2;
  localparam int FLUSH = 3;

  localparam logic [3:0] STATE_ENTRY = 4'b0001;
  localparam logic [3:0] STATE_EMIT  = 4'b0010;
  localparam logic [3:0] STATE_WAIT  = 4'b0100;
  localparam logic [3:0] STATE_FLUSH = 4'b1000;

  logic [3:0]   state;
  logic [145:0] entry;
  logic         entry_valid;
  logic         read_issued;
  logic         read_landed;
  logic [1:0]   wanted;
  logic [1:0]   tag;
  logic [287:0] unit_data;
  logic [31:0]  codes;
  logic [3:0]   unit;
  logic [3:0]   words_left;
  logic         last_word;
  logic         header_word;
  logic         last_group;
  logic         more_units;
  logic         next_padding;
  logic         skid_valid;
  logic [31:0]  skid_word;
  logic         skid_last;
  logic         wrapped_stale;
  logic         take;
  logic         moved;
  logic         unit_end;
  logic         advance;
  logic         load_padding;
  logic         load_fetched;
  logic         final_word;

  // A word is taken into the two-word output buffer only while its second
  // place is free, so the unit register never waits on capture_ready.
  assign tag          = entry[145:144];
  assign take         = state[EMIT] && !skid_valid;
  assign moved        = capture_valid && capture_ready && !capture_arm;
  assign final_word   = last_group && !more_units && last_word;
  assign unit_end     = take && last_word && more_units;
  assign advance      = unit_end || state[WAIT];
  assign load_padding = unit_end && next_padding;
  assign read_enable  = wanted != '0 && read_available;

  // ------------------------------------------------------------------
  // Entry register
  // ------------------------------------------------------------------
  // The FIFO registers the block RAM output, so an entry arrives three
  // cycles after its read.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry       <= '0;
      read_issued <= 1'b0;
      read_landed <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      entry       <= read_data;
      read_issued <= read_enable;
      read_landed <= read_issued;
      entry_valid <= read_landed;
    end
  end

  // ------------------------------------------------------------------
  // Unit prefetch
  // ------------------------------------------------------------------
  // The next unit with data is fetched while the current one is sent. Its
  // first half waits in its own register and its second in the entry
  // register, which holds as long as no further read is made.
  logic [31:0]  fetch_codes;
  logic [4:0]   fetch_left;
  logic         fetching;
  logic         fetch_second;
  logic         fetch_ready;
  logic [143:0] fetched_half;
  logic         fetch_start;
  logic         header_entry;

  assign header_entry = state[ENTRY] && entry_valid && (tag == TAG_HEADER || tag == TAG_HEADER_LAST);
  assign fetch_start  = !fetching && !fetch_ready && fetch_left != '0 && fetch_codes[1:0] != CODE_PADDING;
  assign load_fetched = advance && !load_padding && fetch_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_codes  <= '0;
      fetch_left   <= '0;
      fetching     <= 1'b0;
      fetch_second <= 1'b0;
      fetch_ready  <= 1'b0;
      fetched_half <= '0;
    end else if (header_entry) begin
      fetch_codes <= entry[31:0];
      fetch_left  <= 5'd16;
    end else begin
      if (!fetching && !fetch_ready && fetch_left != '0 && fetch_codes[1:0] == CODE_PADDING) begin
        fetch_codes <= fetch_codes >> 2;
        fetch_left  <= fetch_left - 1'b1;
      end
      if (fetch_start) begin
        fetching     <= 1'b1;
        fetch_second <= 1'b0;
      end
      if (fetching && entry_valid) begin
        fetch_second <= 1'b1;
        if (!fetch_second) begin
          fetched_half <= entry[143:0];
        end else begin
          fetching    <= 1'b0;
          fetch_ready <= 1'b1;
        end
      end
      if (load_fetched) begin
        fetch_ready <= 1'b0;
        fetch_codes <= fetch_codes >> 2;
        fetch_left  <= fetch_left - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Group sequence
  // ------------------------------------------------------------------
  // codes[1:0] holds the code of the unit being sent, next_padding tells
  // whether the unit after it is padding, and more_units whether one follows
  // in the group.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= STATE_ENTRY;
      wanted       <= 2'd1;
      codes        <= '0;
      unit         <= '0;
      words_left   <= '0;
      last_word    <= 1'b0;
      header_word  <= 1'b0;
      last_group   <= 1'b0;
      more_units   <= 1'b0;
      next_padding <= 1'b0;
      capture_arm  <= 1'b0;
      capture_id   <= '0;
      active       <= 1'b0;
      stopped      <= 1'b0;
      stop_address <= '0;
    end else begin
      capture_arm <= 1'b0;
      if (read_enable) wanted <= wanted - 1'b1;
      if (fetch_start) wanted <= 2'd2;

      case (1'b1)
        state[ENTRY]:
          if (entry_valid)
            case (tag)
              TAG_ARM: begin
                capture_arm  <= 1'b1;
                capture_id   <= entry[1:0];
                active       <= 1'b1;
                stopped      <= 1'b0;
                stop_address <= '0;
                wanted       <= 2'd1;
              end
              TAG_HEADER, TAG_HEADER_LAST: begin
                codes        <= entry[31:0];
                last_group   <= tag == TAG_HEADER_LAST;
                unit         <= '0;
                header_word  <= 1'b1;
                more_units   <= 1'b1;
                next_padding <= entry[1:0] == CODE_PADDING;
                words_left   <= 4'd1;
                last_word    <= 1'b1;
                state        <= STATE_EMIT;
              end
              // A data entry never starts a group
              default: wanted <= 2'd1;
            endcase

        state[EMIT]:
          if (take) begin
            words_left <= words_left - 1'b1;
            last_word  <= words_left == 4'd2;
            if (last_word) begin
              header_word <= 1'b0;
              words_left  <= 4'd9;
              last_word   <= 1'b0;
              if (!header_word) begin
                codes        <= codes >> 2;
                unit         <= unit + 1'b1;
                more_units   <= unit != 4'd14;
                next_padding <= codes[5:4] == CODE_PADDING;
              end else begin
                next_padding <= codes[3:2] == CODE_PADDING;
              end
              if (unit_end) begin
                if (!load_padding && !fetch_ready) state <= STATE_WAIT;
              end else if (last_group) begin
                state <= STATE_FLUSH;
              end else begin
                wanted <= 2'd1;
                state  <= STATE_ENTRY;
              end
            end
          end

        state[WAIT]:
          if (fetch_ready) state <= STATE_EMIT;

        state[FLUSH]:
          if (capture_flushed) begin
            active       <= 1'b0;
            stopped      <= 1'b1;
            stop_address <= capture_address;
            wanted       <= 2'd1;
            state        <= STATE_ENTRY;
          end

        default: state <= STATE_ENTRY;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Unit shift register
  // ------------------------------------------------------------------
  // Words leave from bit 0 and the register shifts by a word, so the
  // output needs no word select. It also loads at the end of a group and in
  // WAIT cycles before the unit has arrived. Those values are overwritten
  // before use, and allowing them keeps the enable to a single gate.
  logic unit_shift;
  logic unit_load;
  logic unit_clear;

  assign unit_shift = take && !last_word;
  assign unit_load  = take || state[WAIT];
  assign unit_clear = !state[WAIT] && next_padding;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unit_data <= '0;
    end else begin
      if (unit_load)
        unit_data[287:32] <= unit_shift ? {32'h0, unit_data[287:64]}
                           : unit_clear ? '0 : {entry[143:0], fetched_half[143:32]};
      if (unit_load)
        unit_data[31:0] <= unit_shift ? unit_data[63:32] : unit_clear ? '0 : fetched_half[31:0];
      else if (header_entry)
        unit_data[31:0] <= entry[31:0];
    end
  end

  // ------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_word  <= '0;
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_word     <= '0;
      skid_last     <= 1'b0;
    end else if (!capture_valid || moved) begin
      if (skid_valid) begin
        capture_word  <= skid_word;
        capture_last  <= skid_last;
        capture_valid <= 1'b1;
        skid_valid    <= 1'b0;
      end else begin
        capture_word  <= unit_data[31:0];
        capture_last  <= take && final_word;
        capture_valid <= take;
      end
    end else if (take) begin
      skid_word  <= unit_data[31:0];
      skid_last  <= final_word;
      skid_valid <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Ring status
  // ------------------------------------------------------------------
  // The controller clears its wrapped flag only when it applies the arm,
  // some cycles later, so the flag is ignored from the arm until it has
  // been seen low.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wrapped       <= 1'b0;
      wrapped_stale <= 1'b0;
    end else begin
      if (capture_arm)           wrapped_stale <= 1'b1;
      else if (!capture_wrapped) wrapped_stale <= 1'b0;
      wrapped <= capture_wrapped && (active || stopped) && !capture_arm && !wrapped_stale;
    end
  end

endmodule
