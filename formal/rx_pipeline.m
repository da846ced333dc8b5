-- Cycle model of the receive verdict pipeline and the transmit header path

const
  SEQ_MOD     : 4;
  BEHIND_MAX  : 2;
  BUF_SIZE    : 2;       -- retry buffer in flits, per bank
  FAR_COUNT   : 2;       -- sequenced flits sent by the far end
  NEAR_COUNT  : 2;       -- beats offered by our transaction layer, one flit each
  STAGE_DEPTH : 2;       -- smallest staging queue accepted
  FAULT_MAX   : 2;       -- corrupted halves on am_rx over a run
  CRC_FROM_BEAT0 : true; -- false: the correction reads the fields again in beat 1

type
  seq_t   : 0..SEQ_MOD-1;
  dist_t  : 0..SEQ_MOD-1;
  tag_t   : 0..3;
  beat_t  : 0..3;
  step_t  : 0..4;        -- 4: no flit in progress
  far_t   : 0..FAR_COUNT;
  near_t  : 0..NEAR_COUNT;
  depth_t : 0..STAGE_DEPTH;
  kind_t  : enum { CONTROL, SEQUENCED };
  fec_t   : enum { CLEAN, CORRECTED, UNCORRECTABLE };

  header_t : record
    ack       : seq_t;
    req_valid : boolean;
    req_seq   : seq_t;
    req_tag   : tag_t;
  end;

  -- a beat on am_rx and in the receive registers R1 and R2
  rx_beat_t : record
    valid     : boolean;
    beat      : beat_t;
    kind      : kind_t;
    seq       : seq_t;
    header    : header_t;    -- beats 0 and 1
    bad       : boolean;     -- beats 0 and 1: half 0 corrupted; beats 2 and 3: half 1
    garbage   : boolean;     -- beat 0, half 0 corrupted: the raw header shows the expected number
    copy      : boolean;     -- am_rx_corrected
    fec_valid : boolean;
    fec       : fec_t;
  end;

  -- a beat in the transmit stages
  tx_beat_t : record
    valid  : boolean;
    beat   : beat_t;
    kind   : kind_t;
    seq    : seq_t;
    replay : boolean;
    header : header_t;       -- beat 0: the fields sent; beat 1: the fields its CRC covers
  end;

var
  -- far end: transmitter toward us, receiver of our flits
  far_next       : seq_t;
  far_acked      : seq_t;
  far_replaying  : boolean;
  far_replay_seq : seq_t;
  far_tag_acted  : tag_t;
  far_step       : step_t;
  far_flit       : rx_beat_t;   -- header of the flit in progress
  far_bad1       : boolean;
  far_status     : fec_t;
  far_status_due : boolean;     -- status to give in the next cycle
  far_copy_due   : boolean;     -- a corrected copy follows
  far_expected   : seq_t;
  far_last_ack   : seq_t;
  far_header_due : boolean;
  far_rx_header  : header_t;    -- beat 0 of our flit in progress
  far_rx_kind    : kind_t;
  far_rx_seq     : seq_t;

  -- receive pipeline
  r1 : rx_beat_t;
  r2 : rx_beat_t;
  expected   : seq_t;
  half0_done : boolean;
  cur_drop   : boolean;     -- this flit is a copy that is dropped whole
  cur_copy   : boolean;     -- this flit is a corrected copy being checked
  cur_next   : step_t;      -- next beat of the flit in the verdict stage, 4: none
  cur_rel0   : boolean;     -- beat 0 released ahead of its verdict
  cur_h0ok   : boolean;     -- half 0 of this copy passed and showed the expected number
  cur_rel2   : boolean;
  cur_failed : boolean;     -- a half that counts failed; the FEC status decides
  copy_check : boolean;     -- the next flit is the corrected copy of a failed flit
  copy_skip  : boolean;     -- the next flit is the corrected copy of a good flit
  req_valid  : boolean;
  req_seq    : seq_t;
  req_tag    : tag_t;
  header_due : boolean;
  last_ack   : seq_t;

  -- transmitter
  offered    : near_t;
  west_in    : boolean;
  stage      : array [0..STAGE_DEPTH-1] of near_t;
  stage_count : depth_t;
  next       : seq_t;
  acked      : seq_t;
  replaying  : boolean;
  replay_seq : seq_t;
  tag_acted  : tag_t;
  pack_step  : step_t;
  pack_flit  : tx_beat_t;
  stage_c    : tx_beat_t;
  stage_o    : tx_beat_t;     -- east output register
  write_back : tx_beat_t;
  basis      : header_t;      -- fields put into beat 0 of a replayed flit
  bank       : array [beat_t] of array [0..BUF_SIZE-1] of seq_t;

  -- checks
  faults       : 0..FAULT_MAX;
  tl_pending   : boolean;
  tl_pend_seq  : seq_t;
  tl_pend_beat : beat_t;
  tl_seq       : far_t;      -- next beat with slots that the transaction layer may take
  tl_beat      : beat_t;
  far_got      : near_t;     -- our flits delivered at the far end

