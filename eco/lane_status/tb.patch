--- a/tb/boiro_cgra_tb.sv
+++ b/tb/boiro_cgra_tb.sv
@@ -23,6 +23,8 @@
   localparam int NEVER = 32'h7fff_ffff;
   localparam logic [31:0] LANE_CONTROL_MASK = 32'h0000_0f0f;
   localparam logic [31:0] SEQUENCE_MASK = 32'h0007_ffff;
+  localparam logic [15:0] LANE_STATUS_ADDRESS = 16'h0003;
+  localparam logic [31:0] LANE_STATUS_MASK = 32'h0000_0f0f;
   localparam int PROBE_TILE = 2;
   localparam int PROBE_LATENCY = 6;
   localparam logic [31:0] FULL_SCALE = 32'h8000_8000;
@@ -184,6 +186,8 @@
   int strobe_percent = 0;
   bit strobe_schedule[int];
   bit sample_schedule[int];
+  logic [3:0] lane_schedule[int];
+  logic [3:0] lanes_driven[int];
   bit strobe_sampled[int];
   int burst_start = NEVER;
   int burst_length = 0;
@@ -241,6 +245,10 @@
       valid = 4'hf;
       sample_schedule.delete(edge_number);
     end
+    if (lane_schedule.exists(edge_number)) begin
+      valid |= lane_schedule[edge_number];
+      lane_schedule.delete(edge_number);
+    end
 
     if (traffic_mode == TRAFFIC_TAGGED) begin
       for (int lane = 0; lane < LANES; lane++) begin
@@ -268,6 +276,7 @@
     if (strobe_percent > 0 && $urandom_range(99, 0) < strobe_percent) strobe = 1'b1;
     if (strobe && active) strobe_sampled[edge_number] = 1'b1;
 
+    lanes_driven[edge_number] = valid;
     in_valid = valid;
     in_data = data;
     phase_strobe = strobe;
@@ -590,6 +599,29 @@
     previous_mac_count = mac_count;
   end
 
+  // LANE_STATUS as the specification defines it, after each edge
+
+  logic [31:0] lane_status_value = '0;
+  logic [31:0] lane_status_after[int];
+  logic [31:0] status_clears[int];
+  logic [3:0] egress_before = '0;
+
+  always @(negedge clk) begin
+    int n;
+    n = edge_count;
+    if (core_in_reset(n)) lane_status_value = '0;
+    else begin
+      if (status_clears.exists(n)) lane_status_value &= ~status_clears[n];
+      if (lanes_driven.exists(n - 1) && !core_in_reset(n - 1)) lane_status_value[3:0] |= lanes_driven[n - 1];
+      lane_status_value[11:8] |= egress_before;
+    end
+    status_clears.delete(n);
+    lane_status_after[n] = lane_status_value;
+    lane_status_after.delete(n - 1024);
+    lanes_driven.delete(n - 1024);
+    egress_before = out_valid;
+  end
+
   // register port
 
   bit rdata_known = 1'b0;
@@ -598,6 +630,7 @@
   int rp_predicted_c1 = 0;
   int rp_take_edge = 0;
   real rp_settle_until = 0.0;
+  event rp_announced;
   event rp_raised;
 
   always @(negedge clk_rp) begin
@@ -622,7 +655,8 @@
   end
 
   // a timed request is taken at the next clk_rp edge (P), and c1 is the first clk edge after P
-  task automatic rp_access(bit write, logic [15:0] address, logic [31:0] data, bit timed);
+  // a lead of n announces P and c1 n clk_rp cycles before the request is raised
+  task automatic rp_access(bit write, logic [15:0] address, logic [31:0] data, bit timed, int lead = 0);
     int waited;
     int resets_seen;
     real take_time;
@@ -642,13 +676,19 @@
       end
     end
 
+    rp_take_edge = rp_edge_count + 1 + lead;
+    take_time = $realtime + (0.75 + lead) * rp_period;
+    rp_predicted_c1 = edge_count + 1 + int'($floor((take_time - last_edge_time) / clk_period));
+    ->rp_announced;
+    repeat (lead) begin
+      @(posedge clk_rp);
+      #(rp_period / 4.0);
+    end
+
     rp_req = 1'b1;
     rp_we = write;
     rp_addr = address;
     rp_wdata = write ? data : $urandom;
-    rp_take_edge = rp_edge_count + 1;
-    take_time = $realtime + 0.75 * rp_period;
-    rp_predicted_c1 = edge_count + 1 + int'($floor((take_time - last_edge_time) / clk_period));
     resets_seen = port_resets;
     ->rp_raised;
 
