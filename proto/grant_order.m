-- Grant-order switching across three PEs, cycle by cycle

-- Array slice: PE 0 is the top PE of column 0 (multiplier), PE 1 the top PE of
-- column 1 (multiplier), PE 2 the bottom PE of column 1. Lane l of the col_ports
-- feeds the bank input of PE l. Links: PE 0 east to PE 1 west, PE 1 vertical to
-- PE 2 vertical, PE 1 and PE 2 bank outputs to banks (sinks).
--
-- Mappings by subgraph ID:
--   ID 0  PE 0 MUL bank x imm to east, PE 1 ADD west + bank to vertical,
--         PE 2 ADD vertical + bank to bank (the overtaking case)
--   ID 1  PE 0 PASS bank to east, PE 1 ADD west + R0 to vertical and bank,
--         PE 2 PASS vertical to bank
--   ID 2  PE 0 unused, PE 1 MAC R0 += bank x bank with no output,
--         PE 2 PASS bank to bank

-- Pre-review rules, each seen to fail (make model-old):
--
-- OLD_MUL_HAZARD fails "token out of grant order". ID 0 and then ID 1 are
--   granted. PE 0 issues both ID 0 multiplies. In the next cycle the eoq
--   product is in stage 1 and stage 2 is empty, so the ID 1 PASS fires, and
--   its token reaches PE 1 west ahead of the ID 0 eoq product.
--
-- OLD_MUL_PIPE fails "input buffer written while full". ID 1 and then ID 0
--   are granted. PE 1 waits on a busy bank with one ID 1 token in its west
--   buffer. PE 0 issues both ID 0 multiplies while that buffer shows ready,
--   the first product fills it and the second lands on it.
--
-- OLD_MAC_HAZARD fails "R0 read before an earlier MAC wrote it". ID 2 and
--   then ID 1 are granted. PE 1 issues both MACs on consecutive cycles, and in
--   the next cycle the ID 1 ADD reads R0 while the second MAC is still in
--   stage 1.

const
  QUANTUM  : 2;
  GQ_DEPTH : 4;
  NUM_ID   : 3;

  -- pre-review rules, all false for the design
  OLD_MUL_HAZARD : false;   -- ALU waits only for a result in the last multiply stage
  OLD_MUL_PIPE   : false;   -- fixed 2-cycle multiply, issued on the receiver's ready
  OLD_MAC_HAZARD : false;   -- R0 readers do not wait for a MAC in flight

  IN_BANK  : 0;
  IN_VERT  : 1;
  IN_WEST  : 2;
  OUT_BANK : 0;
  OUT_VERT : 1;
  OUT_EAST : 2;

  NO_DEST  : 5;

type
  id_t    : 0..NUM_ID-1;
  pos_t   : 0..QUANTUM-1;
  pe_t    : 0..2;
  lane_t  : 0..2;
  in_t    : 0..2;
  out_t   : 0..2;
  sink_t  : 0..1;
  op_t    : enum { ALU, MUL, MAC };

  token_t : record
    id  : id_t;
    pos : pos_t;
    eoq : boolean;
  end;

  buffer_t : record
    count : 0..2;
    slot  : array [0..1] of token_t;
  end;

  queue_t : record
    count : 0..GQ_DEPTH;
    slot  : array [0..GQ_DEPTH-1] of id_t;
  end;

  stage_t : record
    valid : boolean;
    tok   : token_t;
    mac   : boolean;
    outs  : array [out_t] of boolean;
  end;

  entry_t : record
    en       : boolean;
    op       : op_t;
    reads    : array [in_t] of boolean;
    writes   : array [out_t] of boolean;
    reads_r0 : boolean;
  end;

  pe_state_t : record
    grants       : queue_t;
    inbuf        : array [in_t] of buffer_t;
    stage        : array [0..1] of stage_t;
    expect_grant : array [in_t] of 0..GQ_DEPTH;
    expect_pos   : array [in_t] of pos_t;
    r0_written   : boolean;
    r0_issued    : boolean;
  end;

  lane_state_t : record
    grants : queue_t;
    pos    : pos_t;
  end;

