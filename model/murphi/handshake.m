-- ----------------------------------------------------------------------------
-- handshake.m : APB bridge to core register handshake
-- ----------------------------------------------------------------------------

-- pclk and clk edges are interleaved rules. A synchronizer's first flop may
-- miss a change of its input on the first edge after the change
-- (metastability resolved to the old value) but takes it on the next, so a
-- level crosses in two or three destination edges. A bus that changed since
-- the last edge of the receiving clock is unsafe to sample on its next edge:
-- the checker flags such a sample as torn.
--
-- CLOCK_RATIO is the least number of clk edges between two pclk edges, which
-- is how the model states that the core clock is the faster one.

-- assumptions and design choices; the negative variants override them
const
  CLOCK_RATIO          : 4;
  RESET_PCLK_EDGES     : 3;
  ABORT_WHEN_NOT_READY : true;
  RDATA_HAS_RESET      : false;
  LOAD_WHEN_ACK_LOW    : true;
  CORE_WAITS_SEEN_LOW  : true;
  ADDRESSES            : 3;

type
  Addr    : 0..ADDRESSES-1;
  Stages  : 0..3;
  Ratio   : 0..CLOCK_RATIO;
  Width   : 0..RESET_PCLK_EDGES;
  Bridge  : enum { BridgeIdle, BridgeWait };
  Core    : enum { CoreIdle, CoreAcked };

  -- holding registers, with the checker's view of their contents
  Holding : record
    addr    : Addr;
    write   : boolean;
    current : boolean;
    done    : 0..2;
  end;

  ReadData : record
    addr    : Addr;
    failed  : boolean;
    current : boolean;
  end;

var
  -- pclk domain; resetStage 3 is presetn low, 2 and 1 the synchronizer
  pResetStage : Stages;
  bridge      : Bridge;
  req         : boolean;
  hold        : Holding;
  ackSync     : array [1..2] of boolean;
  readySync   : array [1..2] of boolean;

  -- APB master
  active      : boolean;
  paddr       : Addr;
  pwrite      : boolean;

  -- clk domain
  cResetStage : Stages;
  core        : Core;
  ack         : boolean;
  ready       : boolean;
  seenLow     : boolean;
  rdata       : ReadData;
  reqSync     : array [1..2] of boolean;

  -- changed since the receiving clock's last edge
  reqChanged   : boolean;
  holdChanged  : boolean;
  ackChanged   : boolean;
  readyChanged : boolean;
  rdataChanged : boolean;

  clkEdges    : Ratio;
  resetWidth  : Width;
  quiet       : boolean;

function Unmapped(a : Addr) : boolean;
begin
  return a = ADDRESSES-1;
end;

procedure SetReq(value : boolean);
begin
  if req != value then reqChanged := true; end;
  req := value;
end;

procedure SetAck(value : boolean);
begin
  if ack != value then ackChanged := true; end;
  ack := value;
end;

procedure SetReady(value : boolean);
begin
  if ready != value then readyChanged := true; end;
  ready := value;
end;

-- the master's transfer ends with pready
procedure Complete(failed : boolean);
begin
  if !failed then
    if !pwrite then
      assert rdata.addr = paddr "read returned data of another address";
    end;
    assert hold.current "transfer completed on another transfer's holding registers";
    assert hold.done = 1 "completed transfer not performed exactly once";
    assert rdata.current "completed transfer returned another access's read data";
  end;
  if hold.current then
    assert hold.done <= 1 "transfer performed twice";
    hold.current := false;
  end;
  active := false;
  undefine paddr;
  undefine pwrite;
end;

-- ----------------------------------------------------------------------------
-- pclk edge
-- ----------------------------------------------------------------------------

ruleset ackLate : boolean; readyLate : boolean do
  rule "pclk"
    clkEdges >= CLOCK_RATIO
  ==>
  var
    ackSeen   : boolean;
    readySeen : boolean;
  begin
    ackSeen   := ackSync[2];
    readySeen := readySync[2];

    -- bridge
    if pResetStage = 0 then
      switch bridge
      case BridgeIdle:
        if active then
          if !readySeen then
            Complete(true);
          elsif !ackSeen | !LOAD_WHEN_ACK_LOW then
            hold.addr    := paddr;
            hold.write   := pwrite;
            hold.current := true;
            hold.done    := 0;
            holdChanged  := true;
            SetReq(true);
            bridge := BridgeWait;
          end;
        end;
      case BridgeWait:
        if !readySeen & ABORT_WHEN_NOT_READY then
          Complete(true);
          SetReq(false);
          bridge := BridgeIdle;
        elsif ackSeen then
          Complete(rdata.failed);
          assert !rdataChanged "bridge sampled read data while it changed";
          SetReq(false);
          bridge := BridgeIdle;
        end;
      end;
    elsif pResetStage < 3 then
      pResetStage := pResetStage - 1;
    end;

    -- synchronizers, which have no reset
    ackSync[2] := ackSync[1];
    if !(ackChanged & ackLate) then ackSync[1] := ack; end;
    readySync[2] := readySync[1];
    if !(readyChanged & readyLate) then readySync[1] := ready; end;

    ackChanged   := false;
    readyChanged := false;
    rdataChanged := false;
    clkEdges     := 0;
    if cResetStage = 3 & resetWidth < RESET_PCLK_EDGES then
      resetWidth := resetWidth + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- clk edge
