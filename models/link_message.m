-- Two link ends at frame level over lanes that drop and corrupt frames. In
-- each frame time both ends take a frame off the lanes and send one, and the
-- fabric, faults, timers and a core reset act in between. Once faults stop,
-- every state must still reach a quiet link with every message delivered,
-- and no end may keep entering training without an outside cause.

const
  SEQ_SPACE : 4;
  WINDOW : 3;
  CLASSES : 2;
  CREDITS : 2;
  RETURN_MAX : 1;
  MESSAGES : 2;
  FAULTS : 2;
  RESETS : 1;
  ALIGNED_FRAMES : 1;
  LOOP_BOUND : 3;

  -- Frames on the lanes between the select and stripe stages and the far
  -- end's receiver, and whether the ends offer messages. The link_training
  -- run of models/model.mk sets a longer lane and no messages.
  LANE_FRAMES : 1;
  WIRE : LANE_FRAMES - 1;
  TRAFFIC : true;

  -- rules switched off one at a time to show that the checks catch them
  STALE_ACK : false;
  NO_NAK_IGNORE : false;
  NO_CREDIT_ONLY : false;
  NO_RESTART : false;
  NO_TRAINING_TAIL : false;
  NO_RESTART_ECHO : false;
  NO_EPOCH : false;
  LANE0_FLAGS : false;

type
  end_t : scalarset(2);
  class_t : 0..CLASSES-1;
  seq_t : 0..SEQ_SPACE-1;
  count_t : 0..WINDOW;
  credit_t : 0..CREDITS;
  return_t : 0..RETURN_MAX;
  message_t : 0..MESSAGES-1;
  lane_t : 0..LANE_FRAMES-1;
  total_t : 0..MESSAGES;
  last_t : -1..MESSAGES-1;

  frame_kind_t : enum { NO_FRAME, IDLE, SEQUENCED, TRAINING, CORRUPT };
  ack_kind_t : enum { ACK_NONE, ACK, NAK };

  -- WAIT is up but not yet heard from the far end, so its training tail is ignored
  link_t : enum { UP, TRAIN, WAIT };

  slot_t : record
    full : boolean;
    class : class_t;
    id : message_t;
  end;

  frame_t : record
    kind : frame_kind_t;
    seq : seq_t;
    ack_kind : ack_kind_t;
    ack_seq : seq_t;
    credit : array [class_t] of return_t;
    slot : slot_t;
    restart : boolean;
    aligned : boolean;
    epoch : boolean;
    echo : boolean;
    agree : boolean;
  end;

  stored_t : record
    credit : array [class_t] of return_t;
    slot : slot_t;
    ack_kind : ack_kind_t;
    ack_seq : seq_t;
  end;

  end_state_t : record
    -- training
    link : link_t;
    restart : boolean;
    cleared : boolean;
    rx_aligned : boolean;
    got_aligned : boolean;
    sent_aligned : 0..ALIGNED_FRAMES;
    train_epoch : boolean;
    echo : boolean;

    -- transmitter
    next_seq : seq_t;
    oldest : seq_t;
    replaying : boolean;
    replay_ptr : seq_t;
    replay_armed : boolean;
    replay_from : seq_t;
    heard_ack : boolean;
    buffer : array [seq_t] of stored_t;
    remote : array [class_t] of credit_t;
    returns : array [class_t] of credit_t;
    pipe : frame_t;
    lanes : array [lane_t] of frame_t;

    -- receiver
    expected : seq_t;
    rx_ack : ack_kind_t;
    queue : array [class_t] of credit_t;

    -- fabric and scoreboard
    offered : array [class_t] of total_t;
    granted : array [class_t] of total_t;
    lost_below : array [class_t] of total_t;
    delivered : array [class_t] of last_t;
    epoch : 0..RESETS;
  end;

var
  ends : array [end_t] of end_state_t;
  faults : 0..FAULTS;
  resets : 0..RESETS;
  calm : boolean;
  entries : 0..LOOP_BOUND+1;

