-- Creede-TCM arbitration, done masks and DMA wait counter

const
  SLOTS: 2;
  BANKS: 2;
  ROWS: 2;
  WORDS: 4;
  VALUES: 2;
  WAIT_LIMIT: 8;
  PACKET_BOUND: 3;

type
  Slot: 0..SLOTS-1;
  Half: 0..1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Word: 0..WORDS-1;
  Value: 0..VALUES-1;
  Kind: enum { EMPTY, LOAD, STORE };
  Phase: enum { ARBITRATE, ISSUE_SLOT_0, ISSUE_SLOT_1, ISSUE_BEAT };

  -- committed and expected form the reference: the slot-order memory
  SlotRequest: record
    valid: boolean;
    write: boolean;
    word: Word;
    data: Value;
    done: boolean;
    committed: boolean;
    expected: Value;
    returned: Value;
  end;

  Packet: record
    held: boolean;
    age: 0..PACKET_BOUND;
    slot: array [Slot] of SlotRequest;
  end;

  Beat: record
    busy: boolean;
    write: boolean;
    row: Row;
    data: array [Half] of Value;
    done: array [Half] of boolean;
    committed: array [Half] of boolean;
    expected: array [Half] of Value;
    returned: array [Half] of Value;
  end;

var
  memory: array [Word] of Value;
  reference: array [Word] of Value;
  packet: Packet;
  beat: Beat;
  wait: 0..WAIT_LIMIT;
  phase: Phase;
  forced_between_slots: boolean;
  lane_after_core_store: boolean;

function bank_of(w: Word): Bank;
begin
  return w % BANKS;
end;

function dma_word(h: Half): Word;
begin
  return beat.row * BANKS + h;
end;

function core_requests(s: Slot; b: Bank): boolean;
begin
  return packet.held & packet.slot[s].valid & !packet.slot[s].done & bank_of(packet.slot[s].word) = b;
end;

function dma_requests(h: Half; b: Bank): boolean;
begin
  return beat.busy & !beat.done[h] & bank_of(dma_word(h)) = b;
end;

-- idle fields
procedure clear_packet();
begin
  packet.held := false;
  undefine packet.age;
  for s: Slot do
    undefine packet.slot[s];
    packet.slot[s].valid := false;
    packet.slot[s].done := false;
    packet.slot[s].committed := false;
  endfor;
end;

procedure clear_beat();
begin
  undefine beat;
  beat.busy := false;
  for h: Half do
    beat.done[h] := false;
    beat.committed[h] := false;
  endfor;
end;

-- one grant each
procedure grant_core(s: Slot);
var
  w: Word;
begin
  w := packet.slot[s].word;
  assert !packet.slot[s].committed "core lane granted twice";
  for t: Slot do
    if t < s & packet.slot[t].valid & packet.slot[t].word = w then
      assert packet.slot[t].committed "later slot served before an earlier slot on one word";
    endif;
  endfor;

  if packet.slot[s].write then
    memory[w] := packet.slot[s].data;
    reference[w] := packet.slot[s].data;
  else
    packet.slot[s].returned := memory[w];
    packet.slot[s].expected := reference[w];
  endif;
  packet.slot[s].done := true;
  packet.slot[s].committed := true;
end;

procedure grant_dma(h: Half; forced: boolean);
var
  w: Word;
  before: boolean;
  after: boolean;
begin
  w := dma_word(h);
  assert !beat.committed[h] "DMA lane granted twice";

  -- a DMA grant inside a packet's accesses to one word must be forced
  before := false;
  after := false;
  if packet.held then
    for s: Slot do
      if packet.slot[s].valid & packet.slot[s].word = w then
        if packet.slot[s].committed then
          before := true;
        else
          after := true;
        endif;
      endif;
    endfor;
  endif;
  if after then
    assert forced "unforced DMA grant ahead of a waiting core access";
  endif;
  if before & after & beat.write then
    forced_between_slots := true;
  endif;

  if beat.write then
    memory[w] := beat.data[h];
    reference[w] := beat.data[h];
  else
    beat.returned[h] := memory[w];
    beat.expected[h] := reference[w];
  endif;
  beat.done[h] := true;
  beat.committed[h] := true;
end;

-- one core cycle
rule "arbitrate"
  phase = ARBITRATE
==>
var
  forced: boolean;
  granted: boolean;
  dma_refused: boolean;
  core_refused: boolean;
  grants: 0..SLOTS+2;
