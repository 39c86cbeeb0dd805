diff -ruN a/tb/boiro_cgra_tb.sv b/tb/boiro_cgra_tb.sv
--- a/tb/boiro_cgra_tb.sv
+++ b/tb/boiro_cgra_tb.sv
@@ -289,6 +289,7 @@
   bit status_step_ambiguous = 1'b0;
   logic [31:0] sequence_value = '0;
   logic [31:0] pending_sequence[int];
+  bit sequence_written = 1'b0;
   int swap_count = 0;
 
   context_t probe_shadows[3] = '{default: '0};
@@ -303,6 +304,7 @@
       status_step = 0;
       status_step_ambiguous = 1'b0;
       sequence_value = '0;
+      sequence_written = 1'b0;
       for (int s = 0; s < 3; s++) probe_shadows[s] = '0;
       probe_swap.delete();
       strobe_sampled.delete(edge_number - 1);
@@ -310,6 +312,9 @@
       return;
     end
 
+    // a strobe sampled before the first SEQUENCE write after a core reset is ignored
+    if (!sequence_written) strobe_sampled.delete(edge_number);
+
     if (strobe_sampled.exists(edge_number - 1)) begin
       shadow = sequence_value[2*status_step +: 2];
       last_step = int'(sequence_value[18:16]);
@@ -325,6 +330,7 @@
 
     if (pending_sequence.exists(edge_number)) begin
       sequence_value = pending_sequence[edge_number] & SEQUENCE_MASK;
+      sequence_written = 1'b1;
       pending_sequence.delete(edge_number);
     end
   endtask
@@ -735,7 +741,10 @@
 
   task automatic write_register(logic [15:0] address, logic [31:0] data);
     rp_access(1'b1, address, data, 1'b0);
-    if (address == ADDR_SEQUENCE && !rp_aborted) sequence_value = data & SEQUENCE_MASK;
+    if (address == ADDR_SEQUENCE && !rp_aborted) begin
+      sequence_value = data & SEQUENCE_MASK;
+      sequence_written = 1'b1;
+    end
   endtask
 
   task automatic read_register(logic [15:0] address, output logic [31:0] data);
