deliberate test bug: reset no longer clears the port flag, so vx_tuser[1] can
stay 1 after reset until the port entry is reloaded.
Caught by the phase "start flag low from reset to the first beat" of the run +test=reset.

--- a/build/eco/src/rtl/market_pag_stream_out.sv
+++ b/build/eco/src/rtl/market_pag_stream_out.sv
@@ -180,8 +180,8 @@
   // As for the valid flags, the pin only selects between two values that
   // come from flip-flops, reset included.
   assign first_pending = skid_valid ? skid_first : source_first;
-  assign first_if_ready = ~rst & ((~main_valid | ~port_block) ? first_pending : main_first);
-  assign first_if_stalled = ~rst & (~main_valid ? first_pending : main_first);
+  assign first_if_ready = (~main_valid | ~port_block) ? first_pending : main_first;
+  assign first_if_stalled = ~main_valid ? first_pending : main_first;
 
   always_ff @(posedge clk) begin
     main_first <= vx_tready ? first_if_ready : first_if_stalled;
