-- Lewisia-ZRE bank arbiters and read return, one rule per clock cycle

const
  NBANK : 2;
  NREADER : 2;
  LATENCY : 4;

  -- A word takes four samples, so writes are at least four cycles apart.
  -- A time mark restarts the writer at bank 0, so two writes to one bank
  -- can also be four cycles apart.
  WRITE_GAP : 4;

  -- longest wait, in cycles, from raising a request to its grant
  WAIT_BOUND : 2;

  -- fix (set false only for the failing variant)
  ALTERNATE : true;

type
  bank_t : 0..NBANK-1;
  reader_t : 0..NREADER-1;
  version_t : 0..1;
  gap_t : 0..WRITE_GAP-1;
  wait_t : 0..WAIT_BOUND;
  stage_t : 2..LATENCY;

  word_t : record
    valid : boolean;
    bank : bank_t;
    version : version_t;
  end;

  -- data as it travels, and what the read must return
  beat_t : record
    valid : boolean;
    data : word_t;
    expect : word_t;
  end;

  request_t : record
    valid : boolean;
    bank : bank_t;
    wait : wait_t;
  end;

var
  -- banks
  memory : array [bank_t] of version_t;
  dout : array [bank_t] of word_t;
  favour : array [bank_t] of reader_t;

  -- writer
  since_write : gap_t;

  -- readers
  request : array [reader_t] of request_t;
  granted : array [reader_t] of boolean;
  granted_bank : array [reader_t] of bank_t;
  granted_expect : array [reader_t] of word_t;
  stage : array [reader_t] of array [stage_t] of beat_t;

procedure ClearWord(var w : word_t);
begin
  w.valid := false;
  undefine w.bank;
  undefine w.version;
end;

procedure ClearBeat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

-- bank arbiter: the writer always wins, then the reader that lost the
-- last contest between the two readers
function Wins(r : reader_t; write : 0..NBANK) : boolean;
var b : bank_t;
begin
  if !request[r].valid then return false; end;
  b := request[r].bank;
  if write = b then return false; end;
  if request[1 - r].valid & request[1 - r].bank = b then
    if ALTERNATE then return favour[b] = r; else return r = 0; end;
  end;
  return true;
end;

startstate
begin
  for b : bank_t do
    memory[b] := 0;
    ClearWord(dout[b]);
    favour[b] := 0;
  end;
  since_write := WRITE_GAP - 1;
  for r : reader_t do
    request[r].valid := false;
    undefine request[r].bank;
    undefine request[r].wait;
    granted[r] := false;
    undefine granted_bank[r];
    undefine granted_expect[r];
    for s : stage_t do ClearBeat(stage[r][s]); end;
  end;
end;

-- write: NBANK means no write this cycle
-- ask:   next request of each reader, NBANK means none
ruleset write : 0..NBANK; ask0 : 0..NBANK; ask1 : 0..NBANK do
  rule "cycle"
    (write = NBANK | since_write = WRITE_GAP - 1)
    & (ask0 = NBANK | Wins(0, write) | !request[0].valid)
    & (ask1 = NBANK | Wins(1, write) | !request[1].valid)
  ==>
  var grant : array [reader_t] of boolean;
      ask : array [reader_t] of 0..NBANK;
      winner : reader_t;
  begin
    ask[0] := ask0;
    ask[1] := ask1;

    -- read return: a grant LATENCY cycles ago arrives now
    for r : reader_t do
      if stage[r][LATENCY].valid then
        assert stage[r][LATENCY].data.valid "return carries no data";
        assert stage[r][LATENCY].data.bank = stage[r][LATENCY].expect.bank
          "return carries another address";
        assert stage[r][LATENCY].data.version = stage[r][LATENCY].expect.version
          "return carries the wrong write";
      end;
    end;

    -- return shift; the first register captures the bank output one
    -- cycle after the grant
    for r : reader_t do
      for s := LATENCY to 3 by -1 do
        stage[r][s] := stage[r][s - 1];
      end;
      if granted[r] then
        stage[r][2].valid := true;
        stage[r][2].data := dout[granted_bank[r]];
        stage[r][2].expect := granted_expect[r];
      else
        ClearBeat(stage[r][2]);
      end;
    end;

    -- arbiters
    for r : reader_t do grant[r] := Wins(r, write); end;
    for b : bank_t do
      if write != b & forall r : reader_t do request[r].valid & request[r].bank = b endforall then
        winner := (grant[0] ? 0 : 1);
        favour[b] := 1 - winner;
      end;
      if grant[0] & grant[1] & request[0].bank = b & request[1].bank = b then
        error "two readers granted by one bank";
      end;
    end;

    -- bank macros: a read loads the output, a write may disturb it
    for b : bank_t do
      if write = b then
        memory[b] := 1 - memory[b];
        ClearWord(dout[b]);
      else
        for r : reader_t do
          if grant[r] & request[r].bank = b then
            dout[b].valid := true;
            dout[b].bank := b;
            dout[b].version := memory[b];
          end;
        end;
      end;
    end;

    -- readers: keep the request until granted, then raise the next one
    for r : reader_t do
      granted[r] := grant[r];
      if grant[r] then
        granted_bank[r] := request[r].bank;
        granted_expect[r].valid := true;
        granted_expect[r].bank := request[r].bank;
        -- Every write to this bank granted in an earlier cycle is in memory,
        -- and none can be granted in this one.
        granted_expect[r].version := memory[request[r].bank];
        request[r].valid := false;
        undefine request[r].bank;
        undefine request[r].wait;
      else
        undefine granted_bank[r];
        undefine granted_expect[r];
        if request[r].valid then
          if request[r].wait = WAIT_BOUND then
            error "reader waited longer than the bound";
          end;
          request[r].wait := request[r].wait + 1;
        end;
      end;
      if ask[r] != NBANK then
        if request[r].valid then error "new request while one is pending"; end;
        request[r].valid := true;
        request[r].bank := ask[r];
        request[r].wait := 0;
      end;
    end;

    -- writer spacing
    if write != NBANK then
      since_write := 0;
    elsif since_write < WRITE_GAP - 1 then
      since_write := since_write + 1;
    end;
  end;
end;

invariant "a reader has one request at a time"
  forall r : reader_t do request[r].valid -> !isundefined(request[r].bank) endforall;
