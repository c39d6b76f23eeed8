--- a/model/fce_model_pkg.sv
+++ b/model/fce_model_pkg.sv
@@ -297,6 +297,16 @@
       return exchange_index(s_id(), ox_id());
     endfunction
 
+    function bit last_sequence();
+      return data[3][20];
+    endfunction
+
+    // the last frame of its exchange: EOFt, with the EOFt delimiters only, in a sequence marked last
+    function bit closes();
+      logic [31:0] last = data[length() - 1];
+      return !framing_error && last[23:16] inside {8'h95, 8'hB5} && last[15:8] == 8'h75 && last_sequence();
+    endfunction
+
     function string describe();
       return $sformatf("port %0d frame %0d%s (%0d words, sof %02h, s_id %06h, ox_id %04h, rx_id %04h, seq %02h/%04h)",
                        port, number, label == "" ? "" : {" ", label}, length(), sof_code(), s_id(),
@@ -312,11 +322,12 @@
       random = new(seed);
     endfunction
 
-    // payload_words counts the words between the header and the CRC word
+    // payload_words counts the words between the header and the CRC word; F_CTL Last_Sequence is random
+    // unless last_sequence is 0 or 1
     function fce_frame build(logic [7:0] sof, logic [7:0] r_ctl, logic [23:0] s_id, logic [7:0] type_code,
                              bit first_sequence, logic [7:0] seq_id, logic [15:0] seq_cnt,
                              logic [15:0] ox_id, logic [15:0] rx_id, int payload_words,
-                             logic [31:0] lun_word, logic [31:0] eof_word, bit bad_crc);
+                             logic [31:0] lun_word, logic [31:0] eof_word, bit bad_crc, int last_sequence = -1);
       fce_frame frame = new();
       logic [31:0] covered [$];
       logic [23:0] f_ctl;
@@ -328,6 +339,8 @@
       // header words 1 to 6
       f_ctl = 24'(random.next());
       f_ctl[21] = first_sequence;
+      if (last_sequence >= 0)
+        f_ctl[20] = last_sequence[0];
       covered.push_back({r_ctl, 16'h01F0, 8'(random.next())});
       covered.push_back({8'h00, s_id});
       covered.push_back({type_code, f_ctl});
@@ -724,6 +737,13 @@
         result.reason = REASON_LATE;
       end
 
+      // The last frame closes its exchange when steered in order or with a gap. The way keeps its other
+      // fields, and the bitmap is left as written, because no owner reads it.
+      if (frame.closes() && result.reason != REASON_LATE) begin
+        entry.valid = 0;
+        entry.owner = 0;
+      end
+
       entry.lru = 1;
       result.after.way[way] = entry;
       result.after.way[1 - way].lru = 0;
@@ -991,6 +1011,46 @@
     failures += mismatch(verdict.reason != REASON_LATE || verdict.after.way[0].rx_id != RX_ID_NONE
         || verdict.after.way[0].lru != 1 || verdict.after.way[1].lru != 0, "late frame and RX_ID");
 
+    // the last frame closes after in-order and gap frames, and frees the bitmap of its owner
+    set.way[0] = '{1, exchange_tag(24'h010203, 16'h0106), 1, 0, 16'h0042, 8'h0, 16'h5, 3'd1};
+    set.way[1] = '{1, 18'h2, 0, 1, 16'h2, 8'h0, 16'h5, 3'd2};
+    set.bitmap = 32'h2;
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
+                          EOF_T_WORD, 0, 1);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_IN_ORDER || verdict.after.way[0].valid || verdict.after.way[0].owner
+        || verdict.after.way[0].lru != 1 || verdict.after.way[0].seq_cnt != 16'd6 || !verdict.after.way[1].owner,
+        "in-order last frame closes its way only");
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
+                          EOF_T_WORD, 0, 0);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(!verdict.after.way[0].valid, "EOFt without Last_Sequence closes nothing");
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
+                          32'hBC8A7575, 0, 1);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(!verdict.after.way[0].valid, "0xBC8A7575 closes nothing");
+    set.way[1].owner = 0;
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd7, 16'h0106, 16'h0042, 0, 32'h0,
+                          32'hBCB57575, 0, 1);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_GAP || verdict.after.way[0].valid || verdict.after.way[0].owner
+        || verdict.after.bitmap != 32'h2, "last frame after a gap closes and leaves the bitmap free");
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd3, 16'h0106, 16'h0042, 0, 32'h0,
+                          EOF_T_WORD, 0, 1);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_LATE || !verdict.after.way[0].valid, "late last frame closes nothing");
+    set = verdict.after;
+    set.way[0].valid = 0;
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
+                          EOF_N_WORD, 0);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_UNKNOWN, "frame of a closed exchange");
+    frame = builder.command(24'h010203, 16'h0106, 7'd5);
+    admission = '{1, 1, 3'd4};
+    verdict = port.lookup(set, frame, 1, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_NEW || !verdict.after.way[0].valid || verdict.after.way[0].owner,
+        "command into the closed way");
+
     return failures;
   endfunction
 