var
  pe   : array [pe_t] of pe_state_t;
  lane : array [lane_t] of lane_state_t;

-- configuration store

function Entry(p : pe_t; id : id_t) : entry_t;
var e : entry_t;
begin
  e.en := true;
  e.op := ALU;
  e.reads_r0 := false;
  for i : in_t do e.reads[i] := false; end;
  for o : out_t do e.writes[o] := false; end;

  if p = 0 then
    if id = 0 then
      e.op := MUL;
      e.reads[IN_BANK] := true;
      e.writes[OUT_EAST] := true;
    elsif id = 1 then
      e.reads[IN_BANK] := true;
      e.writes[OUT_EAST] := true;
    else
      e.en := false;
    endif;
  elsif p = 1 then
    if id = 0 then
      e.reads[IN_WEST] := true;
      e.reads[IN_BANK] := true;
      e.writes[OUT_VERT] := true;
    elsif id = 1 then
      e.reads[IN_WEST] := true;
      e.reads_r0 := true;
      e.writes[OUT_VERT] := true;
      e.writes[OUT_BANK] := true;
    else
      e.op := MAC;
      e.reads[IN_BANK] := true;
    endif;
  else
    e.reads[IN_VERT] := (id != 2);
    e.reads[IN_BANK] := (id != 1);
    e.writes[OUT_BANK] := true;
  endif;
  return e;
end;

function EntryReads(p : pe_t; id : id_t; i : in_t) : boolean;
var e : entry_t;
begin
  e := Entry(p, id);
  return e.reads[i];
end;

-- link map: PE 0..2, or 3 and 4 for the two bank sinks

function DestNode(p : pe_t; o : out_t) : 0..NO_DEST;
begin
  if p = 0 & o = OUT_EAST then return 1; endif;
  if p = 1 & o = OUT_VERT then return 2; endif;
  if p = 1 & o = OUT_BANK then return 3; endif;
  if p = 2 & o = OUT_BANK then return 4; endif;
  return NO_DEST;
end;

function DestInput(p : pe_t; o : out_t) : in_t;
begin
  if p = 1 & o = OUT_VERT then return IN_VERT; endif;
  return IN_WEST;
end;

function LaneBusy(l : lane_t) : 0..GQ_DEPTH;
var n : 0..GQ_DEPTH;
begin
  n := 0;
  for k : 0..GQ_DEPTH-1 do
    if k < lane[l].grants.count then
      if EntryReads(l, lane[l].grants.slot[k], IN_BANK) then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- grant credit: room for two more grants, at most one quantum not injected per lane
function CreditOk() : boolean;
begin
  for p : pe_t do
    if pe[p].grants.count > GQ_DEPTH - 2 then return false; endif;
  end;
  for l : lane_t do
    if lane[l].grants.count > GQ_DEPTH - 2 then return false; endif;
    if LaneBusy(l) > 1 then return false; endif;
  end;
  return true;
end;

procedure Push(var q : queue_t; id : id_t);
begin
  assert q.count < GQ_DEPTH "grant queue overflow";
  q.slot[q.count] := id;
  q.count := q.count + 1;
end;

procedure Pop(var q : queue_t);
begin
  for k : 0..GQ_DEPTH-2 do
    if k + 1 < q.count then q.slot[k] := q.slot[k + 1]; endif;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure Consume(var b : buffer_t);
begin
  if b.count = 2 then b.slot[0] := b.slot[1]; endif;
  b.count := b.count - 1;
  undefine b.slot[b.count];
end;

-- a token reaches PE d input i: order and overflow checks, then the write
procedure Deliver(d : pe_t; i : in_t; was_full : boolean; t : token_t);
var k : 0..GQ_DEPTH;
var found : boolean;
begin
  assert !was_full "input buffer written while full";

  -- which queued grant this token must belong to
  k := pe[d].expect_grant[i];
  found := false;
  for j : 0..GQ_DEPTH-1 do
    if !found & j >= k & j < pe[d].grants.count then
      if EntryReads(d, pe[d].grants.slot[j], i) then
        k := j;
        found := true;
      endif;
    endif;
  end;
  assert found "token arrives with no queued grant reading this input";
  assert t.id = pe[d].grants.slot[k] "token out of grant order";
  assert t.pos = pe[d].expect_pos[i] "token out of order within its quantum";
  assert t.eoq = (t.pos = QUANTUM - 1) "eoq not on the last token of the quantum";

  if t.eoq then
    pe[d].expect_grant[i] := k + 1;
    pe[d].expect_pos[i] := 0;
  else
    pe[d].expect_grant[i] := k;
    pe[d].expect_pos[i] := t.pos + 1;
  endif;

  pe[d].inbuf[i].slot[pe[d].inbuf[i].count] := t;
  pe[d].inbuf[i].count := pe[d].inbuf[i].count + 1;
