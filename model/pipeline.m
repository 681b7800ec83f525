-- Creede-TCM C1 to C4 pipeline, cycle by cycle

const
  SLOTS: 2;
  LANES: 4;
  BANKS: 2;
  ROWS: 1;
  WORDS: 2;
  VALUES: 2;
  WAIT_LIMIT: 2;

type
  Slot: 0..SLOTS-1;
  Lane: 0..LANES-1;
  Half: 0..1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Word: 0..WORDS-1;
  Value: 0..VALUES-1;
  Kind: enum { EMPTY, LOAD, STORE };
  Phase: enum { CLOCK, ISSUE_SLOT_0, ISSUE_SLOT_1, ISSUE_BEAT, SET_ENABLES };

  -- expected is the word as the grant found it
  Request: record
    valid: boolean;
    write: boolean;
    word: Word;
    data: Value;
    done: boolean;
    expected: Value;
  end;

  -- a read on its way from the bank to the lane return register
  ReadToken: record
    valid: boolean;
    bank: Bank;
    disabled: boolean;
  end;

  -- a finished packet or DMA read beat on its way to C4
  Finish: record
    valid: boolean;
    load: array [Lane] of boolean;
    expected: array [Lane] of Value;
  end;

var
  memory: array [Word] of Value;
  enable: array [Bank] of boolean;

  -- C1: request registers, DMA lane registers, arbiter
  request: array [Lane] of Request;
  packet_held: boolean;
  beat_busy: boolean;
  beat_write: boolean;
  wait: 0..WAIT_LIMIT;

  -- C2: SRAM output and bank read registers
  sram_out: array [Bank] of Value;
  c2_read: array [Lane] of ReadToken;
  bank_read: array [Bank] of Value;

  -- C3: lane return registers
  c3_read: array [Lane] of ReadToken;
  lane_return: array [Lane] of Value;

  -- completion tokens for C2, C3 and C4
  finish: array [2..4] of Finish;

  phase: Phase;

function is_dma(l: Lane): boolean;
begin
  return l >= SLOTS;
end;

function bank_of(w: Word): Bank;
begin
  return w % BANKS;
end;

function requests(l: Lane; b: Bank): boolean;
begin
  return request[l].valid & !request[l].done & bank_of(request[l].word) = b;
end;

-- idle fields
procedure clear_request(l: Lane);
begin
  undefine request[l];
  request[l].valid := false;
  request[l].done := false;
end;

procedure clear_read(var token: ReadToken);
begin
  undefine token;
  token.valid := false;
end;

procedure clear_finish(var token: Finish);
begin
  undefine token;
  token.valid := false;
end;

-- one bank access at the end of C1
procedure grant(l: Lane);
var
  w: Word;
  b: Bank;
begin
  w := request[l].word;
  b := bank_of(w);
  if request[l].write then
    if enable[b] then
      memory[w] := request[l].data;
      undefine sram_out[b];
    endif;
  else
    c2_read[l].valid := true;
    c2_read[l].bank := b;
    c2_read[l].disabled := !enable[b];
    if enable[b] then
      sram_out[b] := memory[w];
      request[l].expected := memory[w];
    else
      request[l].expected := 0;
    endif;
  endif;
  request[l].done := true;
end;

-- every lane of a group done: send its loads down to C4
procedure finish_group(first: Lane; last: Lane);
begin
  for l: Lane do
    if l >= first & l <= last & request[l].valid & !request[l].write then
      finish[2].valid := true;
      finish[2].load[l] := true;
      finish[2].expected[l] := request[l].expected;
    endif;
  endfor;
  for l: Lane do
    if l >= first & l <= last then
      clear_request(l);
    endif;
  endfor;
end;

rule "clock"
  phase = CLOCK
==>
var
  forced: boolean;
  granted: boolean;
  dma_refused: boolean;
  core_refused: boolean;
  core_done: boolean;
  dma_done: boolean;
