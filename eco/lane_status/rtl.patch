--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/top/cgra_channel_stage.sv",
     "rtl/top/cgra_ingress.sv",
     "rtl/top/cgra_egress.sv",
+    "rtl/top/cgra_lane_status.sv",
     "rtl/top/cgra_register_port.sv",
     "rtl/top/cgra_context_loader.sv",
     "rtl/top/cgra_phase_sequencer.sv",
--- a/rtl/common/boiro_pkg.sv
+++ b/rtl/common/boiro_pkg.sv
@@ -59,6 +59,7 @@
   localparam logic [15:0] ADDR_LANE_CONTROL = 16'h0000;
   localparam logic [15:0] ADDR_SEQUENCE = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
+  localparam logic [15:0] ADDR_LANE_STATUS = 16'h0003;
   localparam logic [15:0] ADDR_CONFIG_BASE = 16'h1000;
   localparam logic [15:0] ADDR_CONFIG_LAST = 16'h11FF;
 
--- a/rtl/top/boiro_cgra.sv
+++ b/rtl/top/boiro_cgra.sv
@@ -49,6 +49,7 @@
 
   logic [LANES-1:0]                 ingress_link_valid;
   logic [LANES-1:0][WORD_WIDTH-1:0] ingress_link_data;
+  logic [LANES-1:0]                 ingress_lane_valid;
   logic [LANES-1:0]                 ingress_tile_valid;
   logic [LANES-1:0][WORD_WIDTH-1:0] ingress_tile_data;
   logic [LANES-1:0]                 egress_link_valid;
@@ -117,6 +118,8 @@
     .rp_rdata       (rp_rdata),
     .strobe_count   (strobe_count),
     .next_step      (next_step),
+    .ingress_valid  (ingress_lane_valid),
+    .egress_valid   (out_valid),
     .ingress_select (ingress_select),
     .egress_enable  (egress_enable),
     .step_shadow    (step_shadow),
@@ -160,6 +163,7 @@
     .ingress_select (ingress_select),
     .link_valid     (ingress_link_valid),
     .link_data      (ingress_link_data),
+    .lane_valid     (ingress_lane_valid),
     .tile_valid     (ingress_tile_valid),
     .tile_data      (ingress_tile_data)
   );
--- a/rtl/top/cgra_ingress.sv
+++ b/rtl/top/cgra_ingress.sv
@@ -9,11 +9,11 @@
   input  logic [LANES-1:0]                 ingress_select,
   input  logic [LANES-1:0]                 link_valid,
   input  logic [LANES-1:0][WORD_WIDTH-1:0] link_data,
+  output logic [LANES-1:0]                 lane_valid,
   output logic [LANES-1:0]                 tile_valid,
   output logic [LANES-1:0][WORD_WIDTH-1:0] tile_data
 );
 
-  logic [LANES-1:0] lane_valid;
   logic [LANES-1:0] lane_clock;
 
   // lane registers
--- a/rtl/top/cgra_lane_status.sv
+++ b/rtl/top/cgra_lane_status.sv
@@ -0,0 +1,52 @@
+// kept whole in synthesis, so that its cells and its read term stand apart
+// for the ECO on the 1.0 layout
+(* keep_hierarchy *)
+module cgra_lane_status
+  import boiro_pkg::*;
+#(
+  parameter int READ_WIDTH = 19
+) (
+  input  logic                  clk,
+  input  logic                  core_reset,
+  input  logic [LANES-1:0]      ingress_valid,
+  input  logic [LANES-1:0]      egress_valid,
+  input  logic                  write_perform,
+  input  logic [15:0]           access_address,
+  input  logic [WORD_WIDTH-1:0] access_data,
+  output logic [READ_WIDTH-1:0] read_value
+);
+
+  logic             status_select;
+  logic             status_write;
+  logic [LANES-1:0] ingress_clear;
+  logic [LANES-1:0] egress_clear;
+  logic [LANES-1:0] ingress_seen;
+  logic [LANES-1:0] egress_seen;
+
+  assign status_select = access_address == ADDR_LANE_STATUS;
+  assign status_write = write_perform & status_select;
+  assign ingress_clear = status_write ? access_data[3:0] : '0;
+  assign egress_clear = status_write ? access_data[11:8] : '0;
+
+  // Not clock-gated: under traffic the bits would be enabled on almost every
+  // cycle. A set wins over a clear at the same edge.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      ingress_seen <= '0;
+      egress_seen <= '0;
+    end
+    else begin
+      ingress_seen <= (ingress_seen & ~ingress_clear) | ingress_valid;
+      egress_seen <= (egress_seen & ~egress_clear) | egress_valid;
+    end
+  end
+
+  always_comb begin
+    read_value = '0;
+    if (status_select) begin
+      read_value[3:0] = ingress_seen;
+      read_value[11:8] = egress_seen;
+    end
+  end
+
+endmodule
--- a/rtl/top/cgra_register_port.sv
+++ b/rtl/top/cgra_register_port.sv
@@ -14,6 +14,8 @@
   output logic [WORD_WIDTH-1:0] rp_rdata,
   input  logic [15:0]           strobe_count,
   input  logic [2:0]            next_step,
+  input  logic [LANES-1:0]      ingress_valid,
+  input  logic [LANES-1:0]      egress_valid,
   output logic [LANES-1:0]      ingress_select,
   output logic [LANES-1:0]      egress_enable,
   output logic [15:0]           step_shadow,
@@ -48,6 +50,7 @@
   logic                  read_clock;
   logic [READ_WIDTH-1:0] read_value;
   logic [READ_WIDTH-1:0] read_data;
+  logic [READ_WIDTH-1:0] lane_status_value;
   logic                  lane_control_load;
   logic                  lane_control_clock;
   logic                  sequence_load;
@@ -202,6 +205,19 @@
     endcase
   end
 
+  cgra_lane_status #(
+    .READ_WIDTH (READ_WIDTH)
+  ) u_lane_status (
+    .clk            (clk),
+    .core_reset     (core_reset),
+    .ingress_valid  (ingress_valid),
+    .egress_valid   (egress_valid),
+    .write_perform  (write_perform),
+    .access_address (access_address),
+    .access_data    (access_data),
+    .read_value     (lane_status_value)
+  );
+
   assign read_perform = access_perform & ~access_write;
 
   clock_gate u_read_gate (
@@ -212,7 +228,7 @@
   );
 
   always_ff @(posedge read_clock) begin
-    read_data <= read_value;
+    read_data <= read_value | lane_status_value;
   end
 
 endmodule
