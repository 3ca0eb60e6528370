// Reset synchronizer: asserts with rst_in_n, releases on the second clk edge after it
module smx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : stages[1];

endmodule
