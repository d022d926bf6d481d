const
  LANES: 2;
  BANKS: 2;                           -- one bank per slice, so each bank has its own ctl_done
  POOL: 2;                            -- entries per lane pool, for both destination queues
  BEAT_DEPTH: 1;
  XBAR_DEPTH: 1;
  REC_DEPTH: 1;
  BEATS: 2;                           -- beats per chunk at most
  EPOCHS: 2;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Beat: 0..BEATS-1;
  Slot: 0..LANES*BEATS-1;             -- row index within the chunk
  Parity: 0..1;
  Epoch: 0..EPOCHS-1;
  Target: 0..BANKS;                   -- BANKS means the lane is not kept

  Code: record
    slot: Slot;
    chunk: Parity;                    -- ghost
  end;

  BeatMessage: record
    target: array [Lane] of Target;
    beat: Beat;
    chunk: Parity;                    -- ghost
  end;

  PoolEntry: record
    bank: Bank;
    code: Code;
  end;

  RecordMessage: record
    code: Code;
    epoch: Epoch;                     -- epoch of the slice when it looked the code up
  end;

  TopState: enum { TopClear, TopRun, TopDrain, TopWait };
  SliceState: enum { SliceClear, SliceRun };

var
  -- TOP
  topState: TopState;
  beatNumber: Beat;
  chunk: Parity;
  chunkEpoch: Epoch;
  accepted: 0..LANES*BEATS;
  delivered: 0..LANES*BEATS;
  acceptedSlots: array [Slot] of boolean;
  deliveredSlots: array [Slot] of boolean;
  doneSeen: array [Bank] of boolean;
  beatCredits: 0..BEAT_DEPTH;

  -- TOP TO FRONT END
  beatQueue: array [0..BEAT_DEPTH-1] of BeatMessage;
  beatCount: 0..BEAT_DEPTH;
  beatCreditsInFlight: 0..BEAT_DEPTH;

  -- FRONT END
  pool: array [Lane] of array [0..POOL-1] of PoolEntry;
  poolCount: array [Lane] of 0..POOL;
  xbarCredits: array [Bank] of 0..XBAR_DEPTH;

  -- FRONT END TO SLICES
  xbarQueue: array [Bank] of array [0..XBAR_DEPTH-1] of Code;
  xbarCount: array [Bank] of 0..XBAR_DEPTH;
  xbarCreditsInFlight: array [Bank] of 0..XBAR_DEPTH;

  -- SLICES
  sliceState: array [Bank] of SliceState;
  sliceEpoch: array [Bank] of Epoch;
  recCredits: array [Bank] of 0..REC_DEPTH;
  advance: array [Bank] of boolean;
  done: array [Bank] of boolean;

  -- SLICES TO TOP
  recQueue: array [Bank] of array [0..REC_DEPTH-1] of RecordMessage;
  recCount: array [Bank] of 0..REC_DEPTH;
  recCreditsInFlight: array [Bank] of 0..REC_DEPTH;

-- FUNCTIONS
function FrontEndEmpty(): boolean;
begin
  if beatCount > 0 then return false; end;
  for lane: Lane do
    if poolCount[lane] > 0 then return false; end;
  end;
  return true;
end;

function AllEmpty(): boolean;
begin
  if !FrontEndEmpty() then return false; end;
  for bank: Bank do
    if xbarCount[bank] > 0 | recCount[bank] > 0 then return false; end;
  end;
  return true;
end;

procedure ClearSlots();
begin
  for slot: Slot do
    acceptedSlots[slot] := false;
    deliveredSlots[slot] := false;
  end;
end;

-- TOP INPUT
-- A target per lane: a bank, or BANKS for a lane whose keep is clear.
ruleset target0: Target; target1: Target; last: boolean do
  rule "top accepts a beat"
    topState = TopRun & beatCredits >= 1 & (last | beatNumber < BEATS-1)
  ==>
  var message: BeatMessage;
      kept: boolean;
  begin
    message.target[0] := target0;
    message.target[1] := target1;
    message.beat := beatNumber;
    message.chunk := chunk;
    kept := false;
    for lane: Lane do
      if message.target[lane] != BANKS then
        kept := true;
        accepted := accepted + 1;
        acceptedSlots[beatNumber * LANES + lane] := true;
      end;
    end;

    -- a beat with no kept lane is not sent and spends no credit
    if kept then
      assert beatCount < BEAT_DEPTH "front-end input FIFO overflow";
      beatQueue[beatCount] := message;
      beatCount := beatCount + 1;
      beatCredits := beatCredits - 1;
    end;

    if last then
      topState := TopDrain;
      beatNumber := 0;
    else
      beatNumber := beatNumber + 1;
    end;
  end;
