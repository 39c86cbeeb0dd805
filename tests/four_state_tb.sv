`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real RP_PERIOD = 4.0;
  localparam int TILES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic clk_rp = 1'b0;
  logic rst_n = 1'b0;
  logic rst_rp_n = 1'b0;
  logic [3:0] in_valid = '0;
  logic [127:0] in_data = '0;
  logic phase_strobe = 1'b0;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  wire [3:0] out_valid;
  wire [127:0] out_data;
  wire rp_ack;
  wire [31:0] rp_rdata;
  wire [8:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RP_PERIOD / 2.0) clk_rp = ~clk_rp;

  boiro_cgra dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .phase_strobe (phase_strobe),
    .clk_rp       (clk_rp),
    .rst_rp_n     (rst_rp_n),
    .rp_req       (rp_req),
    .rp_we        (rp_we),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_ack       (rp_ack),
    .rp_rdata     (rp_rdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // tile link valids, by instance
  wire [4*TILES-1:0] tile_valids;
`define TILE_VALIDS(index, name) \
  assign tile_valids[4*(index) +: 4] = {dut.name.north_out_valid, dut.name.east_out_valid, \
                                        dut.name.south_out_valid, dut.name.west_out_valid};
  `TILE_VALIDS(0, u_tile_r0_c0)
  `TILE_VALIDS(1, u_tile_r0_c1)
  `TILE_VALIDS(2, u_tile_r0_c2)
  `TILE_VALIDS(3, u_tile_r0_c3)
  `TILE_VALIDS(4, u_tile_r1_c0)
  `TILE_VALIDS(5, u_tile_r1_c1)
  `TILE_VALIDS(6, u_tile_r1_c2)
  `TILE_VALIDS(7, u_tile_r1_c3)
`undef TILE_VALIDS

  int core_edges = 0;
  int rp_edges = 0;
  int core_release_edge = -1;
  int rp_release_edge = -1;
  bit core_checked = 1'b0;
  bit rp_checked = 1'b0;
  int failures = 0;
  int checks = 0;
  int valid_words = 0;
  int tile_valid_words = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end
  always @(posedge clk_rp) begin
    rp_edges <= rp_edges + 1;
  end

  // E0 is the first edge that samples rst_n high, so registers run from E0 + 5
  always @(negedge clk) begin
    if (core_release_edge >= 0 && core_edges >= core_release_edge + 5) begin
      core_checked = 1'b1;
      checks++;
      valid_words += $countones(out_valid);
      tile_valid_words += $countones(tile_valids);
      if ($isunknown(out_valid) || $isunknown(out_data) || $isunknown(tile_valids)) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL: X at clk edge E0 + %0d: out_valid %b, tile valids %b, out_data %0d unknown bits",
                   core_edges - core_release_edge, out_valid, tile_valids, $countbits(out_data, 'x, 'z));
        end
      end
    end
  end

  // P0 is the first clk_rp edge that samples rst_rp_n high, the side runs from P0 + 2
  always @(negedge clk_rp) begin
    if (rp_release_edge >= 0 && rp_edges >= rp_release_edge + 2) begin
      rp_checked = 1'b1;
      checks++;
      if ($isunknown(rp_ack)) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL: rp_ack is %b at clk_rp edge P0 + %0d", rp_ack, rp_edges - rp_release_edge);
        end
      end
    end
  end

`ifdef FOUR_STATE_PROBE
  // a register that the outputs show only later, named by the build
  always @(negedge clk) begin
    if (core_release_edge >= 0 && core_edges >= core_release_edge + 5) begin
      checks++;
      if ($isunknown(`FOUR_STATE_PROBE)) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL: the probed register is unknown at clk edge E0 + %0d", core_edges - core_release_edge);
        end
      end
    end
  end
`endif

  // column 0 turns the lanes east and west, columns 1 and 3 pass them on, and
  // column 2 sends them north and south to the egress
  function automatic logic [31:0] route_word(int column);
    case (column)
      0: return 32'h0000_1030;
      1: return 32'h0000_0040;
      2: return 32'h0000_0402;
      default: return 32'h0000_2000;
    endcase
  endfunction

  task automatic rp_write(logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge clk_rp);
    rp_addr = address;
    rp_wdata = data;
    rp_we = 1'b1;
    rp_req = 1'b1;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < 64) begin
      @(negedge clk_rp);
      waited++;
    end
    rp_req = 1'b0;
    while (rp_ack !== 1'b0 && waited < 128) begin
      @(negedge clk_rp);
      waited++;
    end
    if (waited >= 64) begin
      failures++;
      $display("FAIL: write of %h to %h not acknowledged, rp_ack %b", data, address, rp_ack);
    end
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets from time 0, released a few edges apart
    repeat (6) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    core_release_edge = core_edges + 1;
    repeat (2) @(posedge clk_rp);
    #(RP_PERIOD / 4.0);
    rst_rp_n = 1'b1;
    rp_release_edge = rp_edges + 1;
    repeat (4) @(posedge clk_rp);

    // the pass-through route in shadow 1, taken by every strobe
    rp_write(16'h0000, 32'h0000_0f0f);
    rp_write(16'h0001, 32'h0000_0001);
    for (int tile = 0; tile < TILES; tile++) begin
      rp_write(16'h1000 + 64 * tile + 16 + 0, 32'h1111_0000 | route_word(tile % 4));
      rp_write(16'h1000 + 64 * tile + 16 + 1, 32'h0000_3121);
      rp_write(16'h1000 + 64 * tile + 16 + 2, 32'h0164_0364);
    end
    @(negedge clk);
    phase_strobe = 1'b1;
    @(negedge clk);
    phase_strobe = 1'b0;

    // random samples and strobes
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      in_valid = 4'($urandom);
      in_data = {$urandom, $urandom, $urandom, $urandom};
      phase_strobe = ($urandom % 64) == 0;
    end
    in_valid = '0;
    repeat (32) @(negedge clk);

    if (!core_checked || !rp_checked) begin
      failures++;
      $display("FAIL: the outputs were never checked after reset");
    end
    if (valid_words == 0 || tile_valid_words == 0) begin
      failures++;
      $display("FAIL: no valid word left the array or a tile");
    end
    $display("%s: %0d checks from the end of reset, %0d failures, %0d words out, %0d words on tile links",
             failures == 0 ? "FOUR-STATE PASS" : "FOUR-STATE FAIL", checks, failures, valid_words, tile_valid_words);
    $finish;
  end

  initial begin
    #(50000.0);
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
