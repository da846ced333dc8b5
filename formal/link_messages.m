-- Message model of the link layer: two ends over in-order channels that corrupt halves

const
  SEQ_MOD    : 4;      -- sequence numbers wrap at 4 (1024 in the design)
  BEHIND_MAX : 2;      -- half the sequence space, as 512 of 1024
  BUF_SIZE   : 2;      -- retry buffer in flits, indexed by seq mod BUF_SIZE
  CHAN_DEPTH : 2;      -- flits in flight in each direction
  MSG_COUNT  : 3;      -- sequenced flits offered by each transaction layer
  FAULT_MAX  : 2;      -- corrupted halves and resets over a run
  RESET_MAX  : 1;      -- link resets of either end after power-on
  LATE_MAX   : 0;      -- flits sent before a reset that arrive after it
  REPLAY_CAP : 7;

type
  node_t  : scalarset(2);
  seq_t   : 0..SEQ_MOD-1;
  dist_t  : 0..SEQ_MOD-1;
  tag_t   : 0..3;
  id_t    : 0..MSG_COUNT-1;
  last_t  : -1..MSG_COUNT-1;
  count_t : 0..MSG_COUNT;
  depth_t : 0..CHAN_DEPTH;
  half_t  : 0..1;
  kind_t  : enum { INIT, CONTROL, SEQUENCED };
  link_t  : enum { DOWN, UP };
  fec_t   : enum { CLEAN, CORRECTED, UNCORRECTABLE };

  flit_t : record
    kind      : kind_t;
    init_ack  : boolean;
    seq       : seq_t;
    ack       : seq_t;
    req_valid : boolean;
    req_seq   : seq_t;
    req_tag   : tag_t;
    id        : id_t;    -- payload: slots and credit returns of one flit
  end;

  channel_t : record
    count : depth_t;
    slot  : array [0..CHAN_DEPTH-1] of flit_t;
  end;

  end_t : record
    link          : link_t;
    init_seen     : boolean;
    offered       : count_t;
    next          : seq_t;
    acked         : seq_t;
    buffer        : array [0..BUF_SIZE-1] of id_t;
    replaying     : boolean;
    replay_seq    : seq_t;
    tag_acted     : tag_t;
    last_ack_sent : seq_t;
    consecutive   : 0..REPLAY_CAP;
    expected      : seq_t;
    half0_done    : boolean;
    req_valid     : boolean;
    req_seq       : seq_t;
    req_tag       : tag_t;
    header_due    : boolean;     -- a header must go out even if the acknowledgment is unchanged
  end;

  -- what the receiving end has handed over, per direction
  score_t : record
    last      : last_t;
    half_open : boolean;
    lost      : array [id_t] of boolean;   -- discarded unacknowledged at a restart
  end;

var
  link   : array [node_t] of end_t;
  chan   : array [node_t] of channel_t;    -- chan[n] carries flits sent by n
  score  : array [node_t] of score_t;      -- score[n] follows flits sent by n
  faults : 0..FAULT_MAX;
  resets : 0..RESET_MAX;

-- Sequence arithmetic

function dist(a : seq_t; b : seq_t) : dist_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function other(n : node_t) : node_t;
begin
  for m : node_t do
    if m != n then
      return m;
    endif;
  endfor;
  error "no other end";
end;

function bump(a : seq_t) : seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function ones(a : boolean; b : boolean; c : boolean; d : boolean) : 0..4;
var k : 0..4;
begin
  k := 0;
  if a then k := k + 1; endif;
  if b then k := k + 1; endif;
  if c then k := k + 1; endif;
  if d then k := k + 1; endif;
  return k;
end;

-- Channels

procedure push(n : node_t; f : flit_t);
begin
  assert chan[n].count < CHAN_DEPTH "channel overflow";
  chan[n].slot[chan[n].count] := f;
  chan[n].count := chan[n].count + 1;
end;

procedure pop(n : node_t);
begin
  for i : 0..CHAN_DEPTH-2 do
    if i + 1 < chan[n].count then
      chan[n].slot[i] := chan[n].slot[i + 1];
    endif;
  endfor;
  chan[n].count := chan[n].count - 1;
  undefine chan[n].slot[chan[n].count];
end;

-- Scoreboard

