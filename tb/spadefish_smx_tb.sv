`timescale 1ns / 1ps

// Self-checking testbench of spadefish_smx against the reference model's vectors
module spadefish_smx_tb;

  import smx_pkg::*;

  localparam int MAX_TILES = 16;
  localparam int MAX_BEATS = MAX_TILES * 256;
  localparam int MAX_STAT_ROWS = 1024;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int SETTLE_PHASES = 10;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR = 8'h0C;
  localparam logic [7:0] ADDRESS_KEY_TILES = 8'h10;
  localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
  localparam logic [7:0] ADDRESS_STAT_ROWS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h534D5801;

  // Handshake policies of the receivers
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LAZY = 3;

  // Gap policies of the score source
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_TILES = 2;

  // Clocks and resets
  real period_ns;
  real drive_delay;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Ports
  logic score_valid = 1'b0;
  wire score_ready;
  logic [6:0] score_row = '0;
  logic score_half = 1'b0;
  logic score_first = 1'b0;
  logic score_last = 1'b0;
  logic [1023:0] score_data = '0;
  wire p_valid;
  logic p_ready = 1'b0;
  wire [6:0] p_row;
  wire p_half;
  wire p_first;
  wire [8:0] p_shift;
  wire [1023:0] p_data;
  wire stat_valid;
  logic stat_ready = 1'b0;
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

  // Vectors
  logic [1039:0] score_memory [MAX_BEATS];
  logic [1055:0] p_memory [MAX_BEATS];
  logic [71:0] stat_memory [MAX_STAT_ROWS];
  logic [31:0] info_memory [2 + MAX_TILES];
  logic [2:0] tile_flags [MAX_TILES];

  // Bench state
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int error_count = 0;
  longint cycle = 0;

  int p_policy = READY_ALWAYS;
  int stat_policy = READY_ALWAYS;
  int gap_policy = GAP_NONE;
  int tile_gap_cycles = 0;
  bit p_hold = 1'b0;
  int p_hold_marks [$];
  bit stat_hold = 1'b0;
  int stat_hold_at = -1;
  int stat_gap_checks = 0;
  int p_run = 0;
  int stat_run = 0;

  bit source_active = 1'b0;
  int source_limit = -1;
  longint single_beat_edge = -1;
  longint single_beat_taken = -1;
  real clk_edge_time = 0.0;
  real clk_period_measured = 1.0;
  real trial_phase = -1.0;
  int source_tile = 0;
  int source_end = 0;
  int source_beat = 0;
  int source_gap = 0;
  longint score_count = 0;

  int p_index = 0;
  int p_end = 0;
  longint p_count = 0;
  bit p_valid_seen = 1'b0;
  longint tile_start_cycle [MAX_TILES];
  longint p_low_cycles = 0;

  int stat_index = 0;
  int stat_end = 0;
  longint stat_count = 0;
  longint stat_taken_cycle = 0;

  bit hold_after_block = 1'b0;
  int hold_stat_target = 0;
  longint hold_cycles = 0;
  int holds_done = 0;

  bit p_stalled = 1'b0;
  logic [1055:0] p_stalled_beat;
  bit stat_stalled = 1'b0;
  logic [70:0] stat_stalled_word;
  logic reg_ack_before = 1'b0;

  // Reporting

  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_bench();
    $display("%0d score beats, %0d P beats and %0d statistics words in %0d cycles", score_count, p_count, stat_count, cycle);
    $display("%0d statistics words checked for a readout gap", stat_gap_checks);
    if (error_count == 0) begin
      $display("run %s done", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_delay = 0.25 * period_ns;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The register clock starts at an irrational offset, so its edges drift against clk
  initial begin
    #(1.41421356);
    forever begin
      #(2.0) reg_clk = ~reg_clk;
    end
  end

  // Vector loading

  task automatic load_case(input string name, input int tile_base, input int stat_base, output int tiles, output int stat_rows);
    string prefix;
    prefix = {"tests/cases/", name};
    for (int i = 0; i < 2 + MAX_TILES; i++) begin
      info_memory[i] = '0;
    end
    $readmemh({prefix, "_info.hex"}, info_memory);
    tiles = int'(info_memory[0]);
    stat_rows = int'(info_memory[1]);
    if (tiles == 0 || tile_base + tiles > MAX_TILES || stat_base + stat_rows > MAX_STAT_ROWS) begin
      fail($sformatf("case %s could not be loaded (%0d key tiles, %0d statistics rows)", name, tiles, stat_rows));
      finish_bench();
    end
    $readmemh({prefix, "_scores.hex"}, score_memory, tile_base * 256);
    $readmemh({prefix, "_p.hex"}, p_memory, tile_base * 256);
    $readmemh({prefix, "_stat.hex"}, stat_memory, stat_base);
    for (int i = 0; i < tiles; i++) begin
      tile_flags[tile_base + i] = info_memory[2 + i][2:0];
    end
  endtask

  function automatic bit tile_is_last(input int tile);
    return score_memory[tile * 256][1033];
  endfunction

  function automatic int stat_rows_through(input int tile);
    int rows;
    rows = 0;
    for (int k = 0; k <= tile; k++) begin
      if (tile_is_last(k)) rows += 128;
    end
    return rows;
  endfunction

  // Expected beat fields

  function automatic string p_difference(input logic [1055:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    if (p_row !== expected[1031:1025]) begin
      text = {text, $sformatf(" row expected %0d got %0d", expected[1031:1025], p_row)};
    end
    if (p_half !== expected[1024]) begin
      text = {text, $sformatf(" half expected %0d got %0d", expected[1024], p_half)};
    end
    if (p_first !== expected[1032]) begin
      text = {text, $sformatf(" first expected %0d got %0d", expected[1032], p_first)};
    end
    if (p_shift !== expected[1048:1040]) begin
      text = {text, $sformatf(" shift expected %0d got %0d", expected[1048:1040], p_shift)};
    end
    for (int j = 0; j < 64; j++) begin
      if (p_data[16 * j +: 16] !== expected[16 * j +: 16]) begin
        if (shown < 4) begin
          text = {text, $sformatf(" P%0d expected %04h got %04h", j, expected[16 * j +: 16], p_data[16 * j +: 16])};
        end
        shown++;
      end
    end
    if (shown > 4) begin
      text = {text, $sformatf(" (%0d of 64 P differ)", shown)};
    end
    return text;
  endfunction

  // Per-cycle driver and checker on clk

  initial begin : clk_cycle
    bit score_taken;
    bit p_taken;
    bit stat_taken;
    bit sampled_p_valid;
    bit sampled_stat_valid;
    bit stat_word_due;
    logic [6:0] stat_due_row;
    bit in_reset;
    logic [1055:0] expected_p;
    logic [71:0] expected_stat;
    string difference;

    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > 1) clk_period_measured = $realtime - clk_edge_time;
      clk_edge_time = $realtime;
      in_reset = !rst_n;

      // No transfer while the core is in reset
      if (in_reset && cycle > 1) begin
        if (score_ready !== 1'b0) fail("score_ready is high while rst_n is asserted");
        if (p_valid !== 1'b0) fail("p_valid is high while rst_n is asserted");
        if (stat_valid !== 1'b0) fail("stat_valid is high while rst_n is asserted");
      end

      // Stalled outputs hold
      if (p_stalled && !in_reset) begin
        if (p_valid !== 1'b1) begin
          fail("p_valid fell while p_ready was low");
        end else if ({p_shift, p_first, p_row, p_half, p_data} !== {p_stalled_beat[1048:1040], p_stalled_beat[1032:1024], p_stalled_beat[1023:0]}) begin
          fail("P beat changed while p_ready was low");
        end
      end
      if (stat_stalled && !in_reset) begin
        if (stat_valid !== 1'b1) begin
          fail("stat_valid fell while stat_ready was low");
        end else if ({stat_row, stat_data} !== stat_stalled_word) begin
          fail("statistics word changed while stat_ready was low");
        end
      end

      // A readout has no gap: once a word other than row 127's is taken, the next row's word is
      // offered in the next cycle, whatever stat_ready did
      if (stat_word_due && !in_reset) begin
        stat_gap_checks++;
        if (stat_valid !== 1'b1) begin
          fail($sformatf("statistics readout gap: stat_valid is low in the cycle after the word of row %0d was taken",
                         stat_due_row));
        end
      end

      score_taken = !in_reset && score_valid && score_ready === 1'b1;
      p_taken = !in_reset && p_valid === 1'b1 && p_ready;
      stat_taken = !in_reset && stat_valid === 1'b1 && stat_ready;
      sampled_p_valid = !in_reset && p_valid === 1'b1;
      sampled_stat_valid = !in_reset && stat_valid === 1'b1;
      p_stalled = sampled_p_valid && !p_ready;
      p_stalled_beat = {7'b0, p_shift, 7'b0, p_first, p_row, p_half, p_data};
      stat_stalled = sampled_stat_valid && !stat_ready;
      stat_stalled_word = {stat_row, stat_data};
      stat_word_due = stat_taken && stat_row !== 7'd127;
      stat_due_row = stat_row;
      if (sampled_p_valid) p_valid_seen = 1'b1;
      if (!p_ready) p_low_cycles++;

      // Score transfer
      if (score_taken) begin
        score_count++;
        if (single_beat_edge >= 0 && source_tile * 256 + source_beat == source_limit) begin
          single_beat_taken = cycle;
          single_beat_edge = -1;
          source_limit++;
        end
        source_beat++;
        if (source_beat == 256) begin
          source_beat = 0;
          source_tile++;
          if (gap_policy == GAP_TILES) source_gap = tile_gap_cycles;
        end
        if (gap_policy == GAP_RANDOM && random_range(0, 7) == 0) begin
          source_gap = (random_range(0, 15) == 0) ? random_range(50, 300) : random_range(1, 20);
        end
      end

      // P beat against the model
      if (p_taken) begin
        p_count++;
        if (p_index >= p_end) begin
          fail($sformatf("P beat not expected: row %0d half %0d", p_row, p_half));
        end else begin
          expected_p = p_memory[p_index];
          difference = p_difference(expected_p);
          if (difference != "") begin
            fail($sformatf("P beat %0d (key tile %0d, row %0d, half %0d):%s", p_index, p_index / 256,
                           expected_p[1031:1025], expected_p[1024], difference));
          end
          if (p_index % 256 == 0) tile_start_cycle[p_index / 256] = cycle;
          if (p_index % 256 == 255 && hold_after_block && tile_is_last(p_index / 256)) begin
            p_hold = 1'b1;
            hold_cycles = 0;
            hold_stat_target = stat_rows_through(p_index / 256);
          end
          p_index++;
          if (p_hold_marks.size() > 0 && p_index == p_hold_marks[0]) begin
            void'(p_hold_marks.pop_front());
            p_hold = 1'b1;
          end
        end
      end

      // Statistics word against the model
      if (stat_taken) begin
        stat_count++;
        if (stat_index >= stat_end) begin
          fail($sformatf("statistics word not expected: row %0d data %016h", stat_row, stat_data));
        end else begin
          expected_stat = stat_memory[stat_index];
          if (stat_row !== expected_stat[70:64] || stat_data !== expected_stat[63:0]) begin
            fail($sformatf("statistics word %0d: expected row %0d max %03h sum %08h, got row %0d max %03h sum %08h",
                           stat_index, expected_stat[70:64], expected_stat[40:32], expected_stat[31:0],
                           stat_row, stat_data[40:32], stat_data[31:0]));
          end
          if (stat_data[63:41] !== '0) begin
            fail($sformatf("statistics word %0d has nonzero upper bits %06h", stat_index, stat_data[63:41]));
          end
          stat_index++;
          stat_taken_cycle = cycle;
          if (stat_index == stat_hold_at) begin
            stat_hold = 1'b1;
            stat_hold_at = -1;
          end
        end
      end

      // Hold p_ready low after a query block until its statistics are out
      if (hold_after_block && p_hold) begin
        hold_cycles++;
        if (stat_index >= hold_stat_target) begin
          p_hold = 1'b0;
          holds_done++;
        end else if (hold_cycles > 3000) begin
          fail($sformatf("statistics stopped at word %0d while p_ready was held low after the query block", stat_index));
          p_hold = 1'b0;
        end
      end

      if (cycle > longint'(WATCHDOG_CYCLES)) begin
        fail($sformatf("watchdog: %0d cycles, P beat %0d of %0d, statistics word %0d of %0d", cycle, p_index, p_end,
                       stat_index, stat_end));
        finish_bench();
      end

      #(drive_delay);

      // Score source
      if (source_gap > 0 && !(score_valid && !score_taken)) begin
        source_gap--;
        score_valid = 1'b0;
      end else if (source_active && source_tile < source_end && (source_limit < 0 || source_tile * 256 + source_beat < source_limit
                   || (single_beat_edge >= 0 && cycle + 1 >= single_beat_edge))) begin
        score_valid = 1'b1;
        {score_last, score_first, score_row, score_half} = score_memory[source_tile * 256 + source_beat][1033:1024];
        score_data = score_memory[source_tile * 256 + source_beat][1023:0];
      end else begin
        score_valid = 1'b0;
      end

      // P receiver
      case (p_policy)
        READY_TOGGLE: p_ready = !p_ready;
        READY_RANDOM: begin
          if (p_run == 0) begin
            p_ready = !p_ready;
            if (p_ready) p_run = random_range(1, 40);
            else p_run = (random_range(0, 3) == 0) ? random_range(20, 150) : random_range(1, 6);
          end else begin
            p_run--;
          end
        end
        READY_LAZY: p_ready = sampled_p_valid && !p_taken;
        default: p_ready = 1'b1;
      endcase
      if (p_hold) p_ready = 1'b0;

      // Statistics receiver
      case (stat_policy)
        READY_TOGGLE: stat_ready = !stat_ready;
        READY_RANDOM: begin
          if (stat_run == 0) begin
            stat_ready = !stat_ready;
            if (stat_ready) stat_run = random_range(1, 30);
            else stat_run = (random_range(0, 3) == 0) ? random_range(50, 300) : random_range(1, 8);
          end else begin
            stat_run--;
          end
        end
        READY_LAZY: stat_ready = sampled_stat_valid && !stat_taken;
        default: stat_ready = 1'b1;
      endcase
      if (stat_hold) stat_ready = 1'b0;
    end
  end

  // Register port checker on reg_clk

  initial begin : reg_cycle_check
    bit read_access;
    logic [31:0] rdata_before;
    read_access = 1'b0;
    rdata_before = '0;
    forever begin
      @(posedge reg_clk);
      if ((!reg_rst_n || !rst_n) && reg_ack !== 1'b0) begin
        fail("reg_ack is high while a reset is asserted");
      end
      if (reg_ack === 1'b1 && !reg_ack_before && !reg_req) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack !== 1'b1 && reg_ack_before && reg_req && reg_rst_n && rst_n) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack === 1'b1 && reg_ack_before && read_access && reg_rdata !== rdata_before) begin
        fail("reg_rdata changed while reg_ack was high after a read");
      end
      if (reg_ack === 1'b1 && !reg_ack_before) read_access = !reg_we;
      rdata_before = reg_rdata;
      reg_ack_before = reg_ack === 1'b1;
    end
  end

  // Register accesses

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    rdata = reg_rdata;
    if (waited >= 2000) begin
      fail($sformatf("no reg_ack for the access at %02h", address));
    end
    #(1.0);
    reg_req = 1'b0;
    reg_we = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("reg_ack stayed high after the access at %02h", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h expected %08h got %08h", what, address, expected, value));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  // Test sequencing

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Both resets fall after a short high, so the asynchronous resets see an edge whatever the start state
  task automatic reset_both();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(8);
    #(0.5 * period_ns);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(1.3);
    reg_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic send_tiles(input int first_tile, input int count);
    source_tile = first_tile;
    source_end = first_tile + count;
    source_beat = 0;
    source_active = 1'b1;
  endtask

  task automatic expect_tiles(input int first_tile, input int count);
    p_index = first_tile * 256;
    p_end = (first_tile + count) * 256;
  endtask

  task automatic expect_stats(input int first_row, input int count);
    stat_index = first_row;
    stat_end = first_row + count;
  endtask

  task automatic wait_done(input int timeout, input string what);
    int waited;
    waited = 0;
    while ((p_index < p_end || stat_index < stat_end || (source_active && source_tile < source_end)) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("%s: not done after %0d cycles (score beats %0d, P beat %0d of %0d, statistics word %0d of %0d)",
                     what, timeout, score_count, p_index, p_end, stat_index, stat_end));
    end
  endtask

  task automatic wait_p_index(input int target, input int timeout);
    int waited;
    waited = 0;
    while (p_index < target && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("P beat %0d not reached after %0d cycles (at %0d)", target, timeout, p_index));
    end
  endtask

  // No stray beats after the expected ones
  task automatic expect_quiet(input int count);
    longint p_before;
    longint stat_before;
    p_before = p_count;
    stat_before = stat_count;
    wait_cycles(count);
    if (p_count != p_before || stat_count != stat_before) begin
      fail("P or statistics beats after the expected ones");
    end
  endtask

  task automatic expect_errors(input int first_tile, input int count, input string what);
    logic [31:0] expected;
    expected = '0;
    for (int i = first_tile; i < first_tile + count; i++) begin
      expected[2:0] = expected[2:0] | tile_flags[i];
    end
    reg_expect(ADDRESS_ERROR, expected, what);
  endtask

  // Key tile period at the P port
  task automatic check_tile_cycles(input int tiles, input bit print_figure);
    longint interval;
    longint longest;
    longest = 0;
    for (int k = 2; k < tiles; k++) begin
      interval = tile_start_cycle[k] - tile_start_cycle[k - 1];
      if (interval > longest) longest = interval;
      if (interval != 256) begin
        fail($sformatf("key tile %0d started %0d cycles after key tile %0d at the P port, expected 256", k, interval, k - 1));
      end
    end
    if (print_figure) begin
      $display("FIGURE tile_cycles %0d", longest);
      $display("FIGURE lanes %0d", LANES);
    end
  endtask

  // Tests

  task automatic test_workload();
    int tiles;
    int rows;
    load_case("workload", 0, 0, tiles, rows);
    reset_both();
    expect_tiles(0, tiles);
    expect_stats(0, rows);
    send_tiles(0, tiles);
    wait_done(6000, "workload");
    expect_quiet(100);
    check_tile_cycles(tiles, 1'b1);
    expect_errors(0, tiles, "no flags in the workload");
    reg_expect(ADDRESS_KEY_TILES, tiles, "KEY_TILES after the workload");
    reg_expect(ADDRESS_STAT_ROWS, rows, "STAT_ROWS after the workload");
    reg_expect(ADDRESS_STALL_CYCLES, 0, "STALL_CYCLES with ready sinks");
    reg_expect(ADDRESS_STATUS, 0, "STATUS when idle");
  endtask

  task automatic test_flow(input string what, input int timeout);
    int tiles;
    int rows;
    logic [31:0] stalls;
    load_case("workload", 0, 0, tiles, rows);
    reset_both();
    expect_tiles(0, tiles);
    expect_stats(0, rows);
    send_tiles(0, tiles);
    wait_done(timeout, what);
    if (hold_after_block && holds_done != rows / 128) begin
      fail($sformatf("p_ready was held after %0d query blocks, expected %0d", holds_done, rows / 128));
    end
    p_policy = READY_ALWAYS;
    stat_policy = READY_ALWAYS;
    hold_after_block = 1'b0;
    expect_quiet(200);
    expect_errors(0, tiles, "no flags in the workload");
    reg_expect(ADDRESS_KEY_TILES, tiles, "KEY_TILES");
    reg_expect(ADDRESS_STAT_ROWS, rows, "STAT_ROWS");
    reg_read(ADDRESS_STALL_CYCLES, stalls);
    if (stalls == 0 || longint'(stalls) > cycle) begin
      fail($sformatf("STALL_CYCLES %0d after %0d cycles with %0d cycles of p_ready low", stalls, cycle, p_low_cycles));
    end
  endtask

  task automatic test_specials();
    int tiles;
    int rows;
    int stat_rows_done;
    load_case("specials", 0, 0, tiles, rows);
    reset_both();
    stat_rows_done = 0;

    // One key tile at a time, so each one's flags can be read and cleared
    for (int k = 0; k < tiles; k++) begin
      expect_tiles(k, 1);
      expect_stats(stat_rows_done, tile_is_last(k) ? 128 : 0);
      send_tiles(k, 1);
      wait_done(3000, $sformatf("special key tile %0d", k));
      wait_cycles(30);
      reg_expect(ADDRESS_ERROR, {29'b0, tile_flags[k]}, $sformatf("ERROR after special key tile %0d", k));
      reg_write(ADDRESS_ERROR, 32'h7);
      reg_expect(ADDRESS_ERROR, 0, $sformatf("ERROR cleared after special key tile %0d", k));
      if (tile_is_last(k)) stat_rows_done += 128;
    end
    expect_quiet(100);
    reg_expect(ADDRESS_KEY_TILES, tiles, "KEY_TILES after the special key tiles");
    reg_expect(ADDRESS_STAT_ROWS, rows, "STAT_ROWS after the special key tiles");
    position_sweep(tiles, rows);
  endtask

  function automatic bit is_nan(input logic [15:0] score);
    return score[14:7] == 8'hFF && score[6:0] != 7'd0;
  endfunction

  // Each beat of the position sweep that holds +inf or NaN gets its own window: p_ready falls a few
  // P beats after it, which freezes the reads well before the next such beat, and ERROR is read and
  // cleared while they stand still. A flag that one score position fails to raise shows as a
  // missing bit in that position's window.
  task automatic position_sweep(input int first_tile, input int first_row);
    int tiles;
    int rows;
    int windows;
    int inf_at [$];
    int nan_at [$];
    logic [1039:0] beat;
    logic [31:0] value;
    logic [31:0] expected;
    int waited;
    load_case("positions", first_tile, first_row, tiles, rows);
    for (int k = first_tile; k < first_tile + tiles; k++) begin
      for (int b = 0; b < 256; b++) begin
        beat = score_memory[k * 256 + b];
        if (beat[1024 +: 8] != 8'(b)) fail("setup: the position sweep is not sent in address order");
        for (int j = 0; j < 64; j++) begin
          if (beat[16 * j +: 16] == 16'h7F80) begin
            inf_at.push_back(j);
            nan_at.push_back(-1);
            p_hold_marks.push_back(k * 256 + b + 8);
          end
        end
        for (int j = 0; j < 64; j++) begin
          if (is_nan(beat[16 * j +: 16])) begin
            if (p_hold_marks.size() == 0 || p_hold_marks[$] != k * 256 + b + 8) fail("setup: a NaN beat without +inf");
            else nan_at[$] = j;
          end
        end
      end
    end
    windows = p_hold_marks.size();
    if (windows != 64) fail($sformatf("setup: %0d +inf beats in the position sweep, expected 64", windows));

    reg_write(ADDRESS_ERROR, 32'h7);
    reg_expect(ADDRESS_ERROR, 0, "ERROR before the position sweep");
    expect_tiles(first_tile, tiles);
    expect_stats(first_row, rows);
    send_tiles(first_tile, tiles);
    for (int i = 0; i < windows; i++) begin
      for (waited = 0; waited < 2000 && !p_hold; waited++) @(posedge clk);
      if (!p_hold) begin
        fail($sformatf("position sweep: P stopped before window %0d", i));
        break;
      end
      reg_read(ADDRESS_ERROR, value);
      expected = {30'b0, inf_at[i] >= 0, nan_at[i] >= 0};
      if (value !== expected) begin
        fail($sformatf("ERROR %08h, expected %08h, for +inf at score %0d (tile %0d lane %0d) and NaN at score %0d (tile %0d lane %0d)",
                       value, expected, inf_at[i], inf_at[i] / 8, inf_at[i] % 8, nan_at[i], nan_at[i] / 8, nan_at[i] % 8));
      end
      reg_write(ADDRESS_ERROR, 32'h3);
      p_hold = 1'b0;
    end
    wait_done(4000, "position sweep");
    expect_quiet(100);
    reg_expect(ADDRESS_ERROR, 0, "ERROR after the position sweep");
    reg_expect(ADDRESS_KEY_TILES, first_tile + tiles, "KEY_TILES after the position sweep");
    reg_expect(ADDRESS_STAT_ROWS, first_row + rows, "STAT_ROWS after the position sweep");
  endtask

  task automatic test_rows();
    int tiles;
    int rows;
    load_case("rows", 0, 0, tiles, rows);
    reset_both();
    p_policy = READY_RANDOM;
    expect_tiles(0, tiles);
    expect_stats(0, rows);
    send_tiles(0, tiles);
    wait_done(16000, "row boundaries and fraction sweep");
    p_policy = READY_ALWAYS;
    expect_quiet(100);
    expect_errors(0, tiles, "no flags in the row cases");
  endtask

  task automatic test_core_reset();
    int tiles;
    int rows;
    int reset_tiles;
    int reset_rows;
    bit early_done;
    load_case("workload", 0, 0, tiles, rows);
    load_case("after_reset", tiles, rows, reset_tiles, reset_rows);
    reset_both();
    expect_tiles(0, tiles);
    expect_stats(0, rows);
    send_tiles(0, tiles);

    // Stall both outputs mid-traffic, during the first block's statistics readout
    wait_p_index(3 * 256 + 60, 3000);
    p_hold = 1'b1;
    stat_hold = 1'b1;
    wait_cycles(40);
    if (p_valid !== 1'b1) fail("setup: p_valid is not high before the core reset");
    if (stat_valid !== 1'b1) fail("setup: stat_valid is not high before the core reset");

    // A read whose acknowledge is high when the core reset comes
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    for (int waited = 0; waited < 200 && reg_ack !== 1'b1; waited++) @(posedge reg_clk);
    if (reg_ack !== 1'b1) fail("setup: no reg_ack before the core reset");

    // Core reset alone; the source keeps its aborted beat valid
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    #(0.05);
    if (score_ready !== 1'b0 || p_valid !== 1'b0 || stat_valid !== 1'b0 || reg_ack !== 1'b0) begin
      fail($sformatf("handshake outputs not forced low by rst_n: score_ready %b p_valid %b stat_valid %b reg_ack %b",
                     score_ready, p_valid, stat_valid, reg_ack));
    end
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b0;
    wait_cycles(15);
    source_active = 1'b0;
    wait_cycles(1);
    expect_tiles(tiles, reset_tiles);
    expect_stats(rows, reset_rows);
    p_hold = 1'b0;
    stat_hold = 1'b0;
    #(0.5 * period_ns);
    rst_n = 1'b1;

    // Register access in the first reg_clk cycle after the reset ends
    @(posedge reg_clk);
    #(0.2);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_KEY_TILES;
    early_done = 1'b0;
    for (int waited = 0; waited < 200 && !early_done; waited++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        early_done = 1'b1;
        if (reg_rdata !== 32'h0) fail($sformatf("KEY_TILES read right after the core reset gave %08h, expected 0", reg_rdata));
      end
    end
    if (!early_done) fail("the register access started in the first cycle after the core reset got no reg_ack");
    #(1.0);
    reg_req = 1'b0;
    while (reg_ack === 1'b1) @(posedge reg_clk);

    // A full key tile sent with first = 0 must be taken as a first key tile
    wait_cycles(3);
    send_tiles(tiles, reset_tiles);
    wait_done(3000, "key tile after the core reset");
    expect_quiet(100);
    reg_expect(ADDRESS_KEY_TILES, reset_tiles, "KEY_TILES after the core reset");
    reg_expect(ADDRESS_STAT_ROWS, reset_rows, "STAT_ROWS after the core reset");
    reg_expect(ADDRESS_ERROR, 0, "ERROR after the core reset");
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL after the core reset");
  endtask

  task automatic test_reg_reset();
    int tiles;
    int rows;
    int idle_latency;
    int busy_latency;
    int delay_total;
    load_case("workload", 0, 0, tiles, rows);
    reset_both();
    expect_tiles(0, tiles);
    expect_stats(0, rows);
    send_tiles(0, tiles);

    // Background reads while the core runs
    wait_p_index(100, 2000);
    repeat (4) reg_expect(ADDRESS_ID, ID_VALUE, "ID during traffic");

    // Register reset in mid-request, before the acknowledge
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_CONTROL;
    @(posedge reg_clk);
    #(1.7);
    if (reg_ack !== 1'b0) fail("setup: reg_ack already high before the first reg_rst_n");
    reg_rst_n = 1'b0;
    #(0.05);
    if (reg_ack !== 1'b0) fail("reg_ack not low at once when reg_rst_n is asserted");
    reg_req = 1'b0;
    repeat (5) @(posedge reg_clk);
    #(2.1);
    reg_rst_n = 1'b1;
    reg_read_first_cycle(ADDRESS_ID, ID_VALUE, "first access after reg_rst_n (request phase)");

    // Register reset while the acknowledge is high, in a write
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDRESS_ERROR;
    reg_wdata = 32'h7;
    for (int waited = 0; waited < 200 && reg_ack !== 1'b1; waited++) @(posedge reg_clk);
    if (reg_ack !== 1'b1) fail("no reg_ack for the write before the second reg_rst_n");
    #(0.9);
    reg_rst_n = 1'b0;
    #(0.05);
    if (reg_ack !== 1'b0) fail("reg_ack not low at once when reg_rst_n is asserted with the acknowledge high");
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(3.3);
    reg_rst_n = 1'b1;
    reg_read_first_cycle(ADDRESS_ID, ID_VALUE, "first access after reg_rst_n (acknowledge phase)");
    reg_write(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL after reg_rst_n");

    wait_done(6000, "traffic across the register resets");
    expect_quiet(100);
    check_tile_cycles(tiles, 1'b0);
    reg_expect(ADDRESS_KEY_TILES, tiles, "KEY_TILES across the register resets");
    reg_expect(ADDRESS_STAT_ROWS, rows, "STAT_ROWS across the register resets");
    expect_errors(0, tiles, "ERROR across the register resets");

    // Short register resets that end while an aborted read's completion is still on its way back,
    // so its synchronized copy is high in the first sample after the release. The port then counts
    // its four low samples from the sample after, one reg_clk cycle later than at an idle port. The
    // core's part of each access takes one reg_clk cycle more or less with the phase of clk, so the
    // delay is judged as a sum over ten phases spread evenly over the clk period, where that part
    // cancels out.
    delay_total = 0;
    for (int i = 0; i < SETTLE_PHASES; i++) begin
      settle_trial(1'b0, (0.5 + real'(i)) / real'(SETTLE_PHASES), idle_latency);
      settle_trial(1'b1, (0.5 + real'(i)) / real'(SETTLE_PHASES), busy_latency);
      $display("read after a short reg_rst_n at clk phase %.2f: %0d reg_clk cycles at an idle port, %0d with a completion returning",
               (0.5 + real'(i)) / real'(SETTLE_PHASES), idle_latency, busy_latency);
      if (busy_latency < idle_latency || busy_latency > idle_latency + 2) begin
        fail($sformatf("a read after a short reg_rst_n took %0d reg_clk cycles with a completion returning and %0d at an idle port",
                       busy_latency, idle_latency));
      end
      delay_total += busy_latency - idle_latency;
    end
    if (delay_total < SETTLE_PHASES - 2 || delay_total > SETTLE_PHASES + 2) begin
      fail($sformatf("a returning completion delayed the next access by %0d reg_clk cycles over %0d phases, expected %0d",
                     delay_total, SETTLE_PHASES, SETTLE_PHASES));
    end
  endtask

  // One register reset shorter than a reg_clk cycle, two cycles after a read of ID was sent (busy) or
  // at an idle port, then a read of ID from the first reg_clk cycle after the release. The reset is
  // placed at the same phase of clk in every trial, and the latency is counted in reg_clk cycles.
  task automatic settle_trial(input bit busy, input real target_phase, output int latency);
    real phase;
    bit done;
    repeat (12) @(posedge reg_clk);
    for (int waited = 0; waited <= 400; waited++) begin
      @(posedge reg_clk);
      phase = ($realtime - clk_edge_time) / clk_period_measured;
      phase = phase - $floor(phase);
      if (phase > target_phase - 0.02 && phase < target_phase + 0.02) break;
      if (waited == 400) fail("setup: no reg_clk edge at the phase of a settle trial");
    end
    #(1.0);
    if (busy) begin
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = ADDRESS_ID;
    end
    repeat (3) @(posedge reg_clk);
    #(0.9);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(0.9);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #(0.2);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    latency = 0;
    done = 1'b0;
    while (!done && latency < 200) begin
      @(posedge reg_clk);
      latency++;
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        if (reg_rdata !== ID_VALUE) begin
          fail($sformatf("read of ID after a short reg_rst_n (%s port) gave %08h", busy ? "busy" : "idle", reg_rdata));
        end
      end
    end
    if (!done) fail($sformatf("no reg_ack after a short reg_rst_n (%s port)", busy ? "busy" : "idle"));
    #(1.0);
    reg_req = 1'b0;
    for (int waited = 0; waited < 200 && reg_ack === 1'b1; waited++) @(posedge reg_clk);
  endtask

  // Starts a read in the first reg_clk cycle after a reset release
  task automatic reg_read_first_cycle(input logic [7:0] address, input logic [31:0] expected, input string what);
    bit done;
    @(posedge reg_clk);
    #(0.2);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    done = 1'b0;
    for (int waited = 0; waited < 200 && !done; waited++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        if (reg_rdata !== expected) fail($sformatf("%s: read %02h gave %08h, expected %08h", what, address, reg_rdata, expected));
      end
    end
    if (!done) fail($sformatf("%s: no reg_ack", what));
    #(1.0);
    reg_req = 1'b0;
    for (int waited = 0; waited < 200 && reg_ack === 1'b1; waited++) @(posedge reg_clk);
  endtask

  task automatic test_regs();
    int tiles;
    int rows;
    logic [31:0] value;
    longint low_before;
    longint low_during;
    longint low_after;
    longint words_before;
    longint words_after;
    bit write_done;
    load_case("specials", 0, 0, tiles, rows);
    reset_both();

    // Reset values and address decode
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL reset value");
    reg_expect(ADDRESS_STATUS, 0, "STATUS when idle");
    reg_expect(ADDRESS_ERROR, 0, "ERROR reset value");
    reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES reset value");
    reg_expect(ADDRESS_STALL_CYCLES, 0, "STALL_CYCLES reset value");
    reg_expect(ADDRESS_STAT_ROWS, 0, "STAT_ROWS reset value");
    for (int address = 'h1C; address <= 'hFC; address += 'h20) begin
      reg_expect(8'(address), 0, "unmapped address");
    end
    reg_expect(8'h20, 0, "unmapped address");
    reg_expect(8'h80, 0, "unmapped address");
    reg_expect(8'h01, 0, "address between registers");
    reg_expect(8'h06, 0, "address between registers");
    reg_expect(8'h0F, 0, "address between registers");
    reg_expect(8'h19, 0, "address between registers");
    reg_write(8'h1C, 32'hFFFFFFFF);
    reg_expect(8'h1C, 0, "unmapped address after a write");
    reg_write(ADDRESS_ID, 32'hFFFFFFFF);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_write(ADDRESS_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDRESS_STATUS, 0, "STATUS after a write");
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL after writes elsewhere");
    reg_write(ADDRESS_CONTROL, 32'hFFFFFFFE);
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL bits other than pause");
    reg_write(ADDRESS_CONTROL, 32'hFFFFFFFF);
    reg_expect(ADDRESS_CONTROL, 1, "CONTROL with every bit written");
    reg_write(ADDRESS_CONTROL, 0);

    // Paused from the start: both sets fill, no key tile is read
    reg_write(ADDRESS_CONTROL, 1);
    reg_expect(ADDRESS_CONTROL, 1, "CONTROL.pause");
    expect_tiles(0, 2);
    expect_stats(0, 128);
    send_tiles(0, 2);
    wait_cycles(900);
    if (p_valid_seen) fail("P beat while CONTROL.pause was set from the start");
    if (score_count != 512) fail($sformatf("%0d score beats taken, expected 512", score_count));
    if (score_ready !== 1'b0) fail("score_ready is high with both sets full, key tile 0 unread and the block paused");
    reg_expect(ADDRESS_STATUS, 32'h03, "STATUS with both sets full and paused");
    reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES while paused");

    // Releasing the pause; clear ERROR.nan while NaN chunks keep setting it
    reg_write(ADDRESS_CONTROL, 0);
    wait_p_index(256 + 40, 2000);
    reg_write(ADDRESS_ERROR, 32'h1);
    if (p_index >= 500) fail("setup: the ERROR write ended after the NaN chunks");
    reg_expect(ADDRESS_ERROR, 32'h3, "ERROR.nan cleared while NaN chunks flow (the set wins) and ERROR.inf kept");
    wait_done(3000, "first special block");
    wait_cycles(20);
    expect_errors(0, 2, "ERROR after the first block");
    reg_write(ADDRESS_ERROR, 32'h0);
    reg_expect(ADDRESS_ERROR, 32'h3, "ERROR after writing 0");
    reg_write(ADDRESS_ERROR, 32'h1);
    reg_expect(ADDRESS_ERROR, 32'h2, "ERROR after clearing nan");
    reg_write(ADDRESS_ERROR, 32'h2);
    reg_expect(ADDRESS_ERROR, 32'h0, "ERROR after clearing inf");
    reg_expect(ADDRESS_KEY_TILES, 2, "KEY_TILES after two key tiles");
    reg_expect(ADDRESS_STAT_ROWS, 128, "STAT_ROWS after one block");
    reg_expect(ADDRESS_STALL_CYCLES, 0, "STALL_CYCLES without a stall");
    reg_write(ADDRESS_KEY_TILES, 32'h12345678);
    reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES cleared by a write");
    reg_write(ADDRESS_STAT_ROWS, 32'h0);
    reg_expect(ADDRESS_STAT_ROWS, 0, "STAT_ROWS cleared by a write");

    // Pause in mid key tile: that key tile completes, the next does not start
    expect_tiles(2, 2);
    expect_stats(128, 128);
    send_tiles(2, 2);
    wait_p_index(2 * 256 + 30, 2000);
    reg_write(ADDRESS_CONTROL, 1);
    wait_cycles(400);
    if (p_index != 3 * 256) fail($sformatf("paused in mid key tile: %0d P beats, expected %0d", p_index, 3 * 256));
    reg_expect(ADDRESS_STATUS, 32'h02, "STATUS paused with set 1 full");

    // Stall while the last key tile is read
    p_hold = 1'b1;
    reg_write(ADDRESS_CONTROL, 0);
    low_before = p_low_cycles;
    wait_cycles(150);
    reg_expect(ADDRESS_STATUS, 32'h36, "STATUS stalled in a key tile read");
    reg_read(ADDRESS_STALL_CYCLES, value);
    low_during = p_low_cycles - low_before;
    if (longint'(value) + 48 < low_during || longint'(value) > low_during) begin
      fail($sformatf("STALL_CYCLES %0d after %0d cycles of p_ready low", value, low_during));
    end

    // S is set in every cycle now, so the clearing write meets an increment
    low_before = p_low_cycles;
    reg_write(ADDRESS_STALL_CYCLES, 32'h1);
    low_after = p_low_cycles;
    wait_cycles(50);
    p_hold = 1'b0;
    low_during = p_low_cycles - low_before;
    low_after = p_low_cycles - low_after;
    wait_cycles(20);
    reg_read(ADDRESS_STALL_CYCLES, value);
    if (longint'(value) < low_after || longint'(value) > low_during + 8) begin
      fail($sformatf("STALL_CYCLES %0d after a clearing write during a stall, expected %0d to %0d", value, low_after,
                     low_during + 8));
    end

    // Statistics readout held, then released with a clearing write of STAT_ROWS while words stream
    while (stat_index < 128 + 5) @(posedge clk);
    stat_hold = 1'b1;
    wait_cycles(20);
    reg_expect(ADDRESS_STATUS, 32'h08, "STATUS with the statistics readout held");
    stat_hold = 1'b0;
    words_before = stat_count;
    reg_write(ADDRESS_STAT_ROWS, 32'h0);
    words_after = stat_count;
    if (stat_index >= 256) fail("setup: the statistics readout ended before the clearing write");
    wait_done(3000, "second special block");
    wait_cycles(20);
    reg_read(ADDRESS_STAT_ROWS, value);
    if (longint'(value) < stat_count - words_after || longint'(value) > stat_count - words_before) begin
      fail($sformatf("STAT_ROWS %0d after a clearing write during the readout, expected %0d to %0d", value,
                     stat_count - words_after, stat_count - words_before));
    end
    expect_errors(2, 2, "ERROR after the second block");
    reg_expect(ADDRESS_KEY_TILES, 2, "KEY_TILES after the second block");
    reg_write(ADDRESS_STALL_CYCLES, 32'h1);
    reg_expect(ADDRESS_STALL_CYCLES, 0, "STALL_CYCLES cleared by a write");

    // Request during a core reset: no acknowledge until the reset ends, then served
    #(0.37 * period_ns);
    rst_n = 1'b0;
    write_done = 1'b0;
    fork
      begin
        reg_write(ADDRESS_CONTROL, 1);
        write_done = 1'b1;
      end
    join_none
    wait_cycles(40);
    if (write_done) fail("register write completed while rst_n was asserted");
    #(0.5 * period_ns);
    rst_n = 1'b1;
    for (int waited = 0; waited < 400 && !write_done; waited++) @(posedge clk);
    if (!write_done) fail("register write issued during rst_n was not served after the release");
    reg_expect(ADDRESS_CONTROL, 1, "CONTROL written during rst_n, served after the release");
    reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES after rst_n");
    reg_expect(ADDRESS_ERROR, 0, "ERROR after rst_n");
    reg_write(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_CONTROL, 0, "CONTROL cleared");
    expect_quiet(50);
  endtask

  task automatic test_stat_hold();
    int tiles;
    int rows;
    load_case("workload", 0, 0, tiles, rows);
    reset_both();
    stat_hold = 1'b1;
    expect_tiles(0, tiles);
    expect_stats(0, rows);
    send_tiles(0, tiles);

    // The first key tile of block 2 waits for the readout of block 0
    wait_p_index(6 * 256, 4000);
    wait_cycles(1500);
    if (p_index != 6 * 256) fail($sformatf("%0d P beats with the readout of block 0 held, expected %0d", p_index, 6 * 256));
    if (stat_count != 0) fail("statistics word taken while stat_ready was low");
    if (score_count != 8 * 256) fail($sformatf("%0d score beats taken, expected %0d", score_count, 8 * 256));
    reg_expect(ADDRESS_STATUS, 32'h0B, "STATUS with both sets full behind a held readout");
    stat_hold = 1'b0;
    wait_done(4000, "after the held readout");
    expect_quiet(100);
    reg_expect(ADDRESS_KEY_TILES, tiles, "KEY_TILES");
    reg_expect(ADDRESS_STAT_ROWS, rows, "STAT_ROWS");
    expect_errors(0, tiles, "no flags in the workload");
    test_missing_first();
  endtask

  // Blocks A and B of one key tile each, then key tile C without first, which opens a block on
  // A's bank. C must not start its buffer read until the last word of A has been taken, and then
  // merges with A's statistics.
  task automatic test_missing_first();
    int tiles;
    int rows;
    longint scores_before;
    longint last_word_cycle;
    load_case("missing_first", 0, 0, tiles, rows);
    if (tiles != 3 || rows != 3 * 128 || !tile_is_last(0) || !tile_is_last(1) || score_memory[2 * 256][1032]) begin
      fail("setup: missing_first is not two single-tile blocks and a key tile without first");
    end
    reset_both();
    scores_before = score_count;
    stat_hold = 1'b1;
    expect_tiles(0, tiles);
    expect_stats(0, rows);
    send_tiles(0, tiles);

    // Readout of A held from its first word
    wait_p_index(2 * 256, 4000);
    wait_cycles(600);
    if (p_index != 2 * 256) fail($sformatf("%0d P beats with the readout of block A held, expected %0d", p_index, 2 * 256));
    if (stat_index != 0) fail("statistics word taken while stat_ready was low");
    if (score_count - scores_before != 3 * 256) begin
      fail($sformatf("%0d score beats taken, expected %0d", score_count - scores_before, 3 * 256));
    end
    reg_expect(ADDRESS_STATUS, 32'h09, "STATUS with key tile C waiting for the readout of block A");
    reg_expect(ADDRESS_KEY_TILES, 2, "KEY_TILES with key tile C waiting");

    // All words of A but the last
    stat_hold_at = 127;
    stat_hold = 1'b0;
    for (int waited = 0; waited < 2000 && stat_index < 127; waited++) @(posedge clk);
    wait_cycles(300);
    if (stat_index != 127) fail($sformatf("readout stopped at word %0d, expected 127", stat_index));
    if (p_index != 2 * 256) fail($sformatf("key tile C gave P beats with the last word of block A still held (%0d)", p_index - 2 * 256));
    reg_expect(ADDRESS_KEY_TILES, 2, "KEY_TILES with one word of block A held");

    // Last word of A, then C runs
    stat_hold = 1'b0;
    for (int waited = 0; waited < 200 && stat_index < 128; waited++) @(posedge clk);
    last_word_cycle = stat_taken_cycle;
    wait_done(4000, "key tile without first after the readout");
    if (tile_start_cycle[2] <= last_word_cycle) begin
      fail($sformatf("key tile C left at cycle %0d, before the last word of block A at cycle %0d", tile_start_cycle[2], last_word_cycle));
    end
    $display("key tile without first: first P beat %0d cycles after the last word of its bank", tile_start_cycle[2] - last_word_cycle);
    expect_quiet(100);
    reg_expect(ADDRESS_KEY_TILES, tiles, "KEY_TILES after key tile C");
    reg_expect(ADDRESS_STAT_ROWS, rows, "STAT_ROWS after key tile C");
    expect_errors(0, tiles, "no flags in missing_first");
  endtask

  // One clearing write or read of ERROR against one duplicate beat, taken delta edges after the first clk edge that
  // can sample the request. The reg_clk edge is picked at the same phase of clk for every trial, so a read trial and
  // a write trial with the same delta meet the duplicate at the same clk edge of the access.
  task automatic duplicate_trial(input bit write, input int delta, output bit outcome);
    real sample_time;
    real phase;
    longint first_edge;
    longint planned;
    logic [31:0] value;
    for (int waited = 0; waited <= 2000; waited++) begin
      @(posedge reg_clk);
      sample_time = $realtime + 4.0;
      phase = (sample_time - clk_edge_time) / clk_period_measured;
      phase = phase - $floor(phase);
      if (trial_phase < 0.0 && phase > 0.05 && phase < 0.95) trial_phase = phase;
      if (trial_phase >= 0.0 && phase > trial_phase - 0.02 && phase < trial_phase + 0.02) break;
      if (waited == 2000) fail("setup: no reg_clk edge at the phase of the first duplicate trial");
    end
    first_edge = cycle + longint'($floor((sample_time - clk_edge_time) / clk_period_measured)) + 1;
    planned = first_edge + longint'(delta);
    if (planned < cycle + 2) fail($sformatf("setup: duplicate beat planned for edge %0d at edge %0d", planned, cycle));
    single_beat_taken = -1;
    single_beat_edge = planned;
    #(1.0);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = ADDRESS_ERROR;
    reg_wdata = 32'h4;
    for (int waited = 0; waited < 200 && reg_ack !== 1'b1; waited++) @(posedge reg_clk);
    value = reg_rdata;
    #(1.0);
    reg_req = 1'b0;
    reg_we = 1'b0;
    for (int waited = 0; waited < 200 && reg_ack === 1'b1; waited++) @(posedge reg_clk);
    for (int waited = 0; waited < 100 && single_beat_taken < 0; waited++) @(posedge clk);
    if (single_beat_taken != planned) begin
      fail($sformatf("setup: duplicate beat taken at edge %0d, planned for edge %0d", single_beat_taken, planned));
    end
    wait_cycles(10);
    if (write) reg_read(ADDRESS_ERROR, value);
    outcome = value[2];
    reg_write(ADDRESS_ERROR, 32'h7);
    reg_expect(ADDRESS_ERROR, 0, "ERROR cleared between duplicate trials");
  endtask

  task automatic test_error_edge();
    int tiles;
    int rows;
    int duplicate_tiles;
    int duplicate_rows;
    bit read_outcome [12];
    bit write_outcome [12];
    bit seen_before;
    bit seen_after;
    logic [31:0] expected;
    load_case("specials", 0, 0, tiles, rows);
    load_case("duplicates", 2, 128, duplicate_tiles, duplicate_rows);
    reset_both();
    expect_tiles(0, 2 + duplicate_tiles);
    expect_stats(0, 128 + duplicate_rows);

    // Every beat up to the duplicates goes freely
    source_limit = 3 * 256 - 24;
    send_tiles(0, 2 + duplicate_tiles);
    while (score_count < longint'(source_limit) && cycle < 3000) @(posedge clk);
    wait_p_index(2 * 256, 2000);
    wait_cycles(30);
    reg_write(ADDRESS_ERROR, 32'h7);
    reg_expect(ADDRESS_ERROR, 0, "ERROR before the duplicates");

    // Read and clear trials around the edge of the access
    for (int i = 0; i < 12; i++) begin
      duplicate_trial(1'b0, i - 2, read_outcome[i]);
      duplicate_trial(1'b1, i - 2, write_outcome[i]);
    end
    seen_before = 1'b0;
    seen_after = 1'b0;
    for (int i = 0; i < 12; i++) begin
      if (read_outcome[i]) seen_before = 1'b1;
      if (!read_outcome[i]) seen_after = 1'b1;
      if (!read_outcome[i] && !write_outcome[i]) begin
        fail($sformatf("ERROR.duplicate was neither read before the clearing write nor left set by it (delta %0d)", i - 2));
      end
      if (i > 0 && (read_outcome[i] && !read_outcome[i - 1] || !write_outcome[i] && write_outcome[i - 1])) begin
        fail($sformatf("setup: duplicate trials out of order at delta %0d", i - 2));
      end
    end
    if (!seen_before || !seen_after) fail("setup: the duplicate trials did not reach the edge of the access");
    for (int i = 0; i < 12; i++) begin
      $display("duplicate %0d edges after the request is sampled: read sees %b, clear leaves %b", i - 2, read_outcome[i],
               write_outcome[i]);
    end
    for (int k = 3; k < 2 + duplicate_tiles; k++) duplicate_sweep(k);
    source_limit = -1;

    wait_done(4000, "key tiles with duplicates");
    expect_quiet(100);
    expected = '0;
    for (int k = 2; k < 2 + duplicate_tiles; k++) expected[1:0] = expected[1:0] | tile_flags[k][1:0];
    reg_expect(ADDRESS_ERROR, expected, "ERROR after the key tiles with duplicates");
  endtask

  // A key tile whose first half writes each of its addresses once and whose second half repeats
  // them, one beat at a time. ERROR.duplicate is read after each repeat and cleared, so a bitmap bit
  // that is never set shows in its own address's read. Reads of earlier key tiles may set the other
  // flags meanwhile, so only the duplicate bit is judged.
  task automatic duplicate_sweep(input int tile);
    logic [31:0] value;
    logic [7:0] address;
    int waited;
    source_limit = tile * 256 + 128;
    for (waited = 0; waited < 3000 && score_count < longint'(source_limit); waited++) @(posedge clk);
    if (score_count != longint'(source_limit)) fail($sformatf("setup: %0d score beats taken before the sweep of key tile %0d", score_count, tile));
    wait_cycles(4);
    reg_read(ADDRESS_ERROR, value);
    if (value[2] !== 1'b0) fail($sformatf("ERROR.duplicate set by the first writes of key tile %0d", tile));
    for (int i = 0; i < 128; i++) begin
      address = score_memory[tile * 256 + 128 + i][1031:1024];
      source_limit++;
      for (waited = 0; waited < 200 && score_count < longint'(source_limit); waited++) @(posedge clk);
      if (score_count != longint'(source_limit)) fail($sformatf("setup: the repeated beat at address %0d was not taken", address));
      wait_cycles(4);
      reg_read(ADDRESS_ERROR, value);
      if (value[2] !== 1'b1) begin
        fail($sformatf("a repeated beat at address %0d (row %0d, half %0d) did not set ERROR.duplicate", address, address[7:1],
                       address[0]));
      end
      reg_write(ADDRESS_ERROR, 32'h4);
    end
  endtask

  // Main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;
    for (int k = 0; k < MAX_TILES; k++) begin
      tile_start_cycle[k] = 0;
      tile_flags[k] = '0;
    end

    case (test_name)
      "workload": test_workload();
      "ptoggle": begin
        p_policy = READY_TOGGLE;
        stat_policy = READY_TOGGLE;
        test_flow("p_ready toggling", 12000);
      end
      "stalls": begin
        p_policy = READY_RANDOM;
        stat_policy = READY_RANDOM;
        gap_policy = GAP_RANDOM;
        test_flow($sformatf("random stalls, seed %0d", seed), 40000);
      end
      "lazy": begin
        p_policy = READY_LAZY;
        stat_policy = READY_LAZY;
        gap_policy = GAP_TILES;
        tile_gap_cycles = 300;
        hold_after_block = 1'b1;
        test_flow("lazy receivers", 30000);
      end
      "specials": test_specials();
      "rows": test_rows();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "regs": test_regs();
      "stat_hold": test_stat_hold();
      "error_edge": test_error_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
