// ============================================================================
// sdram_model_pkg.sv
// DPI imports of the SDRAM model
// ============================================================================

package sdram_model_pkg;

  // Command numbers of sdram_model_count
  localparam int COMMAND_ACTIVE    = 2;
  localparam int COMMAND_READ      = 3;
  localparam int COMMAND_WRITE     = 4;
  localparam int COMMAND_PRECHARGE = 6;
  localparam int COMMAND_REFRESH   = 7;
  localparam int COMMAND_MODE      = 8;

  import "DPI-C" function chandle sdram_model_open(input string name);
  import "DPI-C" function int sdram_model_tick(input chandle model, input longint unsigned time_ps,
                                               input int cke, input int cs_n, input int ras_n,
                                               input int cas_n, input int we_n, input int ba,
                                               input int a, input int dqm, input int dq_enable,
                                               input int dq, output int drive, output int value);
  import "DPI-C" function int sdram_model_finish(input chandle model, input longint unsigned time_ps);
  import "DPI-C" function int sdram_model_violations(input chandle model);
  import "DPI-C" function int sdram_model_ready(input chandle model);
  import "DPI-C" function int sdram_model_peek(input chandle model, input int address, output int value);
  import "DPI-C" function void sdram_model_poke(input chandle model, input int address, input int value);
  import "DPI-C" function longint sdram_model_count(input chandle model, input int command);
  import "DPI-C" function longint sdram_model_longest_refresh_gap_ps(input chandle model);
  import "DPI-C" function longint sdram_model_resets(input chandle model);

endpackage
