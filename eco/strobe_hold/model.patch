diff -ruN a/model/boiro_model.sv b/model/boiro_model.sv
--- a/model/boiro_model.sv
+++ b/model/boiro_model.sv
@@ -275,6 +275,7 @@
 
   logic [31:0] lane_control = '0;
   logic [31:0] sequence_word = '0;
+  logic sequence_written = 1'b0;
   logic [15:0] strobe_count = '0;
   logic [2:0] step = '0;
   logic [3:0] ingress_seen = '0;
@@ -377,6 +378,7 @@
       egress_data <= '0;
       lane_control <= '0;
       sequence_word <= '0;
+      sequence_written <= 1'b0;
       strobe_count <= '0;
       step <= '0;
       ingress_seen <= '0;
@@ -419,8 +421,8 @@
         egress_seen[lane] <= egress_valid[lane] || (egress_seen[lane] && !status_clear[8 + lane]);
       end
 
-      // phase sequencer
-      strobe <= phase_strobe;
+      // phase sequencer, which ignores strobes until SEQUENCE is written after a core reset
+      strobe <= phase_strobe && sequence_written;
       swap_valid <= strobe;
       if (strobe) begin
         swap_shadow <= sequence_word[2*step +: 2];
@@ -434,7 +436,10 @@
       if (perform && access_write) begin
         case (access_addr)
           ADDR_LANE_CONTROL: lane_control <= access_data & LANE_CONTROL_MASK;
-          ADDR_SEQUENCE: sequence_word <= access_data & SEQUENCE_MASK;
+          ADDR_SEQUENCE: begin
+            sequence_word <= access_data & SEQUENCE_MASK;
+            sequence_written <= 1'b1;
+          end
           default: ;
         endcase
         if (access_addr >= ADDR_CONFIG_BASE && access_addr <= ADDR_CONFIG_LAST) begin
