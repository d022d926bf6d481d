const
  BANKS: 2;
  SETS: 2;
  WAYS: 2;
  PARTS: 2;
  WINDOW: 3;
  EPOCHS: 2;
  CODES: 5;
  DRAIN_BOUND: 12;

type
  Bank: 0..BANKS-1;
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Part: 0..PARTS-1;
  Epoch: 0..EPOCHS-1;
  Code: 1..CODES;
  Input: 0..CODES;                    -- 0 is no code
  Local: 0..3;
  WindowIndex: 0..WINDOW-1;
  WindowCount: 0..WINDOW;

  Entry: record
    valid: boolean;
    code: Code;
    local: Local;
    epoch: Epoch;
  end;

  Pending: record
    code: Code;
    way: Way;
    local: Local;
  end;

  -- Result of the compare stage, registered for the allocation stage
  Outcome: enum { Hit, HitInFlight, Miss, Full };
  Compared: record
    valid: boolean;
    code: Code;
    outcome: Outcome;
    local: Local;                     -- Hit, HitInFlight
    way: Way;                         -- Miss
  end;

  Issued: record
    valid: boolean;
    code: Code;
  end;

var
  -- SLICE STATE
  epoch: Epoch;
  clearing: 0..SETS;                  -- sets still to clear
  counter: array [Part] of Local;
  table: array [Bank] of array [Set] of array [Way] of Entry;
  window: array [WindowIndex] of Pending;     -- oldest first
  windowCount: WindowCount;
  head: array [Bank] of Input;                -- head of the bank input FIFO
  compareStage: array [Bank] of Issued;       -- issued last edge, compared this cycle
  allocateStage: array [Bank] of Compared;    -- compared last edge, allocated this cycle

  -- GHOST STATE OF THE CHUNK
  givenLocal: array [Code] of Local;          -- undefined until the code has a local code

-- CODE MAP
-- Codes 1 to 3 share bank 0 set 0, so the third overflows. Codes 1 and 4 share partition 0
-- across the banks, codes 2, 3 and 5 share partition 1.
function BankOf(code: Code): Bank;
begin
  if code <= 3 then return 0; end;
  return 1;
end;

function SetOf(code: Code): Set;
begin
  if code = 5 then return 1; end;
  return 0;
end;

function PartOf(code: Code): Part;
begin
  if code = 1 | code = 4 then return 0; end;
  return 1;
end;

function Drained(): boolean;
begin
  return clearing = 0 & windowCount = 0 & head[0] = 0 & head[1] = 0
    & forall bank: Bank do !compareStage[bank].valid & !allocateStage[bank].valid end;
end;

-- ISSUE CONDITION
-- A bank issues when its FIFO has a code, no table clear runs and the window has a
-- slot for this lookup and for every lookup already issued in either bank.
function InFlight(): 0..2*BANKS;
var count: 0..2*BANKS;
begin
  count := 0;
  for bank: Bank do
    if compareStage[bank].valid then count := count + 1; end;
    if allocateStage[bank].valid then count := count + 1; end;
  end;
  return count;
end;

function Issues(bank: Bank; skip0: boolean; skip1: boolean): boolean;
var claimed: 0..2*BANKS+2;
begin
  if clearing > 0 then return false; end;
  claimed := windowCount + InFlight();
  if head[0] != 0 & !skip0 & claimed + 1 <= WINDOW then
    if bank = 0 then return true; end;
    claimed := claimed + 1;
  elsif bank = 0 then
    return false;
  end;
  return head[1] != 0 & !skip1 & claimed + 1 <= WINDOW;
end;

-- COMPARE STAGE
-- Ways of the set as read at issue, the window, and the allocation in flight in the
-- same bank. No write reaches this bank between its issue and this compare.
function Compare(bank: Bank): Compared;
var result: Compared;
    code: Code;
    set: Set;
    taken: array [Way] of boolean;
    free: boolean;
