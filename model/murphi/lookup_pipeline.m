-- Lookup pipeline of one port

const
  BUFFER_WORDS : 16;
  FRAME_WORDS : 9;
  FRAME_SLOTS : 3;
  PENDING_SLOTS : 3;
  FRAMES_PER_RUN : 3;

  -- Cycles from the CRC word in the input register to a known verdict.
  CRC_VERDICT_CYCLES : 8;

  -- Take the lru bits from the youngest pending update of the set, not per way,
  -- because every steered frame also clears the other way's lru bit.
  LRU_FROM_SET : true;

  -- Cut the frame whose word does not fit, never an older held frame.
  CUT_ARRIVING_FRAME : true;

  -- Counts run modulo 4 with a one-bit bitmap: d = 1 is a tracked gap and
  -- d >= 2 is late.
  COUNT_MODULUS : 4;
  LATE_DISTANCE : 2;

type
  Key : 0..2;
  Way : 0..1;
  Count : 0..COUNT_MODULUS - 1;
  Seq : 0..1;
  Slot : 0..FRAME_SLOTS - 1;
  PendingIndex : 0..PENDING_SLOTS - 1;
  Words : 0..FRAME_WORDS;
  Occupancy : 0..BUFFER_WORDS;
  Timer : 0..CRC_VERDICT_CYCLES;
  FrameCount : 0..FRAMES_PER_RUN;
  Kind : enum { OPEN, DATA };
  Preset : 1..3;

  Reason : enum { IN_ORDER, NEW_EXCHANGE, GAP_TRACKED, GAP_UNTRACKED, LATE,
                  UNKNOWN_EXCHANGE, RX_ALIAS, TABLE_FULL };

  Entry : record
    valid : boolean;
    lru : boolean;
    tag : Key;
    owner : boolean;
    rx_learned : boolean;
    seq : Seq;
    cnt : Count;
  end;

  SetState : record
    way : array [Way] of Entry;
    bitmap : boolean;
  end;

  Content : record
    key : Key;
    opens : boolean;
    ends_exchange : boolean;
    seq : Seq;
    cnt : Count;
    rx_learned : boolean;
  end;

  Update : record
    way : Way;
    entry : Entry;
    close : boolean;
    bitmap_write : boolean;
    bitmap : boolean;
  end;

  Result : record
    reason : Reason;
    has_update : boolean;
    update : Update;
  end;

  Stage : enum { WAIT_HEADER, READ, COMPARE, DONE };

  Frame : record
    content : Content;
    words_in : Words;
    words_out : Words;
    stage : Stage;
    result : Result;
    discard : boolean;
    crc_seen : boolean;
    crc_good : boolean;
    verdict_timer : Timer;
    admitted : boolean;
    has_pending : boolean;
  end;

  Pending : record
    update : Update;
    committed : boolean;
    used : boolean;
    owner_frame : Slot;
  end;

var
  sram : SetState;
  reference : SetState;
  frames : array [Slot] of Frame;
  frame_count : 0..FRAME_SLOTS;
  head : Slot;
  pending : array [PendingIndex] of Pending;
  pending_count : 0..PENDING_SLOTS;
  abort_pending : boolean;
  started : FrameCount;
  backend_ready : boolean;

-- Clear the table as the sweep does
procedure clear_set(var s : SetState);
begin
  for w : Way do
    undefine s.way[w];
    s.way[w].valid := false;
    s.way[w].lru := false;
    s.way[w].owner := false;
  endfor;
  undefine s.bitmap;
end;

function slot_of(position : 0..FRAME_SLOTS) : Slot;
begin
  return (head + position) % FRAME_SLOTS;
end;

function plus_one(c : Count) : Count;
begin
  return (c + 1) % COUNT_MODULUS;
end;

-- Apply the lookup rules to one set
function lookup(s : SetState; f : Content) : Result;
var
  r : Result;
  hit : boolean;
  w : Way;
  e : Entry;
  d : Count;
  other_owns : boolean;
