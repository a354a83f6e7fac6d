--- a/rtl/eps_reg_bank.sv
+++ b/rtl/eps_reg_bank.sv
@@ -2,8 +2,11 @@
 //
 // The ring node raises a request with its command held stable. We copy the command in the cycle
 // the synchronized request is seen, carry out the access (table accesses wait for a grant), hold
-// the response and raise the acknowledge until the request falls. After a reset we wait for the
-// request to be seen low first, so a request that was already high is never served.
+// the response and raise the acknowledge until the request falls. A request that falls before its
+// access is done (a ring reset) is still carried out, but never acknowledged. After a reset we wait
+// for the request to be seen low first, so a request that was already high is never served. The
+// ring node reads two registered levels: busy in every state but IDLE, and in_reset from a reset
+// until that wait is over.
 module eps_reg_bank
   import eps_pkg::*;
 (
@@ -18,6 +21,8 @@
   output logic                    acknowledge,
   output logic [63:0]             response_data,
   output logic                    response_address_error,
+  output logic                    busy,
+  output logic                    in_reset,
 
   input  logic                    issue_pulse,
   input  logic                    drop_pulse,
@@ -148,6 +153,9 @@
   end
 
   // Access state machine
+  // At the end of an access the acknowledge follows the synchronized request, so an access whose
+  // request has been seen low goes back to IDLE without one. The request cannot rise again before
+  // that, because the node waits for busy to fall.
   logic respond_enter;
 
   assign respond_enter = (state == EXECUTE && !table_hit)
@@ -158,40 +166,49 @@
     if (reset) begin
       state <= WAIT_RELEASE;
       acknowledge <= 1'b0;
+      busy <= 1'b1;
+      in_reset <= 1'b1;
     end else begin
       case (state)
         WAIT_RELEASE: begin
           if (!request_sync) begin
             state <= IDLE;
+            busy <= 1'b0;
+            in_reset <= 1'b0;
           end
         end
         IDLE: begin
           if (request_sync) begin
             state <= EXECUTE;
+            busy <= 1'b1;
           end
         end
         EXECUTE: begin
-          if (!table_hit) begin
-            state <= RESPOND;
-            acknowledge <= 1'b1;
+          if (respond_enter) begin
+            state <= request_sync ? RESPOND : IDLE;
+            acknowledge <= request_sync;
+            busy <= request_sync;
           end else if (access_grant) begin
-            state <= copied_write ? RESPOND : TABLE_DATA;
-            acknowledge <= copied_write;
+            state <= TABLE_DATA;
           end
         end
         TABLE_DATA: begin
-          state <= RESPOND;
-          acknowledge <= 1'b1;
+          state <= request_sync ? RESPOND : IDLE;
+          acknowledge <= request_sync;
+          busy <= request_sync;
         end
         RESPOND: begin
           if (!request_sync) begin
             state <= IDLE;
             acknowledge <= 1'b0;
+            busy <= 1'b0;
           end
         end
         default: begin
           state <= WAIT_RELEASE;
           acknowledge <= 1'b0;
+          busy <= 1'b1;
+          in_reset <= 1'b1;
         end
       endcase
     end
--- a/rtl/eps_ring_node.sv
+++ b/rtl/eps_ring_node.sv
@@ -3,9 +3,10 @@
 // Every byte and frame bit passes a 16-stage pipeline, so it leaves exactly 16 cycles after it
 // arrives. A parser at the first stage takes frames whose hop count is 0 and starts the access
 // towards the register bank, through a four-phase handshake, as soon as the address is complete
-// (read) or the status byte arrives (write). A second parser at stage 14 decrements every hop count
-// and fills the data and status bytes of taken frames from one of two result slots, which taken
-// frames use in turn.
+// (read) or the status byte arrives (write). A started handshake ends only with its acknowledge or
+// when the sample side reports that it is in reset, and a new one starts only once the sample side
+// is idle again. A second parser at stage 14 decrements every hop count and fills the data and
+// status bytes of taken frames from one of two result slots, which taken frames use in turn.
 module eps_ring_node
   import eps_pkg::*;
 (
@@ -20,6 +21,7 @@
   output logic        ring_out_frame,
 
   input  logic        sample_reset,
+  input  logic        sample_busy,
   output logic        request,
   output logic        request_write,
   output logic [15:0] request_address,
@@ -31,7 +33,6 @@
 
   localparam int LAST_STAGE = RING_FORWARD_CYCLES - 1;
   localparam logic [3:0] LAST_BYTE = 4'(RING_FRAME_BYTES - 1);
-  localparam logic [3:0] TIMEOUT = 4'd15;
 
   typedef enum logic [1:0] {
     RELEASE,
@@ -156,6 +157,7 @@
   state_t state;
   logic   sample_in_reset;
   logic   acknowledge_sync;
+  logic   sample_busy_sync;
   logic   pending;
   logic   pending_slot;
   logic   access_ready;
@@ -165,7 +167,8 @@
   assign access_ready = in_collect
                         && ((in_count == 4'd3 && !command_write)
                             || (in_count == 4'd11 && command_write && ring_in_frame));
-  assign start = state == IDLE && pending && !sample_in_reset;
+  assign start = state == IDLE && pending
+                 && !sample_in_reset && !sample_busy_sync && !acknowledge_sync;
   assign refuse = state == IDLE && pending && sample_in_reset;
 
   always_ff @(posedge ring_clk) begin
@@ -181,8 +184,8 @@
   end
 
   // Synchronizers
-  // Both reset to 1: the sample domain counts as in reset, and the acknowledge as high, until
-  // their real levels have come through.
+  // All reset to 1: the sample domain counts as in reset and busy, and the acknowledge as high,
+  // until their real levels have come through.
   eps_sync #(
     .RESET_VALUE(1'b1)
   ) u_sample_reset_sync (
@@ -201,6 +204,15 @@
     .sync_out(acknowledge_sync)
   );
 
+  eps_sync #(
+    .RESET_VALUE(1'b1)
+  ) u_sample_busy_sync (
+    .clk(ring_clk),
+    .reset(reset),
+    .async_in(sample_busy),
+    .sync_out(sample_busy_sync)
+  );
+
   // Held command
   logic hold_clk;
 
@@ -218,14 +230,17 @@
   end
 
   // Handshake
-  logic       active_slot;
-  logic       active_live;
-  logic [3:0] timer;
-  logic       finish;
-  logic       abort_reset;
-
-  assign finish = state == REQUEST && acknowledge_sync && active_live;
-  assign abort_reset = state == REQUEST && !acknowledge_sync && sample_in_reset && active_live;
+  // A result is dropped once its slot has passed to a newer frame, also when the two come in the
+  // same cycle.
+  logic active_slot;
+  logic active_live;
+  logic result_live;
+  logic finish;
+  logic abort_reset;
+
+  assign result_live = active_live && !(new_taken && active_slot == !in_slot);
+  assign finish = state == REQUEST && acknowledge_sync && result_live;
+  assign abort_reset = state == REQUEST && !acknowledge_sync && sample_in_reset && result_live;
 
   always_ff @(posedge ring_clk) begin
     if (reset) begin
@@ -233,9 +248,7 @@
       request <= 1'b0;
       active_slot <= 1'b0;
       active_live <= 1'b0;
-      timer <= '0;
     end else begin
-      // A result that comes after its slot has passed to a newer frame is dropped.
       if (new_taken && active_slot == !in_slot) begin
         active_live <= 1'b0;
       end
@@ -251,12 +264,10 @@
             request <= 1'b1;
             active_slot <= pending_slot;
             active_live <= 1'b1;
-            timer <= '0;
           end
         end
         REQUEST: begin
-          timer <= timer + 4'd1;
-          if (acknowledge_sync || sample_in_reset || timer == TIMEOUT) begin
+          if (acknowledge_sync || sample_in_reset) begin
             state <= RELEASE;
             request <= 1'b0;
           end
--- a/rtl/eps_top.sv
+++ b/rtl/eps_top.sv
@@ -203,6 +203,8 @@
   logic        acknowledge;
   logic [63:0] response_data;
   logic        response_address_error;
+  logic        bank_busy;
+  logic        bank_in_reset;
 
   eps_reg_bank u_reg_bank (
     .clk(clk),
@@ -215,6 +217,8 @@
     .acknowledge(acknowledge),
     .response_data(response_data),
     .response_address_error(response_address_error),
+    .busy(bank_busy),
+    .in_reset(bank_in_reset),
     .issue_pulse(issue_pulse),
     .drop_pulse(drop_pulse),
     .lead_error(lead_error),
@@ -241,7 +245,8 @@
     .ring_in_frame(ring_in_frame),
     .ring_out_data(ring_out_data),
     .ring_out_frame(ring_out_frame),
-    .sample_reset(reset_q),
+    .sample_reset(bank_in_reset),
+    .sample_busy(bank_busy),
     .request(request),
     .request_write(request_write),
     .request_address(request_address),