-- ----------------------------------------------------------------------------

ruleset reqLate : boolean do
  rule "clk"
  var
    reqSeen : boolean;
  begin
    reqSeen := reqSync[2];

    if cResetStage = 0 then
      switch core
      case CoreIdle:
        if !reqSeen then
          seenLow := true;
        elsif seenLow | !CORE_WAITS_SEEN_LOW then
          assert !isundefined(hold.addr) "core used holding registers never loaded";
          assert !holdChanged "core sampled the holding registers while they changed";
          assert hold.done < 2 "transfer performed twice";
          hold.done := hold.done + 1;
          assert hold.done = 1 "transfer performed twice";
          rdata.addr    := hold.addr;
          rdata.failed   := Unmapped(hold.addr);
          rdata.current := hold.current;
          rdataChanged  := true;
          SetAck(true);
          core := CoreAcked;
        end;
      case CoreAcked:
        if !reqSeen then
          SetAck(false);
          core := CoreIdle;
        end;
      end;
      SetReady(true);
    elsif cResetStage < 3 then
      cResetStage := cResetStage - 1;
    end;

    reqSync[2] := reqSync[1];
    if !(reqChanged & reqLate) then reqSync[1] := req; end;

    reqChanged  := false;
    holdChanged := false;
    if clkEdges < CLOCK_RATIO then clkEdges := clkEdges + 1; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- APB master and resets
-- ----------------------------------------------------------------------------

ruleset a : Addr; w : boolean do
  rule "apb setup phase"
    !active & pResetStage != 3
  ==>
  begin
    active := true;
    paddr  := a;
    pwrite := w;
  end;
end;

rule "presetn asserted"
  pResetStage != 3 & !quiet
==>
begin
  pResetStage := 3;
  bridge := BridgeIdle;
  SetReq(false);
  if active then
    hold.current := false;
    active := false;
    undefine paddr;
    undefine pwrite;
  end;
end;

rule "presetn released"
  pResetStage = 3
==>
begin
  pResetStage := 2;
end;

rule "rst_n asserted"
  cResetStage != 3 & !quiet
==>
begin
  cResetStage := 3;
  resetWidth := 0;
  core := CoreIdle;
  seenLow := false;
  SetAck(false);
  SetReady(false);
  if RDATA_HAS_RESET then
    rdata.addr    := 0;
    rdata.failed   := false;
    rdata.current := false;
    rdataChanged  := true;
  end;
end;

rule "rst_n released"
  cResetStage = 3 & resetWidth >= RESET_PCLK_EDGES
==>
begin
  cResetStage := 2;
end;

-- from here on no reset is asserted, so a transfer must complete
rule "resets end"
  !quiet
==>
begin
  quiet := true;
end;

startstate
begin
  pResetStage := 3;
  bridge      := BridgeIdle;
  req         := false;
  undefine hold;
  hold.current := false;
  hold.done    := 0;
  undefine ackSync;
  undefine readySync;
  ackSync[1] := false;   ackSync[2] := false;
  readySync[1] := false; readySync[2] := false;

  active := false;
  undefine paddr;
  undefine pwrite;

  cResetStage := 3;
  core        := CoreIdle;
  ack         := false;
  ready       := false;
  seenLow     := false;
  undefine rdata;
  rdata.current := false;
  reqSync[1] := false;
  reqSync[2] := false;

  reqChanged   := false;
  holdChanged  := false;
  ackChanged   := false;
  readyChanged := false;
  rdataChanged := false;
  clkEdges     := 0;
  resetWidth   := RESET_PCLK_EDGES;
  quiet        := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "every transfer completes once resets stop"
  !quiet | (!active & pResetStage = 0 & cResetStage = 0);
