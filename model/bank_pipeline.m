-- Arrowtown-ATU bank pipeline, one bank, cycle by cycle

const
  FP_STAGES: 3;
  FP_HOLD: FP_STAGES - 1;
  FALLING_EDGE_WRITE: true;
  VALUES: 4;

type
  -- bank rows 0x000 and 0x001: the two halves of SRAM row 0
  Word: 0..1;
  Value: 0..VALUES-1;
  Op: enum { LOAD, ADD, FADD };
  Row: array [Word] of Value;

  -- 0 is the SRAM word, k the op k stages ahead of E1
  Ahead: 0..FP_STAGES+1;

  Slot: record
    valid: boolean;
    op: Op;
    word: Word;
    data: Row;
    sram: Value;
    source: Ahead;
    result: Value;
    partial: Value;
    write: boolean;
  end;

var
  r0: Slot;
  r1: Slot;
  e1: Slot;
  ex: array [2..FP_STAGES] of Slot;
  w: Slot;
  wb1: Slot;
  sram: Row;
  hold: array [Word] of 0..FP_HOLD;
  memory: Row;

-- op semantics over the small domain
function IntOp(op: Op; old: Value): Value;
begin
  if op = ADD then
    return (old + 1) % VALUES;
  end;
  return old;
end;

-- FADD stands in as 3v+1: no fixed point, and it does not commute with ADD
function FpOp(old: Value): Value;
begin
  return (3 * old + 1) % VALUES;
end;

function Apply(op: Op; old: Value): Value;
begin
  if op = FADD then
    return FpOp(old);
  end;
  return IntOp(op, old);
end;

procedure Empty(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.op;
  undefine slot.word;
  undefine slot.data;
  undefine slot.sram;
  undefine slot.source;
  undefine slot.result;
  undefine slot.partial;
  undefine slot.write;
end;

-- stage d ahead of R1: E1, E2 .. last FP stage, W
function Matches(d: Ahead; word: Word): boolean;
begin
  if d = 1 then
    return e1.valid & e1.word = word;
  elsif d <= FP_STAGES then
    return ex[d].valid & ex[d].word = word;
  else
    return w.valid & w.word = word;
  end;
end;

-- bypass sources of E1; the stages before W carry integer results only
function Forwarded(k: Ahead): Value;
begin
  if k < FP_STAGES then
    return ex[k+1].result;
  elsif k = FP_STAGES then
    return w.result;
  else
    return wb1.result;
  end;
end;

-- the write mask selects the half, the other half of the row is kept
procedure WriteRow();
begin
  if w.valid & w.write then
    sram[w.word] := w.result;
  end;
end;

procedure Clock(take: boolean; op: Op; word: Word);
var
  old: Value;
  select: Ahead;
  read: Row;
begin
  -- E1: bypass mux, integer ALU, FP stage 1
  if e1.valid then
    if e1.source = 0 then
      old := e1.sram;
    else
      old := Forwarded(e1.source);
    end;
    assert old = memory[e1.word] "old value differs from the sequential order";
    memory[e1.word] := Apply(e1.op, memory[e1.word]);
  end;

  -- R1: compares against the ops ahead, youngest first
  if r1.valid then
    select := 0;
    for d := FP_STAGES + 1 to 1 by -1 do
      if Matches(d, r1.word) then
        select := d;
      end;
    end;
  end;

  -- SRAM: write port on the falling edge, read at the rising edge that ends the cycle
  if FALLING_EDGE_WRITE then
    WriteRow();
  end;
  if r0.valid then
    read := sram;
  end;
  if !FALLING_EDGE_WRITE then
    -- a read and a write of one row on the same edge leave the read data undefined
    if r0.valid & w.valid & w.write then
      undefine read;
    end;
    WriteRow();
  end;

  -- WB1
  wb1 := w;
  undefine wb1.write;
  undefine wb1.op;

  -- W: FP result from the last FP stage, integer results ride through
  w := ex[FP_STAGES];
  if w.valid then
    if w.op = FADD then
      w.result := FpOp(w.partial);
    end;
    w.write := w.op != LOAD;
    undefine w.partial;
    undefine w.op;
  end;

  -- E2 .. last FP stage
  for j := FP_STAGES to 3 by -1 do
    ex[j] := ex[j-1];
  end;
  ex[2] := e1;
  if e1.valid then
    if e1.op = FADD then
      ex[2].partial := old;
    else
      ex[2].result := IntOp(e1.op, old);
    end;
    undefine ex[2].sram;
    undefine ex[2].source;
  end;

  -- E1: half select and registered bypass select
  e1 := r1;
  if r1.valid then
    e1.sram := r1.data[r1.word];
    e1.source := select;
    undefine e1.data;
  end;

  -- R1
  r1 := r0;
  if r0.valid then
    r1.data := read;
  end;

  -- R0 from the partition ports
  if take then
    r0.valid := true;
    r0.op := op;
    r0.word := word;
  else
    Empty(r0);
  end;

  -- FP hazard of the request stage
  for x: Word do
    if take & op = FADD & x = word then
      hold[x] := FP_HOLD;
    elsif hold[x] > 0 then
      hold[x] := hold[x] - 1;
    end;
  end;
end;

startstate "empty"
begin
  Empty(r0);
  Empty(r1);
  Empty(e1);
  for j := 2 to FP_STAGES do
    Empty(ex[j]);
  end;
  Empty(w);
  Empty(wb1);
  for x: Word do
    sram[x] := 0;
    memory[x] := 0;
    hold[x] := 0;
  end;
end;

ruleset op: Op; word: Word do
  rule "issue"
    hold[word] = 0
  ==>
  begin
    Clock(true, op, word);
  end;
end;

rule "idle"
  true
==>
begin
  Clock(false, LOAD, 0);
end;

invariant "SRAM holds the sequential values once the pipeline is empty"
  (!r0.valid & !r1.valid & !e1.valid & !w.valid & !wb1.valid
   & forall j: 2..FP_STAGES do !ex[j].valid end)
  -> sram = memory;
