-- Arrowtown-ATU request stage: beat queue, issue and replay, FP hold, per-lane responses

const
  LANES: 2;
  WORDS: 3;
  VALUES: 3;
  DEPTH: 2;
  BEATS: 3;
  HOLD: 2;
  FP_GAP: 2;
  OUTSTANDING: 4;

type
  Lane: 0..LANES-1;
  Bank: 0..1;
  -- 0x0000 and 0x0010 share bank 0 in different rows, 0x0001 is in bank 1
  Word: 0..WORDS-1;
  Value: 0..VALUES-1;
  Limit: 1..LANES;
  Op: enum { ADD, FADD };
  Slot: 0..DEPTH-1;

  -- a lane as the pipe offers it: 0 inactive, else op and word
  Choice: 0..2*WORDS;

  Request: record
    active: boolean;
    pending: boolean;
    op: Op;
    word: Word;
  end;
  Beat: array [Lane] of Request;

  Issue: record
    valid: boolean;
    lane: Lane;
    op: Op;
    word: Word;
  end;

  Answer: record
    valid: boolean;
    value: Value;
  end;

  Outstanding: record
    count: 0..OUTSTANDING;
    value: array [0..OUTSTANDING-1] of Value;
  end;

var
  -- request stage
  ready: boolean;
  queue: array [Slot] of Beat;
  count: 0..DEPTH;
  limit: Limit;
  -- FP hazard table as a set of words for each of the last HOLD cycles; the RTL
  -- keeps the same set as one address a lane
  hazard: array [1..HOLD] of array [Word] of boolean;
  acc_valid: boolean;
  acc_mask: array [Lane] of boolean;
  issue: array [Bank] of Issue;

  -- banks, taken as one step each: the pipeline model checks what is inside
  memory: array [Word] of Value;
  fp_busy: array [Word] of 0..FP_GAP;

  -- response crossbar
  rsp: array [Lane] of Answer;

  -- load-store pipe
  reference: array [Word] of Value;
  expected: array [Lane] of Outstanding;
  due: array [Lane] of boolean;
  unreported: array [0..DEPTH] of array [Lane] of boolean;
  beats: 0..DEPTH+1;
  sent: 0..BEATS;

function BankOf(word: Word): Bank;
begin
  if word = 1 then
    return 1;
  end;
  return 0;
end;

-- ADD adds 1 and FADD adds 2, so a lost op or a wrong order on one word shows in an old value
function Apply(op: Op; old: Value): Value;
begin
  if op = FADD then
    return (old + 2) % VALUES;
  end;
  return (old + 1) % VALUES;
end;

function Held(word: Word): boolean;
begin
  return exists r: 1..HOLD do hazard[r][word] end;
end;

procedure Unused(var request: Request);
begin
  request.pending := false;
  undefine request.op;
  undefine request.word;
end;

procedure Age();
begin
  for k: 1..HOLD do
    if k < HOLD then
      hazard[HOLD + 1 - k] := hazard[HOLD - k];
    end;
  end;
  for x: Word do
    hazard[1][x] := false;
  end;
end;

procedure Cycle(offer: boolean; c0: Choice; c1: Choice);
var
  granted: array [Lane] of boolean;
  issued: 0..LANES;
  blocked: boolean;
  choice: Choice;
  word: Word;
