diff --git a/rtl/group_engine.sv b/rtl/group_engine.sv
index aff688e..468d99f 100644
--- a/rtl/group_engine.sv
+++ b/rtl/group_engine.sv
@@ -91,6 +91,7 @@ module group_engine
   localparam int SCRATCH_HEADROOM = 23;
   localparam int SCRATCH_UNUSED = 38;
   localparam int SCRATCH_GROUP_BACKLOG = 53;
+  localparam int SCRATCH_PARTIAL = 54;
 
   function automatic logic [14:0] min_rate15(input logic [14:0] a, input logic [14:0] b);
     return (a < b) ? a : b;
@@ -408,8 +409,8 @@ module group_engine
     result_word = scr_rdata;
     result_word[SCRATCH_SHARE +: 15] = result_write_share;
     result_word[SCRATCH_BACKLOG +: 8] = result_write_backlog;
-    // no field lies above the group backlog, so those bits are written as zero
-    result_word[63:SCRATCH_GROUP_BACKLOG + 1] = '0;
+    // the partial mark clears, and no field lies above it
+    result_word[63:SCRATCH_PARTIAL] = '0;
   end
 
   // water-filling jobs over eight groups of a class node or eight class nodes of a port
@@ -1229,14 +1230,15 @@ module group_engine
   // and takes the port in the issue cycle. A lane request that has waited 15
   // cycles goes ahead of the merge reads, which are then started nowhere,
   // because dequeues that saturate the group memory announce one every cycle
-  // and a rewrite derived again would otherwise never be read.
+  // and a rewrite derived again would otherwise never be read. In the
+  // rebalance window a lane request takes the cycles that the engine leaves.
   logic [3:0] lane_wait_count;
   logic lane_first;
 
   assign lane_first = (&lane_wait_count) && lane_any && lane_scr_req_valid[lane_pick];
   assign scr_merge_open = scr_free && maintenance_allowed && !lane_first;
   assign scr_read_merge = scr_merge_open && dq_next_valid;
-  assign scr_read_lane = scr_free && maintenance_allowed && !scr_read_merge && lane_any && lane_scr_req_valid[lane_pick];
+  assign scr_read_lane = scr_free && !head_write && !scr_read_result && !load_read && !scr_read_merge && lane_any && lane_scr_req_valid[lane_pick];
 
   always_ff @(posedge clk) begin
     if (clear || scr_read_lane || !(|lane_scr_req_valid)) begin
@@ -1315,6 +1317,7 @@ module group_engine
       scr_wdata[SCRATCH_HEADROOM +: 15] <= head_hold_headroom;
       scr_wdata[SCRATCH_UNUSED +: 15] <= head_hold_unused;
       scr_wdata[SCRATCH_GROUP_BACKLOG] <= head_hold_backlog;
+      scr_wdata[SCRATCH_PARTIAL] <= 1'b1;
     end else if (scr_read_result) begin
       scr_addr <= result_hold_group;
     end else if (load_read) begin
diff --git a/rtl/lane.sv b/rtl/lane.sv
index 9e5ee0d..d234bd2 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -99,6 +99,7 @@ module lane
   // scratch word fields written by the group engine
   localparam int SCRATCH_SHARE = 0;
   localparam int SCRATCH_BACKLOG = 15;
+  localparam int SCRATCH_PARTIAL = 54;
 
   localparam logic [2:0] DERIVE_NONE = 3'd0;
   localparam logic [2:0] DERIVE_FINAL = 3'd1;
@@ -218,6 +219,7 @@ module lane
   logic [SIB_W-1:0] final_sibling_next;
   logic [6:0] step_group_next;
   logic [6:0] final_group_next;
