diff --git a/rtl/smx_reg_file.sv b/rtl/smx_reg_file.sv
index b16a833..41b108f 100644
--- a/rtl/smx_reg_file.sv
+++ b/rtl/smx_reg_file.sv
@@ -16,6 +16,8 @@ module smx_reg_file (
   input  logic        nan_pulse,
   input  logic        inf_pulse,
   input  logic        dup_pulse,
+  // Release 1.1: {row, half} of the beat behind dup_pulse
+  input  logic [7:0]  dup_addr,
   input  logic        key_tile_pulse,
   input  logic        stall,
   input  logic        stat_pulse,
@@ -30,7 +32,9 @@ module smx_reg_file (
   localparam logic [7:0] ADDRESS_KEY_TILES = 8'h10;
   localparam logic [7:0] ADDRESS_STALL_CYCLES = 8'h14;
   localparam logic [7:0] ADDRESS_STAT_ROWS = 8'h18;
-  localparam logic [31:0] ID_VALUE = 32'h534D_5801;
+  localparam logic [7:0] ADDRESS_DUPLICATE = 8'h1C;
+  // Release 1.1: the low byte is the revision
+  localparam logic [31:0] ID_VALUE = 32'h534D_5802;
 
   logic        write;
   logic        read;
@@ -41,6 +45,8 @@ module smx_reg_file (
   logic        write_stat_rows;
   logic [2:0]  error_set;
   logic [2:0]  error;
+  logic        clear_duplicate;
+  logic [8:0]  duplicate;
   logic [31:0] key_tiles;
   logic [31:0] stall_cycles;
   logic [31:0] stat_rows;
@@ -89,11 +95,23 @@ module smx_reg_file (
     .gated_clk(clock_error)
   );
 
+  // DUPLICATE (release 1.1): {valid, half, row} of the beat that set ERROR.duplicate. It is loaded
+  // by a duplicate while the bit is 0, or while a write clears it at the same edge (the set wins, as
+  // for the bit), held while the bit stays 1, and cleared with the bit. The error gate's enable
+  // already covers every edge at which it changes.
+  assign clear_duplicate = write_error & access_wdata[2];
+
   always_ff @(posedge clock_error) begin
     if (!rst_n) begin
       error <= '0;
+      duplicate <= '0;
     end else begin
       error <= (error & ~(access_wdata[2:0] & {3{write_error}})) | error_set;
+      if (dup_pulse & (!error[2] | clear_duplicate)) begin
+        duplicate <= {1'b1, dup_addr[0], dup_addr[7:1]};
+      end else if (clear_duplicate) begin
+        duplicate <= '0;
+      end
     end
   end
 
@@ -153,6 +171,7 @@ module smx_reg_file (
       ADDRESS_KEY_TILES: read_value = key_tiles;
       ADDRESS_STALL_CYCLES: read_value = stall_cycles;
       ADDRESS_STAT_ROWS: read_value = stat_rows;
+      ADDRESS_DUPLICATE: read_value = {23'd0, duplicate};
       default: read_value = '0;
     endcase
   end
diff --git a/rtl/smx_score_input.sv b/rtl/smx_score_input.sv
index ee69977..1c51cdd 100644
--- a/rtl/smx_score_input.sv
+++ b/rtl/smx_score_input.sv
@@ -32,7 +32,10 @@ module smx_score_input
   input  logic                          release_next,
   input  logic                          release_set,
 
-  output logic                          dup_pulse
+  output logic                          dup_pulse,
+  // Release 1.1: {row, half} of the last beat written, which is that of the duplicate while
+  // dup_pulse is high
+  output logic [ROW_BITS:0]             dup_addr
 );
 
   localparam int SLICE_BITS = LANES * BF16_BITS;
@@ -148,9 +151,11 @@ module smx_score_input
       write_set <= 1'b0;
       set_first <= '0;
       set_last <= '0;
+      dup_addr <= '0;
     end else begin
       write_count <= write_count + 1'b1;
       write_set <= write_set_next;
+      dup_addr <= write_addr;
       if (write_count == '0) begin
         set_first[write_set] <= beat_first;
         set_last[write_set] <= beat_last;
diff --git a/rtl/spadefish_smx.sv b/rtl/spadefish_smx.sv
index 5420bcf..a0391cc 100644
--- a/rtl/spadefish_smx.sv
+++ b/rtl/spadefish_smx.sv
@@ -67,6 +67,7 @@ module spadefish_smx
   logic [1:0]                           set_first;
   logic [1:0]                           set_last;
   logic                                 dup_pulse;
+  logic [ROW_BITS:0]                    dup_addr;
 
   // Read control
   logic                                 read_en;
@@ -198,7 +199,8 @@ module spadefish_smx
     .release_en(last_read),
     .release_next(release_next),
     .release_set(read_set),
-    .dup_pulse(dup_pulse)
+    .dup_pulse(dup_pulse),
+    .dup_addr(dup_addr)
   );
 
   // Score buffers
@@ -558,6 +560,7 @@ module spadefish_smx
     .nan_pulse(|tile_nan),
     .inf_pulse(|tile_inf),
     .dup_pulse(dup_pulse),
+    .dup_addr(dup_addr),
     .key_tile_pulse(key_tile_pulse),
     .stall(stall),
     .stat_pulse(stat_accepted),
