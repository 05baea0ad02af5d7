// ============================================================================
// efifo_pkg.sv
// Word format, classes and ordered-set code points
// ============================================================================

package efifo_pkg;

  // Shared constants, not every unit uses all of them
  /* verilator lint_off UNUSEDPARAM */

  // ------------------------------------------------------------------
  // Word classes
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {
    CLASS_DATA   = 3'd0,
    CLASS_SOF    = 3'd1,
    CLASS_EOF    = 3'd2,
    CLASS_FILL   = 3'd3,
    CLASS_SIGNAL = 3'd4,
    CLASS_SEQ    = 3'd5,
    CLASS_MARK   = 3'd6,
    CLASS_ERROR  = 3'd7
  } word_class_t;

  // ------------------------------------------------------------------
  // 40-bit lane word
  // ------------------------------------------------------------------
  typedef struct packed {
    logic        flag;
    word_class_t word_class;
    logic [3:0]  control;
    logic [31:0] data;
  } lane_word_t;

  localparam int WORD_BITS   = 40;
  localparam int CHECK_BITS  = 7;
  localparam int LANES       = 4;
  localparam int PORTS       = 4;
  localparam int BANK_DEPTH  = 1024;
  localparam int BANK_AWIDTH = 10;

  // ------------------------------------------------------------------
  // Characters
  // ------------------------------------------------------------------
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K30_7 = 8'hFE;
  localparam logic [7:0] D21_4 = 8'h95;
  localparam logic [7:0] D21_5 = 8'hB5;

  // ------------------------------------------------------------------
  // Ordered sets, control bits 4'b1000
  // ------------------------------------------------------------------
  localparam logic [31:0] OS_IDLE   = 32'hBC95B5B5;
  localparam logic [31:0] OS_R_RDY  = 32'hBC954A4A;
  localparam logic [31:0] OS_BB_SCS = 32'hBC959696;
  localparam logic [31:0] OS_BB_SCR = 32'hBC95D6D6;
  localparam logic [31:0] OS_ARB_FF = 32'hBC94FFFF;
  localparam logic [31:0] OS_SOFI3  = 32'hBCB55656;
  localparam logic [31:0] OS_SOFN3  = 32'hBCB53636;
  localparam logic [31:0] OS_SOFI2  = 32'hBCB55555;
  localparam logic [31:0] OS_SOFN2  = 32'hBCB53535;
  localparam logic [31:0] OS_SOFF   = 32'hBCB55858;
  localparam logic [31:0] OS_EOFT   = 32'hBC957575;
  localparam logic [31:0] OS_EOFDT  = 32'hBC959595;
  localparam logic [31:0] OS_EOFA   = 32'hBC95F5F5;
  localparam logic [31:0] OS_EOFN   = 32'hBC95D5D5;
  localparam logic [31:0] OS_NOS    = 32'hBC55BF45;
  localparam logic [31:0] OS_OLS    = 32'hBC358A55;
  localparam logic [31:0] OS_LR     = 32'hBC49BF49;
  localparam logic [31:0] OS_LRR    = 32'hBC35BF49;
  localparam logic [31:0] OS_MARK   = 32'hBCF0F0F0;
  localparam logic [3:0]  OS_CONTROL = 4'b1000;

  // ------------------------------------------------------------------
  // Register defaults
  // ------------------------------------------------------------------
  localparam int WATERMARK_8B10B  = 12;
  localparam int WATERMARK_257B   = 16;
  localparam int HYSTERESIS_RESET = 2;
  localparam int MIN_GAP_RESET    = 1;
  localparam int RECOGNITION_RESET = 3;
  localparam int LIMIT_RESET      = 1000;

  typedef struct packed {
    logic        mode;
    logic [4:0]  watermark;
    logic [2:0]  hysteresis;
    logic [3:0]  min_gap;
    logic [1:0]  recognition;
    logic [9:0]  limit;
  } port_config_t;

  localparam port_config_t PORT_CONFIG_RESET = '{
    mode:        1'b0,
    watermark:   5'd12,
    hysteresis:  3'd2,
    min_gap:     4'd1,
    recognition: 2'd3,
    limit:       10'd1000
  };

  /* verilator lint_on UNUSEDPARAM */

endpackage