end;

procedure Retire(p : pe_t);
begin
  Pop(pe[p].grants);
  for i : in_t do
    if pe[p].expect_grant[i] > 0 then
      pe[p].expect_grant[i] := pe[p].expect_grant[i] - 1;
    endif;
  end;
end;

-- initial state after reset

startstate "reset"
begin
  for p : pe_t do
    pe[p].grants.count := 0;
    undefine pe[p].grants.slot;
    for i : in_t do
      pe[p].inbuf[i].count := 0;
      undefine pe[p].inbuf[i].slot;
      pe[p].expect_grant[i] := 0;
      pe[p].expect_pos[i] := 0;
    end;
    for s : 0..1 do
      pe[p].stage[s].valid := false;
      undefine pe[p].stage[s].tok;
      undefine pe[p].stage[s].mac;
      undefine pe[p].stage[s].outs;
    end;
    pe[p].r0_written := false;
    pe[p].r0_issued := false;
  end;
  for l : lane_t do
    lane[l].grants.count := 0;
    undefine lane[l].grants.slot;
    lane[l].pos := 0;
  end;
end;

-- one clock cycle
--   grant:       NUM_ID = no grant this cycle
--   lane_ready:  bit l set when lane l has its next element (bank port and read path)
--   sink_ready:  bit s set when bank sink s can take a write

ruleset grant : 0..NUM_ID do
ruleset lane_ready : 0..7 do
ruleset sink_ready : 0..3 do
rule "cycle"
  grant = NUM_ID | CreditOk()
==>
var
  was_full  : array [pe_t] of array [in_t] of boolean;
  accept    : array [pe_t] of array [out_t] of boolean;
  leave     : array [pe_t] of boolean;
  advance   : array [pe_t] of boolean;
  action    : array [pe_t] of 0..3;    -- 0 wait, 1 retire unused entry, 2 ALU fire, 3 multiply issue
  result    : array [pe_t] of token_t;
  entry     : array [pe_t] of entry_t;
  inject    : array [lane_t] of 0..2;  -- 0 wait, 1 skip grant, 2 inject
  lane_tok  : array [lane_t] of token_t;
  arrive       : array [pe_t] of array [in_t] of boolean;
  arrive_tok   : array [pe_t] of array [in_t] of token_t;
  head_ok   : boolean;
  hazard    : boolean;
  outs_ok   : boolean;
  d         : 0..NO_DEST;
  leaving   : stage_t;
  id        : id_t;
