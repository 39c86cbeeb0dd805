module tile_delay_line
  import boiro_pkg::*;
#(
  parameter int DELAY_DEPTH = TILE_DELAY_DEPTH,
  localparam int POINTER_WIDTH = $clog2(DELAY_DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [DELAY_FIELD_WIDTH-1:0] delay,
  input  logic [DELAY_FIELD_WIDTH-1:0] next_delay,
  input  logic [DELAY_DEPTH-1:0]       write_select,
  input  logic [POINTER_WIDTH-1:0]     next_pointer,
  input  logic                         in_valid,
  input  logic [WORD_WIDTH-1:0]        in_data,
  output logic                         out_valid,
  output logic [WORD_WIDTH-1:0]        out_data
);

  logic [DELAY_DEPTH:0]                   chain_valid;
  logic [DELAY_DEPTH:0]                   tap_select;
  logic [DELAY_DEPTH-1:0][WORD_WIDTH-1:0] entry_data;
  logic [DELAY_FIELD_WIDTH-1:0]           next_tap;
  logic [POINTER_WIDTH:0]                 next_back;
  logic [POINTER_WIDTH-1:0]               read_pointer;
  logic                                   read_bypass;
  logic [DELAY_DEPTH-1:0]                 read_select;

  // Valid bits stay a chain clocked at every edge. A valid bit kept with its
  // word would read as valid again one pass of the write pointer later.
  assign chain_valid[0] = in_valid;

  for (genvar k = 1; k <= DELAY_DEPTH; k++) begin : g_stage
    logic stage_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
      end
      else begin
        stage_valid <= chain_valid[k-1];
      end
    end

    assign chain_valid[k] = stage_valid;
  end

  // entries, each written once under its own clock gate
  for (genvar k = 0; k < DELAY_DEPTH; k++) begin : g_entry
    logic                  entry_clock;
    logic [WORD_WIDTH-1:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & write_select[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= in_data;
    end

    assign entry_data[k] = entry_word;
  end

  // Read pointer, loaded from the delay that governs the next cycle, so that a
  // swap moves the tap on the same edge as the active context.
  assign next_tap = next_delay >= DELAY_FIELD_WIDTH'(DELAY_DEPTH) ? DELAY_FIELD_WIDTH'(DELAY_DEPTH) : next_delay;
  assign next_back = {1'b0, next_pointer} - (POINTER_WIDTH + 1)'(next_tap);

  always_ff @(posedge clk) begin
    read_bypass <= next_delay == '0;
    if (next_back[POINTER_WIDTH]) begin
      read_pointer <= next_back[POINTER_WIDTH-1:0] + POINTER_WIDTH'(DELAY_DEPTH);
    end
    else begin
      read_pointer <= next_back[POINTER_WIDTH-1:0];
    end
  end

  // valid tap, with delays past the last entry taking the oldest word
  always_comb begin
    for (int k = 0; k < DELAY_DEPTH; k++) begin
      tap_select[k] = delay == DELAY_FIELD_WIDTH'(k);
    end
    tap_select[DELAY_DEPTH] = delay >= DELAY_FIELD_WIDTH'(DELAY_DEPTH);
  end

  always_comb begin
    for (int k = 0; k < DELAY_DEPTH; k++) begin
      read_select[k] = ~read_bypass & (read_pointer == POINTER_WIDTH'(k));
    end
  end

  always_comb begin
    out_valid = 1'b0;
    for (int k = 0; k <= DELAY_DEPTH; k++) begin
      out_valid = out_valid | (tap_select[k] & chain_valid[k]);
    end
  end

  always_comb begin
    out_data = {WORD_WIDTH{read_bypass}} & in_data;
    for (int k = 0; k < DELAY_DEPTH; k++) begin
      out_data = out_data | ({WORD_WIDTH{read_select[k]}} & entry_data[k]);
    end
  end

endmodule
