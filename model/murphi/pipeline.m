-- ----------------------------------------------------------------------------
-- pipeline.m : update pipeline of one table, cycle by cycle
-- ----------------------------------------------------------------------------

-- Every "slot" or "idle slot" firing is one clk edge. Stage names follow the update
-- cycle c of a slot: A holds the address captured at the end of c-3 with the
-- macro read of that edge, D is the read data register (c-2), O the operand
-- register (c-1), R the result register (c), whose word the macro write port
-- captures at the end of c+1. H1 and H2 are R one and two cycles older.
--
-- The second table (STU lane) is modelled by its write timing only. It is fed
-- the same slot sequence one cycle later through an identical pipeline, so the
-- ordering properties checked here hold for it as well. What can differ
-- between the tables is where a core reset cuts their pipelines, and that
-- decides whether an entry reset stays atomic at its index.

-- design choices; the negative variants override them
const
  VERSIONS          : 2;
  WINDOW            : 4;
  YOUNGEST_FIRST    : true;
  DISCARD_ON_HIT    : true;
  BYPASS_POISON     : true;
  REFILL_K1_OPERAND : true;
  REFILL_K1_RESET   : true;
  STU_RESET_DELAY   : 1;
  RESET_CLEARS_R    : true;
  RESET_PROFILE     : 0;
  POWERUP_PROFILE   : 1;

type
  Word    : scalarset(2);
  Version : 0..VERSIONS-1;
  Profile : 0..1;
  Order   : 0..4;
  Count   : 0..4;

  Kind    : enum { Update, EntryReset, EntryRead };
  Stored  : enum { Clean, Single, Double, Poison, PoisonFlip };
  Status  : enum { Good, Corrected, Uncorrectable, PoisonMatch, Garbled };
  Stamp   : enum { FromSelected, FromPrevious, FromReset };

  -- version and profile are undefined in a poisoned value
  Value : record
    poison  : boolean;
    version : Version;
    profile : Profile;
  end;

  Cell : record
    state   : Stored;
    version : Version;
    profile : Profile;
  end;

  Slot : record
    kind  : Kind;
    word  : Word;
    order : Order;
  end;

  -- read and check outcome, copy is the content of the stored word read
  ReadStage : record
    valid  : boolean;
    slot   : Slot;
    status : Status;
    data   : Value;
    copy   : Value;
  end;

  OperandStage : record
    valid         : boolean;
    slot          : Slot;
    source        : Value;
    fromRead      : boolean;
    status        : Status;
    copy          : Value;
    bypass        : boolean;
    hit           : boolean;
    refillProfile : Profile;
    refillStamp   : Stamp;
  end;

  ResultStage : record
    valid  : boolean;
    slot   : Slot;
    result : Value;
    before : Value;
  end;

  HistoryStage : record
    valid  : boolean;
    word   : Word;
    result : Value;
  end;

  Pending : record
    valid : boolean;
    word  : Word;
  end;

var
  memory      : array [Word] of Cell;
  A           : ReadStage;
  D           : ReadStage;
  O           : OperandStage;
  R           : ResultStage;
  H1          : HistoryStage;
  H2          : HistoryStage;
  outstanding : Count;

  -- checker state
  expected    : array [Word] of Value;
  uncounted   : array [Word] of boolean;
  stuPending  : Pending;
  tablesApart : array [Word] of boolean;

-- ----------------------------------------------------------------------------
-- Values
-- ----------------------------------------------------------------------------

function SameValue(a : Value; b : Value) : boolean;
begin
  if a.poison != b.poison then return false; end;
  if a.poison then return true; end;
  return a.version = b.version & a.profile = b.profile;
end;

function PoisonValue() : Value;
var v : Value;
begin
  undefine v;
  v.poison := true;
  return v;
end;

function ResetValue() : Value;
var v : Value;
begin
  v.poison  := false;
  v.version := 0;
  v.profile := RESET_PROFILE;
  return v;