function far(e : end_t) : end_t;
begin
  for x : end_t do
    if x != e then
      return x;
    end;
  end;
  error "an end without a far end";
end;

function outstanding(e : end_t) : count_t;
begin
  return (ends[e].next_seq + SEQ_SPACE - ends[e].oldest) % SEQ_SPACE;
end;

function no_frame() : frame_t;
var f : frame_t;
begin
  undefine f;
  f.kind := NO_FRAME;
  return f;
end;

function idle_frame(e : end_t) : frame_t;
var f : frame_t;
begin
  undefine f;
  f.kind := IDLE;
  f.ack_kind := ends[e].rx_ack;
  if f.ack_kind != ACK_NONE then
    f.ack_seq := (ends[e].expected + SEQ_SPACE - 1) % SEQ_SPACE;
  end;
  for c : class_t do
    f.credit[c] := 0;
  end;
  return f;
end;

-- Link state cleared by a restart

procedure clear_link(e : end_t);
begin
  alias s : ends[e] do
    s.next_seq := 0;
    s.oldest := 0;
    s.replaying := false;
    undefine s.replay_ptr;
    s.replay_armed := false;
    undefine s.replay_from;
    s.heard_ack := false;
    undefine s.buffer;
    s.expected := 0;
    s.rx_ack := ACK_NONE;
    s.cleared := true;
    for c : class_t do
      s.remote[c] := 0;
      s.returns[c] := CREDITS - s.queue[c];
      s.lost_below[c] := s.granted[c];
    end;
  end;
end;

procedure start_replay(e : end_t);
begin
  alias s : ends[e] do
    s.replaying := true;
    s.replay_ptr := s.oldest;
    s.replay_armed := true;
    s.replay_from := s.oldest;
    if s.pipe.kind != NO_FRAME then
      s.pipe := no_frame();
    end;
  end;
end;

-- Ack fields of an accepted frame

procedure take_ack(e : end_t; f : frame_t);
var
  freed : seq_t;
  behind : seq_t;
begin
  alias s : ends[e] do
    if f.ack_kind = ACK_NONE then
      assert !s.heard_ack "ack_kind none after an ack";
      return;
    end;
    s.heard_ack := true;

    freed := (f.ack_seq + 1 + SEQ_SPACE - s.oldest) % SEQ_SPACE;
    assert freed <= outstanding(e) "ack outside the transmit window";

    if freed > 0 then
      assert ends[far(e)].epoch != s.epoch
             | (ends[far(e)].expected + SEQ_SPACE - s.oldest) % SEQ_SPACE >= freed
        "frame freed before the far end accepted it";
      for i : seq_t do
        if i < freed then
          undefine s.buffer[(s.oldest + i) % SEQ_SPACE];
        end;
      end;
      if s.replaying then
        behind := (s.replay_ptr + SEQ_SPACE - s.oldest) % SEQ_SPACE;
      end;
      s.oldest := (s.oldest + freed) % SEQ_SPACE;
      s.replay_armed := false;
      undefine s.replay_from;
      if s.replaying then
        if behind < freed then
          s.replay_ptr := s.oldest;
        end;
        if s.replay_ptr = s.next_seq then
          s.replaying := false;
          undefine s.replay_ptr;
        end;
      end;
    end;

    if f.ack_kind = NAK & outstanding(e) > 0 then
      cover "nak repeated during its replay" s.replay_armed & s.replaying;
      if NO_NAK_IGNORE | !s.replay_armed then
        start_replay(e);
      end;
    end;
  end;
end;

-- Receiver

procedure deliver(e : end_t; slot : slot_t);
begin
  alias s : ends[e] do
    assert s.queue[slot.class] < CREDITS "RX queue overrun";
    assert slot.id > s.delivered[slot.class] "message duplicated or out of order";
    assert slot.id = s.delivered[slot.class] + 1
           | slot.id <= ends[far(e)].lost_below[slot.class]
      "message lost without a restart";
    s.delivered[slot.class] := slot.id;
    s.queue[slot.class] := s.queue[slot.class] + 1;
  end;
