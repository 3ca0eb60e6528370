// Simulation model of the fakeram_256x128 macro: LEF pins, plain overwrite, X on any cycle that is not a read
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer     i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else
      rd_out <= {128{1'bx}};

    // A write with unknown controls or address may have hit any word
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      for (i = 0; i < 256; i = i + 1)
        memory[i] <= {128{1'bx}};
  end

endmodule