@@ -1070,6 +1079,9 @@
       write_context(tile, 0, 4 + tile, 32'h0);
     end
     write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+
+    // the reset value of SEQUENCE, written to release the strobes
+    write_register(ADDR_SEQUENCE, 32'h0);
     strobe_soon();
 
     // strobes swap in the same routes or name shadow 3, and must not disturb the stream
@@ -1107,6 +1119,7 @@
     write_context(tile_index(1, 2), 0, WORD_PE,
                   pe_word(pe_half(2, 0, 0, 0, 1, 0), pe_half(2, 0, 1, 0, 1, 0)));
     write_register(ADDR_LANE_CONTROL, lane_control(4'b0011, 4'b1000));
+    write_register(ADDR_SEQUENCE, 32'h0);
 
     traffic_mode = TRAFFIC_PROBE;
     corner_data = 1'b1;
@@ -1177,6 +1190,7 @@
     write_register(ADDR_LANE_CONTROL, lane_control(4'b0011, 4'b0001));
 
     // the feed tiles take their routes from this first swap
+    write_register(ADDR_SEQUENCE, 32'h0);
     strobe_soon();
     steps = '{2'd0, 2'd0, 2'd1, 2'd3, 2'd2, 2'd0, 2'd0, 2'd0};
     write_register(ADDR_SEQUENCE, sequence_word(steps, 4));
@@ -1260,6 +1274,63 @@
     core_cycles(10);
   endtask
 
+  // first SEQUENCE write after a core reset, performed at c1 + 3, against a strobe at c1 + offset,
+  // where offset 0 puts strobes at both c1 + 3 and c1 + 4
+  // shadow 0 brings lane 0 to the egress and shadow 1 lane 1
+  task automatic first_sequence_collisions();
+    logic [31:0] routes[2];
+    int offsets[7];
+    int strobe_edge;
+    bit taken;
+
+    routes[0] = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, 0, 0, 0, 0);
+    routes[1] = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, SOURCE_IDLE, 0, 0, 0, 0);
+    offsets = '{1, 2, 3, 4, 5, 6, 0};
+    traffic_mode = TRAFFIC_TAGGED;
+    lane_percent = '{100, 100, 100, 100};
+    foreach (offsets[i]) begin
+      core_reset(3);
+      for (int shadow = 0; shadow < 2; shadow++) begin
+        configure_row0_feed(shadow);
+        write_context(PROBE_TILE, shadow, WORD_SWITCH, routes[shadow]);
+      end
+      write_register(ADDR_LANE_CONTROL, lane_control(4'b0011, 4'b0001));
+
+      // a strobe up to the write's own edge swaps nothing, and a later one takes shadow 1 from the new contents
+      taken = (offsets[i] == 0 || offsets[i] >= 4);
+      forbidden_lanes = taken ? 4'h0 : 4'b0001;
+      fork
+        rp_access(1'b1, ADDR_SEQUENCE, 32'h1, 1'b1);
+        begin
+          @(rp_raised);
+          strobe_edge = rp_predicted_c1 + ((offsets[i] == 0) ? 4 : offsets[i]);
+          strobe_schedule[strobe_edge] = 1'b1;
+          if (offsets[i] == 0) strobe_schedule[strobe_edge - 1] = 1'b1;
+          pending_sequence[rp_predicted_c1 + 3] = 32'h1;
+          if (taken) route_expect[strobe_edge + 9] = 1;
+        end
+      join
+      wait_until_edge(strobe_edge + 12);
+      forbidden_lanes = 4'h0;
+      expect_status($sformatf("first SEQUENCE write with a strobe at c1 + %0d", offsets[i]));
+      check(status_count == (taken ? 1 : 0),
+            $sformatf("first SEQUENCE write with a strobe at c1 + %0d: bench counted %0d strobes",
+                      offsets[i], status_count));
+
+      // the next strobe is the first one taken
+      if (!taken) begin
+        strobe_edge = edge_count + 2;
+        strobe_schedule[strobe_edge] = 1'b1;
+        route_expect[strobe_edge + 8] = 1;
+        wait_edge(strobe_edge + 10);
+        expect_status($sformatf("strobe after the first SEQUENCE write, held strobe at c1 + %0d", offsets[i]));
+        check(status_count == 1, $sformatf("bench counted %0d strobes after the first SEQUENCE write", status_count));
+      end
+    end
+    traffic_mode = TRAFFIC_IDLE;
+    core_cycles(10);
+  endtask
+
   task automatic test_collisions();
     logic [31:0] route_west, route_east, route_north;
     logic [31:0] routes[3];
@@ -1283,6 +1354,7 @@
       write_context(PROBE_TILE, shadow, WORD_SWITCH, routes[shadow]);
     end
     write_register(ADDR_LANE_CONTROL, lane_control(4'b0111, 4'b0001));
+    write_register(ADDR_SEQUENCE, 32'h0);
     traffic_mode = TRAFFIC_TAGGED;
     lane_percent = '{100, 100, 100, 100};
     strobe_soon();
@@ -1398,6 +1470,7 @@
     expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE after a reset");
     traffic_mode = TRAFFIC_IDLE;
     core_cycles(10);
+    first_sequence_collisions();
     lane_status_collisions();
   endtask
 
@@ -1508,9 +1581,29 @@
 
     register_checks();
 
-    // pass-through, then writes just outside the configuration range must leave it
+    // after a core reset, a read of SEQUENCE and writes to other addresses leave the strobes held
+    core_reset(3);
     configure_passthrough(0);
     write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+    write_register(ADDR_STATUS, 32'hffff_ffff);
+    write_register(LANE_STATUS_ADDRESS, 32'h0);
+    write_register(16'h0011, 32'hffff_ffff);
+    write_register(16'h8001, 32'hffff_ffff);
+    write_register(config_address(tile_index(0, 0), 0, WORD_DELAY), 32'h0);
+    expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE before its first write");
+    traffic_mode = TRAFFIC_RANDOM;
+    corner_data = 1'b0;
+    lane_percent = '{100, 100, 100, 100};
+    forbidden_lanes = 4'hf;
+    strobe_soon();
+    core_cycles(10);
+    forbidden_lanes = 4'h0;
+    traffic_mode = TRAFFIC_IDLE;
+    expect_status("strobe before the first SEQUENCE write");
+    check(status_count == 0, $sformatf("bench counted %0d strobes before the first SEQUENCE write", status_count));
+
+    // a write of the reset value releases them, and writes just outside the configuration range
+    // must leave the pass-through routes
     write_register(ADDR_SEQUENCE, 32'h0);
     write_register(16'h1200 + 16'(64 * tile_index(0, 2)), 32'h0);
     write_register(16'h1000 + 16'(64 * tile_index(1, 0)) + 16'd48, 32'h0);
@@ -1518,6 +1611,8 @@
     write_register(16'h0040, 32'h0);
     strobe_soon();
     expect_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf), "LANE_CONTROL after alias writes");
+    expect_status("first strobe after a write of 0 to SEQUENCE");
+    check(status_count == 1, $sformatf("bench counted %0d strobes after a write of 0 to SEQUENCE", status_count));
 
     // strobe count and next step
     steps = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
@@ -1653,6 +1748,8 @@
     int reset_start;
     int offset;
     bit pending_done;
+    int strobes;
+    int first_strobe;
 
     for (int probe = 0; probe < 2; probe++) begin
       offset = 4 + probe;
@@ -1686,7 +1783,10 @@
       end
       sample_schedule[core_e0 + offset] = 1'b1;
       strobe_schedule[core_e0 + offset] = 1'b1;
+
+      // strobes are held up to the SEQUENCE write's own edge, and the one after it takes the new last step
       strobe_schedule[core_e0 + 6] = 1'b1;
+      strobe_schedule[core_e0 + 7] = 1'b1;
       pending_sequence[core_e0 + 6] = 32'h0007_0000;
 
       wait_edge(core_e0 + 3);
@@ -1698,9 +1798,10 @@
             $sformatf("R4: model accepted %0d samples at E0 + %0d", later - earlier, offset));
       wait (pending_done);
       core_cycles(4);
-      expect_status($sformatf("R4: strobes at E0 + %0d and E0 + 6", offset));
-      check(status_count == ((offset == 5) ? 2 : 1) && status_step == 1,
-            $sformatf("R4: bench sequencer count %0d step %0d", status_count, status_step));
+      expect_status($sformatf("R4: strobes at E0 + %0d, E0 + 6 and E0 + 7", offset));
+      check(status_count == 1 && status_step == 1,
+            $sformatf("R4: bench sequencer count %0d step %0d, expected only the strobe at E0 + 7",
+                      status_count, status_step));
       expect_register(ADDR_SEQUENCE, 32'h0007_0000, "R4: SEQUENCE written at E0 + 6");
       expect_register(ADDR_LANE_CONTROL, 32'h0, "R4: LANE_CONTROL after reset");
     end
@@ -1734,6 +1835,17 @@
     $display("FIGURE passthrough_cycles %0d", latency_max);
     $display("FIGURE lost_samples %0d", lost_samples);
     check(latency_max == 5, $sformatf("pass-through latency %0d after reset", latency_max));
+
+    // a register-port reset alone keeps the strobes released, through it and in its first cycles
+    strobes = status_count;
+    first_strobe = edge_count + 2;
+    for (int e = first_strobe; e < first_strobe + 48; e++) strobe_schedule[e] = 1'b1;
+    port_reset(3);
+    check(edge_count + 16 < first_strobe + 48, "strobes end before the register port leaves its reset");
+    wait_edge(first_strobe + 52);
+    expect_status("strobes through a register-port reset");
+    check(status_count == (strobes + 48) % 65536,
+          $sformatf("bench counted %0d of 48 strobes through a register-port reset", status_count - strobes));
     lane_status_first_reads();
   endtask
 
@@ -1802,6 +1914,7 @@
       core_reset(3);
 
       // rest of the route, swapped in with the tested column left idle
+      write_register(ADDR_SEQUENCE, 32'h0);
       write_register(ADDR_LANE_CONTROL, lane_control(4'b0101, 4'hf));
       foreach (route[k]) if (route[k] != tested) write_route_column(route[k], westward);
       forbidden_lanes = 4'hf;
@@ -1870,6 +1983,8 @@
   // each reset alone in the middle of a stream, with LANE_STATUS as the first access after it
   task automatic lane_status_resets();
     bit read_done;
+    int strobes;
+    int words_so_far[LANES];
 
     write_register(ADDR_SEQUENCE, 32'h0);
     configure_passthrough(0);
@@ -1889,6 +2004,21 @@
     clear_lane_status(LANE_STATUS_MASK);
     expect_lane_status(lane_status(4'b0101, 4'b0101), "stream on lanes 0 and 2");
 
+    // with no new SEQUENCE write, a strobe after the register-port reset swaps in idle egress tiles
+    strobes = status_count;
+    write_context(tile_index(0, 2), 0, WORD_SWITCH, 32'h0);
+    write_context(tile_index(1, 2), 0, WORD_SWITCH, 32'h0);
+    strobe_soon();
+    words_so_far = lane_words;
+    core_cycles(20);
+    expect_status("strobe after a register-port reset");
+    check(status_count == strobes + 1,
+          $sformatf("bench counted %0d strobes after a register-port reset, expected 1", status_count - strobes));
+    for (int lane = 0; lane < LANES; lane++)
+      check(lane_words[lane] == words_so_far[lane],
+            $sformatf("lane %0d carried %0d words after idle egress tiles were swapped in", lane,
+                      lane_words[lane] - words_so_far[lane]));
+
     // a read sent during the core reset is performed at E0 + 6, before the sample of E0 + 5 sets a bit
     lane_percent = '{100, 100, 100, 100};
     core_cycles(20);
@@ -1911,6 +2041,90 @@
 
     // the stream sets the ingress bits again, and the cleared enables keep the egress bits at 0
     expect_lane_status(lane_status(4'hf, 4'h0), "stream after a core reset");
+
+    // the core reset holds the strobes again until SEQUENCE is written
+    configure_passthrough(0);
+    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+    forbidden_lanes = 4'hf;
+    strobe_soon();
+    core_cycles(20);
+    forbidden_lanes = 4'h0;
+    expect_status("strobe after a core reset in mid-stream");
+    check(status_count == 0, $sformatf("bench counted %0d strobes after a core reset", status_count));
+    write_register(ADDR_SEQUENCE, 32'h0);
+    strobe_soon();
+    words_so_far = lane_words;
+    core_cycles(20);
+    expect_status("strobe after the SEQUENCE write that follows a core reset");
+    check(status_count == 1, $sformatf("bench counted %0d strobes after the SEQUENCE write", status_count));
+    for (int lane = 0; lane < LANES; lane++)
+      check(lane_words[lane] > words_so_far[lane] + 15,
+            $sformatf("lane %0d carried %0d words once SEQUENCE was written", lane, lane_words[lane] - words_so_far[lane]));
+    traffic_mode = TRAFFIC_IDLE;
+    core_cycles(10);
+  endtask
+
+  // SEQUENCE write with rst_n falling at c1 + j, where only a write that the reset leaves to be
+  // served after it releases the strobes
+  task automatic sequence_write_resets();
+    int sweep[5];
+    int access_c1;
+    int first_reset_edge;
+    bit released;
+    int words_so_far[LANES];
+    logic [31:0] data;
+
+    sweep = '{-3, -2, -1, 0, 2};
+    traffic_mode = TRAFFIC_RANDOM;
+    corner_data = 1'b0;
+    lane_percent = '{100, 100, 100, 100};
+    foreach (sweep[i]) begin
+      write_register(ADDR_SEQUENCE, 32'h0);
+      fork
+        rp_access(1'b1, ADDR_SEQUENCE, 32'h0007_0000, 1'b1);
+        begin
+          @(rp_raised);
+          access_c1 = rp_predicted_c1;
+          wait_edge(access_c1 + sweep[i]);
+          core_reset_assert();
+          first_reset_edge = reset_first[reset_first.size() - 1];
+          core_cycles(3);
+          core_reset_release();
+        end
+      join
+
+      // a write performed before the first reset edge is cleared by the reset, and one not yet performed
+      // there is served again after it. One due at that edge may go either way, and if it is lost the
+      // strobes must stay held.
+      released = (first_reset_edge < access_c1 + 3);
+      read_register(ADDR_SEQUENCE, data);
+      if (first_reset_edge == access_c1 + 3) begin
+        released = (data == 32'h0007_0000);
+        $display("SEQUENCE write due at the first reset edge: %s", released ? "served again after the reset" : "lost to the reset");
+      end
+      check(!rp_aborted && data == (released ? 32'h0007_0000 : 32'h0),
+            $sformatf("SEQUENCE %08h after a write with the core reset at c1 %0d (first reset edge c1 + %0d)",
+                      data, sweep[i], first_reset_edge - access_c1));
+      if (released) begin
+        sequence_value = 32'h0007_0000;
+        sequence_written = 1'b1;
+      end
+      configure_passthrough(0);
+      write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+      forbidden_lanes = released ? 4'h0 : 4'hf;
+      words_so_far = lane_words;
+      strobe_soon();
+      core_cycles(10);
+      forbidden_lanes = 4'h0;
+      expect_status($sformatf("strobe after a SEQUENCE write with the core reset at c1 %0d", sweep[i]));
+      check(status_count == (released ? 1 : 0) && status_step == (released ? 1 : 0),
+            $sformatf("SEQUENCE write with the core reset at c1 %0d (first reset edge c1 + %0d): bench count %0d step %0d",
+                      sweep[i], first_reset_edge - access_c1, status_count, status_step));
+      if (released)
+        for (int lane = 0; lane < LANES; lane++)
+          check(lane_words[lane] > words_so_far[lane],
+                $sformatf("lane %0d silent after a SEQUENCE write served again after the reset", lane));
+    end
     traffic_mode = TRAFFIC_IDLE;
     core_cycles(10);
   endtask
@@ -1982,12 +2196,14 @@
       expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE after the core reset");
       expect_status("STATUS after the core reset");
     end
+    sequence_write_resets();
 
     // register-port reset at every phase of a write, rst_rp_n falling after clk_rp edge P + j
     traffic_mode = TRAFFIC_IDLE;
     core_cycles(10);
     configure_passthrough(0);
     write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
+    write_register(ADDR_SEQUENCE, 32'h0);
     strobe_soon();
     traffic_mode = TRAFFIC_TAGGED;
     lane_percent = '{90, 90, 90, 90};
