-- Bank queues, reservations and grants for one column, cycle by cycle

-- Subgraph 0 (producer) reads bank 0, which the host fills, and writes each
-- result steered to bank 2 or bank 3. Subgraph 1 (consumer) reads bank 2 and
-- writes bank 1. Banks 0 and 2 are both read by the top col_port lane into the
-- one bank input of the top PE. The host drains banks 1 and 3.
--
-- Sizes are scaled down: a queue holds 8 elements (512), a quantum is 2
-- elements (64), the open-queue floor is 3 (65), thr is 2, wpq is 2 and a
-- drain takes up to 2 elements (28). Timing is kept at full size: status and
-- credit pass the bank register and a mid-strip register into the scheduler's
-- ready register, a grant passes the scheduler's register, a mid-strip
-- register and the column register, and WAIT cycles pass between decisions.
--
-- Pre-review rules, each seen to fail (make model-old):
--
-- OLD_STEER_EOQ (eoq and last go only to the bank that takes the element)
--   fails "reservations released when idle". The host writes 3 elements to
--   bank 0 and closes it. Subgraph 0 is granted and reserves 2 elements of
--   room in bank 2 and in bank 3. Both results are steered to bank 3, which
--   also gets the eoq. Bank 2 never sees the end of the quantum, so it still
--   holds 2 elements of room reservation when the array is idle. Each quantum
--   that steers all its eoq one way leaks wpq in the other bank, until its
--   has_room stays low for good.
--
-- OLD_OPEN_THRESHOLD (an open queue has data at avail >= thr)
--   fails "queue with data is not empty at close". The host writes 2 elements
--   to bank 0, subgraph 0 is granted and reserves both, and the lane reads
--   both while the queue is open. Then the host closes bank 0. The queue is
--   closed and empty, so no element can carry last, and banks 2 and 3 never
--   close.
--
-- OLD_CLOSED_HAS_DATA (a closed queue has data while count > 0, and its
--   quantum is what is left unreserved)
--   fails "grant to a subgraph whose input has no token". The host writes
--   elements to bank 0 and closes it, and grants reserve all of them. While
--   the lane is kept off the bank port, count stays above 0 and has_data
--   stays high, so the next grant gets a quantum of 0 elements. Its eoq would
--   never come.
--
-- WAIT = 5 fails the same check. Bank 0 is closed and a grant takes its last
-- unreserved elements. The next decision, 6 cycles later, reads a ready
-- register loaded before that reservation reached the bank status register,
-- and gets a quantum of 0 elements.

const
  CAP        : 8;
  QUANTUM    : 2;
  OPEN_FLOOR : 3;
  THR        : 2;
  WPQ        : 2;
  DRAIN      : 2;
  HOST_ELEMS : 9;
  GQ_DEPTH   : 4;
  WAIT       : 6;

  OLD_STEER_EOQ       : false;
  OLD_OPEN_THRESHOLD  : false;
  OLD_CLOSED_HAS_DATA : false;

  B_IN   : 0;
  B_OUT  : 1;
  B_MID  : 2;
  B_SIDE : 3;

type
  bank_t  : 0..3;
  sg_t    : 0..1;
  count_t : 0..CAP;
  q_t     : 0..QUANTUM;

  bank_state_t : record
    count          : count_t;
    rsv_data       : count_t;
    rsv_room       : count_t;
    wr_quanta      : 0..GQ_DEPTH;
    wr_used        : 0..WPQ;
    closed         : boolean;
    written        : boolean;
    empty_at_close : boolean;
    last_out       : boolean;
    has_data       : boolean;
    has_room       : boolean;
    mid_data       : boolean;
    mid_room       : boolean;
  end;

  token_t : record
    id    : sg_t;
    eoq   : boolean;
    last  : boolean;
    steer : boolean;
  end;

  lane_entry_t : record
    id : sg_t;
    q  : q_t;
  end;

  grant_reg_t : record
    valid : boolean;
    id    : sg_t;
  end;

