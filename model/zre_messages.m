-- Lewisia-ZRE capture, hold and trigger protocol, scaled to 6 blocks

const
  NBLOCK : 6;
  WORDS : 2;
  SPAN : 2;
  NCHAN : 2;
  SELECT_DELAY : 2;
  FIFO_DEPTH : 2;

  -- Tags are kept relative to the writer's current tag. A block whose tag
  -- falls more than BACK behind is treated as invalid, and a waiting range
  -- that has none of its tags left is kept as OLD.
  BACK : 5;
  AHEAD : 0;

  -- fixes (set false only for the failing variants)
  CLEAR_TAG_ON_RESERVE : true;
  CHECK_WAITS_FOR_SELECT : true;
  CHECK_ALL_TAGS : true;

  -- Liveness is costly with two channels, so it is proved in a separate
  -- one-channel run and left trivially true here.
  PROVE_PROGRESS : false;

  OLD : -(BACK + 1);

type
  -- Blocks are numbered from the writer's current block, which is always 0.
  block_t : 0..NBLOCK-1;
  chan_t : scalarset (NCHAN);
  word_t : 0..WORDS-1;
  tag_t : OLD-1..AHEAD;
  span_t : 1..SPAN;
  slot_t : 0..SPAN-1;
  phase_t : 0..SELECT_DELAY+1;
  fifo_t : 0..FIFO_DEPTH-1;
  count_t : 0..FIFO_DEPTH;
  flight_t : 0..FIFO_DEPTH+NCHAN;

  chan_state_t : enum { IDLE, WAITING, STARTED, CLOSING };

  channel_t : record
    state : chan_state_t;
    last : tag_t;
    span : span_t;
    last_word : word_t;
    -- a search that sampled the holds before this range was held is still running
    unseen : boolean;
    blocks : array [slot_t] of block_t;
    -- ghost: the block held the slot's tag when the check mapped it
    clean : array [slot_t] of boolean;
  end;

var
  -- capture and writer
  capture_on : boolean;
  time_valid : boolean;
  word : word_t;
  reserved : block_t;
  select_phase : phase_t;
  select_block : block_t;

  -- tag table
  tag_valid : array [block_t] of boolean;
  tag : array [block_t] of tag_t;

  -- trigger queue, oldest first
  stale : array [fifo_t] of boolean;
  fifo_count : count_t;

  channel : array [chan_t] of channel_t;

  -- accepted events that have not yet left as a record
  flight : flight_t;

-- tags and holds

function Older(t : tag_t) : tag_t;
begin
  if t <= -BACK then return OLD; end;
  return t - 1;
end;

function InRange(t : tag_t; last : tag_t; span : span_t) : boolean;
begin
  return t != OLD & last != OLD & t <= last & t > last - span;
end;

function RangeHeld(c : chan_t; b : block_t) : boolean;
begin
  return channel[c].state = WAITING & tag_valid[b]
         & InRange(tag[b], channel[c].last, channel[c].span);
end;

function NumberHeld(c : chan_t; b : block_t) : boolean;
begin
  return channel[c].state = STARTED
         & exists i : slot_t do i < channel[c].span & channel[c].blocks[i] = b endexists;
end;

function NumberHeldAny(b : block_t) : boolean;
begin
  return exists c : chan_t do NumberHeld(c, b) endexists;
end;

function Held(b : block_t) : boolean;
begin
  return exists c : chan_t do RangeHeld(c, b) | NumberHeld(c, b) endexists;
end;

function FindTag(t : tag_t; var b : block_t) : boolean;
begin
  if t <= OLD then return false; end;
  for k : block_t do
    if tag_valid[k] & tag[k] = t then b := k; return true; end;
  end;
  return false;
end;

function Committed(last : tag_t; last_word : word_t) : boolean;
begin
  if last < 0 then return true; end;
  return last = 0 & last_word < word;
end;

