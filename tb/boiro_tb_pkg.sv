package boiro_tb_pkg;

  import boiro_pkg::*;

  // tile numbering of the register map

  function automatic int tile_index(int row, int column);
    return COLUMNS * row + column;
  endfunction

  function automatic logic [15:0] config_address(int tile, int shadow, int word);
    return ADDR_CONFIG_BASE + 16'(64 * tile + 16 * shadow + word);
  endfunction

  // context words

  function automatic logic [31:0] switch_word(
    logic [2:0] north, logic [2:0] east, logic [2:0] south, logic [2:0] west,
    logic [2:0] pe0_a, logic [2:0] pe0_b, logic [2:0] pe1_a, logic [2:0] pe1_b
  );
    logic [31:0] word;
    word = '0;
    word[2:0] = north;
    word[6:4] = east;
    word[10:8] = south;
    word[14:12] = west;
    word[18:16] = pe0_a;
    word[22:20] = pe0_b;
    word[26:24] = pe1_a;
    word[30:28] = pe1_b;
    return word;
  endfunction

  function automatic logic [2:0] switch_source(logic [31:0] word, int output_index);
    return word[4*output_index +: 3];
  endfunction

  function automatic logic [31:0] delay_word(int pe0_a, int pe0_b, int pe1_a, int pe1_b);
    return {16'd0, 4'(pe1_b), 4'(pe1_a), 4'(pe0_b), 4'(pe0_a)};
  endfunction

  function automatic int operand_delay(logic [31:0] word, int operand);
    int delay;
    delay = int'(word[4*operand +: 4]);
    return (delay > TILE_DELAY_DEPTH) ? TILE_DELAY_DEPTH : delay;
  endfunction

  function automatic logic [15:0] pe_half(
    int shift, bit multiply, bit pair, bit subtract, bit accumulate, bit continue_phase
  );
    logic [15:0] half;
    half = '0;
    half[PE_SHIFT_LSB +: SHIFT_WIDTH] = SHIFT_WIDTH'(shift);
    half[PE_MULTIPLY_BIT] = multiply;
    half[PE_PAIR_BIT] = pair;
    half[PE_SUBTRACT_BIT] = subtract;
    half[PE_ACCUMULATE_BIT] = accumulate;
    half[PE_CONTINUE_BIT] = continue_phase;
    return half;
  endfunction

  function automatic logic [31:0] pe_word(logic [15:0] pe0, logic [15:0] pe1);
    return {pe1, pe0};
  endfunction

  // registers

  function automatic logic [31:0] lane_control(logic [3:0] ingress, logic [3:0] egress);
    return {20'd0, egress, 4'd0, ingress};
  endfunction

  function automatic logic [31:0] lane_status(logic [3:0] ingress, logic [3:0] egress);
    return {20'd0, egress, 4'd0, ingress};
  endfunction

  function automatic logic [31:0] sequence_word(logic [1:0] step_shadow[8], int last_step);
    logic [31:0] word;
    word = '0;
    for (int step = 0; step < 8; step++) word[2*step +: 2] = step_shadow[step];
    word[18:16] = 3'(last_step);
    return word;
  endfunction

  // processing element arithmetic

  function automatic longint half_value(logic [15:0] half);
    return longint'(signed'(half));
  endfunction

  function automatic longint pe_term(logic [31:0] a, logic [31:0] b, logic [15:0] settings);
    longint first;
    longint second;
    if (settings[PE_MULTIPLY_BIT]) begin
      if (settings[PE_PAIR_BIT]) begin
        first = half_value(a[31:16]) * half_value(b[15:0]);
        second = half_value(a[15:0]) * half_value(b[31:16]);
      end
      else begin
        first = half_value(a[31:16]) * half_value(b[31:16]);
        second = half_value(a[15:0]) * half_value(b[15:0]);
      end
    end
    else begin
      first = settings[PE_PAIR_BIT] ? half_value(a[15:0]) : half_value(a[31:16]);
      second = settings[PE_PAIR_BIT] ? half_value(b[15:0]) : half_value(b[31:16]);
    end
    return settings[PE_SUBTRACT_BIT] ? first - second : first + second;
  endfunction

  function automatic longint wrap_accumulator(longint value);
    logic [ACC_WIDTH-1:0] bits;
    bits = value[ACC_WIDTH-1:0];
    return longint'(signed'(bits));
  endfunction

  // rounding is done without overflow, so a result near the top of the range saturates
  function automatic logic [15:0] output_stage(longint accumulator, int shift);
    longint value;
    value = accumulator;
    if (shift != 0) value = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return value[15:0];
  endfunction

endpackage
