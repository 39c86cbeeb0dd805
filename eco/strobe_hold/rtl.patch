diff -ruN a/rtl/top/boiro_cgra.sv b/rtl/top/boiro_cgra.sv
--- a/rtl/top/boiro_cgra.sv
+++ b/rtl/top/boiro_cgra.sv
@@ -35,6 +35,7 @@
   logic [LANES-1:0]      egress_enable;
   logic [15:0]           step_shadow;
   logic [2:0]            last_step;
+  logic                  sequence_written;
   logic [15:0]           strobe_count;
   logic [2:0]            next_step;
   logic                  write_perform;
@@ -124,6 +125,7 @@
     .egress_enable  (egress_enable),
     .step_shadow    (step_shadow),
     .last_step      (last_step),
+    .sequence_written (sequence_written),
     .write_perform  (write_perform),
     .access_address (access_address),
     .access_data    (access_data)
@@ -145,6 +147,7 @@
     .reset        (north_reset),
     .scan_en      (scan_en),
     .phase_strobe (phase_strobe),
+    .sequence_written (sequence_written),
     .step_shadow  (step_shadow),
     .last_step    (last_step),
     .swap         (swap),
diff -ruN a/rtl/top/cgra_phase_sequencer.sv b/rtl/top/cgra_phase_sequencer.sv
--- a/rtl/top/cgra_phase_sequencer.sv
+++ b/rtl/top/cgra_phase_sequencer.sv
@@ -3,6 +3,7 @@
   input  logic        reset,
   input  logic        scan_en,
   input  logic        phase_strobe,
+  input  logic        sequence_written,
   input  logic [15:0] step_shadow,
   input  logic [2:0]  last_step,
   output logic        swap,
@@ -21,7 +22,7 @@
       swap <= 1'b0;
     end
     else begin
-      strobe <= phase_strobe;
+      strobe <= phase_strobe & sequence_written;
       swap <= strobe;
     end
   end
diff -ruN a/rtl/top/cgra_register_port.sv b/rtl/top/cgra_register_port.sv
--- a/rtl/top/cgra_register_port.sv
+++ b/rtl/top/cgra_register_port.sv
@@ -20,6 +20,7 @@
   output logic [LANES-1:0]      egress_enable,
   output logic [15:0]           step_shadow,
   output logic [2:0]            last_step,
+  output logic                  sequence_written,
   output logic                  write_perform,
   output logic [15:0]           access_address,
   output logic [WORD_WIDTH-1:0] access_data
@@ -183,6 +184,12 @@
     end
   end
 
+  // set by a SEQUENCE write; the core reset clears it synchronously, because the
+  // spare flip-flop that holds it in the layout has no reset pin
+  always_ff @(posedge clk) begin
+    sequence_written <= ~core_reset & (sequence_written | sequence_load);
+  end
+
   // register reads
   always_comb begin
     read_value = '0;
