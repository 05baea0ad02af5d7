// ============================================================================
// lib_ram_dp.sv
// Pseudo dual-port RAM, behavioural model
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

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] flip;

  always_ff @(posedge write_clock) begin
    if (write_enable) memory[write_address] <= write_data ^ flip;
  end

  always_ff @(posedge read_clock) begin
    if (read_enable) read_data <= memory[read_address];
  end

`ifdef SYNTHESIS
  assign flip = '0;
`else
  // ------------------------------------------------------------------
  // Error injection
  // ------------------------------------------------------------------
  // +ram_flip0=PATH:WRITE:BIT[:BIT] up to +ram_flip7 flips the given bits
  // of the word stored by write number WRITE, counted from 1, in the RAM
  // whose instance path ends in PATH. One bit makes a single error and two
  // a double error in a SECDED word.
  localparam int FLIPS = 8;

  int unsigned      flip_write [FLIPS];
  logic [WIDTH-1:0] flip_mask  [FLIPS];
  int unsigned      writes;
  string            instance_path;
  string            flip_spec;
  string            flip_fields [$];
  int               flip_bit;

  function automatic bit path_matches(string path, string wanted);
    int offset;
    if (wanted.len() == 0 || wanted.len() > path.len()) return 0;
    offset = path.len() - wanted.len();
    if (path.substr(offset, path.len() - 1) != wanted) return 0;
    return offset == 0 || path.getc(offset - 1) == ".";
  endfunction

  function automatic void split(string text, ref string fields [$]);
    string field = "";
    fields.delete();
    for (int position = 0; position < text.len(); position++) begin
      if (text.getc(position) == ":") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, text.substr(position, position)};
      end
    end
    fields.push_back(field);
  endfunction

  initial begin
    instance_path = $sformatf("%m");
    writes        = 0;
    for (int index = 0; index < FLIPS; index++) begin
      flip_write[index] = 0;
      flip_mask[index]  = '0;
      if (!$value$plusargs($sformatf("ram_flip%0d=%%s", index), flip_spec)) continue;
      split(flip_spec, flip_fields);
      if (flip_fields.size() < 3 || flip_fields.size() > 4)
        $fatal(1, "ram_flip%0d: expected PATH:WRITE:BIT[:BIT], got %s", index, flip_spec);
      if (!path_matches(instance_path, flip_fields[0])) continue;
      flip_write[index] = flip_fields[1].atoi();
      for (int field = 2; field < flip_fields.size(); field++) begin
        flip_bit = flip_fields[field].atoi();
        if (flip_bit < 0 || flip_bit >= WIDTH)
          $fatal(1, "ram_flip%0d: bit %0d outside the %0d-bit word of %s", index, flip_bit, WIDTH,
                 instance_path);
        flip_mask[index][flip_bit] = 1'b1;
      end
    end
  end

  always_comb begin
    flip = '0;
    for (int index = 0; index < FLIPS; index++)
      if (flip_write[index] != 0 && flip_write[index] == writes + 1) flip |= flip_mask[index];
  end

  always @(posedge write_clock) begin
    if (write_enable) begin
      writes <= writes + 1;
      if (flip != '0)
        $display("%0t %m: write %0d to address %0d stored with bits %h flipped", $time, writes + 1,
                 write_address, flip);
    end
  end
`endif

endmodule