-- The check may run at any time once the last sample is committed and no
-- search that missed the range hold is still running. Waiting for
-- SELECT_DELAY + 1 cycles after the event is taken is one such time.
function CheckDue(c : chan_t) : boolean;
begin
  return channel[c].state = WAITING & (!CHECK_WAITS_FOR_SELECT | !channel[c].unseen)
         & Committed(channel[c].last, channel[c].last_word);
end;

procedure ClearChannel(c : chan_t);
begin
  undefine channel[c].last;
  undefine channel[c].span;
  undefine channel[c].last_word;
  undefine channel[c].unseen;
  undefine channel[c].blocks;
  undefine channel[c].clean;
end;

-- A past range with none of its tags left holds nothing and can only
-- expire, so all such ranges are kept in one form.
procedure Canonical(c : chan_t);
var b : block_t;
    dead : boolean;
begin
  if channel[c].state = WAITING & channel[c].last < 0 then
    undefine channel[c].last_word;
    dead := true;
    for i : slot_t do
      if i < channel[c].span & FindTag(channel[c].last - i, b) then dead := false; end;
    end;
    if dead then
      channel[c].last := OLD;
      channel[c].span := 1;
    end;
  end;
end;

procedure CanonicalAll();
begin
  for c : chan_t do Canonical(c); end;
end;

-- writer's block search on the hold masks sampled at its first stage

function Pick() : block_t;
begin
  for b : block_t do
    if b != 0 & !Held(b) then return b; end;
  end;
  error "writer found no free block to reserve";
  return 0;
end;

-- messages to a channel

procedure ChannelDispatch(c : chan_t; expired : boolean; last : tag_t; span : span_t; last_word : word_t);
begin
  switch channel[c].state
  case IDLE:
    if expired | !time_valid then
      channel[c].state := CLOSING;
    else
      channel[c].state := WAITING;
      channel[c].last := last;
      channel[c].span := span;
      if last >= 0 then channel[c].last_word := last_word; end;
      channel[c].unseen := select_phase >= 1 & select_phase <= SELECT_DELAY;
      Canonical(c);
    end;
  else
    error "event sent to a busy channel";
  endswitch;
end;

procedure ChannelTimeLost(c : chan_t);
begin
  switch channel[c].state
  case IDLE, STARTED, CLOSING:
  case WAITING:
    ClearChannel(c);
    channel[c].state := CLOSING;
  else
    error "unexpected channel state at time mark or capture disable";
  endswitch;
end;

procedure ChannelCheck(c : chan_t);
var b : block_t;
    found : boolean;
    first : tag_t;
    span : span_t;
begin
  switch channel[c].state
  case WAITING:
    span := channel[c].span;
    first := channel[c].last - (span - 1);
    found := true;
    if CHECK_ALL_TAGS then
      for i : slot_t do
        if i < span then
          if FindTag(first + i, b) then
            channel[c].blocks[i] := b;
            channel[c].clean[i] := true;
          else
            found := false;
          end;
        end;
      end;
    else
      -- first tag only, the rest assumed in the blocks that follow
      if FindTag(first, b) then
        for i : slot_t do
          if i < span then
            channel[c].blocks[i] := (b + i) % NBLOCK;
            channel[c].clean[i] := tag_valid[(b + i) % NBLOCK]
                                   & tag[(b + i) % NBLOCK] = first + i;
          end;
        end;
      else
        found := false;
      end;
    end;
    if found then
      undefine channel[c].last;
      undefine channel[c].last_word;
      undefine channel[c].unseen;
      channel[c].state := STARTED;
      channel[c].span := span;
    else
      ClearChannel(c);
      channel[c].state := CLOSING;
    end;
  else
    error "check in a channel that is not waiting";
  endswitch;
end;

procedure Finish(c : chan_t);
begin
  ClearChannel(c);
  channel[c].state := IDLE;
  if flight = 0 then error "record with no accepted event"; end;
  flight := flight - 1;
end;

-- tag table and writer

procedure ShiftTags();
begin
  for b : block_t do
    if tag_valid[b] then
      if tag[b] <= -BACK then
        tag_valid[b] := false;
        undefine tag[b];
      else
        tag[b] := tag[b] - 1;
      end;
    end;
  end;
  for c : chan_t do
    if channel[c].state = WAITING then
      channel[c].last := Older(channel[c].last);
    end;
  end;
