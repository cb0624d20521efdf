Release 2.1: a frame's first pixel waits while the band still loads the frame
before the current one, so that at most two frames are in flight and every
cut frame closes with its own parity. The spot port closes on the edge that
takes a frame's first pixel, and the first pixel waits until the spot words
taken before it are in the dot table. Applied on top of eco/clock_gates.patch
and eco/min_spots.patch, to a copy of rtl/ under build/1g3/rtl.

--- a/band_manager.v
+++ b/band_manager.v
@@ -28,6 +28,7 @@
   output wire [1:0]          load_cluster,
   output wire                load_abort,
   output wire                load_frame_last,
+  output wire                start_hold,
 
   output reg                 sweep_busy,
   output reg  [7:0]          sweep_address
@@ -267,6 +268,21 @@
 
   assign wrap_parity = ~load_parity;
 
+  // Frames are told apart by one parity bit, so a frame start waits while the
+  // frame before the current one still has rows to load. Without the wait a
+  // second cut frame would close behind a pending close and merge with the next.
+  reg [1:0] frames_open;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      frames_open <= 2'd0;
+    end else begin
+      frames_open <= frames_open + {1'b0, frame_start} - {1'b0, frame_loaded};
+    end
+  end
+
+  assign start_hold = frames_open[1];
+
   assign load_valid      = load_active & (|eligible);
   assign load_abort      = abort_flag[load_parity];
   assign load_frame_last = row_last & (rows_loaded == 5'd30);
--- a/spot_accumulator.v
+++ b/spot_accumulator.v
@@ -21,6 +21,7 @@
   output wire [10:0]         node_index,
   output wire                node_abort,
   output wire                frame_nodes_done,
+  output wire                start_hold,
 
   output wire                sweep_busy,
   output wire                spot_out_of_range
@@ -141,6 +142,7 @@
     .load_cluster    (load_cluster),
     .load_abort      (load_abort),
     .load_frame_last (load_frame_last),
+    .start_hold      (start_hold),
     .sweep_busy      (sweep_busy),
     .sweep_address   (sweep_address)
   );
--- a/pixel_front.v
+++ b/pixel_front.v
@@ -9,6 +9,8 @@
   input  wire        in_last,
   input  wire        sample_ready,
   input  wire        apply_ready,
+  input  wire        start_hold,
+  input  wire        spot_pending,
   output reg         pix_valid,
   output reg  [31:0] pix_data,
   output reg  [9:0]  pix_x,
@@ -35,12 +37,6 @@
 
   reg       jump_pause;
 
-  // the apply lane restarts its prefetch at every frame start and lowers its registered ready one cycle late,
-  // so no pixel is taken in the cycle after a frame start
-  wire take = in_valid & sample_ready & apply_ready & ~hold & ~jump_pause;
-
-  assign in_ready = take;
-
   // position of the offered pixel
   wire [9:0] pos_x    = in_user ? 10'd0 : x;
   wire [8:0] pos_y    = in_user ? 9'd0 : y;
@@ -49,6 +45,14 @@
   wire       start    = in_user | at_origin;
   wire       finish   = line_end & last_row;
 
+  // The apply lane restarts its prefetch at every frame start and lowers its registered ready one cycle late,
+  // so no pixel is taken in the cycle after a frame start. A frame's first pixel also waits for the band
+  // to hold at most one other frame, and for the spot words taken before it to reach the dot table.
+  wire start_wait = start & (start_hold | spot_pending);
+  wire take       = in_valid & sample_ready & apply_ready & ~hold & ~jump_pause & ~start_wait;
+
+  assign in_ready = take;
+
   // frame rules
   wire short_frame  = in_user & ~at_origin;
   wire missing_user = ~in_user & at_origin;
--- a/vyatka_dfu.v
+++ b/vyatka_dfu.v
@@ -84,6 +84,10 @@
   wire        pix_abort;
   wire        flood_frame_active;
   wire        pixel_format_error;
+  wire        start_hold;
+  wire        spot_in_valid;
+  wire        spot_in_ready;
+  wire [33:0] spot_word;
 
   stream_skid #(
     .WIDTH (34)
@@ -110,6 +114,8 @@
     .in_last            (flood_word[33]),
     .sample_ready       (sample_ready),
     .apply_ready        (apply_ready),
+    .start_hold         (start_hold),
+    .spot_pending       (spot_in_valid),
     .pix_valid          (pix_valid),
     .pix_data           (pix_data),
     .pix_x              (pix_x),
@@ -124,16 +130,16 @@
   );
 
   // spot input
-  wire        spot_in_valid;
-  wire        spot_in_ready;
-  wire [33:0] spot_word;
+  // The spot port closes on the edge that takes a frame's first pixel at the flood port. Between frames
+  // the flood path is empty, so any flood word taken or waiting then is a first pixel.
+  wire spot_hold = core_hold | flood_frame_active | flood_valid | (flood_tvalid & flood_tready);
 
   stream_skid #(
     .WIDTH (34)
   ) u_spot_skid (
     .clk       (core_clk),
     .rst       (core_rst),
-    .hold      (core_hold | flood_frame_active),
+    .hold      (spot_hold),
     .in_valid  (spot_tvalid),
     .in_ready  (spot_tready),
     .in_data   ({spot_tlast, spot_tuser, spot_tdata}),
@@ -222,6 +228,7 @@
     .node_index        (node_index),
     .node_abort        (node_abort),
     .frame_nodes_done  (frame_nodes_done),
+    .start_hold        (start_hold),
     .sweep_busy        (bank_sweep_busy),
     .spot_out_of_range (spot_out_of_range)
   );