function dist(a : seq_t; b : seq_t) : dist_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function bump(a : seq_t) : seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function ones(a : boolean; b : boolean) : 0..2;
begin
  if a & b then return 2; endif;
  if a | b then return 1; endif;
  return 0;
end;

function our_header() : header_t;
var h : header_t;
begin
  undefine h;
  h.ack := expected;
  h.req_valid := req_valid;
  if req_valid then
    h.req_seq := req_seq;
    h.req_tag := req_tag;
  endif;
  return h;
end;

-- Slots of the far end's flits. Each half has one beat with slots and one without, in both
-- orders, so that an early beat meets a second beat with nothing to release and a beat
-- without slots is neither released nor followed by a commit.

function has_slot(s : seq_t; b : beat_t) : boolean;
begin
  return !((s = 0 & (b = 1 | b = 2)) | (s = 1 & (b = 0 | b = 3)));
end;

procedure tl_step();
begin
  if tl_beat = 3 then
    tl_seq := tl_seq + 1;
    tl_beat := 0;
  else
    tl_beat := tl_beat + 1;
  endif;
end;

procedure tl_advance();
begin
  tl_step();
  while tl_seq < FAR_COUNT & !has_slot(tl_seq, tl_beat) do
    tl_step();
  end;
end;

-- Transaction layer at the west edge

procedure west_out(valid : boolean; early : boolean; commit : boolean; cancel : boolean;
                   seq : seq_t; beat : beat_t);
begin
  assert !(valid & cancel) "tl_rx_valid and tl_rx_cancel together";
  assert !(commit & cancel) "tl_rx_commit and tl_rx_cancel together";
  assert valid | !early "tl_rx_early without tl_rx_valid";
  if tl_pending then
    assert commit | cancel "early beat neither committed nor cancelled";
  else
    assert !commit & !cancel "commit or cancel without an early beat";
  endif;
  if commit then
    assert tl_pend_seq = tl_seq & tl_pend_beat = tl_beat "beats committed out of order, twice or with a gap";
    tl_advance();
    if !valid then
      cover "commit with nothing to release" true;
    endif;
  endif;
  tl_pending := false;
  if valid then
    if early then
      assert beat = 0 | beat = 2 "early release of a verdict beat";
      tl_pending := true;
      tl_pend_seq := seq;
      tl_pend_beat := beat;
    else
      assert beat = 1 | beat = 3 "beat released without its verdict";
      assert seq = tl_seq & beat = tl_beat "beats committed out of order, twice or with a gap";
      tl_advance();
      if !commit then
        cover "verdict beat released without an early beat" true;
      endif;
    endif;
  endif;
  if !tl_pending then
    undefine tl_pend_seq;
    undefine tl_pend_beat;
  endif;
end;

-- Replay controller: fields received in a half 0 that passed

