--- a/rtl/vct_regs.v
+++ b/rtl/vct_regs.v
@@ -407,6 +407,7 @@
   reg  [4:0] ring_sticky;
   reg        stale_token_sticky;
   reg        merge_mismatch_sticky;
+  reg        exchange_timeout_seen;
 
   wire [4:0] ring_event = ring_toggle_synced ^ ring_toggle_seen;
 
@@ -423,10 +424,12 @@
       ring_sticky           <= 5'd0;
       stale_token_sticky    <= 1'b0;
       merge_mismatch_sticky <= 1'b0;
+      exchange_timeout_seen <= 1'b0;
     end else begin
       ring_sticky           <= ring_event | (ring_sticky & {5{~clear_status}});
       stale_token_sticky    <= stale_token | (stale_token_sticky & ~clear_status);
       merge_mismatch_sticky <= merge_seq_mismatch | (merge_mismatch_sticky & ~clear_status);
+      exchange_timeout_seen <= exchange_timeout | (exchange_timeout_seen & ~clear_status);
     end
   end
 
@@ -434,7 +437,7 @@
 
   assign ring_tx_in_reset = ~ring_running_core[1];
 
-  wire [31:0] status_value = {18'd0, merge_mismatch_sticky, stale_token_sticky, ring_sticky, refused_synced, ring_in_reset, readout_pending, token_held, exchange_timeout, active_set_valid, commit_pending};
+  wire [31:0] status_value = {17'd0, exchange_timeout_seen, merge_mismatch_sticky, stale_token_sticky, ring_sticky, refused_synced, ring_in_reset, readout_pending, token_held, exchange_timeout, active_set_valid, commit_pending};
 
   // --------------------------------------------------------------------------
   // Read data
