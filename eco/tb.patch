--- a/tb/spadefish_smx_tb.sv
+++ b/tb/spadefish_smx_tb.sv
@@ -11,6 +11,8 @@
   localparam int REPORT_LIMIT = 20;
   localparam int WATCHDOG_CYCLES = 60000;
   localparam int SETTLE_PHASES = 10;
+  localparam int EDGE_REPEAT = 32;
+  localparam int READ_REPEAT = 64;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
@@ -19,7 +21,9 @@
   localparam logic [7:0] ADDRESS_KEY_TILES = 8'h10;
   localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
   localparam logic [7:0] ADDRESS_STAT_ROWS = 8'h18;
-  localparam logic [31:0] ID_VALUE = 32'h534D5801;
+  localparam logic [7:0] ADDRESS_DUPLICATE = 8'h1C;
+  localparam logic [31:0] ID_VALUE = 32'h534D5802;
+  localparam logic [7:0] UNMAPPED_NEAR_DUPLICATE [7] = '{8'h1D, 8'h1E, 8'h1F, 8'h3C, 8'h5C, 8'h9C, 8'h20};
 
   // Handshake policies of the receivers
   localparam int READY_ALWAYS = 0;
@@ -656,6 +660,30 @@
     reg_expect(ADDRESS_ERROR, expected, what);
   endtask
 
+  // DUPLICATE as loaded by beat, {valid, half, row}
+  function automatic logic [31:0] duplicate_value(input int beat);
+    return {23'd0, 1'b1, score_memory[beat][1024], score_memory[beat][1031:1025]};
+  endfunction
+
+  // DUPLICATE after one key tile sent alone from a clear ERROR: its first repeated beat, or 0
+  function automatic logic [31:0] first_duplicate(input int tile);
+    logic [255:0] written;
+    logic [7:0] address;
+    written = '0;
+    for (int b = 0; b < 256; b++) begin
+      address = score_memory[tile * 256 + b][1031:1024];
+      if (written[address]) return duplicate_value(tile * 256 + b);
+      written[address] = 1'b1;
+    end
+    return '0;
+  endfunction
+
+  // Beat turned into a repeat of the beat before it, for a key tile whose P beats are never judged
+  task automatic plant_duplicate(input int beat, output logic [31:0] value);
+    score_memory[beat][1031:1024] = score_memory[beat - 1][1031:1024];
+    value = duplicate_value(beat);
+  endtask
+
   // Key tile period at the P port
   task automatic check_tile_cycles(input int tiles, input bit print_figure);
     longint interval;
