deliberate test bug: the port flag ignores vx_tready and always takes its
ready value, so vx_tuser[1] is not held while vx_tready is low.
Caught by the phase "start flag held in the port entry" of the run +test=stall.

--- a/build/eco/src/rtl/market_pag_stream_out.sv
+++ b/build/eco/src/rtl/market_pag_stream_out.sv
@@ -184,7 +184,7 @@
   assign first_if_stalled = ~rst & (~main_valid ? first_pending : main_first);
 
   always_ff @(posedge clk) begin
-    main_first <= vx_tready ? first_if_ready : first_if_stalled;
+    main_first <= first_if_ready;
   end
 
   // Drive the port