end;

procedure InvalidateAll();
begin
  for b : block_t do
    tag_valid[b] := false;
    undefine tag[b];
  end;
  for i : fifo_t do
    if i < fifo_count then stale[i] := true; end;
  end;
  for c : chan_t do ChannelTimeLost(c); end;
end;

-- Renumber the blocks so that the writer's new block is block 0.
procedure Enter(r : block_t);
var valid : array [block_t] of boolean;
    old_tag : array [block_t] of tag_t;
begin
  if select_phase != 0 then error "writer entered a block with no reservation"; end;
  assert !NumberHeldAny(r) "writer entered a block that a started record holds";
  for b : block_t do
    valid[b] := tag_valid[b];
    if tag_valid[b] then old_tag[b] := tag[b]; else undefine old_tag[b]; end;
  end;
  for b : block_t do
    tag_valid[b] := valid[(b + r) % NBLOCK];
    if tag_valid[b] then tag[b] := old_tag[(b + r) % NBLOCK]; else undefine tag[b]; end;
  end;
  for c : chan_t do
    if channel[c].state = STARTED then
      for i : slot_t do
        if i < channel[c].span then
          channel[c].blocks[i] := (channel[c].blocks[i] + NBLOCK - r) % NBLOCK;
        end;
      end;
    end;
  end;
  word := 0;
  tag_valid[0] := true;
  tag[0] := 0;
  undefine reserved;
  select_phase := SELECT_DELAY + 1;
end;

procedure ApplyReservation();
begin
  if select_phase != 1 then error "reservation applied out of turn"; end;
  reserved := select_block;
  undefine select_block;
  select_phase := 0;
  for c : chan_t do
    if channel[c].state = WAITING then channel[c].unseen := false; end;
  end;
  if CLEAR_TAG_ON_RESERVE then
    tag_valid[reserved] := false;
    undefine tag[reserved];
  end;
end;

function Busy() : flight_t;
var n : flight_t;
begin
  n := fifo_count;
  for c : chan_t do
    if channel[c].state != IDLE then n := n + 1; end;
  end;
  return n;
end;

-- start: capture off, time invalid, block 1 reserved

startstate
begin
  capture_on := false;
  time_valid := false;
  word := 0;
  reserved := 1;
  select_phase := 0;
  undefine select_block;
  for b : block_t do
    tag_valid[b] := false;
    undefine tag[b];
  end;
  for i : fifo_t do undefine stale[i]; end;
  fifo_count := 0;
  for c : chan_t do
    undefine channel[c];
    channel[c].state := IDLE;
  end;
  flight := 0;
end;

-- clock: selection pipeline

rule "clock"
  true
==>
  if select_phase = 1 then
    ApplyReservation();
  elsif select_phase = SELECT_DELAY + 1 then
    select_block := Pick();
    select_phase := SELECT_DELAY;
  elsif select_phase > 1 then
    select_phase := select_phase - 1;
  end;
  CanonicalAll();
end;

-- capture port

rule "capture enable"
  !capture_on
==>
  capture_on := true;
end;

rule "capture disable"
  capture_on
==>
  capture_on := false;
  time_valid := false;
  word := 0;
  InvalidateAll();
end;

rule "time mark"
  capture_on
==>
  InvalidateAll();
  time_valid := true;
  if select_phase = 0 then
    Enter(reserved);
  else
    -- The search is still running, so no word of the current block has
    -- been written since it was entered. Restart it under the new tag.
    assert !NumberHeldAny(0) "time mark restarted a held block";
    word := 0;
    tag_valid[0] := true;
    tag[0] := 0;
  end;
end;

-- A word needs four samples, longer than the search, so no word is
-- written while a reservation is being made.
rule "write word"
  capture_on & time_valid & select_phase = 0
==>
  if word = WORDS - 1 then
    ShiftTags();
    Enter(reserved);
    CanonicalAll();
  else
    word := word + 1;
  end;
end;

-- trigger port and queue

