module boiro_tile
  import boiro_pkg::*;
#(
  parameter int DELAY_DEPTH = TILE_DELAY_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   north_in_valid,
  input  logic [WORD_WIDTH-1:0]  north_in_data,
  input  logic                   east_in_valid,
  input  logic [WORD_WIDTH-1:0]  east_in_data,
  input  logic                   south_in_valid,
  input  logic [WORD_WIDTH-1:0]  south_in_data,
  input  logic                   west_in_valid,
  input  logic [WORD_WIDTH-1:0]  west_in_data,
  output logic                   north_out_valid,
  output logic [WORD_WIDTH-1:0]  north_out_data,
  output logic                   east_out_valid,
  output logic [WORD_WIDTH-1:0]  east_out_data,
  output logic                   south_out_valid,
  output logic [WORD_WIDTH-1:0]  south_out_data,
  output logic                   west_out_valid,
  output logic [WORD_WIDTH-1:0]  west_out_data,
  input  logic                   cfg_write,
  input  logic [1:0]             cfg_shadow,
  input  logic [3:0]             cfg_word,
  input  logic [WORD_WIDTH-1:0]  cfg_data,
  input  logic                   ctx_swap,
  input  logic [1:0]             ctx_shadow,
  input  logic                   scan_en,
  // chains are stitched in by the scan insertion step
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic rst_q;

  logic [SWITCH_OUTPUTS-1:0][SOURCE_WIDTH-1:0]   select;
  logic [PE_OPERANDS-1:0][DELAY_FIELD_WIDTH-1:0] delay;
  logic [PE_OPERANDS-1:0][DELAY_FIELD_WIDTH-1:0] next_delay;
  pe_settings_t [1:0]                            pe_settings;
  logic                                          phase_start;

  logic [SWITCH_OUTPUTS-1:0]                     switch_valid;
  logic [SWITCH_OUTPUTS-1:0][WORD_WIDTH-1:0]     switch_data;
  logic [PE_OPERANDS-1:0]                        operand_valid;
  logic [PE_OPERANDS-1:0][WORD_WIDTH-1:0]        operand_data;
  logic [DELAY_DEPTH-1:0]                        write_select;
  logic [$clog2(DELAY_DEPTH)-1:0]                next_pointer;

  logic                                          pe0_valid;
  logic [HALF_WIDTH-1:0]                         pe0_result;
  logic                                          pe1_valid;
  logic [HALF_WIDTH-1:0]                         pe1_result;

  // reset register
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  tile_context u_context (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .cfg_write   (cfg_write),
    .cfg_shadow  (cfg_shadow),
    .cfg_word    (cfg_word),
    .cfg_data    (cfg_data),
    .ctx_swap    (ctx_swap),
    .ctx_shadow  (ctx_shadow),
    .select      (select),
    .delay       (delay),
    .next_delay  (next_delay),
    .pe_settings (pe_settings),
    .phase_start (phase_start)
  );

  tile_switch u_switch (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .select     (select),
    .link_valid ({west_in_valid, south_in_valid, east_in_valid, north_in_valid}),
    .link_data  ({west_in_data, south_in_data, east_in_data, north_in_data}),
    .pe0_valid  (pe0_valid),
    .pe0_result (pe0_result),
    .pe1_valid  (pe1_valid),
    .pe1_result (pe1_result),
    .out_valid  (switch_valid),
    .out_data   (switch_data)
  );

  // link outputs
  assign north_out_valid = switch_valid[OUT_NORTH];
  assign north_out_data = switch_data[OUT_NORTH];
  assign east_out_valid = switch_valid[OUT_EAST];
  assign east_out_data = switch_data[OUT_EAST];
  assign south_out_valid = switch_valid[OUT_SOUTH];
  assign south_out_data = switch_data[OUT_SOUTH];
  assign west_out_valid = switch_valid[OUT_WEST];
  assign west_out_data = switch_data[OUT_WEST];

  // operand delay lines and their shared write pointer
  tile_delay_pointer #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_delay_pointer (
    .clk          (clk),
    .rst          (rst_q),
    .write_select (write_select),
    .next_pointer (next_pointer)
  );

  tile_delay_line #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_delay_line_0 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .delay        (delay[0]),
    .next_delay   (next_delay[0]),
    .write_select (write_select),
    .next_pointer (next_pointer),
    .in_valid     (switch_valid[OUT_PE0_A]),
    .in_data      (switch_data[OUT_PE0_A]),
    .out_valid    (operand_valid[0]),
    .out_data     (operand_data[0])
  );

  tile_delay_line #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_delay_line_1 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .delay        (delay[1]),
    .next_delay   (next_delay[1]),
    .write_select (write_select),
    .next_pointer (next_pointer),
    .in_valid     (switch_valid[OUT_PE0_B]),
    .in_data      (switch_data[OUT_PE0_B]),
    .out_valid    (operand_valid[1]),
    .out_data     (operand_data[1])
  );

  tile_delay_line #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_delay_line_2 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .delay        (delay[2]),
    .next_delay   (next_delay[2]),
    .write_select (write_select),
    .next_pointer (next_pointer),
    .in_valid     (switch_valid[OUT_PE1_A]),
    .in_data      (switch_data[OUT_PE1_A]),
    .out_valid    (operand_valid[2]),
    .out_data     (operand_data[2])
  );

  tile_delay_line #(
    .DELAY_DEPTH (DELAY_DEPTH)
  ) u_delay_line_3 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .delay        (delay[3]),
    .next_delay   (next_delay[3]),
    .write_select (write_select),
    .next_pointer (next_pointer),
    .in_valid     (switch_valid[OUT_PE1_B]),
    .in_data      (switch_data[OUT_PE1_B]),
    .out_valid    (operand_valid[3]),
    .out_data     (operand_data[3])
  );

  // processing elements
  tile_pe u_pe_0 (
    .clk             (clk),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .operand_a_valid (operand_valid[0]),
    .operand_a       (operand_data[0]),
    .operand_b_valid (operand_valid[1]),
    .operand_b       (operand_data[1]),
    .settings        (pe_settings[0]),
    .phase_start     (phase_start),
    .result_valid    (pe0_valid),
    .result          (pe0_result)
  );

  tile_pe u_pe_1 (
    .clk             (clk),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .operand_a_valid (operand_valid[2]),
    .operand_a       (operand_data[2]),
    .operand_b_valid (operand_valid[3]),
    .operand_b       (operand_data[3]),
    .settings        (pe_settings[1]),
    .phase_start     (phase_start),
    .result_valid    (pe1_valid),
    .result          (pe1_result)
  );

  assign scan_out = '0;

endmodule