procedure deliver(src : node_t; id : id_t; half : half_t);
begin
  alias s : score[src] do
    -- the transaction layers start again after a restart, so nothing from before it arrives
    assert !s.lost[id] "a flit discarded at a restart delivered after it";
    if half = 0 then
      assert id > s.last "half 0 delivered twice or out of order";
      for i : id_t do
        if i > s.last & i < id then
          assert s.lost[i] "a flit was skipped without a reset";
        endif;
      endfor;
      if s.half_open then
        assert s.lost[s.last] "half 1 was skipped without a reset";
      endif;
      s.last := id;
      s.half_open := true;
    else
      assert s.half_open & s.last = id "half 1 delivered without its half 0";
      s.half_open := false;
    endif;
  endalias;
end;

function delivered(src : node_t; id : id_t) : boolean;
begin
  return score[src].last > id | (score[src].last = id & !score[src].half_open);
end;

-- Transmitter

procedure discard(n : node_t);
var s : seq_t;
begin
  s := link[n].acked;
  for k : 0..BUF_SIZE-1 do
    if k < dist(link[n].next, link[n].acked) then
      score[n].lost[link[n].buffer[s % BUF_SIZE]] := true;
      s := bump(s);
    endif;
  endfor;
end;

procedure fill_header(n : node_t; var f : flit_t);
begin
  f.ack := link[n].expected;
  f.req_valid := link[n].req_valid;
  if link[n].req_valid then
    f.req_seq := link[n].req_seq;
    f.req_tag := link[n].req_tag;
  endif;
  link[n].last_ack_sent := link[n].expected;
  link[n].header_due := false;
end;

procedure take_ack(n : node_t; a : seq_t);
var s : seq_t;
var old : seq_t;
begin
  alias t : link[n] do
    if dist(a, t.acked) > dist(t.next, t.acked) then
      error "acknowledgment outside the window";
    endif;
    if a != t.acked then
      old := t.acked;
      s := t.acked;
      for k : 0..BUF_SIZE-1 do
        if k < dist(a, old) then
          assert delivered(n, t.buffer[s % BUF_SIZE]) "flit acknowledged before delivery";
          undefine t.buffer[s % BUF_SIZE];
          s := bump(s);
        endif;
      endfor;
      t.acked := a;
      t.consecutive := 0;
      if t.replaying then
        if dist(t.replay_seq, old) < dist(a, old) then
          cover "acknowledgment passes the replay pointer" true;
          t.replay_seq := a;
        endif;
        if t.replay_seq = t.next then
          t.replaying := false;
          undefine t.replay_seq;
        endif;
      endif;
    endif;
  endalias;
end;

procedure start_replay(n : node_t; r : seq_t);
begin
  alias t : link[n] do
    t.replaying := true;
    t.replay_seq := r;
    if t.consecutive < REPLAY_CAP then
      t.consecutive := t.consecutive + 1;
    endif;
  endalias;
end;

procedure take_request(n : node_t; r : seq_t; tag : tag_t);
begin
  alias t : link[n] do
    if tag != t.tag_acted then
      t.tag_acted := tag;
      if dist(r, t.acked) > dist(t.next, t.acked) then
        error "replay request outside the window";
      endif;
      take_ack(n, r);
      if r != t.next then
        if t.replaying then
          cover "request restarts a replay" true;
        endif;
        start_replay(n, r);
      else
        cover "request names the next new flit" true;
        t.replaying := false;
        undefine t.replay_seq;
      endif;
    endif;
  endalias;
end;

-- Receiver

procedure request(n : node_t);
begin
  alias r : link[n] do
    r.req_valid := true;
    r.req_seq := r.expected;
    r.req_tag := (r.req_tag + 1) % 4;
    r.header_due := true;
  endalias;
end;

procedure restart(n : node_t);
begin
  alias t : link[n] do
    discard(n);
    t.next := 0;
    t.acked := 0;
    undefine t.buffer;
    t.replaying := false;
    undefine t.replay_seq;
    t.tag_acted := 0;
    t.last_ack_sent := 0;
    t.consecutive := 0;
    t.expected := 0;
    t.half0_done := false;
    t.req_valid := false;
    undefine t.req_seq;
    t.req_tag := 0;
    t.header_due := false;
  endalias;
end;

