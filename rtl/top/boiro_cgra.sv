module boiro_cgra
  import boiro_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [127:0] in_data,
  output logic [3:0]   out_valid,
  output logic [127:0] out_data,
  input  logic         phase_strobe,
  input  logic         clk_rp,
  input  logic         rst_rp_n,
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,
  input  logic         scan_en,
  // chain 8 is stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic core_reset;
  logic rp_reset;
  logic tile_reset;
  logic north_reset;
  logic west_reset;
  logic east_reset;

  logic [LANES-1:0]      ingress_select;
  logic [LANES-1:0]      egress_enable;
  logic [LANES-1:0]      egress_status_valid;
  logic [15:0]           step_shadow;
  logic [2:0]            last_step;
  logic                  sequence_written;
  logic [15:0]           strobe_count;
  logic [2:0]            next_step;
  logic                  write_perform;
  logic [15:0]           access_address;
  logic [WORD_WIDTH-1:0] access_data;
  logic                  swap;
  logic [1:0]            swap_shadow;
  logic [TILES-1:0]                  tile_write;
  logic [1:0]            write_shadow;
  logic [3:0]            write_word;
  logic [WORD_WIDTH-1:0] write_data;

  logic [LANES-1:0]                 ingress_link_valid;
  logic [LANES-1:0][WORD_WIDTH-1:0] ingress_link_data;
  logic [LANES-1:0]                 ingress_lane_valid;
  logic [LANES-1:0]                 ingress_tile_valid;
  logic [LANES-1:0][WORD_WIDTH-1:0] ingress_tile_data;
  logic [LANES-1:0]                 egress_link_valid;
  logic [LANES-1:0][WORD_WIDTH-1:0] egress_link_data;

  logic [TILES-1:0]                  north_in_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  north_in_data;
  logic [TILES-1:0]                  east_in_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  east_in_data;
  logic [TILES-1:0]                  south_in_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  south_in_data;
  logic [TILES-1:0]                  west_in_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  west_in_data;
  logic [TILES-1:0]                  north_out_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  north_out_data;
  logic [TILES-1:0]                  east_out_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  east_out_data;
  logic [TILES-1:0]                  south_out_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  south_out_data;
  logic [TILES-1:0]                  west_out_valid;
  logic [TILES-1:0][WORD_WIDTH-1:0]  west_out_data;

  logic [TILES-1:0]                  channel_reset;
  logic [TILES-1:0]                  ctx_swap;
  logic [TILES-1:0][1:0]             ctx_shadow;
  logic [TILES-1:0]                  cfg_write;
  logic [TILES-1:0][1:0]             cfg_shadow;
  logic [TILES-1:0][3:0]             cfg_word;
  logic [TILES-1:0][WORD_WIDTH-1:0]  cfg_data;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  // resets
  reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  reset_sync u_rp_reset_sync (
    .clk     (clk_rp),
    .reset_n (rst_rp_n),
    .reset   (rp_reset)
  );

  cgra_reset_pipeline u_reset_pipeline (
    .clk         (clk),
    .reset_in    (core_reset),
    .tile_reset  (tile_reset),
    .north_reset (north_reset),
    .west_reset  (west_reset),
    .east_reset  (east_reset)
  );

  // north strip
  cgra_register_port u_register_port (
    .clk            (clk),
    .core_reset     (north_reset),
    .clk_rp         (clk_rp),
    .rp_reset       (rp_reset),
    .scan_en        (scan_en),
    .rp_req         (rp_req),
    .rp_we          (rp_we),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .strobe_count   (strobe_count),
    .next_step      (next_step),
    .ingress_valid  (ingress_lane_valid),
    .egress_valid   (egress_status_valid),
    .ingress_select (ingress_select),
    .egress_enable  (egress_enable),
    .step_shadow    (step_shadow),
    .last_step      (last_step),
    .sequence_written (sequence_written),
    .write_perform  (write_perform),
    .access_address (access_address),
    .access_data    (access_data)
  );

  cgra_context_loader u_context_loader (
    .clk           (clk),
    .write_perform (write_perform),
    .write_address (access_address),
    .write_data    (access_data),
    .tile_write    (tile_write),
    .cfg_shadow    (write_shadow),
    .cfg_word      (write_word),
    .cfg_data      (write_data)
  );

  cgra_phase_sequencer u_phase_sequencer (
    .clk          (clk),
    .reset        (north_reset),
    .scan_en      (scan_en),
    .phase_strobe (phase_strobe),
    .sequence_written (sequence_written),
    .step_shadow  (step_shadow),
    .last_step    (last_step),
    .swap         (swap),
    .swap_shadow  (swap_shadow),
    .strobe_count (strobe_count),
    .next_step    (next_step)
  );

  // west strip
  cgra_ingress u_ingress (
    .clk            (clk),
    .reset          (west_reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .ingress_select (ingress_select),
    .link_valid     (ingress_link_valid),
    .link_data      (ingress_link_data),
    .lane_valid     (ingress_lane_valid),
    .tile_valid     (ingress_tile_valid),
    .tile_data      (ingress_tile_data)
  );

  // east strip
  cgra_egress u_egress (
    .clk           (clk),
    .reset         (east_reset),
    .scan_en       (scan_en),
    .egress_enable (egress_enable),
    .link_valid    (egress_link_valid),
    .link_data     (egress_link_data),
    .out_valid     (out_valid),
    .status_valid  (egress_status_valid),
    .out_data      (out_data)
  );

  // row rings
  for (genvar row = 0; row < ROWS; row++) begin : gen_ring
    for (genvar column = 0; column < COLUMNS; column++) begin : gen_hop
      assign west_in_valid[COLUMNS*row + column] = east_out_valid[COLUMNS*row + (column + COLUMNS - 1) % COLUMNS];
      assign west_in_data[COLUMNS*row + column] = east_out_data[COLUMNS*row + (column + COLUMNS - 1) % COLUMNS];
      assign east_in_valid[COLUMNS*row + column] = west_out_valid[COLUMNS*row + (column + 1) % COLUMNS];
      assign east_in_data[COLUMNS*row + column] = west_out_data[COLUMNS*row + (column + 1) % COLUMNS];
    end
  end

  // column links, column 0 through the ingress muxes
  for (genvar column = 1; column < COLUMNS; column++) begin : gen_column
    assign south_in_valid[column] = north_out_valid[COLUMNS + column];
    assign south_in_data[column] = north_out_data[COLUMNS + column];
    assign north_in_valid[column] = south_out_valid[COLUMNS + column];
    assign north_in_data[column] = south_out_data[COLUMNS + column];
    assign south_in_valid[COLUMNS + column] = north_out_valid[column];
    assign south_in_data[COLUMNS + column] = north_out_data[column];
    assign north_in_valid[COLUMNS + column] = south_out_valid[column];
    assign north_in_data[COLUMNS + column] = south_out_data[column];
  end

  // ingress lanes
  assign ingress_link_valid[0] = north_out_valid[4];
  assign ingress_link_data[0] = north_out_data[4];
  assign south_in_valid[0] = ingress_tile_valid[0];
  assign south_in_data[0] = ingress_tile_data[0];

  assign ingress_link_valid[1] = south_out_valid[4];
  assign ingress_link_data[1] = south_out_data[4];
  assign north_in_valid[0] = ingress_tile_valid[1];
  assign north_in_data[0] = ingress_tile_data[1];

  assign ingress_link_valid[2] = north_out_valid[0];
  assign ingress_link_data[2] = north_out_data[0];
  assign south_in_valid[4] = ingress_tile_valid[2];
  assign south_in_data[4] = ingress_tile_data[2];

  assign ingress_link_valid[3] = south_out_valid[0];
  assign ingress_link_data[3] = south_out_data[0];
  assign north_in_valid[4] = ingress_tile_valid[3];
  assign north_in_data[4] = ingress_tile_data[3];

  // egress lanes
  assign egress_link_valid[0] = south_out_valid[2];
  assign egress_link_data[0] = south_out_data[2];
  assign egress_link_valid[1] = north_out_valid[2];
  assign egress_link_data[1] = north_out_data[2];
  assign egress_link_valid[2] = south_out_valid[6];
  assign egress_link_data[2] = south_out_data[6];
  assign egress_link_valid[3] = north_out_valid[6];
  assign egress_link_data[3] = north_out_data[6];

  // scan chains
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_scan
    assign scan_out[tile] = tile_scan_out[tile][TILE_CHAINS-1];
  end

  assign scan_out[TOP_CHAINS-1] = 1'b0;

  // channel stages
  cgra_channel_stage u_channel_r0_c0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[0]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[0]),
    .ctx_swap        (ctx_swap[0]),
    .ctx_shadow      (ctx_shadow[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_shadow      (cfg_shadow[0]),
    .cfg_word        (cfg_word[0]),
    .cfg_data        (cfg_data[0])
  );

  cgra_channel_stage u_channel_r0_c1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[1]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[1]),
    .ctx_swap        (ctx_swap[1]),
    .ctx_shadow      (ctx_shadow[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_shadow      (cfg_shadow[1]),
    .cfg_word        (cfg_word[1]),
    .cfg_data        (cfg_data[1])
  );

  cgra_channel_stage u_channel_r0_c2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[2]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[2]),
    .ctx_swap        (ctx_swap[2]),
    .ctx_shadow      (ctx_shadow[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_shadow      (cfg_shadow[2]),
    .cfg_word        (cfg_word[2]),
    .cfg_data        (cfg_data[2])
  );

  cgra_channel_stage u_channel_r0_c3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[3]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[3]),
    .ctx_swap        (ctx_swap[3]),
    .ctx_shadow      (ctx_shadow[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_shadow      (cfg_shadow[3]),
    .cfg_word        (cfg_word[3]),
    .cfg_data        (cfg_data[3])
  );

  cgra_channel_stage u_channel_r1_c0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[4]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[4]),
    .ctx_swap        (ctx_swap[4]),
    .ctx_shadow      (ctx_shadow[4]),
    .cfg_write       (cfg_write[4]),
    .cfg_shadow      (cfg_shadow[4]),
    .cfg_word        (cfg_word[4]),
    .cfg_data        (cfg_data[4])
  );

  cgra_channel_stage u_channel_r1_c1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[5]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[5]),
    .ctx_swap        (ctx_swap[5]),
    .ctx_shadow      (ctx_shadow[5]),
    .cfg_write       (cfg_write[5]),
    .cfg_shadow      (cfg_shadow[5]),
    .cfg_word        (cfg_word[5]),
    .cfg_data        (cfg_data[5])
  );

  cgra_channel_stage u_channel_r1_c2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[6]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[6]),
    .ctx_swap        (ctx_swap[6]),
    .ctx_shadow      (ctx_shadow[6]),
    .cfg_write       (cfg_write[6]),
    .cfg_shadow      (cfg_shadow[6]),
    .cfg_word        (cfg_word[6]),
    .cfg_data        (cfg_data[6])
  );

  cgra_channel_stage u_channel_r1_c3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (tile_reset),
    .swap_in         (swap),
    .swap_shadow_in  (swap_shadow),
    .write_in        (tile_write[7]),
    .write_shadow_in (write_shadow),
    .write_word_in   (write_word),
    .write_data_in   (write_data),
    .tile_reset      (channel_reset[7]),
    .ctx_swap        (ctx_swap[7]),
    .ctx_shadow      (ctx_shadow[7]),
    .cfg_write       (cfg_write[7]),
    .cfg_shadow      (cfg_shadow[7]),
    .cfg_word        (cfg_word[7]),
    .cfg_data        (cfg_data[7])
  );

  // tiles
  boiro_tile u_tile_r0_c0 (
    .clk             (clk),
    .rst             (channel_reset[0]),
    .north_in_valid  (north_in_valid[0]),
    .north_in_data   (north_in_data[0]),
    .east_in_valid   (east_in_valid[0]),
    .east_in_data    (east_in_data[0]),
    .south_in_valid  (south_in_valid[0]),
    .south_in_data   (south_in_data[0]),
    .west_in_valid   (west_in_valid[0]),
    .west_in_data    (west_in_data[0]),
    .north_out_valid (north_out_valid[0]),
    .north_out_data  (north_out_data[0]),
    .east_out_valid  (east_out_valid[0]),
    .east_out_data   (east_out_data[0]),
    .south_out_valid (south_out_valid[0]),
    .south_out_data  (south_out_data[0]),
    .west_out_valid  (west_out_valid[0]),
    .west_out_data   (west_out_data[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_shadow      (cfg_shadow[0]),
    .cfg_word        (cfg_word[0]),
    .cfg_data        (cfg_data[0]),
    .ctx_swap        (ctx_swap[0]),
    .ctx_shadow      (ctx_shadow[0]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[0][TILE_CHAINS-2:0], scan_in[0]}),
    .scan_out        (tile_scan_out[0])
  );

  boiro_tile u_tile_r0_c1 (
    .clk             (clk),
    .rst             (channel_reset[1]),
    .north_in_valid  (north_in_valid[1]),
    .north_in_data   (north_in_data[1]),
    .east_in_valid   (east_in_valid[1]),
    .east_in_data    (east_in_data[1]),
    .south_in_valid  (south_in_valid[1]),
    .south_in_data   (south_in_data[1]),
    .west_in_valid   (west_in_valid[1]),
    .west_in_data    (west_in_data[1]),
    .north_out_valid (north_out_valid[1]),
    .north_out_data  (north_out_data[1]),
    .east_out_valid  (east_out_valid[1]),
    .east_out_data   (east_out_data[1]),
    .south_out_valid (south_out_valid[1]),
    .south_out_data  (south_out_data[1]),
    .west_out_valid  (west_out_valid[1]),
    .west_out_data   (west_out_data[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_shadow      (cfg_shadow[1]),
    .cfg_word        (cfg_word[1]),
    .cfg_data        (cfg_data[1]),
    .ctx_swap        (ctx_swap[1]),
    .ctx_shadow      (ctx_shadow[1]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[1][TILE_CHAINS-2:0], scan_in[1]}),
    .scan_out        (tile_scan_out[1])
  );

  boiro_tile u_tile_r0_c2 (
    .clk             (clk),
    .rst             (channel_reset[2]),
    .north_in_valid  (north_in_valid[2]),
    .north_in_data   (north_in_data[2]),
    .east_in_valid   (east_in_valid[2]),
    .east_in_data    (east_in_data[2]),
    .south_in_valid  (south_in_valid[2]),
    .south_in_data   (south_in_data[2]),
    .west_in_valid   (west_in_valid[2]),
    .west_in_data    (west_in_data[2]),
    .north_out_valid (north_out_valid[2]),
    .north_out_data  (north_out_data[2]),
    .east_out_valid  (east_out_valid[2]),
    .east_out_data   (east_out_data[2]),
    .south_out_valid (south_out_valid[2]),
    .south_out_data  (south_out_data[2]),
    .west_out_valid  (west_out_valid[2]),
    .west_out_data   (west_out_data[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_shadow      (cfg_shadow[2]),
    .cfg_word        (cfg_word[2]),
    .cfg_data        (cfg_data[2]),
    .ctx_swap        (ctx_swap[2]),
    .ctx_shadow      (ctx_shadow[2]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[2][TILE_CHAINS-2:0], scan_in[2]}),
    .scan_out        (tile_scan_out[2])
  );

  boiro_tile u_tile_r0_c3 (
    .clk             (clk),
    .rst             (channel_reset[3]),
    .north_in_valid  (north_in_valid[3]),
    .north_in_data   (north_in_data[3]),
    .east_in_valid   (east_in_valid[3]),
    .east_in_data    (east_in_data[3]),
    .south_in_valid  (south_in_valid[3]),
    .south_in_data   (south_in_data[3]),
    .west_in_valid   (west_in_valid[3]),
    .west_in_data    (west_in_data[3]),
    .north_out_valid (north_out_valid[3]),
    .north_out_data  (north_out_data[3]),
    .east_out_valid  (east_out_valid[3]),
    .east_out_data   (east_out_data[3]),
    .south_out_valid (south_out_valid[3]),
    .south_out_data  (south_out_data[3]),
    .west_out_valid  (west_out_valid[3]),
    .west_out_data   (west_out_data[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_shadow      (cfg_shadow[3]),
    .cfg_word        (cfg_word[3]),
    .cfg_data        (cfg_data[3]),
    .ctx_swap        (ctx_swap[3]),
    .ctx_shadow      (ctx_shadow[3]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[3][TILE_CHAINS-2:0], scan_in[3]}),
    .scan_out        (tile_scan_out[3])
  );

  boiro_tile u_tile_r1_c0 (
    .clk             (clk),
    .rst             (channel_reset[4]),
    .north_in_valid  (north_in_valid[4]),
    .north_in_data   (north_in_data[4]),
    .east_in_valid   (east_in_valid[4]),
    .east_in_data    (east_in_data[4]),
    .south_in_valid  (south_in_valid[4]),
    .south_in_data   (south_in_data[4]),
    .west_in_valid   (west_in_valid[4]),
    .west_in_data    (west_in_data[4]),
    .north_out_valid (north_out_valid[4]),
    .north_out_data  (north_out_data[4]),
    .east_out_valid  (east_out_valid[4]),
    .east_out_data   (east_out_data[4]),
    .south_out_valid (south_out_valid[4]),
    .south_out_data  (south_out_data[4]),
    .west_out_valid  (west_out_valid[4]),
    .west_out_data   (west_out_data[4]),
    .cfg_write       (cfg_write[4]),
    .cfg_shadow      (cfg_shadow[4]),
    .cfg_word        (cfg_word[4]),
    .cfg_data        (cfg_data[4]),
    .ctx_swap        (ctx_swap[4]),
    .ctx_shadow      (ctx_shadow[4]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[4][TILE_CHAINS-2:0], scan_in[4]}),
    .scan_out        (tile_scan_out[4])
  );

  boiro_tile u_tile_r1_c1 (
    .clk             (clk),
    .rst             (channel_reset[5]),
    .north_in_valid  (north_in_valid[5]),
    .north_in_data   (north_in_data[5]),
    .east_in_valid   (east_in_valid[5]),
    .east_in_data    (east_in_data[5]),
    .south_in_valid  (south_in_valid[5]),
    .south_in_data   (south_in_data[5]),
    .west_in_valid   (west_in_valid[5]),
    .west_in_data    (west_in_data[5]),
    .north_out_valid (north_out_valid[5]),
    .north_out_data  (north_out_data[5]),
    .east_out_valid  (east_out_valid[5]),
    .east_out_data   (east_out_data[5]),
    .south_out_valid (south_out_valid[5]),
    .south_out_data  (south_out_data[5]),
    .west_out_valid  (west_out_valid[5]),
    .west_out_data   (west_out_data[5]),
    .cfg_write       (cfg_write[5]),
    .cfg_shadow      (cfg_shadow[5]),
    .cfg_word        (cfg_word[5]),
    .cfg_data        (cfg_data[5]),
    .ctx_swap        (ctx_swap[5]),
    .ctx_shadow      (ctx_shadow[5]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[5][TILE_CHAINS-2:0], scan_in[5]}),
    .scan_out        (tile_scan_out[5])
  );

  boiro_tile u_tile_r1_c2 (
    .clk             (clk),
    .rst             (channel_reset[6]),
    .north_in_valid  (north_in_valid[6]),
    .north_in_data   (north_in_data[6]),
    .east_in_valid   (east_in_valid[6]),
    .east_in_data    (east_in_data[6]),
    .south_in_valid  (south_in_valid[6]),
    .south_in_data   (south_in_data[6]),
    .west_in_valid   (west_in_valid[6]),
    .west_in_data    (west_in_data[6]),
    .north_out_valid (north_out_valid[6]),
    .north_out_data  (north_out_data[6]),
    .east_out_valid  (east_out_valid[6]),
    .east_out_data   (east_out_data[6]),
    .south_out_valid (south_out_valid[6]),
    .south_out_data  (south_out_data[6]),
    .west_out_valid  (west_out_valid[6]),
    .west_out_data   (west_out_data[6]),
    .cfg_write       (cfg_write[6]),
    .cfg_shadow      (cfg_shadow[6]),
    .cfg_word        (cfg_word[6]),
    .cfg_data        (cfg_data[6]),
    .ctx_swap        (ctx_swap[6]),
    .ctx_shadow      (ctx_shadow[6]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[6][TILE_CHAINS-2:0], scan_in[6]}),
    .scan_out        (tile_scan_out[6])
  );

  boiro_tile u_tile_r1_c3 (
    .clk             (clk),
    .rst             (channel_reset[7]),
    .north_in_valid  (north_in_valid[7]),
    .north_in_data   (north_in_data[7]),
    .east_in_valid   (east_in_valid[7]),
    .east_in_data    (east_in_data[7]),
    .south_in_valid  (south_in_valid[7]),
    .south_in_data   (south_in_data[7]),
    .west_in_valid   (west_in_valid[7]),
    .west_in_data    (west_in_data[7]),
    .north_out_valid (north_out_valid[7]),
    .north_out_data  (north_out_data[7]),
    .east_out_valid  (east_out_valid[7]),
    .east_out_data   (east_out_data[7]),
    .south_out_valid (south_out_valid[7]),
    .south_out_data  (south_out_data[7]),
    .west_out_valid  (west_out_valid[7]),
    .west_out_data   (west_out_data[7]),
    .cfg_write       (cfg_write[7]),
    .cfg_shadow      (cfg_shadow[7]),
    .cfg_word        (cfg_word[7]),
    .cfg_data        (cfg_data[7]),
    .ctx_swap        (ctx_swap[7]),
    .ctx_shadow      (ctx_shadow[7]),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_out[7][TILE_CHAINS-2:0], scan_in[7]}),
    .scan_out        (tile_scan_out[7])
  );

endmodule