procedure take_ack(a : seq_t);
var s : seq_t;
var old : seq_t;
begin
  if dist(a, acked) > dist(next, acked) then
    error "acknowledgment outside the window";
  endif;
  old := acked;
  s := acked;
  for k : 0..BUF_SIZE-1 do
    if k < dist(a, old) then
      assert far_got > s "flit acknowledged before the far end delivered it";
      s := bump(s);
    endif;
  endfor;
  acked := a;
  if replaying & dist(replay_seq, old) < dist(a, old) then
    replay_seq := a;
  endif;
  if replaying & replay_seq = next then
    replaying := false;
    undefine replay_seq;
  endif;
end;

procedure take_request(h : header_t);
begin
  if h.req_valid then
    if h.req_tag != tag_acted then
      tag_acted := h.req_tag;
      if dist(h.req_seq, acked) > dist(next, acked) then
        error "replay request outside the window";
      endif;
      take_ack(h.req_seq);
      if h.req_seq != next then
        replaying := true;
        replay_seq := h.req_seq;
      else
        replaying := false;
        undefine replay_seq;
      endif;
    endif;
  endif;
end;

procedure request();
begin
  req_valid := true;
  req_seq := expected;
  req_tag := (req_tag + 1) % 4;
  header_due := true;
end;

-- R3: the verdict stage, on the beat held in R2

procedure verdict();
var x : rx_beat_t;
var show : boolean;
var first : boolean;
begin
  x := r2;
  if x.valid then
    assert x.beat = 0 | x.beat = cur_next "beat outside a flit";
    if x.beat = 3 then
      cur_next := 4;
    else
      cur_next := x.beat + 1;
    endif;

    switch x.beat
    case 0:
      if x.copy then
        assert copy_check | copy_skip "corrected copy that no status announced";
      else
        assert !copy_check & !copy_skip "new flit where a corrected copy was due";
      endif;
      cur_copy := x.copy & copy_check;
      cur_drop := x.copy & copy_skip;
      copy_check := false;
      copy_skip := false;
      cur_failed := false;
      cur_h0ok := false;
      cur_rel2 := false;
      -- a corrupted header that shows the expected number releases garbage slots
      if x.bad then
        show := x.garbage;
      else
        show := x.kind = SEQUENCED & x.seq = expected & has_slot(x.seq, 0);
      endif;
      cur_rel0 := show & !half0_done & !cur_drop;
      west_out(cur_rel0, cur_rel0, false, false, x.seq, 0);

    case 1:
      if cur_drop then
        west_out(false, false, false, false, x.seq, 1);
      elsif x.bad then
        west_out(false, false, false, cur_rel0, x.seq, 1);
        cur_failed := true;
      else
        take_ack(x.header.ack);
        take_request(x.header);
        if x.kind = SEQUENCED then
          if x.seq = expected then
            if req_valid then
              req_valid := false;
              undefine req_seq;
            endif;
            first := !half0_done;
            assert cur_rel0 = (first & has_slot(x.seq, 0)) "half 0 delivered without its early beat";
            half0_done := true;
            west_out(first & has_slot(x.seq, 1), false, cur_rel0, false, x.seq, 1);
            cur_h0ok := true;
          else
            assert !cur_rel0 "early beat of a flit that is not expected";
            west_out(false, false, false, false, x.seq, 1);
            if dist(expected, x.seq) <= BEHIND_MAX then
              header_due := true;
            elsif !req_valid then
              request();
            endif;
          endif;
        else
          west_out(false, false, false, cur_rel0, x.seq, 1);
        endif;
      endif;
      cur_rel0 := false;

    case 2:
      cur_rel2 := cur_h0ok & has_slot(x.seq, 2);
      west_out(cur_rel2, cur_rel2, false, false, x.seq, 2);

    case 3:
      if cur_h0ok & x.bad then
        west_out(false, false, false, cur_rel2, x.seq, 3);
        cur_failed := true;
      elsif cur_h0ok then
        west_out(has_slot(x.seq, 3), false, cur_rel2, false, x.seq, 3);
        expected := bump(expected);
        half0_done := false;
      else
        west_out(false, false, false, false, x.seq, 3);
      endif;
      cur_rel2 := false;
      -- a corrected copy gets no status of its own
      if cur_copy & cur_failed then
        request();
      endif;
    endswitch;

  -- a cycle without a beat ends the flit in progress and cancels its early beat
  else
    if cur_next = 1 | cur_next = 3 then
      if cur_rel0 | cur_rel2 then
        cover "early beat cancelled by a cycle without a beat" true;
      endif;
      west_out(false, false, false, cur_rel0 | cur_rel2, 0, 0);
    else
      west_out(false, false, false, false, 0, 0);
    endif;
    cur_next := 4;
    cur_rel0 := false;
    cur_rel2 := false;
    cur_h0ok := false;
  endif;

  -- FEC status of the last raw flit, in the cycle of its beat 3 or later
  if x.fec_valid then
    if cur_failed then
      if x.fec = CORRECTED then
        copy_check := true;
      else
        request();
      endif;
    elsif x.fec = CORRECTED then
      copy_skip := true;
    endif;
  endif;