begin
  -- pipe: responses shown in this cycle
  for l: Lane do
    if rsp[l].valid then
      assert due[l] "response on a lane with no reported op";
      assert expected[l].count > 0 "response with nothing outstanding";
      assert rsp[l].value = expected[l].value[0] "old value differs from the sequential order";
      for i := 1 to OUTSTANDING - 1 do
        if i < expected[l].count then
          expected[l].value[i-1] := expected[l].value[i];
        end;
      end;
      expected[l].count := expected[l].count - 1;
      undefine expected[l].value[expected[l].count];
    else
      assert !due[l] "reported lane got no response";
    end;
  end;

  -- pipe: accept report
  for l: Lane do
    due[l] := false;
  end;
  if acc_valid then
    assert beats > 0 "accept report with no beat outstanding";
    if forall l: Lane do !acc_mask[l] end then
      assert forall l: Lane do !unreported[0][l] end "mask 0 for a beat with unreported lanes";
    end;
    for l: Lane do
      if acc_mask[l] then
        assert unreported[0][l] "lane reported twice or never active";
        unreported[0][l] := false;
        due[l] := true;
      end;
    end;
    if forall l: Lane do !unreported[0][l] end then
      for i := 1 to DEPTH do
        unreported[i-1] := unreported[i];
      end;
      undefine unreported[DEPTH];
      beats := beats - 1;
    end;
  end;

  -- banks: execute what was issued in the previous cycle
  for l: Lane do
    rsp[l].valid := false;
    undefine rsp[l].value;
  end;
  for b: Bank do
    if issue[b].valid then
      alias op: issue[b] do
        assert BankOf(op.word) = b "op on the wrong bank";
        assert fp_busy[op.word] = 0 "op to a word inside its FP hold";
        assert !rsp[op.lane].valid "two responses for one lane in one cycle";
        rsp[op.lane].valid := true;
        rsp[op.lane].value := memory[op.word];
        memory[op.word] := Apply(op.op, memory[op.word]);
      end;
    end;
  end;
  for x: Word do
    if fp_busy[x] > 0 then
      fp_busy[x] := fp_busy[x] - 1;
    end;
  end;
  for b: Bank do
    if issue[b].valid & issue[b].op = FADD then
      fp_busy[issue[b].word] := FP_GAP;
    end;
  end;

  -- request stage: pick the lanes of the head beat
  for l: Lane do
    granted[l] := false;
  end;
  issued := 0;
  if count > 0 then
    for l: Lane do
      alias request: queue[0][l] do
        if request.active & request.pending & !Held(request.word) & issued < limit then
          blocked := false;
          for k: Lane do
            if k < l & queue[0][k].active & queue[0][k].pending
               & BankOf(queue[0][k].word) = BankOf(request.word) then
              blocked := true;
            end;
          end;
          if !blocked then
            granted[l] := true;
            issued := issued + 1;
          end;
        end;
      end;
    end;
  end;

  -- issue registers, FP hazard table and accept report
  for b: Bank do
    issue[b].valid := false;
    undefine issue[b].lane;
    undefine issue[b].op;
    undefine issue[b].word;
  end;
  Age();
  acc_valid := false;
  for l: Lane do
    acc_mask[l] := false;
  end;
  if count > 0 then
    for l: Lane do
      if granted[l] then
        alias request: queue[0][l] do
          assert !issue[BankOf(request.word)].valid "two lanes on one bank in one cycle";
          issue[BankOf(request.word)].valid := true;
          issue[BankOf(request.word)].lane := l;
          issue[BankOf(request.word)].op := request.op;
          issue[BankOf(request.word)].word := request.word;
          if request.op = FADD then
            hazard[1][request.word] := true;
          end;
          Unused(request);
        end;
      end;
    end;
    if issued > 0 | forall l: Lane do !queue[0][l].active end then
      acc_valid := true;
      acc_mask := granted;
    end;
    if forall l: Lane do !queue[0][l].pending end then
      for i := 1 to DEPTH - 1 do
        queue[i-1] := queue[i];
      end;
      undefine queue[DEPTH-1];
      count := count - 1;
    end;
  end;

  -- handshake
  if offer & ready then
    assert count < DEPTH "beat taken into a full queue";
    for l: Lane do
      choice := (l = 0) ? c0 : c1;
      alias request: queue[count][l] do
        request.active := choice != 0;
        if choice = 0 then
          Unused(request);
        else
          request.pending := true;
          request.op := ((choice - 1) / WORDS = 0) ? ADD : FADD;
          request.word := (choice - 1) % WORDS;

          -- pipe: the old value the sequential order gives this lane
          word := request.word;
          assert expected[l].count < OUTSTANDING "more ops outstanding than the pipe tracks";
          expected[l].value[expected[l].count] := reference[word];
          expected[l].count := expected[l].count + 1;
          reference[word] := Apply(request.op, reference[word]);
        end;
        unreported[beats][l] := request.active;
      end;
    end;
    beats := beats + 1;
    count := count + 1;
    sent := sent + 1;
  end;

  ready := count <= 1;
end;

ruleset issue_limit: Limit do
  startstate "out of reset"
  begin
    ready := true;
    undefine queue;
    count := 0;
    limit := issue_limit;
    for r: 1..HOLD do
      for x: Word do
        hazard[r][x] := false;
      end;
    end;
    acc_valid := false;
    for l: Lane do
      acc_mask[l] := false;
      rsp[l].valid := false;
      undefine rsp[l].value;
      expected[l].count := 0;
      undefine expected[l].value;
      due[l] := false;
    end;
    for b: Bank do
      issue[b].valid := false;
      undefine issue[b].lane;
      undefine issue[b].op;
      undefine issue[b].word;
    end;
    for x: Word do
      memory[x] := 0;
      reference[x] := 0;
      fp_busy[x] := 0;
    end;
    undefine unreported;
    beats := 0;
    sent := 0;
  end;
end;

ruleset c0: Choice; c1: Choice do
  rule "offer a beat"
    ready & sent < BEATS
  ==>
  begin
    Cycle(true, c0, c1);
  end;
end;

rule "no beat"
  true
==>
begin
  Cycle(false, 0, 0);
end;

invariant "a drained unit has answered every lane"
  (count = 0 & !acc_valid & forall b: Bank do !issue[b].valid end
   & forall l: Lane do !rsp[l].valid end)
  -> (beats = 0 & forall l: Lane do expected[l].count = 0 & !due[l] end);

liveness "the unit drains"
  count = 0 & !acc_valid & forall b: Bank do !issue[b].valid end
  & forall l: Lane do !rsp[l].valid end;
