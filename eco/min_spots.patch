Release 1.3: a register MIN_SPOTS (bits 3:0, reset 6, address 0x009) in the
core register block sets the spot count below which the solver loader keeps a
node as sparse, in place of the loader's constant of 6. Applied by
eco/min_spots.mk on top of eco/clock_gates.patch, to a copy of rtl/ under
build/min_spots/rtl.

--- a/reg_core_registers.v
+++ b/reg_core_registers.v
@@ -28,6 +28,7 @@
   output reg  [31:0]           lambda,
   output reg  [31:0]           pivot_min,
   output reg  [31:0]           slope_lambda,
+  output reg  [3:0]            min_spots,
   output reg                   irq
 );
 
@@ -41,6 +42,7 @@
   localparam [11:0] LAMBDA_ADDR     = 12'h005;
   localparam [11:0] PIVOT_MIN_ADDR  = 12'h006;
   localparam [11:0] SLOPE_LAMBDA_ADDR = 12'h007;
+  localparam [11:0] MIN_SPOTS_ADDR  = 12'h009;
 
   reg [2:0]  status;
   reg [2:0]  irq_enable;
@@ -79,6 +81,7 @@
       lambda        <= 32'h44100000;
       pivot_min     <= 32'h3F800000;
       slope_lambda  <= 32'h44800000;
+      min_spots     <= 4'd6;
     end else if (access_write) begin
       case (access_addr)
         CONTROL_ADDR: begin
@@ -99,6 +102,9 @@
         SLOPE_LAMBDA_ADDR: begin
           slope_lambda <= access_wdata;
         end
+        MIN_SPOTS_ADDR: begin
+          min_spots <= access_wdata[3:0];
+        end
         default: begin
         end
       endcase
@@ -177,7 +183,7 @@
 
   always @(posedge clk) begin
     select_index <= access_addr[3:0];
-    if (access_addr[11:3] == 9'd0 & access_addr[2:0] != 3'd0) begin
+    if (access_addr[11:3] == 9'd0 & access_addr[2:0] != 3'd0 | access_addr == MIN_SPOTS_ADDR) begin
       select_group <= GROUP_CONTROL;
     end else if (access_addr[11:4] == 8'h01 & access_addr[3:0] < COUNTER_LIMIT) begin
       select_group <= GROUP_COUNTER;
@@ -210,8 +216,9 @@
   always @(posedge clk) begin
     case (select_group)
       GROUP_CONTROL: begin
+        // MIN_SPOTS shares the slot of CONTROL, told apart by index bit 3, so that the other words keep their mux
         case (select_index[2:0])
-          3'd1:    access_rdata <= {31'd0, update_enable};
+          3'd1:    access_rdata <= select_index[3] ? {28'd0, min_spots} : {31'd0, update_enable};
           3'd2:    access_rdata <= {29'd0, status};
           3'd3:    access_rdata <= {29'd0, irq_enable};
           3'd4:    access_rdata <= {21'd0, dot_count};
--- a/solver_cluster.v
+++ b/solver_cluster.v
@@ -15,6 +15,7 @@
   input  wire [31:0]  pivot_min,
   input  wire [31:0]  slope_lambda,
   input  wire         update_enable,
+  input  wire [3:0]   min_spots,
   output wire         ev_stored,
   output wire         ev_sparse,
   output wire         ev_saturated,
@@ -133,6 +134,7 @@
     .node_word         (node_word),
     .node_index        (node_index),
     .node_abort        (node_abort),
+    .min_spots         (min_spots),
     .waiting           (node_waiting),
     .waiting_index     (waiting_index),
     .waiting_abort     (waiting_abort),
--- a/solver_loader.v
+++ b/solver_loader.v
@@ -7,6 +7,7 @@
   input  wire [511:0] node_word,
   input  wire [10:0]  node_index,
   input  wire         node_abort,
+  input  wire [3:0]   min_spots,
   output reg          waiting,
   output reg  [10:0]  waiting_index,
   output reg          waiting_abort,
@@ -20,8 +21,6 @@
   output wire [31:0]  load_data
 );
 
-  localparam MINIMUM_SPOTS = 16'd6;
-
   // prefetch buffer
   wire       take = node_valid & ~waiting;
   wire       prefetch_clk;
@@ -52,7 +51,7 @@
     waiting_reference <= node_word[495:480];
     waiting_index <= node_index;
     waiting_abort <= node_abort;
-    waiting_sparse <= node_word[463:448] < MINIMUM_SPOTS;
+    waiting_sparse <= node_word[463:452] == 12'd0 & node_word[451:448] < min_spots;
     waiting_saturated <= node_word[479];
   end
 
--- a/vyatka_dfu.v
+++ b/vyatka_dfu.v
@@ -231,6 +231,7 @@
   wire [31:0]            lambda;
   wire [31:0]            pivot_min;
   wire [31:0]            slope_lambda;
+  wire [3:0]             min_spots;
   wire [CLUSTERS-1:0]    coef_valid;
   wire [CLUSTERS-1:0]    coef_ready;
   wire [11*CLUSTERS-1:0] coef_index;
@@ -264,6 +265,7 @@
         .pivot_min     (pivot_min),
         .slope_lambda  (slope_lambda),
         .update_enable (update_enable),
+        .min_spots     (min_spots),
         .ev_stored     (ev_stored[cluster]),
         .ev_sparse     (ev_sparse[cluster]),
         .ev_saturated  (ev_saturated[cluster]),
@@ -451,6 +453,7 @@
     .lambda             (lambda),
     .pivot_min          (pivot_min),
     .slope_lambda       (slope_lambda),
+    .min_spots          (min_spots),
     .irq                (core_irq)
   );
 
