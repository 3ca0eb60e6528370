// Row statistics keep each row's running maximum and FP32 sum for a query block in one of two
// register files, picked by the query block's parity. A row's stored word is read with its half-0
// buffer read, its maximum goes to the max unit at edge 3, and the word waits in a queue beside the
// row's new maximum until the tiles hand in the row sums. The merge then writes the row back without
// back-pressure, and once row 127 of a last key tile is written the bank is read out on the
// statistics port.
module smx_row_stats
  import smx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           stall_next,

  input  logic                           rd_issue,
  input  logic [ROW_BITS-1:0]            rd_row,
  input  logic                           rd_bank,
  input  logic                           rd_first,
  input  logic                           rd_last,
  output logic [MAX_BITS-1:0]            stored_max,

  input  logic                           bc_valid,
  input  logic                           bc_half,
  input  logic [MAX_BITS-1:0]            bc_max,

  input  logic                           tile_sum_valid,
  input  logic [TILES*TILE_SUM_BITS-1:0] tile_sum,

  output logic [1:0]                     bank_busy,

  output logic                           stat_valid,
  input  logic                           stat_ready,
  output logic [ROW_BITS-1:0]            stat_row,
  output logic [63:0]                    stat_data,
  output logic                           stat_accepted,
  output logic                           readout_active
);

  localparam int WORD_BITS = MAX_BITS + 32;
  localparam int ENTRY_BITS = ROW_BITS + 2 + WORD_BITS;
  localparam int TAG_BITS = ROW_BITS + 2 + MAX_BITS;
  localparam int SKID_DEPTH = 2;

  // A half-0 word waits from edge 1 until the tile sums of its row arrive. The registers from edge 1
  // to the tile's running sum hold at most 12 beats, which is 7 rows, and those from edge 6 on hold
  // at most 7 beats, which is 4 half-1 maxima. Both counts assume that tile_sum comes straight from
  // the tiles' output registers.
  localparam int ROW_POINTER_BITS = 3;
  localparam int MAX_POINTER_BITS = 2;
  localparam int ROW_QUEUE_DEPTH = 1 << ROW_POINTER_BITS;
  localparam int MAX_QUEUE_DEPTH = 1 << MAX_POINTER_BITS;

  logic                          stall;

  logic                          issued_valid;
  logic [ROW_BITS-1:0]           issued_row;
  logic                          issued_bank;
  logic                          issued_first;
  logic                          issued_last;
  logic                          clock_issue;

  logic [1:0]                    read_enable;
  logic [ROW_BITS-1:0]           read_address [2];
  // verilator lint_off UNUSEDSIGNAL
  // The top 23 bits of a statistics word are written as zero and never read back
  logic [63:0]                   read_data [2];
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                    write_enable;
  logic [63:0]                   write_data;

  logic [WORD_BITS-1:0]          issued_data;
  logic [MAX_BITS-1:0]           loaded_max;
  logic [31:0]                   loaded_sum;

  logic [2:1]                    stored_valid;
  logic [MAX_BITS-1:0]           stored_max_1;
  logic [MAX_BITS-1:0]           stored_max_2;
  logic                          clock_stored_valid;
  logic                          clock_stored_1;
  logic                          clock_stored_2;
  logic                          clock_stored_3;

  logic                          max_push;
  logic [ENTRY_BITS-1:0]         row_entry [ROW_QUEUE_DEPTH];
  logic [ROW_POINTER_BITS-1:0]   row_write_pointer;
  logic [ROW_POINTER_BITS-1:0]   row_read_pointer;
  logic [MAX_BITS-1:0]           max_entry [MAX_QUEUE_DEPTH];
  logic [MAX_POINTER_BITS-1:0]   max_write_pointer;
  logic [MAX_POINTER_BITS-1:0]   max_read_pointer;

  logic                          capture_valid;
  logic [TILES*TILE_SUM_BITS-1:0] capture_sums;
  logic [ENTRY_BITS-1:0]         capture_entry;
  logic [MAX_BITS-1:0]           capture_new_max;
  logic                          clock_capture;
  logic [ROW_SUM_BITS-1:0]       row_sum;
  logic [ROW_BITS-1:0]           capture_row;
  logic                          capture_bank;
  logic                          capture_last;
  logic [MAX_BITS-1:0]           capture_old_max;
  logic [31:0]                   capture_old_sum;

  logic                          merge_valid;
  logic [31:0]                   merge_sum;
  logic [TAG_BITS-1:0]           merge_tag;
  logic [ROW_BITS-1:0]           merge_row;
  logic                          merge_bank;
  logic                          merge_last;
  logic [MAX_BITS-1:0]           merge_new_max;

  logic [1:0]                    readout_request;
  logic                          readout_start;
  logic                          start_bank;
  logic                          readout_bank;
  logic [ROW_BITS:0]             readout_count;
  logic                          readout_issue;
  logic                          readout_inflight;
  logic                          readout_done;
  logic [WORD_BITS-1:0]          readout_word;
  logic [1:0]                    occupancy;
  logic                          out_free;
  logic                          pop;
  logic                          from_skid;
  logic                          bypass;
  logic                          enter;
  logic [1:0]                    skid_count;
  logic                          skid_read_pointer;
  logic                          skid_write_pointer;
  logic [WORD_BITS-1:0]          skid_word [SKID_DEPTH];
  logic [WORD_BITS-1:0]          stat_word;
  logic                          clock_stat_word;

  // Registered stall
  always_ff @(posedge clk) begin
    stall <= stall_next;
  end

  // Row meta at edge 0
  smx_clock_gate u_gate_issue (
    .clk(clk),
    .enable(rd_issue),
    .test_enable(scan_en),
    .gated_clk(clock_issue)
  );

  always_ff @(posedge clock_issue) begin
    issued_row <= rd_row;
    issued_bank <= rd_bank;
    issued_first <= rd_first;
    issued_last <= rd_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= rd_issue;
    end
  end

  // Statistics banks
  // A first key tile ignores the stored word, so its rows are not read.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic readout_here;

    assign readout_here = readout_active & (readout_bank == 1'(b));
    assign read_enable[b] = (rd_issue & !rd_first & (rd_bank == 1'(b))) | (readout_issue & (readout_bank == 1'(b)));
    assign read_address[b] = readout_here ? readout_count[ROW_BITS-1:0] : rd_row;
    assign write_enable[b] = merge_valid & (merge_bank == 1'(b));

    smx_stat_ram u_ram (
      .clk(clk),
      .ren(read_enable[b]),
      .raddr(read_address[b]),
      .rdata(read_data[b]),
      .wen(write_enable[b]),
      .waddr(merge_row),
      .wdata(write_data)
    );
  end

  // Stored word at edge 1, none for a first key tile
  assign issued_data = issued_bank ? read_data[1][WORD_BITS-1:0] : read_data[0][WORD_BITS-1:0];
  assign loaded_max = issued_first ? MAX_NONE : issued_data[WORD_BITS-1:32];
  assign loaded_sum = issued_first ? 32'd0 : issued_data[31:0];

  // Stored maximum, frozen stages 1 to 3
  smx_clock_gate u_gate_stored_valid (
    .clk(clk),
    .enable(!stall | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_stored_valid)
  );

  always_ff @(posedge clock_stored_valid) begin
    if (!rst_n) begin
      stored_valid <= '0;
    end else begin
      stored_valid <= {stored_valid[1], issued_valid};
    end
  end

  smx_clock_gate u_gate_stored_1 (
    .clk(clk),
    .enable(issued_valid & !stall),
    .test_enable(scan_en),
    .gated_clk(clock_stored_1)
  );

  always_ff @(posedge clock_stored_1) begin
    stored_max_1 <= loaded_max;
  end

  smx_clock_gate u_gate_stored_2 (
    .clk(clk),
    .enable(stored_valid[1] & !stall),
    .test_enable(scan_en),
    .gated_clk(clock_stored_2)
  );

  always_ff @(posedge clock_stored_2) begin
    stored_max_2 <= stored_max_1;
  end

  smx_clock_gate u_gate_stored_3 (
    .clk(clk),
    .enable(stored_valid[2] & !stall),
    .test_enable(scan_en),
    .gated_clk(clock_stored_3)
  );

  always_ff @(posedge clock_stored_3) begin
    stored_max <= stored_max_2;
  end

  // Row queue, pushed at edge 1
  for (genvar i = 0; i < ROW_QUEUE_DEPTH; i++) begin : g_row_entry
    logic                  clock_entry;
    logic [ENTRY_BITS-1:0] entry;

    smx_clock_gate u_gate_entry (
      .clk(clk),
      .enable(issued_valid & (row_write_pointer == ROW_POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      entry <= {issued_row, issued_bank, issued_last, loaded_max, loaded_sum};
    end

    assign row_entry[i] = entry;
  end

  // New maxima, pushed when a half-1 broadcast reaches the tiles at edge 6
  assign max_push = bc_valid & bc_half & !stall;

  for (genvar i = 0; i < MAX_QUEUE_DEPTH; i++) begin : g_max_entry
    logic                clock_entry;
    logic [MAX_BITS-1:0] entry;

    smx_clock_gate u_gate_entry (
      .clk(clk),
      .enable(max_push & (max_write_pointer == MAX_POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      entry <= bc_max;
    end

    assign max_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pointer <= '0;
      row_read_pointer <= '0;
      max_write_pointer <= '0;
      max_read_pointer <= '0;
    end else begin
      row_write_pointer <= row_write_pointer + ROW_POINTER_BITS'(issued_valid);
      row_read_pointer <= row_read_pointer + ROW_POINTER_BITS'(tile_sum_valid);
      max_write_pointer <= max_write_pointer + MAX_POINTER_BITS'(max_push);
      max_read_pointer <= max_read_pointer + MAX_POINTER_BITS'(tile_sum_valid);
    end
  end

  // Capture of the tile sums and both queue heads
  smx_clock_gate u_gate_capture (
    .clk(clk),
    .enable(tile_sum_valid),
    .test_enable(scan_en),
    .gated_clk(clock_capture)
  );

  always_ff @(posedge clock_capture) begin
    capture_entry <= row_entry[row_read_pointer];
    capture_new_max <= max_entry[max_read_pointer];
    capture_sums <= tile_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= tile_sum_valid;
    end
  end

  assign {capture_row, capture_bank, capture_last, capture_old_max, capture_old_sum} = capture_entry;

  // Row sum of the eight tiles
  always_comb begin
    row_sum = '0;
    for (int t = 0; t < TILES; t++) begin
      row_sum = row_sum + ROW_SUM_BITS'(capture_sums[t*TILE_SUM_BITS +: TILE_SUM_BITS]);
    end
  end

  // Merge and write-back
  smx_fp32_merge #(
    .TAG_BITS(TAG_BITS)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(capture_valid),
    .old_max(capture_old_max),
    .old_sum(capture_old_sum),
    .new_max(capture_new_max),
    .row_sum(row_sum),
    .in_tag({capture_row, capture_bank, capture_last, capture_new_max}),
    .out_valid(merge_valid),
    .out_sum(merge_sum),
    .out_tag(merge_tag)
  );

  assign {merge_row, merge_bank, merge_last, merge_new_max} = merge_tag;
  assign write_data = {23'd0, merge_new_max, merge_sum};

  // Readout requests
  // Row 127 of a last key tile is written at the edge that raises the request, so the readout
  // reads no word before its last write.
  assign readout_start = !readout_active & (|readout_request);
  assign start_bank = !readout_request[0];
  assign readout_done = pop & (stat_row == ROW_BITS'(127));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_request <= 2'b00;
      readout_active <= 1'b0;
      readout_bank <= 1'b0;
      bank_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_enable[b] & merge_last & (merge_row == ROW_BITS'(127))) begin
          readout_request[b] <= 1'b1;
        end else if (readout_start & (start_bank == 1'(b))) begin
          readout_request[b] <= 1'b0;
        end

        if (rd_issue & rd_last & (rd_row == '0) & (rd_bank == 1'(b))) begin
          bank_busy[b] <= 1'b1;
        end else if (readout_done & (readout_bank == 1'(b))) begin
          bank_busy[b] <= 1'b0;
        end
      end

      if (readout_start) begin
        readout_active <= 1'b1;
        readout_bank <= start_bank;
      end else if (readout_done) begin
        readout_active <= 1'b0;
      end
    end
  end

  // Readout reads
  // A read is issued only when the output register and the skid can hold it together with the read
  // already in flight, because the register file drops its data after one cycle.
  assign occupancy = {1'b0, stat_valid} + skid_count + {1'b0, readout_inflight};
  assign readout_issue = readout_active & !readout_count[ROW_BITS] & (occupancy != 2'd3);
  assign readout_word = readout_bank ? read_data[1][WORD_BITS-1:0] : read_data[0][WORD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_count <= '0;
      readout_inflight <= 1'b0;
    end else begin
      if (readout_start) begin
        readout_count <= '0;
      end else begin
        readout_count <= readout_count + (ROW_BITS + 1)'(readout_issue);
      end
      readout_inflight <= readout_issue;
    end
  end

  // Output register and skid
  assign pop = stat_valid & stat_ready;
  assign out_free = !stat_valid | stat_ready;
  assign from_skid = out_free & (skid_count != 2'd0);
  assign bypass = out_free & (skid_count == 2'd0) & readout_inflight;
  assign enter = readout_inflight & !bypass;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                 clock_skid;
    logic [WORD_BITS-1:0] word;

    smx_clock_gate u_gate_skid (
      .clk(clk),
      .enable(enter & (skid_write_pointer == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(clock_skid)
    );

    always_ff @(posedge clock_skid) begin
      word <= readout_word;
    end

    assign skid_word[i] = word;
  end

  smx_clock_gate u_gate_stat_word (
    .clk(clk),
    .enable(from_skid | bypass),
    .test_enable(scan_en),
    .gated_clk(clock_stat_word)
  );

  always_ff @(posedge clock_stat_word) begin
    stat_word <= from_skid ? skid_word[skid_read_pointer] : readout_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_row <= '0;
      stat_accepted <= 1'b0;
      skid_count <= '0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      if (out_free) begin
        stat_valid <= (skid_count != 2'd0) | readout_inflight;
      end
      stat_row <= stat_row + ROW_BITS'(pop);
      stat_accepted <= pop;
      skid_count <= skid_count + {1'b0, enter} - {1'b0, from_skid};
      skid_read_pointer <= skid_read_pointer ^ from_skid;
      skid_write_pointer <= skid_write_pointer ^ enter;
    end
  end

  assign stat_data = {23'd0, stat_word};

  // Checks
  localparam logic [ROW_POINTER_BITS:0] ROW_QUEUE_FULL = {1'b1, {ROW_POINTER_BITS{1'b0}}};
  localparam logic [MAX_POINTER_BITS:0] MAX_QUEUE_FULL = {1'b1, {MAX_POINTER_BITS{1'b0}}};

  logic [ROW_POINTER_BITS:0] row_queue_count;
  logic [MAX_POINTER_BITS:0] max_queue_count;
  logic                      readout_conflict;
  logic                      same_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_queue_count <= '0;
      max_queue_count <= '0;
    end else begin
      row_queue_count <= row_queue_count + {{ROW_POINTER_BITS{1'b0}}, issued_valid} - {{ROW_POINTER_BITS{1'b0}}, tile_sum_valid};
      max_queue_count <= max_queue_count + {{MAX_POINTER_BITS{1'b0}}, max_push} - {{MAX_POINTER_BITS{1'b0}}, tile_sum_valid};
    end
  end

  assign readout_conflict = write_enable[readout_bank] | (rd_issue & !rd_first & (rd_bank == readout_bank));
  assign same_word = (read_enable[0] & write_enable[0] & (read_address[0] == merge_row))
                   | (read_enable[1] & write_enable[1] & (read_address[1] == merge_row));

  // Properties are plain expressions, so that Icarus can read them as well
  read_taken: assert property (@(posedge clk) disable iff (!rst_n) !(issued_valid & stall));
  row_queue_bound: assert property (@(posedge clk) disable iff (!rst_n) !(issued_valid & !tile_sum_valid & (row_queue_count == ROW_QUEUE_FULL)));
  row_queue_filled: assert property (@(posedge clk) disable iff (!rst_n) !(tile_sum_valid & (row_queue_count == 0)));
  max_queue_bound: assert property (@(posedge clk) disable iff (!rst_n) !(max_push & !tile_sum_valid & (max_queue_count == MAX_QUEUE_FULL)));
  max_queue_filled: assert property (@(posedge clk) disable iff (!rst_n) !(tile_sum_valid & (max_queue_count == 0)));
  readout_bank_alone: assert property (@(posedge clk) disable iff (!rst_n) !(readout_active & readout_conflict));
  read_not_written: assert property (@(posedge clk) disable iff (!rst_n) !same_word);
  skid_bound: assert property (@(posedge clk) disable iff (!rst_n) skid_count <= 2'd2);

endmodule