var
  bank      : array [bank_t] of bank_state_t;
  host_sent : 0..HOST_ELEMS;

  ready      : array [sg_t] of boolean;
  credit     : boolean;
  credit_mid : boolean;
  gap        : 0..WAIT;
  grant_pipe : array [0..2] of grant_reg_t;

  lane_count : 0..GQ_DEPTH;
  lane_slot  : array [0..GQ_DEPTH-1] of lane_entry_t;
  lane_pos   : q_t;

  pe_count   : 0..GQ_DEPTH;
  pe_slot    : array [0..GQ_DEPTH-1] of sg_t;
  buf_count  : 0..2;
  buf_slot   : array [0..1] of token_t;

-- status rules

function HasData(b : bank_t) : boolean;
var avail : count_t;
begin
  assert bank[b].rsv_data <= bank[b].count "data reservation exceeds count";
  avail := bank[b].count - bank[b].rsv_data;
  if bank[b].closed then
    if OLD_CLOSED_HAS_DATA then return bank[b].count > 0; endif;
    return avail > 0;
  endif;
  if OLD_OPEN_THRESHOLD then return avail >= THR; endif;
  if THR > OPEN_FLOOR then return avail >= THR; endif;
  return avail >= OPEN_FLOOR;
end;

function HasRoom(b : bank_t) : boolean;
begin
  return CAP - bank[b].count - bank[b].rsv_room >= WPQ;
end;

function Idle() : boolean;
begin
  return lane_count = 0 & pe_count = 0 & buf_count = 0 &
         !grant_pipe[0].valid & !grant_pipe[1].valid & !grant_pipe[2].valid;
end;

function Ready(s : sg_t) : boolean;
begin
  if s = 0 then
    return bank[B_IN].mid_data & bank[B_MID].mid_room & bank[B_SIDE].mid_room;
  endif;
  return bank[B_MID].mid_data & bank[B_OUT].mid_room;
end;

-- bank updates

procedure Close(b : bank_t);
begin
  if !bank[b].closed then
    bank[b].closed := true;
    bank[b].empty_at_close := bank[b].count = 0;
  endif;
end;

procedure ReserveData(b : bank_t; var q : q_t);
var avail : count_t;
begin
  avail := bank[b].count - bank[b].rsv_data;
  if bank[b].closed then
    if avail < QUANTUM then q := avail; else q := QUANTUM; endif;
  else
    q := QUANTUM;
  endif;
  assert q > 0 "grant to a subgraph whose input has no token";
  assert q <= avail "grant reserves data the queue does not hold";
  bank[b].rsv_data := bank[b].rsv_data + q;
end;

procedure ReserveRoom(b : bank_t);
begin
  assert bank[b].count + bank[b].rsv_room + WPQ <= CAP "room reservation exceeds free space";
  assert bank[b].wr_quanta < GQ_DEPTH "too many writer quanta outstanding";
  bank[b].rsv_room := bank[b].rsv_room + WPQ;
  bank[b].wr_quanta := bank[b].wr_quanta + 1;
end;

procedure PeWrite(b : bank_t);
begin
  assert !bank[b].closed "PE write to a closed queue";
  assert bank[b].count < CAP "queue overflow";
  assert bank[b].wr_quanta > 0 "PE write with no room reserved";
  assert bank[b].wr_used < WPQ "more writes than reserved for the quantum";
  assert bank[b].rsv_room > 0 "PE write with no room reserved";
  bank[b].count := bank[b].count + 1;
  bank[b].written := true;
  bank[b].rsv_room := bank[b].rsv_room - 1;
  bank[b].wr_used := bank[b].wr_used + 1;
end;

