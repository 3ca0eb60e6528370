// Hardened tile of eight exp lanes. A chunk of eight scores is registered at edge 1 and converted
// to fixed point, and its ceiling maximum leaves the tile at edge 3. The scores wait in a delay line
// until the top's broadcast of M, the shift and the half bit is registered beside them at edge 6,
// and the lanes give P at edge 10. Stages 1 to 10 advance only while the registered stall is low,
// while the row sum behind them takes each P as it leaves and has no back-pressure.
module smx_tile
  import smx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  // Scan chains are stitched after synthesis, so the RTL leaves scan_in unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                         scan_out,
  input  logic                         stall_next,
  input  logic                         in_valid,
  input  logic [LANES*BF16_BITS-1:0]   in_data,
  output logic [MAX_BITS-1:0]          max_out,
  input  logic                         bc_valid,
  input  logic                         bc_half,
  input  logic [MAX_BITS-1:0]          bc_max,
  input  logic [SHIFT_BITS-1:0]        bc_shift,
  output logic                         p_valid_out,
  output logic [LANES*BF16_BITS-1:0]   p_data_out,
  output logic                         sum_valid,
  output logic [TILE_SUM_BITS-1:0]     sum_out,
  output logic                         nan_seen,
  output logic                         inf_seen
);

  localparam int CONTROL_BITS = 7;

  logic                                stall;
  logic [10:1]                         stage_valid;
  logic [10:1]                         advance;
  logic                                broadcast_load;
  logic                                valid_enable;
  logic                                flag_enable;

  logic                                clock_valid;
  logic                                clock_flags;
  logic                                clock_max;
  logic                                clock_broadcast;

  logic [LANES-1:0]                    lane_nan;
  logic [LANES-1:0]                    lane_infinity;
  logic [LANES-1:0][MAX_BITS-1:0]      ceilings;
  logic [MAX_BITS-1:0]                 chunk_max;

  logic                                broadcast_half;
  logic [MAX_BITS-1:0]                 broadcast_max;
  logic [SHIFT_BITS-1:0]               broadcast_shift;

  logic                                clock_control7;
  logic                                clock_control8;
  logic                                clock_control9;
  logic                                clock_control10;
  logic [CONTROL_BITS-1:0]             sum_control;
  logic [CONTROL_BITS-1:0]             stage7_control;
  logic [CONTROL_BITS-1:0]             stage8_control;
  logic [CONTROL_BITS-1:0]             stage9_control;
  logic [CONTROL_BITS-1:0]             stage10_control;
  logic [LANES-1:0][LANE_SUM_BITS-1:0] values;

  // Scan output until stitching
  assign scan_out = 1'b0;

  // Registered stall
  always_ff @(posedge clk) begin
    stall <= stall_next;
  end

  // Stage enables
  assign advance[1] = !stall & in_valid;
  assign advance[10:2] = {9{!stall}} & stage_valid[9:1];
  assign broadcast_load = !stall & bc_valid;

  // Valid bits
  // The reset opens the gate, or a frozen stage would keep its valid bit through the reset.
  assign valid_enable = !stall | !rst_n;

  smx_clock_gate u_gate_valid (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(clock_valid)
  );

  always_ff @(posedge clock_valid) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:6], bc_valid, stage_valid[4:1], in_valid};
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 clock_input;
    logic                 clock_convert;
    logic                 clock_delay3;
    logic                 clock_delay4;
    logic                 clock_delay5;
    logic                 clock_delay6;
    logic [BF16_BITS-1:0] score;
    logic [FIX_BITS-1:0]  score_fix;
    logic [MAX_BITS-1:0]  ceiling;
    logic [MAX_BITS-1:0]  stage2_ceiling;
    logic [FIX_BITS-1:0]  stage2_score;
    logic [FIX_BITS-1:0]  stage3_score;
    logic [FIX_BITS-1:0]  stage4_score;
    logic [FIX_BITS-1:0]  stage5_score;
    logic [FIX_BITS-1:0]  stage6_score;

    // Stage 1
    smx_clock_gate u_gate_input (
      .clk(clk),
      .enable(advance[1]),
      .test_enable(scan_en),
      .gated_clk(clock_input)
    );

    always_ff @(posedge clock_input) begin
      score <= in_data[BF16_BITS*lane +: BF16_BITS];
    end

    // Fixed point and ceiling
    smx_score_convert u_convert (
      .score(score),
      .score_fix(score_fix),
      .ceiling(ceiling),
      .nan(lane_nan[lane]),
      .infinity(lane_infinity[lane])
    );

    // Stage 2
    smx_clock_gate u_gate_convert (
      .clk(clk),
      .enable(advance[2]),
      .test_enable(scan_en),
      .gated_clk(clock_convert)
    );

    always_ff @(posedge clock_convert) begin
      stage2_score <= score_fix;
      stage2_ceiling <= ceiling;
    end

    assign ceilings[lane] = stage2_ceiling;

    // Delay line, stages 3 to 6
    smx_clock_gate u_gate_delay3 (
      .clk(clk),
      .enable(advance[3]),
      .test_enable(scan_en),
      .gated_clk(clock_delay3)
    );

    always_ff @(posedge clock_delay3) begin
      stage3_score <= stage2_score;
    end

    smx_clock_gate u_gate_delay4 (
      .clk(clk),
      .enable(advance[4]),
      .test_enable(scan_en),
      .gated_clk(clock_delay4)
    );

    always_ff @(posedge clock_delay4) begin
      stage4_score <= stage3_score;
    end

    smx_clock_gate u_gate_delay5 (
      .clk(clk),
      .enable(advance[5]),
      .test_enable(scan_en),
      .gated_clk(clock_delay5)
    );

    always_ff @(posedge clock_delay5) begin
      stage5_score <= stage4_score;
    end

    smx_clock_gate u_gate_delay6 (
      .clk(clk),
      .enable(advance[6]),
      .test_enable(scan_en),
      .gated_clk(clock_delay6)
    );

    always_ff @(posedge clock_delay6) begin
      stage6_score <= stage5_score;
    end

    // Stages 7 to 10
    smx_exp_lane u_exp_lane (
      .clk(clk),
      .scan_en(scan_en),
      .advance(advance[10:7]),
      .score_fix(stage6_score),
      .row_max(broadcast_max),
      .p(p_data_out[BF16_BITS*lane +: BF16_BITS]),
      .value(values[lane])
    );
  end

  // Error pulses
  // The gate stays open while a pulse is high, so each pulse lasts exactly one cycle.
  assign flag_enable = stage_valid[1] | nan_seen | inf_seen | !rst_n;

  smx_clock_gate u_gate_flags (
    .clk(clk),
    .enable(flag_enable),
    .test_enable(scan_en),
    .gated_clk(clock_flags)
  );

  always_ff @(posedge clock_flags) begin
    if (!rst_n) begin
      nan_seen <= 1'b0;
      inf_seen <= 1'b0;
    end else begin
      nan_seen <= advance[2] & (|lane_nan);
      inf_seen <= advance[2] & (|lane_infinity);
    end
  end

  // Chunk maximum, stage 3
  smx_chunk_max u_chunk_max (
    .ceilings(ceilings),
    .chunk_max(chunk_max)
  );

  smx_clock_gate u_gate_max (
    .clk(clk),
    .enable(advance[3]),
    .test_enable(scan_en),
    .gated_clk(clock_max)
  );

  always_ff @(posedge clock_max) begin
    max_out <= chunk_max;
  end

  // Broadcast, stage 6
  smx_clock_gate u_gate_broadcast (
    .clk(clk),
    .enable(broadcast_load),
    .test_enable(scan_en),
    .gated_clk(clock_broadcast)
  );

  always_ff @(posedge clock_broadcast) begin
    broadcast_half <= bc_half;
    broadcast_max <= bc_max;
    broadcast_shift <= bc_shift;
  end

  // Sum control, stages 7 to 10
  // Half 0 loads the running sum and a shift of 32 or more clears its old value, so we decode both
  // here into an accumulate bit and a 5-bit amount, which keeps the running-sum loop short.
  assign sum_control = {broadcast_half, broadcast_half & (broadcast_shift[8:5] == 4'd0), broadcast_shift[4:0]};

  smx_clock_gate u_gate_control7 (
    .clk(clk),
    .enable(advance[7]),
    .test_enable(scan_en),
    .gated_clk(clock_control7)
  );

  always_ff @(posedge clock_control7) begin
    stage7_control <= sum_control;
  end

  smx_clock_gate u_gate_control8 (
    .clk(clk),
    .enable(advance[8]),
    .test_enable(scan_en),
    .gated_clk(clock_control8)
  );

  always_ff @(posedge clock_control8) begin
    stage8_control <= stage7_control;
  end

  smx_clock_gate u_gate_control9 (
    .clk(clk),
    .enable(advance[9]),
    .test_enable(scan_en),
    .gated_clk(clock_control9)
  );

  always_ff @(posedge clock_control9) begin
    stage9_control <= stage8_control;
  end

  smx_clock_gate u_gate_control10 (
    .clk(clk),
    .enable(advance[10]),
    .test_enable(scan_en),
    .gated_clk(clock_control10)
  );

  always_ff @(posedge clock_control10) begin
    stage10_control <= stage9_control;
  end

  // P and row sum
  assign p_valid_out = stage_valid[10];

  smx_running_sum u_running_sum (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .p_valid(stage_valid[10]),
    .half(stage10_control[6]),
    .accumulate(stage10_control[5]),
    .amount(stage10_control[4:0]),
    .values(values),
    .sum_valid(sum_valid),
    .sum_out(sum_out)
  );

endmodule
