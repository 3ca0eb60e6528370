// One exp lane: P = 2^(x - M) in BF16 over four pipeline stages (edges 7 to 10).
// The integer part of x - M becomes the exponent and the 12-bit fraction goes through
// c0 + c1 t + c2 t^2, with the coefficients taken from a 16-entry table by the top 4 fraction bits.
// The two 8x8 products (t^2 and c1 t) fill stage 7, the c2 product stage 8, the final add and
// the rounding stage 9, and the exponent stage 10, so no stage holds more than one multiplier.
module smx_exp_lane
  import smx_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [3:0]               advance,
  input  logic [FIX_BITS-1:0]      score_fix,
  input  logic [MAX_BITS-1:0]      row_max,
  output logic [BF16_BITS-1:0]     p,
  output logic [LANE_SUM_BITS-1:0] value
);

  localparam logic [FIX_BITS-1:0] MASKED = 21'h100000;

  // Coefficients {c0, c1, c2} by segment
  function automatic logic [24:0] coefficient_table(input logic [3:0] segment);
    logic [24:0] coefficients;
    case (segment)
      4'd0: coefficients = {13'd4096, 8'd89, 4'd8};
      4'd1: coefficients = {13'd4277, 8'd93, 4'd8};
      4'd2: coefficients = {13'd4467, 8'd97, 4'd9};
      4'd3: coefficients = {13'd4664, 8'd101, 4'd9};
      4'd4: coefficients = {13'd4871, 8'd105, 4'd9};
      4'd5: coefficients = {13'd5087, 8'd110, 4'd10};
      4'd6: coefficients = {13'd5312, 8'd115, 4'd10};
      4'd7: coefficients = {13'd5547, 8'd120, 4'd11};
      4'd8: coefficients = {13'd5793, 8'd125, 4'd11};
      4'd9: coefficients = {13'd6049, 8'd131, 4'd12};
      4'd10: coefficients = {13'd6317, 8'd137, 4'd12};
      4'd11: coefficients = {13'd6597, 8'd143, 4'd13};
      4'd12: coefficients = {13'd6889, 8'd149, 4'd13};
      4'd13: coefficients = {13'd7194, 8'd156, 4'd14};
      4'd14: coefficients = {13'd7512, 8'd163, 4'd14};
      4'd15: coefficients = {13'd7845, 8'd170, 4'd15};
    endcase
    return coefficients;
  endfunction

  logic        clock_stage7;
  logic        clock_stage8;
  logic        clock_stage9;
  logic        clock_stage10;

  logic [3:0]  segment;
  logic [7:0]  offset;
  logic [10:0] exponent_sum;
  logic        drop;
  logic [7:0]  slope;
  logic [8:0]  linear;
  logic [15:0] square;

  logic [15:0] stage7_square;
  logic [8:0]  stage7_linear;
  logic [3:0]  stage7_segment;
  logic [6:0]  stage7_exponent;
  logic        stage7_zero;

  logic [11:0] base;
  logic [3:0]  curve;
  logic [2:0]  quadratic;
  logic [11:0] partial;

  logic [11:0] stage8_partial;
  logic [2:0]  stage8_quadratic;
  logic [6:0]  stage8_exponent;
  logic        stage8_zero;

  logic [11:0] fraction;
  logic        round_up;
  logic [6:0]  mantissa;
  logic        carry;

  logic [6:0]  stage9_mantissa;
  logic        stage9_carry;
  logic [6:0]  stage9_exponent;
  logic        stage9_zero;

  logic [7:0]  biased;
  logic        flush;

  // Subtract and split
  // The maximum has no fraction bits, so only the integer part of the score is subtracted.
  // A biased exponent outside 0 to 127 flushes P (only its negative side can occur).
  assign segment = score_fix[11:8];
  assign offset = score_fix[7:0];
  assign exponent_sum = 11'sd127 + 11'(signed'(score_fix[FIX_BITS-1:FIX_FRAC])) - 11'(signed'(row_max));
  assign drop = (score_fix == MASKED) | (exponent_sum[10:7] != 4'd0);

  // Square and slope term
  assign slope = 8'(coefficient_table(segment) >> 4);
  assign linear = 9'((16'(slope) * 16'(offset)) >> 7);
  assign square = 16'(offset) * 16'(offset);

  // Stage 7
  smx_clock_gate u_gate_stage7 (
    .clk(clk),
    .enable(advance[0]),
    .test_enable(scan_en),
    .gated_clk(clock_stage7)
  );

  always_ff @(posedge clock_stage7) begin
    stage7_square <= square;
    stage7_linear <= linear;
    stage7_segment <= segment;
    stage7_exponent <= exponent_sum[6:0];
    stage7_zero <= drop;
  end

  // Curve term and base sum
  // The polynomial lies in [1, 2), so we drop its constant integer bit from here on.
  assign base = 12'(coefficient_table(stage7_segment) >> 12);
  assign curve = 4'(coefficient_table(stage7_segment));
  assign quadratic = 3'((20'(curve) * 20'(stage7_square)) >> 17);
  assign partial = base + 12'(stage7_linear);

  // Stage 8
  smx_clock_gate u_gate_stage8 (
    .clk(clk),
    .enable(advance[1]),
    .test_enable(scan_en),
    .gated_clk(clock_stage8)
  );

  always_ff @(posedge clock_stage8) begin
    stage8_partial <= partial;
    stage8_quadratic <= quadratic;
    stage8_exponent <= stage7_exponent;
    stage8_zero <= stage7_zero;
  end

  // Round to 7 mantissa bits, nearest even
  assign fraction = stage8_partial + 12'(stage8_quadratic);
  assign round_up = fraction[4] & ((fraction[3:0] != 4'd0) | fraction[5]);
  assign {carry, mantissa} = 8'(fraction[11:5]) + 8'(round_up);

  // Stage 9
  smx_clock_gate u_gate_stage9 (
    .clk(clk),
    .enable(advance[2]),
    .test_enable(scan_en),
    .gated_clk(clock_stage9)
  );

  always_ff @(posedge clock_stage9) begin
    stage9_mantissa <= mantissa;
    stage9_carry <= carry;
    stage9_exponent <= stage8_exponent;
    stage9_zero <= stage8_zero;
  end

  // Exponent and flush
  assign biased = {1'b0, stage9_exponent} + 8'(stage9_carry);
  assign flush = stage9_zero | (biased == 8'd0);

  // Stage 10
  smx_clock_gate u_gate_stage10 (
    .clk(clk),
    .enable(advance[3]),
    .test_enable(scan_en),
    .gated_clk(clock_stage10)
  );

  always_ff @(posedge clock_stage10) begin
    p <= flush ? '0 : {1'b0, biased, stage9_mantissa};
  end

  // Lane value with 24 fraction bits
  // For an exponent of 96 to 127 the shift E - 110 equals E[4:0] - 14, and any smaller
  // exponent shifts the 8-bit significand out entirely, so we shift by E[4:0] alone.
  assign value = (p[13:12] == 2'b11) ? 25'(({31'd0, 1'b1, p[6:0]} << p[11:7]) >> 14) : '0;

endmodule
