// kept whole in synthesis, so that its cells and its read term stand apart
// for the ECO on the 1.0 layout
(* keep_hierarchy *)
module cgra_lane_status
  import boiro_pkg::*;
#(
  parameter int READ_WIDTH = 19
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [LANES-1:0]      ingress_valid,
  input  logic [LANES-1:0]      egress_valid,
  input  logic                  write_perform,
  input  logic [15:0]           access_address,
  input  logic [WORD_WIDTH-1:0] access_data,
  output logic [READ_WIDTH-1:0] read_value
);

  logic             status_select;
  logic             status_write;
  logic [LANES-1:0] ingress_clear;
  logic [LANES-1:0] egress_clear;
  logic [LANES-1:0] ingress_seen;
  logic [LANES-1:0] egress_seen;

  assign status_select = access_address == ADDR_LANE_STATUS;
  assign status_write = write_perform & status_select;
  assign ingress_clear = status_write ? access_data[3:0] : '0;
  assign egress_clear = status_write ? access_data[11:8] : '0;

  // Not clock-gated: under traffic the bits would be enabled on almost every
  // cycle. A set wins over a clear at the same edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ingress_seen <= '0;
      egress_seen <= '0;
    end
    else begin
      ingress_seen <= (ingress_seen & ~ingress_clear) | ingress_valid;
      egress_seen <= (egress_seen & ~egress_clear) | egress_valid;
    end
  end

  always_comb begin
    read_value = '0;
    if (status_select) begin
      read_value[3:0] = ingress_seen;
      read_value[11:8] = egress_seen;
    end
  end

endmodule
