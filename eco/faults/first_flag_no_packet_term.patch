deliberate test bug: source_first ignores in_packet, so every voxel beat of a
packet leaves with vx_tuser[1] set.
Caught by the phase "start flag on the first packet after reset" of the run +test=reset.

--- a/build/eco/src/rtl/market_pag_stream_out.sv
+++ b/build/eco/src/rtl/market_pag_stream_out.sv
@@ -98,7 +98,7 @@
   // Mark the first voxel beat of a packet
   // The term is 0 when no voxel beat is offered, so that a port entry left
   // empty shows a 0 flag.
-  assign source_first = vb_valid & ~in_packet & ~readback_valid;
+  assign source_first = vb_valid & ~readback_valid;
 
   // Track voxel packets
   // Reset clears the flag, so a packet cut by reset simply ends.