begin
  -- decide from the current state

  for p : pe_t do
    for i : in_t do
      was_full[p][i] := pe[p].inbuf[i].count = 2;
      arrive[p][i] := false;
      undefine arrive_tok[p][i];
    end;
    for o : out_t do
      d := DestNode(p, o);
      if d = NO_DEST then
        accept[p][o] := false;
      elsif d = 3 then
        accept[p][o] := (sink_ready & 1) != 0;
      elsif d = 4 then
        accept[p][o] := (sink_ready & 2) != 0;
      else
        -- registered ready of the receiving buffer
        accept[p][o] := pe[d].inbuf[DestInput(p, o)].count < 2;
      endif;
    end;
  end;

  -- multiply pipeline
  for p : pe_t do
    leave[p] := false;
    if pe[p].stage[1].valid then
      if OLD_MUL_PIPE then
        leave[p] := true;
      else
        leave[p] := true;
        for o : out_t do
          if pe[p].stage[1].outs[o] & !accept[p][o] then leave[p] := false; endif;
        end;
      endif;
    endif;
    advance[p] := pe[p].stage[0].valid & (!pe[p].stage[1].valid | leave[p]);
  end;

  -- firing
  for p : pe_t do
    action[p] := 0;
    undefine result[p];
    undefine entry[p];
    if pe[p].grants.count > 0 then
      id := pe[p].grants.slot[0];
      entry[p] := Entry(p, id);
      if !entry[p].en then
        action[p] := 1;
      else
        head_ok := true;
        for i : in_t do
          if entry[p].reads[i] then
            if pe[p].inbuf[i].count = 0 then
              head_ok := false;
            elsif pe[p].inbuf[i].slot[0].id != id then
              head_ok := false;
            endif;
          endif;
        end;

        outs_ok := true;
        hazard := false;
        for o : out_t do
          if entry[p].writes[o] then
            if !accept[p][o] then outs_ok := false; endif;
            if pe[p].stage[1].valid then
              if pe[p].stage[1].outs[o] then hazard := true; endif;
            endif;
            if pe[p].stage[0].valid & !OLD_MUL_HAZARD then
              if pe[p].stage[0].outs[o] then hazard := true; endif;
            endif;
          endif;
        end;
        if entry[p].reads_r0 & !OLD_MAC_HAZARD then
          for s : 0..1 do
            if pe[p].stage[s].valid then
              if pe[p].stage[s].mac then hazard := true; endif;
            endif;
          end;
        endif;

        if head_ok then
          if entry[p].op = ALU then
            if outs_ok & !hazard then action[p] := 2; endif;
          elsif OLD_MUL_PIPE then
            if outs_ok & !pe[p].stage[0].valid then action[p] := 3; endif;
          else
            if !pe[p].stage[0].valid | advance[p] then action[p] := 3; endif;
          endif;
        endif;

        if action[p] >= 2 then
          -- every input read holds a token of the same position
          result[p].id := id;
          result[p].eoq := true;
          undefine result[p].pos;
          for i : in_t do
            if entry[p].reads[i] then
              if isundefined(result[p].pos) then
                result[p].pos := pe[p].inbuf[i].slot[0].pos;
              else
                assert result[p].pos = pe[p].inbuf[i].slot[0].pos "firing joins tokens of different positions";
              endif;
              result[p].eoq := result[p].eoq & pe[p].inbuf[i].slot[0].eoq;
            endif;
          end;
        endif;
      endif;
    endif;
  end;

  -- lanes inject in grant order
  for l : lane_t do
    inject[l] := 0;
    undefine lane_tok[l];
    if lane[l].grants.count > 0 then
      id := lane[l].grants.slot[0];
      if !EntryReads(l, id, IN_BANK) then
        inject[l] := 1;
      elsif (lane_ready & (1 << l)) != 0 & pe[l].inbuf[IN_BANK].count < 2 then
        inject[l] := 2;
        lane_tok[l].id := id;
        lane_tok[l].pos := lane[l].pos;
        lane_tok[l].eoq := lane[l].pos = QUANTUM - 1;
      endif;
    endif;
  end;

  -- apply: multiply pipeline
  for p : pe_t do
    if leave[p] then
      leaving := pe[p].stage[1];
      for o : out_t do
        if leaving.outs[o] then
          d := DestNode(p, o);
          assert d != NO_DEST "write to a tied-off output";
          if d <= 2 then
            assert !arrive[d][DestInput(p, o)] "two writes to one buffer in a cycle";
            arrive[d][DestInput(p, o)] := true;
            arrive_tok[d][DestInput(p, o)] := leaving.tok;
          endif;
        endif;
      end;
      if leaving.mac then pe[p].r0_written := !pe[p].r0_written; endif;
    endif;
    if advance[p] then
      pe[p].stage[1] := pe[p].stage[0];
    elsif leave[p] then
      pe[p].stage[1].valid := false;
      undefine pe[p].stage[1].tok;
      undefine pe[p].stage[1].mac;
      undefine pe[p].stage[1].outs;
    endif;
    if advance[p] | (OLD_MUL_PIPE & pe[p].stage[0].valid) then
      pe[p].stage[0].valid := false;
      undefine pe[p].stage[0].tok;
      undefine pe[p].stage[0].mac;
      undefine pe[p].stage[0].outs;
    endif;
  end;

  -- apply: firings
  for p : pe_t do
    if action[p] = 1 then
      Retire(p);
    elsif action[p] >= 2 then
      if entry[p].reads_r0 then
        assert pe[p].r0_written = pe[p].r0_issued "R0 read before an earlier MAC wrote it";
      endif;
      for i : in_t do
        if entry[p].reads[i] then Consume(pe[p].inbuf[i]); endif;
      end;
      if action[p] = 2 then
        for o : out_t do
          if entry[p].writes[o] then
            d := DestNode(p, o);
            assert d != NO_DEST "write to a tied-off output";
            if d <= 2 then
              assert !arrive[d][DestInput(p, o)] "two writes to one buffer in a cycle";
              arrive[d][DestInput(p, o)] := true;
              arrive_tok[d][DestInput(p, o)] := result[p];
            endif;
          endif;
        end;
      else
        pe[p].stage[0].valid := true;
        pe[p].stage[0].tok := result[p];
        pe[p].stage[0].mac := entry[p].op = MAC;
        pe[p].stage[0].outs := entry[p].writes;
        if entry[p].op = MAC then pe[p].r0_issued := !pe[p].r0_issued; endif;
      endif;
      if result[p].eoq then Retire(p); endif;
    endif;
  end;

  -- apply: lanes
  for l : lane_t do
    if inject[l] = 1 then
      Pop(lane[l].grants);
    elsif inject[l] = 2 then
      arrive[l][IN_BANK] := true;
      arrive_tok[l][IN_BANK] := lane_tok[l];
      if lane_tok[l].eoq then
        Pop(lane[l].grants);
        lane[l].pos := 0;
      else
        lane[l].pos := lane[l].pos + 1;
      endif;
    endif;
  end;

  -- apply: grant, equal latency to every PE and lane
  if grant < NUM_ID then
    for p : pe_t do Push(pe[p].grants, grant); end;
    for l : lane_t do Push(lane[l].grants, grant); end;
  endif;

  -- apply: buffer writes
  for p : pe_t do
    for i : in_t do
      if arrive[p][i] then Deliver(p, i, was_full[p][i], arrive_tok[p][i]); endif;
    end;
  end;