begin
  -- C4: aligners and read buffer write
  if finish[4].valid then
    for l: Lane do
      if !isundefined(finish[4].load[l]) then
        assert lane_return[l] = finish[4].expected[l] "returned data differs from the word at its grant";
        undefine lane_return[l];
      endif;
    endfor;
  endif;

  -- C3: lane return multiplexers
  for l: Lane do
    if c3_read[l].valid then
      if c3_read[l].disabled then
        lane_return[l] := 0;
      else
        lane_return[l] := bank_read[c3_read[l].bank];
        undefine bank_read[c3_read[l].bank];
      endif;
    endif;
  endfor;

  -- C2: bank read registers
  for l: Lane do
    if c2_read[l].valid & !c2_read[l].disabled then
      bank_read[c2_read[l].bank] := sram_out[c2_read[l].bank];
      undefine sram_out[c2_read[l].bank];
    endif;
  endfor;
  c3_read := c2_read;
  for l: Lane do
    clear_read(c2_read[l]);
  endfor;
  finish[4] := finish[3];
  finish[3] := finish[2];
  clear_finish(finish[2]);

  -- C1: per-bank fixed priority
  forced := wait = WAIT_LIMIT;
  dma_refused := false;
  core_refused := false;
  for b: Bank do
    granted := false;
    if forced then
      for l: Lane do
        if is_dma(l) & requests(l, b) then
          if granted then
            dma_refused := true;
          else
            grant(l);
            granted := true;
          endif;
        endif;
      endfor;
    endif;
    for l: Lane do
      if (!forced | !is_dma(l)) & requests(l, b) then
        if granted then
          if is_dma(l) then
            dma_refused := true;
          else
            core_refused := true;
          endif;
        else
          grant(l);
          granted := true;
        endif;
      endif;
    endfor;
  endfor;

  -- wait counter and done masks
  if dma_refused & wait < WAIT_LIMIT then
    wait := wait + 1;
  endif;
  core_done := packet_held & !core_refused;
  dma_done := beat_busy & request[SLOTS].done & request[SLOTS + 1].done;
  if forced then
    assert dma_done "forced DMA beat not granted";
  endif;
  if dma_done then
    wait := 0;
  endif;

  -- packet and beat leave C1
  if core_done | dma_done then
    if core_done then
      finish_group(0, SLOTS - 1);
      packet_held := false;
    endif;
    if dma_done then
      if !beat_write then
        finish_group(SLOTS, LANES - 1);
      else
        for l: Lane do
          if is_dma(l) then
            clear_request(l);
          endif;
        endfor;
      endif;
      beat_busy := false;
    endif;
  endif;

  if !packet_held then
    phase := ISSUE_SLOT_0;
  elsif !beat_busy then
    phase := ISSUE_BEAT;
  else
    phase := SET_ENABLES;
  endif;
end;

-- core issues the next packet, one slot at a time
ruleset s: Slot; kind: Kind; w: Word; d: Value do
  rule "issue slot"
    (phase = ISSUE_SLOT_0 & s = 0 | phase = ISSUE_SLOT_1 & s = 1 & kind != STORE)
    & (kind = EMPTY -> (w = 0 & d = 0)) & (kind = LOAD -> d = 0)
  ==>
  begin
    if kind != EMPTY then
      packet_held := true;
      request[s].valid := true;
      request[s].write := kind = STORE;
      request[s].word := w;
      if kind = STORE then
        request[s].data := d;
      endif;
    endif;
    if s = 0 then
      phase := ISSUE_SLOT_1;
    elsif !beat_busy then
      phase := ISSUE_BEAT;
    else
      phase := SET_ENABLES;
    endif;
  end;
end;

-- AXI side offers the next beat, in banks 0 and 1 of one row
ruleset kind: Kind; r: Row; low: Value; high: Value do
  rule "issue beat"
    phase = ISSUE_BEAT
    & (kind = EMPTY -> (r = 0 & low = 0 & high = 0)) & (kind = LOAD -> (low = 0 & high = 0))
  ==>
  begin
    if kind != EMPTY then
      beat_busy := true;
      beat_write := kind = STORE;
      for h: Half do
        request[SLOTS + h].valid := true;
        request[SLOTS + h].write := kind = STORE;
        request[SLOTS + h].word := r * BANKS + h;
        if kind = STORE then
          request[SLOTS + h].data := (h = 0) ? low : high;
        endif;
      endfor;
    endif;
    phase := SET_ENABLES;
  end;
end;

-- ring turns bank 1 off, once
ruleset value: boolean do
  rule "set enable"
    phase = SET_ENABLES & (enable[1] | !value)
  ==>
  begin
    enable[1] := value;
    phase := CLOCK;
  end;
end;

startstate
begin
  for w: Word do
    memory[w] := 0;
  endfor;
  for b: Bank do
    enable[b] := true;
    undefine sram_out[b];
    undefine bank_read[b];
  endfor;
  for l: Lane do
    clear_request(l);
    clear_read(c2_read[l]);
    clear_read(c3_read[l]);
    undefine lane_return[l];
  endfor;
  for stage: 2..4 do
    clear_finish(finish[stage]);
  endfor;
  packet_held := false;
  beat_busy := false;
  undefine beat_write;
  wait := 0;
  phase := ISSUE_SLOT_0;
end;

cover "early lane's data held until its group reaches C4"
  exists l: Lane do
    finish[3].valid & !isundefined(finish[3].load[l]) & !isundefined(lane_return[l])
  endexists;

cover "bank read register reused by the next read of its bank"
  exists l: Lane do exists m: Lane do
    l != m & c3_read[l].valid & c2_read[m].valid & !c3_read[l].disabled & !c2_read[m].disabled
    & c3_read[l].bank = c2_read[m].bank
  endexists endexists;

cover "bank turned off while one of its reads is in flight"
  exists l: Lane do
    c3_read[l].valid & !c3_read[l].disabled & !enable[c3_read[l].bank]
  endexists;
