// Row statistics register file, 128 words of 64 bits, one read and one write port on clk
module smx_stat_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
