module boiro_model
  import boiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] in_valid,
  input  logic [127:0] in_data,
  input  logic phase_strobe,
  input  logic clk_rp,
  input  logic rst_rp_n,
  input  logic rp_req,
  input  logic rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [3:0] out_valid,
  output logic [127:0] out_data,
  output logic rp_ack,
  output logic [31:0] rp_rdata,
  output logic [63:0] mac_count,
  output logic [63:0] accepted_count
);

  localparam int DELAY_DEPTH = TILE_DELAY_DEPTH;
  localparam int PES = 2;

  localparam logic [31:0] LANE_CONTROL_MASK = 32'h0000_0F0F;
  localparam logic [31:0] SEQUENCE_MASK = 32'h0007_FFFF;
  localparam logic [15:0] LANE_STATUS_ADDRESS = 16'h0003;

  // word-level state

  typedef struct packed {
    logic valid;
    logic [WORD_WIDTH-1:0] data;
  } link_t;

  typedef logic [CONTEXT_WORDS-1:0][WORD_WIDTH-1:0] context_t;

  typedef struct packed {
    logic cfg_write;
    logic [1:0] cfg_shadow;
    logic [3:0] cfg_word;
    logic [WORD_WIDTH-1:0] cfg_data;
    logic ctx_swap;
    logic [1:0] ctx_shadow;
  } tile_control_t;

  typedef struct packed {
    logic valid;
    logic first;
    pe_settings_t settings;
    logic [WORD_WIDTH-1:0] a;
    logic [WORD_WIDTH-1:0] b;
  } operand_t;

  typedef struct packed {
    logic valid;
    logic first;
    pe_settings_t settings;
    logic [ACC_WIDTH-1:0] term;
  } product_t;

  typedef struct packed {
    operand_t operand;
    product_t stage1;
    product_t stage2;
    logic [ACC_WIDTH-1:0] accumulator;
    logic sum_valid;
    logic [SHIFT_WIDTH-1:0] sum_shift;
    logic result_valid;
    logic [HALF_WIDTH-1:0] result;
  } pe_t;

  typedef struct packed {
    tile_control_t control;
    context_t active;
    context_t [2:0] shadow;
    logic phase_start;
    link_t [SWITCH_OUTPUTS-1:0] switch_out;
    link_t [PE_OPERANDS-1:0][DELAY_DEPTH:1] delay;
    pe_t [PES-1:0] pe;
  } tile_t;

  typedef struct packed {
    logic valid;
    logic [2:0] tile;
    logic [1:0] shadow;
    logic [3:0] word;
    logic [WORD_WIDTH-1:0] data;
  } loader_t;

  // PE arithmetic

  function automatic pe_settings_t pe_settings(logic [PE_FIELD_WIDTH-1:0] half);
    pe_settings_t settings;
    settings.shift = half[PE_SHIFT_LSB +: SHIFT_WIDTH];
    settings.multiply = half[PE_MULTIPLY_BIT];
    settings.pair = half[PE_PAIR_BIT];
    settings.subtract = half[PE_SUBTRACT_BIT];
    settings.accumulate = half[PE_ACCUMULATE_BIT];
    settings.continue_phase = half[PE_CONTINUE_BIT];
    return settings;
  endfunction

  function automatic logic [ACC_WIDTH-1:0] pe_term(operand_t operand);
    longint a_i, a_q, b_i, b_q, first, second, term;
    a_i = longint'($signed(operand.a[31:16]));
    a_q = longint'($signed(operand.a[15:0]));
    b_i = longint'($signed(operand.b[31:16]));
    b_q = longint'($signed(operand.b[15:0]));
    case ({operand.settings.multiply, operand.settings.pair})
      2'b10: begin first = a_i * b_i; second = a_q * b_q; end
      2'b11: begin first = a_i * b_q; second = a_q * b_i; end
      2'b00: begin first = a_i; second = b_i; end
      default: begin first = a_q; second = b_q; end
    endcase
    term = operand.settings.subtract ? first - second : first + second;
    return term[ACC_WIDTH-1:0];
  endfunction

  function automatic logic [ACC_WIDTH-1:0] pe_accumulate(logic [ACC_WIDTH-1:0] accumulator,
                                                         product_t word);
    logic restart;
    restart = word.first && word.settings.accumulate && !word.settings.continue_phase;
    if (word.valid) begin
      if (word.settings.accumulate && !restart)
        return accumulator + word.term;
      return word.term;
    end
    if (restart)
      return '0;
    return accumulator;
  endfunction

  function automatic logic [HALF_WIDTH-1:0] pe_output(logic [ACC_WIDTH-1:0] accumulator,
                                                      logic [SHIFT_WIDTH-1:0] shift);
    longint value;
    value = longint'($signed(accumulator));
    if (shift != 0)
      value = value + (longint'(1) <<< (shift - 1));
    value = value >>> shift;
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[HALF_WIDTH-1:0];
  endfunction

  // one tile, one edge

  function automatic tile_t tile_step(tile_t tile, link_t [3:0] link_in,
                                      tile_control_t control_in);
    tile_t next;
    link_t pair, pair_swapped, selected;
    link_t [PE_OPERANDS-1:0] tap;
    logic [SOURCE_WIDTH-1:0] source;
    int delay;
    operand_t operand;

    next = tile;
    next.control = control_in;

    // configuration store
    if (tile.control.cfg_write && tile.control.cfg_shadow != SHADOW_NONE
        && int'(tile.control.cfg_word) < CONTEXT_WORDS)
      next.shadow[tile.control.cfg_shadow][tile.control.cfg_word[1:0]] = tile.control.cfg_data;
    next.phase_start = tile.control.ctx_swap && tile.control.ctx_shadow != SHADOW_NONE;
    if (next.phase_start)
      next.active = tile.shadow[tile.control.ctx_shadow];

    // switch
    pair.valid = tile.pe[0].result_valid || tile.pe[1].result_valid;
    pair.data = {tile.pe[0].result, tile.pe[1].result};
    pair_swapped.valid = pair.valid;
    pair_swapped.data = {tile.pe[1].result, tile.pe[0].result};
    for (int output_index = 0; output_index < SWITCH_OUTPUTS; output_index++) begin
      source = tile.active[WORD_SWITCH][4*output_index +: SOURCE_WIDTH];
      case (source)
        SOURCE_NORTH: selected = link_in[OUT_NORTH];
        SOURCE_EAST: selected = link_in[OUT_EAST];
        SOURCE_SOUTH: selected = link_in[OUT_SOUTH];
        SOURCE_WEST: selected = link_in[OUT_WEST];
        SOURCE_PAIR: selected = pair;
        SOURCE_PAIR_SWAPPED: selected = pair_swapped;
        default: selected = '0;
      endcase
      next.switch_out[output_index].valid = selected.valid;
      if (selected.valid)
        next.switch_out[output_index].data = selected.data;
    end

    // delay lines
    for (int op = 0; op < PE_OPERANDS; op++) begin
      next.delay[op][1] = tile.switch_out[OUT_PE0_A + op];
      for (int stage = 2; stage <= DELAY_DEPTH; stage++)
        next.delay[op][stage] = tile.delay[op][stage-1];
      delay = int'(tile.active[WORD_DELAY][DELAY_FIELD_WIDTH*op +: DELAY_FIELD_WIDTH]);
      if (delay > DELAY_DEPTH)
        delay = DELAY_DEPTH;
      tap[op] = (delay == 0) ? tile.switch_out[OUT_PE0_A + op] : tile.delay[op][delay];
    end

    // processing elements
    for (int p = 0; p < PES; p++) begin
      operand.valid = tap[2*p].valid && tap[2*p+1].valid;
      operand.first = tile.phase_start;
      operand.settings = pe_settings(tile.active[WORD_PE][PE_FIELD_WIDTH*p +: PE_FIELD_WIDTH]);
      operand.a = tap[2*p].data;
      operand.b = tap[2*p+1].data;
      next.pe[p].operand = operand;

      next.pe[p].stage1.valid = tile.pe[p].operand.valid;
      next.pe[p].stage1.first = tile.pe[p].operand.first;
      next.pe[p].stage1.settings = tile.pe[p].operand.settings;
      next.pe[p].stage1.term = pe_term(tile.pe[p].operand);
      next.pe[p].stage2 = tile.pe[p].stage1;

      next.pe[p].accumulator = pe_accumulate(tile.pe[p].accumulator, tile.pe[p].stage2);
      next.pe[p].sum_valid = tile.pe[p].stage2.valid;
      next.pe[p].sum_shift = tile.pe[p].stage2.settings.shift;

      next.pe[p].result_valid = tile.pe[p].sum_valid;
      if (tile.pe[p].sum_valid)
        next.pe[p].result = pe_output(tile.pe[p].accumulator, tile.pe[p].sum_shift);
    end

    return next;
  endfunction

  function automatic int tile_index(int row, int column);
    return COLUMNS * row + ((column + COLUMNS) % COLUMNS);
  endfunction

  // core reset

  logic [1:0] core_sync = '0;
  logic [2:0] core_reset_pipe = '0;
  logic core_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_sync <= '0;
    else
      core_sync <= {core_sync[0], 1'b1};
  end

  always_ff @(posedge clk)
    core_reset_pipe <= {core_reset_pipe[1:0], !core_sync[1]};

  assign core_reset = core_reset_pipe[2];

  // register port reset

  logic [1:0] port_sync = '0;
  logic port_reset;

  always_ff @(posedge clk_rp or negedge rst_rp_n) begin
    if (!rst_rp_n)
      port_sync <= '0;
    else
      port_sync <= {port_sync[0], 1'b1};
  end

  assign port_reset = !port_sync[1];

  // clk domain state
  // Registers without a reset start at 0 here, where the design starts unknown, so a
  // comparison is only meaningful once the first reset and handshake have settled.

  tile_t tiles [TILES] = '{default: '0};
  tile_control_t channel [TILES] = '{default: '0};
  link_t [3:0] link_in [TILES];
  link_t ingress [LANES] = '{default: '0};
  link_t egress_link [LANES];

  logic [31:0] lane_control = '0;
  logic [31:0] sequence_word = '0;
  logic sequence_written = 1'b0;
  logic [15:0] strobe_count = '0;
  logic [2:0] step = '0;
  logic [3:0] ingress_seen = '0;
  logic [3:0] egress_seen = '0;
  logic strobe = 1'b0;
  logic swap_valid = 1'b0;
  logic [1:0] swap_shadow = '0;
  loader_t loader = '0;

  logic [1:0] request_sync = '0;
  logic ack_level = 1'b0;
  logic busy = 1'b0;
  logic [15:0] access_addr = '0;
  logic access_write = 1'b0;
  logic [31:0] access_data = '0;
  logic [31:0] read_data = '0;
  logic start, perform;

  // clk_rp domain state

  logic request_level = 1'b0;
  logic [15:0] request_addr = '0;
  logic request_write = 1'b0;
  logic [31:0] request_data = '0;
  logic [1:0] ack_sync = '0;
  logic take;

  // outputs
  logic [3:0] egress_valid = '0;
  logic [127:0] egress_data = '0;
  logic port_ack = 1'b0;
  logic [31:0] port_rdata = '0;
  logic [63:0] macs_total = '0;
  logic [63:0] accepted_total = '0;

  assign out_valid = egress_valid;
  assign out_data = egress_data;
  assign rp_ack = port_ack;
  assign rp_rdata = port_rdata;
  assign mac_count = macs_total;
  assign accepted_count = accepted_total;

  // torus and ingress muxes
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        link_in[tile_index(row, column)][OUT_NORTH] =
          tiles[tile_index(1 - row, column)].switch_out[OUT_SOUTH];
        link_in[tile_index(row, column)][OUT_SOUTH] =
          tiles[tile_index(1 - row, column)].switch_out[OUT_NORTH];
        link_in[tile_index(row, column)][OUT_EAST] =
          tiles[tile_index(row, column + 1)].switch_out[OUT_WEST];
        link_in[tile_index(row, column)][OUT_WEST] =
          tiles[tile_index(row, column - 1)].switch_out[OUT_EAST];
      end
    end
    if (lane_control[0])
      link_in[tile_index(0, 0)][OUT_SOUTH] = ingress[0];
    if (lane_control[1])
      link_in[tile_index(0, 0)][OUT_NORTH] = ingress[1];
    if (lane_control[2])
      link_in[tile_index(1, 0)][OUT_SOUTH] = ingress[2];
    if (lane_control[3])
      link_in[tile_index(1, 0)][OUT_NORTH] = ingress[3];
  end

  // egress taps
  always_comb begin
    egress_link[0] = tiles[tile_index(0, 2)].switch_out[OUT_SOUTH];
    egress_link[1] = tiles[tile_index(0, 2)].switch_out[OUT_NORTH];
    egress_link[2] = tiles[tile_index(1, 2)].switch_out[OUT_SOUTH];
    egress_link[3] = tiles[tile_index(1, 2)].switch_out[OUT_NORTH];
  end

  // register reads
  function automatic logic [31:0] register_value(logic [15:0] addr);
    case (addr)
      ADDR_LANE_CONTROL: return lane_control;
      ADDR_SEQUENCE: return sequence_word;
      ADDR_STATUS: return {13'b0, step, strobe_count};
      LANE_STATUS_ADDRESS: return {20'b0, egress_seen, 4'b0, ingress_seen};
      default: return '0;
    endcase
  endfunction

  assign start = request_sync[1] && !ack_level && !busy && !core_reset;
  assign perform = busy && !core_reset;

  // array, ingress, egress, sequencer, loader
  always_ff @(posedge clk) begin
    logic [31:0] status_clear;
    if (core_reset) begin
      for (int t = 0; t < TILES; t++) begin
        tiles[t] <= '0;
        channel[t] <= '0;
      end
      for (int lane = 0; lane < LANES; lane++)
        ingress[lane] <= '0;
      egress_valid <= '0;
      egress_data <= '0;
      lane_control <= '0;
      sequence_word <= '0;
      sequence_written <= 1'b0;
      strobe_count <= '0;
      step <= '0;
      ingress_seen <= '0;
      egress_seen <= '0;
      strobe <= 1'b0;
      swap_valid <= 1'b0;
      swap_shadow <= '0;
      loader <= '0;
      busy <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++)
        tiles[t] <= tile_step(tiles[t], link_in[t], channel[t]);

      for (int t = 0; t < TILES; t++) begin
        channel[t].cfg_write <= loader.valid && int'(loader.tile) == t;
        channel[t].cfg_shadow <= loader.shadow;
        channel[t].cfg_word <= loader.word;
        channel[t].cfg_data <= loader.data;
        channel[t].ctx_swap <= swap_valid;
        channel[t].ctx_shadow <= swap_shadow;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        ingress[lane].valid <= in_valid[lane];
        ingress[lane].data <= in_data[32*lane +: 32];
      end

      for (int lane = 0; lane < LANES; lane++) begin
        egress_valid[lane] <= egress_link[lane].valid && lane_control[8 + lane];
        if (egress_link[lane].valid && lane_control[8 + lane])
          egress_data[32*lane +: 32] <= egress_link[lane].data;
      end

      // lane status, where a set wins over a clear at the same edge
      status_clear = '0;
      if (perform && access_write && access_addr == LANE_STATUS_ADDRESS)
        status_clear = access_data;
      for (int lane = 0; lane < LANES; lane++) begin
        ingress_seen[lane] <= ingress[lane].valid || (ingress_seen[lane] && !status_clear[lane]);
        egress_seen[lane] <= egress_valid[lane] || (egress_seen[lane] && !status_clear[8 + lane]);
      end

      // phase sequencer, which ignores strobes until SEQUENCE is written after a core reset
      strobe <= phase_strobe && sequence_written;
      swap_valid <= strobe;
      if (strobe) begin
        swap_shadow <= sequence_word[2*step +: 2];
        step <= (step == sequence_word[18:16]) ? 3'd0 : step + 3'd1;
        strobe_count <= strobe_count + 16'd1;
      end

      // register access
      busy <= start;
      loader.valid <= 1'b0;
      if (perform && access_write) begin
        case (access_addr)
          ADDR_LANE_CONTROL: lane_control <= access_data & LANE_CONTROL_MASK;
          ADDR_SEQUENCE: begin
            sequence_word <= access_data & SEQUENCE_MASK;
            sequence_written <= 1'b1;
          end
          default: ;
        endcase
        if (access_addr >= ADDR_CONFIG_BASE && access_addr <= ADDR_CONFIG_LAST) begin
          loader.valid <= 1'b1;
          loader.tile <= access_addr[8:6];
          loader.shadow <= access_addr[5:4];
          loader.word <= access_addr[3:0];
          loader.data <= access_data;
        end
      end
    end
  end

  // clk side of the register port, not reset
  always_ff @(posedge clk) begin
    request_sync <= {request_sync[0], request_level};

    // set wins over clear, for a write that a register-port reset cut short
    if (perform)
      ack_level <= 1'b1;
    else if (!request_sync[1])
      ack_level <= 1'b0;

    if (start) begin
      access_addr <= request_addr;
      access_write <= request_write;
      access_data <= request_data;
    end

    if (perform && !access_write)
      read_data <= register_value(access_addr);
  end

  // run counters
  always_ff @(posedge clk) begin
    logic [63:0] macs;
    macs = '0;
    if (!core_reset) begin
      for (int t = 0; t < TILES; t++)
        for (int p = 0; p < PES; p++)
          if (tiles[t].pe[p].stage2.valid && tiles[t].pe[p].stage2.settings.multiply)
            macs = macs + 64'd2;
      accepted_total <= accepted_total + 64'($countones(in_valid));
    end
    macs_total <= macs_total + macs;
  end

  // clk_rp side of the register port
  assign take = !port_reset && rp_req && !request_level && !ack_sync[1];

  // the acknowledge synchronizer is left out of reset, so a request after a register-port
  // reset waits for the core's acknowledge from before it to clear
  always_ff @(posedge clk_rp) begin
    ack_sync <= {ack_sync[0], ack_level};

    if (take) begin
      request_addr <= rp_addr;
      request_write <= rp_we;
      request_data <= rp_wdata;
    end

    if (port_reset) begin
      request_level <= 1'b0;
      port_ack <= 1'b0;
    end else begin
      request_level <= take || (request_level && rp_req);
      port_ack <= request_level && ack_sync[1];
      if (!port_ack && request_level && ack_sync[1])
        port_rdata <= read_data;
    end
  end

endmodule
