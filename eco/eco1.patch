diff --git a/rtl/rxe_engine.sv b/rtl/rxe_engine.sv
index 10844a8..58c7963 100644
--- a/rtl/rxe_engine.sv
+++ b/rtl/rxe_engine.sv
@@ -337,6 +337,33 @@ module rxe_engine
     .compare(compare)
   );
 
+  // challenge budget
+  logic [7:0] challenge_budget;
+  logic challenge_allowed;
+  logic challenge_last;
+  logic budget_write;
+  logic budget_written;
+
+  assign challenge_allowed = challenge_budget != '0;
+  assign challenge_last = challenge_budget == 8'd1;
+  assign budget_write = register_request && req.op == RING_REG_WRITE && req.address == REG_CHALLENGE_BUDGET;
+
+  // The decrement comes in S5. A write in the S4 cycle holds it off, because
+  // the decision saw the budget before the write.
+  always_ff @(posedge clk_core) begin
+    if (reset) begin
+      challenge_budget <= '1;
+      budget_written <= 1'b0;
+    end else begin
+      budget_written <= budget_write;
+      if (budget_write) begin
+        challenge_budget <= req.data[7:0];
+      end else if (stage_valid[5] && decision.opcode == CMD_CHALLENGE && !budget_written) begin
+        challenge_budget <= challenge_budget - 8'd1;
+      end
+    end
+  end
+
   // decision, S4
   rxe_segment_update segment_update (
     .clk(clk_core),
@@ -353,6 +380,8 @@ module rxe_engine
     .seq_end_fin(seq_end_fin),
     .seq_syn(seq_syn),
     .ts_epoch(ts_epoch),
+    .challenge_allowed(challenge_allowed),
+    .challenge_last(challenge_last),
     .updated(updated),
     .decision(decision)
   );
@@ -414,6 +443,7 @@ module rxe_engine
       REG_TS_EPOCH: register_value = 32'(ts_epoch);
       REG_SEG_COUNT: register_value = seg_count;
       REG_DROP_COUNT: register_value = drop_count;
+      REG_CHALLENGE_BUDGET: register_value = 32'(challenge_budget);
       default: register_value = '0;
     endcase
   end
diff --git a/rtl/rxe_pkg.sv b/rtl/rxe_pkg.sv
index 39134c0..0bfdf10 100644
--- a/rtl/rxe_pkg.sv
+++ b/rtl/rxe_pkg.sv
@@ -97,7 +97,7 @@ package rxe_pkg;
   localparam logic [2:0] CMD_ACK = 3'd2;
   localparam logic [2:0] CMD_UPDATE = 3'd3;
   localparam logic [2:0] CMD_RST = 3'd4;
-  localparam logic [2:0] CMD_CHALLENGE_ACK = 3'd5;
+  localparam logic [2:0] CMD_CHALLENGE = 3'd5;
   localparam logic [2:0] CMD_DROP = 3'd6;
 
   typedef struct packed {
@@ -164,6 +164,7 @@ package rxe_pkg;
   localparam logic [19:0] REG_TS_EPOCH = 20'h00010;
   localparam logic [19:0] REG_SEG_COUNT = 20'h00011;
   localparam logic [19:0] REG_DROP_COUNT = 20'h00012;
+  localparam logic [19:0] REG_CHALLENGE_BUDGET = 20'h00020;
   localparam logic [19:0] REG_BAD_ENGINE_COUNT0 = 20'h00010;
   localparam logic [19:0] REG_BAD_ENGINE_COUNT1 = 20'h00011;
 
diff --git a/rtl/rxe_segment_update.sv b/rtl/rxe_segment_update.sv
index b4881a5..1c270d6 100644
--- a/rtl/rxe_segment_update.sv
+++ b/rtl/rxe_segment_update.sv
@@ -19,6 +19,8 @@ module rxe_segment_update
   input  logic [31:0] seq_end_fin,
   input  logic [31:0] seq_syn,
   input  logic [2:0] ts_epoch,
+  input  logic challenge_allowed,
+  input  logic challenge_last,
   output ccb_t updated,
   output decision_t decision
 );
@@ -78,9 +80,8 @@ module rxe_segment_update
 
   // synchronized states
   logic rejected;
+  logic challenge;
   logic reset_close;
-  logic syn_close;
-  logic syn_repeat;
   logic no_ack;
   logic handshake_bad;
   logic ack_ahead;
@@ -98,9 +99,8 @@ module rxe_segment_update
   logic ts_take;
 
   assign rejected = !compare.acceptable || compare.paws_fail;
-  assign reset_close = !rejected && rst;
-  assign syn_close = !rejected && !rst && syn && compare.seq_in_window;
-  assign syn_repeat = !rejected && !rst && syn && !compare.seq_in_window;
+  assign challenge = (syn && !rst) || (rst && compare.seq_in_window && !compare.seq_eq_nxt);
+  assign reset_close = !rejected && rst && compare.seq_eq_nxt;
   assign no_ack = !rejected && !rst && !syn && !ack;
   assign handshake_bad = !rejected && !rst && !syn && ack && state == ST_SYN_RECEIVED && !ack_acceptable;
   assign ack_ahead = !rejected && !rst && !syn && ack && !handshake_bad && compare.ack_gt_nxt;
@@ -197,19 +197,20 @@ module rxe_segment_update
     end else begin
       decision_next.command = 1'b1;
       decision_next.opcode = CMD_DROP;
-      if (rejected) begin
+      if (challenge) begin
+        if (challenge_allowed) begin
+          decision_next.opcode = CMD_CHALLENGE;
+        end
+        if (challenge_last) begin
+          decision_next.notify = 1'b1;
+          decision_next.code = EVT_CHALLENGE_LIMIT;
+        end
+      end else if (rejected) begin
         decision_next.opcode = rst ? CMD_DROP : CMD_ACK;
       end else if (reset_close) begin
         updated_next.low.state = ST_CLOSED;
         decision_next.notify = 1'b1;
         decision_next.code = EVT_PEER_RESET;
-      end else if (syn_close) begin
-        updated_next.low.state = ST_CLOSED;
-        decision_next.opcode = CMD_RST;
-        decision_next.notify = 1'b1;
-        decision_next.code = EVT_SYN_RESET;
-      end else if (syn_repeat) begin
-        decision_next.opcode = CMD_ACK;
       end else if (no_ack) begin
         decision_next.opcode = CMD_DROP;
       end else if (handshake_bad) begin