begin
  undefine r;
  r.has_update := false;

  -- Find the hit way, way 0 first
  hit := false;
  for i : Way do
    if !hit & s.way[i].valid & s.way[i].tag = f.key then
      hit := true;
      w := i;
    endif;
  endfor;

  if f.opens then
    if !hit then
      if !s.way[0].valid then
        w := 0;
      elsif !s.way[1].valid then
        w := 1;
      elsif !s.way[0].lru | s.way[1].lru then
        w := 0;
      else
        w := 1;
      endif;
      if s.way[w].owner then
        r.reason := TABLE_FULL;
        return r;
      endif;
    endif;
    undefine e;
    e.valid := true;
    e.tag := f.key;
    e.owner := false;
    e.rx_learned := f.rx_learned;
    e.seq := f.seq;
    e.cnt := plus_one(f.cnt);
    r.reason := NEW_EXCHANGE;
    r.update.bitmap_write := false;
  elsif !hit then
    r.reason := UNKNOWN_EXCHANGE;
    return r;
  elsif s.way[w].rx_learned & !f.rx_learned then
    r.reason := RX_ALIAS;
    return r;
  else
    e := s.way[w];
    if f.rx_learned then
      e.rx_learned := true;
    endif;
    r.update.bitmap_write := false;
    other_owns := s.way[1 - w].owner;
    if f.seq != e.seq then
      e.seq := f.seq;
      e.cnt := plus_one(f.cnt);
      e.owner := false;
      r.reason := IN_ORDER;
    else
      d := (f.cnt + COUNT_MODULUS - e.cnt) % COUNT_MODULUS;
      if d = 0 then
        r.reason := IN_ORDER;
        if e.owner then
          -- One-bit bitmap: n is bit 0, and B >> (n + 1) is always zero
          if s.bitmap then
            e.cnt := (f.cnt + 2) % COUNT_MODULUS;
          else
            e.cnt := plus_one(f.cnt);
          endif;
          e.owner := false;
          r.update.bitmap_write := true;
          r.update.bitmap := false;
        else
          e.cnt := plus_one(f.cnt);
        endif;
      elsif d < LATE_DISTANCE then
        if e.owner | !other_owns then
          e.owner := true;
          r.update.bitmap_write := true;
          r.update.bitmap := true;
          r.reason := GAP_TRACKED;
        else
          r.reason := GAP_UNTRACKED;
        endif;
      else
        r.reason := LATE;
      endif;
    endif;
  endif;

  r.has_update := true;
  e.lru := true;
  r.update.way := w;
  r.update.entry := e;
  r.update.close := f.ends_exchange &
                    (r.reason = IN_ORDER | r.reason = GAP_TRACKED | r.reason = GAP_UNTRACKED);
  return r;
end;

-- Write one update into a set
procedure apply_update(var s : SetState; u : Update; clear_other_lru : boolean);
var
  e : Entry;
begin
  e := u.entry;
  if u.close then
    undefine e;
    e.valid := false;
    e.owner := false;
  endif;
  s.way[u.way] := e;
  if clear_other_lru & s.way[1 - u.way].valid then
    s.way[1 - u.way].lru := false;
  endif;
  if u.bitmap_write then
    if e.owner then
      s.bitmap := u.bitmap;
    else
      undefine s.bitmap;
    endif;
  endif;
end;

-- Merge the SRAM read with the pending updates, oldest first
function forward(s : SetState) : SetState;
var
  v : SetState;
begin
  v := s;
  for i : PendingIndex do
    if i < pending_count then
      apply_update(v, pending[i].update, LRU_FROM_SET);
    endif;
  endfor;
  return v;
end;

function same_entry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.lru = b.lru & a.tag = b.tag & a.owner = b.owner &
         a.rx_learned = b.rx_learned & a.seq = b.seq & a.cnt = b.cnt;
end;

function owns_bitmap(s : SetState) : boolean;
begin
  return exists w : Way do s.way[w].owner endexists;
end;

function same_set(a : SetState; b : SetState) : boolean;
begin
  for w : Way do
    if !same_entry(a.way[w], b.way[w]) then
      return false;
    endif;
    if a.way[w].valid & b.way[w].valid & a.way[w].lru != b.way[w].lru then
      return false;
    endif;
  endfor;
  if owns_bitmap(a) then
    return a.bitmap = b.bitmap;
  endif;
  return true;
end;

function same_result(a : Result; b : Result) : boolean;
begin
  if a.reason != b.reason | a.has_update != b.has_update then
    return false;
  endif;
  if !a.has_update then
    return true;
  endif;
  if a.update.way != b.update.way | !same_entry(a.update.entry, b.update.entry) |
     a.update.bitmap_write != b.update.bitmap_write then
    return false;
  endif;
  if a.update.bitmap_write & a.update.entry.owner then
    return a.update.bitmap = b.update.bitmap;
  endif;
  return true;
