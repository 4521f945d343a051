--- a/rtl/rcb.sv
+++ b/rtl/rcb.sv
@@ -193,6 +193,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .frame_strobe    (seq_frame_q),
+    .frame_active    (seq_frame_active_q),
     .ctrl_enable     (ctrl_enable),
     .ctrl_rx_en      (ctrl_rx_en),
     .seq_words       (seq_words),
--- a/rtl/rcb_ctrl.sv
+++ b/rtl/rcb_ctrl.sv
@@ -9,6 +9,7 @@
   input  logic              rst_n,
 
   input  logic              frame_strobe,
+  input  logic              frame_active,
   input  logic              ctrl_enable,
   input  logic [3:0]        ctrl_rx_en,
   input  logic [15:0][31:0] seq_words,
@@ -53,11 +54,11 @@
     end
   end
 
-  // Common lane enable of the code stream. Revision A1 qualifies it with the
-  // frame-active pin register through one spare AND gate at this point.
+  // Common lane enable of the code stream, held off between frames by the
+  // frame-active pin register
   logic lane_run;
 
-  assign lane_run = enable_sampled;
+  assign lane_run = enable_sampled & frame_active;
 
   // ==========================================================================
   // Chip generation