begin
  code := compareStage[bank].code;
  set := SetOf(code);
  result.valid := true;
  result.code := code;
  for way: Way do
    taken[way] := false;
  end;

  for way: Way do
    alias entry: table[bank][set][way] do
      if entry.valid & entry.epoch = epoch then
        taken[way] := true;
        if entry.code = code then
          result.outcome := Hit;
          result.local := entry.local;
          return result;
        end;
      end;
    end;
  end;

  for index: WindowIndex do
    if index < windowCount then
      if BankOf(window[index].code) = bank & SetOf(window[index].code) = set then
        taken[window[index].way] := true;
        if window[index].code = code then
          result.outcome := Hit;
          result.local := window[index].local;
          return result;
        end;
      end;
    end;
  end;

  alias flight: allocateStage[bank] do
    if flight.valid & flight.outcome = Miss & SetOf(flight.code) = set then
      taken[flight.way] := true;
      if flight.code = code then
        result.outcome := HitInFlight;
        return result;
      end;
    end;
  end;

  free := false;
  for way: Way do
    if !free & !taken[way] then
      free := true;
      result.outcome := Miss;
      result.way := way;
    end;
  end;
  if !free then
    result.outcome := Full;
  end;
  return result;
end;

-- RECORD CHECKS
-- An overflowed code keeps no ghost, because its set stays full for the rest of the chunk.
function Fill(code: Code): 0..CODES;
var count: 0..CODES;
begin
  count := 0;
  for other: Code do
    if !isundefined(givenLocal[other]) & BankOf(other) = BankOf(code) & SetOf(other) = SetOf(code) then
      count := count + 1;
    end;
  end;
  return count;
end;

function LocalUsed(part: Part; local: Local): boolean;
begin
  return exists other: Code do
    !isundefined(givenLocal[other]) & PartOf(other) = part & givenLocal[other] = local
  end;
end;

procedure CheckRecord(code: Code; local: Local; isNew: boolean; isOverflow: boolean);
begin
  if isOverflow then
    assert isundefined(givenLocal[code]) "overflow for a code that holds a local code";
    assert Fill(code) = WAYS "overflow while the set has room";
  elsif isNew then
    assert isundefined(givenLocal[code]) "second local code for one code in a chunk";
    assert Fill(code) < WAYS "set holds more codes than ways";
    assert !LocalUsed(PartOf(code), local) "local code given twice in a partition";
    givenLocal[code] := local;
  else
    assert !isundefined(givenLocal[code]) "repeat before the new-entry record";
    assert givenLocal[code] = local "repeat with another local code";
  end;
end;

procedure ClearChunk();
begin
  for part: Part do
    counter[part] := 0;
  end;
  undefine givenLocal;
  undefine window;
  windowCount := 0;
end;

-- CLOCK EDGE
procedure Clock(input0: Input; input1: Input; skip0: boolean; skip1: boolean);
var compared: array [Bank] of Compared;
    issue: array [Bank] of boolean;
    inserts: array [Bank] of boolean;
    grant: Local;
    part: Part;
    index: WindowCount;
