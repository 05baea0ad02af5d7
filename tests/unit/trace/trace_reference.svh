// ============================================================================
// trace_reference.svh
// Expected capture and decoder from the interface rules
// ============================================================================

// ----------------------------------------------------------------------------
// Records
// ----------------------------------------------------------------------------
typedef struct packed {
  logic [3:0]  kind;
  logic [1:0]  port;
  logic [1:0]  lane;
  logic [23:0] stamp;
  logic [31:0] column;
} trace_event_t;

localparam int GROUP_WORDS = 145;
localparam int KIND_TRIGGER_RECORD = 13;
localparam int KIND_OVERRUN_RECORD = 14;
localparam int KIND_BANK_ERROR     = 15;

// Capture settings as armed
typedef struct {
  int          port;
  int          source;
  logic [31:0] mask;
  logic [31:0] compare;
  int          post;
} capture_t;

// ----------------------------------------------------------------------------
// Expected capture
// ----------------------------------------------------------------------------
logic [143:0] expected_columns [$];
trace_event_t expected_events  [$];
bit           expected_stopped;
int           expected_trigger_column;
int           expected_last_cycle;
int           reference_first_cycle;

function automatic logic [31:0] lane0_data(logic [143:0] column);
  return column[31:0];
endfunction

function automatic bit lane_locked_at(int port, int cycle, int lane);
  int key;
  key = cycle * 4 + port;
  if (!stimulus.exists(key)) return locked_default[port][lane];
  return stimulus[key].locked[lane];
endfunction

function automatic bit lost_at(int cycle, int side);
  if (!lost_log.exists(cycle)) return lost_default[side];
  return lost_log[cycle][side];
endfunction

// Bank errors of one lane share a record slot. An elastic bank error that
// meets a deskew bank error of its lane waits, so it is counted here until a
// cycle without one.
int bank_waiting [4];

function automatic logic [3:0] bank_records(stimulus_t receive);
  logic [3:0] lanes;
  for (int lane = 0; lane < 4; lane++) begin
    bank_waiting[lane] += int'(receive.elastic_errors[lane]);
    lanes[lane] = receive.deskew_errors[lane] || bank_waiting[lane] > 0;
    if (!receive.deskew_errors[lane] && bank_waiting[lane] > 0) bank_waiting[lane]--;
  end
  return lanes;
endfunction

function automatic stimulus_t logged(int cycle, int port);
  int key;
  key = cycle * 4 + port;
  return stimulus.exists(key) ? stimulus[key] : '0;
endfunction

