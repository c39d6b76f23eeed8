--- a/rtl/fce_pkg.sv
+++ b/rtl/fce_pkg.sv
@@ -36,6 +36,7 @@
   localparam logic [7:0] R_CTL_UNSOLICITED_COMMAND = 8'h06;
   localparam logic [7:0] TYPE_FCP = 8'h08;
   localparam int F_CTL_FIRST_SEQUENCE = 21;
+  localparam int F_CTL_LAST_SEQUENCE = 20;
 
   // unassigned RX_ID
   localparam logic [15:0] RX_ID_UNASSIGNED = 16'hFFFF;
--- a/rtl/receive_parser.sv
+++ b/rtl/receive_parser.sv
@@ -33,6 +33,7 @@
   output logic [15:0] lookup_rx_id,
   output logic [7:0] lookup_seq_id,
   output logic [15:0] lookup_seq_cnt,
+  output logic lookup_last_sequence,
 
   // admission requests
   output logic admit_login_valid,
@@ -170,12 +171,16 @@
       lookup_s_id <= '0;
       lookup_seq_id <= '0;
       lookup_seq_cnt <= '0;
+      lookup_last_sequence <= 1'b0;
       lookup_ox_id <= '0;
       lookup_rx_id <= '0;
     end else if (frame_word) begin
       if (position == 4'd2) begin
         lookup_s_id <= rx_data_q[23:0];
       end
+      if (position == 4'd3) begin
+        lookup_last_sequence <= rx_data_q[F_CTL_LAST_SEQUENCE];
+      end
       if (position == 4'd4) begin
         lookup_seq_id <= rx_data_q[31:24];
         lookup_seq_cnt <= rx_data_q[15:0];
--- a/rtl/exchange_lookup.sv
+++ b/rtl/exchange_lookup.sv
@@ -29,6 +29,7 @@
   input  logic [2:0] update_queue,
   input  logic update_withdraw,
   input  logic update_commit,
+  input  logic update_close,
 
   // table reads for the register bus
   input  logic table_read_valid,
@@ -371,6 +372,7 @@
     .queue(update_queue),
     .withdraw(update_withdraw),
     .commit(update_commit),
+    .close(update_close),
     .match_enable(stage1),
     .match_index(lookup_index),
     .forward_way0(forward_way0),
@@ -499,6 +501,7 @@
   // check the partition's lookup timing
   assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || functional);
   assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || !(stage1 || stage2 || stage3 || decide));
+  assert property (@(posedge clk) disable iff (!rst_n) !update_close || !(stage1 || stage2 || stage3 || decide));
   assert property (@(posedge clk) disable iff (!rst_n) !table_read_valid || !(table_pending || table_stage1 || table_stage2 || table_stage3));
 
 endmodule
--- a/rtl/exchange_pending.sv
+++ b/rtl/exchange_pending.sv
@@ -23,6 +23,7 @@
   input  logic [2:0] queue,
   input  logic withdraw,
   input  logic commit,
+  input  logic close,
 
   // forwarding into a lookup
   input  logic match_enable,
@@ -64,6 +65,7 @@
   slot_t [PENDING_SLOTS-1:0] slot_data;
   logic [2:0] slot_queue [PENDING_SLOTS];
   logic [PENDING_SLOTS-1:0] slot_write;
+  logic [PENDING_SLOTS-1:0] slot_close;
 
   logic [SLOT_BITS-1:0] head;
   logic [SLOT_BITS-1:0] tail;
@@ -90,12 +92,13 @@
   logic [SLOT_BITS-1:0] forward_slot1;
   logic [SLOT_BITS-1:0] forward_slot_bitmap;
 
-  function automatic exchange_entry_t slot_entry(input slot_t data, input logic [2:0] steering, input logic lru);
+  function automatic exchange_entry_t slot_entry(input slot_t data, input logic closed, input logic [2:0] steering,
+                                                 input logic lru);
     exchange_entry_t entry;
-    entry.valid = 1'b1;
+    entry.valid = !closed;
     entry.tag = data.tag;
     entry.lru = lru;
-    entry.owner = data.owner;
+    entry.owner = data.owner && !closed;
     entry.rx_id = data.rx_id;
     entry.seq_id = data.seq_id;
     entry.seq_cnt = data.seq_cnt;
@@ -157,6 +160,22 @@
     end
   end
 
+  // Mark the youngest slot closed when its frame ends with EOFt. The mark stays after the pop, like the
+  // slot's other contents, for the forwarding a cycle later.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_close <= '0;
+    end else begin
+      for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
+        if (fill_now && fill_slot == SLOT_BITS'(slot)) begin
+          slot_close[slot] <= 1'b0;
+        end else if (close && youngest == SLOT_BITS'(slot)) begin
+          slot_close[slot] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // take the steering queue at fill, or later for an admitted command
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -275,14 +294,16 @@
   end
 
   // select forwarded contents
-  assign forward_entry0 = slot_entry(slot_data[forward_slot0], slot_queue[forward_slot0], !forward_recent_way);
-  assign forward_entry1 = slot_entry(slot_data[forward_slot1], slot_queue[forward_slot1], forward_recent_way);
+  assign forward_entry0 = slot_entry(slot_data[forward_slot0], slot_close[forward_slot0], slot_queue[forward_slot0],
+                                     !forward_recent_way);
+  assign forward_entry1 = slot_entry(slot_data[forward_slot1], slot_close[forward_slot1], slot_queue[forward_slot1],
+                                     forward_recent_way);
   assign forward_bitmap_data = slot_data[forward_slot_bitmap].bitmap;
 
   // present the oldest slot for writing
   assign write_index = slot_data[head].index;
   assign write_way = slot_data[head].way;
-  assign write_entry = slot_entry(slot_data[head], slot_queue[head], 1'b1);
+  assign write_entry = slot_entry(slot_data[head], slot_close[head], slot_queue[head], 1'b1);
   assign write_bitmap = slot_data[head].bitmap;
   assign write_bitmap_write = slot_data[head].bitmap_write;
 
@@ -293,5 +314,6 @@
   assert property (@(posedge clk) disable iff (!rst_n) !commit || slot_count > commit_count + 3'(withdraw));
   assert property (@(posedge clk) disable iff (!rst_n) !(commit && fill_live) || slot_count > commit_count + 3'd1);
   assert property (@(posedge clk) disable iff (!rst_n) !queue_valid || (slot_count != 3'd0 && !fill_live));
+  assert property (@(posedge clk) disable iff (!rst_n) !close || (slot_count > commit_count && !fill_live && !withdraw));
 
 endmodule
--- a/rtl/lookup_buffer.sv
+++ b/rtl/lookup_buffer.sv
@@ -18,6 +18,7 @@
   // exchange lookup
   input  logic lookup_valid,
   input  logic lookup_command,
+  input  logic lookup_last_sequence,
   input  logic result_valid,
   input  logic [3:0] result_reason,
   input  logic [2:0] result_queue,
@@ -27,6 +28,7 @@
   output logic [2:0] update_queue,
   output logic update_withdraw,
   output logic update_commit,
+  output logic update_close,
 
   // admission reply, straight from the pins
   input  logic lun_discard,
@@ -153,6 +155,9 @@
   logic context_decided;
   logic context_steer;
   logic context_withdrawn;
+  logic context_last_sequence;
+  logic context_terminates;
+  logic context_closes;
   logic [3:0] context_reason;
   logic [2:0] context_queue;
   logic [7:0] context_gap;
@@ -244,6 +249,12 @@
   assign context_done = context_active && !context_arriving && (context_decided || context_gone)
                         && (context_withdrawn || (context_steer && context_ended && !context_bad));
 
+  // The last frame of an exchange closes it once it is sure to commit: EOFt in a sequence marked last. Only
+  // frames steered in order or with a gap close, because a command opens its exchange and ends with EOFt too,
+  // and a late frame changes nothing.
+  assign update_close = context_done && !context_withdrawn && !withdraw_due && context_terminates
+                        && context_last_sequence && context_closes;
+
   // drain the head
   logic [STORED_BITS-1:0] head_word;
   logic head_present;
@@ -421,6 +432,9 @@
       context_decided <= 1'b0;
       context_steer <= 1'b0;
       context_withdrawn <= 1'b0;
+      context_last_sequence <= 1'b0;
+      context_terminates <= 1'b0;
+      context_closes <= 1'b0;
       context_reason <= '0;
       context_queue <= '0;
       context_gap <= '0;
@@ -429,6 +443,7 @@
       // The lookup comes with header word 5 in the parser's output register.
       context_active <= 1'b1;
       context_command <= lookup_command;
+      context_last_sequence <= lookup_last_sequence;
       context_arriving <= 1'b1;
       context_gone <= arriving_discard || (word_valid && cut_whole);
       context_cut <= 1'b0;
@@ -439,6 +454,8 @@
       context_decided <= 1'b0;
       context_steer <= 1'b0;
       context_withdrawn <= 1'b0;
+      context_terminates <= 1'b0;
+      context_closes <= 1'b0;
     end else begin
       if (context_word) begin
         if (cut_whole || removes_runt) begin
@@ -452,6 +469,7 @@
           context_ended <= 1'b1;
           context_bad <= word_bad;
           context_no_lun <= word_short;
+          context_terminates <= (word_data[15:8] == EOF_T) && (word_data[23:16] inside {8'h95, 8'hB5});
         end
       end
       if (result_valid) begin
@@ -464,6 +482,7 @@
       if (decide) begin
         context_decided <= 1'b1;
         context_steer <= decision_now.commit;
+        context_closes <= decision_now.reason inside {REASON_IN_ORDER, REASON_GAP_TRACKED, REASON_GAP_NOT_TRACKED};
       end
       if (update_withdraw) begin
         context_withdrawn <= 1'b1;
--- a/rtl/port_partition.sv
+++ b/rtl/port_partition.sv
@@ -58,6 +58,7 @@
   logic lookup_valid;
   logic lookup_opens;
   logic lookup_command;
+  logic lookup_last_sequence;
   logic [23:0] lookup_s_id;
   logic [15:0] lookup_ox_id;
   logic [15:0] lookup_rx_id;
@@ -72,6 +73,7 @@
   logic [2:0] update_queue;
   logic update_withdraw;
   logic update_commit;
+  logic update_close;
   logic table_read_valid;
   logic [1:0] table_read_select;
   logic [7:0] table_read_set;
@@ -130,6 +132,7 @@
     .lookup_valid(lookup_valid),
     .lookup_opens(lookup_opens),
     .lookup_command(lookup_command),
+    .lookup_last_sequence(lookup_last_sequence),
     .lookup_s_id(lookup_s_id),
     .lookup_ox_id(lookup_ox_id),
     .lookup_rx_id(lookup_rx_id),
@@ -167,6 +170,7 @@
     .update_queue(update_queue),
     .update_withdraw(update_withdraw),
     .update_commit(update_commit),
+    .update_close(update_close),
     .table_read_valid(table_read_valid),
     .table_read_select(table_read_select),
     .table_read_set(table_read_set),
@@ -196,6 +200,7 @@
     .word_data(word_data),
     .lookup_valid(lookup_valid),
     .lookup_command(lookup_command),
+    .lookup_last_sequence(lookup_last_sequence),
     .result_valid(result_valid),
     .result_reason(result_reason),
     .result_queue(result_queue),
@@ -205,6 +210,7 @@
     .update_queue(update_queue),
     .update_withdraw(update_withdraw),
     .update_commit(update_commit),
+    .update_close(update_close),
     .lun_discard(lun_discard),
     .admit_reply_valid(admit_reply_valid),
     .admit_reply_known(admit_reply_known),
