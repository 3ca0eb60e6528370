// Row meta delay line that freezes with the datapath
module smx_meta_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0]          valid_q;
  logic [STAGES:0]            valid;
  logic [STAGES:0][WIDTH-1:0] data;
  logic                       clk_valid;

  assign valid = {valid_q, in_valid};
  assign data[0] = in_data;

  // Valid bits
  smx_clock_gate u_gate_valid (
    .clk(clk),
    .enable(!stall | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_valid)
  );

  always_ff @(posedge clk_valid) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid[STAGES-1:0];
    end
  end

  // Meta stages
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic             clk_stage;
    logic [WIDTH-1:0] stage_q;

    smx_clock_gate u_gate (
      .clk(clk),
      .enable(!stall & valid[k-1]),
      .test_enable(scan_en),
      .gated_clk(clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      stage_q <= data[k-1];
    end

    assign data[k] = stage_q;
  end

  assign out_valid = valid[STAGES];
  assign out_data = data[STAGES];

endmodule
