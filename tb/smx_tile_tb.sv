`timescale 1ns / 1ps

// Testbench of smx_tile against the reference model's chunk vectors
module smx_tile_tb;

  import smx_pkg::*;

  localparam int MAX_CHUNKS = 8192;
  localparam int STAGES = 10;
  localparam int SUM_DEADLINE = 5;
  localparam int KEY_TILE_GAP = 24;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // Clock and ports
  real period_ns;
  real drive_delay;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  wire scan_out;
  logic stall_next = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  wire [8:0] max_out;
  logic bc_valid = 1'b0;
  logic bc_half = 1'b0;
  logic [8:0] bc_max = '0;
  logic [8:0] bc_shift = '0;
  wire p_valid_out;
  wire [127:0] p_data_out;
  wire sum_valid;
  wire [28:0] sum_out;
  wire nan_seen;
  wire inf_seen;

  smx_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .stall_next(stall_next),
    .in_valid(in_valid),
    .in_data(in_data),
    .max_out(max_out),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(p_valid_out),
    .p_data_out(p_data_out),
    .sum_valid(sum_valid),
    .sum_out(sum_out),
    .nan_seen(nan_seen),
    .inf_seen(inf_seen)
  );

  // Chunk vectors: P, scores, M, shift, half, chunk maximum, flags, row sum
  logic [319:0] chunk_memory [MAX_CHUNKS + 1];
  int chunk_count;

  function automatic logic [127:0] chunk_p(input int i);
    return chunk_memory[i + 1][127:0];
  endfunction

  function automatic logic [127:0] chunk_scores(input int i);
    return chunk_memory[i + 1][255:128];
  endfunction

  function automatic logic [8:0] chunk_broadcast_max(input int i);
    return chunk_memory[i + 1][264:256];
  endfunction

  function automatic logic [8:0] chunk_shift(input int i);
    return chunk_memory[i + 1][273:265];
  endfunction

  function automatic logic chunk_half(input int i);
    return chunk_memory[i + 1][274];
  endfunction

  function automatic logic [8:0] chunk_tile_max(input int i);
    return chunk_memory[i + 1][283:275];
  endfunction

  function automatic logic chunk_nan(input int i);
    return chunk_memory[i + 1][284];
  endfunction

  function automatic logic chunk_inf(input int i);
    return chunk_memory[i + 1][285];
  endfunction

  function automatic logic [28:0] chunk_sum(input int i);
    return chunk_memory[i + 1][314:286];
  endfunction

  // Bench state
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int error_count = 0;
  longint cycle = 0;
  int stall_percent = 0;
  int long_stall_percent = 0;
  int gap_percent = 0;
  int stall_run = 0;

  // Shadow of the pipeline: chunk index per stage, -1 for a bubble
  int stage [STAGES + 1];
  bit stall = 1'b0;
  bit reset_before = 1'b0;
  bit reset_seen = 1'b0;
  int next_chunk = 0;
  int issue_limit = 0;
  int issued_chunk = -1;
  int presented_chunk = -1;

  // Row sums that must still arrive, with their deadlines
  int sum_queue [$];
  longint sum_deadline [$];
  bit sum_valid_before = 1'b0;

  // Flags seen per key tile, and the pulses due after this edge
  bit nan_window [MAX_CHUNKS / 256];
  bit inf_window [MAX_CHUNKS / 256];
  int window_tile = 0;
  bit flags_known = 1'b0;
  bit nan_due = 1'b0;
  bit inf_due = 1'b0;
  longint flag_pulses = 0;
  longint chunks_out = 0;
  longint sums_checked = 0;
  longint stall_cycles = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_bench();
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

  function automatic string p_difference(input int i);
    string text;
    text = "";
    for (int j = 0; j < 8; j++) begin
      if (p_data_out[16 * j +: 16] !== chunk_p(i)[16 * j +: 16]) begin
        text = {text, $sformatf(" lane %0d score %04h M %0d: expected %04h got %04h", j, chunk_scores(i)[16 * j +: 16],
                                $signed(chunk_broadcast_max(i)), chunk_p(i)[16 * j +: 16], p_data_out[16 * j +: 16])};
      end
    end
    return text;
  endfunction

  function automatic string chunk_name(input int i);
    return $sformatf("chunk %0d (key tile %0d, row %0d, half %0d)", i, i / 256, (i % 256) / 2, chunk_half(i));
  endfunction

  function automatic bit busy();
    for (int k = 1; k <= STAGES; k++) begin
      if (stage[k] >= 0) return 1'b1;
    end
    return issued_chunk >= 0 || presented_chunk >= 0 || sum_queue.size() > 0;
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_delay = 0.25 * period_ns;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  task automatic clear_pipeline();
    for (int k = 0; k <= STAGES; k++) begin
      stage[k] = -1;
    end
    issued_chunk = -1;
    presented_chunk = -1;
    sum_queue.delete();
    sum_deadline.delete();
  endtask

  // One clock cycle: check at the edge, then drive the next cycle.
  // stall_mode is 1 or 0 to force stall_next, or -1 for the random pattern.
  task automatic step(input bit allow_issue, input int stall_mode, input bit next_rst_n);
    bit advancing;
    bit reset_edge;
    @(posedge clk);
    cycle++;
    if (cycle > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: next chunk %0d of %0d", next_chunk, chunk_count));
      finish_bench();
    end
    reset_edge = !rst_n;
    advancing = !stall;
    if (stall) stall_cycles++;

    // Stage register outputs, judged once the reset has acted
    if (!reset_seen) begin
      reset_seen = reset_edge;
    end else if (reset_before) begin
      if (p_valid_out !== 1'b0) fail("p_valid_out high after a reset edge");
      if (sum_valid !== 1'b0) fail("sum_valid high after a reset edge");
    end else begin
      if (p_valid_out !== (stage[STAGES] >= 0)) begin
        fail($sformatf("p_valid_out is %b, expected %b", p_valid_out, stage[STAGES] >= 0));
      end else if (stage[STAGES] >= 0 && p_data_out !== chunk_p(stage[STAGES])) begin
        fail($sformatf("P of %s:%s", chunk_name(stage[STAGES]), p_difference(stage[STAGES])));
      end
      if (advancing && stage[3] >= 0 && max_out !== chunk_tile_max(stage[3])) begin
        fail($sformatf("max_out of %s: expected %0d got %0d", chunk_name(stage[3]), $signed(chunk_tile_max(stage[3])),
                       $signed(max_out)));
      end

      // Row sums in order, each within its deadline
      if (sum_valid === 1'b1) begin
        if (sum_valid_before) fail("sum_valid high for two cycles in a row");
        if (sum_queue.size() == 0) begin
          fail($sformatf("sum_valid without a row, sum_out %07h", sum_out));
        end else begin
          if (sum_out !== chunk_sum(sum_queue[0])) begin
            fail($sformatf("row sum after %s: expected %07h got %07h", chunk_name(sum_queue[0]), chunk_sum(sum_queue[0]),
                           sum_out));
          end
          void'(sum_queue.pop_front());
          void'(sum_deadline.pop_front());
          sums_checked++;
        end
      end
      if (sum_deadline.size() > 0 && cycle > sum_deadline[0]) begin
        fail($sformatf("no row sum within %0d cycles after %s left", SUM_DEADLINE, chunk_name(sum_queue[0])));
        void'(sum_queue.pop_front());
        void'(sum_deadline.pop_front());
      end

      if (nan_seen === 1'b1) nan_window[window_tile] = 1'b1;
      if (inf_seen === 1'b1) inf_window[window_tile] = 1'b1;
    end

    // Each chunk that leaves stage 1 gives exactly one pulse of its flags, and a reset edge gives none
    if (flags_known) begin
      if (nan_seen !== nan_due || inf_seen !== inf_due) begin
        fail($sformatf("nan_seen %b inf_seen %b, expected %b %b", nan_seen, inf_seen, nan_due, inf_due));
      end
      if (nan_seen === 1'b1 || inf_seen === 1'b1) flag_pulses++;
    end
    nan_due = !reset_edge && advancing && stage[1] >= 0 && chunk_nan(stage[1]);
    inf_due = !reset_edge && advancing && stage[1] >= 0 && chunk_inf(stage[1]);
    if (reset_edge) flags_known = 1'b1;
    sum_valid_before = sum_valid === 1'b1;

    // Shadow pipeline, frozen by the tile's registered stall
    if (reset_edge) begin
      clear_pipeline();
    end else if (advancing) begin
      if (stage[STAGES] >= 0) begin
        chunks_out++;
        if (chunk_half(stage[STAGES])) begin
          sum_queue.push_back(stage[STAGES]);
          sum_deadline.push_back(cycle + longint'(SUM_DEADLINE));
        end
      end
      for (int k = STAGES; k > 1; k--) begin
        stage[k] = stage[k - 1];
      end
      stage[1] = in_valid ? presented_chunk : -1;
    end else if (in_valid) begin
      fail("bench: read data offered while the tile is stalled");
    end
    stall = stall_next;
    reset_before = reset_edge;

    #(drive_delay);
    rst_n = next_rst_n;

    // Read data of the read issued last cycle
    presented_chunk = issued_chunk;
    issued_chunk = -1;
    if (presented_chunk >= 0) begin
      in_valid = 1'b1;
      in_data = chunk_scores(presented_chunk);
    end else begin
      in_valid = 1'b0;
      in_data = {random_next(), random_next(), random_next(), random_next()};
    end

    // Broadcast register of the top (stage 5), frozen with the pipeline
    if (reset_edge || (advancing && stage[5] < 0)) begin
      bc_valid = 1'b0;
      bc_half = random_next() % 2 == 1;
      bc_max = 9'(random_next());
      bc_shift = 9'(random_next());
    end else if (advancing) begin
      bc_valid = 1'b1;
      bc_half = chunk_half(stage[5]);
      bc_max = chunk_broadcast_max(stage[5]);
      bc_shift = chunk_shift(stage[5]);
    end

    // Stall for the coming cycle; a read is issued only while it is low
    if (stall_mode >= 0) begin
      stall_next = stall_mode[0];
      stall_run = 0;
    end else if (stall_run > 0) begin
      stall_run--;
    end else if (random_range(0, 99) < stall_percent) begin
      stall_next = !stall_next;
      stall_run = (stall_next && random_range(0, 99) < long_stall_percent) ? random_range(5, 40) : random_range(0, 2);
    end else begin
      stall_next = 1'b0;
    end
    if (allow_issue && next_rst_n && !stall_next && next_chunk < issue_limit) begin
      issued_chunk = next_chunk;
      next_chunk++;
    end
  endtask

  // Synchronous reset in mid key tile, asserted while the stages are frozen
  task automatic reset_in_flight();
    repeat (3) step(1'b0, 1, 1'b1);
    repeat (3) step(1'b0, 0, 1'b0);
    step(1'b0, 0, 1'b1);
  endtask

  // Synchronous reset in mid key tile while the stages advance, with the next chunk in stage 1 at
  // the first reset edge, so its flags must not leave the tile
  task automatic reset_advancing();
    step(1'b1, 0, 1'b1);
    step(1'b0, 0, 1'b1);
    step(1'b0, 0, 1'b0);
    repeat (2) step(1'b0, 0, 1'b0);
    step(1'b0, 0, 1'b1);
  endtask

  function automatic int flagged_chunk(input int from, input bit nan);
    for (int i = from; i < chunk_count; i++) begin
      if (nan ? chunk_nan(i) : chunk_inf(i)) return i;
    end
    return -1;
  endfunction

  task automatic check_flags();
    bit nan_expected;
    bit inf_expected;
    for (int t = 0; t < chunk_count / 256; t++) begin
      nan_expected = 1'b0;
      inf_expected = 1'b0;
      for (int i = 256 * t; i < 256 * (t + 1); i++) begin
        nan_expected |= chunk_nan(i);
        inf_expected |= chunk_inf(i);
      end
      if (nan_window[t] != nan_expected) fail($sformatf("nan_seen in key tile %0d: expected %b got %b", t, nan_expected, nan_window[t]));
      if (inf_window[t] != inf_expected) fail($sformatf("inf_seen in key tile %0d: expected %b got %b", t, inf_expected, inf_window[t]));
    end
  endtask

  initial begin : main
    string file;
    int reset_at;
    bit reset_done;
    int advancing_resets [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0) random_state = 1;
    clear_pipeline();
    for (int t = 0; t < MAX_CHUNKS / 256; t++) begin
      nan_window[t] = 1'b0;
      inf_window[t] = 1'b0;
    end

    reset_at = -1;
    case (test_name)
      "specials": begin
        file = "tests/cases/tile_specials.hex";
        stall_percent = 10;
        long_stall_percent = 10;
        gap_percent = 15;
      end
      "rows": begin
        file = "tests/cases/tile_rows.hex";
        stall_percent = 30;
        long_stall_percent = 20;
        gap_percent = 5;
      end
      "random": begin
        file = "tests/cases/tile_random.hex";
        stall_percent = 20 + 20 * int'(seed % 3);
        long_stall_percent = 30;
        gap_percent = 10;
        reset_at = 256 + 100;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
    for (int i = 0; i <= MAX_CHUNKS; i++) chunk_memory[i] = '0;
    $readmemh(file, chunk_memory);
    chunk_count = int'(chunk_memory[0]);
    if (chunk_count == 0 || chunk_count > MAX_CHUNKS || chunk_count % 256 != 0) begin
      fail($sformatf("%s could not be loaded", file));
      finish_bench();
    end
    if (test_name == "specials") begin
      advancing_resets.push_back(flagged_chunk(256 + 64, 1'b1));
      advancing_resets.push_back(flagged_chunk(8 * 256 + 64, 1'b0));
      if (advancing_resets[0] < 0 || advancing_resets[1] < 0 || advancing_resets[0] / 256 >= advancing_resets[1] / 256) begin
        fail("setup: no NaN chunk in key tile 1 or +inf chunk after key tile 8 for the resets");
        finish_bench();
      end
    end

    // Reset
    repeat (6) step(1'b0, 0, 1'b0);
    repeat (2) step(1'b0, 0, 1'b1);

    // Key tiles one after another, each drained before the next, so flags can be told apart. Reads
    // also pause now and then without a stall, which leaves a bubble behind a chunk.
    reset_done = 1'b0;
    for (int t = 0; t < chunk_count / 256; t++) begin
      window_tile = t;
      next_chunk = 256 * t;
      issue_limit = 256 * (t + 1);
      while (next_chunk < issue_limit) begin
        if (reset_at >= 0 && !reset_done && next_chunk >= reset_at) begin
          reset_in_flight();
          reset_done = 1'b1;
          next_chunk = 256 * t;
        end
        if (advancing_resets.size() > 0 && next_chunk == advancing_resets[0]) begin
          void'(advancing_resets.pop_front());
          reset_advancing();
          next_chunk = 256 * t;
        end
        step(random_range(0, 99) >= gap_percent, -1, 1'b1);
      end
      while (busy()) step(1'b0, -1, 1'b1);
      repeat (4) step(1'b0, 0, 1'b1);
    end

    repeat (20) begin
      step(1'b0, 0, 1'b1);
      if (p_valid_out !== 1'b0 || sum_valid !== 1'b0) fail("tile output after the last chunk");
    end
    check_flags();
    if (chunks_out < longint'(chunk_count)) fail($sformatf("%0d chunks left the tile, expected %0d", chunks_out, chunk_count));
    if (advancing_resets.size() > 0) fail("setup: a reset in an advancing key tile was not reached");
    $display("%0d chunks, %0d row sums and %0d flag pulses checked in %0d cycles, %0d of them stalled", chunks_out,
             sums_checked, flag_pulses, cycle, stall_cycles);
    finish_bench();
  end

endmodule