end;

function Content(c : Cell) : Value;
var v : Value;
begin
  if c.state = Poison | c.state = PoisonFlip then return PoisonValue(); end;
  v.poison  := false;
  v.version := c.version;
  v.profile := c.profile;
  return v;
end;

function Encode(v : Value) : Cell;
var c : Cell;
begin
  undefine c;
  if v.poison then
    c.state := Poison;
  else
    c.state   := Clean;
    c.version := v.version;
    c.profile := v.profile;
  end;
  return c;
end;

function StoredAsExpected(w : Word) : boolean;
var stored : Value;
begin
  stored := Content(memory[w]);
  if SameValue(stored, expected[w]) then return true; end;
  if !R.valid then return false; end;
  return R.slot.word = w & SameValue(stored, R.before);
end;

function StuDue(w : Word) : boolean;
begin
  if !stuPending.valid then return false; end;
  return stuPending.word = w;
end;

-- ----------------------------------------------------------------------------
-- Write edge
-- ----------------------------------------------------------------------------

-- the table 0 write of R, and table 1 one edge behind it
procedure WriteTables(writeR : boolean; stuWrites : boolean; stuTakesR : boolean);
begin
  if stuWrites & stuPending.valid then
    tablesApart[stuPending.word] := !tablesApart[stuPending.word];
  end;
  undefine stuPending;
  stuPending.valid := false;

  if writeR & R.valid then
    memory[R.slot.word]    := Encode(R.result);
    uncounted[R.slot.word] := false;
    if R.slot.kind = EntryReset then
      tablesApart[R.slot.word] := !tablesApart[R.slot.word];
      if stuTakesR then
        stuPending.valid := true;
        stuPending.word  := R.slot.word;
      end;
    end;
  end;
end;

procedure Retire();
begin
  assert outstanding > 0 "result returned for a slot lost at reset";
  assert R.slot.order = 0 "results leave out of slot order";
  outstanding := outstanding - 1;
  if O.valid then O.slot.order := O.slot.order - 1; end;
  if D.valid then D.slot.order := D.slot.order - 1; end;
  if A.valid then A.slot.order := A.slot.order - 1; end;
end;

-- ----------------------------------------------------------------------------
-- Stages
-- ----------------------------------------------------------------------------

-- cycle c: k = 1 bypass, update logic, counters, result register
function UpdateStage() : ResultStage;
var
  next   : ResultStage;
  input  : Value;
  want   : Value;
  w      : Word;
begin
  undefine next;
  next.valid := false;
  if !O.valid then return next; end;

  w := O.slot.word;
  next.valid  := true;
  next.slot   := O.slot;
  next.before := expected[w];

  if O.slot.kind = EntryReset then
    next.result := ResetValue();
  else
    if O.bypass then
      input := R.result;
      if !BYPASS_POISON & input.poison then
        input := ResetValue();
      end;
    else
      input := O.source;
    end;

    -- ownership and data
    if O.hit then
      assert !isundefined(input.poison) "read-during-write data reached a result";
      assert !expected[w].poison | input.poison "poison cleared without a reset write";
      assert SameValue(input, expected[w]) "update did not see the last write of its word";
    else
      assert O.status != Garbled "read-during-write data reached a result";
      assert SameValue(O.copy, expected[w]) "read returned a word older than the last write";
    end;

    -- events
    if !O.hit | !DISCARD_ON_HIT then
      switch O.status
      case Garbled:
        assert false "read-during-write outcome reached a counter";
      case Corrected, Uncorrectable:
        assert uncounted[w] "stored bit error counted twice";
        uncounted[w] := false;
      else
      end;
    end;

    -- result
    if input.poison then
      next.result := PoisonValue();
    elsif O.slot.kind = Update then
      next.result.poison  := false;
      next.result.version := (input.version + 1) % VERSIONS;
      next.result.profile := input.profile;
    else
      next.result := input;
    end;

    -- METER refill source
    if O.slot.kind = Update & !input.poison then
      if O.bypass & R.slot.kind = EntryReset then
        assert O.refillStamp = FromReset "refill stamp not taken from the reset value";
      elsif O.bypass then
        assert O.refillStamp = FromPrevious "refill stamp not one cycle old";
      else
        assert O.refillStamp = FromSelected "refill stamp not from the selected word";
      end;
      assert !isundefined(O.refillProfile) "refill profile taken from an uncorrectable read";
      assert O.refillProfile = input.profile "refill profile is not that of the word updated";
    end;
  end;

  -- reference result in slot order
  if O.slot.kind = EntryReset then
    want := ResetValue();
  elsif expected[w].poison | (!O.hit & O.status = Uncorrectable) then
    want := PoisonValue();
  elsif O.slot.kind = Update then
    want := expected[w];
    want.version := (want.version + 1) % VERSIONS;
  else
    want := expected[w];
  end;
  assert SameValue(next.result, want) "result differs from the update applied in slot order";
  expected[w] := want;
  return next;
