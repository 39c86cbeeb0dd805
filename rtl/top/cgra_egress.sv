module cgra_egress
  import boiro_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [LANES-1:0]                 egress_enable,
  input  logic [LANES-1:0]                 link_valid,
  input  logic [LANES-1:0][WORD_WIDTH-1:0] link_data,
  output logic [LANES-1:0]                 out_valid,
  output logic [LANES-1:0]                 status_valid,
  output logic [LANES-1:0][WORD_WIDTH-1:0] out_data
);

  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_clock;

  assign lane_load = link_valid & egress_enable;

  // Lane valid. The port register drives its pin alone; LANE_STATUS takes an
  // equal copy, so that the north strip's load stays off the port's path.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
      status_valid <= '0;
    end
    else begin
      out_valid <= lane_load;
      status_valid <= lane_load;
    end
  end

  // lane data
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [WORD_WIDTH-1:0] lane_data;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[lane] | reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      if (reset) begin
        lane_data <= '0;
      end
      else begin
        lane_data <= link_data[lane];
      end
    end

    assign out_data[lane] = lane_data;
  end

endmodule