end;

procedure receive_ordinary(e : end_t; f : frame_t);
begin
  alias s : ends[e] do
    switch f.kind
    case CORRUPT:
      s.rx_ack := NAK;

    case IDLE:
      take_ack(e, f);

    case SEQUENCED:
      if f.seq = s.expected then
        if f.slot.full then
          deliver(e, f.slot);
        end;
        for c : class_t do
          assert s.remote[c] + f.credit[c] <= CREDITS "credit return beyond the queue size";
          s.remote[c] := s.remote[c] + f.credit[c];
        end;
        s.expected := (s.expected + 1) % SEQ_SPACE;
        s.rx_ack := ACK;
        take_ack(e, f);
      else
        cover "replayed frame behind the expected seq" (s.expected + SEQ_SPACE - f.seq) % SEQ_SPACE <= WINDOW - 1 & s.rx_ack = ACK;
        s.rx_ack := NAK;
      end;

    else
      error "unexpected frame for the receiver";
    end;
  end;
end;

procedure enter_training(e : end_t);
begin
  alias s : ends[e] do
    s.link := TRAIN;
    s.rx_aligned := false;
    s.got_aligned := false;
    s.sent_aligned := 0;
    s.train_epoch := !s.train_epoch;
    s.pipe := no_frame();
  end;
end;

-- Entries on a received training frame are counted once faults have
-- stopped, because only then is there no outside cause left.

procedure enter_on_frame(e : end_t);
begin
  enter_training(e);
  if calm & entries <= LOOP_BOUND then
    entries := entries + 1;
  end;
end;

-- An end clears once per restart, until it hears the far end with an
-- ordinary frame or its link-up timer expires. When it clears for the far
-- end's restart it sends restart = 1 itself until it leaves training, and an
-- end that sends restart = 1 leaves training only on aligned frames that
-- carry it. Aligned frames sent before the far end cleared would otherwise
-- let the restarting end come up too early.
--
-- The echo follows the epoch of every training frame whose markers agree,
-- and each change of it starts the count of aligned frames sent again. Only
-- a frame that echoes our own epoch counts towards leaving, and never the
-- frame that sent us into training.

procedure take_training(e : end_t; f : frame_t; entering : boolean);
begin
  alias s : ends[e] do
    s.rx_aligned := true;
    if f.agree & f.epoch != s.echo then
      s.echo := f.epoch;
      if !NO_EPOCH then
        s.sent_aligned := 0;
      end;
    end;
    if f.aligned & (f.restart | !s.restart | NO_RESTART_ECHO)
       & (NO_EPOCH | !entering & f.agree & f.echo = s.train_epoch) then
      s.got_aligned := true;
    end;
    if f.restart & !s.cleared & !NO_RESTART then
      assert resets > 0 "restart without a core reset";
      clear_link(e);
      s.epoch := ends[far(e)].epoch;
      if !NO_RESTART_ECHO then
        s.restart := true;
      end;
    end;
  end;
end;

procedure receive(e : end_t; f : frame_t);
begin
  alias s : ends[e] do
    switch s.link
    case TRAIN:
      switch f.kind
      case TRAINING:
        take_training(e, f, false);
      case IDLE, SEQUENCED, CORRUPT:
        cover "sequenced frame lost to training" f.kind = SEQUENCED;
      case NO_FRAME:
      else
        error "unexpected frame in training";
      end;

    case WAIT:
      switch f.kind
      case TRAINING:
        cover "training frame before the far end is heard" true;
        if NO_TRAINING_TAIL then
          enter_on_frame(e);
          take_training(e, f, true);
        end;
      case IDLE, SEQUENCED:
        s.link := UP;
        s.cleared := false;
        receive_ordinary(e, f);
      case CORRUPT:
        receive_ordinary(e, f);
      case NO_FRAME:
      else
        error "unexpected frame before the far end is heard";
      end;

    case UP:
      switch f.kind
      case TRAINING:
        enter_on_frame(e);
        take_training(e, f, true);
      case IDLE, SEQUENCED, CORRUPT:
        receive_ordinary(e, f);
      case NO_FRAME:
      else
        error "unexpected frame while up";
      end;

    else
      error "unknown link state";
    end;
  end;