end;

-- cycle c-1: forward select among k = 2..4 and the read, METER refill
function SelectStage() : OperandStage;
var
  next   : OperandStage;
  w      : Word;
  k1, k2, k3, k4 : boolean;
  chosen : Value;
  older  : boolean;
begin
  undefine next;
  next.valid := false;
  if !D.valid then return next; end;

  w := D.slot.word;
  next.valid := true;
  next.slot  := D.slot;
  if D.slot.kind = EntryReset then return next; end;

  k1 := WINDOW >= 1 & O.valid;
  if k1 then k1 := O.slot.word = w; end;
  k2 := WINDOW >= 2 & R.valid;
  if k2 then k2 := R.slot.word = w; end;
  k3 := WINDOW >= 3 & H1.valid;
  if k3 then k3 := H1.word = w; end;
  k4 := WINDOW >= 4 & H2.valid;
  if k4 then k4 := H2.word = w; end;

  older := k2 | k3 | k4;
  if YOUNGEST_FIRST then
    if k2 then chosen := R.result;
    elsif k3 then chosen := H1.result;
    elsif k4 then chosen := H2.result;
    else chosen := D.data;
    end;
  else
    if k4 then chosen := H2.result;
    elsif k3 then chosen := H1.result;
    elsif k2 then chosen := R.result;
    else chosen := D.data;
    end;
  end;

  next.source   := chosen;
  next.fromRead := !older;
  next.bypass   := k1;
  next.hit      := k1 | older;
  if !next.hit | !DISCARD_ON_HIT then
    next.status := D.status;
  end;
  if !next.hit then
    next.copy := D.copy;
  end;

  -- refill inputs for a METER update
  if D.slot.kind = Update then
    if k1 & O.slot.kind = EntryReset & REFILL_K1_RESET then
      next.refillStamp   := FromReset;
      next.refillProfile := RESET_PROFILE;
    else
      if k1 then
        next.refillStamp := FromPrevious;
      else
        next.refillStamp := FromSelected;
      end;
      if k1 & !older & REFILL_K1_OPERAND & O.slot.kind != EntryReset then
        chosen := O.source;
      end;
      if !isundefined(chosen.poison) then
        if !chosen.poison then
          next.refillProfile := chosen.profile;
        end;
      end;
    end;
  end;
  return next;
end;

-- end of c-3: address captured, macro read on the same edge
function ReadCapture(kind : Kind; w : Word) : ReadStage;
var
  next : ReadStage;
