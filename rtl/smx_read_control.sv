// Buffer read sequencer
//
// Reads walk addresses 0 to 255 ({row, half}) of the full set, one per cycle, and the set is
// handed back to the writer in the cycle of its last read. A read is issued only while
// stall_next is low, so the tiles always take the SRAM data at the next edge. A new key tile
// waits while pause is set and, when it opens a query block, until its statistics bank has
// finished the readout of the query block two before.
module smx_read_control
  import smx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  stall_next,
  input  logic                  stall_next_d,
  input  logic                  pause,
  input  logic [1:0]            set_full,
  input  logic [1:0]            set_first,
  input  logic [1:0]            set_last,
  input  logic [1:0]            bank_busy,

  output logic                  read_en,
  output logic                  read_set,
  output logic [ROW_BITS:0]     read_addr,
  output logic                  last_read,
  output logic                  release_next,

  output logic                  stat_issue,
  output logic [ROW_BITS-1:0]   stat_row,
  output logic                  stat_bank,
  output logic                  stat_first,
  output logic                  stat_last,

  output logic                  issued_valid,
  output logic [ROW_BITS-1:0]   issued_row,
  output logic                  issued_half,
  output logic                  issued_first,

  output logic                  read_active,
  output logic                  key_tile_pulse
);

  logic addr_next_last;
  logic tile_first;
  logic tile_last;
  logic first_pending;
  logic start_ok;
  logic clk_control;
  logic clk_issued;

  // Issue condition
  assign tile_first = set_first[read_set] | first_pending;
  assign tile_last = set_last[read_set];
  // Every key tile waits for its bank's readout, so a key tile that follows a last one
  // without its first flag cannot overwrite statistics that are still being read out.
  assign start_ok = !pause & !bank_busy[stat_bank];
  assign read_en = set_full[read_set] & (read_active | start_ok) & !stall_next;
  assign last_read = read_en & (&read_addr);

  // Last read of the set issued in the coming cycle, for the score input's ready
  assign addr_next_last = read_en ? (read_addr == {{ROW_BITS{1'b1}}, 1'b0}) : (&read_addr);
  assign release_next = addr_next_last & !stall_next_d;

  // Statistics read goes with every half-0 read
  assign stat_issue = read_en & !read_addr[0];
  assign stat_row = read_addr[ROW_BITS:1];
  assign stat_first = tile_first;
  assign stat_last = tile_last;

  // Address, set and bank
  smx_clock_gate u_gate_control (
    .clk(clk),
    .enable(read_en | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_set <= 1'b0;
      read_active <= 1'b0;
      first_pending <= 1'b1;
      stat_bank <= 1'b0;
    end else begin
      read_addr <= read_addr + 1'b1;
      read_set <= read_set ^ last_read;
      read_active <= !last_read;
      first_pending <= first_pending & !last_read;
      stat_bank <= stat_bank ^ (last_read & tile_last);
    end
  end

  // Edge 0 row meta
  smx_clock_gate u_gate_issued (
    .clk(clk),
    .enable(read_en),
    .test_enable(scan_en),
    .gated_clk(clk_issued)
  );

  always_ff @(posedge clk_issued) begin
    issued_row <= read_addr[ROW_BITS:1];
    issued_half <= read_addr[0];
    issued_first <= tile_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      key_tile_pulse <= 1'b0;
    end else begin
      issued_valid <= read_en;
      key_tile_pulse <= last_read;
    end
  end

endmodule
