Release 1.1: each SRAM wrapper gains a clock gate whose enable is the macro's
chip enable and whose test enable is scan_en (architecture, section "After
release 1.0: power recovery by ECO"). Applied by eco/eco.mk to a copy of rtl/
under build/eco/rtl; rtl/ stays as released in 1.0.

--- a/correction_store.v
+++ b/correction_store.v
@@ -208,6 +208,7 @@
 
       sram_256x64 u_sram (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_enable[bank]),
         .we    (macro_write),
         .addr  (macro_address),
--- a/line_buffer.v
+++ b/line_buffer.v
@@ -80,6 +80,7 @@
 
   sram_256x128 u_even_rows (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (fetch | store_even_row),
     .we    (store_even_row),
     .addr  ({1'b0, store_even_row ? store_word : fetch_word}),
@@ -89,6 +90,7 @@
 
   sram_256x128 u_odd_rows (
     .clk   (clk),
+    .scan_en (scan_en),
     .ce    (fetch | store_odd_row),
     .we    (store_odd_row),
     .addr  ({1'b0, store_odd_row ? store_word : fetch_word}),
--- a/moment_banks.v
+++ b/moment_banks.v
@@ -1,5 +1,6 @@
 module moment_banks (
   input  wire         clk,
+  input  wire         scan_en,
   input  wire         sweep,
   input  wire [7:0]   sweep_address,
 
@@ -27,6 +28,7 @@
     for (b = 0; b < 4; b = b + 1) begin : g_bank
       sram_256x128 u_bank (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    ((b == 3) ? (write3 | read3_enable) : (write012 | read012_enable)),
         .we    ((b == 3) ? write3 : write012),
         .addr  ((b == 3) ? address3 : address012),
--- a/spot_accumulator.v
+++ b/spot_accumulator.v
@@ -246,6 +246,7 @@
 
   moment_banks u_banks (
     .clk             (clk),
+    .scan_en         (scan_en),
     .sweep           (sweep_busy),
     .sweep_address   (sweep_address),
     .read3_enable    (read3_enable),
--- a/spot_sampler.v
+++ b/spot_sampler.v
@@ -63,6 +63,7 @@
 
   spot_table u_table (
     .clk                (clk),
+    .scan_en            (scan_en),
     .rst                (rst),
     .flood_frame_active (flood_frame_active),
     .walk_busy          (walk_busy),
--- a/spot_table.v
+++ b/spot_table.v
@@ -1,5 +1,6 @@
 module spot_table (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        rst,
   input  wire        flood_frame_active,
   input  wire        walk_busy,
@@ -120,6 +121,7 @@
 
       sram_256x64 u_sram (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (ce),
         .we    (we),
         .addr  (addr),
--- a/sram_256x128.v
+++ b/sram_256x128.v
@@ -1,14 +1,26 @@
 module sram_256x128 (
   input  wire         clk,
   input  wire         ce,
+  input  wire         scan_en,
   input  wire         we,
   input  wire [7:0]   addr,
   input  wire [127:0] wdata,
   output wire [127:0] rdata
 );
 
+  // the macro is clocked only in the cycles in which it reads or writes;
+  // scan shift clocks it through the test enable
+  wire gated_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/sram_256x64.v
+++ b/sram_256x64.v
@@ -1,14 +1,26 @@
 module sram_256x64 (
   input  wire         clk,
   input  wire         ce,
+  input  wire         scan_en,
   input  wire         we,
   input  wire [7:0]   addr,
   input  wire [63:0] wdata,
   output wire [63:0] rdata
 );
 
+  // the macro is clocked only in the cycles in which it reads or writes;
+  // scan shift clocks it through the test enable
+  wire gated_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
