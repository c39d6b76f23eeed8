-- Exchange and sequence rules of one set

const
  -- Counts run modulo 8 with a two-bit bitmap: d <= 2 is tracked, d = 3 is
  -- not, and d >= 4 is late.
  COUNT_MODULUS : 8;
  LATE_DISTANCE : 4;
  BITMAP_BITS : 2;
  SEQUENCE_FRAMES : 4;
  SEQUENCES : 2;

  -- Treat a gap reported after an untracked frame as an error.
  STRICT_REASONS : false;

type
  Key : scalarset(3);
  Way : 0..1;
  Exchange : 0..1;
  Count : 0..COUNT_MODULUS - 1;
  Seq : 0..SEQUENCES - 1;
  FrameIndex : 0..SEQUENCE_FRAMES - 1;
  Sent : 0..SEQUENCE_FRAMES;
  Bit : 0..BITMAP_BITS - 1;
  RxId : enum { UNASSIGNED, RX_X, RX_Y, RX_FOREIGN };

  Reason : enum { IN_ORDER, NEW_EXCHANGE, GAP_TRACKED, GAP_UNTRACKED, LATE,
                  UNKNOWN_EXCHANGE, RX_ALIAS, TABLE_FULL };

  Entry : record
    valid : boolean;
    tag : Key;
    lru : boolean;
    owner : boolean;
    rx : RxId;
    seq : Seq;
    cnt : Count;
  end;

  Frame : record
    tag : Key;
    opens : boolean;
    ends_exchange : boolean;
    rx : RxId;
    seq : Seq;
    cnt : Count;
  end;

  -- What the source and the back end know of one exchange
  Progress : record
    active : boolean;
    tag : Key;
    seq : Seq;
    arrived : array [FrameIndex] of boolean;
    lost : array [FrameIndex] of boolean;
    untracked : boolean;
    evicted : boolean;
    finished : boolean;
  end;

var
  ways : array [Way] of Entry;
  bitmap : array [Bit] of boolean;
  exchanges : array [Exchange] of Progress;

function own_rx(x : Exchange) : RxId;
begin
  return x = 0 ? RX_X : RX_Y;
end;

-- The table reads the owner bit without the valid bit.
function owner_way_exists() : boolean;
begin
  return exists w : Way do ways[w].owner endexists;
end;

-- Write the bitmap, only from its owner
procedure write_bitmap(w : Way; b : Bit; value : boolean);
begin
  assert ways[w].valid & ways[w].owner "bitmap written by a way that does not own it";
  assert !ways[1 - w].owner "bitmap written while the other way owns it";
  bitmap[b] := value;
end;

function read_bitmap(w : Way; b : Bit) : boolean;
begin
  assert ways[w].valid & ways[w].owner "bitmap read by a way that does not own it";
  return bitmap[b];
end;

procedure give_up_bitmap(w : Way);
begin
  ways[w].owner := false;
  undefine bitmap;
end;

procedure touch(w : Way);
begin
  ways[w].lru := true;
  ways[1 - w].lru := false;
end;

-- Write the way invalid and without the bitmap, keeping its lru bit
procedure close_way(w : Way);
var
  recent : boolean;
begin
  cover "close frees the bitmap" ways[w].owner;
  if ways[w].owner then
    give_up_bitmap(w);
  endif;
  recent := ways[w].lru;
  undefine ways[w];
  ways[w].valid := false;
  ways[w].lru := recent;
  ways[w].owner := false;
end;

-- Look up one frame and update the set
procedure lookup(f : Frame; var last_reason : Reason; var last_gap : Count;
                 var last_way : Way);
var
  hit : boolean;
  w : Way;
  d : Count;
  n : 0..BITMAP_BITS;
  counting : boolean;
