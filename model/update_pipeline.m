-- one bank port, cycle by cycle. two words of the updated cell collide, and word WORDS
-- belongs to the cell under correlation. a sum counts updates modulo MODULUS and carries
-- the address that it was read from, so a sum taken from another word is caught.

const
  WORDS: 2;
  MODULUS: 4;
  SHARED_LEAD: 4;

  -- a burst in shared mode waits up to five cycles, since the bank then takes one update every four
  HOLD_LIMIT: 5;

type
  word_t: 0..WORDS - 1;
  addr_t: 0..WORDS;
  count_t: 0..MODULUS - 1;
  stage_t: 0..5;
  source_t: 0..3;
  hold_t: 0..HOLD_LIMIT;
  lead_t: 0..SHARED_LEAD;

  value_t: record
    addr: addr_t;
    count: count_t;
  end;

  -- source 0 takes the read word, source s the sum of the entry s stages ahead
  update_t: record
    valid: boolean;
    word: word_t;
    read: boolean;
    shared: boolean;
    source: source_t;
    expect: count_t;
  end;

  op_t: enum { IDLE, UPDATE_READ, CORR_READ, UPDATE_WRITE };

  port_t: record
    op: op_t;
    addr: addr_t;
    data: value_t;
    expect: count_t;
  end;

var
  parity: 0..1;
  shared: boolean;
  since_rise: lead_t;
  dispatch: update_t;
  hold: hold_t;
  stage: array [stage_t] of update_t;
  sum: array [3..5] of value_t;
  port: port_t;
  read_word: value_t;
  capture: value_t;
  corr_check: array [0..1] of boolean;
  mem: array [word_t] of count_t;
  golden: array [word_t] of count_t;

function write_delay(issued_shared: boolean): 3..4;
begin
  if issued_shared then
    return 4;
  else
    return 3;
  endif;
end;

function pending(w: word_t): boolean;
begin
  if dispatch.valid & dispatch.word = w then
    return true;
  endif;
  for k: stage_t do
    if stage[k].valid & stage[k].word = w & k < write_delay(stage[k].shared) then
      return true;
    endif;
  endfor;
  return port.op = UPDATE_WRITE & port.addr = w;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

startstate "reset"
begin
  parity := 0;
  shared := false;
  undefine since_rise;
  clear_update(dispatch);
  undefine hold;
  for k: stage_t do
    clear_update(stage[k]);
  endfor;
  undefine sum;
  undefine port;
  port.op := IDLE;
  undefine read_word;
  undefine capture;
  corr_check[0] := false;
  corr_check[1] := false;
  for w: word_t do
    mem[w] := 0;
    golden[w] := 0;
  endfor;
end;

-- item 0 offers nothing, item i > 0 offers word (i - 1) / 2, repetition 0 when i is even
ruleset item: 0..2 * WORDS; corr_request: boolean; toggle: boolean do
rule "cycle"
  !corr_request | (shared & parity = 1 & since_rise = SHARED_LEAD)
==>
var
  operand: value_t;
  new_sum: value_t;
  write_plain: boolean;
  write_shared: boolean;
  launch: boolean;
  delay: 3..4;
  source: source_t;
  next_port: port_t;
  next_read_word: value_t;
  issued: update_t;
  w: word_t;
  needed: boolean;