end;

-- Far end

procedure far_take(h : header_t; kind : kind_t; seq : seq_t);
var s : seq_t;
begin
  -- acknowledgment of the far end's flits
  if dist(h.ack, far_acked) > dist(far_next, far_acked) then
    error "acknowledgment outside the far end's window";
  endif;
  s := far_acked;
  for k : 0..BUF_SIZE-1 do
    if k < dist(h.ack, far_acked) then
      assert tl_seq > s "far flit acknowledged before it was committed";
      s := bump(s);
    endif;
  endfor;
  if far_replaying & dist(far_replay_seq, far_acked) < dist(h.ack, far_acked) then
    far_replay_seq := h.ack;
  endif;
  far_acked := h.ack;
  if far_replaying & far_replay_seq = far_next then
    far_replaying := false;
    undefine far_replay_seq;
  endif;

  if h.req_valid then
    if h.req_tag != far_tag_acted then
      far_tag_acted := h.req_tag;
      if dist(h.req_seq, far_acked) > dist(far_next, far_acked) then
        error "replay request outside the far end's window";
      endif;
      far_acked := h.req_seq;
      if h.req_seq != far_next then
        far_replaying := true;
        far_replay_seq := h.req_seq;
      else
        far_replaying := false;
        undefine far_replay_seq;
      endif;
    endif;
  endif;

  if kind = SEQUENCED then
    if seq = far_expected then
      assert far_got = seq "our flits delivered out of order";
      far_got := far_got + 1;
      far_expected := bump(far_expected);
    elsif dist(far_expected, seq) <= BEHIND_MAX then
      far_header_due := true;
    else
      error "our flit ahead of the far end's expected number";
    endif;
  endif;
end;

procedure far_receive();
begin
  if stage_o.valid then
    if stage_o.beat = 0 then
      far_rx_header := stage_o.header;
      far_rx_kind := stage_o.kind;
      far_rx_seq := stage_o.seq;
    elsif stage_o.beat = 1 then
      assert stage_o.header = far_rx_header "half 0 of our flit fails its CRC at the far end";
      far_take(far_rx_header, far_rx_kind, far_rx_seq);
      undefine far_rx_header;
      undefine far_rx_kind;
      undefine far_rx_seq;
    endif;
  endif;
end;

-- Far transmitter and PHY: the beat on am_rx this cycle

procedure far_send(var w : rx_beat_t; go : boolean; bad0 : boolean; bad1 : boolean;
                   garbage : boolean; fec : fec_t; late : boolean; cut : boolean);
