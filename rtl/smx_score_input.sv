// Score port input bank and buffer write control
//
// A beat taken when score_valid meets score_ready is written to address {row, half} of the write
// set in the next cycle. A set becomes full on the 256th write of its key tile and free again in
// the cycle its last read is issued. The registered score_ready is only high when the set that the
// next beat goes to can take it one cycle later, so a beat never waits in the pin bank.
module smx_score_input
  import smx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_async_n,
  input  logic                          scan_en,

  input  logic                          score_valid,
  output logic                          score_ready,
  input  logic [ROW_BITS-1:0]           score_row,
  input  logic                          score_half,
  input  logic                          score_first,
  input  logic                          score_last,
  input  logic [SCORES*BF16_BITS-1:0]   score_data,

  output logic                          write_en,
  output logic                          write_set,
  output logic [ROW_BITS:0]             write_addr,
  output logic [SCORES*BF16_BITS-1:0]   write_data,

  output logic [1:0]                    set_full,
  output logic [1:0]                    set_first,
  output logic [1:0]                    set_last,
  input  logic                          release_en,
  input  logic                          release_next,
  input  logic                          release_set,

  output logic                          dup_pulse
);

  localparam int SLICE_BITS = LANES * BF16_BITS;
  localparam int WORDS = 2 << ROW_BITS;
  localparam int GROUP_BITS = 64;
  localparam int GROUPS = WORDS / GROUP_BITS;

  logic                  accept;
  logic                  ready_q;
  logic                  ready_next;
  logic                  beat_valid;
  logic [ROW_BITS-1:0]   beat_row;
  logic                  beat_half;
  logic                  beat_first;
  logic                  beat_last;
  logic [ROW_BITS:0]     write_count;
  logic                  last_write;
  logic                  write_set_next;
  logic [ROW_BITS:0]     count_next;
  logic                  target_next;
  logic [1:0]            full_next;
  logic [WORDS-1:0]      written;
  logic                  clk_meta;
  logic                  clk_write;

  // Handshake
  assign score_ready = ready_q & rst_async_n;
  assign accept = score_valid & score_ready;

  // Pin bank
  smx_clock_gate u_gate_meta (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(clk_meta)
  );

  always_ff @(posedge clk_meta) begin
    beat_row <= score_row;
    beat_half <= score_half;
    beat_first <= score_first;
    beat_last <= score_last;
  end

  for (genvar s = 0; s < TILES; s++) begin : g_slice
    logic                  clk_slice;
    logic [SLICE_BITS-1:0] slice_q;

    smx_clock_gate u_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(scan_en),
      .gated_clk(clk_slice)
    );

    always_ff @(posedge clk_slice) begin
      slice_q <= score_data[s*SLICE_BITS +: SLICE_BITS];
    end

    assign write_data[s*SLICE_BITS +: SLICE_BITS] = slice_q;
  end

  // Buffer write, always in the cycle after the beat is taken
  assign write_en = beat_valid;
  assign write_addr = {beat_row, beat_half};
  assign last_write = write_en & (&write_count);

  // Set hand-over
  always_comb begin
    full_next = set_full;
    if (last_write) begin
      full_next[write_set] = 1'b1;
    end
    if (release_en) begin
      full_next[release_set] = 1'b0;
    end
  end

  assign write_set_next = write_set ^ last_write;
  assign count_next = write_count + {{ROW_BITS{1'b0}}, write_en};

  // A beat taken at the next edge goes to the set after the bank's beat if that beat closes its key
  // tile. We raise ready when that set is free or its last read is issued in the coming cycle, so
  // the beat can always be written one cycle after it is taken and the swap loses no cycle.
  assign target_next = write_set_next ^ (accept & (&count_next));
  assign ready_next = !full_next[target_next] | (release_next & (release_set == target_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_q <= 1'b0;
      set_full <= '0;
      dup_pulse <= 1'b0;
    end else begin
      beat_valid <= accept;
      ready_q <= ready_next;
      set_full <= full_next;
      dup_pulse <= write_en & written[write_addr];
    end
  end

  // Write counter and key tile flags
  smx_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_en | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (!rst_n) begin
      write_count <= '0;
      write_set <= 1'b0;
      set_first <= '0;
      set_last <= '0;
    end else begin
      write_count <= write_count + 1'b1;
      write_set <= write_set_next;
      if (write_count == '0) begin
        set_first[write_set] <= beat_first;
        set_last[write_set] <= beat_last;
      end
    end
  end

  // Duplicate bitmap, cleared by the key tile's last write
  for (genvar g = 0; g < GROUPS; g++) begin : g_bitmap
    logic                  clk_group;
    logic [GROUP_BITS-1:0] group_q;
    logic                  hit;

    localparam logic [ROW_BITS-6:0] INDEX = (ROW_BITS-5)'(g);

    assign hit = write_en & (write_addr[ROW_BITS:6] == INDEX);

    smx_clock_gate u_gate (
      .clk(clk),
      .enable(hit | last_write | !rst_n),
      .test_enable(scan_en),
      .gated_clk(clk_group)
    );

    always_ff @(posedge clk_group) begin
      if (!rst_n || last_write) begin
        group_q <= '0;
      end else begin
        group_q[write_addr[5:0]] <= 1'b1;
      end
    end

    assign written[g*GROUP_BITS +: GROUP_BITS] = group_q;
  end

  // The bank never holds a beat that its set cannot take
  write_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && set_full[write_set]));

endmodule