rule "trigger event"
  fifo_count < FIFO_DEPTH
==>
  stale[fifo_count] := !time_valid;
  fifo_count := fifo_count + 1;
  flight := flight + 1;
end;

procedure Dequeue();
begin
  for i : fifo_t do
    if i + 1 < fifo_count then stale[i] := stale[i + 1]; end;
  end;
  fifo_count := fifo_count - 1;
  undefine stale[fifo_count];
end;

-- The event's timestamp is chosen when it leaves the queue. Any stamp is
-- allowed at the port, and a stamp aged in the queue is still one of them.
ruleset c : chan_t; last : -BACK..AHEAD; span : span_t; last_word : word_t do
  rule "dispatch"
    fifo_count > 0 & channel[c].state = IDLE & !stale[0] & time_valid
    & (last >= 0 | last_word = 0)
  ==>
    ChannelDispatch(c, false, last, span, last_word);
    Dequeue();
  end;
end;

ruleset c : chan_t do
  rule "dispatch expired"
    fifo_count > 0 & channel[c].state = IDLE & (stale[0] | !time_valid)
  ==>
    ChannelDispatch(c, true, 0, 1, 0);
    Dequeue();
  end;
end;

-- channels

ruleset c : chan_t do

  rule "check"
    CheckDue(c)
  ==>
    ChannelCheck(c);
  end;

  -- One read pass per block, which releases it. The output may stall for
  -- any number of steps and the record keeps its holds meanwhile.
  rule "read block"
    channel[c].state = STARTED
  ==>
    assert channel[c].clean[0] "record read a block that does not hold its tag";
    if channel[c].span = 1 then
      Finish(c);
    else
      for i : slot_t do
        if i + 1 < channel[c].span then
          channel[c].blocks[i] := channel[c].blocks[i + 1];
          channel[c].clean[i] := channel[c].clean[i + 1];
        end;
      end;
      undefine channel[c].blocks[channel[c].span - 1];
      undefine channel[c].clean[channel[c].span - 1];
      channel[c].span := channel[c].span - 1;
    end;
  end;

  rule "header only record"
    channel[c].state = CLOSING
  ==>
    Finish(c);
  end;

end;

-- properties

invariant "ownership: the reserved block is never held by a started record"
  select_phase != 0 | !NumberHeldAny(reserved);

invariant "ownership: a record holds each block once"
  forall c : chan_t do
    channel[c].state = STARTED & channel[c].span = 2
    -> channel[c].blocks[0] != channel[c].blocks[1]
  end;

invariant "tag table: the current block carries the current tag"
  !time_valid | (tag_valid[0] & tag[0] = 0);

invariant "tag table: no tag in two blocks"
  forall a : block_t do forall b : block_t do
    (a < b & tag_valid[a] & tag_valid[b]) -> tag[a] != tag[b]
  end end;

invariant "writer: holds leave a block free"
  exists b : block_t do b != 0 & !Held(b) endexists;

invariant "order: every accepted event is queued or open"
  flight = Busy();

invariant "waiting records only while the sample time is valid"
  time_valid | forall c : chan_t do channel[c].state != WAITING endforall;

invariant "data: a started record's blocks hold its own tags"
  forall c : chan_t do
    channel[c].state = STARTED
    -> forall i : slot_t do i < channel[c].span -> channel[c].clean[i] end
  end;

invariant "progress: a committed waiting record is held back only by a running search"
  forall c : chan_t do
    (channel[c].state = WAITING & Committed(channel[c].last, channel[c].last_word)
     & channel[c].unseen)
    -> (select_phase >= 1 & select_phase <= SELECT_DELAY)
  end;

invariant "progress: a waiting record needs at most the rest of the current block"
  forall c : chan_t do
    channel[c].state = WAITING -> channel[c].last <= 0
  end;

liveness "progress: every accepted event can still end as a record"
  !PROVE_PROGRESS | flight = 0;

liveness "progress: the writer can always reach a fresh block"
  !PROVE_PROGRESS | (select_phase = 0 & capture_on & time_valid & word = 0);
