// Largest of the eight lane ceilings, as a balanced tree of signed compares
module smx_chunk_max
  import smx_pkg::*;
(
  input  logic [LANES-1:0][MAX_BITS-1:0] ceilings,
  output logic [MAX_BITS-1:0]            chunk_max
);

  logic signed [MAX_BITS-1:0] pair_max [LANES/2];
  logic signed [MAX_BITS-1:0] quad_max [LANES/4];

  // First level
  always_comb begin
    for (int i = 0; i < LANES / 2; i++) begin
      if (signed'(ceilings[2*i]) > signed'(ceilings[2*i+1])) begin
        pair_max[i] = ceilings[2*i];
      end else begin
        pair_max[i] = ceilings[2*i+1];
      end
    end
  end

  // Second level
  always_comb begin
    for (int i = 0; i < LANES / 4; i++) begin
      if (pair_max[2*i] > pair_max[2*i+1]) begin
        quad_max[i] = pair_max[2*i];
      end else begin
        quad_max[i] = pair_max[2*i+1];
      end
    end
  end

  // Last level
  assign chunk_max = (quad_max[0] > quad_max[1]) ? quad_max[0] : quad_max[1];

endmodule