end;
endruleset;
endruleset;
endruleset;

-- every granted quantum can still finish from any reachable state
liveness "array drains"
  forall p : pe_t do
    pe[p].grants.count = 0 & !pe[p].stage[0].valid & !pe[p].stage[1].valid &
    forall i : in_t do pe[p].inbuf[i].count = 0 end
  end &
  forall l : lane_t do lane[l].grants.count = 0 end;

-- scenarios that must be reachable
cover "ALU firing held behind a multiply result"
  pe[0].grants.count > 0 & pe[0].grants.slot[0] = 1 &
  pe[0].inbuf[IN_BANK].count > 0 & pe[0].inbuf[IN_BANK].slot[0].id = 1 &
  (pe[0].stage[0].valid | pe[0].stage[1].valid);

cover "R0 reader held behind a MAC"
  pe[1].grants.count > 0 & pe[1].grants.slot[0] = 1 &
  pe[1].inbuf[IN_WEST].count > 0 & pe[1].inbuf[IN_WEST].slot[0].id = 1 &
  (pe[1].stage[0].valid | pe[1].stage[1].valid);

cover "multiply result held by a full receiver"
  pe[0].stage[1].valid & pe[1].inbuf[IN_WEST].count = 2;

cover "two quanta in one input buffer"
  exists p : pe_t do exists i : in_t do
    pe[p].inbuf[i].count = 2 & pe[p].inbuf[i].slot[0].eoq
  end end;

cover "new quantum waits at one input while the old one finishes at another"
  pe[1].grants.count > 1 &
  pe[1].inbuf[IN_BANK].count > 0 & pe[1].inbuf[IN_BANK].slot[0].id != pe[1].grants.slot[0] &
  pe[1].inbuf[IN_WEST].count > 0 & pe[1].inbuf[IN_WEST].slot[0].id = pe[1].grants.slot[0];