@@ -736,8 +764,10 @@
       wait_done(3000, $sformatf("special key tile %0d", k));
       wait_cycles(30);
       reg_expect(ADDRESS_ERROR, {29'b0, tile_flags[k]}, $sformatf("ERROR after special key tile %0d", k));
+      reg_expect(ADDRESS_DUPLICATE, first_duplicate(k), $sformatf("DUPLICATE after special key tile %0d", k));
       reg_write(ADDRESS_ERROR, 32'h7);
       reg_expect(ADDRESS_ERROR, 0, $sformatf("ERROR cleared after special key tile %0d", k));
+      reg_expect(ADDRESS_DUPLICATE, 0, $sformatf("DUPLICATE cleared after special key tile %0d", k));
       if (tile_is_last(k)) stat_rows_done += 128;
     end
     expect_quiet(100);
@@ -834,9 +864,13 @@
     int rows;
     int reset_tiles;
     int reset_rows;
-    bit early_done;
+    logic [31:0] planted;
     load_case("workload", 0, 0, tiles, rows);
     load_case("after_reset", tiles, rows, reset_tiles, reset_rows);
+
+    // Key tile 4 is still in its set when rst_n comes and never reaches the P port, so a repeat
+    // planted in it sets DUPLICATE without changing any beat that is judged.
+    plant_duplicate(4 * 256 + 12, planted);
     reset_both();
     expect_tiles(0, tiles);
     expect_stats(0, rows);
@@ -850,14 +884,17 @@
     if (p_valid !== 1'b1) fail("setup: p_valid is not high before the core reset");
     if (stat_valid !== 1'b1) fail("setup: stat_valid is not high before the core reset");
 
+    if (score_count <= 4 * 256 + 12) fail("setup: the planted repeat was not taken before the core reset");
+
     // A read whose acknowledge is high when the core reset comes
     @(posedge reg_clk);
     #(1.0);
     reg_req = 1'b1;
     reg_we = 1'b0;
-    reg_addr = ADDRESS_ID;
+    reg_addr = ADDRESS_DUPLICATE;
     for (int waited = 0; waited < 200 && reg_ack !== 1'b1; waited++) @(posedge reg_clk);
     if (reg_ack !== 1'b1) fail("setup: no reg_ack before the core reset");
+    else if (reg_rdata !== planted) fail($sformatf("DUPLICATE read in mid-traffic gave %08h, expected %08h", reg_rdata, planted));
 
     // Core reset alone; the source keeps its aborted beat valid
     @(posedge clk);
@@ -882,23 +919,8 @@
     rst_n = 1'b1;
 
     // Register access in the first reg_clk cycle after the reset ends
-    @(posedge reg_clk);
-    #(0.2);
-    reg_req = 1'b1;
-    reg_we = 1'b0;
-    reg_addr = ADDRESS_KEY_TILES;
-    early_done = 1'b0;
-    for (int waited = 0; waited < 200 && !early_done; waited++) begin
-      @(posedge reg_clk);
-      if (reg_ack === 1'b1) begin
-        early_done = 1'b1;
-        if (reg_rdata !== 32'h0) fail($sformatf("KEY_TILES read right after the core reset gave %08h, expected 0", reg_rdata));
-      end
-    end
-    if (!early_done) fail("the register access started in the first cycle after the core reset got no reg_ack");
-    #(1.0);
-    reg_req = 1'b0;
-    while (reg_ack === 1'b1) @(posedge reg_clk);
+    reg_read_first_cycle(ADDRESS_DUPLICATE, 0, "DUPLICATE right after the core reset");
+    reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES right after the core reset");
 
     // A full key tile sent with first = 0 must be taken as a first key tile
     wait_cycles(3);
@@ -908,6 +930,7 @@
     reg_expect(ADDRESS_KEY_TILES, reset_tiles, "KEY_TILES after the core reset");
     reg_expect(ADDRESS_STAT_ROWS, reset_rows, "STAT_ROWS after the core reset");
     reg_expect(ADDRESS_ERROR, 0, "ERROR after the core reset");
+    reg_expect(ADDRESS_DUPLICATE, 0, "DUPLICATE after the core reset");
     reg_expect(ADDRESS_CONTROL, 0, "CONTROL after the core reset");
   endtask
 
@@ -917,6 +940,8 @@
     int idle_latency;
     int busy_latency;
     int delay_total;
+    logic [31:0] planted;
+    logic [31:0] value;
     load_case("workload", 0, 0, tiles, rows);
     reset_both();
     expect_tiles(0, tiles);
@@ -974,6 +999,27 @@
     reg_expect(ADDRESS_STAT_ROWS, rows, "STAT_ROWS across the register resets");
     expect_errors(0, tiles, "ERROR across the register resets");
 
+    // Two copies of one beat open a key tile that never closes, so the repeat sets DUPLICATE with no
+    // P beat to judge; a register reset must leave it
+    score_memory[tiles * 256] = score_memory[254];
+    score_memory[tiles * 256 + 1] = score_memory[254];
+    planted = duplicate_value(tiles * 256 + 1);
+    source_limit = tiles * 256 + 2;
+    send_tiles(tiles, 1);
+    for (int waited = 0; waited < 200 && score_count < longint'(source_limit); waited++) @(posedge clk);
+    if (score_count != longint'(source_limit)) fail("setup: the repeat after the traffic was not taken");
+    wait_cycles(4);
+    reg_read(ADDRESS_ERROR, value);
+    if (value[2] !== 1'b1) fail("a repeat after the traffic did not set ERROR.duplicate");
+    reg_expect(ADDRESS_DUPLICATE, planted, "DUPLICATE before reg_rst_n");
+    @(posedge reg_clk);
+    #(1.0);
+    reg_rst_n = 1'b0;
+    repeat (2) @(posedge reg_clk);
+    #(2.1);
+    reg_rst_n = 1'b1;
+    reg_read_first_cycle(ADDRESS_DUPLICATE, planted, "first access after reg_rst_n (DUPLICATE held)");
+
     // Short register resets that end while an aborted read's completion is still on its way back,
     // so its synchronized copy is high in the first sample after the release. The port then counts
     // its four low samples from the sample after, one reg_clk cycle later than at an idle port. The
@@ -996,6 +1042,7 @@
       fail($sformatf("a returning completion delayed the next access by %0d reg_clk cycles over %0d phases, expected %0d",
                      delay_total, SETTLE_PHASES, SETTLE_PHASES));
     end
+    reg_expect(ADDRESS_DUPLICATE, planted, "DUPLICATE after the short register resets");
   endtask
 
   // One register reset shorter than a reg_clk cycle, two cycles after a read of ID was sent (busy) or
@@ -1079,6 +1126,7 @@
     longint words_before;
     longint words_after;
     bit write_done;
+    logic [31:0] duplicate;
     load_case("specials", 0, 0, tiles, rows);
     reset_both();
 
@@ -1090,7 +1138,8 @@
     reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES reset value");
     reg_expect(ADDRESS_STALL_CYCLES, 0, "STALL_CYCLES reset value");
     reg_expect(ADDRESS_STAT_ROWS, 0, "STAT_ROWS reset value");
-    for (int address = 'h1C; address <= 'hFC; address += 'h20) begin
+    reg_expect(ADDRESS_DUPLICATE, 0, "DUPLICATE reset value");
+    for (int address = 'h3C; address <= 'hFC; address += 'h20) begin
       reg_expect(8'(address), 0, "unmapped address");
     end
     reg_expect(8'h20, 0, "unmapped address");
@@ -1099,8 +1148,11 @@
     reg_expect(8'h06, 0, "address between registers");
     reg_expect(8'h0F, 0, "address between registers");
     reg_expect(8'h19, 0, "address between registers");
-    reg_write(8'h1C, 32'hFFFFFFFF);
-    reg_expect(8'h1C, 0, "unmapped address after a write");
+    reg_write(8'h3C, 32'hFFFFFFFF);
+    reg_expect(8'h3C, 0, "unmapped address after a write");
+    reg_write(ADDRESS_DUPLICATE, 32'hFFFFFFFF);
+    reg_expect(ADDRESS_DUPLICATE, 0, "DUPLICATE after a write");
+    reg_expect(ADDRESS_ERROR, 0, "ERROR after a write to DUPLICATE");
     reg_write(ADDRESS_ID, 32'hFFFFFFFF);
     reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
     reg_write(ADDRESS_STATUS, 32'hFFFFFFFF);
@@ -1204,6 +1256,17 @@
     end
     expect_errors(2, 2, "ERROR after the second block");
     reg_expect(ADDRESS_KEY_TILES, 2, "KEY_TILES after the second block");
+
+    // DUPLICATE holds the repeat of key tile 3, and its neighbours in the map stay 0
+    duplicate = first_duplicate(3);
+    if (duplicate[8] !== 1'b1) fail("setup: special key tile 3 has no repeat");
+    reg_expect(ADDRESS_DUPLICATE, duplicate, "DUPLICATE after the second block");
+    reg_write(ADDRESS_DUPLICATE, 32'h0);
+    reg_expect(ADDRESS_DUPLICATE, duplicate, "DUPLICATE after a write to it");
+    reg_write(ADDRESS_ERROR, 32'hFFFFFFFB);
+    reg_expect(ADDRESS_ERROR, 32'h4, "ERROR after a write with bit 2 clear");
+    reg_expect(ADDRESS_DUPLICATE, duplicate, "DUPLICATE after a write of ERROR with bit 2 clear");
+    foreach (UNMAPPED_NEAR_DUPLICATE[i]) reg_expect(UNMAPPED_NEAR_DUPLICATE[i], 0, "unmapped address with DUPLICATE set");
     reg_write(ADDRESS_STALL_CYCLES, 32'h1);
     reg_expect(ADDRESS_STALL_CYCLES, 0, "STALL_CYCLES cleared by a write");
 
@@ -1226,6 +1289,7 @@
     reg_expect(ADDRESS_CONTROL, 1, "CONTROL written during rst_n, served after the release");
     reg_expect(ADDRESS_KEY_TILES, 0, "KEY_TILES after rst_n");
     reg_expect(ADDRESS_ERROR, 0, "ERROR after rst_n");
+    reg_expect(ADDRESS_DUPLICATE, 0, "DUPLICATE after rst_n");
     reg_write(ADDRESS_CONTROL, 0);
     reg_expect(ADDRESS_CONTROL, 0, "CONTROL cleared");
     expect_quiet(50);
@@ -1311,15 +1375,16 @@
     expect_errors(0, tiles, "no flags in missing_first");
   endtask
 
-  // One clearing write or read of ERROR against one duplicate beat, taken delta edges after the first clk edge that
-  // can sample the request. The reg_clk edge is picked at the same phase of clk for every trial, so a read trial and
-  // a write trial with the same delta meet the duplicate at the same clk edge of the access.
-  task automatic duplicate_trial(input bit write, input int delta, output bit outcome);
+  // One clearing write of ERROR or one read against one duplicate beat, taken delta edges after the first clk edge
+  // that can sample the request. The reg_clk edge is picked at the same phase of clk for every trial, so a read trial
+  // and a write trial with the same delta meet the duplicate at the same clk edge of the access. The trial returns
+  // what the read saw or ERROR as the write left it, and DUPLICATE after the beat; the caller clears them.
+  task automatic duplicate_trial(input bit write, input logic [7:0] address, input int delta, output logic [31:0] seen,
+                                 output logic [31:0] duplicate);
     real sample_time;
     real phase;
     longint first_edge;
     longint planned;
-    logic [31:0] value;
     for (int waited = 0; waited <= 2000; waited++) begin
       @(posedge reg_clk);
       sample_time = $realtime + 4.0;
@@ -1337,10 +1402,10 @@
     #(1.0);
     reg_req = 1'b1;
     reg_we = write;
-    reg_addr = ADDRESS_ERROR;
+    reg_addr = address;
     reg_wdata = 32'h4;
     for (int waited = 0; waited < 200 && reg_ack !== 1'b1; waited++) @(posedge reg_clk);
-    value = reg_rdata;
+    seen = reg_rdata;
     #(1.0);
     reg_req = 1'b0;
     reg_we = 1'b0;
@@ -1350,10 +1415,14 @@
       fail($sformatf("setup: duplicate beat taken at edge %0d, planned for edge %0d", single_beat_taken, planned));
     end
     wait_cycles(10);
-    if (write) reg_read(ADDRESS_ERROR, value);
-    outcome = value[2];
+    if (write) reg_read(ADDRESS_ERROR, seen);
+    reg_read(ADDRESS_DUPLICATE, duplicate);
+  endtask
+
+  task automatic clear_after_trial();
     reg_write(ADDRESS_ERROR, 32'h7);
     reg_expect(ADDRESS_ERROR, 0, "ERROR cleared between duplicate trials");
+    reg_expect(ADDRESS_DUPLICATE, 0, "DUPLICATE cleared between duplicate trials");
   endtask
 
   task automatic test_error_edge();
@@ -1365,6 +1434,10 @@
     bit write_outcome [12];
     bit seen_before;
     bit seen_after;
+    int edge_delta;
+    int beat;
+    logic [31:0] seen;
+    logic [31:0] duplicate;
     logic [31:0] expected;
     load_case("specials", 0, 0, tiles, rows);
     load_case("duplicates", 2, 128, duplicate_tiles, duplicate_rows);
@@ -1380,17 +1453,39 @@
     wait_cycles(30);
     reg_write(ADDRESS_ERROR, 32'h7);
     reg_expect(ADDRESS_ERROR, 0, "ERROR before the duplicates");
+    reg_expect(ADDRESS_DUPLICATE, 0, "DUPLICATE before the duplicates");
 
     // Read and clear trials around the edge of the access
     for (int i = 0; i < 12; i++) begin
-      duplicate_trial(1'b0, i - 2, read_outcome[i]);
-      duplicate_trial(1'b1, i - 2, write_outcome[i]);
+      beat = source_limit;
+      duplicate_trial(1'b0, ADDRESS_ERROR, i - 2, seen, duplicate);
+      read_outcome[i] = seen[2];
+      if (duplicate !== duplicate_value(beat)) begin
+        fail($sformatf("DUPLICATE %08h after the beat of the read trial at delta %0d, expected %08h", duplicate, i - 2,
+                       duplicate_value(beat)));
+      end
+      clear_after_trial();
+      beat = source_limit;
+      duplicate_trial(1'b1, ADDRESS_ERROR, i - 2, seen, duplicate);
+      write_outcome[i] = seen[2];
+      expected = write_outcome[i] ? duplicate_value(beat) : '0;
+      if (duplicate !== expected) begin
+        fail($sformatf("DUPLICATE %08h with ERROR.duplicate %b after the clear trial at delta %0d, expected %08h", duplicate,
+                       write_outcome[i], i - 2, expected));
+      end
+      clear_after_trial();
     end
+
+    // The first delta whose read misses the beat sets the bit at the edge of the access itself
     seen_before = 1'b0;
     seen_after = 1'b0;
+    edge_delta = 0;
     for (int i = 0; i < 12; i++) begin
       if (read_outcome[i]) seen_before = 1'b1;
-      if (!read_outcome[i]) seen_after = 1'b1;
+      if (!read_outcome[i] && !seen_after) begin
+        seen_after = 1'b1;
+        edge_delta = i - 2;
+      end
       if (!read_outcome[i] && !write_outcome[i]) begin
         fail($sformatf("ERROR.duplicate was neither read before the clearing write nor left set by it (delta %0d)", i - 2));
       end
@@ -1403,7 +1498,7 @@
       $display("duplicate %0d edges after the request is sampled: read sees %b, clear leaves %b", i - 2, read_outcome[i],
                write_outcome[i]);
     end
-    for (int k = 3; k < 2 + duplicate_tiles; k++) duplicate_sweep(k);
+    for (int k = 3; k < 2 + duplicate_tiles; k++) duplicate_sweep(k, edge_delta);
     source_limit = -1;
 
     wait_done(4000, "key tiles with duplicates");
@@ -1411,16 +1506,37 @@
     expected = '0;
     for (int k = 2; k < 2 + duplicate_tiles; k++) expected[1:0] = expected[1:0] | tile_flags[k][1:0];
     reg_expect(ADDRESS_ERROR, expected, "ERROR after the key tiles with duplicates");
+    reg_expect(ADDRESS_DUPLICATE, 0, "DUPLICATE after the key tiles with duplicates");
   endtask
 
   // A key tile whose first half writes each of its addresses once and whose second half repeats
-  // them, one beat at a time. ERROR.duplicate is read after each repeat and cleared, so a bitmap bit
-  // that is never set shows in its own address's read. Reads of earlier key tiles may set the other
-  // flags meanwhile, so only the duplicate bit is judged.
-  task automatic duplicate_sweep(input int tile);
+  // them, one beat at a time. ERROR.duplicate and DUPLICATE are read after each repeat and cleared,
+  // so a bitmap bit that is never set shows in its own address's read, and every (row, half) passes
+  // through DUPLICATE once. Reads of earlier key tiles may set the other flags meanwhile, so only the
+  // duplicate bit is judged.
+  //
+  // Two repeats find ERROR.duplicate still set by the repeat before them. The repeat of (0, 0) must
+  // leave DUPLICATE as it is; its own bitmap bit was judged by the trials of key tile 2. Repeat
+  // EDGE_REPEAT meets a clearing write at one edge, which it must survive, and DUPLICATE must take it.
+  // DUPLICATE is read at the edge of the access for repeats READ_REPEAT and READ_REPEAT + 1, which set
+  // ERROR.duplicate one edge before that edge and at it, so DUPLICATE must load at the edge of the bit.
+  task automatic duplicate_sweep(input int tile, input int edge_delta);
     logic [31:0] value;
+    logic [31:0] seen;
+    logic [31:0] duplicate;
+    logic [31:0] expected;
     logic [7:0] address;
+    int beat;
+    int hold_repeat;
     int waited;
+    hold_repeat = -1;
+    for (int i = 0; i < 128; i++) begin
+      if (score_memory[tile * 256 + 128 + i][1031:1024] == 8'h00) hold_repeat = i;
+    end
+    if (hold_repeat == 0 || hold_repeat == EDGE_REPEAT || hold_repeat == READ_REPEAT || hold_repeat == READ_REPEAT + 1) begin
+      fail($sformatf("setup: (0, 0) is repeat %0d of key tile %0d", hold_repeat, tile));
+    end
+
     source_limit = tile * 256 + 128;
     for (waited = 0; waited < 3000 && score_count < longint'(source_limit); waited++) @(posedge clk);
     if (score_count != longint'(source_limit)) fail($sformatf("setup: %0d score beats taken before the sweep of key tile %0d", score_count, tile));
@@ -1428,17 +1544,50 @@
     reg_read(ADDRESS_ERROR, value);
     if (value[2] !== 1'b0) fail($sformatf("ERROR.duplicate set by the first writes of key tile %0d", tile));
     for (int i = 0; i < 128; i++) begin
-      address = score_memory[tile * 256 + 128 + i][1031:1024];
-      source_limit++;
-      for (waited = 0; waited < 200 && score_count < longint'(source_limit); waited++) @(posedge clk);
-      if (score_count != longint'(source_limit)) fail($sformatf("setup: the repeated beat at address %0d was not taken", address));
-      wait_cycles(4);
-      reg_read(ADDRESS_ERROR, value);
-      if (value[2] !== 1'b1) begin
-        fail($sformatf("a repeated beat at address %0d (row %0d, half %0d) did not set ERROR.duplicate", address, address[7:1],
-                       address[0]));
+      beat = tile * 256 + 128 + i;
+      address = score_memory[beat][1031:1024];
+      if (i == EDGE_REPEAT) begin
+        duplicate_trial(1'b1, ADDRESS_ERROR, edge_delta, seen, duplicate);
+        if (seen[2] !== 1'b1) begin
+          fail($sformatf("a clearing write that met the repeated beat at address %0d at one edge left ERROR.duplicate clear",
+                         address));
+        end
+        if (duplicate !== duplicate_value(beat)) begin
+          fail($sformatf("DUPLICATE %08h after a clearing write met the repeated beat at address %0d (row %0d, half %0d) at one edge, expected %08h",
+                         duplicate, address, address[7:1], address[0], duplicate_value(beat)));
+        end
+      end else if (i == READ_REPEAT || i == READ_REPEAT + 1) begin
+        duplicate_trial(1'b0, ADDRESS_DUPLICATE, edge_delta - 1 + i - READ_REPEAT, seen, duplicate);
+        expected = (i == READ_REPEAT) ? duplicate_value(beat) : '0;
+        if (seen !== expected) begin
+          fail($sformatf("a read of DUPLICATE %s the edge where the repeated beat at address %0d sets ERROR.duplicate gave %08h, expected %08h",
+                         i == READ_REPEAT ? "one edge after" : "at", address, seen, expected));
+        end
+        if (duplicate !== duplicate_value(beat)) begin
+          fail($sformatf("DUPLICATE %08h after the repeated beat at address %0d (row %0d, half %0d), expected %08h", duplicate,
+                         address, address[7:1], address[0], duplicate_value(beat)));
+        end
+      end else begin
+        source_limit++;
+        for (waited = 0; waited < 200 && score_count < longint'(source_limit); waited++) @(posedge clk);
+        if (score_count != longint'(source_limit)) fail($sformatf("setup: the repeated beat at address %0d was not taken", address));
+        wait_cycles(4);
+        reg_read(ADDRESS_ERROR, value);
+        if (value[2] !== 1'b1) begin
+          fail($sformatf("a repeated beat at address %0d (row %0d, half %0d) did not set ERROR.duplicate", address, address[7:1],
+                         address[0]));
+        end
+        reg_read(ADDRESS_DUPLICATE, duplicate);
+        expected = duplicate_value(i == hold_repeat ? beat - 1 : beat);
+        if (duplicate !== expected) begin
+          fail($sformatf("DUPLICATE %08h after the repeated beat at address %0d (row %0d, half %0d), expected %08h%s", duplicate,
+                         address, address[7:1], address[0], expected, i == hold_repeat ? " from the repeat before it" : ""));
+        end
+      end
+      if (i + 1 != hold_repeat && i + 1 != EDGE_REPEAT) begin
+        reg_write(ADDRESS_ERROR, 32'h4);
+        if (i % 16 == 15) reg_expect(ADDRESS_DUPLICATE, 0, $sformatf("DUPLICATE after the repeat at address %0d was cleared", address));
       end
-      reg_write(ADDRESS_ERROR, 32'h4);
     end
   endtask
 
