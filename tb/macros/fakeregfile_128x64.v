// Simulation model of the fakeregfile_128x64 macro: LEF pins, masked overwrite, X on a read that is not enabled
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer    i;

  // Write port, a mask bit of 1 writes that bit
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    else if (wen_in !== 1'b0)
      for (i = 0; i < 128; i = i + 1)
        memory[i] <= {64{1'bx}};
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
