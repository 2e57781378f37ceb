deliberate test bug: with vx_tready low the port flag takes the waiting beat's
flag instead of holding, so vx_tuser[1] changes under a held beat.
Caught by the phase "start flag held in the port entry" of the run +test=stall.

--- a/build/eco/src/rtl/market_pag_stream_out.sv
+++ b/build/eco/src/rtl/market_pag_stream_out.sv
@@ -181,7 +181,7 @@
   // come from flip-flops, reset included.
   assign first_pending = skid_valid ? skid_first : source_first;
   assign first_if_ready = ~rst & ((~main_valid | ~port_block) ? first_pending : main_first);
-  assign first_if_stalled = ~rst & (~main_valid ? first_pending : main_first);
+  assign first_if_stalled = ~rst & first_pending;
 
   always_ff @(posedge clk) begin
     main_first <= vx_tready ? first_if_ready : first_if_stalled;
