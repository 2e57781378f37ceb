--- a/rtl/market_pag_stream_out.sv
+++ b/rtl/market_pag_stream_out.sv
@@ -32,6 +32,7 @@
   logic [125:0] source_data;
   logic         source_user;
   logic         source_last;
+  logic         source_first;
 
   // Register slice
   logic         main_valid;
@@ -42,6 +43,11 @@
   logic [125:0] skid_data;
   logic         skid_user;
   logic         skid_last;
+  logic         skid_first;
+  logic         main_first;
+  logic         first_pending;
+  logic         first_if_ready;
+  logic         first_if_stalled;
   logic         pending;
   logic         load_if_ready;
   logic         load_if_stalled;
@@ -89,6 +95,11 @@
     end
   end
 
+  // Mark the first voxel beat of a packet
+  // The term is 0 when no voxel beat is offered, so that a port entry left
+  // empty shows a 0 flag.
+  assign source_first = vb_valid & ~in_packet & ~readback_valid;
+
   // Track voxel packets
   // Reset clears the flag, so a packet cut by reset simply ends.
   always_ff @(posedge clk) begin
@@ -106,6 +117,7 @@
       skid_data <= source_data;
       skid_user <= source_user;
       skid_last <= source_last;
+      skid_first <= source_first;
     end
   end
 
@@ -164,9 +176,20 @@
     end
   end
 
+  // Work out the port's first flag for both vx_tready values
+  // As for the valid flags, the pin only selects between two values that
+  // come from flip-flops, reset included.
+  assign first_pending = skid_valid ? skid_first : source_first;
+  assign first_if_ready = ~rst & ((~main_valid | ~port_block) ? first_pending : main_first);
+  assign first_if_stalled = ~rst & (~main_valid ? first_pending : main_first);
+
+  always_ff @(posedge clk) begin
+    main_first <= vx_tready ? first_if_ready : first_if_stalled;
+  end
+
   // Drive the port
   assign vx_tdata = {2'b00, ~main_data_inverted};
-  assign vx_tuser = {1'b0, ~main_user_inverted};
+  assign vx_tuser = {main_first, ~main_user_inverted};
   assign vx_tlast = ~main_last_inverted;
   assign vx_tvalid = main_valid & ~port_block;
 
