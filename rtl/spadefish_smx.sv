// Spadefish-SMX top level
//
// Score beats are written into eight double-buffered score buffers and read back in {row, half}
// order into eight tiles. The max unit merges the tiles' chunk maxima with each row's running
// maximum and broadcasts it back, the P slices are collected into the skid FIFO and leave on the
// P port with their row meta, and the row statistics fold the tile sums into each row's FP32 sum.
module spadefish_smx
  import smx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          score_valid,
  output logic                          score_ready,
  input  logic [ROW_BITS-1:0]           score_row,
  input  logic                          score_half,
  input  logic                          score_first,
  input  logic                          score_last,
  input  logic [SCORES*BF16_BITS-1:0]   score_data,

  output logic                          p_valid,
  input  logic                          p_ready,
  output logic [ROW_BITS-1:0]           p_row,
  output logic                          p_half,
  output logic                          p_first,
  output logic [SHIFT_BITS-1:0]         p_shift,
  output logic [SCORES*BF16_BITS-1:0]   p_data,

  output logic                          stat_valid,
  input  logic                          stat_ready,
  output logic [ROW_BITS-1:0]           stat_row,
  output logic [63:0]                   stat_data,

  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  input  logic                          scan_en,
  input  logic                          scan_mode,
  // Chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]                    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]                    scan_out
);

  localparam int SLICE_BITS = LANES * BF16_BITS;

  // Resets
  logic                                 core_rst_sync_n;
  logic                                 reg_rst_sync_n;
  logic                                 core_rst_reg_sync_n;
  logic                                 core_rst_n;
  logic [TILES-1:0]                     tile_rst_n;

  // Score input and buffers
  logic                                 write_en;
  logic                                 write_set;
  logic [ROW_BITS:0]                    write_addr;
  logic [SCORES*BF16_BITS-1:0]          write_data;
  logic [1:0]                           set_full;
  logic [1:0]                           set_first;
  logic [1:0]                           set_last;
  logic                                 dup_pulse;

  // Read control
  logic                                 read_en;
  logic                                 read_set;
  logic [ROW_BITS:0]                    read_addr;
  logic                                 last_read;
  logic                                 release_next;
  logic                                 stat_issue;
  logic [ROW_BITS-1:0]                  stat_read_row;
  logic                                 stat_bank;
  logic                                 stat_first;
  logic                                 stat_last;
  logic                                 issued_valid;
  logic [ROW_BITS-1:0]                  issued_row;
  logic                                 issued_half;
  logic                                 issued_first;
  logic                                 read_active;
  logic                                 key_tile_pulse;

  // Tiles
  logic [SCORES*BF16_BITS-1:0]          tile_in_data;
  logic [TILES*MAX_BITS-1:0]            tile_max;
  logic [TILES-1:0]                     tile_p_valid;
  logic [SCORES*BF16_BITS-1:0]          tile_p_data;
  logic [TILES-1:0]                     tile_sum_valid;
  logic [TILES*TILE_SUM_BITS-1:0]       tile_sum;
  logic [TILES-1:0]                     tile_nan;
  logic [TILES-1:0]                     tile_inf;
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES-1:0]                     tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // Row meta and max unit
  logic                                 front_valid;
  logic [ROW_BITS-1:0]                  front_row;
  logic                                 front_half;
  logic                                 front_first;
  logic                                 bc_valid;
  logic                                 bc_half;
  logic [MAX_BITS-1:0]                  bc_max;
  logic [SHIFT_BITS-1:0]                bc_shift;
  logic [ROW_BITS-1:0]                  bc_row;
  logic                                 bc_first;
  logic                                 back_valid;
  logic [ROW_BITS-1:0]                  back_row;
  logic                                 back_half;
  logic                                 back_first;
  logic [SHIFT_BITS-1:0]                back_shift;

  // Flow control
  logic                                 stall_next_d;
  logic                                 stall_next;
  logic                                 stall;
  logic                                 fifo_not_empty;

  // Row statistics
  logic [MAX_BITS-1:0]                  stored_max;
  logic [1:0]                           bank_busy;
  logic                                 stat_valid_q;
  logic                                 stat_accepted;
  logic                                 readout_active;

  // Register port
  logic                                 access_valid;
  logic                                 access_we;
  logic [7:0]                           access_addr;
  logic [31:0]                          access_wdata;
  logic [31:0]                          access_rdata;
  logic                                 pause;

  // Reset synchronizers
  smx_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  smx_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(reg_rst_sync_n)
  );

  smx_reset_sync u_core_reset_reg_sync (
    .clk(reg_clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_reg_sync_n)
  );

  // Registered core reset copies. We keep one flop per tile and one for the top, so synthesis
  // cannot merge them into a single flop with a fanout across the die.
  (* keep *) always_ff @(posedge clk) begin
    core_rst_n <= core_rst_sync_n;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    logic reset_q;

    (* keep *) always_ff @(posedge clk) begin
      reset_q <= core_rst_sync_n;
    end

    assign tile_rst_n[t] = reset_q;
  end

  // Score input
  smx_score_input u_score_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_async_n(core_rst_sync_n),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score_ready(score_ready),
    .score_row(score_row),
    .score_half(score_half),
    .score_first(score_first),
    .score_last(score_last),
    .score_data(score_data),
    .write_en(write_en),
    .write_set(write_set),
    .write_addr(write_addr),
    .write_data(write_data),
    .set_full(set_full),
    .set_first(set_first),
    .set_last(set_last),
    .release_en(last_read),
    .release_next(release_next),
    .release_set(read_set),
    .dup_pulse(dup_pulse)
  );

  // Score buffers
  for (genvar b = 0; b < TILES; b++) begin : g_buffer
    smx_score_buffer u_buffer (
      .clk(clk),
      .write_en(write_en),
      .write_set(write_set),
      .write_addr(write_addr),
      .write_data(write_data[b*SLICE_BITS +: SLICE_BITS]),
      .read_en(read_en),
      .read_set(read_set),
      .read_addr(read_addr),
      .read_data(tile_in_data[b*SLICE_BITS +: SLICE_BITS])
    );
  end

  // Read control
  smx_read_control u_read_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .stall_next_d(stall_next_d),
    .pause(pause),
    .set_full(set_full),
    .set_first(set_first),
    .set_last(set_last),
    .bank_busy(bank_busy),
    .read_en(read_en),
    .read_set(read_set),
    .read_addr(read_addr),
    .last_read(last_read),
    .release_next(release_next),
    .stat_issue(stat_issue),
    .stat_row(stat_read_row),
    .stat_bank(stat_bank),
    .stat_first(stat_first),
    .stat_last(stat_last),
    .issued_valid(issued_valid),
    .issued_row(issued_row),
    .issued_half(issued_half),
    .issued_first(issued_first),
    .read_active(read_active),
    .key_tile_pulse(key_tile_pulse)
  );

  // Tiles
  smx_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[0]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[0*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[0*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[0]),
    .p_data_out(tile_p_data[0*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[0]),
    .sum_out(tile_sum[0*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[0]),
    .inf_seen(tile_inf[0])
  );

  smx_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[1]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[1*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[1*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[1]),
    .p_data_out(tile_p_data[1*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[1]),
    .sum_out(tile_sum[1*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[1]),
    .inf_seen(tile_inf[1])
  );

  smx_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[2]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[2*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[2*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[2]),
    .p_data_out(tile_p_data[2*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[2]),
    .sum_out(tile_sum[2*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[2]),
    .inf_seen(tile_inf[2])
  );

  smx_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[3]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[3*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[3*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[3]),
    .p_data_out(tile_p_data[3*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[3]),
    .sum_out(tile_sum[3*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[3]),
    .inf_seen(tile_inf[3])
  );

  smx_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[4]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[4*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[4*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[4]),
    .p_data_out(tile_p_data[4*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[4]),
    .sum_out(tile_sum[4*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[4]),
    .inf_seen(tile_inf[4])
  );

  smx_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[5]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[5*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[5*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[5]),
    .p_data_out(tile_p_data[5*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[5]),
    .sum_out(tile_sum[5*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[5]),
    .inf_seen(tile_inf[5])
  );

  smx_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[6]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[6*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[6*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[6]),
    .p_data_out(tile_p_data[6*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[6]),
    .sum_out(tile_sum[6*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[6]),
    .inf_seen(tile_inf[6])
  );

  smx_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(tile_scan_out[7]),
    .stall_next(stall_next),
    .in_valid(issued_valid),
    .in_data(tile_in_data[7*SLICE_BITS +: SLICE_BITS]),
    .max_out(tile_max[7*MAX_BITS +: MAX_BITS]),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .p_valid_out(tile_p_valid[7]),
    .p_data_out(tile_p_data[7*SLICE_BITS +: SLICE_BITS]),
    .sum_valid(tile_sum_valid[7]),
    .sum_out(tile_sum[7*TILE_SUM_BITS +: TILE_SUM_BITS]),
    .nan_seen(tile_nan[7]),
    .inf_seen(tile_inf[7])
  );

  // Row meta, edges 1 to 3
  smx_meta_pipe #(
    .WIDTH(ROW_BITS + 2),
    .STAGES(3)
  ) u_meta_front (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(issued_valid),
    .in_data({issued_row, issued_half, issued_first}),
    .out_valid(front_valid),
    .out_data({front_row, front_half, front_first})
  );

  // Max unit, edges 4 and 5
  smx_max_unit u_max_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(front_valid),
    .in_half(front_half),
    .in_row(front_row),
    .in_first(front_first),
    .tile_max(tile_max),
    .stored_max(stored_max),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .bc_shift(bc_shift),
    .bc_row(bc_row),
    .bc_first(bc_first)
  );

  // Row meta and shift, edges 6 to 10
  smx_meta_pipe #(
    .WIDTH(ROW_BITS + 2 + SHIFT_BITS),
    .STAGES(5)
  ) u_meta_back (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(bc_valid),
    .in_data({bc_row, bc_half, bc_first, bc_shift}),
    .out_valid(back_valid),
    .out_data({back_row, back_half, back_first, back_shift})
  );

  // P output, edges 11 and 12
  smx_p_output u_p_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_async_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(back_valid),
    .in_row(back_row),
    .in_half(back_half),
    .in_first(back_first),
    .in_shift(back_shift),
    .in_data(tile_p_data),
    .stall_next_d(stall_next_d),
    .stall_next(stall_next),
    .stall(stall),
    .fifo_not_empty(fifo_not_empty),
    .p_valid(p_valid),
    .p_ready(p_ready),
    .p_row(p_row),
    .p_half(p_half),
    .p_first(p_first),
    .p_shift(p_shift),
    .p_data(p_data)
  );

  // Row statistics
  smx_row_stats u_row_stats (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stall_next(stall_next),
    .rd_issue(stat_issue),
    .rd_row(stat_read_row),
    .rd_bank(stat_bank),
    .rd_first(stat_first),
    .rd_last(stat_last),
    .stored_max(stored_max),
    .bc_valid(bc_valid),
    .bc_half(bc_half),
    .bc_max(bc_max),
    .tile_sum_valid(tile_sum_valid[0]),
    .tile_sum(tile_sum),
    .bank_busy(bank_busy),
    .stat_valid(stat_valid_q),
    .stat_ready(stat_ready),
    .stat_row(stat_row),
    .stat_data(stat_data),
    .stat_accepted(stat_accepted),
    .readout_active(readout_active)
  );

  assign stat_valid = stat_valid_q & core_rst_sync_n;

  // Register port
  smx_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_sync_n(reg_rst_sync_n),
    .core_rst_sync_n(core_rst_reg_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  smx_reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .nan_pulse(|tile_nan),
    .inf_pulse(|tile_inf),
    .dup_pulse(dup_pulse),
    .key_tile_pulse(key_tile_pulse),
    .stall(stall),
    .stat_pulse(stat_accepted),
    .status({fifo_not_empty, stall, readout_active, read_active, set_full}),
    .pause(pause)
  );

  assign scan_out = '0;

  // Reads are taken at once and the tiles run in lockstep with the row meta
  read_taken: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(issued_valid && stall));
  tile_p_lockstep: assert property (@(posedge clk) disable iff (!core_rst_n)
    tile_p_valid == {TILES{back_valid}});
  tile_sum_lockstep: assert property (@(posedge clk) disable iff (!core_rst_n)
    tile_sum_valid == {TILES{tile_sum_valid[0]}});

endmodule
