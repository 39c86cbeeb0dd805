module cgra_ingress
  import boiro_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [LANES-1:0]                 in_valid,
  input  logic [LANES-1:0][WORD_WIDTH-1:0] in_data,
  input  logic [LANES-1:0]                 ingress_select,
  input  logic [LANES-1:0]                 link_valid,
  input  logic [LANES-1:0][WORD_WIDTH-1:0] link_data,
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0]                 tile_valid,
  output logic [LANES-1:0][WORD_WIDTH-1:0] tile_data
);

  logic [LANES-1:0] lane_clock;

  // lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end
    else begin
      lane_valid <= in_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [WORD_WIDTH-1:0] lane_data;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (in_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      lane_data <= in_data[lane];
    end

    // link mux, placed at the west end of the centre channel
    assign tile_valid[lane] = ingress_select[lane] ? lane_valid[lane] : link_valid[lane];
    assign tile_data[lane] = ingress_select[lane] ? lane_data : link_data[lane];
  end

endmodule