begin
  -- port access
  undefine next_read_word;
  switch port.op
  case UPDATE_WRITE:
    assert port.data.addr = port.addr "write carries another word's sum";
    assert port.data.count = port.expect "written sum";
    mem[port.addr] := port.data.count;
  case UPDATE_READ:
    next_read_word.addr := port.addr;
    next_read_word.count := mem[port.addr];
  case CORR_READ:
    next_read_word.addr := WORDS;
    next_read_word.count := 0;
  endswitch;

  if corr_check[1] then
    assert capture.addr = WORDS "correlator read word";
  endif;

  -- sum register
  undefine new_sum;
  if stage[2].valid then
    if !stage[2].read then
      operand.addr := stage[2].word;
      operand.count := 0;
    elsif stage[2].source = 0 then
      operand := capture;
    else
      operand := sum[2 + stage[2].source];
    endif;
    assert operand.addr = stage[2].word "operand of another word";
    new_sum.addr := stage[2].word;
    new_sum.count := (operand.count + 1) % MODULUS;
    assert new_sum.count = stage[2].expect "sum";
  endif;

  -- writes due in the next cycle
  write_plain := stage[2].valid & !stage[2].shared;
  write_shared := stage[3].valid & stage[3].shared;
  assert !(write_plain & write_shared) "two writes in one cycle";
  assert !(write_shared & parity = 1) "shared write on a correlator cycle";

  -- dispatch: read slot in the next cycle, write slot three or four later
  launch := false;
  source := 0;
  if dispatch.valid then
    delay := write_delay(shared);
    launch := !(shared & parity = 1);
    if dispatch.read & (write_plain | write_shared | corr_request) then
      launch := false;
    endif;
    for k: stage_t do
      if stage[k].valid & write_delay(stage[k].shared) - k = 1 + delay then
        launch := false;
      endif;
    endfor;

    -- forwarding: the youngest earlier update of the word that writes after this read
    if launch & dispatch.read then
      for k := 5 to 0 by -1 do
        if stage[k].valid & stage[k].word = dispatch.word & write_delay(stage[k].shared) - k > 1 then
          assert k <= 2 "stale read with no sum in time";
          source := k + 1;
        endif;
      endfor;
    endif;
  endif;

  -- port conflicts
  assert !(corr_request & (write_plain | write_shared)) "update write on a correlator cycle";
  assert !(corr_request & launch & dispatch.read) "update read on a correlator cycle";
  assert !(launch & dispatch.read & (write_plain | write_shared)) "read and write in one cycle";

  -- macro input registers
  undefine next_port;
  if corr_request then
    next_port.op := CORR_READ;
    next_port.addr := WORDS;
  elsif write_plain then
    next_port.op := UPDATE_WRITE;
    next_port.addr := stage[2].word;
    next_port.data := new_sum;
    next_port.expect := stage[2].expect;
  elsif write_shared then
    next_port.op := UPDATE_WRITE;
    next_port.addr := stage[3].word;
    next_port.data := sum[3];
    next_port.expect := stage[3].expect;
  elsif launch & dispatch.read then
    next_port.op := UPDATE_READ;
    next_port.addr := dispatch.word;
  else
    next_port.op := IDLE;
  endif;

  -- in-flight table
  clear_update(issued);
  if launch then
    issued := dispatch;
    issued.shared := shared;
    issued.source := source;
  endif;
  for k := 5 to 1 by -1 do
    stage[k] := stage[k - 1];
  endfor;
  stage[0] := issued;
  sum[5] := sum[4];
  sum[4] := sum[3];
  sum[3] := new_sum;

  -- keep an old entry only while a younger one will take its sum or its write is due
  for k := 3 to 5 do
    needed := k = 3 & stage[3].valid & stage[3].shared;
    for j := 0 to 2 do
      if stage[j].valid & stage[j].read & stage[j].source != 0 & j + stage[j].source = k then
        needed := true;
      endif;
    endfor;
    if !needed | !stage[k].valid then
      clear_update(stage[k]);
      undefine sum[k];
    endif;
  endfor;
  for k := 0 to 2 do
    if stage[k].valid & !stage[k].read then
      undefine stage[k].source;
    endif;
  endfor;

  -- read capture, kept only where a sum or the correlator takes it
  capture := read_word;
  if !(stage[2].valid & stage[2].read & stage[2].source = 0) & !corr_check[0] then
    undefine capture;
  endif;
  read_word := next_read_word;
  corr_check[1] := corr_check[0];
  corr_check[0] := port.op = CORR_READ;
  port := next_port;

  -- dispatch register, filled from the update stream
  if dispatch.valid & !launch then
    assert hold < HOLD_LIMIT "update held too long";
    hold := hold + 1;
  else
    clear_update(dispatch);
    undefine hold;
    if item != 0 then
      w := (item - 1) / 2;
      dispatch.valid := true;
      dispatch.word := w;
      dispatch.read := (item - 1) % 2 = 0;
      if dispatch.read then
        golden[w] := (golden[w] + 1) % MODULUS;
      else
        golden[w] := 1;
      endif;
      dispatch.expect := golden[w];
      hold := 0;
    endif;
  endif;

  -- correlator mode and cycle parity
  if toggle then
    shared := !shared;
    if shared then
      since_rise := 0;
    else
      undefine since_rise;
    endif;
  elsif shared & since_rise < SHARED_LEAD then
    since_rise := since_rise + 1;
  endif;
  parity := 1 - parity;
end;
end;

invariant "settled word holds the sum of its updates"
  forall w: word_t do
    pending(w) | mem[w] = golden[w]
  endforall;

liveness "pipeline drains"
  !dispatch.valid & forall w: word_t do !pending(w) endforall;
