deliberate test bug: source_first ignores a waiting readback beat, so a
readback beat taken between packets can leave with vx_tuser[1] set.
Caught by the phase "start flag after readback beats between packets" of the run +test=config.

--- a/build/eco/src/rtl/market_pag_stream_out.sv
+++ b/build/eco/src/rtl/market_pag_stream_out.sv
@@ -98,7 +98,7 @@
   // Mark the first voxel beat of a packet
   // The term is 0 when no voxel beat is offered, so that a port entry left
   // empty shows a 0 flag.
-  assign source_first = vb_valid & ~in_packet & ~readback_valid;
+  assign source_first = vb_valid & ~in_packet;
 
   // Track voxel packets
   // Reset clears the flag, so a packet cut by reset simply ends.
