module tile_context
  import boiro_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          cfg_write,
  input  logic [1:0]                                    cfg_shadow,
  input  logic [3:0]                                    cfg_word,
  input  logic [WORD_WIDTH-1:0]                         cfg_data,
  input  logic                                          ctx_swap,
  input  logic [1:0]                                    ctx_shadow,
  output logic [SWITCH_OUTPUTS-1:0][SOURCE_WIDTH-1:0]   select,
  output logic [PE_OPERANDS-1:0][DELAY_FIELD_WIDTH-1:0] delay,
  output logic [PE_OPERANDS-1:0][DELAY_FIELD_WIDTH-1:0] next_delay,
  output pe_settings_t [1:0]                            pe_settings,
  output logic                                          phase_start
);

  localparam int SHADOWS = 3;
  localparam int SWITCH_BITS = SWITCH_OUTPUTS * SOURCE_WIDTH;
  localparam int DELAY_BITS = PE_OPERANDS * DELAY_FIELD_WIDTH;
  localparam int SETTING_BITS = PE_CONTINUE_BIT + 1;
  localparam int PE_BITS = 2 * SETTING_BITS;

  logic                  cfg_write_q;
  logic [1:0]            cfg_shadow_q;
  logic [3:0]            cfg_word_q;
  // bits 27 and 31 belong to no field, and synthesis removes their flip-flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_WIDTH-1:0] cfg_data_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  ctx_swap_q;
  logic [1:0]            ctx_shadow_q;

  logic [SWITCH_BITS-1:0] write_switch;
  logic [DELAY_BITS-1:0]  write_delay;
  logic [PE_BITS-1:0]     write_pe;

  logic [SHADOWS-1:0][SWITCH_BITS-1:0] shadow_switch;
  logic [SHADOWS-1:0][DELAY_BITS-1:0]  shadow_delay;
  logic [SHADOWS-1:0][PE_BITS-1:0]     shadow_pe;

  logic                   swap_enable;
  logic [1:0]             swap_index;
  logic                   active_clock;
  logic [SWITCH_BITS-1:0] active_switch;
  logic [DELAY_BITS-1:0]  active_delay;
  logic [PE_BITS-1:0]     active_pe;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write_q <= 1'b0;
      ctx_swap_q <= 1'b0;
    end
    else begin
      cfg_write_q <= cfg_write;
      ctx_swap_q <= ctx_swap;
    end
  end

  always_ff @(posedge clk) begin
    cfg_shadow_q <= cfg_shadow;
    cfg_word_q <= cfg_word;
    cfg_data_q <= cfg_data;
    ctx_shadow_q <= ctx_shadow;
  end

  // used fields of the written word
  always_comb begin
    for (int k = 0; k < SWITCH_OUTPUTS; k++) begin
      write_switch[SOURCE_WIDTH*k +: SOURCE_WIDTH] = cfg_data_q[4*k +: SOURCE_WIDTH];
    end
  end

  assign write_delay = cfg_data_q[DELAY_BITS-1:0];
  assign write_pe = {cfg_data_q[PE_FIELD_WIDTH +: SETTING_BITS], cfg_data_q[0 +: SETTING_BITS]};

  // shadows
  for (genvar s = 0; s < SHADOWS; s++) begin : g_shadow
    logic                   shadow_write;
    logic                   switch_clock;
    logic                   delay_clock;
    logic                   pe_clock;
    logic [SWITCH_BITS-1:0] switch_word;
    logic [DELAY_BITS-1:0]  delay_word;
    logic [PE_BITS-1:0]     pe_word;

    assign shadow_write = cfg_write_q && cfg_shadow_q == 2'(s);

    clock_gate u_switch_gate (
      .clk         (clk),
      .enable      ((shadow_write && cfg_word_q == 4'(WORD_SWITCH)) || rst),
      .test_enable (scan_en),
      .gated_clk   (switch_clock)
    );

    always_ff @(posedge switch_clock) begin
      if (rst) begin
        switch_word <= '0;
      end
      else begin
        switch_word <= write_switch;
      end
    end

    clock_gate u_delay_gate (
      .clk         (clk),
      .enable      ((shadow_write && cfg_word_q == 4'(WORD_DELAY)) || rst),
      .test_enable (scan_en),
      .gated_clk   (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
      if (rst) begin
        delay_word <= '0;
      end
      else begin
        delay_word <= write_delay;
      end
    end

    clock_gate u_pe_gate (
      .clk         (clk),
      .enable      ((shadow_write && cfg_word_q == 4'(WORD_PE)) || rst),
      .test_enable (scan_en),
      .gated_clk   (pe_clock)
    );

    always_ff @(posedge pe_clock) begin
      if (rst) begin
        pe_word <= '0;
      end
      else begin
        pe_word <= write_pe;
      end
    end

    assign shadow_switch[s] = switch_word;
    assign shadow_delay[s] = delay_word;
    assign shadow_pe[s] = pe_word;
  end

  // active context
  assign swap_enable = ctx_swap_q && ctx_shadow_q != SHADOW_NONE;

  // code 3 never loads, so it may share shadow 2's read port
  assign swap_index = ctx_shadow_q[1] ? 2'd2 : {1'b0, ctx_shadow_q[0]};

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (rst) begin
      active_switch <= '0;
      active_delay <= '0;
      active_pe <= '0;
    end
    else begin
      active_switch <= shadow_switch[swap_index];
      active_delay <= shadow_delay[swap_index];
      active_pe <= shadow_pe[swap_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_start <= 1'b0;
    end
    else begin
      phase_start <= swap_enable;
    end
  end

  // outputs
  assign select = active_switch;
  assign delay = active_delay;

  // the delays that govern the next cycle, for the delay lines' read pointers
  always_comb begin
    if (rst) begin
      next_delay = '0;
    end
    else if (swap_enable) begin
      next_delay = shadow_delay[swap_index];
    end
    else begin
      next_delay = active_delay;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pe_settings[p].shift = active_pe[SETTING_BITS*p + PE_SHIFT_LSB +: SHIFT_WIDTH];
      pe_settings[p].multiply = active_pe[SETTING_BITS*p + PE_MULTIPLY_BIT];
      pe_settings[p].pair = active_pe[SETTING_BITS*p + PE_PAIR_BIT];
      pe_settings[p].subtract = active_pe[SETTING_BITS*p + PE_SUBTRACT_BIT];
      pe_settings[p].accumulate = active_pe[SETTING_BITS*p + PE_ACCUMULATE_BIT];
      pe_settings[p].continue_phase = active_pe[SETTING_BITS*p + PE_CONTINUE_BIT];
    end
  end

endmodule
