// Register port. A four-phase request/acknowledge on reg_clk is carried into clk by two levels. The
// request goes through a synchronizer, and the core takes the held address and data only after it,
// performs the access and raises done, which comes back through a second synchronizer. The read
// data is held in clk until the handshake closes and sampled on reg_clk after done.
module smx_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_sync_n,
  input  logic        core_rst_sync_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        port_rst_n;
  logic        settling;
  logic [1:0]  low_count;
  logic        request;
  logic        acknowledge;
  logic        start;
  logic        done_sync;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  logic        request_sync;
  logic        capture;
  logic        done;

  // Handshake on reg_clk
  // Either reset aborts the access. The core may still hold done from it, or have it on the way
  // through the synchronizer, so after a reset we wait for four low samples of done in a row before
  // a new request goes out. That covers any clk at least as fast as reg_clk. A request is also never
  // sent while done is still high from the last one.
  assign port_rst_n = reg_rst_sync_n & core_rst_sync_n;
  assign start = !settling & !request & !acknowledge & reg_req & !done_sync;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      settling <= 1'b1;
      low_count <= '0;
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settling <= settling & !((low_count == 2'd3) & !done_sync);
      low_count <= done_sync ? 2'd0 : low_count + {1'b0, low_count != 2'd3};
      request <= start | (request & !done_sync);
      acknowledge <= (request & done_sync) | (acknowledge & reg_req);
    end
  end

  assign reg_ack = acknowledge & reg_rst_sync_n & core_rst_sync_n;

  // Access held for the core
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Read data
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      reg_rdata <= '0;
    end else if (request & done_sync & !hold_we) begin
      reg_rdata <= access_rdata;
    end
  end

  // Crossings
  smx_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  smx_sync u_done_sync (
    .clk(reg_clk),
    .d(done),
    .q(done_sync)
  );

  // Access on clk
  // The held fields have been stable for at least one synchronizer delay when they are taken.
  assign capture = request_sync & !access_valid & !done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      access_valid <= capture;
      done <= request_sync & (done | access_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