procedure take(n : node_t; f : flit_t; bad0 : boolean; bad1 : boolean; var failed : boolean);
var src : node_t;
begin
  src := other(n);
  failed := false;

  -- a failed half 0 leaves nothing in the flit that can be trusted
  if bad0 then
    failed := true;
    return;
  endif;

  alias r : link[n] do
    switch f.kind
    case INIT:
      if r.link = UP & f.init_ack then
        -- the far end is still down and waits for a control or sequenced flit
        cover "up end answers an initialization flit" true;
        r.header_due := true;
      else
        restart(n);
        if r.link = DOWN then
          r.init_seen := true;
          if f.init_ack then
            r.link := UP;
          endif;
        else
          r.link := DOWN;
          r.init_seen := true;
        endif;
      endif;

    case CONTROL, SEQUENCED:
      -- sent by a far end that has not yet seen our reset
      if r.link = DOWN & !r.init_seen then
        cover "end in reset drops a flit from before it" true;
        return;
      endif;
      if r.link = DOWN then
        r.link := UP;
      endif;

      take_ack(n, f.ack);
      if f.req_valid then
        take_request(n, f.req_seq, f.req_tag);
      endif;

      if f.kind = SEQUENCED then
        if f.seq = r.expected then
          if r.req_valid then
            r.req_valid := false;
            undefine r.req_seq;
          endif;
          if r.half0_done then
            cover "later copy skips half 0" true;
          else
            deliver(src, f.id, 0);
            r.half0_done := true;
          endif;
          if bad1 then
            failed := true;
          else
            deliver(src, f.id, 1);
            r.expected := bump(r.expected);
            r.half0_done := false;
          endif;
        elsif dist(r.expected, f.seq) <= BEHIND_MAX then
          cover "duplicate dropped" true;
          r.header_due := true;
        else
          cover "flit ahead dropped" true;
          if !r.req_valid then
            request(n);
          endif;
        endif;
      endif;
    endswitch;
  endalias;
end;

-- A flit from n, or an acknowledgment or replay request for n, is on its way

function ack_coming(n : node_t) : boolean;
var f : flit_t;
begin
  alias t : link[n]; m : link[other(n)] do
    for i : 0..CHAN_DEPTH-1 do
      if i < chan[n].count then
        if chan[n].slot[i].kind = SEQUENCED then
          return true;
        endif;
      endif;
    endfor;
    for i : 0..CHAN_DEPTH-1 do
      if i < chan[other(n)].count then
        f := chan[other(n)].slot[i];
        if f.kind != INIT then
          if dist(f.ack, t.acked) > 0 & dist(f.ack, t.acked) <= dist(t.next, t.acked) then
            return true;
          endif;
          if f.req_valid then
            if f.req_tag != t.tag_acted then
              return true;
            endif;
          endif;
        endif;
      endif;
    endfor;
    if m.link = UP & (m.expected != m.last_ack_sent | m.header_due) then
      if dist(m.expected, t.acked) > 0 & dist(m.expected, t.acked) <= dist(t.next, t.acked) then
        return true;
      endif;
      if m.req_valid then
        if m.req_tag != t.tag_acted then
          return true;
        endif;
      endif;
    endif;
    return false;
  endalias;
end;

function quiet() : boolean;
begin
  for n : node_t do
    if link[n].link != UP | link[n].replaying | link[n].next != link[n].acked
       | link[n].offered != MSG_COUNT | chan[n].count != 0 then
      return false;
    endif;
    -- a request for the flit not yet sent waits for it
    if link[n].req_valid then
      if link[n].req_seq != link[other(n)].next then
        return false;
      endif;
    endif;
    if link[n].expected != link[n].last_ack_sent | link[n].header_due then
      return false;
    endif;
    for i : id_t do
      if !score[n].lost[i] & !delivered(n, i) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Initial state: both ends just out of power-on reset

startstate
begin
  undefine link;
  undefine chan;
  undefine score;
  for n : node_t do
    score[n].last := -1;
    score[n].half_open := false;
    for i : id_t do
      score[n].lost[i] := false;
    endfor;
  endfor;
  for n : node_t do
    link[n].link := DOWN;
    link[n].init_seen := false;
    link[n].offered := 0;
    link[n].next := 0;
    link[n].acked := 0;
    restart(n);
    chan[n].count := 0;
  endfor;
  faults := 0;
  resets := 0;
end;

-- Transmit