end;

-- Transmitter

function eligible(e : end_t; c : class_t) : boolean;
begin
  return ends[e].granted[c] < ends[e].offered[c] & ends[e].remote[c] > 0;
end;

function returns_waiting(e : end_t) : boolean;
begin
  for c : class_t do
    if ends[e].returns[c] > 0 then
      return true;
    end;
  end;
  return false;
end;

function transmit(e : end_t) : frame_t;
var
  f : frame_t;
  chosen : class_t;
  payload : boolean;
begin
  alias s : ends[e] do
    if s.link = TRAIN & s.rx_aligned & s.got_aligned & s.sent_aligned = ALIGNED_FRAMES then
      s.restart := false;
      s.link := WAIT;
    end;

    if s.link = TRAIN then
      undefine f;
      f.kind := TRAINING;
      f.restart := s.restart;
      f.aligned := s.rx_aligned;
      f.epoch := s.train_epoch;
      f.echo := s.echo;
      f.agree := true;
      if s.rx_aligned & s.sent_aligned < ALIGNED_FRAMES then
        s.sent_aligned := s.sent_aligned + 1;
      end;
      return f;
    end;

    -- replayed frame with the current ack fields
    if s.replaying then
      f := idle_frame(e);
      f.kind := SEQUENCED;
      f.seq := s.replay_ptr;
      f.credit := s.buffer[f.seq].credit;
      f.slot := s.buffer[f.seq].slot;
      if STALE_ACK then
        f.ack_kind := s.buffer[f.seq].ack_kind;
        undefine f.ack_seq;
        if f.ack_kind != ACK_NONE then
          f.ack_seq := s.buffer[f.seq].ack_seq;
        end;
      end;
      s.replay_ptr := (s.replay_ptr + 1) % SEQ_SPACE;
      if s.replay_ptr = s.next_seq then
        s.replaying := false;
        undefine s.replay_ptr;
      end;
      return f;
    end;

    if outstanding(e) = WINDOW then
      return idle_frame(e);
    end;

    -- new frame: one slot of the lowest class with a message and a credit
    payload := false;
    for c : class_t do
      if !payload & eligible(e, c) then
        chosen := c;
        payload := true;
      end;
    end;
    if !payload & (NO_CREDIT_ONLY | !returns_waiting(e)) then
      return idle_frame(e);
    end;
    cover "credit-only frame" !payload | NO_CREDIT_ONLY;

    f := idle_frame(e);
    f.kind := SEQUENCED;
    f.seq := s.next_seq;
    f.slot.full := payload;
    if payload then
      f.slot.class := chosen;
      f.slot.id := s.granted[chosen];
      s.granted[chosen] := s.granted[chosen] + 1;
      s.remote[chosen] := s.remote[chosen] - 1;
    end;
    for c : class_t do
      cover "credit return left for the next frame" s.returns[c] > RETURN_MAX | NO_CREDIT_ONLY;
      if s.returns[c] > RETURN_MAX then
        f.credit[c] := RETURN_MAX;
      else
        f.credit[c] := s.returns[c];
      end;
      s.returns[c] := s.returns[c] - f.credit[c];
    end;

    s.buffer[f.seq].credit := f.credit;
    s.buffer[f.seq].slot := f.slot;
    if STALE_ACK then
      s.buffer[f.seq].ack_kind := f.ack_kind;
      if f.ack_kind != ACK_NONE then
        s.buffer[f.seq].ack_seq := f.ack_seq;
      end;
    end;
    s.next_seq := (s.next_seq + 1) % SEQ_SPACE;
    return f;
  end;
end;

-- Replay timeout in calm running: only once nothing in flight could still
-- free a frame, which stands for a timeout longer than the round trip

