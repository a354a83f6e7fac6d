--- a/tb/eps_reset_tb.sv
+++ b/tb/eps_reset_tb.sv
@@ -119,6 +119,10 @@
         report($sformatf("register bank handshake unknown at %0t", $realtime));
       end
     end
+    // bank_flip is a scan flip-flop with a synchronous reset, so it is known one edge after reset_q
+    if (sample_since_low >= 2 && $isunknown(dut.u_sequencer.bank_flip)) begin
+      report($sformatf("bank_flip unknown at %0t", $realtime));
+    end
     if (sample_since_low >= 3 && dac_data !== '0) begin
       report($sformatf("dac_data not zero after reset at %0t: %h", $realtime, dac_data));
     end