-- eoq from the writer releases what its quantum did not use
procedure WriterEoq(b : bank_t);
begin
  assert bank[b].wr_quanta > 0 "eoq with no writer quantum outstanding";
  assert bank[b].rsv_room >= WPQ - bank[b].wr_used "room reservation would go negative";
  bank[b].rsv_room := bank[b].rsv_room - (WPQ - bank[b].wr_used);
  bank[b].wr_used := 0;
  bank[b].wr_quanta := bank[b].wr_quanta - 1;
end;

-- end of a stream: no work left, and last went through every queue that held data
function Finished() : boolean;
begin
  return Idle() & bank[B_IN].closed &
         (bank[B_IN].written -> bank[B_MID].closed & bank[B_SIDE].closed) &
         (bank[B_MID].written -> bank[B_OUT].closed) &
         forall b : bank_t do
           bank[b].count = 0 &
           (bank[b].closed -> (bank[b].empty_at_close | bank[b].last_out))
         end;
end;

procedure Reset();
begin
  for b : bank_t do
    bank[b].count := 0;
    bank[b].rsv_data := 0;
    bank[b].rsv_room := 0;
    bank[b].wr_quanta := 0;
    bank[b].wr_used := 0;
    bank[b].closed := false;
    bank[b].written := false;
    undefine bank[b].empty_at_close;
    bank[b].last_out := false;
    bank[b].has_data := false;
    bank[b].has_room := false;
    bank[b].mid_data := false;
    bank[b].mid_room := false;
  end;
  host_sent := 0;
  for s : sg_t do ready[s] := false; end;
  credit := false;
  credit_mid := false;
  gap := WAIT;
  for k : 0..2 do
    grant_pipe[k].valid := false;
    undefine grant_pipe[k].id;
  end;
  lane_count := 0;
  undefine lane_slot;
  lane_pos := 0;
  pe_count := 0;
  undefine pe_slot;
  buf_count := 0;
  undefine buf_slot;
end;

startstate "reset"
begin
  Reset();
end;

-- the host rewrites the bank descriptors for the next stream
rule "reopen"
  Finished()
==>
begin
  Reset();
end;

-- one clock cycle
--   host:        0 idle, 1 one DATA element to bank 0, 2 CTRL CLOSE of bank 0
--   lane_go:     the lane's bank port and read path can deliver this cycle
--   steer:       result[0] of the element the lane injects (subgraph 0 only)
--   drain_mask:  bit 0 drains bank 1, bit 1 drains bank 3 when eligible

ruleset host : 0..2 do
ruleset lane_go : boolean do
ruleset steer : boolean do
ruleset drain_mask : 0..3 do
rule "cycle"
  (host != 1 | host_sent < HOST_ELEMS) &
  (host != 2 | !bank[B_IN].closed)
==>
var
  status_data : array [bank_t] of boolean;
  status_room : array [bank_t] of boolean;
  next_credit : boolean;
  next_ready  : array [sg_t] of boolean;
  decide      : boolean;
  winner      : sg_t;
  fire        : boolean;
  fire_tok    : token_t;
  inject      : boolean;
  inject_tok  : token_t;
  bank_full   : boolean;
  target      : bank_t;
  other       : bank_t;
  q           : q_t;
  drain_bank  : bank_t;
  take        : count_t;
  grant       : grant_reg_t;
