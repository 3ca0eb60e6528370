// One score buffer: an SRAM per set and the read multiplexer between them
module smx_score_buffer
  import smx_pkg::*;
(
  input  logic                          clk,

  input  logic                          write_en,
  input  logic                          write_set,
  input  logic [ROW_BITS:0]             write_addr,
  input  logic [LANES*BF16_BITS-1:0]    write_data,

  input  logic                          read_en,
  input  logic                          read_set,
  input  logic [ROW_BITS:0]             read_addr,
  output logic [LANES*BF16_BITS-1:0]    read_data
);

  localparam int WORD_BITS = LANES * BF16_BITS;

  logic                 read_select;
  logic [WORD_BITS-1:0] set_data [2];

  // Set RAMs
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic write_here;
    logic read_here;

    assign write_here = write_en & (write_set == 1'(s));
    assign read_here = read_en & (read_set == 1'(s));

    smx_buffer_ram u_ram (
      .clk(clk),
      .ce(write_here | read_here),
      .we(write_here),
      .addr(write_here ? write_addr : read_addr),
      .wdata(write_data),
      .rdata(set_data[s])
    );
  end

  // Read multiplexer, one cycle behind the read. Every buffer keeps its own select flop beside
  // its multiplexer, so synthesis must not merge the eight copies.
  (* keep *) always_ff @(posedge clk) begin
    read_select <= read_set;
  end

  assign read_data = read_select ? set_data[1] : set_data[0];

endmodule
