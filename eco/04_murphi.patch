--- a/model/murphi/exchange_messages.m
+++ b/model/murphi/exchange_messages.m
@@ -13,7 +13,7 @@
   STRICT_REASONS : false;
 
 type
-  Key : 0..2;
+  Key : scalarset(3);
   Way : 0..1;
   Exchange : 0..1;
   Count : 0..COUNT_MODULUS - 1;
@@ -39,6 +39,7 @@
   Frame : record
     tag : Key;
     opens : boolean;
+    ends_exchange : boolean;
     rx : RxId;
     seq : Seq;
     cnt : Count;
@@ -53,6 +54,7 @@
     lost : array [FrameIndex] of boolean;
     untracked : boolean;
     evicted : boolean;
+    finished : boolean;
   end;
 
 var
@@ -65,16 +67,17 @@
   return x = 0 ? RX_X : RX_Y;
 end;
 
+-- The table reads the owner bit without the valid bit.
 function owner_way_exists() : boolean;
 begin
-  return exists w : Way do ways[w].valid & ways[w].owner endexists;
+  return exists w : Way do ways[w].owner endexists;
 end;
 
 -- Write the bitmap, only from its owner
 procedure write_bitmap(w : Way; b : Bit; value : boolean);
 begin
   assert ways[w].valid & ways[w].owner "bitmap written by a way that does not own it";
-  assert !(ways[1 - w].valid & ways[1 - w].owner) "bitmap written while the other way owns it";
+  assert !ways[1 - w].owner "bitmap written while the other way owns it";
   bitmap[b] := value;
 end;
 
@@ -96,8 +99,25 @@
   ways[1 - w].lru := false;
 end;
 
+-- Write the way invalid and without the bitmap, keeping its lru bit
+procedure close_way(w : Way);
+var
+  recent : boolean;
+begin
+  cover "close frees the bitmap" ways[w].owner;
+  if ways[w].owner then
+    give_up_bitmap(w);
+  endif;
+  recent := ways[w].lru;
+  undefine ways[w];
+  ways[w].valid := false;
+  ways[w].lru := recent;
+  ways[w].owner := false;
+end;
+
 -- Look up one frame and update the set
-procedure lookup(f : Frame; var last_reason : Reason; var last_gap : Count);
+procedure lookup(f : Frame; var last_reason : Reason; var last_gap : Count;
+                 var last_way : Way);
 var
   hit : boolean;
   w : Way;
@@ -128,12 +148,14 @@
       else
         w := 1;
       endif;
-      if ways[w].valid & ways[w].owner then
+      last_way := w;
+      if ways[w].owner then
         last_reason := TABLE_FULL;
         return;
       endif;
     endif;
-    if ways[w].valid & ways[w].owner then
+    last_way := w;
+    if ways[w].owner then
       give_up_bitmap(w);
     endif;
     ways[w].valid := true;
@@ -151,6 +173,7 @@
     last_reason := UNKNOWN_EXCHANGE;
     return;
   endif;
+  last_way := w;
 
   if ways[w].rx != UNASSIGNED & f.rx != ways[w].rx then
     last_reason := RX_ALIAS;
@@ -170,6 +193,9 @@
       give_up_bitmap(w);
     endif;
     last_reason := IN_ORDER;
+    if f.ends_exchange then
+      close_way(w);
+    endif;
     return;
   endif;
 
@@ -217,6 +243,11 @@
   else
     last_reason := LATE;
   endif;
+
+  -- Close after the last frame in order or with a gap
+  if f.ends_exchange & last_reason != LATE then
+    close_way(w);
+  endif;
 end;
 
 function same_entry(a : Entry; b : Entry) : boolean;
@@ -282,26 +313,35 @@
   exchanges[x].untracked := false;
 end;
 
+-- Replaced, refused or closed, so the table holds no entry
+function forgotten(x : Exchange) : boolean;
+begin
+  return exchanges[x].evicted | exchanges[x].finished;
+end;
+
 -- Deliver frame i of exchange x and check its reason
-procedure deliver(x : Exchange; i : FrameIndex);
+procedure deliver(x : Exchange; i : FrameIndex; ends_exchange : boolean);
 var
   f : Frame;
   m : Sent;
   last_reason : Reason;
   last_gap : Count;
+  last_way : Way;
 begin
   alias e : exchanges[x] do
     f.tag := e.tag;
     f.opens := false;