begin
  forced := wait = WAIT_LIMIT;
  forced_between_slots := false;
  lane_after_core_store := false;
  dma_refused := false;
  core_refused := false;

  for b: Bank do
    granted := false;
    grants := 0;
    if forced then
      for h: Half do
        if dma_requests(h, b) then
          if !granted then
            grant_dma(h, forced);
            granted := true;
            grants := grants + 1;
          else
            dma_refused := true;
          endif;
        endif;
      endfor;
    endif;
    for s: Slot do
      if core_requests(s, b) then
        if !granted then
          grant_core(s);
          granted := true;
          grants := grants + 1;
        else
          core_refused := true;
        endif;
      endif;
    endfor;
    if !forced then
      for h: Half do
        if dma_requests(h, b) then
          if !granted then
            grant_dma(h, forced);
            granted := true;
            grants := grants + 1;
          else
            dma_refused := true;
          endif;
        endif;
      endfor;
    endif;
    assert grants <= 1 "two grants in one bank";
  endfor;

  if beat.busy & beat.write & beat.done[0] & !beat.done[1] & packet.held then
    for s: Slot do
      if packet.slot[s].valid & packet.slot[s].write & packet.slot[s].committed & packet.slot[s].word = dma_word(0) then
        lane_after_core_store := true;
      endif;
    endfor;
  endif;

  -- DMA wait counter and beat completion
  if dma_refused & wait < WAIT_LIMIT then
    wait := wait + 1;
  endif;
  if beat.busy then
    if beat.done[0] & beat.done[1] then
      for h: Half do
        assert beat.committed[h] "DMA lane done but never granted";
        if !beat.write then
          assert beat.returned[h] = beat.expected[h] "DMA read data differs from the reference";
        endif;
      endfor;
      clear_beat();
      wait := 0;
    else
      assert !forced "forced DMA beat not granted";
    endif;
  endif;

  -- packet completion, load data together
  if packet.held then
    if core_refused then
      assert packet.age < PACKET_BOUND - 1 "packet not finished in time";
      packet.age := packet.age + 1;
    else
      for s: Slot do
        if packet.slot[s].valid then
          assert packet.slot[s].done & packet.slot[s].committed "packet left with a lane not served";
          if !packet.slot[s].write then
            assert packet.slot[s].returned = packet.slot[s].expected "load data differs from the reference";
          endif;
        endif;
      endfor;
      clear_packet();
    endif;
  endif;

  for w: Word do
    assert memory[w] = reference[w] "memory differs from the slot-order reference";
  endfor;

  if !packet.held then
    phase := ISSUE_SLOT_0;
  elsif !beat.busy then
    phase := ISSUE_BEAT;
  endif;
end;

-- core issues the next packet, one slot at a time
ruleset s: Slot; kind: Kind; w: Word; d: Value do
  rule "issue slot"
    (phase = ISSUE_SLOT_0 & s = 0 | phase = ISSUE_SLOT_1 & s = 1)
    & (kind = EMPTY -> (w = 0 & d = 0)) & (kind = LOAD -> d = 0)
  ==>
  begin
    if kind != EMPTY then
      if !packet.held then
        packet.held := true;
        packet.age := 0;
      endif;
      packet.slot[s].valid := true;
      packet.slot[s].write := kind = STORE;
      packet.slot[s].word := w;
      if kind = STORE then
        packet.slot[s].data := d;
      endif;
    endif;
    if s = 0 then
      phase := ISSUE_SLOT_1;
    elsif !beat.busy then
      phase := ISSUE_BEAT;
    else
      phase := ARBITRATE;
    endif;
  end;
end;

-- AXI side offers the next beat
ruleset kind: Kind; r: Row; low: Value; high: Value do
  rule "issue beat"
    phase = ISSUE_BEAT
    & (kind = EMPTY -> (r = 0 & low = 0 & high = 0)) & (kind = LOAD -> (low = 0 & high = 0))
  ==>
  begin
    if kind != EMPTY then
      beat.busy := true;
      beat.write := kind = STORE;
      beat.row := r;
      if kind = STORE then
        beat.data[0] := low;
        beat.data[1] := high;
      endif;
    endif;
    phase := ARBITRATE;
  end;
end;

startstate
begin
  for w: Word do
    memory[w] := 0;
    reference[w] := 0;
  endfor;
  clear_packet();
  clear_beat();
  wait := 0;
  phase := ISSUE_SLOT_0;
  forced_between_slots := false;
  lane_after_core_store := false;
end;

cover "forced DMA write between two slots on one word" forced_between_slots;
cover "DMA lane waits after its other word took a core store" lane_after_core_store;
