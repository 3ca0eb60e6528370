// Running maximum merge and broadcast
//
// The eight chunk maxima and the row's stored maximum are registered at edge 4, and in the next
// cycle a tree reduces the chunk maxima. One 10-bit subtraction against the previous maximum (the
// stored one on half 0, the loop register on half 1) then gives both the new maximum and the
// shift, so only the half mux, that subtraction and a select sit in the one-cycle loop. We register
// the result twice at edge 5, in a local loop register and in the broadcast register that drives
// the tiles and the row statistics.
module smx_max_unit
  import smx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          stall,

  input  logic                          in_valid,
  input  logic                          in_half,
  input  logic [ROW_BITS-1:0]           in_row,
  input  logic                          in_first,
  input  logic [TILES*MAX_BITS-1:0]     tile_max,
  input  logic [MAX_BITS-1:0]           stored_max,

  output logic                          bc_valid,
  output logic                          bc_half,
  output logic [MAX_BITS-1:0]           bc_max,
  output logic [SHIFT_BITS-1:0]         bc_shift,
  output logic [ROW_BITS-1:0]           bc_row,
  output logic                          bc_first
);

  logic                        chunk_valid;
  logic                        chunk_half;
  logic [ROW_BITS-1:0]         chunk_row;
  logic                        chunk_first;
  logic signed [MAX_BITS-1:0]  chunk_max [TILES];
  logic signed [MAX_BITS-1:0]  chunk_stored;
  logic signed [MAX_BITS-1:0]  pair_max [4];
  logic signed [MAX_BITS-1:0]  quad_max [2];
  logic signed [MAX_BITS-1:0]  tree_max;
  logic signed [MAX_BITS-1:0]  loop_max;
  logic signed [MAX_BITS-1:0]  max_prev;
  logic signed [MAX_BITS:0]    difference;
  logic                        raised;
  logic signed [MAX_BITS-1:0]  max_new;
  logic [SHIFT_BITS-1:0]       shift;
  logic                        clk_valid;
  logic                        clk_input;
  logic                        clk_loop;
  logic                        clk_broadcast;

  // Valid bits of both stages
  smx_clock_gate u_gate_valid (
    .clk(clk),
    .enable(!stall | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_valid)
  );

  always_ff @(posedge clk_valid) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      chunk_valid <= in_valid;
      bc_valid <= chunk_valid;
    end
  end

  // Input register (edge 4)
  smx_clock_gate u_gate_input (
    .clk(clk),
    .enable(!stall & in_valid),
    .test_enable(scan_en),
    .gated_clk(clk_input)
  );

  always_ff @(posedge clk_input) begin
    chunk_half <= in_half;
    chunk_row <= in_row;
    chunk_first <= in_first;
    chunk_stored <= stored_max;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_input
    logic signed [MAX_BITS-1:0] max_q;

    always_ff @(posedge clk_input) begin
      max_q <= tile_max[t*MAX_BITS +: MAX_BITS];
    end

    assign chunk_max[t] = max_q;
  end

  // Tree of the eight chunk maxima
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_max[i] = (chunk_max[2*i] > chunk_max[2*i+1]) ? chunk_max[2*i] : chunk_max[2*i+1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad_max[i] = (pair_max[2*i] > pair_max[2*i+1]) ? pair_max[2*i] : pair_max[2*i+1];
  end

  assign tree_max = (quad_max[0] > quad_max[1]) ? quad_max[0] : quad_max[1];

  // Merge loop
  assign max_prev = chunk_half ? loop_max : chunk_stored;
  assign difference = {tree_max[MAX_BITS-1], tree_max} - {max_prev[MAX_BITS-1], max_prev};
  assign raised = !difference[MAX_BITS];
  assign max_new = raised ? tree_max : max_prev;
  assign shift = raised ? difference[SHIFT_BITS-1:0] : '0;

  // Loop register (edge 5). Only half 1 reads it, so we load it on half 0 alone, which also keeps
  // synthesis from merging it with bc_max.
  smx_clock_gate u_gate_loop (
    .clk(clk),
    .enable(!stall & chunk_valid & !chunk_half),
    .test_enable(scan_en),
    .gated_clk(clk_loop)
  );

  always_ff @(posedge clk_loop) begin
    loop_max <= max_new;
  end

  // Broadcast register (edge 5)
  smx_clock_gate u_gate_broadcast (
    .clk(clk),
    .enable(!stall & chunk_valid),
    .test_enable(scan_en),
    .gated_clk(clk_broadcast)
  );

  always_ff @(posedge clk_broadcast) begin
    bc_max <= max_new;
    bc_shift <= shift;
    bc_half <= chunk_half;
    bc_row <= chunk_row;
    bc_first <= chunk_first;
  end

endmodule