+  logic [SIB_W-1:0] window_bank_next;
 
   assign seq_window_wide = {1'b0, seq_window};
 
@@ -230,7 +232,11 @@ module lane
     round_group_next = '0;
     final_next = 1'b0;
     final_sibling_next = '0;
+    window_bank_next = '0;
     for (int j = 0; j < SIB; j++) begin
+      if (seq_offset >= 5'(7 * j) && seq_offset < 5'(7 * j + 7)) begin
+        window_bank_next = SIB_W'(j);
+      end
       if (seq_offset == 5'(7 * j)) begin
         step_next = seq_valid && seq_window_wide >= 9'd3 && seq_window_wide < 9'd131;
         step_sibling_next = SIB_W'(j);
@@ -632,9 +638,11 @@ module lane
   logic [6:0] redo_tenant;
   logic [14:0] redo_share;
   logic redo_backlog;
+  logic redo_partial;
   logic [6:0] pending_entry [SIB];
   logic redo_read;
-  logic redo_allowed;
+  logic ahead_read;
+  logic scan_allowed;
   logic [SIB-1:0] staged_valid;
   logic [6:0] staged_entry [SIB];
   logic [SIB-1:0] op_valid;
@@ -647,10 +655,17 @@ module lane
   // The redo read of the estimator goes ahead of a merge read, whose dequeue
   // then leaves its rewrite pending, so that a redo also completes on a bank
   // that dequeues saturate.
-  assign redo_allowed = running && !rebalance_active;
+  assign scan_allowed = running && !rebalance_active;
   assign redo_first = redo_state == REDO_RESPONSE && scr_rsp_valid;
   assign redo_read = redo_first && !config_uses;
 
+  // In the rebalance window the window owns the port register, so a redo
+  // reads from the address in fetch_redo_entry on a bank that the window
+  // leaves idle in that cycle. No limit access starts in the window, and a
+  // final read is left alone because its rates would meet the redo's in the
+  // rates stage.
+  assign ahead_read = redo_state == REDO_WAIT && rebalance_active && !config_read_valid && !final_next && !(seq_valid && window_bank_next == bank_of(redo_bank));
+
   // On a bank that dequeues saturate, the background refresh takes every
   // stolen slot, so a rewrite waiting there would never leave. The tenant
   // that the next refresh will reach is therefore derived first, and its
@@ -686,13 +701,13 @@ module lane
       case (redo_state)
         REDO_IDLE: begin
           redo_turn <= (redo_turn == SIB_W'(SIB - 1)) ? '0 : redo_turn + SIB_W'(1);
-          if (redo_allowed && redo_refresh[bank_of(redo_turn)]) begin
+          if (running && redo_refresh[bank_of(redo_turn)]) begin
             redo_state <= REDO_REQUEST;
             redo_bank <= redo_turn;
             redo_tenant <= refresh_entry[bank_of(redo_turn)];
             scr_req_valid <= 1'b1;
             scr_req_group <= refresh_entry[bank_of(redo_turn)];
-          end else if (redo_allowed && redo_scan[bank_of(redo_turn)]) begin
+          end else if (scan_allowed && redo_scan[bank_of(redo_turn)]) begin
             redo_state <= REDO_REQUEST;
             redo_bank <= redo_turn;
             redo_tenant <= pending_entry[bank_of(redo_turn)];
@@ -702,25 +717,35 @@ module lane
           end
         end
         REDO_REQUEST: begin
-          if (!redo_allowed) begin
-            redo_state <= REDO_IDLE;
-            scr_req_valid <= 1'b0;
-          end else if (scr_grant) begin
+          if (scr_grant) begin
             redo_state <= REDO_WAIT;
             scr_req_valid <= 1'b0;
           end
         end
         REDO_WAIT: begin
-          redo_state <= REDO_RESPONSE;
+          if (!rebalance_active) begin
+            redo_state <= REDO_RESPONSE;
+          end else if (ahead_read) begin
+            redo_state <= REDO_IDLE;
+          end
         end
         default: begin
           redo_state <= REDO_IDLE;
         end
       endcase
     end
-    if (redo_state == REDO_RESPONSE) begin
+
+    // A scratch word between the group's head write and its result holds no
+    // share and no backlog, so the backlog flag comes from the tenant's step
+    // instead, which is still in its slot then.
+    if (scr_rsp_valid) begin
       redo_share <= scr_rdata[SCRATCH_SHARE +: 15];
-      redo_backlog <= scr_rdata[SCRATCH_BACKLOG + int'(tenant_index(int'(bank_of(redo_bank))))];
+      redo_partial <= scr_rdata[SCRATCH_PARTIAL];
+      if (scr_rdata[SCRATCH_PARTIAL]) begin
+        redo_backlog <= slot_backlog[redo_tenant[2:0]][bank_of(redo_bank)];
+      end else begin
+        redo_backlog <= scr_rdata[SCRATCH_BACKLOG + int'(tenant_index(int'(bank_of(redo_bank))))];
+      end
     end
   end
 
@@ -772,7 +797,7 @@ module lane
       quick_issue <= DERIVE_NONE;
       quick_kind <= DERIVE_NONE;
     end else begin
-      fetch_redo <= redo_read;
+      fetch_redo <= redo_read || ahead_read;
       quick_issue <= merge_go ? DERIVE_MERGE : fetch_redo ? DERIVE_REDO : DERIVE_NONE;
       quick_kind <= quick_issue;
     end
@@ -1040,6 +1065,7 @@ module lane
   logic [SIB-1:0] config_pending;
   logic [SIB-1:0] final_doubt;
   logic [SIB-1:0] final_skip;
+  logic [SIB-1:0] refresh_kept;
   logic [SIB-1:0] op_final;
   logic [SIB-1:0] op_capture;
 
@@ -1059,6 +1085,7 @@ module lane
       config_pending[j] = (staged_valid[j] && staged_config[j]) || (op_valid[j] && op_reg[j].cause == CAUSE_CONFIG && op_reg[j].set_rates);
       final_doubt[j] = doubt_all[j] || (doubt_valid[j] && doubt_entry[j] == rates_entry) || (op_valid[j] && op_rewrite[j] && !op_final[j] && op_reg[j].entry == rates_entry);
       final_skip[j] = rates_seen && !config_pending[j] && !final_doubt[j];
