--- a/tb/eps_reset_tb.sv
+++ b/tb/eps_reset_tb.sv
@@ -112,6 +112,13 @@
         report($sformatf("scan_out unknown at %0t", $realtime));
       end
     end
+    // Handshake registers of the register bank, one edge after the registered reset
+    if (sample_since_low >= 2) begin
+      if ($isunknown({dut.u_reg_bank.state, dut.u_reg_bank.acknowledge, dut.u_reg_bank.busy,
+                      dut.u_reg_bank.in_reset})) begin
+        report($sformatf("register bank handshake unknown at %0t", $realtime));
+      end
+    end
     if (sample_since_low >= 3 && dac_data !== '0) begin
       report($sformatf("dac_data not zero after reset at %0t: %h", $realtime, dac_data));
     end
@@ -131,6 +138,14 @@
         report($sformatf("ring output unknown at %0t: frame %b data %h", $realtime, ring_out_frame, ring_out_data));
       end
     end
+    // Handshake registers of the ring node, one edge after the registered reset
+    if (ring_since_low >= 2) begin
+      if ($isunknown({dut.u_ring_node.state, dut.u_ring_node.request, dut.u_ring_node.pending,
+                      dut.u_ring_node.sample_in_reset, dut.u_ring_node.sample_busy_sync,
+                      dut.u_ring_node.acknowledge_sync})) begin
+        report($sformatf("ring node handshake unknown at %0t", $realtime));
+      end
+    end
     if (ring_rst_n === 1'b0) begin
       ring_low_seen = 1'b1;
     end
