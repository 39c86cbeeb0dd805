module boiro_cgra_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import boiro_pkg::*;
  import boiro_tb_pkg::*;

  typedef logic [CONTEXT_WORDS-1:0][WORD_WIDTH-1:0] context_t;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_RANDOM,
    TRAFFIC_TAGGED,
    TRAFFIC_PROBE
  } traffic_t;

  typedef struct {
    logic [31:0] word;
    int accept_edge;
  } sample_t;

  localparam int NEVER = 32'h7fff_ffff;
  localparam logic [31:0] LANE_CONTROL_MASK = 32'h0000_0f0f;
  localparam logic [31:0] SEQUENCE_MASK = 32'h0007_ffff;
  localparam logic [15:0] LANE_STATUS_ADDRESS = 16'h0003;
  localparam logic [31:0] LANE_STATUS_MASK = 32'h0000_0f0f;
  localparam int PROBE_TILE = 2;
  localparam int PROBE_LATENCY = 6;
  localparam logic [31:0] FULL_SCALE = 32'h8000_8000;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] in_valid = '0;
  logic [127:0] in_data = '0;
  logic phase_strobe = 1'b0;
  logic clk_rp = 1'b0;
  logic rst_rp_n = 1'b0;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic [3:0] out_valid;
  logic [127:0] out_data;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic [8:0] scan_out;

  logic [3:0] model_out_valid;
  logic [127:0] model_out_data;
  logic model_rp_ack;
  logic [31:0] model_rp_rdata;
  logic [63:0] mac_count;
  logic [63:0] accepted_count;

  boiro_cgra dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .phase_strobe(phase_strobe),
    .clk_rp      (clk_rp),
    .rst_rp_n    (rst_rp_n),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  boiro_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .phase_strobe  (phase_strobe),
    .clk_rp        (clk_rp),
    .rst_rp_n      (rst_rp_n),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .out_valid     (model_out_valid),
    .out_data      (model_out_data),
    .rp_ack        (model_rp_ack),
    .rp_rdata      (model_rp_rdata),
    .mac_count     (mac_count),
    .accepted_count(accepted_count)
  );

  // run settings and results

  string test_name = "workload";
  real clk_period = 0.909;
  real rp_period = 4.0;
  real watchdog_ns = 150000.0;
  int unsigned seed = 0;
  int errors = 0;
  int mismatches = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (errors == 13) $display("ERROR further errors are not shown");
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // edge counts and reset windows

  int edge_count = 0;
  int rp_edge_count = 0;
  real last_edge_time = 0.0;
  int core_e0 = 0;
  int port_p0 = 0;
  int reset_first[$];
  int reset_last[$];
  int rp_reset_first[$];
  int rp_reset_last[$];
  int port_resets = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    last_edge_time = $realtime;
  end

  always @(posedge clk_rp) rp_edge_count = rp_edge_count + 1;

  function automatic bit core_in_reset(int edge_number);
    foreach (reset_first[i])
      if (edge_number >= reset_first[i] && edge_number <= reset_last[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit port_in_reset(int edge_number);
    foreach (rp_reset_first[i])
      if (edge_number >= rp_reset_first[i] && edge_number <= rp_reset_last[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic wait_edge(int edge_number);
    if (edge_count >= edge_number) begin
      fail($sformatf("edge %0d already passed (now %0d)", edge_number, edge_count));
      return;
    end
    while (edge_count < edge_number) @(posedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic wait_until_edge(int edge_number);
    while (edge_count < edge_number) @(posedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic rp_cycles(int count);
    repeat (count) @(posedge clk_rp);
    #(rp_period / 8.0);
  endtask

  // core inputs

  traffic_t traffic_mode = TRAFFIC_IDLE;
  int lane_percent[LANES] = '{100, 100, 100, 100};
  bit corner_data = 1'b0;
  bit full_scale_data = 1'b0;
  int small_limit = 0;
  int strobe_interval = 0;
  int strobe_base = 0;
  int strobe_percent = 0;
  bit strobe_schedule[int];
  bit sample_schedule[int];
  logic [3:0] lane_schedule[int];
  logic [3:0] lanes_driven[int];
  bit strobe_sampled[int];
  int burst_start = NEVER;
  int burst_length = 0;
  logic [31:0] burst_word = '0;
  int tag_sequence[LANES] = '{0, 0, 0, 0};
  bit tag_check = 1'b0;
  sample_t lane_queue[LANES][$];
  longint expected_accepted = 0;
  logic [63:0] accepted_base = '0;
  logic [65:0] probe_input[int];

  function automatic logic [15:0] random_half();
    case ($urandom_range(9, 0))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'hffff;
      3: return 16'h0001;
      4: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] small_half();
    return 16'(int'($urandom_range(2 * small_limit, 0)) - small_limit);
  endfunction

  function automatic logic [31:0] random_word();
    if (full_scale_data) return FULL_SCALE;
    if (small_limit > 0) return {small_half(), small_half()};
    return corner_data ? {random_half(), random_half()} : $urandom;
  endfunction

  task automatic drive_core_inputs(int edge_number);
    logic [3:0] valid;
    logic [127:0] data;
    logic strobe;
    bit active;

    active = !core_in_reset(edge_number);
    valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      data[32*lane +: 32] = random_word();
      if (traffic_mode != TRAFFIC_IDLE) valid[lane] = ($urandom_range(99, 0) < lane_percent[lane]);
    end

    if (traffic_mode == TRAFFIC_PROBE) begin
      valid[1] = valid[0];
      if (edge_number >= burst_start && edge_number < burst_start + burst_length) begin
        valid[1:0] = 2'b11;
        data[63:0] = {burst_word, burst_word};
      end
    end

    if (sample_schedule.exists(edge_number)) begin
      valid = 4'hf;
      sample_schedule.delete(edge_number);
    end
    if (lane_schedule.exists(edge_number)) begin
      valid |= lane_schedule[edge_number];
      lane_schedule.delete(edge_number);
    end

    if (traffic_mode == TRAFFIC_TAGGED) begin
      for (int lane = 0; lane < LANES; lane++) begin
        data[32*lane +: 32] = {2'(lane), 14'(tag_sequence[lane]), 16'($urandom)};
        if (valid[lane]) begin
          tag_sequence[lane]++;
          if (active && tag_check) lane_queue[lane].push_back('{data[32*lane +: 32], edge_number});
        end
      end
    end

    if (active) begin
      expected_accepted += $countones(valid);
      probe_input[edge_number] = {valid[1], data[63:32], valid[0], data[31:0]};
    end
    else probe_input[edge_number] = '0;

    strobe = 1'b0;
    if (strobe_schedule.exists(edge_number)) begin
      strobe = 1'b1;
      strobe_schedule.delete(edge_number);
    end
    if (strobe_interval > 0 && edge_number >= strobe_base &&
        (edge_number - strobe_base) % strobe_interval == 0) strobe = 1'b1;
    if (strobe_percent > 0 && $urandom_range(99, 0) < strobe_percent) strobe = 1'b1;
    if (strobe && active) strobe_sampled[edge_number] = 1'b1;

    lanes_driven[edge_number] = valid;
    in_valid = valid;
    in_data = data;
    phase_strobe = strobe;
  endtask

  // register and sequencer state as the specification defines it

  int status_count = 0;
  int status_step = 0;
  bit status_step_ambiguous = 1'b0;
  logic [31:0] sequence_value = '0;
  logic [31:0] pending_sequence[int];
  bit sequence_written = 1'b0;
  int swap_count = 0;

  context_t probe_shadows[3] = '{default: '0};
  context_t probe_swap[int];

  task automatic track_edge(int edge_number);
    logic [1:0] shadow;
    int last_step;

    if (core_in_reset(edge_number)) begin
      status_count = 0;
      status_step = 0;
      status_step_ambiguous = 1'b0;
      sequence_value = '0;
      sequence_written = 1'b0;
      for (int s = 0; s < 3; s++) probe_shadows[s] = '0;
      probe_swap.delete();
      strobe_sampled.delete(edge_number - 1);
      pending_sequence.delete(edge_number);
      return;
    end

    // a strobe sampled before the first SEQUENCE write after a core reset is ignored
    if (!sequence_written) strobe_sampled.delete(edge_number);

    if (strobe_sampled.exists(edge_number - 1)) begin
      shadow = sequence_value[2*status_step +: 2];
      last_step = int'(sequence_value[18:16]);
      status_count = (status_count + 1) % 65536;
      if (status_step > last_step) status_step_ambiguous = 1'b1;
      status_step = (status_step == last_step) ? 0 : (status_step + 1) % 8;
      if (shadow != SHADOW_NONE) begin
        probe_swap[edge_number + 4] = probe_shadows[shadow];
        swap_count++;
      end
      strobe_sampled.delete(edge_number - 1);
    end

    if (pending_sequence.exists(edge_number)) begin
      sequence_value = pending_sequence[edge_number] & SEQUENCE_MASK;
      sequence_written = 1'b1;
      pending_sequence.delete(edge_number);
    end
  endtask

  always @(posedge clk) begin
    #(clk_period / 4.0);
    drive_core_inputs(edge_count + 1);
    track_edge(edge_count);
  end

  // probe of u_tile_r0_c2, whose west input carries lane 0 and east input lane 1

  bit probe_check = 1'b0;
  int probe_lane = 0;
  int probe_checked = 0;
  context_t probe_active = '0;
  context_t probe_context[int];
  longint probe_accumulator[2] = '{0, 0};
  bit probe_accumulator_known[2] = '{1'b1, 1'b1};
  logic [15:0] probe_result[2] = '{16'd0, 16'd0};
  bit probe_result_known[2] = '{1'b1, 1'b1};

  function automatic void probe_operand(int load_edge, int operand, output bit valid,
                                        output logic [31:0] word, output bit known);
    context_t context_at_load;
    logic [2:0] source;
    logic [65:0] inputs;

    context_at_load = probe_context.exists(load_edge) ? probe_context[load_edge] : '0;
    source = switch_source(context_at_load[WORD_SWITCH], OUT_PE0_A + operand);
    inputs = probe_input.exists(load_edge - 3) ? probe_input[load_edge - 3] : '0;
    known = 1'b1;
    valid = 1'b0;
    word = '0;
    case (source)
      SOURCE_WEST: begin
        valid = inputs[32];
        word = inputs[31:0];
      end
      SOURCE_EAST: begin
        valid = inputs[65];
        word = inputs[64:33];
      end
      SOURCE_IDLE, SOURCE_IDLE_ALT: valid = 1'b0;
      default: known = 1'b0;
    endcase
  endfunction

  // operand register at edge tau, pair word at the egress at tau + 6
  task automatic probe_step(int tau);
    bit first_word;
    bit any_valid;
    bit all_known;

    first_word = 1'b0;
    if (probe_swap.exists(tau)) begin
      probe_active = probe_swap[tau];
      probe_swap.delete(tau);
      first_word = 1'b1;
    end
    if (core_in_reset(tau)) begin
      probe_active = '0;
      for (int pe = 0; pe < 2; pe++) begin
        probe_accumulator[pe] = 0;
        probe_accumulator_known[pe] = 1'b1;
        probe_result[pe] = '0;
        probe_result_known[pe] = 1'b1;
      end
    end
    probe_context[tau] = probe_active;
    probe_context.delete(tau - 32);
    probe_input.delete(tau - 40);

    any_valid = 1'b0;
    for (int pe = 0; pe < 2; pe++) begin
      logic [15:0] settings;
      bit valid_a, valid_b, known_a, known_b, valid;
      logic [31:0] word_a, word_b;
      longint term;
      int delay_a, delay_b;

      settings = probe_active[WORD_PE][16*pe +: 16];
      delay_a = operand_delay(probe_active[WORD_DELAY], 2*pe);
      delay_b = operand_delay(probe_active[WORD_DELAY], 2*pe + 1);
      probe_operand(tau - 1 - delay_a, 2*pe, valid_a, word_a, known_a);
      probe_operand(tau - 1 - delay_b, 2*pe + 1, valid_b, word_b, known_b);
      valid = valid_a && valid_b;
      term = pe_term(word_a, word_b, settings);

      // a word with one valid operand is left to the model
      if (!known_a || !known_b || valid_a != valid_b) begin
        probe_accumulator_known[pe] = 1'b0;
        probe_result_known[pe] = 1'b0;
        any_valid = 1'b1;
        continue;
      end

      if (!settings[PE_ACCUMULATE_BIT]) begin
        if (valid) begin
          probe_accumulator[pe] = wrap_accumulator(term);
          probe_accumulator_known[pe] = 1'b1;
        end
      end
      else if (first_word && !settings[PE_CONTINUE_BIT]) begin
        probe_accumulator[pe] = valid ? wrap_accumulator(term) : 0;
        probe_accumulator_known[pe] = 1'b1;
      end
      else if (valid) begin
        probe_accumulator[pe] = wrap_accumulator(probe_accumulator[pe] + term);
      end

      if (valid) begin
        probe_result[pe] = output_stage(probe_accumulator[pe], int'(settings[PE_SHIFT_LSB +: SHIFT_WIDTH]));
        probe_result_known[pe] = probe_accumulator_known[pe];
        any_valid = 1'b1;
      end
    end

    all_known = probe_result_known[0] && probe_result_known[1];
    if (probe_check && any_valid && all_known) begin
      logic [31:0] expected;
      logic [31:0] seen;
      expected = {probe_result[0], probe_result[1]};
      seen = out_data[32*probe_lane +: 32];
      probe_checked++;
      check(out_valid[probe_lane] && seen == expected,
            $sformatf("probe: lane %0d at edge %0d valid %0b word %08h, expected %08h (operand edge %0d)",
                      probe_lane, tau + PROBE_LATENCY, out_valid[probe_lane], seen, expected, tau));
    end
  endtask

  // egress monitor

  bit compare_enable = 1'b0;
  bit rp_compare_enable = 1'b0;
  logic [127:0] previous_out_data = '0;
  logic [3:0] forbidden_lanes = '0;
  int forbidden_checked = 0;
  int lane_words[LANES] = '{0, 0, 0, 0};
  int latency_max = 0;
  int latency_min = NEVER;
  int lost_samples = 0;
  int tagged_checked = 0;
  int route_expect[int];
  int valid_expect[int];
  int window_start = NEVER;
  int window_end = NEVER;
  longint window_macs = 0;
  longint window_accepted = 0;
  longint window_expected_accepted = 0;
  longint window_out_words = 0;
  int window_mac_step_min = NEVER;
  logic [63:0] previous_mac_count = '0;
  real peak_start_ns = 0.0;
  real peak_end_ns = 0.0;

  task automatic report_mismatch(int edge_number, int lane);
    mismatches++;
    if (mismatches <= 8)
      $display("MISMATCH %0.3f ns edge %0d lane %0d: out_valid dut %0b model %0b, out_data dut %08h model %08h",
               $realtime, edge_number, lane, out_valid[lane], model_out_valid[lane],
               out_data[32*lane +: 32], model_out_data[32*lane +: 32]);
    errors++;
  endtask

  task automatic check_tagged(int edge_number, int lane);
    logic [31:0] word;
    int position;

    word = out_data[32*lane +: 32];
    position = -1;
    for (int i = 0; i < lane_queue[lane].size(); i++) begin
      if (lane_queue[lane][i].word == word) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("lane %0d: word %08h at edge %0d was never sent on that lane", lane, word, edge_number));
      return;
    end
    if (position > 0) begin
      lost_samples += position;
      fail($sformatf("lane %0d: %0d samples lost before edge %0d", lane, position, edge_number));
    end
    for (int i = 0; i < position; i++) void'(lane_queue[lane].pop_front());
    begin
      sample_t sample;
      int latency;
      sample = lane_queue[lane].pop_front();
      latency = edge_number + 1 - sample.accept_edge;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      tagged_checked++;
    end
  endtask

  always @(negedge clk) begin
    int n;
    n = edge_count;

    if (compare_enable) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] word;
        logic [31:0] previous;
        word = out_data[32*lane +: 32];
        previous = previous_out_data[32*lane +: 32];

        if (out_valid[lane] !== model_out_valid[lane] || word !== model_out_data[32*lane +: 32])
          report_mismatch(n, lane);

        if (core_in_reset(n))
          check(!out_valid[lane] && word == '0,
                $sformatf("lane %0d not cleared in reset at edge %0d: valid %0b word %08h",
                          lane, n, out_valid[lane], word));
        else if (!out_valid[lane] && word != previous)
          fail($sformatf("lane %0d word changed from %08h to %08h with out_valid low at edge %0d",
                         lane, previous, word, n));

        if (forbidden_lanes[lane]) begin
          forbidden_checked++;
          check(!out_valid[lane] && word == '0,
                $sformatf("egress lane %0d must stay silent: valid %0b word %08h at edge %0d",
                          lane, out_valid[lane], word, n));
        end

        if (out_valid[lane]) begin
          lane_words[lane]++;
          if (tag_check) check_tagged(n, lane);
        end
      end

      if (valid_expect.exists(n)) begin
        check(out_valid[valid_expect[n] / 2] == valid_expect[n][0],
              $sformatf("out_valid[%0d] is %0b at edge %0d, expected %0b",
                        valid_expect[n] / 2, out_valid[valid_expect[n] / 2], n, valid_expect[n][0]));
        valid_expect.delete(n);
      end

      if (route_expect.exists(n)) begin
        check(out_valid[0] && int'(out_data[31:30]) == route_expect[n],
              $sformatf("route at edge %0d: lane 0 valid %0b carries input lane %0d, expected %0d",
                        n, out_valid[0], out_data[31:30], route_expect[n]));
        route_expect.delete(n);
      end

      if (n == window_start) begin
        window_macs = -longint'(mac_count);
        window_accepted = -longint'(accepted_count);
        window_expected_accepted = -expected_accepted;
        window_out_words = 0;
        peak_start_ns = last_edge_time;
        $display("FIGURE peak_start_ns %0.3f", peak_start_ns);
      end
      else if (n > window_start && n <= window_end) begin
        int step;
        window_out_words += $countones(out_valid);
        step = int'(mac_count - previous_mac_count);
        if (step < window_mac_step_min) window_mac_step_min = step;
        if (n == window_end) begin
          window_macs += longint'(mac_count);
          window_accepted += longint'(accepted_count);
          window_expected_accepted += expected_accepted;
          peak_end_ns = last_edge_time;
          $display("FIGURE peak_end_ns %0.3f", peak_end_ns);
        end
      end
    end

    if (n > PROBE_LATENCY) probe_step(n - PROBE_LATENCY);
    previous_out_data = out_data;
    previous_mac_count = mac_count;
  end

  // LANE_STATUS as the specification defines it, after each edge

  logic [31:0] lane_status_value = '0;
  logic [31:0] lane_status_after[int];
  logic [31:0] status_clears[int];
  logic [3:0] egress_before = '0;

  always @(negedge clk) begin
    int n;
    n = edge_count;
    if (core_in_reset(n)) lane_status_value = '0;
    else begin
      if (status_clears.exists(n)) lane_status_value &= ~status_clears[n];
      if (lanes_driven.exists(n - 1) && !core_in_reset(n - 1)) lane_status_value[3:0] |= lanes_driven[n - 1];
      lane_status_value[11:8] |= egress_before;
    end
    status_clears.delete(n);
    lane_status_after[n] = lane_status_value;
    lane_status_after.delete(n - 1024);
    lanes_driven.delete(n - 1024);
    egress_before = out_valid;
  end

  // register port

  bit rdata_known = 1'b0;
  logic [31:0] rp_result = '0;
  bit rp_aborted = 1'b0;
  int rp_predicted_c1 = 0;
  int rp_take_edge = 0;
  real rp_settle_until = 0.0;
  event rp_announced;
  event rp_raised;

  always @(negedge clk_rp) begin
    if (rp_compare_enable) begin
      if (rp_ack !== model_rp_ack) begin
        mismatches++;
        errors++;
        if (mismatches <= 8)
          $display("MISMATCH %0.3f ns clk_rp edge %0d: rp_ack dut %0b model %0b",
                   $realtime, rp_edge_count, rp_ack, model_rp_ack);
      end
      if (rdata_known && rp_rdata !== model_rp_rdata) begin
        mismatches++;
        errors++;
        if (mismatches <= 8)
          $display("MISMATCH %0.3f ns clk_rp edge %0d: rp_rdata dut %08h model %08h",
                   $realtime, rp_edge_count, rp_rdata, model_rp_rdata);
      end
      if (port_in_reset(rp_edge_count))
        check(!rp_ack, $sformatf("rp_ack high in register-port reset at clk_rp edge %0d", rp_edge_count));
    end
  end

  // a timed request is taken at the next clk_rp edge (P), and c1 is the first clk edge after P
  // a lead of n announces P and c1 n clk_rp cycles before the request is raised
  task automatic rp_access(bit write, logic [15:0] address, logic [31:0] data, bit timed, int lead = 0);
    int waited;
    int resets_seen;
    real take_time;

    rp_aborted = 1'b0;
    if (timed && $realtime < rp_settle_until) #(rp_settle_until - $realtime);
    @(posedge clk_rp);
    #(rp_period / 4.0);
    waited = 0;
    while (rp_ack || !rst_rp_n) begin
      @(posedge clk_rp);
      #(rp_period / 4.0);
      if (++waited > 400) begin
        fail("register port never became idle");
        rp_aborted = 1'b1;
        return;
      end
    end

    rp_take_edge = rp_edge_count + 1 + lead;
    take_time = $realtime + (0.75 + lead) * rp_period;
    rp_predicted_c1 = edge_count + 1 + int'($floor((take_time - last_edge_time) / clk_period));
    ->rp_announced;
    repeat (lead) begin
      @(posedge clk_rp);
      #(rp_period / 4.0);
    end

    rp_req = 1'b1;
    rp_we = write;
    rp_addr = address;
    rp_wdata = write ? data : $urandom;
    resets_seen = port_resets;
    ->rp_raised;

    // a requester reset with its port drops the request
    waited = 0;
    forever begin
      @(posedge clk_rp);
      #(rp_period / 4.0);
      if (!rst_rp_n || port_resets != resets_seen) begin
        rp_req = 1'b0;
        rp_aborted = 1'b1;
        break;
      end
      if (rp_ack) break;
      if (++waited > 400) begin
        fail($sformatf("no acknowledge for the %s of %04h", access_name(write), address));
        rp_req = 1'b0;
        rp_aborted = 1'b1;
        break;
      end
    end

    if (!rp_aborted) begin
      rp_result = rp_rdata;
      if (!write) rdata_known = 1'b1;
      rp_req = 1'b0;
      waited = 0;
      while (rp_ack && rst_rp_n) begin
        @(posedge clk_rp);
        #(rp_period / 4.0);
        if (++waited > 400) begin
          fail("rp_ack never fell");
          break;
        end
      end
    end
    rp_settle_until = $realtime + 8.0 * clk_period + 3.0 * rp_period;
  endtask

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    rp_access(1'b1, address, data, 1'b0);
    if (address == ADDR_SEQUENCE && !rp_aborted) begin
      sequence_value = data & SEQUENCE_MASK;
      sequence_written = 1'b1;
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    rp_access(1'b0, address, '0, 1'b0);
    data = rp_result;
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    check(!rp_aborted && data == expected,
          $sformatf("%s: read %04h returned %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [31:0] status_expected();
    return {13'd0, 3'(status_step), 16'(status_count)};
  endfunction

  task automatic expect_status(string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (status_step_ambiguous) begin
      check(!rp_aborted && data[15:0] == 16'(status_count),
            $sformatf("%s: STATUS %08h, expected strobe count %0d", what, data, status_count));
    end
    else begin
      check(!rp_aborted && data == status_expected(),
            $sformatf("%s: STATUS %08h, expected %08h", what, data, status_expected()));
    end
  endtask

  task automatic write_context(int tile, int shadow, int word, logic [31:0] data);
    rp_access(1'b1, config_address(tile, shadow, word), data, 1'b0);
    if (tile == PROBE_TILE && shadow < 3 && word < 3 && !rp_aborted) probe_shadows[shadow][word] = data;
  endtask

  task automatic write_context_timed(int tile, int shadow, int word, logic [31:0] data);
    rp_access(1'b1, config_address(tile, shadow, word), data, 1'b1);
    if (tile == PROBE_TILE && shadow < 3 && word < 3 && !rp_aborted) probe_shadows[shadow][word] = data;
  endtask

  // LANE_STATUS accesses performed at c1 + 3, with samples on the given lanes some edges before
  task automatic lane_status_access(bit write, logic [31:0] data, logic [3:0] lanes, int sample_offset,
                                    output int perform_edge);
    fork
      rp_access(write, LANE_STATUS_ADDRESS, data, 1'b1, 2);
      begin
        @(rp_announced);
        perform_edge = rp_predicted_c1 + 3;
        if (write) status_clears[perform_edge] = data;
        if (lanes != 0) lane_schedule[perform_edge - sample_offset] = lanes;
      end
    join
  endtask

  task automatic clear_lane_status(logic [31:0] data);
    int perform_edge;
    lane_status_access(1'b1, data, 4'h0, 0, perform_edge);
  endtask

  // a read returns the bits from after the edge before the one that performs it
  task automatic check_lane_read(int perform_edge, string what);
    logic [31:0] tracked;
    tracked = lane_status_after.exists(perform_edge - 1) ? lane_status_after[perform_edge - 1] : 32'hxxxx_xxxx;
    check(!rp_aborted && rp_result == tracked,
          $sformatf("%s: LANE_STATUS read at edge %0d returned %08h, bench expected %08h",
                    what, perform_edge, rp_result, tracked));
  endtask

  task automatic read_lane_status(string what, output logic [31:0] data);
    int perform_edge;
    lane_status_access(1'b0, 32'h0, 4'h0, 0, perform_edge);
    check_lane_read(perform_edge, what);
    data = rp_result;
  endtask

  task automatic expect_lane_status(logic [31:0] expected, string what);
    logic [31:0] data;
    read_lane_status(what, data);
    check(data == expected, $sformatf("%s: LANE_STATUS %08h, expected %08h", what, data, expected));
  endtask

  // one sample on each lane of the mask, then long enough for it to leave the egress
  task automatic send_samples(logic [3:0] lanes);
    lane_schedule[edge_count + 2] = lanes;
    core_cycles(12);
  endtask

  task automatic strobe_soon();
    int edge_number;
    edge_number = edge_count + 2;
    strobe_schedule[edge_number] = 1'b1;
    wait_edge(edge_number + 8);
  endtask

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_first.push_back(edge_count + 4);
    reset_last.push_back(NEVER);
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_e0 = edge_count + 1;
    reset_last[reset_last.size() - 1] = core_e0 + 4;
  endtask

  task automatic core_reset(int low_edges);
    @(posedge clk);
    #(clk_period / 8.0);
    core_reset_assert();
    core_cycles(low_edges);
    core_reset_release();
  endtask

  task automatic port_reset_assert();
    rst_rp_n = 1'b0;
    port_resets++;
    rp_reset_first.push_back(rp_edge_count + 1);
    rp_reset_last.push_back(NEVER);
  endtask

  task automatic port_reset_release();
    rst_rp_n = 1'b1;
    port_p0 = rp_edge_count + 1;
    rp_reset_last[rp_reset_last.size() - 1] = port_p0 + 1;
  endtask

  task automatic port_reset(int low_edges);
    @(posedge clk_rp);
    #(rp_period / 8.0);
    port_reset_assert();
    rp_cycles(low_edges);
    port_reset_release();
  endtask

  task automatic power_up();
    reset_first.push_back(0);
    reset_last.push_back(NEVER);
    rp_reset_first.push_back(0);
    rp_reset_last.push_back(NEVER);
    rp_cycles(3);
    port_reset_release();
    core_cycles(1);
    core_reset_release();

    // rp_req stays low while both acknowledge synchronizers settle
    rp_cycles(12);
    if (edge_count < core_e0 + 6) wait_edge(core_e0 + 6);
    compare_enable = 1'b1;
    rp_compare_enable = 1'b1;
    accepted_base = accepted_count;
    expected_accepted = 0;
  endtask

  // contexts

  function automatic logic [31:0] passthrough_switch(int column);
    case (column)
      0: return switch_word(SOURCE_IDLE, SOURCE_SOUTH, SOURCE_IDLE, SOURCE_NORTH, 0, 0, 0, 0);
      1: return switch_word(SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, SOURCE_IDLE, 0, 0, 0, 0);
      2: return switch_word(SOURCE_EAST, SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, 0, 0, 0, 0);
      default: return switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, 0, 0, 0, 0);
    endcase
  endfunction

  task automatic configure_passthrough(int shadow);
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < COLUMNS; column++)
        write_context(tile_index(row, column), shadow, WORD_SWITCH, passthrough_switch(column));
  endtask

  // lanes 0 and 1 reach the west and east inputs of u_tile_r0_c2
  task automatic configure_row0_feed(int shadow);
    write_context(tile_index(0, 0), shadow, WORD_SWITCH, passthrough_switch(0));
    write_context(tile_index(0, 1), shadow, WORD_SWITCH, passthrough_switch(1));
    write_context(tile_index(0, 3), shadow, WORD_SWITCH, passthrough_switch(3));
  endtask

  function automatic logic [31:0] workload_switch(int column, int shadow);
    logic [2:0] north, east, south, west;
    case (column)
      0: begin
        north = SOURCE_PAIR;
        east = SOURCE_SOUTH;
        south = SOURCE_PAIR_SWAPPED;
        west = SOURCE_NORTH;
      end
      1: begin
        north = SOURCE_WEST;
        east = SOURCE_WEST;
        south = SOURCE_EAST;
        west = SOURCE_EAST;
      end
      default: begin
        north = SOURCE_EAST;
        east = SOURCE_WEST;
        south = SOURCE_WEST;
        west = SOURCE_EAST;
      end
    endcase

    // shadow 0 sends the pair words of columns 2 and 3 to the egress, shadow 1 those of columns 0 and 1
    if (shadow == 0 && column == 2) south = SOURCE_PAIR;
    if (shadow == 0 && column == 3) west = SOURCE_PAIR;
    if (shadow == 1 && column == 1) east = SOURCE_PAIR;
    if (shadow == 1 && column == 0) west = SOURCE_PAIR;
    return switch_word(north, east, south, west, SOURCE_WEST, SOURCE_EAST, SOURCE_EAST, SOURCE_WEST);
  endfunction

  function automatic logic [2:0] random_operand_source();
    case ($urandom_range(11, 0))
      0, 1, 2, 3: return SOURCE_WEST;
      4, 5, 6: return SOURCE_EAST;
      7: return SOURCE_NORTH;
      8: return SOURCE_SOUTH;
      9: return SOURCE_PAIR;
      10: return SOURCE_PAIR_SWAPPED;
      default: return $urandom_range(1, 0) ? SOURCE_IDLE : SOURCE_IDLE_ALT;
    endcase
  endfunction

  // the workload's routes, which bring every tile's pair word to the egress, with random operands
  function automatic logic [31:0] routed_switch(int column, int shadow);
    logic [31:0] word;
    word = workload_switch(column, shadow);
    for (int port = 0; port < 4; port++)
      if (word[4*port +: 3] == SOURCE_PAIR && $urandom_range(1, 0)) word[4*port +: 3] = SOURCE_PAIR_SWAPPED;
    for (int operand = 0; operand < PE_OPERANDS; operand++)
      word[4*(OUT_PE0_A + operand) +: 3] = random_operand_source();
    word[3] = $urandom_range(1, 0);
    word[31] = $urandom_range(1, 0);
    return word;
  endfunction

  function automatic logic [31:0] random_context_word(int word);
    logic [31:0] data;
    data = $urandom;
    if (word == WORD_PE && $urandom_range(3, 0) != 0) begin
      data[PE_MULTIPLY_BIT] = 1'b1;
      data[16 + PE_MULTIPLY_BIT] = 1'b1;
    end
    return data;
  endfunction

  // tests

  task automatic finish_tagged(string what);
    int remaining;
    core_cycles(16);
    remaining = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      remaining += lane_queue[lane].size();
      lane_queue[lane].delete();
    end
    if (remaining > 0) fail($sformatf("%s: %0d tagged samples never left the egress", what, remaining));
    lost_samples += remaining;
    tag_check = 1'b0;
  endtask

  task automatic run_tagged_stream(int full_cycles, int random_cycles, int percent);
    traffic_mode = TRAFFIC_TAGGED;
    lane_percent = '{100, 100, 100, 100};
    tag_check = 1'b1;
    core_cycles(full_cycles);
    lane_percent = '{percent, percent, percent, percent};
    core_cycles(random_cycles);
    traffic_mode = TRAFFIC_IDLE;
  endtask

  task automatic test_workload();
    logic [1:0] steps[8];
    int shift;
    int first_strobe;
    real macs, samples_in, samples_out;
    int cycles;

    for (int tile = 0; tile < TILES; tile++) begin
      for (int shadow = 0; shadow < 3; shadow++) begin
        shift = 17 + (tile + shadow) % 5;
        write_context(tile, shadow, WORD_SWITCH, workload_switch(tile % COLUMNS, shadow));
        write_context(tile, shadow, WORD_PE,
                      pe_word(pe_half(shift, 1, 0, 1, 1, 0), pe_half(shift, 1, 1, 0, 1, shadow == 2)));
      end
      write_context(tile, 1, WORD_DELAY, delay_word($urandom_range(8, 0), $urandom_range(8, 0),
                                                    $urandom_range(8, 0), $urandom_range(8, 0)));
    end
    steps = '{2'd0, 2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 2));
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));

    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b0;
    lane_percent = '{100, 100, 100, 100};
    core_cycles(8);
    first_strobe = edge_count + 4;
    strobe_base = first_strobe;
    strobe_interval = 64;

    window_start = first_strobe + 64;
    window_end = window_start + 2048;
    wait_edge(window_end + 2);
    strobe_interval = 0;
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(20);

    cycles = window_end - window_start;
    macs = real'(window_macs) / cycles;
    samples_in = real'(window_accepted) / cycles;
    samples_out = real'(window_out_words) / cycles;
    $display("FIGURE macs_per_cycle %0.3f", macs);
    $display("FIGURE samples_in_per_cycle %0.3f", samples_in);
    $display("FIGURE samples_out_per_cycle %0.3f", samples_out);
    check(macs >= 32.0, $sformatf("macs per cycle %0.3f below 32 (fewest in one cycle %0d)", macs, window_mac_step_min));
    check(samples_in >= 4.0, $sformatf("samples in per cycle %0.3f below 4", samples_in));
    check(samples_out >= 4.0, $sformatf("samples out per cycle %0.3f below 4", samples_out));
    check(window_accepted == window_expected_accepted,
          $sformatf("model accepted %0d samples in the window, the bench offered %0d",
                    window_accepted, window_expected_accepted));
    check(swap_count >= 32, $sformatf("only %0d swaps", swap_count));
    check(window_mac_step_min >= 32, $sformatf("only %0d MACs in one cycle of the window", window_mac_step_min));
  endtask

  task automatic test_passthrough();
    logic [1:0] steps[8];

    configure_passthrough(0);
    for (int tile = 0; tile < TILES; tile++) begin
      write_context(tile, 3, WORD_SWITCH, 32'h0);
      write_context(tile, 0, 4 + tile, 32'h0);
    end
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));

    // the reset value of SEQUENCE, written to release the strobes
    write_register(ADDR_SEQUENCE, 32'h0);
    strobe_soon();

    // strobes swap in the same routes or name shadow 3, and must not disturb the stream
    steps = '{2'd0, 2'd3, 2'd0, 2'd3, 2'd3, 2'd0, 2'd3, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 7));
    strobe_base = edge_count + 3;
    strobe_interval = 50;
    run_tagged_stream(1200, 600, 70);
    strobe_interval = 0;
    finish_tagged("passthrough");

    $display("FIGURE passthrough_cycles %0d", latency_max);
    $display("FIGURE lost_samples %0d", lost_samples);
    check(latency_max <= 7, $sformatf("pass-through latency %0d above 7", latency_max));
    check(latency_max == 5 && latency_min == 5,
          $sformatf("pass-through latency from %0d to %0d cycles, specified 5", latency_min, latency_max));
    for (int lane = 0; lane < LANES; lane++)
      check(lane_words[lane] > 1000, $sformatf("only %0d words on lane %0d", lane_words[lane], lane));
    expect_status("after the pass-through stream");
  endtask

  task automatic test_egress_enable();
    int lane3_before;
    int perform_edge;

    configure_row0_feed(0);
    write_context(tile_index(0, 2), 0, WORD_SWITCH,
                  switch_word(SOURCE_PAIR, SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE,
                              SOURCE_WEST, SOURCE_WEST, SOURCE_WEST, SOURCE_EAST));
    write_context(tile_index(0, 2), 0, WORD_PE,
                  pe_word(pe_half(20, 1, 0, 1, 1, 0), pe_half(20, 1, 1, 0, 1, 0)));
    write_context(tile_index(1, 2), 0, WORD_SWITCH,
                  switch_word(SOURCE_PAIR, SOURCE_IDLE, SOURCE_PAIR_SWAPPED, SOURCE_IDLE,
                              SOURCE_SOUTH, SOURCE_SOUTH, SOURCE_NORTH, SOURCE_NORTH));
    write_context(tile_index(1, 2), 0, WORD_PE,
                  pe_word(pe_half(2, 0, 0, 0, 1, 0), pe_half(2, 0, 1, 0, 1, 0)));
    write_register(ADDR_LANE_CONTROL, lane_control(4'b0011, 4'b1000));
    write_register(ADDR_SEQUENCE, 32'h0);

    traffic_mode = TRAFFIC_PROBE;
    corner_data = 1'b1;
    lane_percent = '{85, 85, 50, 50};
    strobe_soon();
    strobe_base = edge_count + 2;
    strobe_interval = 64;
    forbidden_lanes = 4'b0111;
    core_cycles(700);
    check(lane_words[3] > 300, $sformatf("only %0d results on lane 3", lane_words[3]));
    lane3_before = lane_words[3];

    // enable lane 1 while its link carries a word every cycle
    lane_percent = '{100, 100, 50, 50};
    core_cycles(20);
    fork
      rp_access(1'b1, ADDR_LANE_CONTROL, lane_control(4'b0011, 4'b1010), 1'b1);
      begin
        @(rp_raised);
        perform_edge = rp_predicted_c1 + 3;
        valid_expect[perform_edge] = 2;
        valid_expect[perform_edge + 1] = 3;
        wait_edge(perform_edge - 2);
        forbidden_lanes = 4'b0101;
      end
    join
    check(lane_words[1] > 0, "lane 1 never carried a word after its enable was set");
    probe_lane = 1;
    probe_check = 1'b1;
    lane_percent = '{85, 85, 50, 50};
    core_cycles(500);
    probe_check = 1'b0;
    strobe_interval = 0;
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(20);
    check(probe_checked > 300, $sformatf("only %0d lane 1 words checked", probe_checked));
    check(lane_words[3] > lane3_before, "lane 3 stopped");
    check(forbidden_checked > 2000, $sformatf("only %0d disabled-lane cycles checked", forbidden_checked));
    $display("egress enable: lane 1 enabled by the write performed at edge %0d", perform_edge);
  endtask

  // one phase of full-scale terms on lanes 0 and 1, result checked on lane 0 after it settles
  task automatic full_scale_phase(int terms, logic [31:0] expected, string what, bit strobe);
    int start;
    start = edge_count + 2;
    if (strobe) strobe_schedule[start] = 1'b1;
    burst_word = FULL_SCALE;
    burst_start = start + 2;
    burst_length = terms;
    wait_edge(burst_start + terms + 24);
    check(out_data[31:0] == expected,
          $sformatf("%s: lane 0 holds %08h, expected %08h", what, out_data[31:0], expected));
    $display("accumulation %s: %08h", what, out_data[31:0]);
  endtask

  task automatic test_accumulate();
    logic [1:0] steps[8];
    logic [31:0] switch_value;

    for (int shadow = 0; shadow < 3; shadow++) configure_row0_feed(shadow);
    switch_value = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_PAIR, SOURCE_IDLE,
                               SOURCE_WEST, SOURCE_WEST, SOURCE_WEST, SOURCE_WEST);
    for (int shadow = 0; shadow < 3; shadow++) begin
      write_context(PROBE_TILE, shadow, WORD_SWITCH, switch_value);
      write_context(PROBE_TILE, shadow, WORD_PE,
                    pe_word(pe_half(24, 1, 1, 0, 1, shadow == 2), pe_half(23, 1, 1, 0, 1, shadow == 2)));
    end
    write_register(ADDR_LANE_CONTROL, lane_control(4'b0011, 4'b0001));

    // the feed tiles take their routes from this first swap
    write_register(ADDR_SEQUENCE, 32'h0);
    strobe_soon();
    steps = '{2'd0, 2'd0, 2'd1, 2'd3, 2'd2, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 4));

    traffic_mode = TRAFFIC_PROBE;
    lane_percent = '{0, 0, 30, 30};
    probe_lane = 0;
    probe_check = 1'b1;

    // 255 x 2^31 = 32640 x 2^24; 2^39 wraps to -2^39
    full_scale_phase(255, 32'h7f80_7fff, "255 terms", 1'b1);
    full_scale_phase(256, 32'h8000_8000, "256 terms", 1'b1);
    full_scale_phase(100, 32'h3200_6400, "100 terms", 1'b1);
    full_scale_phase(50, 32'h4b00_7fff, "150 terms across a shadow 3 step", 1'b1);
    full_scale_phase(50, 32'h6400_7fff, "200 terms across a continued phase", 1'b1);
    full_scale_phase(1, 32'h0080_0100, "one term in a new phase", 1'b1);
    expect_status("after the accumulations");
    check(status_count == 7, $sformatf("bench counted %0d strobes", status_count));

    // shift, round and saturate over every shift value
    write_register(ADDR_SEQUENCE, 32'h0);
    corner_data = 1'b1;
    burst_length = 0;
    for (int i = 0; i < 16; i++) begin
      logic [15:0] pe0, pe1;
      bit accumulate;
      accumulate = (i % 3 == 2);
      pe0 = pe_half(2 * i, $urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0),
                    accumulate, $urandom_range(1, 0));
      pe1 = pe_half(2 * i + 1, $urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0),
                    accumulate, $urandom_range(1, 0));
      if (i % 4 == 1) begin
        int delay;
        delay = (i == 13) ? 12 : $urandom_range(8, 0);
        write_context(PROBE_TILE, 0, WORD_DELAY,
                      delay_word(delay, delay, $urandom_range(15, 0), $urandom_range(15, 0)));
        write_context(PROBE_TILE, 0, WORD_SWITCH,
                      switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_PAIR, SOURCE_IDLE,
                                  SOURCE_WEST, SOURCE_EAST, SOURCE_EAST, SOURCE_WEST));
      end
      write_context(PROBE_TILE, 0, WORD_PE, pe_word(pe0, pe1));
      lane_percent = '{(i % 2 == 0) ? 100 : 80, 0, 30, 30};
      strobe_soon();
      core_cycles(40);
    end
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(30);
    probe_check = 1'b0;
    check(probe_checked > 600, $sformatf("only %0d probe words checked", probe_checked));
    $display("accumulate: %0d pair words checked against the bench's own arithmetic", probe_checked);
  endtask

  // with the pass-through routes a sample taken at edge t sets its ingress bit at t + 1 and
  // its egress bit at t + 5
  task automatic lane_status_collisions();
    int perform_edge;
    logic [31:0] expected;

    write_register(ADDR_SEQUENCE, 32'h0);
    configure_passthrough(0);
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    strobe_soon();

    // clear of every bit performed d edges after a sample on lanes 0 and 2
    for (int d = 0; d <= 7; d++) begin
      send_samples(4'hf);
      lane_status_access(1'b1, LANE_STATUS_MASK, 4'b0101, d, perform_edge);
      expected = lane_status((d <= 1) ? 4'b0101 : 4'b0000, (d <= 5) ? 4'b0101 : 4'b0000);
      expect_lane_status(expected, $sformatf("clear %0d edges after a sample", d));
    end

    // read performed d edges after a sample on lanes 1 and 3
    for (int d = 1; d <= 7; d++) begin
      clear_lane_status(LANE_STATUS_MASK);
      lane_status_access(1'b0, 32'h0, 4'b1010, d, perform_edge);
      check_lane_read(perform_edge, $sformatf("read %0d edges after a sample", d));
      expected = lane_status((d >= 2) ? 4'b1010 : 4'b0000, (d >= 6) ? 4'b1010 : 4'b0000);
      check(rp_result == expected, $sformatf("read %0d edges after a sample: LANE_STATUS %08h, expected %08h",
                                             d, rp_result, expected));
    end
    core_cycles(10);
  endtask

  // first SEQUENCE write after a core reset, performed at c1 + 3, against a strobe at c1 + offset,
  // where offset 0 puts strobes at both c1 + 3 and c1 + 4
  // shadow 0 brings lane 0 to the egress and shadow 1 lane 1
  task automatic first_sequence_collisions();
    logic [31:0] routes[2];
    int offsets[7];
    int strobe_edge;
    bit taken;

    routes[0] = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, 0, 0, 0, 0);
    routes[1] = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, SOURCE_IDLE, 0, 0, 0, 0);
    offsets = '{1, 2, 3, 4, 5, 6, 0};
    traffic_mode = TRAFFIC_TAGGED;
    lane_percent = '{100, 100, 100, 100};
    foreach (offsets[i]) begin
      core_reset(3);
      for (int shadow = 0; shadow < 2; shadow++) begin
        configure_row0_feed(shadow);
        write_context(PROBE_TILE, shadow, WORD_SWITCH, routes[shadow]);
      end
      write_register(ADDR_LANE_CONTROL, lane_control(4'b0011, 4'b0001));

      // a strobe up to the write's own edge swaps nothing, and a later one takes shadow 1 from the new contents
      taken = (offsets[i] == 0 || offsets[i] >= 4);
      forbidden_lanes = taken ? 4'h0 : 4'b0001;
      fork
        rp_access(1'b1, ADDR_SEQUENCE, 32'h1, 1'b1);
        begin
          @(rp_raised);
          strobe_edge = rp_predicted_c1 + ((offsets[i] == 0) ? 4 : offsets[i]);
          strobe_schedule[strobe_edge] = 1'b1;
          if (offsets[i] == 0) strobe_schedule[strobe_edge - 1] = 1'b1;
          pending_sequence[rp_predicted_c1 + 3] = 32'h1;
          if (taken) route_expect[strobe_edge + 9] = 1;
        end
      join
      wait_until_edge(strobe_edge + 12);
      forbidden_lanes = 4'h0;
      expect_status($sformatf("first SEQUENCE write with a strobe at c1 + %0d", offsets[i]));
      check(status_count == (taken ? 1 : 0),
            $sformatf("first SEQUENCE write with a strobe at c1 + %0d: bench counted %0d strobes",
                      offsets[i], status_count));

      // the next strobe is the first one taken
      if (!taken) begin
        strobe_edge = edge_count + 2;
        strobe_schedule[strobe_edge] = 1'b1;
        route_expect[strobe_edge + 8] = 1;
        wait_edge(strobe_edge + 10);
        expect_status($sformatf("strobe after the first SEQUENCE write, held strobe at c1 + %0d", offsets[i]));
        check(status_count == 1, $sformatf("bench counted %0d strobes after the first SEQUENCE write", status_count));
      end
    end
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);
  endtask

  task automatic test_collisions();
    logic [31:0] route_west, route_east, route_north;
    logic [31:0] routes[3];
    logic [1:0] steps[8];
    int strobe_edge;
    int offset;
    int current, next;
    logic [31:0] data;

    route_west = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, 0, 0, 0, 0);
    route_east = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, SOURCE_IDLE, 0, 0, 0, 0);
    route_north = switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_NORTH, SOURCE_IDLE, 0, 0, 0, 0);
    routes = '{route_west, route_east, route_north};

    // lanes 0, 1 and 2 reach the west, east and north inputs of u_tile_r0_c2
    for (int shadow = 0; shadow < 3; shadow++) begin
      configure_row0_feed(shadow);
      write_context(tile_index(1, 0), shadow, WORD_SWITCH, passthrough_switch(0));
      write_context(tile_index(1, 1), shadow, WORD_SWITCH, passthrough_switch(1));
      write_context(tile_index(1, 2), shadow, WORD_SWITCH, passthrough_switch(2));
      write_context(PROBE_TILE, shadow, WORD_SWITCH, routes[shadow]);
    end
    write_register(ADDR_LANE_CONTROL, lane_control(4'b0111, 4'b0001));
    write_register(ADDR_SEQUENCE, 32'h0);
    traffic_mode = TRAFFIC_TAGGED;
    lane_percent = '{100, 100, 100, 100};
    strobe_soon();

    // every shadow in turn, one swap on each of three consecutive edges
    steps = '{2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 2));
    core_cycles(4);
    strobe_edge = edge_count + 2;
    for (int i = 0; i < 3; i++) strobe_schedule[strobe_edge + i] = 1'b1;
    route_expect[strobe_edge + 6] = 1;
    route_expect[strobe_edge + 7] = 2;
    route_expect[strobe_edge + 8] = 0;
    route_expect[strobe_edge + 20] = 0;
    wait_edge(strobe_edge + 24);
    expect_status("three strobes on consecutive edges");

    // shadow 3 and words 3 to 15 are ignored
    write_context(PROBE_TILE, 3, WORD_SWITCH, 32'h0);
    for (int word = 3; word < 16; word++) write_context(PROBE_TILE, 0, word, $urandom & 32'hffff_f0ff);
    write_context(PROBE_TILE, 1, 4, 32'h0);
    write_context(PROBE_TILE, 2, 8, 32'h0);
    for (int i = 0; i < 3; i++) begin
      strobe_edge = edge_count + 2;
      strobe_schedule[strobe_edge] = 1'b1;
      route_expect[strobe_edge + 8] = (i + 1) % 3;
      wait_edge(strobe_edge + 10);
    end

    // a step naming shadow 3 advances the step and swaps nothing
    steps = '{2'd0, 2'd3, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 2));
    for (int i = 0; i < 3; i++) begin
      strobe_edge = edge_count + 2;
      strobe_schedule[strobe_edge] = 1'b1;
      route_expect[strobe_edge + 8] = (i == 2) ? 1 : 0;
      wait_edge(strobe_edge + 10);
    end
    expect_status("after a step naming shadow 3");
    check(status_step == 0, "bench sequencer out of step");

    // write and swap of shadow 0 around the same tile edge, new contents from a strobe at c1 + 3
    steps = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 0));
    write_context(PROBE_TILE, 0, WORD_SWITCH, route_west);
    strobe_soon();
    current = 0;
    for (offset = 1; offset <= 6; offset++) begin
      next = (current == 0) ? 1 : 0;
      fork
        write_context_timed(PROBE_TILE, 0, WORD_SWITCH, routes[next]);
        begin
          @(rp_raised);
          strobe_edge = rp_predicted_c1 + offset;
          strobe_schedule[strobe_edge] = 1'b1;
          route_expect[strobe_edge + 9] = (offset >= 3) ? next : current;
        end
      join
      core_cycles(12);
      strobe_edge = edge_count + 2;
      strobe_schedule[strobe_edge] = 1'b1;
      route_expect[strobe_edge + 8] = next;
      wait_edge(strobe_edge + 10);
      current = next;
    end

    // SEQUENCE written around a strobe: the sequencer reads it at the strobe's next edge
    write_context(PROBE_TILE, 0, WORD_SWITCH, route_west);
    for (offset = 1; offset <= 6; offset++) begin
      write_register(ADDR_SEQUENCE, 32'h0);
      strobe_soon();
      fork
        rp_access(1'b1, ADDR_SEQUENCE, 32'h1, 1'b1);
        begin
          @(rp_raised);
          strobe_edge = rp_predicted_c1 + offset;
          strobe_schedule[strobe_edge] = 1'b1;
          pending_sequence[rp_predicted_c1 + 3] = 32'h1;
          if (offset != 3) route_expect[strobe_edge + 9] = (offset >= 4) ? 1 : 0;
        end
      join
      wait_until_edge(strobe_edge + 10);
      if (offset == 3)
        $display("SEQUENCE written at the edge of its strobe: the strobe swapped shadow %0d (route lane %0d)",
                 out_data[31:30], out_data[31:30]);
      check(!status_step_ambiguous, "bench sequencer ambiguous");
    end

    // STATUS read around a strobe: a read at the strobe's edge returns the count before it
    write_register(ADDR_SEQUENCE, 32'h0);
    for (offset = 1; offset <= 4; offset++) begin
      int earlier;
      earlier = status_count;
      fork
        rp_access(1'b0, ADDR_STATUS, 32'h0, 1'b1);
        begin
          @(rp_raised);
          strobe_schedule[rp_predicted_c1 + offset] = 1'b1;
        end
      join
      check(rp_result[15:0] == 16'(earlier + ((offset <= 1) ? 1 : 0)),
            $sformatf("STATUS read with a strobe at c1 + %0d returned count %0d, %0d before the strobe",
                      offset, rp_result[15:0], earlier));
    end

    // strobes during a core reset are ignored
    strobe_percent = 100;
    core_reset(12);
    wait_edge(core_e0 + 4);
    strobe_percent = 0;
    core_cycles(4);
    expect_status("after strobes during a reset");
    expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE after a reset");
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);
    first_sequence_collisions();
    lane_status_collisions();
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic [15:0] unused[$];

    unused = '{16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0010, 16'h00ff, 16'h0100, 16'h0fff,
               16'h1200, 16'h1201, 16'h13ff, 16'h2000, 16'h2001, 16'h4002, 16'h8000, 16'hffff};

    expect_register(ADDR_LANE_CONTROL, 32'h0, "LANE_CONTROL after reset");
    expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_register(LANE_STATUS_ADDRESS, 32'h0, "LANE_STATUS after reset");
    foreach (unused[i]) expect_register(unused[i], 32'h0, "unused address");

    write_register(ADDR_LANE_CONTROL, 32'hffff_ffff);
    expect_register(ADDR_LANE_CONTROL, LANE_CONTROL_MASK, "LANE_CONTROL all ones");
    write_register(ADDR_SEQUENCE, 32'hffff_ffff);
    expect_register(ADDR_SEQUENCE, SEQUENCE_MASK, "SEQUENCE all ones");
    for (int i = 0; i < 3; i++) begin
      data = $urandom;
      write_register(ADDR_LANE_CONTROL, data);
      expect_register(ADDR_LANE_CONTROL, data & LANE_CONTROL_MASK, "LANE_CONTROL read-back");
      data = $urandom;
      write_register(ADDR_SEQUENCE, data);
      expect_register(ADDR_SEQUENCE, data & SEQUENCE_MASK, "SEQUENCE read-back");
    end

    // later of two writes holds
    write_register(ADDR_LANE_CONTROL, 32'h0000_0a05);
    write_register(ADDR_LANE_CONTROL, 32'h0000_050a);
    write_register(ADDR_SEQUENCE, 32'h0005_1234);
    write_register(ADDR_SEQUENCE, 32'h0002_4321);

    // read-only and unused addresses ignore writes
    write_register(ADDR_STATUS, 32'hffff_ffff);
    foreach (unused[i]) write_register(unused[i], 32'hffff_ffff);
    expect_register(ADDR_LANE_CONTROL, 32'h0000_050a, "LANE_CONTROL after ignored writes");
    expect_register(ADDR_SEQUENCE, 32'h0002_4321, "SEQUENCE after ignored writes");
    expect_status("STATUS after a write to it");
    for (int i = 0; i < 4; i++) begin
      logic [15:0] address;
      address = ADDR_CONFIG_BASE + 16'($urandom_range(511, 0));
      if (i == 0) address = ADDR_CONFIG_BASE;
      if (i == 1) address = ADDR_CONFIG_LAST;
      write_register(address, 32'h0);
      expect_register(address, 32'h0, "CONFIG read");
    end
  endtask

  task automatic lane_status_map();
    logic [31:0] remaining;
    logic [31:0] data;
    logic [3:0] selects[4];
    logic [3:0] enables[4];

    // one sample on every lane, then one bit cleared at a time
    clear_lane_status(LANE_STATUS_MASK);
    expect_lane_status(32'h0, "after a clear of every bit");
    send_samples(4'hf);
    expect_lane_status(LANE_STATUS_MASK, "after a sample on every lane");
    remaining = LANE_STATUS_MASK;
    for (int position = 0; position < 12; position++) begin
      if (!LANE_STATUS_MASK[position]) continue;
      clear_lane_status(32'h1 << position);
      remaining[position] = 1'b0;
      expect_lane_status(remaining, $sformatf("after a one written to bit %0d", position));
    end

    // zeros, unused bits and writes to other addresses leave the bits
    send_samples(4'hf);
    clear_lane_status(32'h0);
    expect_lane_status(LANE_STATUS_MASK, "after a write of zero");
    clear_lane_status(~LANE_STATUS_MASK);
    expect_lane_status(LANE_STATUS_MASK, "after a write of ones to the unused bits");
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(16'h0007, 32'hffff_ffff);
    write_register(16'h0403, 32'hffff_ffff);
    expect_lane_status(LANE_STATUS_MASK, "after writes of ones to other addresses");
    expect_register(16'h0007, 32'h0, "unused address while LANE_STATUS is set");
    expect_register(16'h0403, 32'h0, "unused address while LANE_STATUS is set");
    expect_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf), "LANE_CONTROL while LANE_STATUS is set");
    expect_status("STATUS while LANE_STATUS is set");
    for (int i = 0; i < 4; i++) begin
      data = $urandom;
      send_samples(4'hf);
      clear_lane_status(data);
      expect_lane_status(LANE_STATUS_MASK & ~data, $sformatf("after a write of %08h", data));
    end

    // ingress bits whatever the selects, egress bits only where out_valid rose
    selects = '{4'hf, 4'hf, 4'h0, 4'b0110};
    enables = '{4'b0101, 4'b1010, 4'hf, 4'hf};
    foreach (selects[i]) begin
      write_register(ADDR_LANE_CONTROL, lane_control(selects[i], enables[i]));
      clear_lane_status(LANE_STATUS_MASK);
      send_samples(4'hf);
      expect_lane_status(lane_status(4'hf, selects[i] & enables[i]),
                         $sformatf("selects %04b, enables %04b", selects[i], enables[i]));
    end
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
  endtask

  task automatic test_register_map();
    logic [1:0] steps[8];
    int strobes;

    register_checks();

    // after a core reset, a read of SEQUENCE and writes to other addresses leave the strobes held
    core_reset(3);
    configure_passthrough(0);
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(LANE_STATUS_ADDRESS, 32'h0);
    write_register(16'h0011, 32'hffff_ffff);
    write_register(16'h8001, 32'hffff_ffff);
    write_register(config_address(tile_index(0, 0), 0, WORD_DELAY), 32'h0);
    expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE before its first write");
    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b0;
    lane_percent = '{100, 100, 100, 100};
    forbidden_lanes = 4'hf;
    strobe_soon();
    core_cycles(10);
    forbidden_lanes = 4'h0;
    traffic_mode = TRAFFIC_IDLE;
    expect_status("strobe before the first SEQUENCE write");
    check(status_count == 0, $sformatf("bench counted %0d strobes before the first SEQUENCE write", status_count));

    // a write of the reset value releases them, and writes just outside the configuration range
    // must leave the pass-through routes
    write_register(ADDR_SEQUENCE, 32'h0);
    write_register(16'h1200 + 16'(64 * tile_index(0, 2)), 32'h0);
    write_register(16'h1000 + 16'(64 * tile_index(1, 0)) + 16'd48, 32'h0);
    write_register(16'h3000 + 16'(64 * tile_index(1, 2)), 32'h0);
    write_register(16'h0040, 32'h0);
    strobe_soon();
    expect_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf), "LANE_CONTROL after alias writes");
    expect_status("first strobe after a write of 0 to SEQUENCE");
    check(status_count == 1, $sformatf("bench counted %0d strobes after a write of 0 to SEQUENCE", status_count));

    // strobe count and next step
    steps = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 5));
    fork
      run_tagged_stream(300, 300, 60);
      begin
        strobe_percent = 20;
        core_cycles(300);
        strobe_percent = 0;
      end
      begin
        logic [31:0] data;
        repeat (4) read_register(ADDR_STATUS, data);
      end
    join
    finish_tagged("register map");
    strobes = status_count;
    expect_status("STATUS after random strobes");
    check(strobes > 30, $sformatf("only %0d strobes", strobes));

    // strobes on every edge for a long stretch
    strobe_percent = 100;
    core_cycles(1100);
    strobe_percent = 0;
    core_cycles(4);
    expect_status("STATUS after strobes on every edge");
    $display("register map: %0d strobes counted", status_count);
    lane_status_map();
    $display("FIGURE lost_samples %0d", lost_samples);
  endtask

  // every delay code on every operand of every tile while its pair word reaches the egress
  function automatic logic [31:0] delay_switch(int tile, int shadow, int round);
    logic [31:0] word;
    logic [2:0] ring[4];
    ring = '{SOURCE_NORTH, SOURCE_EAST, SOURCE_SOUTH, SOURCE_WEST};
    word = workload_switch(tile % COLUMNS, shadow);
    for (int operand = 0; operand < PE_OPERANDS; operand++)
      word[4*(OUT_PE0_A + operand) +: 3] = ring[(round / 4 + operand + tile) % 4];
    if (round == 12) begin
      word[4*OUT_PE0_B +: 3] = SOURCE_PAIR;
      word[4*OUT_PE1_B +: 3] = SOURCE_PAIR_SWAPPED;
    end
    return word;
  endfunction

  task automatic test_delays();
    logic [1:0] steps[8];
    int active;
    int shadow;

    register_checks();

    steps = '{2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 1));
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    for (int tile = 0; tile < TILES; tile++) begin
      for (shadow = 0; shadow < 2; shadow++) begin
        write_context(tile, shadow, WORD_SWITCH, delay_switch(tile, shadow, 0));
        write_context(tile, shadow, WORD_PE,
                      pe_word(pe_half(14 + $urandom_range(3, 0), 1, $urandom_range(1, 0), $urandom_range(1, 0), 0, 0),
                              pe_half(14 + $urandom_range(3, 0), 1, $urandom_range(1, 0), $urandom_range(1, 0), 0, 0)));
      end
    end
    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b1;
    lane_percent = '{75, 75, 75, 75};
    strobe_soon();
    active = 0;

    // shadow 0 shows columns 2 and 3, shadow 1 columns 0 and 1; the hidden one is rewritten
    for (int round = 0; round < 16; round++) begin
      for (int half = 0; half < 2; half++) begin
        shadow = 1 - active;
        for (int tile = 0; tile < TILES; tile++) begin
          if ((tile % COLUMNS >= 2) != (shadow == 0)) continue;
          if (round % 4 == 0) write_context(tile, shadow, WORD_SWITCH, delay_switch(tile, shadow, round));
          write_context(tile, shadow, WORD_DELAY,
                        delay_word((round + tile) % 16, (round + 5 + tile) % 16,
                                   (round + 10 + tile) % 16, (round + 15 + tile) % 16));
        end
        strobe_soon();
        active = shadow;
      end
    end
    core_cycles(100);
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(20);
  endtask

  // LANE_STATUS read at E0 + 6 or E0 + 7 after samples on every lane up to E0 + 4 or E0 + 5,
  // with the release timed from the read's perform edge
  task automatic lane_status_first_reads();
    int read_offsets[3];
    int last_samples[3];
    int perform_edge;
    logic [31:0] expected;

    read_offsets = '{6, 7, 7};
    last_samples = '{5, 5, 4};
    foreach (read_offsets[i]) begin
      @(posedge clk);
      #(clk_period / 8.0);
      core_reset_assert();
      core_cycles(6);
      fork
        rp_access(1'b0, LANE_STATUS_ADDRESS, 32'h0, 1'b1, 2);
        begin
          @(rp_announced);
          perform_edge = rp_predicted_c1 + 3;
          for (int e = edge_count + 2; e <= perform_edge - read_offsets[i] + last_samples[i]; e++)
            sample_schedule[e] = 1'b1;
          // wait_edge can resume one edge late, so the release waits on the count itself
          wait (edge_count >= perform_edge - read_offsets[i] - 1);
          #(clk_period / 8.0);
          core_reset_release();
        end
      join
      expected = (read_offsets[i] == 7 && last_samples[i] == 5) ? lane_status(4'hf, 4'h0) : 32'h0;
      check_lane_read(perform_edge, $sformatf("read at E0 + %0d", read_offsets[i]));
      check(perform_edge == core_e0 + read_offsets[i] && rp_result == expected,
            $sformatf("read at E0 + %0d (edge %0d, E0 %0d), samples up to E0 + %0d: LANE_STATUS %08h, expected %08h",
                      read_offsets[i], perform_edge, core_e0, last_samples[i], rp_result, expected));
      core_cycles(10);
    end
  endtask

  // Every active context is zero until the first swap after a reset, so u_tile_r0_c0 loads
  // no link output while lanes 0 and 1 feed it. Shadow 0 keeps that tile idle and opens a
  // route from each of its four link outputs to an egress lane, so a word that one of them
  // loaded before the swap would leave the array.
  task automatic first_swap_after_reset();
    write_context(tile_index(0, 1), 0, WORD_SWITCH,
                  switch_word(SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, SOURCE_IDLE, 0, 0, 0, 0));
    write_context(tile_index(0, 3), 0, WORD_SWITCH,
                  switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, 0, 0, 0, 0));
    write_context(tile_index(0, 2), 0, WORD_SWITCH,
                  switch_word(SOURCE_WEST, SOURCE_IDLE, SOURCE_EAST, SOURCE_IDLE, 0, 0, 0, 0));
    write_context(tile_index(1, 0), 0, WORD_SWITCH,
                  switch_word(SOURCE_IDLE, SOURCE_NORTH, SOURCE_IDLE, SOURCE_SOUTH, 0, 0, 0, 0));
    write_context(tile_index(1, 1), 0, WORD_SWITCH,
                  switch_word(SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, SOURCE_IDLE, 0, 0, 0, 0));
    write_context(tile_index(1, 3), 0, WORD_SWITCH,
                  switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, 0, 0, 0, 0));
    write_context(tile_index(1, 2), 0, WORD_SWITCH,
                  switch_word(SOURCE_WEST, SOURCE_IDLE, SOURCE_EAST, SOURCE_IDLE, 0, 0, 0, 0));
    write_register(ADDR_LANE_CONTROL, lane_control(4'b0011, 4'hf));
    write_register(ADDR_SEQUENCE, 32'h0);
    traffic_mode = TRAFFIC_RANDOM;
    lane_percent = '{100, 100, 0, 0};
    forbidden_lanes = 4'hf;
    core_cycles(20);
    strobe_soon();
    core_cycles(40);
    check(status_count == 1, $sformatf("first swap after reset: bench counted %0d strobes", status_count));
    forbidden_lanes = 4'h0;
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);
  endtask

  task automatic test_first_cycle();
    logic [1:0] steps[8];
    longint earlier;
    longint later;
    int reset_start;
    int offset;
    bit pending_done;
    int strobes;
    int first_strobe;

    first_swap_after_reset();

    for (int probe = 0; probe < 2; probe++) begin
      offset = 4 + probe;

      // a SEQUENCE write waits through the reset and starts at E0 + 5
      @(posedge clk);
      #(clk_period / 8.0);
      core_reset_assert();
      reset_start = edge_count;
      pending_done = 1'b0;
      fork
        begin
          core_cycles(6);
          rp_access(1'b1, ADDR_SEQUENCE, 32'h0007_0000, 1'b0);
          pending_done = 1'b1;
        end
      join_none
      for (int e = reset_start + 1; e <= reset_start + 30; e++) begin
        sample_schedule[e] = 1'b1;
        strobe_schedule[e] = 1'b1;
      end
      core_cycles(24);
      core_reset_release();
      for (int e = reset_start + 25; e <= reset_start + 30; e++) begin
        sample_schedule.delete(e);
        strobe_schedule.delete(e);
      end
      for (int e = core_e0; e <= core_e0 + 3; e++) begin
        sample_schedule[e] = 1'b1;
        strobe_schedule[e] = 1'b1;
      end
      sample_schedule[core_e0 + offset] = 1'b1;
      strobe_schedule[core_e0 + offset] = 1'b1;

      // strobes are held up to the SEQUENCE write's own edge, and the one after it takes the new last step
      strobe_schedule[core_e0 + 6] = 1'b1;
      strobe_schedule[core_e0 + 7] = 1'b1;
      pending_sequence[core_e0 + 6] = 32'h0007_0000;

      wait_edge(core_e0 + 3);
      earlier = longint'(accepted_count);
      wait_edge(core_e0 + 7);
      later = longint'(accepted_count);
      $display("R4: sample at E0 + %0d, model accepted %0d", offset, later - earlier);
      check(later - earlier == ((offset == 5) ? 4 : 0),
            $sformatf("R4: model accepted %0d samples at E0 + %0d", later - earlier, offset));
      wait (pending_done);
      core_cycles(4);
      expect_status($sformatf("R4: strobes at E0 + %0d, E0 + 6 and E0 + 7", offset));
      check(status_count == 1 && status_step == 1,
            $sformatf("R4: bench sequencer count %0d step %0d, expected only the strobe at E0 + 7",
                      status_count, status_step));
      expect_register(ADDR_SEQUENCE, 32'h0007_0000, "R4: SEQUENCE written at E0 + 6");
      expect_register(ADDR_LANE_CONTROL, 32'h0, "R4: LANE_CONTROL after reset");
    end

    // pair words of every tile at the egress, with idle operands: nothing may come out
    for (int tile = 0; tile < TILES; tile++)
      for (int shadow = 0; shadow < 2; shadow++)
        write_context(tile, shadow, WORD_SWITCH, workload_switch(tile % COLUMNS, shadow) & 32'h0000_ffff);
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    steps = '{2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 1));
    traffic_mode = TRAFFIC_RANDOM;
    lane_percent = '{100, 100, 100, 100};
    forbidden_lanes = 4'hf;
    strobe_soon();
    core_cycles(60);
    strobe_soon();
    core_cycles(60);
    forbidden_lanes = 4'h0;
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);

    // a stream straight after the reset
    steps = '{2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1};
    configure_passthrough(1);
    write_register(ADDR_SEQUENCE, sequence_word(steps, 0));
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    strobe_soon();
    run_tagged_stream(400, 200, 50);
    finish_tagged("after reset");
    $display("FIGURE passthrough_cycles %0d", latency_max);
    $display("FIGURE lost_samples %0d", lost_samples);
    check(latency_max == 5, $sformatf("pass-through latency %0d after reset", latency_max));

    // a register-port reset alone keeps the strobes released, through it and in its first cycles
    strobes = status_count;
    first_strobe = edge_count + 2;
    for (int e = first_strobe; e < first_strobe + 48; e++) strobe_schedule[e] = 1'b1;
    port_reset(3);
    check(edge_count + 16 < first_strobe + 48, "strobes end before the register port leaves its reset");
    wait_edge(first_strobe + 52);
    expect_status("strobes through a register-port reset");
    check(status_count == (strobes + 48) % 65536,
          $sformatf("bench counted %0d of 48 strobes through a register-port reset", status_count - strobes));
    lane_status_first_reads();
  endtask

  // lane data to every PE, pair words of columns 2 and 3 out in shadow 0 and of columns 0 and 1 in shadow 1
  function automatic logic [31:0] lane_feed_switch(int column, int shadow);
    case (column)
      0: return switch_word(SOURCE_IDLE, SOURCE_SOUTH, SOURCE_IDLE, (shadow == 0) ? SOURCE_NORTH : SOURCE_PAIR,
                            SOURCE_SOUTH, SOURCE_SOUTH, SOURCE_NORTH, SOURCE_NORTH);
      1: return switch_word(SOURCE_IDLE, (shadow == 0) ? SOURCE_WEST : SOURCE_PAIR, SOURCE_IDLE, SOURCE_IDLE,
                            SOURCE_WEST, SOURCE_WEST, SOURCE_WEST, SOURCE_WEST);
      2: begin
        if (shadow == 0)
          return switch_word(SOURCE_EAST, SOURCE_IDLE, SOURCE_PAIR, SOURCE_IDLE,
                             SOURCE_WEST, SOURCE_WEST, SOURCE_WEST, SOURCE_WEST);
        return switch_word(SOURCE_EAST, SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, 0, 0, 0, 0);
      end
      default: begin
        if (shadow == 0)
          return switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE, SOURCE_PAIR,
                             SOURCE_EAST, SOURCE_EAST, SOURCE_EAST, SOURCE_EAST);
        return switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, 0, 0, 0, 0);
      end
    endcase
  endfunction

  // lane 0 along row 0 and lane 2 along row 1, eastward through column 1 or westward through column 3
  function automatic logic [31:0] ring_route_switch(int column, bit westward);
    case (column)
      0: begin
        if (westward) return switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE, SOURCE_SOUTH, 0, 0, 0, 0);
        return switch_word(SOURCE_IDLE, SOURCE_SOUTH, SOURCE_IDLE, SOURCE_IDLE, 0, 0, 0, 0);
      end
      1: return switch_word(SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, SOURCE_IDLE, 0, 0, 0, 0);
      2: begin
        if (westward) return switch_word(SOURCE_EAST, SOURCE_IDLE, SOURCE_EAST, SOURCE_IDLE, 0, 0, 0, 0);
        return switch_word(SOURCE_WEST, SOURCE_IDLE, SOURCE_WEST, SOURCE_IDLE, 0, 0, 0, 0);
      end
      default: return switch_word(SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE, SOURCE_EAST, 0, 0, 0, 0);
    endcase
  endfunction

  task automatic write_route_column(int column, bit westward);
    for (int row = 0; row < ROWS; row++)
      write_context(tile_index(row, column), 0, WORD_SWITCH, ring_route_switch(column, westward));
  endtask

  // a configuration write sent just before a core reset must not reach its shadow after it
  task automatic check_writes_after_reset();
    int columns[4];
    int route[3];
    int words_so_far[LANES];
    int tested;
    bit westward;

    columns = '{2, 1, 0, 3};
    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b0;
    lane_percent = '{100, 100, 100, 100};
    foreach (columns[i]) begin
      tested = columns[i];
      westward = (tested == 3);
      route = '{0, westward ? 3 : 1, 2};

      // the tested column's route word is the last write before the reset
      write_route_column(tested, westward);
      core_reset(3);

      // rest of the route, swapped in with the tested column left idle
      write_register(ADDR_SEQUENCE, 32'h0);
      write_register(ADDR_LANE_CONTROL, lane_control(4'b0101, 4'hf));
      foreach (route[k]) if (route[k] != tested) write_route_column(route[k], westward);
      forbidden_lanes = 4'hf;
      strobe_soon();
      core_cycles(30);
      forbidden_lanes = 4'h0;

      // the same route with the tested column written carries the stream
      words_so_far = lane_words;
      write_route_column(tested, westward);
      strobe_soon();
      core_cycles(20);
      for (int lane = 0; lane < LANES; lane++)
        check(lane_words[lane] > words_so_far[lane],
              $sformatf("route through column %0d: no word on lane %0d once the column was written", tested, lane));
    end
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);
  endtask

  // a reset in the middle of multiply traffic must leave every accumulator at 0
  task automatic check_accumulators_after_reset();
    logic [1:0] steps[8];
    int words_so_far[LANES];

    // full-scale products in every PE pipeline when the reset arrives
    write_register(ADDR_SEQUENCE, 32'h0);
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    for (int tile = 0; tile < TILES; tile++) begin
      write_context(tile, 0, WORD_SWITCH, lane_feed_switch(tile % COLUMNS, 0));
      write_context(tile, 0, WORD_PE, pe_word(pe_half(16, 1, 0, 0, 0, 0), pe_half(16, 1, 1, 0, 0, 0)));
    end
    traffic_mode = TRAFFIC_RANDOM;
    lane_percent = '{100, 100, 100, 100};
    full_scale_data = 1'b1;
    strobe_soon();
    core_cycles(20);
    core_reset(3);
    full_scale_data = 1'b0;

    // shift 0 and small operands keep every true sum exact, so a term left over from before
    // the reset changes the result, and continue keeps the accumulator across the first swap
    small_limit = 4;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int shadow = 0; shadow < 2; shadow++) begin
        write_context(tile, shadow, WORD_SWITCH, lane_feed_switch(tile % COLUMNS, shadow));
        write_context(tile, shadow, WORD_PE, pe_word(pe_half(0, 1, 0, 1, 1, 1), pe_half(0, 1, 1, 0, 1, 1)));
      end
    end
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    steps = '{2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    write_register(ADDR_SEQUENCE, sequence_word(steps, 1));
    for (int shadow = 0; shadow < 2; shadow++) begin
      strobe_soon();
      words_so_far = lane_words;
      core_cycles(40);
      for (int lane = 0; lane < LANES; lane++)
        check(lane_words[lane] - words_so_far[lane] > 20,
              $sformatf("shadow %0d: only %0d sums on lane %0d", shadow, lane_words[lane] - words_so_far[lane], lane));
    end
    traffic_mode = TRAFFIC_IDLE;
    small_limit = 0;
    core_cycles(20);
  endtask

  // each reset alone in the middle of a stream, with LANE_STATUS as the first access after it
  task automatic lane_status_resets();
    bit read_done;
    int strobes;
    int words_so_far[LANES];

    write_register(ADDR_SEQUENCE, 32'h0);
    configure_passthrough(0);
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    strobe_soon();
    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b0;
    lane_percent = '{100, 100, 100, 100};
    core_cycles(20);
    expect_lane_status(LANE_STATUS_MASK, "stream on every lane");

    // lanes 1 and 3 fall silent, and their bits must outlast the register-port reset
    lane_percent = '{100, 0, 100, 0};
    core_cycles(20);
    port_reset(3);
    expect_lane_status(LANE_STATUS_MASK, "first access after a register-port reset");
    clear_lane_status(LANE_STATUS_MASK);
    expect_lane_status(lane_status(4'b0101, 4'b0101), "stream on lanes 0 and 2");

    // with no new SEQUENCE write, a strobe after the register-port reset swaps in idle egress tiles
    strobes = status_count;
    write_context(tile_index(0, 2), 0, WORD_SWITCH, 32'h0);
    write_context(tile_index(1, 2), 0, WORD_SWITCH, 32'h0);
    strobe_soon();
    words_so_far = lane_words;
    core_cycles(20);
    expect_status("strobe after a register-port reset");
    check(status_count == strobes + 1,
          $sformatf("bench counted %0d strobes after a register-port reset, expected 1", status_count - strobes));
    for (int lane = 0; lane < LANES; lane++)
      check(lane_words[lane] == words_so_far[lane],
            $sformatf("lane %0d carried %0d words after idle egress tiles were swapped in", lane,
                      lane_words[lane] - words_so_far[lane]));

    // a read sent during the core reset is performed at E0 + 6, before the sample of E0 + 5 sets a bit
    lane_percent = '{100, 100, 100, 100};
    core_cycles(20);
    @(posedge clk);
    #(clk_period / 8.0);
    core_reset_assert();
    core_cycles(6);
    read_done = 1'b0;
    fork
      begin
        rp_access(1'b0, LANE_STATUS_ADDRESS, 32'h0, 1'b0);
        read_done = 1'b1;
      end
    join_none
    core_cycles(30);
    core_reset_release();
    wait (read_done);
    check_lane_read(core_e0 + 6, "first access after a core reset");
    check(rp_result == 32'h0, $sformatf("first access after a core reset: LANE_STATUS %08h, expected 0", rp_result));

    // the stream sets the ingress bits again, and the cleared enables keep the egress bits at 0
    expect_lane_status(lane_status(4'hf, 4'h0), "stream after a core reset");

    // the core reset holds the strobes again until SEQUENCE is written
    configure_passthrough(0);
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    forbidden_lanes = 4'hf;
    strobe_soon();
    core_cycles(20);
    forbidden_lanes = 4'h0;
    expect_status("strobe after a core reset in mid-stream");
    check(status_count == 0, $sformatf("bench counted %0d strobes after a core reset", status_count));
    write_register(ADDR_SEQUENCE, 32'h0);
    strobe_soon();
    words_so_far = lane_words;
    core_cycles(20);
    expect_status("strobe after the SEQUENCE write that follows a core reset");
    check(status_count == 1, $sformatf("bench counted %0d strobes after the SEQUENCE write", status_count));
    for (int lane = 0; lane < LANES; lane++)
      check(lane_words[lane] > words_so_far[lane] + 15,
            $sformatf("lane %0d carried %0d words once SEQUENCE was written", lane, lane_words[lane] - words_so_far[lane]));
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);
  endtask

  // SEQUENCE write with rst_n falling at c1 + j, where only a write that the reset leaves to be
  // served after it releases the strobes
  task automatic sequence_write_resets();
    int sweep[5];
    int access_c1;
    int first_reset_edge;
    bit released;
    int words_so_far[LANES];
    logic [31:0] data;

    sweep = '{-3, -2, -1, 0, 2};
    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b0;
    lane_percent = '{100, 100, 100, 100};
    foreach (sweep[i]) begin
      write_register(ADDR_SEQUENCE, 32'h0);
      fork
        rp_access(1'b1, ADDR_SEQUENCE, 32'h0007_0000, 1'b1);
        begin
          @(rp_raised);
          access_c1 = rp_predicted_c1;
          wait_edge(access_c1 + sweep[i]);
          core_reset_assert();
          first_reset_edge = reset_first[reset_first.size() - 1];
          core_cycles(3);
          core_reset_release();
        end
      join

      // a write performed before the first reset edge is cleared by the reset, and one not yet performed
      // there is served again after it. One due at that edge may go either way, and if it is lost the
      // strobes must stay held.
      released = (first_reset_edge < access_c1 + 3);
      read_register(ADDR_SEQUENCE, data);
      if (first_reset_edge == access_c1 + 3) begin
        released = (data == 32'h0007_0000);
        $display("SEQUENCE write due at the first reset edge: %s", released ? "served again after the reset" : "lost to the reset");
      end
      check(!rp_aborted && data == (released ? 32'h0007_0000 : 32'h0),
            $sformatf("SEQUENCE %08h after a write with the core reset at c1 %0d (first reset edge c1 + %0d)",
                      data, sweep[i], first_reset_edge - access_c1));
      if (released) begin
        sequence_value = 32'h0007_0000;
        sequence_written = 1'b1;
      end
      configure_passthrough(0);
      write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
      forbidden_lanes = released ? 4'h0 : 4'hf;
      words_so_far = lane_words;
      strobe_soon();
      core_cycles(10);
      forbidden_lanes = 4'h0;
      expect_status($sformatf("strobe after a SEQUENCE write with the core reset at c1 %0d", sweep[i]));
      check(status_count == (released ? 1 : 0) && status_step == (released ? 1 : 0),
            $sformatf("SEQUENCE write with the core reset at c1 %0d (first reset edge c1 + %0d): bench count %0d step %0d",
                      sweep[i], first_reset_edge - access_c1, status_count, status_step));
      if (released)
        for (int lane = 0; lane < LANES; lane++)
          check(lane_words[lane] > words_so_far[lane],
                $sformatf("lane %0d silent after a SEQUENCE write served again after the reset", lane));
    end
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);
  endtask

  task automatic test_resets();
    int sweep[$];
    logic [31:0] old_sequence;
    logic [31:0] new_value;
    logic [31:0] returned;
    logic [31:0] data;
    bit is_read;
    bit acknowledged;
    bit reset_started;
    int access_c1;
    int reset_edge;
    int low_edges;

    // core reset at every phase of an access, rst_n falling at c1 + j
    sweep = '{-3, -2, -1, -1, 0, 0, 1, 2, 3, 5, 8, 12, 17, 23, 30, 38};
    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b1;
    lane_percent = '{80, 80, 80, 80};
    foreach (sweep[i]) begin
      is_read = (i % 2 == 0);
      low_edges = (i % 3 == 0) ? 3 : 40;
      old_sequence = $urandom & SEQUENCE_MASK & 32'hffff_fffc;
      if (old_sequence == 0) old_sequence = 32'h4;
      new_value = ($urandom & LANE_CONTROL_MASK) | 32'h0101;
      write_context(tile_index(0, 0), 0, WORD_SWITCH, passthrough_switch(0));
      write_context(tile_index(0, 1), 0, WORD_SWITCH, passthrough_switch(1));
      write_context(tile_index(0, 2), 0, WORD_SWITCH, passthrough_switch(2));
      write_register(ADDR_SEQUENCE, old_sequence);
      if (is_read) write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
      strobe_soon();
      reset_started = 1'b0;
      fork
        begin
          rp_access(!is_read, is_read ? ADDR_SEQUENCE : ADDR_LANE_CONTROL, new_value, 1'b1);
          returned = rp_result;
          wait (reset_started);
          read_register(ADDR_LANE_CONTROL, data);
        end
        begin
          @(rp_raised);
          access_c1 = rp_predicted_c1;
          reset_edge = access_c1 + sweep[i];
          wait_edge(reset_edge);
          core_reset_assert();
          reset_started = 1'b1;
          core_cycles(low_edges);
          core_reset_release();
        end
      join

      // performed before the first reset edge means acknowledged; performed at it may go either way
      acknowledged = (access_c1 + 3 < reset_edge + 4);
      if (access_c1 + 3 == reset_edge + 4) begin
        acknowledged = is_read ? (returned == old_sequence) : (data == 32'h0);
        $display("access performed at the first reset edge: %s %s", access_name(!is_read),
                 acknowledged ? "acknowledged before the reset" : "served again after it");
      end
      if (is_read)
        check(returned == (acknowledged ? old_sequence : 32'h0),
              $sformatf("read of SEQUENCE with the core reset at c1 %0d returned %08h (old %08h)",
                        sweep[i], returned, old_sequence));
      check(data == ((is_read || acknowledged) ? 32'h0 : (new_value & LANE_CONTROL_MASK)),
            $sformatf("LANE_CONTROL %08h after a %s with the core reset at c1 %0d",
                      data, access_name(!is_read), sweep[i]));
      expect_register(ADDR_SEQUENCE, 32'h0, "SEQUENCE after the core reset");
      expect_status("STATUS after the core reset");
    end
    sequence_write_resets();

    // register-port reset at every phase of a write, rst_rp_n falling after clk_rp edge P + j
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(10);
    configure_passthrough(0);
    write_register(ADDR_LANE_CONTROL, lane_control(4'hf, 4'hf));
    write_register(ADDR_SEQUENCE, 32'h0);
    strobe_soon();
    traffic_mode = TRAFFIC_TAGGED;
    lane_percent = '{90, 90, 90, 90};
    tag_check = 1'b1;
    core_cycles(20);
    for (int j = -1; j <= 11; j++) begin
      is_read = (j == 6 || j == 9);
      old_sequence = $urandom & SEQUENCE_MASK;
      new_value = $urandom & SEQUENCE_MASK;
      write_register(ADDR_SEQUENCE, old_sequence);
      if (is_read) write_register(ADDR_LANE_CONTROL, 32'h0000_0f0f);
      fork
        rp_access(!is_read, ADDR_SEQUENCE, new_value, 1'b1);
        begin
          @(rp_raised);
          if (j >= 0) begin
            while (rp_edge_count < rp_take_edge + j) @(posedge clk_rp);
            #(rp_period / 8.0);
          end
          port_reset_assert();
          rp_cycles(1 + (j + 1) % 3);
          port_reset_release();
        end
      join
      if (rst_rp_n == 1'b0) @(posedge rst_rp_n);
      read_register(ADDR_SEQUENCE, data);
      check(data == ((is_read || j < 0) ? old_sequence : new_value),
            $sformatf("SEQUENCE %08h after a %s with the register-port reset at P + %0d (old %08h new %08h)",
                      data, access_name(!is_read), j, old_sequence, new_value));
    end
    traffic_mode = TRAFFIC_IDLE;
    finish_tagged("register-port resets");
    check(lane_words[0] > 1000, $sformatf("only %0d words on lane 0", lane_words[0]));

    lane_status_resets();

    check_accumulators_after_reset();
    check_writes_after_reset();
    $display("FIGURE lost_samples %0d", lost_samples);
  endtask

  task automatic write_random_context(int index, bit routed);
    int tile, shadow, word;
    logic [31:0] data;
    tile = index / 9;
    shadow = (index / 3) % 3;
    word = index % 3;
    data = random_context_word(word);
    if (routed && word == WORD_SWITCH) data = routed_switch(tile % COLUMNS, shadow);
    write_context(tile, shadow, word, data);
  endtask

  function automatic logic [31:0] random_sequence();
    logic [31:0] data;
    data = $urandom & SEQUENCE_MASK;
    for (int step = 0; step < 8; step++)
      if (data[2*step +: 2] == SHADOW_NONE && $urandom_range(3, 0) != 0) data[2*step +: 2] = 2'(step % 3);
    if (data[18:16] == 0) data[18:16] = 3'($urandom_range(7, 1));
    return data;
  endfunction

  task automatic test_random();
    int order[$];
    int index;
    int action;

    traffic_mode = TRAFFIC_RANDOM;
    corner_data = 1'b1;
    for (int lane = 0; lane < LANES; lane++) lane_percent[lane] = $urandom_range(100, 40);
    strobe_percent = 2;
    write_register(ADDR_LANE_CONTROL, $urandom | 32'h0f00);
    write_register(ADDR_SEQUENCE, random_sequence());

    for (int round = 0; round < 2; round++) begin
      order.delete();
      for (int i = 0; i < TILES * 9; i++) order.push_back(i);
      for (int i = order.size() - 1; i > 0; i--) begin
        int other, value;
        other = $urandom_range(i, 0);
        value = order[i];
        order[i] = order[other];
        order[other] = value;
      end
      if (round == 1) while (order.size() > 36) void'(order.pop_back());
      foreach (order[i]) begin
        write_random_context(order[i], round == 0 || $urandom_range(3, 0) != 0);
        action = $urandom_range(15, 0);
        case (action)
          0: write_register(ADDR_LANE_CONTROL, $urandom | ($urandom_range(3, 0) != 0 ? 32'h0f00 : 32'h0));
          1: write_register(ADDR_SEQUENCE, $urandom_range(3, 0) != 0 ? random_sequence() : $urandom);
          2: begin
            logic [31:0] data;
            read_register(ADDR_STATUS, data);
          end
          3: write_context($urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(15, 0), $urandom);
          4: for (int lane = 0; lane < LANES; lane++) lane_percent[lane] = $urandom_range(100, 0);
          5: strobe_percent = $urandom_range(10, 0);
          6: begin
            logic [31:0] data;
            read_register(16'($urandom_range(3, 0)), data);
          end
          default: ;
        endcase
      end
      write_register(ADDR_LANE_CONTROL, 32'h0f0f | $urandom);
      write_register(ADDR_SEQUENCE, random_sequence());
      strobe_percent = 3;
      core_cycles(700);
      for (int burst = 0; burst < 4; burst++) begin
        int start;
        start = edge_count + 2;
        for (int e = 0; e < 5; e++) strobe_schedule[start + e] = 1'b1;
        core_cycles(40);
      end
      if (round == 0) begin
        port_reset($urandom_range(4, 1));
        for (int i = 0; i < 12; i++) write_random_context($urandom_range(TILES * 9 - 1, 0), 1'b1);
        core_cycles(400);
      end
    end

    // a reset in mid-traffic and a partial configuration after it
    core_reset($urandom_range(20, 2));
    write_register(ADDR_SEQUENCE, random_sequence());
    write_register(ADDR_LANE_CONTROL, $urandom);
    for (int i = 0; i < 24; i++) write_random_context($urandom_range(TILES * 9 - 1, 0), 1'b1);
    strobe_percent = 3;
    core_cycles(400);
    strobe_percent = 0;
    traffic_mode = TRAFFIC_IDLE;
    core_cycles(40);
  endtask

  // main

  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    if ($value$plusargs("rp_period_ns=%f", period)) rp_period = period;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, clk %0.4f ns, clk_rp %0.4f ns, seed %0d", test_name, clk_period, rp_period, seed);

    // clk_rp edges keep a quarter picosecond off the clk edges
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.31725);
        forever #(rp_period / 2.0) clk_rp = ~clk_rp;
      end
      begin
        #(watchdog_ns);
        $display("ERROR watchdog expired at %0.3f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "passthrough": test_passthrough();
      "egress_enable": test_egress_enable();
      "accumulate": test_accumulate();
      "collisions": test_collisions();
      "register_map": test_register_map();
      "delays": test_delays();
      "first_cycle": test_first_cycle();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check(route_expect.size() == 0 && valid_expect.size() == 0,
          $sformatf("%0d route and %0d valid expectations never checked", route_expect.size(), valid_expect.size()));
    check(longint'(accepted_count - accepted_base) == expected_accepted,
          $sformatf("model accepted %0d samples, the bench offered %0d outside reset",
                    accepted_count - accepted_base, expected_accepted));
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d checks, %0d tagged samples, %0d probe words, %0d mismatches, %0d errors",
             checks, tagged_checked, probe_checked, mismatches, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
