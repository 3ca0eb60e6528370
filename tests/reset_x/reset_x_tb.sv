`timescale 1ns / 1ps

// Four-state reset check of spadefish_smx under Icarus, with every flop starting at X
module reset_x_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real REG_CLK_HALF = 2.0;
  localparam real SAMPLE_DELAY = 0.1;
  localparam int RESET_REG_CYCLES = 6;
  localparam int CHECK_CYCLES = 120;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic score_valid = 1'b0;
  wire score_ready;
  logic [6:0] score_row = '0;
  logic score_half = 1'b0;
  logic score_first = 1'b0;
  logic score_last = 1'b0;
  logic [1023:0] score_data = '0;
  wire p_valid;
  logic p_ready = 1'b1;
  wire [6:0] p_row;
  wire p_half;
  wire p_first;
  wire [8:0] p_shift;
  wire [1023:0] p_data;
  wire stat_valid;
  logic stat_ready = 1'b1;
  wire [6:0] stat_row;
  wire [63:0] stat_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  spadefish_smx dut (
    .clk(clk),
    .rst_n(rst_n),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_row(score_row),
    .score_half(score_half),
    .score_first(score_first),
    .score_last(score_last),
    .score_data(score_data),
    .p_valid(p_valid),
    .p_ready(p_ready),
    .p_row(p_row),
    .p_half(p_half),
    .p_first(p_first),
    .p_shift(p_shift),
    .p_data(p_data),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_row(stat_row),
    .stat_data(stat_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int passed = 0;
  int failed = 0;
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  bit read_done = 1'b0;
  int clk_cycles = 0;
  logic [31:0] id_value;
  bit have_id;

  // Expected ID, which run.sh reads from the release's register file
  initial have_id = $value$plusargs("id=%h", id_value);

  task automatic judge(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // 0 while in reset, and neither X nor Z afterwards
  task automatic check_output(input string name, input logic value);
    if (in_reset) begin
      judge(value === 1'b0, $sformatf("%s is %b during reset", name, value));
    end else begin
      judge(value === 1'b0 || value === 1'b1, $sformatf("%s is %b after reset", name, value));
    end
  endtask

  // Clocks
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(1.41421356);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // Samples just after each edge
  always @(posedge clk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      clk_cycles++;
      check_output("score_ready", score_ready);
      check_output("p_valid", p_valid);
      check_output("stat_valid", stat_valid);
      judge(scan_out === 9'b0, $sformatf("scan_out is %b", scan_out));
    end
  end

  always @(posedge reg_clk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      check_output("reg_ack", reg_ack);
      if (!in_reset && reg_ack === 1'b1) begin
        judge(have_id && reg_rdata === id_value, $sformatf("read of ID gave %h, expected %h", reg_rdata, id_value));
      end
    end
  end

  // Read of ID once the register port has settled
  task automatic read_id();
    int waited;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_addr = 8'h00;
    for (waited = 0; waited < 40 && reg_ack !== 1'b1; waited++) @(posedge reg_clk);
    judge(reg_ack === 1'b1, "no reg_ack for the read of ID after reset");
    #(1.0);
    reg_req = 1'b0;
    for (waited = 0; waited < 40 && reg_ack !== 1'b0; waited++) @(posedge reg_clk);
    judge(reg_ack === 1'b0, "reg_ack stayed high after the read of ID");
    read_done = 1'b1;
  endtask

  initial begin
    // Both resets fall with both clocks running, and the checks start at the first edge after
    #(0.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_reset = 1'b1;
    checking = 1'b1;
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);

    // Release, then sample every edge
    #(0.7);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    in_reset = 1'b0;
    clk_cycles = 0;
    fork
      read_id();
    join_none
    wait (clk_cycles >= CHECK_CYCLES);
    checking = 1'b0;

    // Idle levels after the reset
    judge(score_ready === 1'b1, $sformatf("score_ready is %b with both sets empty", score_ready));
    judge(p_valid === 1'b0, $sformatf("p_valid is %b with nothing sent", p_valid));
    judge(stat_valid === 1'b0, $sformatf("stat_valid is %b with nothing sent", stat_valid));
    judge(read_done, "the read of ID did not finish");
    judge(have_id, "no +id= plusarg with the expected ID");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
