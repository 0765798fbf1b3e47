diff --git a/rtl/rxe_ccb_store.sv b/rtl/rxe_ccb_store.sv
index 2a36667..5edaaf9 100644
--- a/rtl/rxe_ccb_store.sv
+++ b/rtl/rxe_ccb_store.sv
@@ -6,6 +6,7 @@ module rxe_ccb_store
   input  logic read_valid,
   input  logic [SLOT_BITS-1:0] read_slot,
   input  logic write_valid,
+  input  logic write_hold,
   input  logic [SLOT_BITS-1:0] write_slot,
   input  ccb_t write_data,
   input  logic ring_valid,
@@ -33,7 +34,7 @@ module rxe_ccb_store
   assign access_slot = read_valid ? read_slot : (write_valid ? write_slot : ring_slot);
   assign access_valid = read_valid || write_valid || ring_valid;
   assign address = scrub_valid ? scrub_address : access_slot[SLOT_BITS-1:2];
-  assign write = scrub_valid || write_valid || (ring_valid && ring_write);
+  assign write = scrub_valid || (write_valid && !write_hold) || (ring_valid && ring_write);
   assign data = write_valid ? write_data : (ring_valid ? ring_data : '0);
 
   // banks
diff --git a/rtl/rxe_engine.sv b/rtl/rxe_engine.sv
index 58c7963..2bf373d 100644
--- a/rtl/rxe_engine.sv
+++ b/rtl/rxe_engine.sv
@@ -267,6 +267,7 @@ module rxe_engine
   // ccb store, read in S1 and written back in S6
   ccb_t updated;
   decision_t decision;
+  logic timestamp_drop;
   ccb_t ccb_read;
   ccb_t ccb_read_data;
   logic slot_in_flight;
@@ -286,6 +287,7 @@ module rxe_engine
     .read_valid(stage_valid[1]),
     .read_slot(desc.slot),
     .write_valid(stage_valid[6]),
+    .write_hold(timestamp_drop),
     .write_slot(decision.slot),
     .write_data(updated),
     .ring_valid(ccb_go),
@@ -306,7 +308,7 @@ module rxe_engine
 
   always_ff @(posedge clk_core) begin
     if (stage_valid[2]) begin
-      forward <= stage_valid[6] && decision.slot == desc.slot;
+      forward <= stage_valid[6] && decision.slot == desc.slot && !timestamp_drop;
     end
   end
 
@@ -364,6 +366,37 @@ module rxe_engine
     end
   end
 
+  // timestamp rule and its drop counter
+  logic timestamp_required;
+  logic [7:0] timestamp_drop_count;
+  logic timestamp_count_last;
+  logic control_write;
+  logic count_write;
+  logic count_written;
+
+  assign timestamp_count_last = timestamp_drop_count == 8'd254;
+  assign control_write = register_request && req.op == RING_REG_WRITE && req.address == REG_TS_CONTROL;
+  assign count_write = register_request && req.op == RING_REG_WRITE && req.address == REG_TS_DROP_COUNT;
+
+  // as for the budget, a clear in the S4 cycle holds off the count in S5
+  always_ff @(posedge clk_core) begin
+    if (reset) begin
+      timestamp_required <= 1'b0;
+      timestamp_drop_count <= '0;
+      count_written <= 1'b0;
+    end else begin
+      count_written <= count_write;
+      if (control_write) begin
+        timestamp_required <= req.data[0];
+      end
+      if (count_write) begin
+        timestamp_drop_count <= '0;
+      end else if (stage_valid[5] && timestamp_drop && !count_written && timestamp_drop_count != '1) begin
+        timestamp_drop_count <= timestamp_drop_count + 8'd1;
+      end
+    end
+  end
+
   // decision, S4
   rxe_segment_update segment_update (
     .clk(clk_core),
@@ -382,8 +415,11 @@ module rxe_engine
     .ts_epoch(ts_epoch),
     .challenge_allowed(challenge_allowed),
     .challenge_last(challenge_last),
+    .timestamp_required(timestamp_required),
+    .timestamp_count_last(timestamp_count_last),
     .updated(updated),
-    .decision(decision)
+    .decision(decision),
+    .timestamp_drop(timestamp_drop)
   );
 
   // command and event build, S5
@@ -444,6 +480,8 @@ module rxe_engine
       REG_SEG_COUNT: register_value = seg_count;
       REG_DROP_COUNT: register_value = drop_count;
       REG_CHALLENGE_BUDGET: register_value = 32'(challenge_budget);
+      REG_TS_CONTROL: register_value = 32'(timestamp_required);
+      REG_TS_DROP_COUNT: register_value = 32'(timestamp_drop_count);
       default: register_value = '0;
     endcase
   end
diff --git a/rtl/rxe_pkg.sv b/rtl/rxe_pkg.sv
index 0bfdf10..e9c0fa1 100644
--- a/rtl/rxe_pkg.sv
+++ b/rtl/rxe_pkg.sv
@@ -165,6 +165,8 @@ package rxe_pkg;
   localparam logic [19:0] REG_SEG_COUNT = 20'h00011;
   localparam logic [19:0] REG_DROP_COUNT = 20'h00012;
   localparam logic [19:0] REG_CHALLENGE_BUDGET = 20'h00020;
+  localparam logic [19:0] REG_TS_CONTROL = 20'h00030;
+  localparam logic [19:0] REG_TS_DROP_COUNT = 20'h00031;
   localparam logic [19:0] REG_BAD_ENGINE_COUNT0 = 20'h00010;
   localparam logic [19:0] REG_BAD_ENGINE_COUNT1 = 20'h00011;
 
diff --git a/rtl/rxe_segment_update.sv b/rtl/rxe_segment_update.sv
index 1c270d6..641d5df 100644
--- a/rtl/rxe_segment_update.sv
+++ b/rtl/rxe_segment_update.sv
@@ -21,8 +21,11 @@ module rxe_segment_update
   input  logic [2:0] ts_epoch,
   input  logic challenge_allowed,
   input  logic challenge_last,
+  input  logic timestamp_required,
+  input  logic timestamp_count_last,
   output ccb_t updated,
-  output decision_t decision
+  output decision_t decision,
+  output logic timestamp_drop
 );
 
   localparam logic [29:0] WINDOW_LIMIT = '1;
@@ -79,6 +82,7 @@ module rxe_segment_update
   assign sent_open = !rst && syn && ack_acceptable;
 
   // synchronized states
+  logic timestamp_missing;
   logic rejected;
   logic challenge;
   logic reset_close;
@@ -98,6 +102,7 @@ module rxe_segment_update
   logic fin_taken;
   logic ts_take;
 
+  assign timestamp_missing = timestamp_required && !rst && current.low.ts_ok && !options.ts_present;
   assign rejected = !compare.acceptable || compare.paws_fail;
   assign challenge = (syn && !rst) || (rst && compare.seq_in_window && !compare.seq_eq_nxt);
   assign reset_close = !rejected && rst && compare.seq_eq_nxt;
@@ -139,10 +144,12 @@ module rxe_segment_update
   // updated ccb and outcome
   ccb_t updated_next;
   decision_t decision_next;
+  logic timestamp_drop_next;
 
   always_comb begin
     updated_next = current;
     decision_next = '0;
+    timestamp_drop_next = 1'b0;
     decision_next.segment = !update;
     decision_next.tag = desc.tag;
     decision_next.slot = desc.slot;
@@ -259,6 +266,17 @@ module rxe_segment_update
           decision_next.code = EVT_STATE;
         end
       end
+
+      // A timestamp drop leaves the other fields to the rules above, and the
+      // engine holds off their write-back and forwarding instead. This keeps
+      // the selects of the routed updated CCB register as they are.
+      if (timestamp_missing) begin
+        updated_next.low.state = state;
+        decision_next.opcode = CMD_DROP;
+        decision_next.notify = timestamp_count_last;
+        decision_next.code = timestamp_count_last ? EVT_TS_MISSING : 4'd0;
+        timestamp_drop_next = 1'b1;
+      end
     end
   end
 
@@ -275,6 +293,7 @@ module rxe_segment_update
   always_ff @(posedge update_clk) begin
     updated <= updated_next;
     decision <= decision_next;
+    timestamp_drop <= timestamp_drop_next;
   end
 
 endmodule