+    f.ends_exchange := ends_exchange;
     f.rx := e.seq = 0 ? UNASSIGNED : own_rx(x);
     f.seq := e.seq;
     f.cnt := i;
     m := first_missing(x);
-    lookup(f, last_reason, last_gap);
+    lookup(f, last_reason, last_gap, last_way);
     e.arrived[i] := true;
 
-    if e.evicted then
-      assert last_reason = UNKNOWN_EXCHANGE "frame of a replaced exchange was steered";
+    if forgotten(x) then
+      cover "missing frame of a closed exchange" !e.evicted;
+      assert last_reason = UNKNOWN_EXCHANGE "frame of a replaced or closed exchange was steered";
     elsif !e.untracked then
       if i = m then
         assert last_reason = IN_ORDER "in-order frame was not steered in order";
@@ -323,6 +363,9 @@
     if last_reason = GAP_UNTRACKED then
       e.untracked := true;
     endif;
+    if ends_exchange then
+      e.finished := true;
+    endif;
   endalias;
 end;
 
@@ -338,32 +381,56 @@
       replaced : array [Way] of Entry;
       last_reason : Reason;
       last_gap : Count;
+      last_way : Way;
     begin
       undefine exchanges[x];
       exchanges[x].active := true;
       exchanges[x].tag := t;
       exchanges[x].evicted := false;
+      exchanges[x].finished := false;
       start_sequence(x, 0);
+
+      -- A command ends with EOFt and must not close, even with Last_Sequence
       f.tag := t;
       f.opens := true;
+      f.ends_exchange := true;
       f.rx := UNASSIGNED;
       f.seq := 0;
       f.cnt := 0;
       for w : Way do
         replaced[w] := ways[w];
       endfor;
-      lookup(f, last_reason, last_gap);
+      lookup(f, last_reason, last_gap, last_way);
       for w : Way do
         if replaced[w].valid & ways[w].valid & replaced[w].tag != ways[w].tag then
           note_replacement(replaced[w].tag, x);
         endif;
       endfor;
+
+      -- Refuse only for a valid victim that owns the bitmap
       if last_reason = TABLE_FULL then
-        assert exists w : Way do ways[w].valid & ways[w].owner endexists
-          "table full without an owner";
+        assert replaced[last_way].valid & replaced[last_way].owner
+          "table full without a valid owner";
+        cover "table full" true;
+        assert !exists y : Exchange do
+                 exchanges[y].active & exchanges[y].finished & !exchanges[y].evicted &
+                 exchanges[y].tag = replaced[last_way].tag
+               endexists "table full for the way of a closed exchange";
         exchanges[x].evicted := true;
       else
         assert last_reason = NEW_EXCHANGE "opening frame not taken as a new exchange";
+        cover "closed way taken beside the bitmap owner"
+          last_way = 0 & !replaced[0].valid & replaced[1].valid & replaced[1].owner;
+      endif;
+
+      -- Take the first invalid way on a miss
+      if !exists w : Way do replaced[w].valid & replaced[w].tag = t endexists then
+        for w : Way do
+          if !replaced[w].valid & (w = 0 | replaced[0].valid) then
+            assert last_reason = NEW_EXCHANGE & last_way = w
+              "opening frame did not take the first invalid way";
+          endif;
+        endfor;
       endif;
     endrule;
   endruleset;
@@ -374,7 +441,16 @@
       !exchanges[x].arrived[i] & !exchanges[x].lost[i]
     ==>
     begin
-      deliver(x, i);
+      deliver(x, i, false);
+    endrule;
+
+    -- The exchange's last frame, with EOFt and Last_Sequence
+    rule "deliver last"
+      i = SEQUENCE_FRAMES - 1 & exchanges[x].active &
+      !exchanges[x].arrived[i] & !exchanges[x].lost[i]
+    ==>
+    begin
+      deliver(x, i, true);
     endrule;
 
     -- Lose a frame: bad CRC, runt, cut or dropped, so its update is withdrawn
@@ -387,34 +463,50 @@
     endrule;
   endruleset;
 
