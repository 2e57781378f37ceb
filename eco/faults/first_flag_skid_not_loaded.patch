deliberate test bug: the skid entry no longer loads its first flag, so a first
beat that waits in the skid entry reaches vx_tuser[1] with a stale flag.
Caught by the phase "start flag held in the skid entry" of the run +test=stall.

--- a/build/eco/src/rtl/market_pag_stream_out.sv
+++ b/build/eco/src/rtl/market_pag_stream_out.sv
@@ -117,7 +117,6 @@
       skid_data <= source_data;
       skid_user <= source_user;
       skid_last <= source_last;
-      skid_first <= source_first;
     end
   end
 