+      refresh_kept[j] = (refresh_staged[j] || (rates_kind == DERIVE_REDO && rates_bank == SIB_W'(j) && rates_entry == refresh_entry[j])) && config_index != refresh_entry[j];
     end
   end
 
@@ -1142,10 +1169,15 @@ module lane
         if (running && refresh_timer[j] == 6'd63) begin
           refresh_due[j] <= 1'b1;
         end
-        if (redo_state == REDO_IDLE && redo_allowed && bank_of(redo_turn) == SIB_W'(j) && redo_refresh[j]) begin
+        if (redo_state == REDO_IDLE && running && bank_of(redo_turn) == SIB_W'(j) && redo_refresh[j]) begin
           refresh_asked[j] <= 1'b1;
         end
 
+        // a redo read of the refresh entry that a limit access displaces is asked for again
+        if (redo_first && config_uses && bank_of(redo_bank) == SIB_W'(j) && redo_tenant == refresh_entry[j]) begin
+          refresh_asked[j] <= 1'b0;
+        end
+
         // capture window entries
         if (window_begin) begin
           cap_got[sequence_window[1:0]][j] <= 1'b0;
@@ -1205,14 +1237,14 @@ module lane
           endcase
         end
 
-        // rewrites derived again wait only outside the rebalance window
-        if (rebalance_active && !staged_config[j]) begin
-          staged_valid[j] <= 1'b0;
-        end
+        // A redo that read a partial scratch word may reach the stage after
+        // the final of its tenant, so it loads without clearing the pending
+        // bit. redo_partial still holds its flag here, since the next scratch
+        // answer comes at least five cycles after this redo's estimator read.
         if (rates_kind == DERIVE_REDO && rates_bank == SIB_W'(j) && (!staged_valid[j] || rates_entry == refresh_entry[j])) begin
           staged_valid[j] <= 1'b1;
           staged_config[j] <= 1'b0;
-          staged_stale[j] <= 1'b0;
+          staged_stale[j] <= redo_partial;
           staged_entry[j] <= rates_entry;
           staged_min[j] <= rates_min;
           staged_max[j] <= rates_max;
@@ -1220,8 +1252,9 @@ module lane
 
         // A limit write posts its rewrite in place of a derived one. Either
         // keeps its pending bit until it is offered, so one that is replaced
-        // is derived again later.
-        if (config_write_now && config_bank == SIB_W'(j)) begin
+        // is derived again later. The rewrite of the refresh entry stays,
+        // because that entry is not asked for again before its refresh.
+        if (config_write_now && config_bank == SIB_W'(j) && !refresh_kept[j]) begin
           staged_valid[j] <= 1'b1;
           staged_config[j] <= 1'b1;
           staged_stale[j] <= 1'b0;
@@ -1332,8 +1365,9 @@ module lane
   // from the sequencer, the limit read from the request accepted upstream,
   // the merge read from the dequeue announced for the next cycle, and the
   // write-backs from their last stage. Apart from the initialization, which
-  // writes zeros everywhere, at most one bank of the lane is accessed in a
-  // cycle, so the banks share one address and one data register.
+  // writes zeros everywhere, and a redo read in the rebalance window, at most
+  // one bank of the lane is accessed in a cycle, so the banks share one
+  // address and one data register.
   logic use_step;
   logic use_write;
   logic use_final;
@@ -1376,7 +1410,7 @@ module lane
                | ({SIB_W{use_config}} & config_bank);
     // the merge read selects its bank straight from the announced dequeue
     for (int j = 0; j < SIB; j++) begin
-      port_select[j] = init_active || merge_select[j] || (bank_of(port_bank) == SIB_W'(j) && (use_step || use_write || use_final || use_round || use_config || use_limit || use_redo));
+      port_select[j] = init_active || merge_select[j] || (ahead_read && bank_of(redo_bank) == SIB_W'(j)) || (bank_of(port_bank) == SIB_W'(j) && (use_step || use_write || use_final || use_round || use_config || use_limit || use_redo));
       port_write[j] = init_active || (bank_of(write_bank) == SIB_W'(j) && (use_write || use_config));
     end
     port_address = ({7{init_active}} & init_address)
@@ -1406,9 +1440,11 @@ module lane
     port_data_reg <= port_data;
   end
 
+  // Outside the window a redo's entry is in the port register too, so the
+  // fetch flop can select for both kinds of redo read.
   always_comb begin
     for (int j = 0; j < SIB; j++) begin
-      est_addr[j] = port_address_reg;
+      est_addr[j] = (fetch_redo && bank_of(fetch_redo_bank) == SIB_W'(j)) ? fetch_redo_entry : port_address_reg;
       est_wdata[j] = port_data_reg;
     end
   end
