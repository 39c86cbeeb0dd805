package boiro_pkg;

  // word and accumulator
  localparam int WORD_WIDTH = 32;
  localparam int HALF_WIDTH = 16;
  localparam int ACC_WIDTH = 40;
  localparam int SHIFT_WIDTH = 5;

  // switch outputs
  localparam int OUT_NORTH = 0;
  localparam int OUT_EAST = 1;
  localparam int OUT_SOUTH = 2;
  localparam int OUT_WEST = 3;
  localparam int OUT_PE0_A = 4;
  localparam int OUT_PE0_B = 5;
  localparam int OUT_PE1_A = 6;
  localparam int OUT_PE1_B = 7;
  localparam int SWITCH_OUTPUTS = 8;
  localparam int PE_OPERANDS = 4;

  // switch source codes
  localparam int SOURCE_WIDTH = 3;
  localparam logic [2:0] SOURCE_IDLE = 3'd0;
  localparam logic [2:0] SOURCE_NORTH = 3'd1;
  localparam logic [2:0] SOURCE_EAST = 3'd2;
  localparam logic [2:0] SOURCE_SOUTH = 3'd3;
  localparam logic [2:0] SOURCE_WEST = 3'd4;
  localparam logic [2:0] SOURCE_PAIR = 3'd5;
  localparam logic [2:0] SOURCE_PAIR_SWAPPED = 3'd6;
  localparam logic [2:0] SOURCE_IDLE_ALT = 3'd7;

  // context words
  localparam int CONTEXT_WORDS = 3;
  localparam int WORD_SWITCH = 0;
  localparam int WORD_DELAY = 1;
  localparam int WORD_PE = 2;
  localparam int DELAY_FIELD_WIDTH = 4;
  localparam int PE_FIELD_WIDTH = 16;
  localparam logic [1:0] SHADOW_NONE = 2'd3;

  // PE settings, bit positions within a PE's half of word 2
  localparam int PE_SHIFT_LSB = 0;
  localparam int PE_MULTIPLY_BIT = 5;
  localparam int PE_PAIR_BIT = 6;
  localparam int PE_SUBTRACT_BIT = 7;
  localparam int PE_ACCUMULATE_BIT = 8;
  localparam int PE_CONTINUE_BIT = 9;

  typedef struct packed {
    logic [SHIFT_WIDTH-1:0] shift;
    logic multiply;
    logic pair;
    logic subtract;
    logic accumulate;
    logic continue_phase;
  } pe_settings_t;

  // register map, word addresses
  localparam logic [15:0] ADDR_LANE_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_SEQUENCE = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_LANE_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_CONFIG_BASE = 16'h1000;
  localparam logic [15:0] ADDR_CONFIG_LAST = 16'h11FF;

  // delay line entries; the tile's parameter default and the reference model follow it
  localparam int TILE_DELAY_DEPTH = 12;

  // array
  localparam int ROWS = 2;
  localparam int COLUMNS = 4;
  localparam int TILES = ROWS * COLUMNS;
  localparam int LANES = 4;
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 9;

endpackage
