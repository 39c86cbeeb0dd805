module tile_delay_pointer #(
  parameter int DELAY_DEPTH = 12,
  localparam int POINTER_WIDTH = $clog2(DELAY_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst,
  output logic [DELAY_DEPTH-1:0]   write_select,
  output logic [POINTER_WIDTH-1:0] next_pointer
);

  logic [POINTER_WIDTH-1:0] write_pointer;

  // advances at every edge, whether or not a word is written
  assign next_pointer = write_pointer == POINTER_WIDTH'(DELAY_DEPTH - 1) ? '0 : write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end
    else begin
      write_pointer <= next_pointer;
    end
  end

  always_comb begin
    for (int k = 0; k < DELAY_DEPTH; k++) begin
      write_select[k] = write_pointer == POINTER_WIDTH'(k);
    end
  end

endmodule