begin
  -- registers loaded from the current state

  for b : bank_t do
    status_data[b] := HasData(b);
    status_room[b] := HasRoom(b);
  end;
  next_credit := lane_count <= 1 & pe_count <= GQ_DEPTH - 2;
  for s : sg_t do next_ready[s] := Ready(s); end;

  -- scheduler: lowest ready subgraph, credit and wait permitting
  decide := false;
  undefine winner;
  if gap = WAIT & credit_mid then
    if ready[0] then
      decide := true;
      winner := 0;
    elsif ready[1] then
      decide := true;
      winner := 1;
    endif;
  endif;

  -- PE: the head token must belong to the active grant
  fire := false;
  undefine fire_tok;
  if buf_count > 0 then
    assert pe_count > 0 "token arrives with no grant queued";
    assert buf_slot[0].id = pe_slot[0] "token does not belong to the active grant";
    fire_tok := buf_slot[0];
    if fire_tok.id = 0 then
      if fire_tok.steer then target := B_MID; else target := B_SIDE; endif;
    else
      target := B_OUT;
    endif;
    -- The design lets a PE write to a full queue wait. With room reserved at
    -- the grant the wait is never needed, and the model checks that.
    assert bank[target].count < CAP "PE write finds its queue full";
    fire := true;
  endif;

  -- lane: q elements of the head grant, eoq on the q-th
  inject := false;
  undefine inject_tok;
  if lane_count > 0 & lane_go & buf_count < 2 then
    if lane_slot[0].id = 0 then target := B_IN; else target := B_MID; endif;
    assert bank[target].rsv_data > 0 "lane reads an element that is not reserved";
    inject := true;
    inject_tok.id := lane_slot[0].id;
    inject_tok.eoq := lane_pos + 1 = lane_slot[0].q;
    inject_tok.last := bank[target].closed & bank[target].count = 1;
    if lane_slot[0].id = 0 then inject_tok.steer := steer; else undefine inject_tok.steer; endif;
  endif;

  grant := grant_pipe[2];

  -- apply: host DATA and CLOSE, drops counted as in the design
  if host = 1 then
    host_sent := host_sent + 1;
    if !bank[B_IN].closed & bank[B_IN].count < CAP then
      bank[B_IN].count := bank[B_IN].count + 1;
      bank[B_IN].written := true;
    endif;
  elsif host = 2 then
    Close(B_IN);
  endif;

  -- apply: PE firing
  if fire then
    if fire_tok.id = 0 then
      if fire_tok.steer then target := B_MID; other := B_SIDE; else target := B_SIDE; other := B_MID; endif;
      PeWrite(target);
      if fire_tok.eoq then
        WriterEoq(target);
        if !OLD_STEER_EOQ then WriterEoq(other); endif;
      endif;
      if fire_tok.last then
        Close(target);
        if !OLD_STEER_EOQ then Close(other); endif;
      endif;
    else
      PeWrite(B_OUT);
      if fire_tok.eoq then WriterEoq(B_OUT); endif;
      if fire_tok.last then Close(B_OUT); endif;
    endif;

    if buf_count = 2 then buf_slot[0] := buf_slot[1]; endif;
    buf_count := buf_count - 1;
    undefine buf_slot[buf_count];

    if fire_tok.eoq then
      for k : 0..GQ_DEPTH-2 do
        if k + 1 < pe_count then pe_slot[k] := pe_slot[k + 1]; endif;
      end;
      pe_count := pe_count - 1;
      undefine pe_slot[pe_count];
    endif;
  endif;

  -- apply: lane read, one element leaves the queue and its reservation
  if inject then
    if inject_tok.id = 0 then target := B_IN; else target := B_MID; endif;
    bank[target].count := bank[target].count - 1;
    bank[target].rsv_data := bank[target].rsv_data - 1;
    if inject_tok.last then bank[target].last_out := true; endif;

    assert buf_count < 2 "PE bank input written while full";
    buf_slot[buf_count] := inject_tok;
    buf_count := buf_count + 1;

    if inject_tok.eoq then
      for k : 0..GQ_DEPTH-2 do
        if k + 1 < lane_count then lane_slot[k] := lane_slot[k + 1]; endif;
      end;
      lane_count := lane_count - 1;
      undefine lane_slot[lane_count];
      lane_pos := 0;
    else
      lane_pos := lane_pos + 1;
    endif;
  endif;

  -- apply: host drain, round-robin order does not matter with two banks
  for d : 0..1 do
    if d = 0 then drain_bank := B_OUT; else drain_bank := B_SIDE; endif;
    if (drain_mask & (1 << d)) != 0 then
      if bank[drain_bank].count >= DRAIN | (bank[drain_bank].closed & bank[drain_bank].count > 0) then
        if bank[drain_bank].count < DRAIN then take := bank[drain_bank].count; else take := DRAIN; endif;
        bank[drain_bank].count := bank[drain_bank].count - take;
        if bank[drain_bank].closed & bank[drain_bank].count = 0 then
          bank[drain_bank].last_out := true;
        endif;
      endif;
    endif;
  end;

  -- apply: grant reaches banks, lane and PE
  if grant.valid then
    if grant.id = 0 then
      ReserveData(B_IN, q);
      ReserveRoom(B_MID);
      ReserveRoom(B_SIDE);
    else
      ReserveData(B_MID, q);
      ReserveRoom(B_OUT);
    endif;
    assert lane_count < GQ_DEPTH "lane grant queue overflow";
    lane_slot[lane_count].id := grant.id;
    lane_slot[lane_count].q := q;
    lane_count := lane_count + 1;
    assert pe_count < GQ_DEPTH "PE grant queue overflow";
    pe_slot[pe_count] := grant.id;
    pe_count := pe_count + 1;
  endif;

  -- apply: register stages
  for b : bank_t do
    bank[b].mid_data := bank[b].has_data;
    bank[b].mid_room := bank[b].has_room;
    bank[b].has_data := status_data[b];
    bank[b].has_room := status_room[b];
  end;
  credit_mid := credit;
  credit := next_credit;
  for s : sg_t do ready[s] := next_ready[s]; end;

  grant_pipe[2] := grant_pipe[1];
  grant_pipe[1] := grant_pipe[0];
  if decide then
    grant_pipe[0].valid := true;
    grant_pipe[0].id := winner;
    gap := 0;
  else
    grant_pipe[0].valid := false;
    undefine grant_pipe[0].id;
    if gap < WAIT then gap := gap + 1; endif;
  endif;
