--- a/model/fce_model_pkg.sv
+++ b/model/fce_model_pkg.sv
@@ -297,6 +297,11 @@
       return exchange_index(s_id(), ox_id());
     endfunction
 
+    // ends with EOFt, which closes a steered exchange from release 1.1
+    function bit terminates();
+      return !framing_error && data[length() - 1][15:8] == 8'h75;
+    endfunction
+
     function string describe();
       return $sformatf("port %0d frame %0d%s (%0d words, sof %02h, s_id %06h, ox_id %04h, rx_id %04h, seq %02h/%04h)",
                        port, number, label == "" ? "" : {" ", label}, length(), sof_code(), s_id(),
@@ -724,6 +729,13 @@
         result.reason = REASON_LATE;
       end
 
+      // An EOFt frame steered in order or with a gap closes its exchange. The way keeps its other fields,
+      // and the bitmap is left as written, because no owner reads it.
+      if (frame.terminates() && result.reason != REASON_LATE) begin
+        entry.valid = 0;
+        entry.owner = 0;
+      end
+
       entry.lru = 1;
       result.after.way[way] = entry;
       result.after.way[1 - way].lru = 0;
@@ -991,6 +1003,38 @@
     failures += mismatch(verdict.reason != REASON_LATE || verdict.after.way[0].rx_id != RX_ID_NONE
         || verdict.after.way[0].lru != 1 || verdict.after.way[1].lru != 0, "late frame and RX_ID");
 
+    // EOFt closes after in-order and gap frames, and frees the bitmap of its owner
+    set.way[0] = '{1, exchange_tag(24'h010203, 16'h0106), 1, 0, 16'h0042, 8'h0, 16'h5, 3'd1};
+    set.way[1] = '{1, 18'h2, 0, 1, 16'h2, 8'h0, 16'h5, 3'd2};
+    set.bitmap = 32'h2;
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd5, 16'h0106, 16'h0042, 0, 32'h0,
+                          EOF_T_WORD, 0);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_IN_ORDER || verdict.after.way[0].valid || verdict.after.way[0].owner
+        || verdict.after.way[0].lru != 1 || verdict.after.way[0].seq_cnt != 16'd6 || !verdict.after.way[1].owner,
+        "in-order EOFt frame closes its way only");
+    set.way[1].owner = 0;
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd7, 16'h0106, 16'h0042, 0, 32'h0,
+                          EOF_T_WORD, 0);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_GAP || verdict.after.way[0].valid || verdict.after.way[0].owner
+        || verdict.after.bitmap != 32'h2, "gap EOFt frame closes and leaves the bitmap free");
+    frame = builder.build(SOF_N3, 8'h01, 24'h010203, 8'h08, 0, 8'h00, 16'd3, 16'h0106, 16'h0042, 0, 32'h0,
+                          EOF_T_WORD, 0);
+    verdict = port.lookup(set, frame, 0, admission, port.control);
+    failures += mismatch(verdict.reason != REASON_LATE || !verdict.after.way[0].valid, "late EOFt frame closes nothing");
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
 