end;

function buffer_words() : Occupancy;
var
  n : 0..BUFFER_WORDS * 2;
begin
  n := 0;
  for p : 0..FRAME_SLOTS - 1 do
    if p < frame_count then
      if !frames[slot_of(p)].discard then
        n := n + frames[slot_of(p)].words_in - frames[slot_of(p)].words_out;
      endif;
    endif;
  endfor;
  return n;
end;

-- Remove a frame's update from the pending list
procedure withdraw(s : Slot);
var
  j : 0..PENDING_SLOTS;
begin
  if frames[s].has_pending then
    j := 0;
    for i : PendingIndex do
      if i < pending_count then
        if !pending[i].committed & pending[i].owner_frame = s then
          assert !pending[i].used "withdrawn update was forwarded to a later lookup";
        else
          if j != i then
            pending[j] := pending[i];
          endif;
          j := j + 1;
        endif;
      endif;
    endfor;
    for i : PendingIndex do
      if i >= j then
        undefine pending[i];
      endif;
    endfor;
    pending_count := j;
    frames[s].has_pending := false;
  endif;
end;

procedure mark_committed(s : Slot);
begin
  for i : PendingIndex do
    if i < pending_count then
      if !pending[i].committed & pending[i].owner_frame = s then
        pending[i].committed := true;
        pending[i].used := false;
        undefine pending[i].owner_frame;
      endif;
    endif;
  endfor;
  frames[s].has_pending := false;
end;

-- Check a leaving frame against the sequential reference
procedure retire_head(commits : boolean);
var
  expected : Result;
begin
  alias f : frames[head] do
    if f.stage = DONE then
      expected := lookup(reference, f.content);
      assert same_result(f.result, expected) "lookup differs from the sequential reference";
      if commits then
        assert expected.has_update "commit without an update";
        assert f.result.update.close = expected.update.close
          "close differs from the sequential reference";
        apply_update(reference, expected.update, true);
      endif;
    endif;
    if commits then
      mark_committed(head);
    else
      withdraw(head);
    endif;
    undefine f;
  endalias;
  head := (head + 1) % FRAME_SLOTS;
  frame_count := frame_count - 1;
end;

-- Cut a frame on overflow
procedure cut(s : Slot);
begin
  if frames[s].words_out > 0 then
    abort_pending := true;
  endif;
  frames[s].discard := true;
  withdraw(s);
end;

-- Load a starting table for the next run
procedure load_preset(var s : SetState; preset : Preset);
begin
  clear_set(s);
  if preset >= 1 then
    for w : Way do
      s.way[w].valid := true;
      s.way[w].tag := w;
      s.way[w].lru := w = 1;
      s.way[w].owner := false;
      s.way[w].rx_learned := true;
      s.way[w].seq := 0;
      s.way[w].cnt := 1;
    endfor;
  endif;
  if preset >= 2 then
    s.way[0].owner := true;
    s.bitmap := true;
  endif;
end;

function pipeline_quiet() : boolean;
begin
  return frame_count = 0 & pending_count = 0 & !abort_pending;
end;

-- Advance every stage by one cycle
procedure cycle(new_frame : boolean; content : Content; word : boolean;
                good : boolean);
var
  read_busy : boolean;
  s : Slot;
  r : Result;
  view : SetState;
  last : Slot;
  occupancy : 0..BUFFER_WORDS;