var start : boolean;
begin
  undefine w;
  w.valid := false;
  w.fec_valid := false;

  -- The PHY leaves out a cycle inside a flit, which ends it. The far end's replay timer,
  -- taken to expire at once, resends from its oldest unacknowledged flit.
  if cut then
    faults := faults + 1;
    far_step := 4;
    far_replaying := true;
    far_replay_seq := far_acked;
    return;
  endif;

  if far_status_due then
    w.fec_valid := true;
    w.fec := far_status;
    far_status_due := false;
    undefine far_status;
    return;
  endif;

  -- flit boundary
  if far_step = 4 then
    start := false;
    if far_copy_due then
      far_copy_due := false;
      far_flit.copy := true;
      start := true;
    elsif go then
      if far_replaying then
        far_flit.kind := SEQUENCED;
        far_flit.seq := far_replay_seq;
        far_replay_seq := bump(far_replay_seq);
        if far_replay_seq = far_next then
          far_replaying := false;
          undefine far_replay_seq;
        endif;
        start := true;
      elsif far_next < FAR_COUNT & dist(far_next, far_acked) < BUF_SIZE then
        far_flit.kind := SEQUENCED;
        far_flit.seq := far_next;
        far_next := far_next + 1;
        start := true;
      elsif far_expected != far_last_ack | far_header_due then
        far_flit.kind := CONTROL;
        far_flit.seq := 0;
        start := true;
      endif;
      if start then
        far_flit.copy := false;
        undefine far_flit.header;
        far_flit.header.ack := far_expected;
        far_flit.header.req_valid := false;
        far_last_ack := far_expected;
        far_header_due := false;
      endif;
    endif;
    if !start then
      return;
    endif;
    far_flit.bad := bad0;
    far_flit.garbage := garbage;
    far_bad1 := bad1;
    faults := faults + ones(bad0, bad1);
    far_step := 0;
  endif;

  w := far_flit;
  w.beat := far_step;
  w.valid := true;
  w.fec_valid := false;
  undefine w.fec;
  if far_step >= 2 then
    w.bad := far_bad1;
    undefine w.header;
  endif;
  if far_step != 0 then
    w.garbage := false;
  endif;

  if far_step = 3 then
    far_step := 4;
    if !far_flit.copy then
      if late then
        far_status_due := true;
        far_status := fec;
      else
        w.fec_valid := true;
        w.fec := fec;
      endif;
      far_copy_due := fec = CORRECTED;
    endif;
  else
    far_step := far_step + 1;
  endif;
end;

-- Our transmitter: packer, CRC stage, output mux and retry-buffer write

