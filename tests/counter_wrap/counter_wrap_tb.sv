`timescale 1ns / 1ps

// Wrap of the 32-bit counters, preloaded near 2^32 by hierarchical deposit
module counter_wrap_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real REG_CLK_HALF = 2.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam int WORKLOAD_TILES = 8;
  localparam int TILES = 3;
  localparam int STAT_WORDS = 128;
  localparam int HOLD_AT_BEAT = 100;
  localparam int HOLD_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] ADDRESS_KEY_TILES = 8'h10;
  localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
  localparam logic [7:0] ADDRESS_STAT_ROWS = 8'h18;

  // Preloads, each below 2^32 by less than the events of the run
  localparam logic [31:0] KEY_TILES_PRELOAD = 32'hFFFF_FFFE;
  localparam logic [31:0] STALL_CYCLES_PRELOAD = 32'hFFFF_FF9C;
  localparam logic [31:0] STAT_ROWS_PRELOAD = 32'hFFFF_FFC0;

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

  logic [1039:0] score_memory [WORKLOAD_TILES * 256];

  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  bit sending = 1'b0;
  int beat = 0;
  longint p_count = 0;
  longint stat_count = 0;
  bit counting = 1'b0;
  longint stall_count = 0;
  int hold_left = 0;

  task automatic judge(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Clocks
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(1.41421356);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // Sampled in the low phase, driven just after the rising edge
  // The stall is a register, so its value in the low phase is the enable of the counter's clock
  // gate at the next edge.
  initial begin : traffic
    bit score_taken;
    bit p_taken;
    forever begin
      @(negedge clk);
      score_taken = score_valid && score_ready === 1'b1;
      p_taken = p_valid === 1'b1 && p_ready;
      if (stat_valid === 1'b1 && stat_ready) stat_count++;
      if (counting && dut.u_reg_file.stall === 1'b1) stall_count++;
      if (p_taken) p_count++;

      @(posedge clk);
      cycle++;
      #(DRIVE_DELAY);
      if (score_taken) beat++;
      if (sending && beat < TILES * 256) begin
        score_valid = 1'b1;
        {score_last, score_first, score_row, score_half} = score_memory[beat][1033:1024];
        score_data = score_memory[beat][1023:0];
      end else begin
        score_valid = 1'b0;
      end
      if (p_taken && p_count == HOLD_AT_BEAT) hold_left = HOLD_CYCLES;
      if (hold_left > 0) hold_left--;
      p_ready = hold_left == 0;
    end
  end

  // Register port, four-phase handshake
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    for (waited = 0; waited < 200 && reg_ack !== 1'b1; waited++) @(posedge reg_clk);
    judge(reg_ack === 1'b1, $sformatf("no reg_ack for the read of %02h", address));
    value = reg_rdata;
    #(1.0);
    reg_req = 1'b0;
    for (waited = 0; waited < 200 && reg_ack !== 1'b0; waited++) @(posedge reg_clk);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    judge(value === expected, $sformatf("%s: register %h expected %h got %h", what, address, expected, value));
    $display("%s: %h, expected %h", what, value, expected);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin : main
    logic [31:0] stall_expected;
    $readmemh("tests/cases/workload_scores.hex", score_memory);
    judge(score_memory[0][1033:1032] == 2'b01 && score_memory[(TILES - 1) * 256][1033:1032] == 2'b10,
          "setup: the first key tiles of the workload are not one query block");

    // Both resets
    #(0.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(8);
    #(CLK_HALF);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(20);
    reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES after reset");

    // Preload while idle, so that no increment meets the deposit
    @(negedge clk);
    dut.u_reg_file.key_tiles = KEY_TILES_PRELOAD;
    dut.u_reg_file.stall_cycles = STALL_CYCLES_PRELOAD;
    dut.u_reg_file.stat_rows = STAT_ROWS_PRELOAD;
    counting = 1'b1;
    $display("counters preloaded in the low phase after edge %0d", cycle);
    wait_cycles(4);
    reg_expect(ADDRESS_KEY_TILES, KEY_TILES_PRELOAD, "KEY_TILES preloaded");
    reg_expect(ADDRESS_STALL_CYCLES, STALL_CYCLES_PRELOAD, "STALL_CYCLES preloaded");
    reg_expect(ADDRESS_STAT_ROWS, STAT_ROWS_PRELOAD, "STAT_ROWS preloaded");

    // One query block of three key tiles, with p_ready held low in the first
    sending = 1'b1;
    while ((p_count < TILES * 256 || stat_count < STAT_WORDS) && cycle < WATCHDOG_CYCLES) @(posedge clk);
    judge(cycle < WATCHDOG_CYCLES, $sformatf("watchdog: %0d P beats and %0d statistics words", p_count, stat_count));
    wait_cycles(50);
    judge(p_count == TILES * 256 && stat_count == STAT_WORDS,
          $sformatf("%0d P beats and %0d statistics words, expected %0d and %0d", p_count, stat_count, TILES * 256, STAT_WORDS));
    judge(stall_count > longint'(~STALL_CYCLES_PRELOAD), $sformatf("setup: %0d stall cycles do not wrap STALL_CYCLES", stall_count));
    $display("%0d key tiles, %0d stall cycles, %0d statistics words", TILES, stall_count, stat_count);

    // Wrapped values
    stall_expected = STALL_CYCLES_PRELOAD + 32'(stall_count);
    // A planted fault for the Makefile's check that this bench can fail
    if ($test$plusargs("fault")) begin
      stall_expected = stall_expected + 32'd1;
      $display("fault: STALL_CYCLES expected one too high");
    end
    reg_expect(ADDRESS_KEY_TILES, KEY_TILES_PRELOAD + 32'(TILES), "KEY_TILES wrapped");
    reg_expect(ADDRESS_STALL_CYCLES, stall_expected, "STALL_CYCLES wrapped");
    reg_expect(ADDRESS_STAT_ROWS, STAT_ROWS_PRELOAD + 32'(stat_count), "STAT_ROWS wrapped");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