function frees(e : end_t; f : frame_t) : boolean;
begin
  return (f.kind = IDLE | f.kind = SEQUENCED) & f.ack_kind != ACK_NONE
         & (f.ack_seq + 1) % SEQ_SPACE != ends[e].oldest;
end;

function settled(e : end_t) : boolean;
begin
  for x : end_t do
    if ends[x].pipe.kind = SEQUENCED then
      return false;
    end;
    for l : lane_t do
      if ends[x].lanes[l].kind = SEQUENCED then
        return false;
      end;
    end;
  end;
  alias r : ends[far(e)] do
    if r.rx_ack != ACK_NONE & r.expected != ends[e].oldest then
      return false;
    end;
    for l : lane_t do
      if frees(e, r.lanes[l]) then
        return false;
      end;
    end;
    return !frees(e, r.pipe);
  end;
end;

-- The link-up timer matters only when the far end waits in training for
-- aligned frames that we no longer send. Otherwise the far end's ordinary
-- frames, which follow its training tail, take us up well before it expires.

function far_waits(e : end_t) : boolean;
begin
  alias r : ends[far(e)] do
    for l : lane_t do
      if ends[e].lanes[l].kind = TRAINING then
        return false;
      end;
    end;
    return r.link = TRAIN & !r.got_aligned
           & ends[e].pipe.kind != TRAINING;
  end;
end;

-- Scoreboard

function quiet() : boolean;
begin
  for e : end_t do
    alias s : ends[e] do
      if s.link != UP | s.replaying | outstanding(e) > 0 then
        return false;
      end;
      for c : class_t do
        if s.granted[c] != s.offered[c] | s.queue[c] > 0 | s.returns[c] > 0
           | s.remote[c] != CREDITS then
          return false;
        end;
        if ends[far(e)].delivered[c] != s.offered[c] - 1 & s.offered[c] > s.lost_below[c] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

ruleset first : total_t do
startstate "link up"
begin
  undefine ends;
  for e : end_t do
    alias s : ends[e] do
      s.link := UP;
      s.restart := false;
      s.rx_aligned := true;
      s.got_aligned := true;
      s.sent_aligned := ALIGNED_FRAMES;
      for c : class_t do
        s.queue[c] := 0;
        s.granted[c] := 0;
        s.delivered[c] := -1;
      end;
      if TRAFFIC then
        s.offered[0] := first;
        s.offered[1] := MESSAGES - first;
      else
        s.offered[0] := 0;
        s.offered[1] := 0;
      end;
      clear_link(e);
      s.cleared := false;
      for c : class_t do
        s.remote[c] := CREDITS;
        s.returns[c] := 0;
      end;
      s.pipe := no_frame();
      for l : lane_t do
        s.lanes[l] := no_frame();
      end;
      s.epoch := 0;
      s.train_epoch := false;
      s.echo := false;
    end;
  end;
  faults := 0;
  resets := 0;
  calm := false;
  entries := 0;
end;
end;

rule "frame time"
  true
==>
var
  incoming : array [end_t] of frame_t;
begin
  if calm then
    for e : end_t do
      for c : class_t do
        ends[e].returns[c] := ends[e].returns[c] + ends[e].queue[c];
        ends[e].queue[c] := 0;
      end;
      if ends[e].link != TRAIN & outstanding(e) > 0 & !ends[e].replaying & settled(e) then
        start_replay(e);
      end;
    end;
  end;

  for e : end_t do
    incoming[e] := ends[far(e)].lanes[WIRE];
  end;
  for e : end_t do
    receive(e, incoming[e]);
  end;
  for e : end_t do
    for l : lane_t do
      if l > 0 then
        ends[e].lanes[LANE_FRAMES-l] := ends[e].lanes[WIRE-l];
      end;
    end;
    ends[e].lanes[0] := ends[e].pipe;
    ends[e].pipe := transmit(e);
  end;
end;

-- Fabric, which takes every slot at once in calm running