end;
endruleset;
endruleset;
endruleset;
endruleset;

-- checks

invariant "count and room reservation within the queue"
  forall b : bank_t do
    bank[b].count + bank[b].rsv_room <= CAP & bank[b].rsv_data <= bank[b].count
  end;

invariant "reservations released when idle"
  Idle() ->
    forall b : bank_t do
      bank[b].rsv_data = 0 & bank[b].rsv_room = 0 & bank[b].wr_quanta = 0
    end;

-- the lane can only mark last on an element that is still in the queue at close
invariant "queue with data is not empty at close"
  forall b : bank_t do
    (b = B_IN | b = B_MID) & bank[b].closed & bank[b].written -> !bank[b].empty_at_close
  end;

-- from every state the stream can run to its end
liveness "stream completes"
  Finished();

-- scenarios that must be reachable
cover "steered eoq ends a quantum at a bank that got no element of it"
  bank[B_SIDE].wr_quanta > 0 & bank[B_SIDE].wr_used = 0 & buf_count > 0 &
  buf_slot[0].id = 0 & buf_slot[0].eoq & buf_slot[0].steer;

cover "open queue holds one unreserved element at close"
  bank[B_IN].closed & bank[B_IN].count - bank[B_IN].rsv_data = 1 & bank[B_IN].written;

cover "closed queue granted a short quantum"
  lane_count > 0 & lane_slot[0].q = 1;

cover "DATA element dropped at a full queue"
  bank[B_IN].count = CAP & host_sent < HOST_ELEMS;

cover "both subgraphs queued at the shared bank input"
  lane_count = 2 & lane_slot[0].id != lane_slot[1].id;

cover "host-read queue drained empty, then closed by a steered last"
  bank[B_SIDE].closed & bank[B_SIDE].written & bank[B_SIDE].empty_at_close;

cover "PE-read queue closed with no data"
  bank[B_MID].closed & !bank[B_MID].written;

cover "grant held back by credit alone"
  gap = WAIT & (ready[0] | ready[1]) & !credit_mid;