begin
  -- Find an SRAM read in this cycle
  read_busy := false;
  for p : 0..FRAME_SLOTS - 1 do
    if p < frame_count then
      if frames[slot_of(p)].stage = READ then
        read_busy := true;
      endif;
    endif;
  endfor;

  -- Compare stage
  for p : 0..FRAME_SLOTS - 1 do
    if p < frame_count then
      s := slot_of(p);
      if frames[s].stage = COMPARE then
        cover "lookup after a close is written"
          exists w : Way do !sram.way[w].valid endexists;
        cover "lookup while a close is written"
          !read_busy & pending_count > 0 & pending[0].committed & pending[0].update.close;
        cover "lookup while a close is pending"
          exists i : PendingIndex do
            i < pending_count & pending[i].update.close &
            !(i = 0 & pending[0].committed & !read_busy)
          endexists;
        view := forward(sram);
        r := lookup(view, frames[s].content);
        cover "late last frame" r.reason = LATE & frames[s].content.ends_exchange;
        cover "opening frame takes a closed way"
          r.reason = NEW_EXCHANGE & exists w : Way do !view.way[w].valid endexists;

        -- The close is marked on the pending update after the frame's EOF.
        if r.has_update then
          r.update.close := false;
        endif;
        frames[s].result := r;
        frames[s].stage := DONE;
        if abort_pending then
          -- Its queue has an abort EOF waiting, so the frame is dropped whole.
          frames[s].discard := true;
        elsif r.has_update & !frames[s].discard then
          for i : PendingIndex do
            if i < pending_count then
              if !pending[i].committed then
                pending[i].used := true;
              endif;
            endif;
          endfor;
          assert pending_count < PENDING_SLOTS "pending list overflow";
          pending[pending_count].update := r.update;
          pending[pending_count].committed := false;
          pending[pending_count].used := false;
          pending[pending_count].owner_frame := s;
          pending_count := pending_count + 1;
          frames[s].has_pending := true;
        endif;
      elsif frames[s].stage = READ then
        frames[s].stage := COMPARE;
      endif;
    endif;
  endfor;

  -- Write the oldest commit when no lookup reads
  if !read_busy & pending_count > 0 then
    if pending[0].committed then
      apply_update(sram, pending[0].update, true);
      for i : PendingIndex do
        if i + 1 < pending_count then
          pending[i] := pending[i + 1];
        endif;
      endfor;
      undefine pending[pending_count - 1];
      pending_count := pending_count - 1;
    endif;
  endif;

  -- Retire frames removed whole
  for p : 0..FRAME_SLOTS - 1 do
    if frame_count > 0 then
      if frames[head].discard &
         (frames[head].words_in = FRAME_WORDS | frame_count > 1) then
        retire_head(false);
      endif;
    endif;
  endfor;

  -- Move one word to the steering queue
  if backend_ready then
    if abort_pending then
      abort_pending := false;
    elsif frame_count > 0 then
      alias f : frames[head] do
        if f.stage = DONE & !f.discard & f.words_out < f.words_in then
          if f.words_out + 1 < FRAME_WORDS then
            f.words_out := f.words_out + 1;
          elsif f.crc_seen & f.verdict_timer = 0 then
            f.words_out := f.words_out + 1;
            retire_head(f.crc_good & f.admitted & f.result.has_update);
          endif;
        endif;
      endalias;
    endif;
  endif;

  -- Count down the CRC verdicts
  for p : 0..FRAME_SLOTS - 1 do
    if p < frame_count then
      s := slot_of(p);
      if frames[s].crc_seen & frames[s].verdict_timer > 0 then
        frames[s].verdict_timer := frames[s].verdict_timer - 1;
        if frames[s].verdict_timer = 0 & !frames[s].crc_good then
          withdraw(s);
        endif;
      endif;
    endif;
  endfor;

  -- Mark the close one cycle after the EOF. A bad CRC verdict after the mark
  -- still withdraws the update, close included.
  for p : 0..FRAME_SLOTS - 1 do
    if p < frame_count then
      s := slot_of(p);
      alias f : frames[s] do
        if f.words_in = FRAME_WORDS & f.stage = DONE & f.has_pending &
           f.content.ends_exchange & !f.result.update.close &
           (f.result.reason = IN_ORDER | f.result.reason = GAP_TRACKED |
            f.result.reason = GAP_UNTRACKED) then
          assert !pending[pending_count - 1].committed &
                 pending[pending_count - 1].owner_frame = s
            "close marked on another frame's update";
          assert !pending[pending_count - 1].used "close marked after a later lookup used the update";
          pending[pending_count - 1].update.close := true;
          f.result.update.close := true;
        endif;
      endalias;
    endif;
  endfor;

  -- Take the receive word
  occupancy := buffer_words();
  if new_frame then
    s := slot_of(frame_count);
    undefine frames[s];
    frames[s].content := content;
    frames[s].words_in := 0;
    frames[s].words_out := 0;
    frames[s].stage := WAIT_HEADER;
    frames[s].discard := false;
    frames[s].crc_seen := false;
    frames[s].admitted := true;
    frames[s].has_pending := false;
    frame_count := frame_count + 1;
    started := started + 1;
  endif;
  if word then
    last := slot_of(frame_count - 1);
    if occupancy = BUFFER_WORDS & !frames[last].discard then
      if CUT_ARRIVING_FRAME | frame_count = 1 then
        cut(last);
      else
        -- Old rule: the held frame at the head is cut.
        cut(head);
      endif;
    endif;
    alias f : frames[last] do
      f.words_in := f.words_in + 1;
      if f.words_in = 6 & !f.discard then
        f.stage := READ;
      endif;
      if f.words_in = FRAME_WORDS - 1 then
        f.crc_seen := true;
        f.crc_good := good;
        f.verdict_timer := CRC_VERDICT_CYCLES;
      endif;
      if f.words_in = FRAME_WORDS & f.content.opens then
        f.admitted := good;
        if !good then
          withdraw(last);
        endif;
      endif;
      if f.discard & f.stage != DONE then
        f.stage := WAIT_HEADER;
      endif;
    endalias;
  endif;