-  -- Start the next sequence once the last one is delivered
-  rule "new sequence"
-    exchanges[x].active & exchanges[x].seq + 1 < SEQUENCES &
-    (forall i : FrameIndex do
-       exchanges[x].arrived[i] | exchanges[x].lost[i]
-     endforall)
-  ==>
-  var
-    f : Frame;
-    last_reason : Reason;
-    last_gap : Count;
-  begin
-    start_sequence(x, exchanges[x].seq + 1);
-    f.tag := exchanges[x].tag;
-    f.opens := false;
-    f.rx := own_rx(x);
-    f.seq := exchanges[x].seq;
-    f.cnt := 0;
-    lookup(f, last_reason, last_gap);
-    if exchanges[x].evicted then
-      assert last_reason = UNKNOWN_EXCHANGE "frame of a replaced exchange was steered";
-    else
-      assert last_reason = IN_ORDER "new sequence not steered in order";
-    endif;
-  endrule;
+  -- Start the next sequence once the last one is delivered. A last sequence of
+  -- one frame closes the exchange with that frame.
+  ruleset single : boolean do
+    rule "new sequence"
+      exchanges[x].active & !exchanges[x].finished & exchanges[x].seq + 1 < SEQUENCES &
+      (forall i : FrameIndex do
+         exchanges[x].arrived[i] | exchanges[x].lost[i]
+       endforall)
+    ==>
+    var
+      f : Frame;
+      last_reason : Reason;
+      last_gap : Count;
+      last_way : Way;
+    begin
+      start_sequence(x, exchanges[x].seq + 1);
+      f.tag := exchanges[x].tag;
+      f.opens := false;
+      f.ends_exchange := single;
+      f.rx := own_rx(x);
+      f.seq := exchanges[x].seq;
+      f.cnt := 0;
+      lookup(f, last_reason, last_gap, last_way);
+      if exchanges[x].evicted then
+        assert last_reason = UNKNOWN_EXCHANGE "frame of a replaced exchange was steered";
+      else
+        assert last_reason = IN_ORDER "new sequence not steered in order";
+      endif;
+
+      -- Frames that a single-frame sequence does not send count as lost
+      if single then
+        cover "single-frame last sequence closes" !exchanges[x].evicted;
+        for i : FrameIndex do
+          if i > 0 then
+            exchanges[x].lost[i] := true;
+          endif;
+        endfor;
+        exchanges[x].finished := true;
+      endif;
+    endrule;
+  endruleset;
 
   -- End the exchange once nothing is in flight
