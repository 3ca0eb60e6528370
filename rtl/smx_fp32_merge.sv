// FP32 merge of a row's stored sum with its new row sum, old_sum * 2^(old_max - new_max) plus
// row_sum * 2^-24, rounded once to nearest even. The scaled old sum is flushed to zero below
// 2^-126, the row sum is normalized to a 32-bit significand, and the two go through a same-sign
// float add that keeps every bit of the smaller operand either in the window or in the sticky bit.
// The six stages have no back-pressure, and a tag travels with each result.
module smx_fp32_merge
  import smx_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic [MAX_BITS-1:0]     old_max,
  // verilator lint_off UNUSEDSIGNAL
  // The sign of a stored sum is always 0
  input  logic [31:0]             old_sum,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [MAX_BITS-1:0]     new_max,
  input  logic [ROW_SUM_BITS-1:0] row_sum,
  input  logic [TAG_BITS-1:0]     in_tag,

  output logic                    out_valid,
  output logic [31:0]             out_sum,
  output logic [TAG_BITS-1:0]     out_tag
);

  localparam int STAGES = 6;

  // Biased exponent of row_sum * 2^-24 with its top bit at bit 31
  localparam logic [7:0] ROW_EXPONENT_TOP = 8'd134;

  logic [STAGES:1]             stage_valid;
  logic                        clock_valid;

  // Stage 1, scaled old exponent
  logic [10:0]                 scaled_exponent;
  logic                        scaled_zero;
  logic                        clock_1;
  logic [ROW_SUM_BITS-1:0]     row_1;
  logic                        old_zero_1;
  logic [7:0]                  old_exponent_1;
  logic [22:0]                 old_fraction_1;
  logic [TAG_BITS-1:0]         tag_1;

  // Stage 2, row sum normalized
  logic [ROW_SUM_BITS-1:0]     shifted [0:5];
  logic [4:0]                  leading_zeros;
  logic                        clock_2;
  logic [31:0]                 row_significand_2;
  logic [7:0]                  row_exponent_2;
  logic                        old_zero_2;
  logic [7:0]                  old_exponent_2;
  logic [22:0]                 old_fraction_2;
  logic [TAG_BITS-1:0]         tag_2;

  // Stage 3, operands ordered
  logic                        row_zero;
  logic [31:0]                 old_significand;
  logic [8:0]                  difference;
  logic                        old_larger;
  logic [8:0]                  distance;
  logic                        clock_3;
  logic [31:0]                 large_3;
  logic [7:0]                  exponent_3;
  logic [31:0]                 small_3;
  logic [5:0]                  distance_3;
  logic                        zero_3;
  logic [TAG_BITS-1:0]         tag_3;

  // Stage 4, smaller operand aligned
  logic [63:0]                 aligned;
  logic                        clock_4;
  logic [31:0]                 large_4;
  logic [7:0]                  exponent_4;
  logic [31:0]                 small_4;
  logic                        sticky_4;
  logic                        zero_4;
  logic [TAG_BITS-1:0]         tag_4;

  // Stage 5, add and round decision
  logic [32:0]                 total;
  logic [22:0]                 fraction;
  logic                        guard;
  logic                        rest;
  logic                        clock_5;
  logic [22:0]                 fraction_5;
  logic                        round_up_5;
  logic [7:0]                  exponent_5;
  logic                        zero_5;
  logic [TAG_BITS-1:0]         tag_5;

  // Stage 6, rounded and packed
  logic [23:0]                 rounded;
  logic [7:0]                  exponent_final;
  logic                        clock_6;

  // Valid bits
  smx_clock_gate u_gate_valid (
    .clk(clk),
    .enable(in_valid | (|stage_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_valid)
  );

  always_ff @(posedge clock_valid) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES];

  // Stage 1
  // The exponent after the rescale is e_old + old_max - new_max, and the scaled sum is flushed
  // when it drops below 1. A stored zero (first key tile) has e_old = 0 and is flushed the same way.
  assign scaled_exponent = {3'b000, old_sum[30:23]} + {{2{old_max[MAX_BITS-1]}}, old_max} - {{2{new_max[MAX_BITS-1]}}, new_max};
  assign scaled_zero = (old_sum[30:23] == 8'd0) | scaled_exponent[10] | (scaled_exponent == 11'd0);

  smx_clock_gate u_gate_1 (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(clock_1)
  );

  always_ff @(posedge clock_1) begin
    row_1 <= row_sum;
    old_zero_1 <= scaled_zero;
    old_exponent_1 <= scaled_exponent[7:0];
    old_fraction_1 <= old_sum[22:0];
    tag_1 <= in_tag;
  end

  // Stage 2
  // Leading-zero normalization in five steps of 16, 8, 4, 2 and 1 bits
  assign shifted[0] = row_1;

  for (genvar step = 0; step < 5; step++) begin : g_normalize
    localparam int AMOUNT = 16 >> step;

    assign leading_zeros[4-step] = shifted[step][31 -: AMOUNT] == '0;
    assign shifted[step+1] = leading_zeros[4-step] ? shifted[step] << AMOUNT : shifted[step];
  end

  smx_clock_gate u_gate_2 (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(clock_2)
  );

  always_ff @(posedge clock_2) begin
    row_significand_2 <= shifted[5];
    row_exponent_2 <= ROW_EXPONENT_TOP - {3'b000, leading_zeros};
    old_zero_2 <= old_zero_1;
    old_exponent_2 <= old_exponent_1;
    old_fraction_2 <= old_fraction_1;
    tag_2 <= tag_1;
  end

  // Stage 3
  // The operand with the larger exponent goes first. A zero row sum has a zero significand, so
  // it can sit in either place, and a flushed old sum is replaced by zero.
  assign row_zero = !row_significand_2[31];
  assign old_significand = {1'b1, old_fraction_2, 8'd0};
  assign difference = {1'b0, old_exponent_2} - {1'b0, row_exponent_2};
  assign old_larger = !old_zero_2 & (row_zero | !difference[8]);
  assign distance = old_larger ? difference : -difference;

  smx_clock_gate u_gate_3 (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(clock_3)
  );

  always_ff @(posedge clock_3) begin
    large_3 <= old_larger ? old_significand : row_significand_2;
    exponent_3 <= old_larger ? old_exponent_2 : row_exponent_2;
    small_3 <= old_larger ? row_significand_2 : (old_zero_2 ? 32'd0 : old_significand);
    distance_3 <= (distance > 9'd32) ? 6'd32 : distance[5:0];
    zero_3 <= old_zero_2 & row_zero;
    tag_3 <= tag_2;
  end

  // Stage 4
  // Bits shifted below the window only matter as sticky, because the add cannot carry out of them.
  assign aligned = {small_3, 32'd0} >> distance_3;

  smx_clock_gate u_gate_4 (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk(clock_4)
  );

  always_ff @(posedge clock_4) begin
    large_4 <= large_3;
    exponent_4 <= exponent_3;
    small_4 <= aligned[63:32];
    sticky_4 <= |aligned[31:0];
    zero_4 <= zero_3;
    tag_4 <= tag_3;
  end

  // Stage 5
  assign total = {1'b0, large_4} + {1'b0, small_4};
  assign fraction = total[32] ? total[31:9] : total[30:8];
  assign guard = total[32] ? total[8] : total[7];
  assign rest = total[32] ? |total[7:0] : |total[6:0];

  smx_clock_gate u_gate_5 (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk(clock_5)
  );

  always_ff @(posedge clock_5) begin
    fraction_5 <= fraction;
    round_up_5 <= guard & (rest | sticky_4 | fraction[0]);
    exponent_5 <= exponent_4 + {7'd0, total[32]};
    zero_5 <= zero_4;
    tag_5 <= tag_4;
  end

  // Stage 6
  // A carry out of the rounding leaves a fraction of zero and one more in the exponent.
  assign rounded = {1'b0, fraction_5} + {23'd0, round_up_5};
  assign exponent_final = exponent_5 + {7'd0, rounded[23]};

  smx_clock_gate u_gate_6 (
    .clk(clk),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk(clock_6)
  );

  always_ff @(posedge clock_6) begin
    out_sum <= zero_5 ? 32'd0 : {1'b0, exponent_final, rounded[22:0]};
    out_tag <= tag_5;
  end

endmodule