begin
  undefine next;
  next.valid      := true;
  next.slot.kind  := kind;
  next.slot.word  := w;
  next.slot.order := outstanding;
  if kind = EntryReset then return next; end;

  if R.valid then
    if R.slot.word = w then
      next.status := Garbled;
      return next;
    end;
  end;

  next.copy := Content(memory[w]);
  switch memory[w].state
  case Clean:
    next.status := Good;
    next.data   := next.copy;
  case Single:
    next.status := Corrected;
    next.data   := next.copy;
  case Double:
    next.status := Uncorrectable;
    next.data   := PoisonValue();
  case Poison, PoisonFlip:
    next.status := PoisonMatch;
    next.data   := PoisonValue();
  end;
  return next;
end;

procedure Clock(incoming : ReadStage);
var
  nextA : ReadStage;
  nextD : ReadStage;
  nextO : OperandStage;
  nextR : ResultStage;
begin
  nextR := UpdateStage();
  nextO := SelectStage();
  nextD := A;
  nextA := incoming;

  if R.valid then
    Retire();
    if nextR.valid then nextR.slot.order := nextR.slot.order - 1; end;
    if nextO.valid then nextO.slot.order := nextO.slot.order - 1; end;
    if nextD.valid then nextD.slot.order := nextD.slot.order - 1; end;
    if nextA.valid then nextA.slot.order := nextA.slot.order - 1; end;
  end;
  WriteTables(true, true, true);

  undefine H2;
  H2.valid := false;
  if H1.valid then H2 := H1; end;
  undefine H1;
  H1.valid := false;
  if R.valid then
    H1.valid  := true;
    H1.word   := R.slot.word;
    H1.result := R.result;
  end;
  R := nextR;
  O := nextO;
  D := nextD;
  A := nextA;
  if A.valid then outstanding := outstanding + 1; end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate
begin
  for w : Word do
    memory[w].state     := Clean;
    memory[w].version   := 0;
    memory[w].profile   := POWERUP_PROFILE;
    expected[w]         := Content(memory[w]);
    uncounted[w]        := false;
    tablesApart[w]      := false;
  end;
  undefine A;  A.valid := false;
  undefine D;  D.valid := false;
  undefine O;  O.valid := false;
  undefine R;  R.valid := false;
  undefine H1; H1.valid := false;
  undefine H2; H2.valid := false;
  undefine stuPending;
  stuPending.valid := false;
  outstanding := 0;
end;

rule "idle slot"
var none : ReadStage;
begin
  undefine none;
  none.valid := false;
  Clock(none);
end;

ruleset kind : Kind; w : Word do
  rule "slot"
  begin
    Clock(ReadCapture(kind, w));
  end;
end;

ruleset w : Word do
  rule "bit error"
    memory[w].state = Clean | memory[w].state = Single | memory[w].state = Poison
  ==>
  begin
    switch memory[w].state
    case Clean:
      memory[w].state := Single;
      uncounted[w] := true;
    case Single:
      memory[w].state := Double;
      uncounted[w] := true;
    case Poison:
      memory[w].state := PoisonFlip;
    end;
  end;
end;

-- A core reset clears every pipeline register. The write of R on the reset
-- edge is either done in every table or lost in every table.
ruleset keep : boolean do
  rule "core reset"
  begin
    if R.valid & !keep then
      expected[R.slot.word] := R.before;
    end;
    if STU_RESET_DELAY = 1 then
      WriteTables(keep, true, keep);
    else
      WriteTables(keep, keep, false);
    end;

    undefine A;  A.valid := false;
    undefine D;  D.valid := false;
    undefine O;  O.valid := false;
    if RESET_CLEARS_R then
      undefine R;  R.valid := false;
    end;
    undefine H1; H1.valid := false;
    undefine H2; H2.valid := false;
    outstanding := 0;

    -- counters restart, so a stored error left behind is new to them
    for w : Word do
      uncounted[w] := memory[w].state = Single | memory[w].state = Double;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "stored word is the last write in slot order"
  forall w : Word do
    StoredAsExpected(w)
  end;

invariant "entry reset atomic across tables"
  forall w : Word do
    tablesApart[w] = StuDue(w)
  end;