begin
  last_gap := 0;

  -- Find the hit way, way 0 first
  hit := false;
  for i : Way do
    if !hit & ways[i].valid & ways[i].tag = f.tag then
      hit := true;
      w := i;
    endif;
  endfor;

  -- Open or re-open
  if f.opens then
    if !hit then
      if !ways[0].valid then
        w := 0;
      elsif !ways[1].valid then
        w := 1;
      elsif !ways[0].lru | ways[1].lru then
        w := 0;
      else
        w := 1;
      endif;
      last_way := w;
      if ways[w].owner then
        last_reason := TABLE_FULL;
        return;
      endif;
    endif;
    last_way := w;
    if ways[w].owner then
      give_up_bitmap(w);
    endif;
    ways[w].valid := true;
    ways[w].tag := f.tag;
    ways[w].owner := false;
    ways[w].rx := f.rx;
    ways[w].seq := f.seq;
    ways[w].cnt := (f.cnt + 1) % COUNT_MODULUS;
    touch(w);
    last_reason := NEW_EXCHANGE;
    return;
  endif;

  if !hit then
    last_reason := UNKNOWN_EXCHANGE;
    return;
  endif;
  last_way := w;

  if ways[w].rx != UNASSIGNED & f.rx != ways[w].rx then
    last_reason := RX_ALIAS;
    return;
  endif;

  -- Steered to the entry's queue
  if ways[w].rx = UNASSIGNED then
    ways[w].rx := f.rx;
  endif;
  touch(w);

  if f.seq != ways[w].seq then
    ways[w].seq := f.seq;
    ways[w].cnt := (f.cnt + 1) % COUNT_MODULUS;
    if ways[w].owner then
      give_up_bitmap(w);
    endif;
    last_reason := IN_ORDER;
    if f.ends_exchange then
      close_way(w);
    endif;
    return;
  endif;

  d := (f.cnt + COUNT_MODULUS - ways[w].cnt) % COUNT_MODULUS;
  if d = 0 then
    last_reason := IN_ORDER;
    if ways[w].owner then
      n := 0;
      counting := true;
      for b : Bit do
        if counting & read_bitmap(w, b) then
          n := n + 1;
        else
          counting := false;
        endif;
      endfor;
      ways[w].cnt := (f.cnt + 1 + n) % COUNT_MODULUS;
      for b : Bit do
        if b + n + 1 < BITMAP_BITS then
          write_bitmap(w, b, read_bitmap(w, b + n + 1));
        else
          write_bitmap(w, b, false);
        endif;
      endfor;
      if forall b : Bit do !bitmap[b] endforall then
        give_up_bitmap(w);
      endif;
    else
      ways[w].cnt := (f.cnt + 1) % COUNT_MODULUS;
    endif;
  elsif d < LATE_DISTANCE then
    last_gap := d;
    if d <= BITMAP_BITS & (ways[w].owner | !owner_way_exists()) then
      if !ways[w].owner then
        ways[w].owner := true;
        for b : Bit do
          write_bitmap(w, b, false);
        endfor;
      endif;
      write_bitmap(w, d - 1, true);
      last_reason := GAP_TRACKED;
    else
      last_reason := GAP_UNTRACKED;
    endif;
  else
    last_reason := LATE;
  endif;

  -- Close after the last frame in order or with a gap
  if f.ends_exchange & last_reason != LATE then
    close_way(w);
  endif;
end;

function same_entry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid | a.lru != b.lru then
    return false;
  endif;
  return !a.valid | (a.tag = b.tag & a.owner = b.owner & a.rx = b.rx &
                     a.seq = b.seq & a.cnt = b.cnt);
end;

function entry_of(x : Exchange) : 0..2;
var
  found : 0..2;
begin
  found := 2;
  for w : Way do
    if found = 2 & ways[w].valid & ways[w].tag = exchanges[x].tag then
      found := w;
    endif;
  endfor;
  return found;
end;

function first_missing(x : Exchange) : Sent;
var
  m : Sent;
begin
  m := SEQUENCE_FRAMES;
  for i : FrameIndex do
    if m = SEQUENCE_FRAMES & !exchanges[x].arrived[i] then
      m := i;
    endif;
  endfor;
  return m;
end;

function tag_in_use(t : Key; x : Exchange) : boolean;
begin
  return exists y : Exchange do
    y != x & exchanges[y].active & exchanges[y].tag = t
  endexists;
end;

-- Mark the exchange whose entry a new exchange replaced
procedure note_replacement(t : Key; opener : Exchange);
begin
  for y : Exchange do
    if y != opener & exchanges[y].active & !exchanges[y].evicted &
       exchanges[y].tag = t then
      exchanges[y].evicted := true;
    endif;
  endfor;
end;

procedure start_sequence(x : Exchange; s : Seq);
begin
  exchanges[x].seq := s;
  for i : FrameIndex do
    exchanges[x].arrived[i] := i = 0;
    exchanges[x].lost[i] := false;
  endfor;
  exchanges[x].untracked := false;
end;

-- Replaced, refused or closed, so the table holds no entry
function forgotten(x : Exchange) : boolean;
begin
  return exchanges[x].evicted | exchanges[x].finished;
end;

-- Deliver frame i of exchange x and check its reason
procedure deliver(x : Exchange; i : FrameIndex; ends_exchange : boolean);
var
  f : Frame;
  m : Sent;
  last_reason : Reason;
  last_gap : Count;
  last_way : Way;
