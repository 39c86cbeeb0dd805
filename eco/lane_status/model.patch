--- a/model/boiro_model.sv
+++ b/model/boiro_model.sv
@@ -25,6 +25,7 @@
 
   localparam logic [31:0] LANE_CONTROL_MASK = 32'h0000_0F0F;
   localparam logic [31:0] SEQUENCE_MASK = 32'h0007_FFFF;
+  localparam logic [15:0] LANE_STATUS_ADDRESS = 16'h0003;
 
   // word-level state
 
@@ -276,6 +277,8 @@
   logic [31:0] sequence_word = '0;
   logic [15:0] strobe_count = '0;
   logic [2:0] step = '0;
+  logic [3:0] ingress_seen = '0;
+  logic [3:0] egress_seen = '0;
   logic strobe = 1'b0;
   logic swap_valid = 1'b0;
   logic [1:0] swap_shadow = '0;
@@ -352,6 +355,7 @@
       ADDR_LANE_CONTROL: return lane_control;
       ADDR_SEQUENCE: return sequence_word;
       ADDR_STATUS: return {13'b0, step, strobe_count};
+      LANE_STATUS_ADDRESS: return {20'b0, egress_seen, 4'b0, ingress_seen};
       default: return '0;
     endcase
   endfunction
@@ -361,6 +365,7 @@
 
   // array, ingress, egress, sequencer, loader
   always_ff @(posedge clk) begin
+    logic [31:0] status_clear;
     if (core_reset) begin
       for (int t = 0; t < TILES; t++) begin
         tiles[t] <= '0;
@@ -374,6 +379,8 @@
       sequence_word <= '0;
       strobe_count <= '0;
       step <= '0;
+      ingress_seen <= '0;
+      egress_seen <= '0;
       strobe <= 1'b0;
       swap_valid <= 1'b0;
       swap_shadow <= '0;
@@ -403,6 +410,15 @@
           egress_data[32*lane +: 32] <= egress_link[lane].data;
       end
 
+      // lane status, where a set wins over a clear at the same edge
+      status_clear = '0;
+      if (perform && access_write && access_addr == LANE_STATUS_ADDRESS)
+        status_clear = access_data;
+      for (int lane = 0; lane < LANES; lane++) begin
+        ingress_seen[lane] <= ingress[lane].valid || (ingress_seen[lane] && !status_clear[lane]);
+        egress_seen[lane] <= egress_valid[lane] || (egress_seen[lane] && !status_clear[8 + lane]);
+      end
+
       // phase sequencer
       strobe <= phase_strobe;
       swap_valid <= strobe;