end;

rule "top takes a beat credit"
  beatCreditsInFlight > 0
==>
begin
  assert beatCredits < BEAT_DEPTH "beat credit that the top does not expect";
  beatCredits := beatCredits + 1;
  beatCreditsInFlight := beatCreditsInFlight - 1;
end;

-- FRONT END
rule "front end writes a beat into the lane pools"
  beatCount > 0
  & forall lane: Lane do beatQueue[0].target[lane] = BANKS | poolCount[lane] < POOL end
==>
var message: BeatMessage;
    index: 0..BEAT_DEPTH;
begin
  message := beatQueue[0];
  assert message.chunk = chunk "beat of another chunk in the front end";
  for lane: Lane do
    if message.target[lane] != BANKS then
      pool[lane][poolCount[lane]].bank := message.target[lane];
      pool[lane][poolCount[lane]].code.slot := message.beat * LANES + lane;
      pool[lane][poolCount[lane]].code.chunk := message.chunk;
      poolCount[lane] := poolCount[lane] + 1;
    end;
  end;
  index := 0;
  while index < BEAT_DEPTH-1 do
    beatQueue[index] := beatQueue[index+1];
    index := index + 1;
  end;
  undefine beatQueue[BEAT_DEPTH-1];
  beatCount := beatCount - 1;
  assert beatCreditsInFlight < BEAT_DEPTH "beat credits exceed the FIFO depth";
  beatCreditsInFlight := beatCreditsInFlight + 1;
end;

-- The allocator may match any lane with any bank that holds a credit, so every order is explored.
ruleset lane: Lane; bank: Bank do
  rule "crossbar moves a code"
    xbarCredits[bank] >= 1
    & exists index: 0..POOL-1 do index < poolCount[lane] & pool[lane][index].bank = bank end
  ==>
  var found: boolean;
      later: 0..POOL;
  begin
    found := false;
    for index := 0 to POOL-1 do
      if !found & index < poolCount[lane] & pool[lane][index].bank = bank then
        found := true;
        assert xbarCount[bank] < XBAR_DEPTH "bank input FIFO overflow";
        xbarQueue[bank][xbarCount[bank]] := pool[lane][index].code;
        xbarCount[bank] := xbarCount[bank] + 1;
        xbarCredits[bank] := xbarCredits[bank] - 1;
        later := index;
        while later < POOL-1 do
          pool[lane][later] := pool[lane][later+1];
          later := later + 1;
        end;
        undefine pool[lane][POOL-1];
        poolCount[lane] := poolCount[lane] - 1;
      end;
    end;
  end;
end;

ruleset bank: Bank do
  rule "front end takes a bank credit"
    xbarCreditsInFlight[bank] > 0
  ==>
  begin
    assert xbarCredits[bank] < XBAR_DEPTH "bank credit that the front end does not expect";
    xbarCredits[bank] := xbarCredits[bank] + 1;
    xbarCreditsInFlight[bank] := xbarCreditsInFlight[bank] - 1;
  end;
end;

-- SLICES
ruleset bank: Bank do
  rule "bank looks a code up"
    xbarCount[bank] > 0 & recCredits[bank] >= 1
  ==>
  var code: Code;
      index: 0..XBAR_DEPTH;
  begin
    assert sliceState[bank] = SliceRun "code reaches a slice during its table clear";
    assert !advance[bank] "code reaches a slice before its epoch advance";
    code := xbarQueue[bank][0];
    index := 0;
    while index < XBAR_DEPTH-1 do
      xbarQueue[bank][index] := xbarQueue[bank][index+1];
      index := index + 1;
    end;
    undefine xbarQueue[bank][XBAR_DEPTH-1];
    xbarCount[bank] := xbarCount[bank] - 1;
    xbarCreditsInFlight[bank] := xbarCreditsInFlight[bank] + 1;

    assert recCount[bank] < REC_DEPTH "record lane FIFO overflow";
    recQueue[bank][recCount[bank]].code := code;
    recQueue[bank][recCount[bank]].epoch := sliceEpoch[bank];
    recCount[bank] := recCount[bank] + 1;
    recCredits[bank] := recCredits[bank] - 1;
  end;

  rule "slice takes a record credit"
    recCreditsInFlight[bank] > 0
  ==>
  begin
    assert recCredits[bank] < REC_DEPTH "record credit that the slice does not expect";
    recCredits[bank] := recCredits[bank] + 1;
    recCreditsInFlight[bank] := recCreditsInFlight[bank] - 1;
  end;

  rule "slice takes the epoch advance"
    advance[bank]
  ==>
  begin
    assert sliceState[bank] = SliceRun "epoch advance during a table clear";
    assert xbarCount[bank] = 0 "epoch advance with a code still queued in the slice";
    advance[bank] := false;
    sliceEpoch[bank] := (sliceEpoch[bank] + 1) % EPOCHS;
    if sliceEpoch[bank] = 0 then
      sliceState[bank] := SliceClear;
    else
      assert !done[bank] "second ctl_done pulse";
      done[bank] := true;
    end;
  end;

  rule "slice finishes its table clear"
    sliceState[bank] = SliceClear
  ==>
  begin
    sliceState[bank] := SliceRun;
    assert !done[bank] "second ctl_done pulse";
    done[bank] := true;
  end;