procedure transmit(take_beat : boolean; timer : boolean);
var b : tx_beat_t;
var start : boolean;
var taken : boolean;
var write_bank : -1..3;
begin
  -- retry-buffer write, one cycle after the east output register
  write_bank := -1;
  if write_back.valid then
    bank[write_back.beat][write_back.seq % BUF_SIZE] := write_back.seq;
    write_bank := write_back.beat;
  endif;
  undefine write_back;
  write_back.valid := false;
  if stage_o.valid & stage_o.kind = SEQUENCED & !stage_o.replay then
    write_back := stage_o;
  endif;

  -- output mux: a replayed flit gets the current fields
  stage_o := stage_c;
  if stage_c.valid & stage_c.replay then
    if stage_c.beat = 0 then
      basis := our_header();
      stage_o.header := basis;
      last_ack := expected;
      header_due := false;
    elsif stage_c.beat = 1 then
      if CRC_FROM_BEAT0 then
        stage_o.header := basis;
      else
        stage_o.header := our_header();
      endif;
      undefine basis;
    endif;
  endif;

  -- timer
  if timer then
    assert !replaying & next != acked "timer condition";
    replaying := true;
    replay_seq := acked;
  endif;

  -- packer
  taken := false;
  if pack_step = 4 then
    start := false;
    undefine pack_flit;
    pack_flit.valid := true;
    if replaying then
      pack_flit.kind := SEQUENCED;
      pack_flit.seq := replay_seq;
      pack_flit.replay := true;
      replay_seq := bump(replay_seq);
      if replay_seq = next then
        replaying := false;
        undefine replay_seq;
      endif;
      start := true;
    elsif dist(next, acked) < BUF_SIZE & (stage_count > 0 | west_in) then
      if stage_count > 0 then
        assert stage[0] = next "staging queue out of order";
        for i : 0..STAGE_DEPTH-2 do
          if i + 1 < stage_count then
            stage[i] := stage[i + 1];
          endif;
        endfor;
        stage_count := stage_count - 1;
        undefine stage[stage_count];
      else
        taken := true;
      endif;
      pack_flit.kind := SEQUENCED;
      pack_flit.seq := next;
      pack_flit.replay := false;
      next := bump(next);
      start := true;
    elsif expected != last_ack | header_due then
      pack_flit.kind := CONTROL;
      pack_flit.seq := 0;
      pack_flit.replay := false;
      start := true;
    endif;
    if start then
      if !pack_flit.replay then
        pack_flit.header := our_header();
        last_ack := expected;
        header_due := false;
      endif;
      pack_step := 0;
    else
      undefine pack_flit;
    endif;
  endif;

  undefine b;
  b.valid := false;
  if pack_step != 4 then
    b := pack_flit;
    b.beat := pack_step;
    if pack_step >= 2 then
      undefine b.header;
    endif;
    if pack_flit.replay then
      -- replay read, two cycles ahead of the east output register
      assert write_bank != pack_step "retry-buffer bank read and written in one cycle";
      assert bank[pack_step][pack_flit.seq % BUF_SIZE] = pack_flit.seq "replay read a stale or unwritten entry";
      if pack_step = 0 | pack_step = 1 then
        -- the stored fields are replaced at the output mux
        undefine b.header;
        b.header.ack := 0;
        b.header.req_valid := false;
      endif;
    endif;
    if pack_step = 3 then
      pack_step := 4;
      undefine pack_flit;
    else
      pack_step := pack_step + 1;
    endif;
  endif;
  stage_c := b;

  -- west input register and staging queue
  if west_in & !taken then
    assert stage_count < STAGE_DEPTH "staging queue overflow";
    stage[stage_count] := offered - 1;
    stage_count := stage_count + 1;
  endif;
  west_in := take_beat;
  if take_beat then
    offered := offered + 1;
  endif;
end;

function tl_ready() : boolean;
begin
  if west_in then
    return stage_count + 1 < STAGE_DEPTH;
  endif;
  return stage_count < STAGE_DEPTH;
end;

function frees(h : header_t) : boolean;
begin
  return dist(h.ack, acked) > 0 & dist(h.ack, acked) <= dist(next, acked);
end;

-- The replay timer is taken to be longer than a round trip. It expires only
-- when none of our sequenced flits is on its way and no acknowledgment that
-- frees one is in flight or waiting to be sent.
function ack_coming() : boolean;
begin
  if pack_step != 4 & pack_flit.kind = SEQUENCED then return true; endif;
  if stage_c.valid & stage_c.kind = SEQUENCED then return true; endif;
  if stage_o.valid & stage_o.kind = SEQUENCED & stage_o.beat <= 1 then return true; endif;
  if far_expected != far_last_ack | far_header_due then return true; endif;
  if (far_step <= 2 | far_copy_due) & frees(far_flit.header) then return true; endif;
  if r1.valid & r1.beat <= 1 & frees(r1.header) then return true; endif;
  if r2.valid & r2.beat = 1 & frees(r2.header) then return true; endif;
  return false;
end;

function quiet() : boolean;
begin
  return tl_seq = FAR_COUNT & far_got = NEAR_COUNT & offered = NEAR_COUNT
    & next = acked & far_next = far_acked & !replaying & !far_replaying
    & (req_valid -> req_seq = far_next) & far_step = 4 & pack_step = 4 & !r1.valid & !r2.valid
    & !stage_c.valid & !stage_o.valid & !far_status_due & !far_copy_due;
