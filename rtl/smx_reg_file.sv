// Control and status registers on clk
module smx_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  // verilator lint_off UNUSEDSIGNAL
  // No register has a writable field above bit 2
  input  logic [31:0] access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] access_rdata,

  input  logic        nan_pulse,
  input  logic        inf_pulse,
  input  logic        dup_pulse,
  input  logic        key_tile_pulse,
  input  logic        stall,
  input  logic        stat_pulse,
  input  logic [5:0]  status,
  output logic        pause
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR = 8'h0C;
  localparam logic [7:0] ADDRESS_KEY_TILES = 8'h10;
  localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
  localparam logic [7:0] ADDRESS_STAT_ROWS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h534D_5801;

  logic        write;
  logic        read;
  logic        write_control;
  logic        write_error;
  logic        write_key_tiles;
  logic        write_stall_cycles;
  logic        write_stat_rows;
  logic [2:0]  error_set;
  logic [2:0]  error;
  logic [31:0] key_tiles;
  logic [31:0] stall_cycles;
  logic [31:0] stat_rows;
  logic [31:0] read_value;

  logic        clock_control;
  logic        clock_error;
  logic        clock_key_tiles;
  logic        clock_stall_cycles;
  logic        clock_stat_rows;
  logic        clock_read;

  // Decode
  assign write = access_valid & access_we;
  assign read = access_valid & !access_we;
  assign write_control = write & (access_addr == ADDRESS_CONTROL);
  assign write_error = write & (access_addr == ADDRESS_ERROR);
  assign write_key_tiles = write & (access_addr == ADDRESS_KEY_TILES);
  assign write_stall_cycles = write & (access_addr == ADDRESS_STALL_CYCLES);
  assign write_stat_rows = write & (access_addr == ADDRESS_STAT_ROWS);

  // CONTROL
  smx_clock_gate u_gate_control (
    .clk(clk),
    .enable(write_control | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_control)
  );

  always_ff @(posedge clock_control) begin
    if (!rst_n) begin
      pause <= 1'b0;
    end else begin
      pause <= access_wdata[0];
    end
  end

  // ERROR, write one to clear
  // A flag raised in the cycle of a clearing write stays set, so no error is lost.
  assign error_set = {dup_pulse, inf_pulse, nan_pulse};

  smx_clock_gate u_gate_error (
    .clk(clk),
    .enable(write_error | (|error_set) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_error)
  );

  always_ff @(posedge clock_error) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~(access_wdata[2:0] & {3{write_error}})) | error_set;
    end
  end

  // Counters, cleared by any write
  smx_clock_gate u_gate_key_tiles (
    .clk(clk),
    .enable(write_key_tiles | key_tile_pulse | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_key_tiles)
  );

  always_ff @(posedge clock_key_tiles) begin
    if (!rst_n | write_key_tiles) begin
      key_tiles <= '0;
    end else begin
      key_tiles <= key_tiles + 32'd1;
    end
  end

  smx_clock_gate u_gate_stall_cycles (
    .clk(clk),
    .enable(write_stall_cycles | stall | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_stall_cycles)
  );

  always_ff @(posedge clock_stall_cycles) begin
    if (!rst_n | write_stall_cycles) begin
      stall_cycles <= '0;
    end else begin
      stall_cycles <= stall_cycles + 32'd1;
    end
  end

  smx_clock_gate u_gate_stat_rows (
    .clk(clk),
    .enable(write_stat_rows | stat_pulse | !rst_n),
    .test_enable(scan_en),
    .gated_clk(clock_stat_rows)
  );

  always_ff @(posedge clock_stat_rows) begin
    if (!rst_n | write_stat_rows) begin
      stat_rows <= '0;
    end else begin
      stat_rows <= stat_rows + 32'd1;
    end
  end

  // Read data, held until the next read
  always_comb begin
    case (access_addr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'd0, pause};
      ADDRESS_STATUS: read_value = {26'd0, status};
      ADDRESS_ERROR: read_value = {29'd0, error};
      ADDRESS_KEY_TILES: read_value = key_tiles;
      ADDRESS_STALL_CYCLES: read_value = stall_cycles;
      ADDRESS_STAT_ROWS: read_value = stat_rows;
      default: read_value = '0;
    endcase
  end

  smx_clock_gate u_gate_read (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(clock_read)
  );

  always_ff @(posedge clock_read) begin
    access_rdata <= read_value;
  end

endmodule