end;

-- TOP RECORD LANES AND CHUNK SEQUENCING
ruleset bank: Bank do
  rule "top delivers a record"
    recCount[bank] > 0
  ==>
  var message: RecordMessage;
      index: 0..REC_DEPTH;
  begin
    message := recQueue[bank][0];
    assert topState = TopRun | topState = TopDrain "record while the chunk barrier is closed";
    assert message.code.chunk = chunk "record of another chunk";
    assert acceptedSlots[message.code.slot] "record for a code that was not accepted";
    assert !deliveredSlots[message.code.slot] "second record for one code";
    assert message.epoch = chunkEpoch "code looked up in the wrong epoch";
    deliveredSlots[message.code.slot] := true;
    delivered := delivered + 1;
    index := 0;
    while index < REC_DEPTH-1 do
      recQueue[bank][index] := recQueue[bank][index+1];
      index := index + 1;
    end;
    undefine recQueue[bank][REC_DEPTH-1];
    recCount[bank] := recCount[bank] - 1;
    recCreditsInFlight[bank] := recCreditsInFlight[bank] + 1;
  end;

  rule "top takes ctl_done"
    done[bank]
  ==>
  begin
    assert topState = TopWait | topState = TopClear "ctl_done that the top does not expect";
    assert !doneSeen[bank] "ctl_done twice from one slice";
    done[bank] := false;
    doneSeen[bank] := true;
    if forall other: Bank do doneSeen[other] end then
      for other: Bank do
        doneSeen[other] := false;
      end;
      topState := TopRun;
    end;
  end;
end;

rule "top ends the chunk"
  topState = TopDrain & accepted = delivered
==>
begin
  for slot: Slot do
    assert !acceptedSlots[slot] | deliveredSlots[slot] "chunk done before every record";
  end;
  ClearSlots();
  accepted := 0;
  delivered := 0;
  chunk := 1 - chunk;
  chunkEpoch := (chunkEpoch + 1) % EPOCHS;
  for bank: Bank do
    assert !advance[bank] "epoch advance while one is pending";
    advance[bank] := true;
  end;
  topState := TopWait;
end;

-- RESET
startstate
begin
  topState := TopClear;
  beatNumber := 0;
  chunk := 0;
  chunkEpoch := 0;
  accepted := 0;
  delivered := 0;
  ClearSlots();
  beatCredits := BEAT_DEPTH;
  beatCount := 0;
  beatCreditsInFlight := 0;
  undefine beatQueue;
  undefine pool;
  for lane: Lane do
    poolCount[lane] := 0;
  end;
  undefine xbarQueue;
  undefine recQueue;
  for bank: Bank do
    doneSeen[bank] := false;
    xbarCredits[bank] := XBAR_DEPTH;
    xbarCount[bank] := 0;
    xbarCreditsInFlight[bank] := 0;
    sliceState[bank] := SliceClear;
    sliceEpoch[bank] := 0;
    recCredits[bank] := REC_DEPTH;
    advance[bank] := false;
    done[bank] := false;
    recCount[bank] := 0;
    recCreditsInFlight[bank] := 0;
  end;
end;

-- PROPERTIES
invariant "delivered never exceeds accepted"
  delivered <= accepted;

invariant "no code in flight while the barrier is closed"
  (topState = TopWait | topState = TopClear) -> AllEmpty();

liveness "the block can always drain and accept again"
  topState = TopRun & AllEmpty() & accepted = 0;
