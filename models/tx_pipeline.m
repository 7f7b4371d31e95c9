-- TX pipeline of one end, one core cycle a step, from the grant (T0) to the
-- lane FIFO write, with the replay SRAM port and the nak-to-replay path. One
-- lane FIFO stands for all 16, which advance together. Acks, naks, timeouts,
-- credit returns and lane FIFO reads are inputs that may come in any cycle.

const
  SEQ_SPACE : 4;
  WINDOW : 3;
  CREDITS : 2;
  FIFO_DEPTH : 4;

  -- rules switched off one at a time to show that the checks catch them
  NO_FREEZE : false;
  READ_UNWRITTEN : false;
  READ_WAITING_T3 : false;
  DROP_STARTED_FRAME : false;

type
  seq_t : 0..SEQ_SPACE-1;
  count_t : 0..WINDOW;
  credit_t : 0..CREDITS;
  width_t : enum { X16, X8 };
  source_t : enum { EMPTY, IDLE, NEW, REPLAYED };

  stage_t : record
    valid : boolean;
    seq : seq_t;
    written : boolean;
  end;

  read_t : record
    valid : boolean;
    seq : seq_t;
  end;

  frame_t : record
    source : source_t;
    seq : seq_t;
    half : 0..1;
  end;

  -- input of one cycle: nothing, an ack or a nak with its ack_seq, or a timeout
  event_t : enum { NONE, ACK, NAK, TIMEOUT };

var
  width : width_t;

  -- T0 to T3
  stage : array [0..3] of stage_t;

  -- replay control and SRAM read path (edges 6 and 7)
  replaying : boolean;
  read_ptr : seq_t;
  replay_armed : boolean;
  replay_from : seq_t;
  read_addr : read_t;
  read_data : read_t;

  -- T4 select and T5 stripe
  select : frame_t;
  stripe : frame_t;

  -- lane FIFO
  fifo_words : 0..FIFO_DEPTH;
  last_word : frame_t;

  -- pointers and tables
  next_seq : seq_t;
  oldest : seq_t;
  written : array [seq_t] of boolean;
  sent_next : seq_t;
  remote : credit_t;

function ahead(base : seq_t; target : seq_t) : count_t;
begin
  return (target + SEQ_SPACE - base) % SEQ_SPACE;
end;

function outstanding() : count_t;
begin
  return ahead(oldest, next_seq);
end;

function empty_frame() : frame_t;
var f : frame_t;
begin
  undefine f;
  f.source := EMPTY;
  return f;
end;

function empty_stage() : stage_t;
var s : stage_t;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function no_read() : read_t;
var r : read_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

-- The replay ends at the oldest frame still held in T0 to T3, written or not.
-- One variant reads every written entry, which takes in a frame written in
-- T3 and held there, and the other runs up to the next seq to grant.

function replay_end() : seq_t;
var
  held : count_t;
begin
  held := 0;
  for i := 0 to 3 do
    if stage[i].valid then
      held := held + 1;
    end;
  end;
  return (next_seq + SEQ_SPACE - held) % SEQ_SPACE;
end;

function readable(s : seq_t) : boolean;
begin
  if READ_UNWRITTEN then
    return s != next_seq;
  elsif READ_WAITING_T3 then
    return written[s] & s != next_seq;
  end;
  return ahead(oldest, s) < ahead(oldest, replay_end());
end;

-- Lane FIFO write of one word: frame boundaries, stripe order and first sends

procedure write_word(f : frame_t);
begin
  assert fifo_words < FIFO_DEPTH "lane FIFO overflow";
  fifo_words := fifo_words + 1;

  if width = X8 then
    if last_word.source != EMPTY & last_word.half = 0 then
      assert f.half = 1 & f.source = last_word.source
             & (f.source = IDLE | f.seq = last_word.seq)
        "frame boundary cut in the lane FIFO";
    else
      assert f.half = 0 "frame boundary cut in the lane FIFO";
    end;
  end;
  last_word := f;

  -- checks at the last word of a frame
  if width = X16 | f.half = 1 then
    switch f.source
    case NEW:
      assert f.seq = sent_next "frame sent twice, or out of order, other than as a replay";
      sent_next := (sent_next + 1) % SEQ_SPACE;
    case REPLAYED:
      if f.seq = sent_next then
        sent_next := (sent_next + 1) % SEQ_SPACE;
      end;
    case IDLE:
    else
      error "empty frame at the lane FIFO";
    end;
  end;
end;

-- Replay read address to the SRAMs, as long as there is an entry to read

procedure issue_read();
begin
  if readable(read_ptr) then
    read_addr.valid := true;
    read_addr.seq := read_ptr;
    read_ptr := (read_ptr + 1) % SEQ_SPACE;
  end;
  if !readable(read_ptr) then
    replaying := false;
    undefine read_ptr;
  end;
end;

-- Start of a replay from seq first: what is not yet on the lanes is dropped

procedure start_replay(first : seq_t);
begin
  replaying := true;
  read_ptr := first;
  replay_armed := true;
  replay_from := first;
  read_addr := no_read();
  read_data := no_read();
  select := empty_frame();
  cover "nak with half a frame in the lane FIFO" stripe.source != EMPTY & stripe.half = 1;
  if stripe.source != EMPTY & (width = X16 | stripe.half = 0 | DROP_STARTED_FRAME) then
    stripe := empty_frame();
  end;
  issue_read();
end;

procedure take_ack(kind : event_t; ack_seq : seq_t);
var
  freed : count_t;
