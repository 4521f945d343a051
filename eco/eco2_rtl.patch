--- a/rtl/rcb.sv
+++ b/rtl/rcb.sv
@@ -172,7 +172,8 @@
     .frame_error_set (frame_error_set),
     .busy            (busy),
     .frame_active    (seq_frame_active_q),
-    .frame_count     (frame_count)
+    .frame_count     (frame_count),
+    .over_range_set  (over_range_chain[0])
   );
 
   // ==========================================================================
@@ -218,21 +219,27 @@
   logic [3:0]       result_valid;
   logic [3:0][35:0] result_data;
   logic [3:0]       result_pop;
+  logic [4:0]       over_range_chain;
+
+  // Over-range terms run east to west, from slice 3 to STATUS
+  assign over_range_chain[4] = 1'b0;
 
   for (genvar r = 0; r < 4; r++) begin : gen_slice
     rcb_slice #(
       .RX (r)
     ) u_slice (
-      .clk          (clk),
-      .rst_n        (core_rst_n),
-      .test_mode    (test_mode),
-      .sample_i     (sample_i[r]),
-      .sample_q     (sample_q[r]),
-      .slot_in      (slot_chain[r]),
-      .slot_out     (slot_chain[r+1]),
-      .result_valid (result_valid[r]),
-      .result_data  (result_data[r]),
-      .result_pop   (result_pop[r])
+      .clk            (clk),
+      .rst_n          (core_rst_n),
+      .test_mode      (test_mode),
+      .sample_i       (sample_i[r]),
+      .sample_q       (sample_q[r]),
+      .slot_in        (slot_chain[r]),
+      .slot_out       (slot_chain[r+1]),
+      .result_valid   (result_valid[r]),
+      .result_data    (result_data[r]),
+      .result_pop     (result_pop[r]),
+      .over_range_in  (over_range_chain[r+1]),
+      .over_range_out (over_range_chain[r])
     );
   end
 
--- a/rtl/rcb_regs.sv
+++ b/rtl/rcb_regs.sv
@@ -22,7 +22,8 @@
   input  logic              frame_error_set,
   input  logic              busy,
   input  logic              frame_active,
-  input  logic [15:0]       frame_count
+  input  logic [15:0]       frame_count,
+  input  logic              over_range_set
 );
 
   localparam logic [23:0] BLOCK_CODE = 24'h524342;
@@ -66,6 +67,7 @@
 
   logic status_overrun;
   logic status_frame_error;
+  logic status_over_range;
 
   logic select_id;
   logic select_ctrl;
@@ -98,7 +100,6 @@
   end
 
   logic [7:0]  revision;
-  logic        status_reserved;
   logic [31:0] read_value;
 
   rcb_tie #(
@@ -108,16 +109,6 @@
     .value (revision)
   );
 
-  // STATUS bit 2 is kept for the over-range flag of the next revision. It
-  // reads a kept tie cell, so its read term survives synthesis and a metal
-  // change can connect the new flag in its place.
-  rcb_tie #(
-    .WIDTH (1),
-    .VALUE (1'b0)
-  ) u_status_reserved (
-    .value (status_reserved)
-  );
-
   always_comb begin
     read_value = 32'h0;
     if (select_id) begin
@@ -130,7 +121,7 @@
     if (select_status) begin
       read_value[0] = status_overrun;
       read_value[1] = status_frame_error;
-      read_value[2] = status_reserved;
+      read_value[2] = status_over_range;
       read_value[8] = busy;
       read_value[9] = frame_active;
     end
@@ -158,9 +149,11 @@
 
   logic clear_overrun;
   logic clear_frame_error;
+  logic clear_over_range;
 
   assign clear_overrun     = load & select_status & write_data[0];
   assign clear_frame_error = load & select_status & write_data[1];
+  assign clear_over_range  = load & select_status & write_data[2];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -168,6 +161,7 @@
       ctrl_rx_en         <= 4'b0;
       status_overrun     <= 1'b0;
       status_frame_error <= 1'b0;
+      status_over_range  <= 1'b0;
     end else begin
       if (load && select_ctrl) begin
         ctrl_enable <= write_data[0];
@@ -175,6 +169,7 @@
       end
       status_overrun     <= (status_overrun & ~clear_overrun) | overrun_set;
       status_frame_error <= (status_frame_error & ~clear_frame_error) | frame_error_set;
+      status_over_range  <= (status_over_range & ~clear_over_range) | over_range_set;
     end
   end
 
--- a/rtl/rcb_slice.sv
+++ b/rtl/rcb_slice.sv
@@ -16,7 +16,9 @@
   output slot_t        slot_out,
   output logic         result_valid,
   output logic [35:0]  result_data,
-  input  logic         result_pop
+  input  logic         result_pop,
+  input  logic         over_range_in,
+  output logic         over_range_out
 );
 
   localparam int TAPS           = GATES + 3;
@@ -62,6 +64,33 @@
     end
   end
 
+  // ==========================================================================
+  // Over-range detect
+  // ==========================================================================
+
+  // -32 is the only sample whose seven-bit negation is +32 (bit 5 set, bit 6
+  // clear), so the lane stage of the negation gives it with one gate per
+  // component.
+  logic over_range;
+
+  assign over_range = slot_in.rx_en[RX] &
+                      ((stage_negated_i[RX][5] & ~stage_negated_i[RX][6]) |
+                       (stage_negated_q[RX][5] & ~stage_negated_q[RX][6]));
+
+  // Slice 0 passes its term on to STATUS directly, and the others through one
+  // register per slice hop, since the chain spans the strip.
+  if (RX == 0) begin : gen_over_range_last
+    assign over_range_out = over_range | over_range_in;
+  end else begin : gen_over_range_hop
+    always_ff @(posedge clk or negedge slice_rst_n) begin
+      if (!slice_rst_n) begin
+        over_range_out <= 1'b0;
+      end else begin
+        over_range_out <= over_range | over_range_in;
+      end
+    end
+  end
+
   // ==========================================================================
   // Tap line
   // ==========================================================================
