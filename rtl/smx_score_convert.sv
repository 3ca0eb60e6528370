// One BF16 score turned into signed fixed point and its ceiling integer.
// Finite scores are truncated to 12 fraction bits and saturated to +/-255, positive infinity
// saturates as well, and zeros and subnormals give 0. NaN and negative infinity are masked, and
// we carry them as -2^20 (a value no finite score reaches) with the ceiling -256.
module smx_score_convert
  import smx_pkg::*;
(
  input  logic [BF16_BITS-1:0] score,
  output logic [FIX_BITS-1:0]  score_fix,
  output logic [MAX_BITS-1:0]  ceiling,
  output logic                 nan,
  output logic                 infinity
);

  localparam logic [FIX_BITS-2:0] SATURATED = 20'hFF000;
  localparam logic [FIX_BITS-1:0] MASKED = 21'h100000;

  logic                sign;
  logic [7:0]          exponent;
  logic [6:0]          mantissa;
  logic                special;
  logic                masked;
  logic [7:0]          right_shift;
  logic [FIX_BITS-2:0] shifted;
  logic [FIX_BITS-2:0] magnitude;
  logic [FIX_BITS-1:0] signed_fix;
  logic [7:0]          whole;
  logic                inexact;
  logic [MAX_BITS-1:0] whole_signed;
  logic                round_up;

  // Fields and special values
  assign sign = score[15];
  assign exponent = score[14:7];
  assign mantissa = score[6:0];
  assign special = exponent == 8'hFF;
  assign nan = special & (mantissa != 7'd0);
  assign infinity = special & (mantissa == 7'd0) & !sign;
  assign masked = special & (sign | (mantissa != 7'd0));

  // Magnitude with 12 fraction bits
  assign right_shift = 8'd134 - exponent;
  assign shifted = {1'b1, mantissa, FIX_FRAC'(0)} >> right_shift;

  always_comb begin
    if (exponent >= 8'd135) begin
      magnitude = SATURATED;
    end else if (exponent == 8'd0) begin
      magnitude = '0;
    end else begin
      magnitude = shifted;
    end
  end

  // Signed score
  assign signed_fix = sign ? -{1'b0, magnitude} : {1'b0, magnitude};
  assign score_fix = masked ? MASKED : signed_fix;

  // Ceiling integer
  // A negative score rounds toward zero, so negation and round-up share one increment.
  assign whole = magnitude[FIX_BITS-2:FIX_FRAC];
  assign inexact = magnitude[FIX_FRAC-1:0] != '0;
  assign whole_signed = sign ? {1'b1, ~whole} : {1'b0, whole};
  assign round_up = sign | inexact;
  assign ceiling = masked ? MAX_NONE : whole_signed + MAX_BITS'(round_up);

endmodule
