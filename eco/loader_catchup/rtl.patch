diff --git a/rtl/eps_sequencer.sv b/rtl/eps_sequencer.sv
index c362afd..123b8a1 100644
--- a/rtl/eps_sequencer.sv
+++ b/rtl/eps_sequencer.sv
@@ -5,7 +5,8 @@
 // the next edge.
 // The head's due and late flags are computed one cycle ahead against the counter plus two, so the
 // issue register is loaded from plain flags and drives the tiles exactly in the start cycle.
-// The sequencer also checks the lead of shape changes and their spacing at issue.
+// The sequencer also checks the lead of shape changes and their spacing at issue, and corrects the
+// bank of every edge behind a dropped shape change.
 module eps_sequencer
   import eps_pkg::*;
 (
@@ -33,6 +34,7 @@ module eps_sequencer
   output logic [4:0]               edge_first_lane,
   output logic [SAMPLE_WIDTH-1:0]  edge_level,
   output logic                     edge_bank,
+  output logic                     bank_flip,
 
   output logic                     issue_change,
   output logic                     retire_change,
@@ -254,6 +256,18 @@ module eps_sequencer
     end
   end
 
+  // Bank correction after a dropped shape change
+  // Banks alternate at acceptance, so every change accepted behind a dropped one is given the other
+  // bank than it would have without it. This register toggles with each dropped change, and edges
+  // and loads take their bank exclusive-ored with it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      bank_flip <= 1'b0;
+    end else begin
+      bank_flip <= bank_flip ^ (drop && slot_change[0]);
+    end
+  end
+
   // Issue register
   logic edge_change;
 
@@ -274,7 +288,7 @@ module eps_sequencer
         edge_step <= slot_step[0];
         edge_first_lane <= slot_first_lane[0];
         edge_level <= slot_level[0];
-        edge_bank <= slot_bank[0];
+        edge_bank <= slot_bank[0] ^ bank_flip;
       end
     end
   end
diff --git a/rtl/eps_shape_loader.sv b/rtl/eps_shape_loader.sv
index 4ebd8dd..ca71f67 100644
--- a/rtl/eps_shape_loader.sv
+++ b/rtl/eps_shape_loader.sv
@@ -4,7 +4,9 @@
 // the entries in order and reads one shape from the tables over SEGMENTS cycles, segment 0 together
 // with the breakpoints, and broadcasts each word to the tiles from its own output register. A load
 // waits until the change before it has retired, and one cycle more when that change issued, so
-// that it never writes a bank that lanes of the previous start cycle still read.
+// that it never writes a bank that lanes of the previous start cycle still read. A change that has
+// retired before its load started gets no load, and the bank of each load is corrected for the
+// dropped changes ahead of it.
 module eps_shape_loader
   import eps_pkg::*;
 (
@@ -21,6 +23,7 @@ module eps_shape_loader
 
   input  logic                              issue_change,
   input  logic                              retire_change,
+  input  logic                              bank_flip,
 
   output logic                              table_read,
   output logic [4:0]                        table_shape,
@@ -109,6 +112,10 @@ module eps_shape_loader
   // in u + 1 .. u + SEGMENTS, and the words reach the tile ports in u + 3 .. u + SEGMENTS + 2:
   // segment 0 in max(a + 5, e + 4) and segment SEGMENTS-1 in max(a + 12, e + 11) for 8 segments.
   // A dropped change k retires at the end of the cycle it leaves the head, and u is the next cycle.
+  // A change that has already retired when its entry comes up (dropped, or issued ahead of its load
+  // after a broken input rule) is passed over in one launch cycle without a load, since a load
+  // launched then would clear the bank that the last issued change plays.
+  logic       skip;
   logic       load_active;
   logic [2:0] segment;
   logic [4:0] load_shape;
@@ -118,13 +125,14 @@ module eps_shape_loader
                   && outstanding <= 6'sd0
                   && !issue_change
                   && (!load_active || segment == LAST_SEGMENT);
+  assign skip = outstanding < 6'sd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       load_active <= 1'b0;
       segment <= '0;
     end else if (launch) begin
-      load_active <= 1'b1;
+      load_active <= !skip;
       segment <= '0;
     end else if (load_active) begin
       load_active <= segment != LAST_SEGMENT;
@@ -135,7 +143,7 @@ module eps_shape_loader
   always_ff @(posedge clk) begin
     if (launch) begin
       load_shape <= queue_shape[read_pointer];
-      bank_active <= queue_bank[read_pointer];
+      bank_active <= queue_bank[read_pointer] ^ bank_flip;
     end
   end
 
diff --git a/rtl/eps_top.sv b/rtl/eps_top.sv
index eb191a9..9fc410d 100644
--- a/rtl/eps_top.sv
+++ b/rtl/eps_top.sv
@@ -92,6 +92,7 @@ module eps_top
   logic [4:0]              edge_first_lane;
   logic [SAMPLE_WIDTH-1:0] edge_level;
   logic                    edge_bank;
+  logic                    bank_flip;
   logic                    issue_change;
   logic                    retire_change;
   logic                    issue_pulse;
@@ -122,6 +123,7 @@ module eps_top
     .edge_first_lane(edge_first_lane),
     .edge_level(edge_level),
     .edge_bank(edge_bank),
+    .bank_flip(bank_flip),
     .issue_change(issue_change),
     .retire_change(retire_change),
     .issue_pulse(issue_pulse),
@@ -156,6 +158,7 @@ module eps_top
     .change_count(change_count),
     .issue_change(issue_change),
     .retire_change(retire_change),
+    .bank_flip(bank_flip),
     .table_read(table_read),
     .table_shape(table_shape),
     .table_segment(table_segment),
