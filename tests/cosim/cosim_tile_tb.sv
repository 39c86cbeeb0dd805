`timescale 1ns/1ps

module cosim_tile_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam int LINKS = 4;
  localparam int LINES = 4;
  localparam int SHADOWS = 3;
  localparam int CODES = 16;
  localparam int TRACE = 8;
  localparam string LINK_NAMES [LINKS] = '{"north", "east", "south", "west"};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [LINKS-1:0] in_valid = '0;
  logic [LINKS-1:0][31:0] in_data = '0;
  logic cfg_write = 1'b0;
  logic [1:0] cfg_shadow = '0;
  logic [3:0] cfg_word = '0;
  logic [31:0] cfg_data = '0;
  logic ctx_swap = 1'b0;
  logic [1:0] ctx_shadow = '0;

  wire [LINKS-1:0] released_valid;
  wire [LINKS-1:0][31:0] released_data;
  wire [3:0] released_scan;
  wire [LINKS-1:0] current_valid;
  wire [LINKS-1:0][31:0] current_data;
  wire [3:0] current_scan;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // both tiles on the same inputs
`define COSIM_TILE(module_name, instance, out_valid, out_data, out_scan) \
  module_name instance ( \
    .clk             (clk), \
    .rst             (rst), \
    .north_in_valid  (in_valid[0]), \
    .north_in_data   (in_data[0]), \
    .east_in_valid   (in_valid[1]), \
    .east_in_data    (in_data[1]), \
    .south_in_valid  (in_valid[2]), \
    .south_in_data   (in_data[2]), \
    .west_in_valid   (in_valid[3]), \
    .west_in_data    (in_data[3]), \
    .north_out_valid (out_valid[0]), \
    .north_out_data  (out_data[0]), \
    .east_out_valid  (out_valid[1]), \
    .east_out_data   (out_data[1]), \
    .south_out_valid (out_valid[2]), \
    .south_out_data  (out_data[2]), \
    .west_out_valid  (out_valid[3]), \
    .west_out_data   (out_data[3]), \
    .cfg_write       (cfg_write), \
    .cfg_shadow      (cfg_shadow), \
    .cfg_word        (cfg_word), \
    .cfg_data        (cfg_data), \
    .ctx_swap        (ctx_swap), \
    .ctx_shadow      (ctx_shadow), \
    .scan_en         (1'b0), \
    .scan_in         (4'b0), \
    .scan_out        (out_scan) \
  );
  `COSIM_TILE(boiro_tile_released, u_released, released_valid, released_data, released_scan)
  `COSIM_TILE(boiro_tile, u_current, current_valid, current_data, current_scan)
