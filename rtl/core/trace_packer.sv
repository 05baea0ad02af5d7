// ============================================================================
// trace_packer.sv
// Units, groups and capture FIFO writes
// ============================================================================

module trace_packer #(
  parameter int DEPTH         = 1024,
  parameter int BATCH_ENTRIES = 16
) (
  input  logic                     clock,
  input  logic                     reset_n,

  // Recorder
  input  logic                     arm,
  input  logic [1:0]               capture_id,
  input  logic [1:0]               port,
  input  logic                     recording_done,
  output logic                     finished,
  output logic                     overrun,
  input  logic [1:0]               record_count,
  input  logic [143:0]             first_record,
  input  logic [143:0]             second_record,
  input  logic [23:0]              event_slots,
  input  logic                     trigger_second,
  input  logic [23:0]              time_stamp,
  input  logic [31:0]              event_column,

  // Capture FIFO
  output logic                     write_enable,
  output logic [$clog2(DEPTH)-1:0] write_address,
  output logic [145:0]             write_data,
  output logic                     publish,
  input  logic [$clog2(DEPTH):0]   write_released
);

  localparam int ADDRESS     = $clog2(DEPTH);
  localparam int BATCH_BITS  = $clog2(BATCH_ENTRIES);
  localparam int SLOTS       = 24;
  localparam int BATCH_WIDTH = 1 + SLOTS + 24 + 32;

  localparam logic [1:0] TAG_DATA        = 2'd0;
  localparam logic [1:0] TAG_HEADER      = 2'd1;
  localparam logic [1:0] TAG_HEADER_LAST = 2'd2;
  localparam logic [1:0] TAG_ARM         = 2'd3;

  localparam logic [1:0] CODE_PAIR   = 2'd0;
  localparam logic [1:0] CODE_SINGLE = 2'd1;
  localparam logic [1:0] CODE_EVENT  = 2'd2;

  localparam logic [3:0] KIND_CODING_ERROR = 4'd11;
  localparam logic [3:0] KIND_LOCK_LOST    = 4'd12;
  localparam logic [3:0] KIND_TRIGGER      = 4'd13;
  localparam logic [3:0] KIND_OVERRUN      = 4'd14;
  localparam logic [3:0] KIND_BANK_ERROR   = 4'd15;

  typedef enum logic [2:0] {
    FINISH_NONE,
    FINISH_CLOSE,
    FINISH_DRAIN,
    FINISH_HEADER,
    FINISH_PUBLISH
  } finish_t;

  typedef logic [ADDRESS:0] pointer_t;

  function automatic logic [11:0] add_saturated(logic [11:0] value, logic [11:0] increment);
    logic [12:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[12] ? 12'hFFF : sum[11:0];
  endfunction

  function automatic logic [4:0] slot_count(logic [SLOTS-1:0] slots);
    logic [4:0] total;
    total = '0;
    for (int slot = 0; slot < SLOTS; slot++) total += 5'(slots[slot]);
    return total;
  endfunction

  finish_t     finish;
  logic        finishing;
  pointer_t    allocated;
  pointer_t    safe;
  pointer_t    published;
  pointer_t    used;
  logic [ADDRESS:0] free;

  // The free count is registered and trails the allocation by one cycle, in
  // which at most one unit of three entries can be taken, so three entries
  // are kept in hand.
  assign finishing = finish != FINISH_NONE;
  assign used      = allocated - write_released;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) free <= '0;
    else          free <= (ADDRESS + 1)'(DEPTH) - used;
  end

  // ------------------------------------------------------------------
  // Drop counts
  // ------------------------------------------------------------------
  // A unit dropped for want of room opens a gap. While the gap is open every
  // further unit is dropped too, until an overrun unit has been written, so
  // the overrun record comes before every unit recorded after the gap.
  // Records lost at the batch queue ask for an overrun unit without a gap.
  logic [11:0] column_drops;
  logic [11:0] event_drops;
  logic [11:0] column_drops_added;
  logic [11:0] event_drops_added;
  logic        gap_open;
  logic        loss_waiting;

  // ------------------------------------------------------------------
  // Batch queue
  // ------------------------------------------------------------------
  // One entry holds every event of a cycle with its time and column.
  logic [BATCH_WIDTH-1:0] batch_memory [BATCH_ENTRIES];
  logic [BATCH_BITS:0]    batch_head;
  logic [BATCH_BITS:0]    batch_tail;
  logic                   batch_empty;
  logic                   batch_full;
  logic [SLOTS-1:0]       push_slots;
  logic                   push;
  logic                   push_dropped;
  logic                   pop;

  assign batch_empty = batch_head == batch_tail;
  assign batch_full  = batch_tail == {~batch_head[BATCH_BITS], batch_head[BATCH_BITS-1:0]};

  assign push_slots   = event_slots;
  assign push         = event_slots != '0 && !batch_full;
  assign push_dropped = event_slots != '0 && batch_full;

  always_ff @(posedge clock) begin
    if (push) batch_memory[batch_tail[BATCH_BITS-1:0]] <= {trigger_second, push_slots, time_stamp, event_column};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)  batch_tail <= '0;
    else if (push) batch_tail <= batch_tail + 1'b1;
  end

  // ------------------------------------------------------------------
  // Serializer
  // ------------------------------------------------------------------
  logic [SLOTS-1:0] current_slots;
  logic             current_trigger_second;
  logic [23:0]      current_time;
  logic [31:0]      current_column;
  logic [SLOTS-1:0] pick;
  logic [4:0]       pick_index;
  logic [SLOTS-1:0] remaining;
  logic             append;
  logic [63:0]      record;
  logic [3:0]       kind;
  logic [1:0]       lane;
  logic             more_waiting;

  // Lowest set slot first, which is the order of kinds and lanes
  always_comb begin
    pick       = '0;
    pick_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (current_slots[slot]) begin
        pick       = '0;
        pick[slot] = 1'b1;
        pick_index = 5'(slot);
      end
    remaining = current_slots & ~pick;
  end

  always_comb begin
    lane = '0;
    if (pick_index <= 5'd10) begin
      kind = pick_index[3:0];
    end else if (pick_index <= 5'd14) begin
      kind = KIND_CODING_ERROR;
      lane = 2'(pick_index - 5'd11);
    end else if (pick_index <= 5'd18) begin
      kind = KIND_LOCK_LOST;
      lane = 2'(pick_index - 5'd15);
    end else if (pick_index <= 5'd22) begin
      kind = KIND_BANK_ERROR;
      lane = 2'(pick_index - 5'd19);
    end else begin
      kind = KIND_TRIGGER;
    end

    if (kind == KIND_TRIGGER) record = {current_column + 32'(current_trigger_second), kind, port, lane, current_time};
    else                      record = {current_column, kind, port, lane, current_time};
  end

  assign more_waiting = current_slots != '0 || !batch_empty;

  // ------------------------------------------------------------------
  // Event unit under assembly
  // ------------------------------------------------------------------
  logic [2:0]       assembly_count;
  logic [3:0][63:0] assembly_records;
  logic             assembly_ready;
  logic             event_take;
  logic             event_drop;

  assign assembly_ready = assembly_count == 3'd4 || (assembly_count != '0 && !more_waiting);
  assign append         = current_slots != '0 && assembly_count != 3'd4 && !event_take && !event_drop;
  assign pop            = !batch_empty && (current_slots == '0 || (append && remaining == '0));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      batch_head             <= '0;
      current_slots          <= '0;
      current_trigger_second <= 1'b0;
      current_time           <= '0;
      current_column         <= '0;
    end else begin
      if (append) current_slots <= remaining;
      if (pop) begin
        batch_head <= batch_head + 1'b1;
        {current_trigger_second, current_slots, current_time, current_column}
          <= batch_memory[batch_head[BATCH_BITS-1:0]];
      end
    end
  end

  // ------------------------------------------------------------------
  // Column pairs and unit allocation
  // ------------------------------------------------------------------
  logic               pair_open;
  logic               pair_dropped;
  logic [ADDRESS-1:0] pair_address;
  logic               pair_open_next;

  logic               group_open;
  logic [ADDRESS-1:0] group_start;
  logic [4:0]         group_units;
  logic [31:0]        group_codes;

  logic               header_pending;
  logic [ADDRESS-1:0] header_slot;
  logic [31:0]        header_codes;
  logic               header_last;
  pointer_t           header_end;

  logic               column_unit;
  logic               opens_group;
  logic [ADDRESS:0]   needed;
  logic               room;
  logic               column_take;
  logic               overrun_take;
  logic               unit_take;
  logic [ADDRESS-1:0] unit_base;
  logic [1:0]         unit_code;

  logic               direct_valid;
  logic [ADDRESS-1:0] direct_address;
  logic [143:0]       direct_data;
  logic               spill_load;
  logic [ADDRESS-1:0] spill_load_address;
  logic [143:0]       spill_load_data;
  logic [1:0]         column_dropped;

  // A column record that finds no open pair starts a unit
  assign column_unit = (record_count == 2'd1 && !pair_open) || record_count == 2'd2;
  assign opens_group = !group_open || group_units == 5'd16;
  assign needed      = opens_group ? (ADDRESS + 1)'(3) : (ADDRESS + 1)'(2);
  assign room        = free >= needed + (ADDRESS + 1)'(3) && !(opens_group && header_pending);
  assign column_take = column_unit && room && !gap_open;

  // Event and overrun units wait for a unit boundary, a free write register
  // and the last header. While finishing they wait for room instead of
  // being dropped.
  logic event_busy;
  logic boundary;
  logic event_candidate;

  assign pair_open_next  = column_unit ? (record_count == 2'd1 || pair_open) : pair_open && record_count == 2'd0;
  assign boundary        = !column_unit && !pair_open_next && !event_busy && !header_pending;
  // An overrun unit also waits for a cycle without a column record, so the
  // next column recorded is the first one after the gap
  assign overrun_take    = boundary && record_count == 2'd0 && (gap_open || loss_waiting) && room;
  assign event_candidate = boundary && assembly_ready && !overrun_take && !(finishing && (gap_open || loss_waiting));
  assign event_take      = event_candidate && room && !gap_open;
  assign event_drop      = event_candidate && (!room || gap_open) && !finishing;

  assign unit_take = column_take || event_take || overrun_take;
  assign unit_base = opens_group ? allocated[ADDRESS-1:0] + 1'b1 : allocated[ADDRESS-1:0];
  assign unit_code = column_take ? CODE_PAIR : CODE_EVENT;

  always_comb begin
    direct_valid       = 1'b0;
    direct_address     = '0;
    direct_data        = first_record;
    spill_load         = 1'b0;
    spill_load_address = '0;
    spill_load_data    = second_record;
    column_dropped     = '0;

    case (record_count)
      2'd1:
        if (pair_open) begin
          direct_valid      = !pair_dropped;
          direct_address    = pair_address;
          column_dropped[0] = pair_dropped;
        end else begin
          direct_valid      = column_take;
          direct_address    = unit_base;
          column_dropped[0] = !column_take;
        end
      2'd2:
        if (pair_open) begin
          direct_valid       = !pair_dropped;
          direct_address     = pair_address;
          column_dropped[0]  = pair_dropped;
          spill_load         = column_take;
          spill_load_address = unit_base;
          column_dropped[1]  = !column_take;
        end else begin
          direct_valid       = column_take;
          direct_address     = unit_base;
          spill_load         = column_take;
          spill_load_address = unit_base + 1'b1;
          column_dropped     = {2{!column_take}};
        end
      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Spill and event unit write registers
  // ------------------------------------------------------------------
  logic               spill_valid;
  logic [ADDRESS-1:0] spill_address;
  logic [143:0]       spill_data;
  logic               close_pair;

  logic               event_half;
  logic [ADDRESS-1:0] event_address;
  logic [287:0]       event_data;

  logic               arm_write;
  logic               spill_write;
  logic               event_write;
  logic               header_write;

  assign arm_write    = arm;
  assign spill_write  = spill_valid && !arm_write && !direct_valid;
  assign event_write  = event_busy && !arm_write && !direct_valid && !spill_write;
  assign header_write = header_pending && !arm_write && !direct_valid && !spill_valid
                     && !event_busy && !spill_load;

  // The write port is registered. An entry lands in the memory at the edge
  // at which publication can first count it, so no read overtakes it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_enable <= arm_write || direct_valid || spill_write || event_write || header_write;
      if (arm_write) begin
        write_address <= allocated[ADDRESS-1:0];
        write_data    <= {TAG_ARM, 142'h0, capture_id};
      end else if (direct_valid) begin
        write_address <= direct_address;
        write_data    <= {TAG_DATA, direct_data};
      end else if (spill_write) begin
        write_address <= spill_address;
        write_data    <= {TAG_DATA, spill_data};
      end else if (event_write) begin
        write_address <= event_address + ADDRESS'(event_half);
        write_data    <= {TAG_DATA, event_data[143:0]};
      end else begin
        write_address <= header_slot;
        write_data    <= {header_last ? TAG_HEADER_LAST : TAG_HEADER, 112'h0, header_codes};
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------
  logic [3:0]  padding_index;
  logic [31:0] padded_codes;
  logic [63:0] overrun_record;

  // The column field is the next column recorded, the first after the gap
  assign overrun_record = {event_column, KIND_OVERRUN, port, 2'b00, column_drops, event_drops};

  always_comb begin
    padded_codes = group_codes;
    for (int index = 0; index < 16; index++)
      if (5'(index) >= group_units) padded_codes[2 * index +: 2] = 2'd3;
  end

  assign padding_index = group_units[3:0] - 1'b1;

  always_comb begin
    column_drops_added = 12'(column_dropped[0]) + 12'(column_dropped[1]);
    event_drops_added  = 12'(push_dropped ? slot_count(event_slots) : 5'd0)
                       + 12'(event_drop ? assembly_count : 3'd0);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      finish                <= FINISH_NONE;
      finished              <= 1'b0;
      overrun               <= 1'b0;
      allocated             <= '0;
      safe                  <= '0;
      published             <= '0;
      column_drops          <= '0;
      event_drops           <= '0;
      gap_open              <= 1'b0;
      loss_waiting          <= 1'b0;
      assembly_count        <= '0;
      assembly_records      <= '0;
      pair_open             <= 1'b0;
      pair_dropped          <= 1'b0;
      pair_address          <= '0;
      group_open            <= 1'b0;
      group_start           <= '0;
      group_units           <= '0;
      group_codes           <= '0;
      header_pending        <= 1'b0;
      header_slot           <= '0;
      header_codes          <= '0;
      header_last           <= 1'b0;
      header_end            <= '0;
      spill_valid           <= 1'b0;
      spill_address         <= '0;
      spill_data            <= '0;
      event_busy            <= 1'b0;
      event_half            <= 1'b0;
      event_address         <= '0;
      event_data            <= '0;
    end else begin
      finished <= 1'b0;

      // Publication
      if (published != safe) published <= published + 1'b1;

      // Capture start
      if (arm) begin
        overrun        <= 1'b0;
        allocated      <= allocated + 1'b1;
        safe           <= allocated + 1'b1;
        column_drops   <= '0;
        event_drops    <= '0;
        gap_open       <= 1'b0;
        loss_waiting   <= 1'b0;
        pair_open      <= 1'b0;
        group_open     <= 1'b0;
        group_units    <= '0;
      end

      // Drops. Records lost in the cycle of an overrun unit count for the next.
      if (column_drops_added != '0 || event_drops_added != '0) overrun <= 1'b1;
      if (overrun_take) begin
        column_drops <= '0;
        event_drops  <= event_drops_added;
        gap_open     <= 1'b0;
        loss_waiting <= push_dropped;
      end else if (!arm) begin
        column_drops <= add_saturated(column_drops, column_drops_added);
        event_drops  <= add_saturated(event_drops, event_drops_added);
        if (column_drops_added != '0 || event_drop) gap_open <= 1'b1;
        if (push_dropped)                           loss_waiting <= 1'b1;
      end

      // Assembly
      if (event_take || event_drop) begin
        assembly_count   <= '0;
        assembly_records <= '0;
      end else if (append) begin
        assembly_records[assembly_count[1:0]] <= record;
        assembly_count <= assembly_count + 1'b1;
      end

      // Unit allocation
      if (unit_take) begin
        allocated <= allocated + pointer_t'(needed);
        if (opens_group) begin
          if (group_open) begin
            header_pending <= 1'b1;
            header_slot    <= group_start;
            header_codes   <= group_codes;
            header_last    <= 1'b0;
            header_end     <= allocated;
          end
          group_open  <= 1'b1;
          group_start <= allocated[ADDRESS-1:0];
          group_units <= 5'd1;
          group_codes <= {30'h0, unit_code};
        end else begin
          group_units <= group_units + 1'b1;
          group_codes[2 * group_units[3:0] +: 2] <= unit_code;
        end
      end

      // Column pair state
      if (column_unit) begin
        pair_open    <= record_count == 2'd1 || pair_open;
        pair_dropped <= !column_take;
        pair_address <= unit_base + 1'b1;
      end else if (record_count == 2'd1) begin
        pair_open <= 1'b0;
      end

      // Event write register
      if (event_take) begin
        event_busy    <= 1'b1;
        event_half    <= 1'b0;
        event_address <= unit_base;
        event_data    <= {assembly_records, 29'h0, assembly_count};
      end else if (overrun_take) begin
        event_busy    <= 1'b1;
        event_half    <= 1'b0;
        event_address <= unit_base;
        event_data    <= {192'h0, overrun_record, 29'h0, 3'd1};
      end else if (event_write) begin
        // The second half moves down, so the write port sees one half only
        event_half <= 1'b1;
        event_data <= {144'h0, event_data[287:144]};
        if (event_half) event_busy <= 1'b0;
      end

      // Spill register, also used for the zero half of a closed pair
      if (spill_load) begin
        spill_valid   <= 1'b1;
        spill_address <= spill_load_address;
        spill_data    <= spill_load_data;
      end else if (close_pair) begin
        spill_valid   <= 1'b1;
        spill_address <= pair_address;
        spill_data    <= '0;
      end else if (spill_write) begin
        spill_valid <= 1'b0;
      end

      if (header_write) begin
        header_pending <= 1'b0;
        safe           <= header_end;
      end

      // End of the capture
      case (finish)
        FINISH_NONE:
          if (recording_done) finish <= FINISH_CLOSE;
        FINISH_CLOSE:
          if (!spill_valid) begin
            if (pair_open) begin
              pair_open <= 1'b0;
              if (!pair_dropped) group_codes[2 * padding_index +: 2] <= CODE_SINGLE;
            end
            finish <= FINISH_DRAIN;
          end
        FINISH_DRAIN:
          if (!more_waiting && assembly_count == '0 && !event_busy && !gap_open
              && !loss_waiting && !spill_valid && !header_pending)
            finish <= FINISH_HEADER;
        FINISH_HEADER:
          if (group_open) begin
            header_pending <= 1'b1;
            header_slot    <= group_start;
            header_codes   <= padded_codes;
            header_last    <= 1'b1;
            header_end     <= allocated;
            group_open     <= 1'b0;
            finish         <= FINISH_PUBLISH;
          end else if (free > (ADDRESS + 1)'(3)) begin
            // A capture without units ends with one group of padding
            header_pending <= 1'b1;
            header_slot    <= allocated[ADDRESS-1:0];
            header_codes   <= '1;
            header_last    <= 1'b1;
            header_end     <= allocated + 1'b1;
            allocated      <= allocated + 1'b1;
            finish         <= FINISH_PUBLISH;
          end
        default:
          if (!header_pending && published == safe) begin
            finished <= 1'b1;
            finish   <= FINISH_NONE;
          end
      endcase
    end
  end

  assign close_pair = finish == FINISH_CLOSE && !spill_valid && pair_open && !pair_dropped;
  assign publish    = published != safe;

`ifndef SYNTHESIS
  // Records come at most two in a cycle and three cycles apart, so the
  // spill register and the pending header are always free when needed.
  always_ff @(posedge clock) begin
    if (spill_load && spill_valid && !spill_write)
      $error("trace_packer: spill register overwritten");
    if (arm && used != '0)
      $error("trace_packer: capture armed with %0d entries unread", used);
    if (column_unit && opens_group && header_pending)
      $error("trace_packer: group header still pending at the next group");
  end
`endif

endmodule