@@ -737,6 +777,53 @@
     if (tile == PROBE_TILE && shadow < 3 && word < 3 && !rp_aborted) probe_shadows[shadow][word] = data;
   endtask
 
+  // LANE_STATUS accesses performed at c1 + 3, with samples on the given lanes some edges before
+  task automatic lane_status_access(bit write, logic [31:0] data, logic [3:0] lanes, int sample_offset,
+                                    output int perform_edge);
+    fork
+      rp_access(write, LANE_STATUS_ADDRESS, data, 1'b1, 2);
+      begin
+        @(rp_announced);
+        perform_edge = rp_predicted_c1 + 3;
+        if (write) status_clears[perform_edge] = data;
+        if (lanes != 0) lane_schedule[perform_edge - sample_offset] = lanes;
+      end
+    join
+  endtask
+
+  task automatic clear_lane_status(logic [31:0] data);
+    int perform_edge;
+    lane_status_access(1'b1, data, 4'h0, 0, perform_edge);
+  endtask
+
+  // a read returns the bits from after the edge before the one that performs it
+  task automatic check_lane_read(int perform_edge, string what);
+    logic [31:0] tracked;
+    tracked = lane_status_after.exists(perform_edge - 1) ? lane_status_after[perform_edge - 1] : 32'hxxxx_xxxx;
+    check(!rp_aborted && rp_result == tracked,
+          $sformatf("%s: LANE_STATUS read at edge %0d returned %08h, bench expected %08h",
+                    what, perform_edge, rp_result, tracked));
+  endtask
+
+  task automatic read_lane_status(string what, output logic [31:0] data);
+    int perform_edge;
+    lane_status_access(1'b0, 32'h0, 4'h0, 0, perform_edge);
+    check_lane_read(perform_edge, what);
+    data = rp_result;
+  endtask
+
+  task automatic expect_lane_status(logic [31:0] expected, string what);
+    logic [31:0] data;
+    read_lane_status(what, data);
+    check(data == expected, $sformatf("%s: LANE_STATUS %08h, expected %08h", what, data, expected));
+  endtask
+
+  // one sample on each lane of the mask, then long enough for it to leave the egress
+  task automatic send_samples(logic [3:0] lanes);
+    lane_schedule[edge_count + 2] = lanes;
+    core_cycles(12);
+  endtask
+
   task automatic strobe_soon();
     int edge_number;
     edge_number = edge_count + 2;
@@ -1142,6 +1229,37 @@
     $display("accumulate: %0d pair words checked against the bench's own arithmetic", probe_checked);
   endtask
 
+  // with the pass-through routes a sample taken at edge t sets its ingress bit at t + 1 and
+  // its egress bit at t + 5
+  task automatic lane_status_collisions();
+    int perform_edge;
+    logic [31:0] expected;
+
+    write_register(ADDR_SEQUENCE, 32'h0);
+    configure_passthrough(0);
+    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+    strobe_soon();
+
+    // clear of every bit performed d edges after a sample on lanes 0 and 2
+    for (int d = 0; d <= 7; d++) begin
+      send_samples(4'hf);
+      lane_status_access(1'b1, LANE_STATUS_MASK, 4'b0101, d, perform_edge);
+      expected = lane_status((d <= 1) ? 4'b0101 : 4'b0000, (d <= 5) ? 4'b0101 : 4'b0000);
+      expect_lane_status(expected, $sformatf("clear %0d edges after a sample", d));
+    end
+
+    // read performed d edges after a sample on lanes 1 and 3
+    for (int d = 1; d <= 7; d++) begin
+      clear_lane_status(LANE_STATUS_MASK);
+      lane_status_access(1'b0, 32'h0, 4'b1010, d, perform_edge);
+      check_lane_read(perform_edge, $sformatf("read %0d edges after a sample", d));
+      expected = lane_status((d >= 2) ? 4'b1010 : 4'b0000, (d >= 6) ? 4'b1010 : 4'b0000);
+      check(rp_result == expected, $sformatf("read %0d edges after a sample: LANE_STATUS %08h, expected %08h",
+                                             d, rp_result, expected));
+    end
+    core_cycles(10);
+  endtask
+
   task automatic test_collisions();
     logic [31:0] route_west, route_east, route_north;
     logic [31:0] routes[3];
@@ -1280,18 +1398,20 @@
     expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE after a reset");
     traffic_mode = TRAFFIC_IDLE;
     core_cycles(10);
+    lane_status_collisions();
   endtask
 
   task automatic register_checks();
     logic [31:0] data;
     logic [15:0] unused[$];
 
-    unused = '{16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0010, 16'h00ff, 16'h0100, 16'h0fff,
+    unused = '{16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0010, 16'h00ff, 16'h0100, 16'h0fff,
                16'h1200, 16'h1201, 16'h13ff, 16'h2000, 16'h2001, 16'h4002, 16'h8000, 16'hffff};
 
     expect_register(ADDR_LANE_CONTROL, 32'h0, "LANE_CONTROL after reset");
     expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE after reset");
     expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
+    expect_register(LANE_STATUS_ADDRESS, 32'h0, "LANE_STATUS after reset");
     foreach (unused[i]) expect_register(unused[i], 32'h0, "unused address");
 
     write_register(ADDR_LANE_CONTROL, 32'hffff_ffff);
@@ -1329,6 +1449,59 @@
     end
   endtask
 
+  task automatic lane_status_map();
+    logic [31:0] remaining;
+    logic [31:0] data;
+    logic [3:0] selects[4];
+    logic [3:0] enables[4];
+
+    // one sample on every lane, then one bit cleared at a time
+    clear_lane_status(LANE_STATUS_MASK);
+    expect_lane_status(32'h0, "after a clear of every bit");
+    send_samples(4'hf);
+    expect_lane_status(LANE_STATUS_MASK, "after a sample on every lane");
+    remaining = LANE_STATUS_MASK;
+    for (int position = 0; position < 12; position++) begin
+      if (!LANE_STATUS_MASK[position]) continue;
+      clear_lane_status(32'h1 << position);
+      remaining[position] = 1'b0;
+      expect_lane_status(remaining, $sformatf("after a one written to bit %0d", position));
+    end
+
+    // zeros, unused bits and writes to other addresses leave the bits
+    send_samples(4'hf);
+    clear_lane_status(32'h0);
+    expect_lane_status(LANE_STATUS_MASK, "after a write of zero");
+    clear_lane_status(~LANE_STATUS_MASK);
+    expect_lane_status(LANE_STATUS_MASK, "after a write of ones to the unused bits");
+    write_register(ADDR_STATUS, 32'hffff_ffff);
+    write_register(16'h0007, 32'hffff_ffff);
+    write_register(16'h0403, 32'hffff_ffff);
+    expect_lane_status(LANE_STATUS_MASK, "after writes of ones to other addresses");
+    expect_register(16'h0007, 32'h0, "unused address while LANE_STATUS is set");
+    expect_register(16'h0403, 32'h0, "unused address while LANE_STATUS is set");
+    expect_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf), "LANE_CONTROL while LANE_STATUS is set");
+    expect_status("STATUS while LANE_STATUS is set");
+    for (int i = 0; i < 4; i++) begin
+      data = $urandom;
+      send_samples(4'hf);
+      clear_lane_status(data);
+      expect_lane_status(LANE_STATUS_MASK & ~data, $sformatf("after a write of %08h", data));
+    end
+
+    // ingress bits whatever the selects, egress bits only where out_valid rose
+    selects = '{4'hf, 4'hf, 4'h0, 4'b0110};
+    enables = '{4'b0101, 4'b1010, 4'hf, 4'hf};
+    foreach (selects[i]) begin
+      write_register(ADDR_LANE_CONTROL, lane_control(selects[i], enables[i]));
+      clear_lane_status(LANE_STATUS_MASK);
+      send_samples(4'hf);
+      expect_lane_status(lane_status(4'hf, selects[i] & enables[i]),
+                         $sformatf("selects %04b, enables %04b", selects[i], enables[i]));
+    end
+    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+  endtask
+
   task automatic test_register_map();
     logic [1:0] steps[8];
     int strobes;
@@ -1373,6 +1546,7 @@
     core_cycles(4);
     expect_status("STATUS after strobes on every edge");
     $display("register map: %0d strobes counted", status_count);
+    lane_status_map();
     $display("FIGURE lost_samples %0d", lost_samples);
   endtask
 
@@ -1435,6 +1609,43 @@
     core_cycles(20);
   endtask
 
+  // LANE_STATUS read at E0 + 6 or E0 + 7 after samples on every lane up to E0 + 4 or E0 + 5,
+  // with the release timed from the read's perform edge
+  task automatic lane_status_first_reads();
+    int read_offsets[3];
+    int last_samples[3];
+    int perform_edge;
+    logic [31:0] expected;
+
+    read_offsets = '{6, 7, 7};
+    last_samples = '{5, 5, 4};
+    foreach (read_offsets[i]) begin
+      @(posedge clk);
+      #(clk_period / 8.0);
+      core_reset_assert();
+      core_cycles(6);
+      fork
+        rp_access(1'b0, LANE_STATUS_ADDRESS, 32'h0, 1'b1, 2);
+        begin
+          @(rp_announced);
+          perform_edge = rp_predicted_c1 + 3;
+          for (int e = edge_count + 2; e <= perform_edge - read_offsets[i] + last_samples[i]; e++)
+            sample_schedule[e] = 1'b1;
+          // wait_edge can resume one edge late, so the release waits on the count itself
+          wait (edge_count >= perform_edge - read_offsets[i] - 1);
+          #(clk_period / 8.0);
+          core_reset_release();
+        end
+      join
+      expected = (read_offsets[i] == 7 && last_samples[i] == 5) ? lane_status(4'hf, 4'h0) : 32'h0;
+      check_lane_read(perform_edge, $sformatf("read at E0 + %0d", read_offsets[i]));
+      check(perform_edge == core_e0 + read_offsets[i] && rp_result == expected,
+            $sformatf("read at E0 + %0d (edge %0d, E0 %0d), samples up to E0 + %0d: LANE_STATUS %08h, expected %08h",
+                      read_offsets[i], perform_edge, core_e0, last_samples[i], rp_result, expected));
+      core_cycles(10);
+    end
+  endtask
+
   task automatic test_first_cycle();
     logic [1:0] steps[8];
     longint earlier;
@@ -1523,6 +1734,7 @@
     $display("FIGURE passthrough_cycles %0d", latency_max);
     $display("FIGURE lost_samples %0d", lost_samples);
     check(latency_max == 5, $sformatf("pass-through latency %0d after reset", latency_max));
+    lane_status_first_reads();
   endtask
 
   // lane data to every PE, pair words of columns 2 and 3 out in shadow 0 and of columns 0 and 1 in shadow 1
@@ -1655,6 +1867,54 @@
     core_cycles(20);
   endtask
 
+  // each reset alone in the middle of a stream, with LANE_STATUS as the first access after it
+  task automatic lane_status_resets();
+    bit read_done;
+
+    write_register(ADDR_SEQUENCE, 32'h0);
+    configure_passthrough(0);
+    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+    strobe_soon();
+    traffic_mode = TRAFFIC_RANDOM;
+    corner_data = 1'b0;
+    lane_percent = '{100, 100, 100, 100};
+    core_cycles(20);
+    expect_lane_status(LANE_STATUS_MASK, "stream on every lane");
+
+    // lanes 1 and 3 fall silent, and their bits must outlast the register-port reset
+    lane_percent = '{100, 0, 100, 0};
+    core_cycles(20);
+    port_reset(3);
+    expect_lane_status(LANE_STATUS_MASK, "first access after a register-port reset");
+    clear_lane_status(LANE_STATUS_MASK);
+    expect_lane_status(lane_status(4'b0101, 4'b0101), "stream on lanes 0 and 2");
+
+    // a read sent during the core reset is performed at E0 + 6, before the sample of E0 + 5 sets a bit
+    lane_percent = '{100, 100, 100, 100};
+    core_cycles(20);
+    @(posedge clk);
+    #(clk_period / 8.0);
+    core_reset_assert();
+    core_cycles(6);
+    read_done = 1'b0;
+    fork
+      begin
+        rp_access(1'b0, LANE_STATUS_ADDRESS, 32'h0, 1'b0);
+        read_done = 1'b1;
+      end
+    join_none
+    core_cycles(30);
+    core_reset_release();
+    wait (read_done);
+    check_lane_read(core_e0 + 6, "first access after a core reset");
+    check(rp_result == 32'h0, $sformatf("first access after a core reset: LANE_STATUS %08h, expected 0", rp_result));
+
+    // the stream sets the ingress bits again, and the cleared enables keep the egress bits at 0
+    expect_lane_status(lane_status(4'hf, 4'h0), "stream after a core reset");
+    traffic_mode = TRAFFIC_IDLE;
+    core_cycles(10);
+  endtask
+
   task automatic test_resets();
     int sweep[$];
     logic [31:0] old_sequence;
@@ -1762,6 +2022,8 @@
     finish_tagged("register-port resets");
     check(lane_words[0] > 1000, $sformatf("only %0d words on lane 0", lane_words[0]));
 
+    lane_status_resets();
+
     check_accumulators_after_reset();
     check_writes_after_reset();
     $display("FIGURE lost_samples %0d", lost_samples);
--- a/tb/boiro_tb_pkg.sv
+++ b/tb/boiro_tb_pkg.sv
@@ -69,6 +69,10 @@
     return {20'd0, egress, 4'd0, ingress};
   endfunction
 
+  function automatic logic [31:0] lane_status(logic [3:0] ingress, logic [3:0] egress);
+    return {20'd0, egress, 4'd0, ingress};
+  endfunction
+
   function automatic logic [31:0] sequence_word(logic [1:0] step_shadow[8], int last_step);
     logic [31:0] word;
     word = '0;