`undef COSIM_TILE

  int unsigned edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // run length and counts
  int unsigned seed = 1;
  int unsigned run_cycles = 200000;
  int unsigned compared = 0;
  int unsigned swaps = 0;
  int unsigned ignored_swaps = 0;
  int unsigned writes = 0;
  int unsigned ignored_writes = 0;
  int unsigned resets = 0;
  int unsigned pe_words_out = 0;
  int unsigned product_words = 0;
  int unsigned halves_words = 0;
  int unsigned accumulate_words = 0;
  int unsigned swapped_in [LINES][CODES];
  int unsigned tap_words [LINES][CODES];

  // the bench's copy of the shadows and the active context, by context word
  logic [31:0] shadow_model [SHADOWS][3];
  logic [31:0] active_model [3];
  bit tracked = 1'b0;
  bit context_lost = 1'b1;
  logic [15:0] expected_delay [2] = '{default: 'x};
  logic [LINKS-1:0] link_seen = '0;

  // last swaps and resets, for the failure report
  string trace [TRACE];
  int unsigned trace_next = 0;

  function automatic void note(string event_text);
    trace[trace_next % TRACE] = $sformatf("edge %0d: %s", edges, event_text);
    trace_next++;
  endfunction

  function automatic void fail(string message);
    $display("COSIM FAIL: %s", message);
    $display("  active delays %h, last swaps and resets:", active_model[1][15:0]);
    for (int k = (trace_next > TRACE ? trace_next - TRACE : 0); k < trace_next; k++) begin
      $display("  %s", trace[k % TRACE]);
    end
    $fatal(1, "cosimulation of boiro_tile against boiro_tile_released failed");
  endfunction

  function automatic bit differs_in_every_delay(logic [31:0] word, logic [31:0] active);
    for (int line = 0; line < LINES; line++) begin
      if (word[4*line +: 4] == active[4*line +: 4]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit any_candidate();
    for (int s = 0; s < SHADOWS; s++) begin
      if (differs_in_every_delay(shadow_model[s][1], active_model[1])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // comparison
  function automatic void compare_outputs();
    for (int k = 0; k < LINKS; k++) begin
      if (released_valid[k] !== current_valid[k]) begin
        fail($sformatf("%s_out_valid differs after clock edge %0d: released %b, current %b", LINK_NAMES[k], edges,
                       released_valid[k], current_valid[k]));
      end
      if (released_data[k] !== current_data[k]) begin
        fail($sformatf("%s_out_data differs after clock edge %0d: released %h, current %h", LINK_NAMES[k], edges,
                       released_data[k], current_data[k]));
      end
    end
    if (released_scan !== current_scan) begin
      fail($sformatf("scan_out differs after clock edge %0d: released %b, current %b", edges, released_scan,
                     current_scan));
    end
    compared++;
  endfunction

  // Once reset, valid bits and scan_out are known, and a link's word is known
  // from its first valid word on.
  function automatic void check_known();
    link_seen |= current_valid & released_valid;
    for (int k = 0; k < LINKS; k++) begin
      if ($isunknown(current_valid[k]) || (link_seen[k] && $isunknown(current_data[k]))) begin
        fail($sformatf("%s_out is unknown after clock edge %0d: valid %b, data %h", LINK_NAMES[k], edges,
                       current_valid[k], current_data[k]));
      end
    end
    if ($isunknown(current_scan)) begin
      fail($sformatf("scan_out is unknown after clock edge %0d: %b", edges, current_scan));
    end
  endfunction

  // The active delays reach the context two edges after the swap is
  // presented. This checks the bench's model, not the designs.
  function automatic void check_model();
    if (!$isunknown(expected_delay[1]) && u_released.delay !== expected_delay[1]) begin
      fail($sformatf("bench model: the released tile holds delays %h after clock edge %0d, the model %h",
                     u_released.delay, edges, expected_delay[1]));
    end
    expected_delay[1] = expected_delay[0];
    expected_delay[0] = context_lost ? 'x : active_model[1][15:0];
  endfunction

  // coverage, read from the released tile
  function automatic void count_coverage();
    for (int line = 0; line < LINES; line++) begin
      if (u_released.operand_valid[line] === 1'b1) begin
        tap_words[line][u_released.delay[line]]++;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if ((u_released.pe0_valid | u_released.pe1_valid) === 1'b1 && u_released.select[k] inside {3'd5, 3'd6}) begin
        pe_words_out++;
      end
    end
    if (u_released.u_pe_0.word_valid === 1'b1) begin
      if (u_released.pe_settings[0].multiply) product_words++;
      else halves_words++;
      if (u_released.pe_settings[0].accumulate) accumulate_words++;
    end
    if (u_released.u_pe_1.word_valid === 1'b1) begin
      if (u_released.pe_settings[1].multiply) product_words++;
      else halves_words++;
      if (u_released.pe_settings[1].accumulate) accumulate_words++;
    end
  endfunction

  // context words
  function automatic logic [31:0] switch_word();
    logic [31:0] word = $urandom;
    for (int k = 0; k < 4; k++) begin
      word[4*k +: 3] = ($urandom % 10 < 7) ? 3'($urandom_range(5, 6)) : 3'($urandom);
    end
    for (int k = 4; k < 8; k++) begin
      word[4*k +: 3] = ($urandom % 4 != 0) ? 3'($urandom_range(1, 4)) : 3'($urandom);
    end
    return word;
  endfunction

  function automatic logic [31:0] pe_word();
    logic [31:0] word = $urandom;
    for (int p = 0; p < 2; p++) begin
      logic multiply = 1'($urandom);
      word[16*p + 5] = multiply;
      if ($urandom % 5 == 0) word[16*p +: 5] = 5'($urandom);
      else if (multiply) word[16*p +: 5] = 5'($urandom_range(14, 22));
      else word[16*p +: 5] = 5'($urandom_range(0, 3));
    end
    return word;
  endfunction

  function automatic logic [31:0] delay_word_against(logic [31:0] active);
    logic [31:0] word = $urandom;
    for (int line = 0; line < LINES; line++) begin
      word[4*line +: 4] = 4'(active[4*line +: 4] + $urandom_range(1, CODES - 1));
    end
    return word;
  endfunction

  // stimulus
  int unsigned next_reset = 0;
  int unsigned reset_left = 0;
  logic previous_rst = 1'b1;
  int unsigned next_swap = 0;
  int unsigned next_density = 0;
  int unsigned density [LINKS];

  function automatic void drive_reset(int unsigned cycle);
    if (cycle == next_reset) begin
      reset_left = (cycle == 0) ? 4 : $urandom_range(1, 4);
      next_reset = cycle + $urandom_range(1000, 8000);
    end
    previous_rst = rst;
    rst = reset_left > 0;
    if (reset_left > 0) reset_left--;
    if (rst && !previous_rst) resets++;
    if (rst != previous_rst) note(rst ? "rst raised" : "rst lowered");
  endfunction

  function automatic void drive_links(int unsigned cycle);
    if (cycle >= next_density) begin
      for (int k = 0; k < LINKS; k++) begin
        density[k] = ($urandom % 4 == 0) ? 100 : $urandom_range(20, 95);
      end
      next_density = cycle + $urandom_range(200, 2000);
    end
    for (int k = 0; k < LINKS; k++) begin
      in_valid[k] = $urandom_range(1, 100) <= density[k];
      in_data[k] = $urandom;
    end
  endfunction

  // A write or swap presented in a cycle with rst high, or in the cycle after,
  // is lost to the reset, so the model restarts from zero after each reset.
  function automatic void drive_context(int unsigned cycle);
    logic [31:0] saved [SHADOWS][3];
    bit taken;

    if (!rst && previous_rst) begin
      shadow_model = '{default: '0};
      active_model = '{default: '0};
      tracked = 1'b1;
      next_swap = cycle + $urandom_range(2, 4);
    end

    ctx_swap = 1'b0;
    cfg_write = 1'b0;
    ctx_shadow = 2'($urandom);
    cfg_shadow = 2'($urandom);
    cfg_word = 4'($urandom);
    cfg_data = $urandom;

    context_lost = rst || previous_rst;
    if (context_lost) begin
      ctx_swap = $urandom % 3 == 0;
      cfg_write = $urandom % 2 == 0;
      return;
    end

    // swap, to a shadow whose four delays all differ from the active ones
    if (cycle >= next_swap) begin
      int candidates [$];
      for (int s = 0; s < SHADOWS; s++) begin
        if (differs_in_every_delay(shadow_model[s][1], active_model[1])) candidates.push_back(s);
      end
      if (candidates.size() == 0) begin
        next_swap = cycle + 1;
      end
      else begin
        int s = candidates[$urandom % candidates.size()];
        ctx_swap = 1'b1;
        ctx_shadow = 2'(s);
        active_model = shadow_model[s];
        for (int line = 0; line < LINES; line++) begin
          swapped_in[line][active_model[1][4*line +: 4]]++;
        end
        swaps++;
        note($sformatf("swap to shadow %0d, delays %h", s, active_model[1][15:0]));
        next_swap = cycle + (($urandom % 64 == 0) ? $urandom_range(16, 64) : $urandom_range(1, 3));
      end
    end
    else if ($urandom % 16 == 0) begin
      ctx_swap = 1'b1;
      ctx_shadow = 2'd3;
      ignored_swaps++;
    end

    // Write, seen by swaps from the next cycle on. A write that would leave no
    // shadow for the next swap becomes a delay word that differs in every field.
    saved = shadow_model;
    if ($urandom % 4 != 0) begin
      cfg_write = 1'b1;
      cfg_shadow = ($urandom % 8 == 0) ? 2'd3 : 2'($urandom_range(0, 2));
      cfg_word = ($urandom % 8 == 0) ? 4'($urandom_range(3, 15)) : 4'($urandom_range(0, 2));
      case (cfg_word)
        4'd0: cfg_data = switch_word();
        4'd2: cfg_data = pe_word();
        default: cfg_data = $urandom;
      endcase
      taken = cfg_shadow != 2'd3 && cfg_word < 4'd3;
      if (taken) shadow_model[cfg_shadow][cfg_word] = cfg_data;
    end
    if (!any_candidate()) begin
      shadow_model = saved;
      cfg_write = 1'b1;
      cfg_shadow = 2'($urandom_range(0, 2));
      cfg_word = 4'd1;
      cfg_data = delay_word_against(active_model[1]);
      taken = 1'b1;
      shadow_model[cfg_shadow][1] = cfg_data;
    end
    if (cfg_write) begin
      if (taken) writes++;
      else ignored_writes++;
    end
  endfunction

  // results
  function automatic void check_coverage();
    string missing = "";
    for (int line = 0; line < LINES; line++) begin
      for (int code = 0; code < CODES; code++) begin
        if (swapped_in[line][code] == 0 || tap_words[line][code] == 0) begin
          missing = {missing, $sformatf(" line %0d code %0d", line, code)};
        end
      end
    end
    if (missing != "") fail({"delay codes never swapped in or never carrying a word:", missing});
    if (pe_words_out == 0 || product_words == 0 || halves_words == 0 || accumulate_words == 0) begin
      fail($sformatf("PE coverage: %0d words to links, %0d products, %0d halves, %0d accumulations", pe_words_out,
                     product_words, halves_words, accumulate_words));
    end
    if (compared < run_cycles) fail($sformatf("only %0d of %0d cycles compared", compared, run_cycles));
  endfunction

  initial begin
    int unsigned cycle;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    $display("cosimulation of boiro_tile against boiro_tile_released, seed %0d, %0d cycles", seed, run_cycles);

    // before the first reset both tiles show X, and compare as X
    cycle = 0;
    while (compared < run_cycles) begin
      @(negedge clk);
      compare_outputs();
      if (tracked) begin
        check_known();
        count_coverage();
      end
      drive_reset(cycle);
      drive_links(cycle);
      drive_context(cycle);
      check_model();
      cycle++;
    end

    check_coverage();
    $display("compared %0d cycles; %0d swaps changing all four delays, %0d naming shadow 3", compared, swaps,
             ignored_swaps);
    $display("%0d configuration writes taken, %0d ignored; %0d resets after the first", writes, ignored_writes,
             resets);
    $display("%0d PE words routed to links; %0d product, %0d halves, %0d accumulating words", pe_words_out,
             product_words, halves_words, accumulate_words);
    $display("COSIM PASS: %0d cycles compared", compared);
    $finish;
  end

  // watchdog
  initial begin
    int unsigned limit;
    limit = 200000;
    void'($value$plusargs("cycles=%d", limit));
    #((2.0 * limit + 10000.0) * CLK_PERIOD);
    $display("COSIM FAIL: watchdog at clock edge %0d", edges);
    $fatal(1, "cosimulation did not finish");
  end

endmodule