// A column recorded in cycle c and the events of that cycle. Receive
// events driven in cycle k leave the synchronizer in cycle k + 2.
function automatic void build_reference(capture_t capture, int first_cycle, int trigger_cycle,
                                        int stop_cycle, int end_cycle);
  bit           triggered;
  int           last;
  logic [143:0] columns [$];
  trace_event_t cycle_events [$];
  stimulus_t    now;
  stimulus_t    receive;
  int           side;
  int           key;
  int           next;
  int           trigger_at;
  bit           fire;
  logic [3:0]   bank;
  int           log_first;

  expected_columns.delete();
  expected_events.delete();
  expected_stopped        = 0;
  expected_trigger_column = -1;
  expected_last_cycle     = -1;
  reference_first_cycle   = first_cycle;
  triggered = 0;
  last      = 0;
  side      = capture.port / 2;

  // Elastic bank errors still waiting at the first cycle
  for (int lane = 0; lane < 4; lane++) bank_waiting[lane] = 0;
  log_first = first_cycle;
  if (stimulus.first(key)) log_first = key / 4 + 2;
  for (int cycle = log_first; cycle < first_cycle; cycle++) void'(bank_records(logged(cycle - 2, capture.port)));

  for (int cycle = first_cycle; cycle < end_cycle; cycle++) begin
    if (stop_cycle >= 0 && cycle >= stop_cycle) begin
      expected_stopped    = 1;
      expected_last_cycle = cycle - 1;
      break;
    end

    now     = logged(cycle, capture.port);
    receive = logged(cycle - 2, capture.port);
    bank    = bank_records(receive);

    columns.delete();
    if (now.load) begin
      if (now.deletion) columns.push_back(now.deleted);
      columns.push_back(now.sent);
    end

    // Events in the order of their kinds, then lanes
    cycle_events.delete();
    if (now.load && now.deletion) cycle_events.push_back('{kind: 0, port: 2'(capture.port), lane: 0, stamp: 0, column: 0});
    for (int kind = 1; kind <= 5; kind++)
      if (now.tx_events[kind - 1]) cycle_events.push_back('{kind: 4'(kind), port: 2'(capture.port), lane: 0, stamp: 0, column: 0});
    if (lost_at(cycle, side) && !lost_at(cycle - 1, side))
      cycle_events.push_back('{kind: 6, port: 2'(capture.port), lane: 0, stamp: 0, column: 0});
    if (!lost_at(cycle, side) && lost_at(cycle - 1, side))
      cycle_events.push_back('{kind: 7, port: 2'(capture.port), lane: 0, stamp: 0, column: 0});
    for (int source = 0; source < 3; source++)
      if (receive.port_events[source]) cycle_events.push_back('{kind: 4'(8 + source), port: 2'(capture.port), lane: 0, stamp: 0, column: 0});
    for (int lane = 0; lane < 4; lane++)
      if (receive.code_errors[lane]) cycle_events.push_back('{kind: 11, port: 2'(capture.port), lane: 2'(lane), stamp: 0, column: 0});
    for (int lane = 0; lane < 4; lane++)
      if (lane_locked_at(capture.port, cycle - 3, lane) && !lane_locked_at(capture.port, cycle - 2, lane))
        cycle_events.push_back('{kind: 12, port: 2'(capture.port), lane: 2'(lane), stamp: 0, column: 0});
    for (int lane = 0; lane < 4; lane++)
      if (bank[lane]) cycle_events.push_back('{kind: 4'(KIND_BANK_ERROR), port: 2'(capture.port), lane: 2'(lane), stamp: 0, column: 0});

    // Trigger, at the earliest candidate column of the cycle
    next       = expected_columns.size();
    fire       = 0;
    trigger_at = next;
    if (!triggered) begin
      if (cycle == trigger_cycle) fire = 1;
      if (capture.source == 1)
        foreach (cycle_events[index])
          if (cycle_events[index].kind != KIND_TRIGGER_RECORD && capture.mask[cycle_events[index].kind]) fire = 1;
      if (!fire && capture.source == 2) begin
        if (columns.size() > 0 && (lane0_data(columns[0]) & capture.mask) == (capture.compare & capture.mask)) begin
          fire = 1;
        end else if (columns.size() > 1 && (lane0_data(columns[1]) & capture.mask) == (capture.compare & capture.mask)) begin
          fire       = 1;
          trigger_at = next + 1;
        end
      end
    end

    foreach (cycle_events[index]) begin
      cycle_events[index].stamp  = 24'(cycle - first_cycle);
      cycle_events[index].column = 32'(next);
      expected_events.push_back(cycle_events[index]);
    end
    if (fire) begin
      triggered               = 1;
      last                    = trigger_at + capture.post;
      expected_trigger_column = trigger_at;
      expected_events.push_back('{kind: 13, port: 2'(capture.port), lane: 0,
                                  stamp: 24'(cycle - first_cycle), column: 32'(trigger_at)});
    end

    foreach (columns[index])
      if (!triggered || expected_columns.size() <= last) expected_columns.push_back(columns[index]);

    if (triggered && expected_columns.size() > last) begin
      expected_stopped    = 1;
      expected_last_cycle = cycle;
      break;
    end
  end
endfunction

// ----------------------------------------------------------------------------
// Decoder of the captured stream
// ----------------------------------------------------------------------------
typedef struct packed {
  logic [31:0]  number;
  logic [143:0] data;
} numbered_column_t;

numbered_column_t decoded_columns [$];
trace_event_t     decoded_events  [$];
int               decoded_column_drops;
int               decoded_event_drops;
int               decoded_overruns;
int               decoded_total_columns;
int               decoded_groups;
int               decoded_singles;
int               decoded_trigger_time;
int               decoded_unit_sizes [5];
string            decode_error;

// Every word of every group is checked against the unit layout
function automatic void decode_stream(int port);
  logic [31:0]  header;
  logic [1:0]   code;
  logic [287:0] unit;
  int           position;
  int           count;
  int           next_column;
  bit           padding_seen;
  bit           last_unit_column;
  trace_event_t record;

  decoded_columns.delete();
  decoded_events.delete();
  decoded_column_drops  = 0;
  decoded_event_drops   = 0;
  decoded_overruns      = 0;
  decoded_total_columns = 0;
  decoded_singles       = 0;
  decoded_trigger_time  = -1;
  decode_error          = "";
  for (int size = 0; size < 5; size++) decoded_unit_sizes[size] = 0;
  next_column           = 0;
  padding_seen          = 0;
  last_unit_column      = 0;

  if (stream.size() % GROUP_WORDS != 0) begin
    decode_error = $sformatf("stream of %0d words is not whole groups", stream.size());
    return;
  end
  decoded_groups = stream.size() / GROUP_WORDS;
  if (decoded_groups == 0) begin
    decode_error = "no group written";
    return;
  end

  for (int group = 0; group < decoded_groups; group++) begin
    position = group * GROUP_WORDS;
    header   = stream[position];
    for (int index = 0; index < 16; index++) begin
      code = header[2 * index +: 2];
      for (int word = 0; word < 9; word++) unit[32 * word +: 32] = stream[position + 1 + 9 * index + word];

      if (padding_seen && code != 2'd3) begin
        decode_error = $sformatf("group %0d unit %0d follows padding", group, index);
        return;
      end
      case (code)
        2'd0, 2'd1: begin
          if (decoded_singles != 0) begin
            decode_error = $sformatf("group %0d unit %0d: column unit after a single column", group, index);
            return;
          end
          decoded_columns.push_back('{number: 32'(next_column), data: unit[143:0]});
          next_column++;
          if (code == 2'd0) begin
            decoded_columns.push_back('{number: 32'(next_column), data: unit[287:144]});
            next_column++;
          end else begin
            decoded_singles++;
            if (unit[287:144] != '0) begin
              decode_error = $sformatf("group %0d unit %0d: single column with a second record", group, index);
              return;
            end
          end
        end
        2'd2: begin
          count = int'(unit[2:0]);
          if (unit[31:3] != '0 || count < 1 || count > 4) begin
            decode_error = $sformatf("group %0d unit %0d: event unit word 0 is 0x%08h", group, index, unit[31:0]);
            return;
          end
          if (count < 4 && (unit >> (32 + 64 * count)) != '0) begin
            decode_error = $sformatf("group %0d unit %0d: unused event words not zero", group, index);
            return;
          end
          decoded_unit_sizes[count]++;
          for (int entry = 0; entry < count; entry++) begin
            record = '{kind: unit[32 + 64 * entry + 28 +: 4], port: unit[32 + 64 * entry + 26 +: 2],
                       lane: unit[32 + 64 * entry + 24 +: 2], stamp: unit[32 + 64 * entry +: 24],
                       column: unit[64 + 64 * entry +: 32]};
            if (record.port != 2'(port)) begin
              decode_error = $sformatf("group %0d unit %0d: record of port %0d", group, index, record.port);
              return;
            end
            if (record.kind == 4'(KIND_OVERRUN_RECORD)) begin
              // Dropped columns end just before the column the record names
              if (record.lane != 0 || (record.stamp[23:12] != 12'hFFF
                  && int'(record.column) - next_column != int'(record.stamp[23:12]))) begin
                decode_error = $sformatf("overrun record names column %0d with %0d dropped after column %0d",
                                         record.column, record.stamp[23:12], next_column);
                return;
              end
              decoded_column_drops += int'(record.stamp[23:12]);
              decoded_event_drops  += int'(record.stamp[11:0]);
              decoded_overruns++;
              next_column = int'(record.column);
            end else begin
              // Every column before the one an event names is already in the stream
              if (int'(record.column) > next_column) begin
                decode_error = $sformatf("event of kind %0d names column %0d ahead of column %0d",
                                         record.kind, record.column, next_column);
                return;
              end
              if (record.kind == 4'(KIND_TRIGGER_RECORD)) decoded_trigger_time = int'(record.stamp);
              decoded_events.push_back(record);
            end
          end
        end
        default: begin
          padding_seen = 1;
          if (group != decoded_groups - 1) begin
            decode_error = $sformatf("padding in group %0d, not the last", group);
            return;
          end
          if (unit != '0) begin
            decode_error = $sformatf("group %0d unit %0d: padding not zero", group, index);
            return;
          end
        end
      endcase
    end
  end

  if (header == '1 && decoded_groups != 1) decode_error = "group of padding after units";
  decoded_total_columns = next_column;
endfunction

// ----------------------------------------------------------------------------
// Comparison, empty when the capture matches
// ----------------------------------------------------------------------------
// The progress counts the records that matched before a difference, so a
// search can report the closest candidate.
int compare_progress;

function automatic string compare_capture();
  int matched;
  int missing;
  compare_progress = 0;
  if (decode_error != "") return decode_error;
  if (!expected_stopped) return "reference capture did not stop";
  if (decoded_total_columns != expected_columns.size())
    return $sformatf("%0d columns recorded, %0d expected", decoded_total_columns, expected_columns.size());
  foreach (decoded_columns[index]) begin
    if (decoded_columns[index].number >= expected_columns.size())
      return $sformatf("column %0d beyond the capture", decoded_columns[index].number);
    if (decoded_columns[index].data != expected_columns[decoded_columns[index].number])
      return $sformatf("column %0d is %036h, expected %036h", decoded_columns[index].number,
                       decoded_columns[index].data, expected_columns[decoded_columns[index].number]);
    compare_progress++;
  end
  if (decoded_columns.size() + decoded_column_drops != expected_columns.size())
    return $sformatf("%0d columns and %0d dropped, %0d expected", decoded_columns.size(),
                     decoded_column_drops, expected_columns.size());

  // Events in order, with the dropped ones missing
  matched = 0;
  missing = 0;
  foreach (expected_events[index]) begin
    if (matched < decoded_events.size() && decoded_events[matched] == expected_events[index]) matched++;
    else missing++;
  end
  compare_progress += matched;
  if (matched != decoded_events.size())
    return $sformatf("event %0d (kind %0d, time %0d, column %0d) not expected in that order", matched,
                     decoded_events[matched].kind, decoded_events[matched].stamp, decoded_events[matched].column);
  if (missing != decoded_event_drops)
    return $sformatf("%0d events missing, %0d reported dropped", missing, decoded_event_drops);
  return "";
endfunction
