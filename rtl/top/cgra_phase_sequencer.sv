module cgra_phase_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        phase_strobe,
  input  logic        sequence_written,
  input  logic [15:0] step_shadow,
  input  logic [2:0]  last_step,
  output logic        swap,
  output logic [1:0]  swap_shadow,
  output logic [15:0] strobe_count,
  output logic [2:0]  next_step
);

  logic strobe;
  logic step_clock;

  // strobe and swap registers
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe <= 1'b0;
      swap <= 1'b0;
    end
    else begin
      strobe <= phase_strobe & sequence_written;
      swap <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    swap_shadow <= step_shadow[2*next_step +: 2];
  end

  // step and strobe count
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (strobe | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (reset) begin
      strobe_count <= '0;
      next_step <= '0;
    end
    else begin
      strobe_count <= strobe_count + 16'd1;
      next_step <= (next_step == last_step) ? 3'd0 : next_step + 3'd1;
    end
  end

endmodule
