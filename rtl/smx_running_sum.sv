// Tile row sum: the eight lane values of a chunk are added when its P leaves the tile, and the
// chunk sum goes into a one-cycle running sum, loaded on half 0 and shifted right by the max
// increase before the add on half 1. The sum path has no back-pressure and follows valid bits.
// The shift arrives decoded into an accumulate bit and a 5-bit amount, so the loop holds only
// the right shift and one 29-bit adder.
module smx_running_sum
  import smx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                stall,
  input  logic                                p_valid,
  input  logic                                half,
  input  logic                                accumulate,
  input  logic [4:0]                          amount,
  input  logic [LANES-1:0][LANE_SUM_BITS-1:0] values,
  output logic                                sum_valid,
  output logic [TILE_SUM_BITS-1:0]            sum_out
);

  logic                      capture;
  logic                      control_enable;
  logic                      clock_control;
  logic                      clock_chunk;
  logic                      clock_total;

  logic [LANE_SUM_BITS:0]    pair_sum [LANES/2];
  logic [LANE_SUM_BITS+1:0]  quad_sum [LANES/4];
  logic [CHUNK_SUM_BITS-1:0] chunk_sum;

  logic                      chunk_valid;
  logic [CHUNK_SUM_BITS-1:0] chunk_value;
  logic                      chunk_half;
  logic                      chunk_accumulate;
  logic [4:0]                chunk_amount;

  logic [TILE_SUM_BITS-1:0]  scaled;

  // Chunk sum tree
  always_comb begin
    for (int i = 0; i < LANES / 2; i++) begin
      pair_sum[i] = {1'b0, values[2*i]} + {1'b0, values[2*i+1]};
    end
  end

  always_comb begin
    for (int i = 0; i < LANES / 4; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end
  end

  assign chunk_sum = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};

  // Valid bits
  assign capture = p_valid & !stall;
  assign control_enable = p_valid | chunk_valid | sum_valid | !rst_n;

  smx_clock_gate u_gate_control (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(clock_control)
  );

  always_ff @(posedge clock_control) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      chunk_valid <= capture;
      sum_valid <= chunk_valid & chunk_half;
    end
  end

  // Chunk sum register
  smx_clock_gate u_gate_chunk (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(clock_chunk)
  );

  always_ff @(posedge clock_chunk) begin
    chunk_value <= chunk_sum;
    chunk_half <= half;
    chunk_accumulate <= accumulate;
    chunk_amount <= amount;
  end

  // Running sum loop
  assign scaled = chunk_accumulate ? sum_out >> chunk_amount : '0;

  smx_clock_gate u_gate_total (
    .clk(clk),
    .enable(chunk_valid),
    .test_enable(scan_en),
    .gated_clk(clock_total)
  );

  always_ff @(posedge clock_total) begin
    sum_out <= scaled + TILE_SUM_BITS'(chunk_value);
  end

endmodule