begin
  if kind = TIMEOUT then
    start_replay(oldest);
    return;
  end;

  freed := ahead(oldest, (ack_seq + 1) % SEQ_SPACE);
  if freed > 0 then
    for i : seq_t do
      if ahead(oldest, i) < freed then
        written[i] := false;
      end;
    end;
    if replaying & ahead(oldest, read_ptr) < freed then
      read_ptr := (ack_seq + 1) % SEQ_SPACE;
    end;
    oldest := (ack_seq + 1) % SEQ_SPACE;
    replay_armed := false;
    undefine replay_from;
  end;

  if kind = NAK & outstanding() > 0 then
    cover "nak repeated during its replay" replay_armed & replay_from = oldest;
    if !replay_armed | replay_from != oldest then
      cover "nak with a frame in T0" stage[0].valid;
      cover "nak with a frame in T1" stage[1].valid;
      cover "nak with a frame in T2" stage[2].valid;
      cover "nak with an unwritten frame in T3" stage[3].valid & !stage[3].written;
      cover "nak with a written frame held in T3" stage[3].valid & stage[3].written;
      cover "nak with a new frame in T4" select.source = NEW;
      cover "nak with a new frame in T5" stripe.source = NEW;
      cover "nak during a replay" replaying | read_addr.valid | read_data.valid;
      start_replay(oldest);
    end;
  end;
end;

-- One core cycle

procedure cycle(kind : event_t; ack_seq : seq_t; grant : boolean; credit : boolean;
                lane_read : boolean);
var
  port_busy : boolean;
  frozen : boolean;
begin
  -- tx_clk side of the lane FIFO
  if lane_read & fifo_words > 0 then
    fifo_words := fifo_words - 1;
  end;

  if credit then
    remote := remote + 1;
  end;

  -- the read address presented at the SRAMs takes the port for this cycle
  port_busy := read_addr.valid;
  frozen := !NO_FREEZE & (replaying | read_addr.valid);

  -- T3 write at address seq
  if stage[3].valid & !stage[3].written & !port_busy then
    assert !written[stage[3].seq] "replay entry overwritten while unacked";
    written[stage[3].seq] := true;
    stage[3].written := true;
  end;

  -- T5 to the lane FIFO, one word a lane a cycle
  if stripe.source != EMPTY & fifo_words < FIFO_DEPTH then
    write_word(stripe);
    if width = X8 & stripe.half = 0 then
      stripe.half := 1;
    else
      stripe := empty_frame();
    end;
  end;

  -- T4 to T5
  if stripe.source = EMPTY & select.source != EMPTY then
    stripe := select;
    stripe.half := 0;
    select := empty_frame();
  end;

  -- T4 select: replayed frame, else new frame, else idle
  if select.source = EMPTY then
    if read_data.valid then
      select.source := REPLAYED;
      select.seq := read_data.seq;
      read_data := no_read();
    elsif stage[3].valid & (stage[3].written | NO_FREEZE) & !frozen then
      select.source := NEW;
      select.seq := stage[3].seq;
      stage[3] := empty_stage();
    else
      select.source := IDLE;
    end;
    select.half := 0;
  end;

  -- replay read data and read address
  -- an entry freed by an ack while its read was on the way still holds its
  -- frame, which the far end discards
  if read_addr.valid & !read_data.valid then
    assert written[read_addr.seq] | ahead(oldest, read_addr.seq) >= outstanding()
      "replay read of an unwritten entry";
    read_data := read_addr;
    read_addr := no_read();
  end;
  if replaying & !read_addr.valid then
    issue_read();
  end;

  -- T0 to T3 advance unless frozen
  if !frozen then
    for i := 3 to 1 by -1 do
      if !stage[i].valid then
        stage[i] := stage[i - 1];
        stage[i].written := false;
        stage[i - 1] := empty_stage();
      end;
    end;
  end;

  -- T0 grant: credit check, decrement and seq
  if grant & !frozen & !stage[0].valid & outstanding() < WINDOW then
    assert remote > 0 "grant without a credit";
    remote := remote - 1;
    stage[0].valid := true;
    stage[0].seq := next_seq;
    stage[0].written := false;
    next_seq := (next_seq + 1) % SEQ_SPACE;
  end;

  -- ack fields decoded at edge 5 act at edge 6
  if kind != NONE then
    take_ack(kind, ack_seq);
  end;
end;

ruleset w : width_t do
  startstate "link up"
  begin
    width := w;
    for i := 0 to 3 do
      stage[i] := empty_stage();
    end;
    replaying := false;
    undefine read_ptr;
    replay_armed := false;
    undefine replay_from;
    read_addr := no_read();
    read_data := no_read();
    select := empty_frame();
    stripe := empty_frame();
    fifo_words := 0;
    last_word := empty_frame();
    next_seq := 0;
    oldest := 0;
    for s : seq_t do
      written[s] := false;
    end;
    sent_next := 0;
    remote := CREDITS;
  end;
end;

-- An ack or nak names a frame that has been on the lanes, and a credit comes
-- back only for a slot that was granted

ruleset kind : event_t; ack_seq : seq_t; grant : boolean; credit : boolean; lane_read : boolean do
  rule "core cycle"
    (kind = NONE | kind = TIMEOUT -> ack_seq = 0)
    & (kind = ACK | kind = NAK -> ahead(oldest, (ack_seq + 1) % SEQ_SPACE) <= ahead(oldest, sent_next))
    & (kind = TIMEOUT -> outstanding() > 0)
    & (grant -> remote > 0)
    & (credit -> remote < CREDITS)
  ==>
  begin
    cycle(kind, ack_seq, grant, credit, lane_read);
  end;
end;

-- Properties

invariant "credit count within its range"
  remote >= 0 & remote <= CREDITS;

invariant "granted frames within the window"
  outstanding() <= WINDOW;

liveness "every granted frame reaches the lanes"
  sent_next = next_seq;