begin
  alias e : exchanges[x] do
    f.tag := e.tag;
    f.opens := false;
    f.ends_exchange := ends_exchange;
    f.rx := e.seq = 0 ? UNASSIGNED : own_rx(x);
    f.seq := e.seq;
    f.cnt := i;
    m := first_missing(x);
    lookup(f, last_reason, last_gap, last_way);
    e.arrived[i] := true;

    if forgotten(x) then
      cover "missing frame of a closed exchange" !e.evicted;
      assert last_reason = UNKNOWN_EXCHANGE "frame of a replaced or closed exchange was steered";
    elsif !e.untracked then
      if i = m then
        assert last_reason = IN_ORDER "in-order frame was not steered in order";
      else
        assert last_reason = GAP_TRACKED | last_reason = GAP_UNTRACKED
          "frame after a missing one was not steered out of order";
        assert last_gap = i - m "gap differs from the frames that are missing";
      endif;
    else
      -- The expected count stays behind an untracked frame, so a later
      -- frame can be reported with a gap although nothing is missing.
      assert last_reason = IN_ORDER | last_reason = GAP_TRACKED |
             last_reason = GAP_UNTRACKED "frame of a tracked exchange was not steered";
      assert last_reason = IN_ORDER -> i = m "frame steered in order after a missing one";
      if STRICT_REASONS & i = m & last_reason != IN_ORDER then
        error "false gap after an untracked frame";
      endif;
    endif;
    if last_reason = GAP_UNTRACKED then
      e.untracked := true;
    endif;
    if ends_exchange then
      e.finished := true;
    endif;
  endalias;
end;

ruleset x : Exchange do

  -- Open an exchange with a fresh tag or re-open the last one
  ruleset t : Key do
    rule "open"
      !exchanges[x].active & !tag_in_use(t, x)
    ==>
    var
      f : Frame;
      replaced : array [Way] of Entry;
      last_reason : Reason;
      last_gap : Count;
      last_way : Way;
    begin
      undefine exchanges[x];
      exchanges[x].active := true;
      exchanges[x].tag := t;
      exchanges[x].evicted := false;
      exchanges[x].finished := false;
      start_sequence(x, 0);

      -- A command ends with EOFt and must not close, even with Last_Sequence
      f.tag := t;
      f.opens := true;
      f.ends_exchange := true;
      f.rx := UNASSIGNED;
      f.seq := 0;
      f.cnt := 0;
      for w : Way do
        replaced[w] := ways[w];
      endfor;
      lookup(f, last_reason, last_gap, last_way);
      for w : Way do
        if replaced[w].valid & ways[w].valid & replaced[w].tag != ways[w].tag then
          note_replacement(replaced[w].tag, x);
        endif;
      endfor;

      -- Refuse only for a valid victim that owns the bitmap
      if last_reason = TABLE_FULL then
        assert replaced[last_way].valid & replaced[last_way].owner
          "table full without a valid owner";
        cover "table full" true;
        assert !exists y : Exchange do
                 exchanges[y].active & exchanges[y].finished & !exchanges[y].evicted &
                 exchanges[y].tag = replaced[last_way].tag
               endexists "table full for the way of a closed exchange";
        exchanges[x].evicted := true;
      else
        assert last_reason = NEW_EXCHANGE "opening frame not taken as a new exchange";
        cover "closed way taken beside the bitmap owner"
          last_way = 0 & !replaced[0].valid & replaced[1].valid & replaced[1].owner;
      endif;

      -- Take the first invalid way on a miss
      if !exists w : Way do replaced[w].valid & replaced[w].tag = t endexists then
        for w : Way do
          if !replaced[w].valid & (w = 0 | replaced[0].valid) then
            assert last_reason = NEW_EXCHANGE & last_way = w
              "opening frame did not take the first invalid way";
          endif;
        endfor;
      endif;
    endrule;
  endruleset;

  ruleset i : FrameIndex do
    rule "deliver"
      exchanges[x].active &
      !exchanges[x].arrived[i] & !exchanges[x].lost[i]
    ==>
    begin
      deliver(x, i, false);
    endrule;

    -- The exchange's last frame, with EOFt and Last_Sequence
    rule "deliver last"
      i = SEQUENCE_FRAMES - 1 & exchanges[x].active &
      !exchanges[x].arrived[i] & !exchanges[x].lost[i]
    ==>
    begin
      deliver(x, i, true);
    endrule;

    -- Lose a frame: bad CRC, runt, cut or dropped, so its update is withdrawn
    rule "lose"
      exchanges[x].active &
      !exchanges[x].arrived[i] & !exchanges[x].lost[i]
    ==>
    begin
      exchanges[x].lost[i] := true;
    endrule;
  endruleset;

  -- Start the next sequence once the last one is delivered. A last sequence of
  -- one frame closes the exchange with that frame.
  ruleset single : boolean do
    rule "new sequence"
      exchanges[x].active & !exchanges[x].finished & exchanges[x].seq + 1 < SEQUENCES &
      (forall i : FrameIndex do
         exchanges[x].arrived[i] | exchanges[x].lost[i]
       endforall)
    ==>
    var
      f : Frame;
      last_reason : Reason;
      last_gap : Count;
      last_way : Way;
    begin
      start_sequence(x, exchanges[x].seq + 1);
      f.tag := exchanges[x].tag;
      f.opens := false;
      f.ends_exchange := single;
      f.rx := own_rx(x);
      f.seq := exchanges[x].seq;
      f.cnt := 0;
      lookup(f, last_reason, last_gap, last_way);
      if exchanges[x].evicted then
        assert last_reason = UNKNOWN_EXCHANGE "frame of a replaced exchange was steered";
      else
        assert last_reason = IN_ORDER "new sequence not steered in order";
      endif;

      -- Frames that a single-frame sequence does not send count as lost
      if single then
        cover "single-frame last sequence closes" !exchanges[x].evicted;
        for i : FrameIndex do
          if i > 0 then
            exchanges[x].lost[i] := true;
          endif;
        endfor;
        exchanges[x].finished := true;
      endif;
    endrule;
  endruleset;

  -- End the exchange once nothing is in flight
  rule "end"
    exchanges[x].active &
    (forall i : FrameIndex do
       exchanges[x].arrived[i] | exchanges[x].lost[i]
     endforall)
  ==>
  begin
    undefine exchanges[x];
    exchanges[x].active := false;
  endrule;

  -- A foreign exchange aliases this one after it learned its RX_ID
  rule "alias"
    exchanges[x].active & !forgotten(x) & entry_of(x) != 2 &
    ways[entry_of(x)].rx != UNASSIGNED
  ==>
  var
    f : Frame;
    before : array [Way] of Entry;
    last_reason : Reason;
    last_gap : Count;
    last_way : Way;
  begin
    f.tag := exchanges[x].tag;
    f.opens := false;
    f.ends_exchange := false;
    f.rx := RX_FOREIGN;
    f.seq := 0;
    f.cnt := 0;
    before := ways;
    lookup(f, last_reason, last_gap, last_way);
    assert last_reason = RX_ALIAS "aliasing frame was steered";
    assert forall w : Way do same_entry(ways[w], before[w]) endforall
      "aliasing frame changed the table";
  endrule;

