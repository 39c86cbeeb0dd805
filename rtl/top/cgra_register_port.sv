module cgra_register_port
  import boiro_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  clk_rp,
  input  logic                  rp_reset,
  input  logic                  scan_en,
  input  logic                  rp_req,
  input  logic                  rp_we,
  input  logic [15:0]           rp_addr,
  input  logic [WORD_WIDTH-1:0] rp_wdata,
  output logic                  rp_ack,
  output logic [WORD_WIDTH-1:0] rp_rdata,
  input  logic [15:0]           strobe_count,
  input  logic [2:0]            next_step,
  input  logic [LANES-1:0]      ingress_valid,
  input  logic [LANES-1:0]      egress_valid,
  output logic [LANES-1:0]      ingress_select,
  output logic [LANES-1:0]      egress_enable,
  output logic [15:0]           step_shadow,
  output logic [2:0]            last_step,
  output logic                  sequence_written,
  output logic                  write_perform,
  output logic [15:0]           access_address,
  output logic [WORD_WIDTH-1:0] access_data
);

  // widest register field ends at bit 18, the rest reads 0
  localparam int READ_WIDTH = 19;

  logic                  request_level;
  logic                  request_take;
  logic                  request_clock;
  logic [15:0]           request_address;
  logic                  request_write;
  logic [WORD_WIDTH-1:0] request_data;
  logic                  acknowledge_sync;
  logic                  acknowledge_rise;
  logic                  response_clock;
  logic [READ_WIDTH-1:0] response_data;

  logic                  request_sync;
  logic                  acknowledge_level;
  logic                  access_start;
  logic                  access_active;
  logic                  access_perform;
  logic                  access_clock;
  logic                  access_write;
  logic                  read_perform;
  logic                  read_clock;
  logic [READ_WIDTH-1:0] read_value;
  logic [READ_WIDTH-1:0] read_data;
  logic [READ_WIDTH-1:0] lane_status_value;
  logic                  lane_control_load;
  logic                  lane_control_clock;
  logic                  sequence_load;
  logic                  sequence_clock;

  // requester side, on clk_rp
  assign request_take = rp_req & ~request_level & ~acknowledge_sync & ~rp_reset;
  assign acknowledge_rise = request_level & acknowledge_sync & ~rp_ack & ~rp_reset;

  always_ff @(posedge clk_rp) begin
    if (rp_reset) begin
      request_level <= 1'b0;
      rp_ack <= 1'b0;
    end
    else begin
      request_level <= rp_req & (request_level | ~acknowledge_sync);
      rp_ack <= request_level & acknowledge_sync;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk_rp),
    .enable      (request_take),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address <= rp_addr;
    request_write <= rp_we;
    request_data <= rp_wdata;
  end

  clock_gate u_response_gate (
    .clk         (clk_rp),
    .enable      (acknowledge_rise),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= read_data;
  end

  assign rp_rdata = {{(WORD_WIDTH-READ_WIDTH){1'b0}}, response_data};

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_rp),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  // core side, on clk
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  assign access_start = request_sync & ~acknowledge_level & ~access_active & ~core_reset;
  assign access_perform = access_active & ~core_reset;

  // access_start is low in reset, so access_active needs no reset term
  always_ff @(posedge clk) begin
    access_active <= access_start;
  end

  // The acknowledge level has no reset. A core reset between the acknowledge and the
  // fall of the request must not let the core serve the same request again.
  always_ff @(posedge clk) begin
    acknowledge_level <= access_perform | (acknowledge_level & request_sync);
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_address <= request_address;
    access_write <= request_write;
    access_data <= request_data;
  end

  assign write_perform = access_perform & access_write;

  // register writes
  assign lane_control_load = write_perform & (access_address == ADDR_LANE_CONTROL);
  assign sequence_load = write_perform & (access_address == ADDR_SEQUENCE);

  clock_gate u_lane_control_gate (
    .clk         (clk),
    .enable      (lane_control_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (lane_control_clock)
  );

  always_ff @(posedge lane_control_clock) begin
    if (core_reset) begin
      ingress_select <= '0;
      egress_enable <= '0;
    end
    else begin
      ingress_select <= access_data[3:0];
      egress_enable <= access_data[11:8];
    end
  end

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (core_reset) begin
      step_shadow <= '0;
      last_step <= '0;
    end
    else begin
      step_shadow <= access_data[15:0];
      last_step <= access_data[18:16];
    end
  end

  // strobes wait for the first SEQUENCE write after a core reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sequence_written <= 1'b0;
    end
    else begin
      sequence_written <= sequence_written | sequence_load;
    end
  end

  // register reads
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDR_LANE_CONTROL: begin
        read_value[3:0] = ingress_select;
        read_value[11:8] = egress_enable;
      end
      ADDR_SEQUENCE: begin
        read_value[15:0] = step_shadow;
        read_value[18:16] = last_step;
      end
      ADDR_STATUS: begin
        read_value[15:0] = strobe_count;
        read_value[18:16] = next_step;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  cgra_lane_status #(
    .READ_WIDTH (READ_WIDTH)
  ) u_lane_status (
    .clk            (clk),
    .core_reset     (core_reset),
    .ingress_valid  (ingress_valid),
    .egress_valid   (egress_valid),
    .write_perform  (write_perform),
    .access_address (access_address),
    .access_data    (access_data),
    .read_value     (lane_status_value)
  );

  assign read_perform = access_perform & ~access_write;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_perform),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value | lane_status_value;
  end

endmodule