begin
  -- compare against the state left by the last edge
  for bank: Bank do
    if compareStage[bank].valid then
      compared[bank] := Compare(bank);
    else
      undefine compared[bank];
      compared[bank].valid := false;
    end;
    issue[bank] := Issues(bank, skip0, skip1);
  end;

  -- table clear, one set of every way per edge
  if clearing > 0 then
    for bank: Bank do
      for way: Way do
        undefine table[bank][clearing-1][way];
        table[bank][clearing-1][way].valid := false;
      end;
    end;
    clearing := clearing - 1;
  end;

  -- window write in a bank that issues no lookup, oldest entry of that bank
  for bank: Bank do
    if !issue[bank] then
      index := 0;
      while index < windowCount & BankOf(window[index].code) != bank do
        index := index + 1;
      end;
      if index < windowCount then
        alias pending: window[index] do
          table[bank][SetOf(pending.code)][pending.way].valid := true;
          table[bank][SetOf(pending.code)][pending.way].code := pending.code;
          table[bank][SetOf(pending.code)][pending.way].local := pending.local;
          table[bank][SetOf(pending.code)][pending.way].epoch := epoch;
        end;
        while index + 1 < windowCount do
          window[index] := window[index+1];
          index := index + 1;
        end;
        undefine window[windowCount-1];
        windowCount := windowCount - 1;
      end;
    end;
  end;

  -- allocation loop: bank 0 takes the count, bank 1 the count plus one
  for bank: Bank do
    inserts[bank] := false;
    alias stage: allocateStage[bank] do
      if stage.valid then
        part := PartOf(stage.code);
        switch stage.outcome
        case Hit:
          CheckRecord(stage.code, stage.local, false, false);
        case HitInFlight:
          CheckRecord(stage.code, stage.local, false, false);
        case Miss:
          grant := counter[part];
          if bank = 1 & inserts[0] & PartOf(allocateStage[0].code) = part then
            grant := grant + 1;
          end;
          inserts[bank] := true;
          CheckRecord(stage.code, grant, true, false);
          assert windowCount < WINDOW "window overflow";
          window[windowCount].code := stage.code;
          window[windowCount].way := stage.way;
          window[windowCount].local := grant;
          windowCount := windowCount + 1;
        case Full:
          CheckRecord(stage.code, 0, false, true);
        end;
      end;
    end;

    -- a lookup that matched this allocation takes its local code from it
    if inserts[bank] & compared[bank].valid & compared[bank].outcome = HitInFlight then
      compared[bank].local := grant;
    end;
  end;
  for bank: Bank do
    if inserts[bank] then
      counter[PartOf(allocateStage[bank].code)] := counter[PartOf(allocateStage[bank].code)] + 1;
    end;
  end;

  -- pipeline registers
  for bank: Bank do
    allocateStage[bank] := compared[bank];
    if issue[bank] then
      compareStage[bank].valid := true;
      compareStage[bank].code := head[bank];
      head[bank] := 0;
    else
      undefine compareStage[bank];
      compareStage[bank].valid := false;
    end;
  end;
  if input0 != 0 then head[0] := input0; end;
  if input1 != 0 then head[1] := input1; end;
end;

-- The switch may send a code to a bank whose FIFO head is free after this edge. A bank
-- may also skip an issue slot, as it does without a record credit or to write the window.
ruleset input0: Input; input1: Input; skip0: boolean; skip1: boolean do
  rule "clock edge"
    (input0 = 0 | (BankOf(input0) = 0 & (head[0] = 0 | Issues(0, skip0, skip1))))
    & (input1 = 0 | (BankOf(input1) = 1 & (head[1] = 0 | Issues(1, skip0, skip1))))
    & (clearing = 0 | (input0 = 0 & input1 = 0))
    & (head[0] != 0 | !skip0)
    & (head[1] != 0 | !skip1)
  ==>
  begin
    Clock(input0, input1, skip0, skip1);
  end;
end;

-- Deadlock check: with no more input, the pipeline and the window must empty within
-- a bound, in every reachable state.
rule "input stops"
  !Drained()
==>
var cycles: 0..DRAIN_BOUND;
begin
  cycles := 0;
  while !Drained() & cycles < DRAIN_BOUND do
    Clock(0, 0, false, false);
    cycles := cycles + 1;
  end;
  assert Drained() "pipeline or window does not drain";
end;


-- EPOCH ADVANCE
-- The top sends it only after every record of the chunk has left, so the pipeline is empty.
rule "epoch advance"
  clearing = 0 & head[0] = 0 & head[1] = 0
  & forall bank: Bank do !compareStage[bank].valid & !allocateStage[bank].valid end
==>
begin
  for part: Part do
    for local: Local do
      if local > 0 then
        assert !LocalUsed(part, local) | LocalUsed(part, local-1) "local codes of a partition not dense";
      end;
    end;
  end;
  ClearChunk();
  epoch := (epoch + 1) % EPOCHS;
  if epoch = 0 then
    clearing := SETS;
  end;
end;

-- RESET
startstate
begin
  epoch := 0;
  clearing := SETS;
  undefine table;
  ClearChunk();
  for bank: Bank do
    head[bank] := 0;
    undefine compareStage[bank];
    compareStage[bank].valid := false;
    undefine allocateStage[bank];
    allocateStage[bank].valid := false;
  end;
end;

-- PROPERTIES
invariant "window within its size"
  windowCount + InFlight() <= WINDOW;

