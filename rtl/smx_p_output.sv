// P skid FIFO, stall generation and output register bank
//
// Every valid beat that leaves the tiles' edge-10 registers is written into a four-entry FIFO,
// and the output bank at the pins takes the FIFO head whenever it is empty or p_ready is high.
// p_ready reaches nothing but the output bank's gate enables and the read pointer. The stall comes
// from the occupancy alone, as stall_next is set when the occupancy plus this cycle's write
// reaches three and stall follows it one edge later.
module smx_p_output
  import smx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_async_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  logic [ROW_BITS-1:0]           in_row,
  input  logic                          in_half,
  input  logic                          in_first,
  input  logic [SHIFT_BITS-1:0]         in_shift,
  input  logic [SCORES*BF16_BITS-1:0]   in_data,

  output logic                          stall_next_d,
  output logic                          stall_next,
  output logic                          stall,
  output logic                          fifo_not_empty,

  output logic                          p_valid,
  input  logic                          p_ready,
  output logic [ROW_BITS-1:0]           p_row,
  output logic                          p_half,
  output logic                          p_first,
  output logic [SHIFT_BITS-1:0]         p_shift,
  output logic [SCORES*BF16_BITS-1:0]   p_data
);

  // In a steady flow one beat sits in the FIFO and the occupancy plus the write is two, so we set
  // stall_next at three. One more beat is written in the cycle where stall_next is already high
  // and stall is still low, which makes four entries.
  localparam int DEPTH = 4;
  localparam int STALL_LEVEL = DEPTH - 1;
  localparam int POINTER_BITS = 3;

  localparam int SLICE_BITS = LANES * BF16_BITS;
  localparam int META_BITS = ROW_BITS + 2 + SHIFT_BITS;

  logic                                   push;
  logic                                   pop;
  logic [POINTER_BITS-1:0]                write_pointer;
  logic [POINTER_BITS-1:0]                read_pointer;
  logic [POINTER_BITS-1:0]                occupancy;
  logic [POINTER_BITS-1:0]                occupancy_after_push;
  logic                                   p_valid_q;
  logic [META_BITS-1:0]                   in_meta;
  logic [DEPTH-1:0][META_BITS-1:0]        entry_meta;
  logic [DEPTH-1:0][SCORES*BF16_BITS-1:0] entry_data;
  logic [META_BITS-1:0]                   head_meta;
  logic [SCORES*BF16_BITS-1:0]            head_data;
  logic                                   clk_valid;
  logic                                   clk_meta;

  // Pointers and occupancy
  assign push = in_valid & !stall;
  assign occupancy = write_pointer - read_pointer;
  assign occupancy_after_push = occupancy + {{(POINTER_BITS-1){1'b0}}, push};
  assign stall_next_d = occupancy_after_push >= POINTER_BITS'(STALL_LEVEL);
  assign fifo_not_empty = occupancy != '0;
  assign pop = fifo_not_empty & (p_ready | !p_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stall_next <= 1'b0;
      stall <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {{(POINTER_BITS-1){1'b0}}, push};
      read_pointer <= read_pointer + {{(POINTER_BITS-1){1'b0}}, pop};
      stall_next <= stall_next_d;
      stall <= stall_next;
    end
  end

  // FIFO entries
  assign in_meta = {in_row, in_half, in_first, in_shift};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 write_here;
    logic                 clk_entry_meta;
    logic [META_BITS-1:0] meta_q;

    assign write_here = push & (write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(e));

    smx_clock_gate u_gate_meta (
      .clk(clk),
      .enable(write_here),
      .test_enable(scan_en),
      .gated_clk(clk_entry_meta)
    );

    always_ff @(posedge clk_entry_meta) begin
      meta_q <= in_meta;
    end

    assign entry_meta[e] = meta_q;

    for (genvar s = 0; s < TILES; s++) begin : g_slice
      logic                  clk_slice;
      logic [SLICE_BITS-1:0] slice_q;

      smx_clock_gate u_gate (
        .clk(clk),
        .enable(write_here),
        .test_enable(scan_en),
        .gated_clk(clk_slice)
      );

      always_ff @(posedge clk_slice) begin
        slice_q <= in_data[s*SLICE_BITS +: SLICE_BITS];
      end

      assign entry_data[e][s*SLICE_BITS +: SLICE_BITS] = slice_q;
    end
  end

  assign head_meta = entry_meta[read_pointer[POINTER_BITS-2:0]];
  assign head_data = entry_data[read_pointer[POINTER_BITS-2:0]];

  // Output bank
  smx_clock_gate u_gate_valid (
    .clk(clk),
    .enable(p_ready | !p_valid_q | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_valid)
  );

  always_ff @(posedge clk_valid) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= fifo_not_empty;
    end
  end

  assign p_valid = p_valid_q & rst_async_n;

  smx_clock_gate u_gate_meta (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(clk_meta)
  );

  always_ff @(posedge clk_meta) begin
    {p_row, p_half, p_first, p_shift} <= head_meta;
  end

  for (genvar s = 0; s < TILES; s++) begin : g_bank
    logic                  clk_slice;
    logic [SLICE_BITS-1:0] slice_q;

    smx_clock_gate u_gate (
      .clk(clk),
      .enable(pop),
      .test_enable(scan_en),
      .gated_clk(clk_slice)
    );

    always_ff @(posedge clk_slice) begin
      slice_q <= head_data[s*SLICE_BITS +: SLICE_BITS];
    end

    assign p_data[s*SLICE_BITS +: SLICE_BITS] = slice_q;
  end

  // FIFO bound
  fifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    occupancy <= POINTER_BITS'(DEPTH));
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && occupancy == POINTER_BITS'(DEPTH)));

endmodule