end;

startstate
begin
  undefine far_replay_seq;
  undefine far_flit;
  undefine far_status;
  undefine far_rx_header;
  undefine far_rx_kind;
  undefine far_rx_seq;
  undefine req_seq;
  undefine replay_seq;
  undefine stage;
  undefine basis;
  undefine bank;
  undefine tl_pend_seq;
  undefine tl_pend_beat;
  far_next := 0;
  far_acked := 0;
  far_replaying := false;
  far_tag_acted := 0;
  far_step := 4;
  far_bad1 := false;
  far_status_due := false;
  far_copy_due := false;
  far_expected := 0;
  far_last_ack := 0;
  far_header_due := false;
  undefine r1;
  r1.valid := false;
  r1.fec_valid := false;
  undefine r2;
  r2.valid := false;
  r2.fec_valid := false;
  expected := 0;
  half0_done := false;
  cur_drop := false;
  cur_copy := false;
  cur_next := 4;
  cur_rel0 := false;
  cur_h0ok := false;
  cur_rel2 := false;
  cur_failed := false;
  copy_check := false;
  copy_skip := false;
  req_valid := false;
  req_tag := 0;
  header_due := false;
  last_ack := 0;
  offered := 0;
  west_in := false;
  stage_count := 0;
  next := 0;
  acked := 0;
  replaying := false;
  tag_acted := 0;
  pack_step := 4;
  undefine pack_flit;
  undefine stage_c;
  stage_c.valid := false;
  undefine stage_o;
  stage_o.valid := false;
  undefine write_back;
  write_back.valid := false;
  faults := 0;
  tl_pending := false;
  tl_seq := 0;
  tl_beat := 0;
  far_got := 0;
end;

-- One clock cycle. The far end's choices, the PHY's faults and FEC status,
-- our transaction layer and our replay timer are the inputs.
ruleset go : boolean; bad0 : boolean; bad1 : boolean; garbage : boolean;
        fec : fec_t; late : boolean; offer : boolean; timer : boolean; cut : boolean do
  rule "clock"
    -- a cycle left out before beat 1 or 3 of a good raw sequenced flit
    (cut -> ((far_step = 1 | far_step = 3) & !far_status_due & !far_flit.copy & far_flit.kind = SEQUENCED
             & !far_flit.bad & !far_bad1 & faults < FAULT_MAX & !go & !bad0 & !bad1 & !garbage
             & fec = CLEAN & !late))
    -- faults and flit choices only where a far flit can start
    & ((far_step = 4 & !far_status_due) | (!bad0 & !bad1 & !garbage))
    & (bad0 | !garbage)
    & faults + ones(bad0, bad1) <= FAULT_MAX
    -- status only with the last beat of a raw flit
    & ((far_step = 3 & !far_flit.copy) | (fec = CLEAN & !late))
    & (far_step != 3 | far_flit.bad | far_bad1 | fec != UNCORRECTABLE)
    & (offer -> (offered < NEAR_COUNT & tl_ready()))
    & (timer -> (!replaying & next != acked & !ack_coming()))
  ==>
  var w : rx_beat_t;
  begin
    far_send(w, go, bad0, bad1, garbage, fec, late, cut);
    far_receive();
    transmit(offer, timer);
    verdict();
    r2 := r1;
    r1 := w;
  endrule;
endruleset;

invariant "request names the expected flit"
  req_valid -> req_seq = expected;

invariant "retry buffer bound"
  dist(next, acked) <= BUF_SIZE;

cover "copy of a failed flit checked"
  cur_copy;
cover "new beat staged during a replay"
  replaying & stage_count > 0;
cover "half 0 skipped by a later copy"
  r2.valid & r2.beat = 0 & half0_done & r2.seq = expected & !r2.bad;
cover "corrected copy of a good flit dropped"
  cur_drop;
cover "both ends replaying"
  replaying & far_replaying;

liveness "everything delivered and the link idle"
  quiet();