endruleset;

startstate "swept"
begin
  for w : Way do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].lru := false;
    ways[w].owner := false;
  endfor;
  undefine bitmap;
  for x : Exchange do
    undefine exchanges[x];
    exchanges[x].active := false;
  endfor;
end;

-- Ownership
invariant "at most one bitmap owner"
  !(ways[0].owner & ways[1].owner);

invariant "invalid way owns no bitmap"
  forall w : Way do !ways[w].valid -> !ways[w].owner endforall;

invariant "bitmap is kept only while owned"
  owner_way_exists() | forall b : Bit do isundefined(bitmap[b]) endforall;

-- Data
invariant "entry matches the frames that arrived"
  forall x : Exchange do
    (exchanges[x].active & !forgotten(x) & !exchanges[x].untracked) ->
    (entry_of(x) != 2 &
     ways[entry_of(x)].seq = exchanges[x].seq &
     ways[entry_of(x)].cnt = first_missing(x) &
     forall i : FrameIndex do
       (i > first_missing(x) & exchanges[x].arrived[i]) ->
       (ways[entry_of(x)].owner & i - first_missing(x) <= BITMAP_BITS &
        bitmap[i - first_missing(x) - 1])
     endforall &
     (ways[entry_of(x)].owner ->
      forall b : Bit do
        bitmap[b] -> (first_missing(x) + b + 1 < SEQUENCE_FRAMES &
                      exchanges[x].arrived[first_missing(x) + b + 1])
      endforall))
  endforall;

invariant "expected count never passes a missing frame"
  forall x : Exchange do
    (exchanges[x].active & !forgotten(x)) ->
    (entry_of(x) != 2 & ways[entry_of(x)].cnt <= first_missing(x) &
     (ways[entry_of(x)].owner ->
      forall b : Bit do
        bitmap[b] -> (ways[entry_of(x)].cnt + b + 1 < SEQUENCE_FRAMES &
                      exchanges[x].arrived[ways[entry_of(x)].cnt + b + 1])
      endforall))
  endforall;

invariant "entry keeps its own RX_ID"
  forall x : Exchange do
    (exchanges[x].active & !forgotten(x) & entry_of(x) != 2) ->
    (ways[entry_of(x)].rx = UNASSIGNED | ways[entry_of(x)].rx = own_rx(x))
  endforall;

invariant "closed exchange has no entry"
  forall x : Exchange do
    (exchanges[x].active & exchanges[x].finished & !exchanges[x].evicted) -> entry_of(x) = 2
  endforall;

-- Order
invariant "most recent way holds the lru bit"
  (ways[0].valid & ways[1].valid) -> ways[0].lru != ways[1].lru;