ruleset n : node_t do

  rule "send initialization flit"
    link[n].link = DOWN & chan[n].count < CHAN_DEPTH
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.kind := INIT;
    f.init_ack := link[n].init_seen;
    push(n, f);
  endrule;

  rule "send replayed flit"
    link[n].link = UP & link[n].replaying & chan[n].count < CHAN_DEPTH
  ==>
  var f : flit_t;
  begin
    alias t : link[n] do
      undefine f;
      f.kind := SEQUENCED;
      f.seq := t.replay_seq;
      f.id := t.buffer[t.replay_seq % BUF_SIZE];
      fill_header(n, f);
      push(n, f);
      t.replay_seq := bump(t.replay_seq);
      if t.replay_seq = t.next then
        t.replaying := false;
        undefine t.replay_seq;
      endif;
    endalias;
  endrule;

  rule "send new sequenced flit"
    link[n].link = UP & !link[n].replaying & chan[n].count < CHAN_DEPTH
    & dist(link[n].next, link[n].acked) < BUF_SIZE & link[n].offered < MSG_COUNT
  ==>
  var f : flit_t;
  begin
    alias t : link[n] do
      undefine f;
      f.kind := SEQUENCED;
      f.seq := t.next;
      f.id := t.offered;
      t.buffer[t.next % BUF_SIZE] := t.offered;
      fill_header(n, f);
      push(n, f);
      t.next := bump(t.next);
      t.offered := t.offered + 1;
    endalias;
  endrule;

  -- control flits only into an empty channel, as back-to-back copies add nothing
  rule "send control flit"
    link[n].link = UP & !link[n].replaying & chan[n].count = 0
    & (link[n].expected != link[n].last_ack_sent | link[n].header_due)
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.kind := CONTROL;
    fill_header(n, f);
    push(n, f);
  endrule;

  -- The timer is taken to be longer than a round trip. It expires only when no
  -- sequenced flit is in flight and no acknowledgment that frees one, nor a new
  -- replay request, is in flight or waiting to be sent.
  rule "replay timer expires"
    link[n].link = UP & !link[n].replaying & link[n].next != link[n].acked & !ack_coming(n)
  ==>
  begin
    start_replay(n, link[n].acked);
  endrule;

endruleset;

-- A link reset must come with a reset of the physical link that drops every
-- flit in flight in both directions. With LATE_MAX 1, one flit sent before the
-- reset can still arrive after it in either direction, and an initialization
-- flit from before the reset then brings an end up out of step.
ruleset n : node_t; keep_in : 0..LATE_MAX; keep_out : 0..LATE_MAX do
  rule "link reset"
    resets < RESET_MAX & faults + resets < FAULT_MAX
    & keep_in <= chan[other(n)].count & keep_out <= chan[n].count
  ==>
  begin
    resets := resets + 1;
    restart(n);
    link[n].link := DOWN;
    link[n].init_seen := false;
    while chan[other(n)].count > keep_in do
      pop(other(n));
    end;
    for i : 0..CHAN_DEPTH-1 do
      if i >= keep_out then
        undefine chan[n].slot[i];
      endif;
    endfor;
    chan[n].count := keep_out;
  endrule;
endruleset;

-- Receive, with the PHY's FEC status and corrected copy

ruleset n : node_t; bad0 : boolean; bad1 : boolean; fec : fec_t; copy0 : boolean; copy1 : boolean do
  rule "receive flit"
    chan[other(n)].count > 0
    & (fec = CORRECTED | (!copy0 & !copy1))
    & (bad0 | bad1 | fec = CLEAN)
    & faults + resets + ones(bad0, bad1, copy0, copy1) <= FAULT_MAX
  ==>
  var f : flit_t;
  var failed : boolean;
  begin
    f := chan[other(n)].slot[0];
    pop(other(n));
    faults := faults + ones(bad0, bad1, copy0, copy1);
    take(n, f, bad0, bad1, failed);
    if failed & fec = CORRECTED then
      take(n, f, copy0, copy1, failed);
      if failed then
        cover "corrected copy fails again" true;
      endif;
    endif;
    if failed then
      request(n);
    endif;
  endrule;
endruleset;

rule "idle"
  quiet()
==>
begin
endrule;

-- Properties

ruleset n : node_t do
  invariant "request names the expected flit"
    link[n].req_valid -> link[n].req_seq = link[n].expected;

  invariant "retry buffer bound"
    dist(link[n].next, link[n].acked) <= BUF_SIZE;

  -- while the far end is held in reset the timer goes on replaying
  invariant "replays bounded by faults"
    resets = 0 -> link[n].consecutive <= faults + 1;
endruleset;

cover "both ends replaying"
  forall n : node_t do link[n].replaying endforall;

cover "retry buffer full"
  exists n : node_t do dist(link[n].next, link[n].acked) = BUF_SIZE endexists;

liveness "every flit delivered or discarded, both ends up and idle"
  quiet();