end;

function in_frame() : boolean;
begin
  return frame_count > 0 & frames[slot_of(frame_count - 1)].words_in < FRAME_WORDS;
end;

ruleset preset : Preset do
  startstate "loaded"
  begin
    load_preset(sram, preset);
    load_preset(reference, preset);
    undefine frames;
    frame_count := 0;
    head := 0;
    undefine pending;
    pending_count := 0;
    abort_pending := preset = 3;
    started := 0;
    backend_ready := true;
  endstartstate;
endruleset;

-- Start a frame with its SOF. A command is given EOFt and Last_Sequence, which
-- must not close. The last frame of a run never closes, because no later lookup
-- of the run would meet the close.
ruleset key : Key; kind : Kind; cnt : Count; ends_exchange : boolean; ready : boolean do
  rule "sof"
    !in_frame() & frame_count < FRAME_SLOTS & started < FRAMES_PER_RUN &
    (kind = DATA -> ((cnt = 1 | cnt = 2) & key != 2 &
                     (ends_exchange -> started + 1 < FRAMES_PER_RUN))) &
    (kind = OPEN -> (cnt = 0 & ends_exchange))
  ==>
  var
    c : Content;
  begin
    c.key := key;
    c.opens := kind = OPEN;
    c.ends_exchange := ends_exchange;
    c.seq := 0;
    c.cnt := cnt;
    c.rx_learned := kind != OPEN;
    backend_ready := ready;
    cycle(true, c, true, true);
  endrule;
endruleset;

-- Next word of the frame, with the CRC and admission verdicts
ruleset good : boolean do
  rule "word"
    in_frame() &
    (good | frames[slot_of(frame_count - 1)].words_in = FRAME_WORDS - 2 |
     (frames[slot_of(frame_count - 1)].words_in = FRAME_WORDS - 1 &
      frames[slot_of(frame_count - 1)].content.opens))
  ==>
  var
    c : Content;
  begin
    undefine c;
    cycle(false, c, true, good);
  endrule;
endruleset;

-- Idle cycle between frames, with the back end taking words
rule "idle"
  !in_frame() & !pipeline_quiet()
==>
var
  c : Content;
begin
  undefine c;
  backend_ready := true;
  cycle(false, c, false, true);
endrule;

-- Start the next run from a loaded table
ruleset preset : Preset do
  rule "restart"
    started = FRAMES_PER_RUN & pipeline_quiet()
  ==>
  begin
    assert same_set(sram, reference) "SRAM differs from the reference after the run";
    load_preset(sram, preset);
    load_preset(reference, preset);
    head := 0;
    started := 0;
    backend_ready := true;
    -- A long frame cut earlier left an abort EOF waiting.
    abort_pending := preset = 3;
  endrule;
endruleset;

invariant "one bitmap owner"
  !(sram.way[0].valid & sram.way[0].owner & sram.way[1].valid & sram.way[1].owner);

invariant "reference has one bitmap owner"
  !(reference.way[0].valid & reference.way[0].owner &
    reference.way[1].valid & reference.way[1].owner);

invariant "invalid way owns no bitmap"
  forall w : Way do
    (!sram.way[w].valid -> !sram.way[w].owner) &
    (!reference.way[w].valid -> !reference.way[w].owner)
  endforall;

invariant "SRAM equals the reference when quiet"
  (frame_count = 0 & pending_count = 0) -> same_set(sram, reference);