-  rule "close"
+  rule "end"
     exchanges[x].active &
     (forall i : FrameIndex do
        exchanges[x].arrived[i] | exchanges[x].lost[i]
@@ -427,7 +519,7 @@
 
   -- A foreign exchange aliases this one after it learned its RX_ID
   rule "alias"
-    exchanges[x].active & !exchanges[x].evicted & entry_of(x) != 2 &
+    exchanges[x].active & !forgotten(x) & entry_of(x) != 2 &
     ways[entry_of(x)].rx != UNASSIGNED
   ==>
   var
@@ -435,14 +527,16 @@
     before : array [Way] of Entry;
     last_reason : Reason;
     last_gap : Count;
+    last_way : Way;
   begin
     f.tag := exchanges[x].tag;
     f.opens := false;
+    f.ends_exchange := false;
     f.rx := RX_FOREIGN;
     f.seq := 0;
     f.cnt := 0;
     before := ways;
-    lookup(f, last_reason, last_gap);
+    lookup(f, last_reason, last_gap, last_way);
     assert last_reason = RX_ALIAS "aliasing frame was steered";
     assert forall w : Way do same_entry(ways[w], before[w]) endforall
       "aliasing frame changed the table";
@@ -456,6 +550,7 @@
     undefine ways[w];
     ways[w].valid := false;
     ways[w].lru := false;
+    ways[w].owner := false;
   endfor;
   undefine bitmap;
   for x : Exchange do
@@ -466,7 +561,10 @@
 
 -- Ownership
 invariant "at most one bitmap owner"
-  !(ways[0].valid & ways[0].owner & ways[1].valid & ways[1].owner);
+  !(ways[0].owner & ways[1].owner);
+
+invariant "invalid way owns no bitmap"
+  forall w : Way do !ways[w].valid -> !ways[w].owner endforall;
 
 invariant "bitmap is kept only while owned"
   owner_way_exists() | forall b : Bit do isundefined(bitmap[b]) endforall;
@@ -474,7 +572,7 @@
 -- Data
 invariant "entry matches the frames that arrived"
   forall x : Exchange do
-    (exchanges[x].active & !exchanges[x].evicted & !exchanges[x].untracked) ->
+    (exchanges[x].active & !forgotten(x) & !exchanges[x].untracked) ->
     (entry_of(x) != 2 &
      ways[entry_of(x)].seq = exchanges[x].seq &
      ways[entry_of(x)].cnt = first_missing(x) &
@@ -492,7 +590,7 @@
 
 invariant "expected count never passes a missing frame"
   forall x : Exchange do
-    (exchanges[x].active & !exchanges[x].evicted) ->
+    (exchanges[x].active & !forgotten(x)) ->
     (entry_of(x) != 2 & ways[entry_of(x)].cnt <= first_missing(x) &
      (ways[entry_of(x)].owner ->
       forall b : Bit do
@@ -503,10 +601,15 @@
 
 invariant "entry keeps its own RX_ID"
   forall x : Exchange do
-    (exchanges[x].active & !exchanges[x].evicted & entry_of(x) != 2) ->
+    (exchanges[x].active & !forgotten(x) & entry_of(x) != 2) ->
     (ways[entry_of(x)].rx = UNASSIGNED | ways[entry_of(x)].rx = own_rx(x))
   endforall;
 
+invariant "closed exchange has no entry"
+  forall x : Exchange do
+    (exchanges[x].active & exchanges[x].finished & !exchanges[x].evicted) -> entry_of(x) = 2
+  endforall;
+
 -- Order
 invariant "most recent way holds the lru bit"
   (ways[0].valid & ways[1].valid) -> ways[0].lru != ways[1].lru;
--- a/model/murphi/lookup_pipeline.m
+++ b/model/murphi/lookup_pipeline.m
@@ -57,6 +57,7 @@
   Content : record
     key : Key;
     opens : boolean;
+    ends_exchange : boolean;
     seq : Seq;
     cnt : Count;
     rx_learned : boolean;
@@ -65,6 +66,7 @@
   Update : record
     way : Way;
     entry : Entry;
+    close : boolean;
     bitmap_write : boolean;
     bitmap : boolean;
   end;
@@ -117,6 +119,7 @@
     undefine s.way[w];
     s.way[w].valid := false;
     s.way[w].lru := false;
+    s.way[w].owner := false;
   endfor;
   undefine s.bitmap;
 end;
@@ -164,7 +167,7 @@
       else
         w := 1;
       endif;
-      if s.way[w].valid & s.way[w].owner then
+      if s.way[w].owner then
         r.reason := TABLE_FULL;
         return r;
       endif;
@@ -190,7 +193,7 @@
       e.rx_learned := true;
     endif;
     r.update.bitmap_write := false;
-    other_owns := s.way[1 - w].valid & s.way[1 - w].owner;
+    other_owns := s.way[1 - w].owner;
     if f.seq != e.seq then
       e.seq := f.seq;
       e.cnt := plus_one(f.cnt);
@@ -232,18 +235,28 @@
   e.lru := true;
   r.update.way := w;
   r.update.entry := e;
+  r.update.close := f.ends_exchange &
+                    (r.reason = IN_ORDER | r.reason = GAP_TRACKED | r.reason = GAP_UNTRACKED);
   return r;
 end;
 
 -- Write one update into a set
 procedure apply_update(var s : SetState; u : Update; clear_other_lru : boolean);
+var
+  e : Entry;
 begin
-  s.way[u.way] := u.entry;
-  if clear_other_lru then
+  e := u.entry;
+  if u.close then
+    undefine e;
+    e.valid := false;
+    e.owner := false;
+  endif;
+  s.way[u.way] := e;
+  if clear_other_lru & s.way[1 - u.way].valid then
     s.way[1 - u.way].lru := false;
   endif;
   if u.bitmap_write then
-    if u.entry.owner then
+    if e.owner then
       s.bitmap := u.bitmap;
     else
       undefine s.bitmap;
@@ -279,7 +292,7 @@
 
 function owns_bitmap(s : SetState) : boolean;
 begin
-  return exists w : Way do s.way[w].valid & s.way[w].owner endexists;
+  return exists w : Way do s.way[w].owner endexists;
 end;
 
 function same_set(a : SetState; b : SetState) : boolean;
@@ -340,7 +353,7 @@
     j := 0;
     for i : PendingIndex do
       if i < pending_count then
-        if pending[i].owner_frame = s & !pending[i].committed then
+        if !pending[i].committed & pending[i].owner_frame = s then
           assert !pending[i].used "withdrawn update was forwarded to a later lookup";
         else
           if j != i then
@@ -364,8 +377,10 @@
 begin
   for i : PendingIndex do
     if i < pending_count then
-      if pending[i].owner_frame = s & !pending[i].committed then
+      if !pending[i].committed & pending[i].owner_frame = s then
         pending[i].committed := true;
+        pending[i].used := false;
+        undefine pending[i].owner_frame;
       endif;
     endif;
   endfor;
@@ -383,6 +398,8 @@
       assert same_result(f.result, expected) "lookup differs from the sequential reference";
       if commits then
         assert expected.has_update "commit without an update";
+        assert f.result.update.close = expected.update.close
+          "close differs from the sequential reference";
         apply_update(reference, expected.update, true);
       endif;
     endif;
@@ -459,8 +476,25 @@
     if p < frame_count then
       s := slot_of(p);
       if frames[s].stage = COMPARE then
+        cover "lookup after a close is written"
+          exists w : Way do !sram.way[w].valid endexists;
+        cover "lookup while a close is written"
+          !read_busy & pending_count > 0 & pending[0].committed & pending[0].update.close;
+        cover "lookup while a close is pending"
+          exists i : PendingIndex do
+            i < pending_count & pending[i].update.close &
+            !(i = 0 & pending[0].committed & !read_busy)
+          endexists;
         view := forward(sram);
         r := lookup(view, frames[s].content);
+        cover "late last frame" r.reason = LATE & frames[s].content.ends_exchange;
+        cover "opening frame takes a closed way"
+          r.reason = NEW_EXCHANGE & exists w : Way do !view.way[w].valid endexists;
+
+        -- The close is marked on the pending update after the frame's EOF.
+        if r.has_update then
+          r.update.close := false;
+        endif;
         frames[s].result := r;
         frames[s].stage := DONE;
         if abort_pending then
@@ -543,6 +577,27 @@
     endif;
   endfor;
 
+  -- Mark the close one cycle after the EOF. A bad CRC verdict after the mark
+  -- still withdraws the update, close included.
+  for p : 0..FRAME_SLOTS - 1 do
+    if p < frame_count then
+      s := slot_of(p);
+      alias f : frames[s] do
+        if f.words_in = FRAME_WORDS & f.stage = DONE & f.has_pending &
+           f.content.ends_exchange & !f.result.update.close &
+           (f.result.reason = IN_ORDER | f.result.reason = GAP_TRACKED |
+            f.result.reason = GAP_UNTRACKED) then
+          assert !pending[pending_count - 1].committed &
+                 pending[pending_count - 1].owner_frame = s
+            "close marked on another frame's update";
+          assert !pending[pending_count - 1].used "close marked after a later lookup used the update";
+          pending[pending_count - 1].update.close := true;
+          f.result.update.close := true;
+        endif;
+      endalias;
+    endif;
+  endfor;
+
   -- Take the receive word
   occupancy := buffer_words();
   if new_frame then
@@ -614,18 +669,22 @@
   endstartstate;
 endruleset;
 
--- Start a frame with its SOF
-ruleset key : Key; kind : Kind; cnt : Count; ready : boolean do
+-- Start a frame with its SOF. A command is given EOFt and Last_Sequence, which
+-- must not close. The last frame of a run never closes, because no later lookup
+-- of the run would meet the close.
+ruleset key : Key; kind : Kind; cnt : Count; ends_exchange : boolean; ready : boolean do
   rule "sof"
     !in_frame() & frame_count < FRAME_SLOTS & started < FRAMES_PER_RUN &
-    (kind = DATA -> ((cnt = 1 | cnt = 2) & key != 2)) &
-    (kind = OPEN -> cnt = 0)
+    (kind = DATA -> ((cnt = 1 | cnt = 2) & key != 2 &
+                     (ends_exchange -> started + 1 < FRAMES_PER_RUN))) &
+    (kind = OPEN -> (cnt = 0 & ends_exchange))
   ==>
   var
     c : Content;
   begin
     c.key := key;
     c.opens := kind = OPEN;
+    c.ends_exchange := ends_exchange;
     c.seq := 0;
     c.cnt := cnt;
     c.rx_learned := kind != OPEN;
@@ -686,5 +745,11 @@
   !(reference.way[0].valid & reference.way[0].owner &
     reference.way[1].valid & reference.way[1].owner);
 
+invariant "invalid way owns no bitmap"
+  forall w : Way do
+    (!sram.way[w].valid -> !sram.way[w].owner) &
+    (!reference.way[w].valid -> !reference.way[w].owner)
+  endforall;
+
 invariant "SRAM equals the reference when quiet"
   (frame_count = 0 & pending_count = 0) -> same_set(sram, reference);