ruleset e : end_t; c : class_t do
  rule "fabric takes a slot"
    !calm & ends[e].queue[c] > 0
  ==>
  begin
    ends[e].queue[c] := ends[e].queue[c] - 1;
    assert ends[e].returns[c] < CREDITS "more credits waiting than queue slots";
    ends[e].returns[c] := ends[e].returns[c] + 1;
  end;
end;

-- Timers. A timeout before the link has settled counts as a fault.

ruleset e : end_t do
  rule "replay timeout"
    !calm & ends[e].link != TRAIN & outstanding(e) > 0
    & (!ends[e].replaying & settled(e) | faults < FAULTS)
  ==>
  begin
    if ends[e].replaying | !settled(e) then
      faults := faults + 1;
    end;
    cover "timeout with the replay armed" ends[e].replay_armed;
    start_replay(e);
  end;

  -- 1024 core cycles up without an ordinary frame from the far end
  rule "link-up timer"
    ends[e].link = WAIT & far_waits(e)
  ==>
  begin
    ends[e].link := UP;
    ends[e].cleared := false;
  end;
end;

-- Faults

ruleset e : end_t do
  rule "frame dropped"
    !calm & faults < FAULTS & ends[e].lanes[WIRE].kind != NO_FRAME & ends[e].lanes[WIRE].kind != CORRUPT
  ==>
  begin
    faults := faults + 1;
    ends[e].lanes[WIRE] := no_frame();
  end;

  rule "frame corrupted"
    !calm & faults < FAULTS & (ends[e].lanes[WIRE].kind = IDLE | ends[e].lanes[WIRE].kind = SEQUENCED)
  ==>
  begin
    faults := faults + 1;
    undefine ends[e].lanes[WIRE];
    ends[e].lanes[WIRE].kind := CORRUPT;
  end;

  rule "core reset"
    !calm & faults < FAULTS & resets < RESETS
  ==>
  begin
    faults := faults + 1;
    resets := resets + 1;
    alias s : ends[e] do
      enter_training(e);
      s.restart := true;
      for c : class_t do
        s.queue[c] := 0;
        s.lost_below[c] := s.offered[c];
        s.granted[c] := s.offered[c];
      end;
      clear_link(e);
      s.epoch := resets;
      s.train_epoch := false;
      s.echo := false;
    end;
  end;

  -- lane or tx_clk reset, which retrains without restart and empties the lane
  -- FIFOs. The tail variant leaves it out so that it ends within the time limit.
  rule "retrain"
    !calm & faults < FAULTS & ends[e].link != TRAIN & !NO_TRAINING_TAIL
  ==>
  begin
    faults := faults + 1;
    enter_training(e);
    ends[e].lanes[WIRE] := no_frame();
  end;
end;

-- One marker of a training frame with one bit flipped. With the flags of all
-- markers a flipped restart or aligned bit reads 0 and a flipped epoch or
-- echo bit makes the markers disagree. With lane 0's alone (LANE0_FLAGS) a
-- flipped bit of lane 0 reads inverted.

ruleset e : end_t; field : 0..2 do
  rule "marker bit flipped"
    !calm & faults < FAULTS & ends[e].lanes[WIRE].kind = TRAINING
  ==>
  begin
    faults := faults + 1;
    alias f : ends[e].lanes[WIRE] do
      switch field
      case 0:
        f.restart := LANE0_FLAGS & !f.restart;
      case 1:
        f.aligned := LANE0_FLAGS & !f.aligned;
      else
        if LANE0_FLAGS then
          f.echo := !f.echo;
        else
          f.agree := false;
        end;
      end;
    end;
  end;
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
  faults := 0;
end;

-- Properties

invariant "no training loop without an outside cause"
  entries <= LOOP_BOUND;

invariant "remote credits within the far end's free slots"
  forall e : end_t do
    forall c : class_t do
      ends[e].remote[c] + ends[far(e)].queue[c] <= CREDITS
    end
  end;

liveness "every message delivered and the link quiet"
  calm -> quiet();
