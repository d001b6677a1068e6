-- ============================================================================
-- ring_message.m  Message model of the ring token protocol
-- ============================================================================

-- One tick is one packet time. Links deliver within the tick, so a tick is
-- taken only when every link is empty and every chip has done its urgent work.

-- Sequence numbers wrap as the 8-bit ones do, on a smaller circle. A chip's c
-- reads 0 until it accepts a symbol 0. The host's first sequence is 7, older
-- than the token that a token_new before any report returns with. Its second
-- is numbered 7 again, as after a restart of the backchannel's count, so a
-- chip that served the first finds its pending block carrying the number it
-- served last. SECOND_SEQUENCE set to 0, the reset value of c, gives the
-- plain succession instead.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CHIPS            : 3;
  MASTER           : 0;
  BLOCK_PACKETS    : 1;
  SEQUENCE_NUMBERS : 8;
  FIRST_SEQUENCE   : SEQUENCE_NUMBERS - 1;
  SECOND_SEQUENCE  : FIRST_SEQUENCE;
  LAST_SEQUENCE    : SECOND_SEQUENCE;
  SEQUENCES        : 2;
  LINK_DEPTH       : 4;
  HOLD_LIMIT       : 1;
  SEND_TIME        : (CHIPS - 1) * BLOCK_PACKETS;
  EXCHANGE_TIMEOUT : (CHIPS - 1) * (HOLD_LIMIT + SEND_TIME) + 1;
  FAULT_BUDGET     : 2;

type
  chip_t     : 0..CHIPS-1;
  sequence_t : 0..SEQUENCE_NUMBERS-1;
  index_t    : 0..BLOCK_PACKETS-1;
  step_t     : 0..1;
  stage_t    : 0..SEQUENCES;
  kind_t     : enum { DATA, TOKEN, CORRUPT };

  message_t : record
    kind   : kind_t;
    source : chip_t;
    dest   : chip_t;
    seq    : sequence_t;
    index  : index_t;
    copy   : boolean;
    stage  : stage_t;
  end;

  link_t : record
    count : 0..LINK_DEPTH;
    entry : array [0..LINK_DEPTH-1] of message_t;
  end;

  window_t : record
    valid : boolean;
    seq   : sequence_t;
    step  : step_t;
  end;

  last_t : record
    valid : boolean;
    seq   : sequence_t;
    index : index_t;
  end;

  -- checker's record, by the host's sequence rather than its number
  applied_t : record
    valid : boolean;
    stage : stage_t;
    index : index_t;
  end;

  chip_state_t : record
    stage        : stage_t;
    accepted     : boolean;
    fresh        : boolean;
    ended        : boolean;
    servable     : boolean;
    pending      : boolean;
    sent_valid   : boolean;
    sent_seq     : sequence_t;
    holding      : boolean;
    token_seq    : sequence_t;
    returned     : boolean;
    hold_timer   : 0..HOLD_LIMIT;
    sending      : boolean;
    send_count   : 0..SEND_TIME;
    sent_tick    : boolean;
    current      : window_t;
    previous     : window_t;
    last         : array [chip_t] of last_t;
    passed_valid : boolean;
    passed_seq   : sequence_t;
    timer        : 0..EXCHANGE_TIMEOUT;
    timeout      : boolean;
  end;

var
  chips       : array [chip_t] of chip_state_t;
  links       : array [chip_t] of link_t;
  order       : array [chip_t] of array [chip_t] of applied_t;
  faults      : 0..FAULT_BUDGET;

-- ----------------------------------------------------------------------------
-- Links
-- ----------------------------------------------------------------------------

-- host changes the step every sequence
function step_of(s: sequence_t): step_t;
begin
  return s % 2;
end;

-- ahead by less than half the circle
function newer(a: sequence_t; b: sequence_t): boolean;
var ahead: sequence_t;
begin
  ahead := (a + SEQUENCE_NUMBERS - b) % SEQUENCE_NUMBERS;
  return ahead != 0 & ahead < SEQUENCE_NUMBERS / 2;
end;

function following(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCE_NUMBERS;
end;

-- number of the host's sequence n, 0 before the first
function sequence_at(n: stage_t): sequence_t;
begin
  if n = 0 then
    return (FIRST_SEQUENCE + SEQUENCE_NUMBERS - 1) % SEQUENCE_NUMBERS;
  elsif n = 1 then
    return FIRST_SEQUENCE;
  end;
  return SECOND_SEQUENCE;
end;

function report_seq(i: chip_t): sequence_t;
begin
  return sequence_at(chips[i].stage);
end;

-- c of chip i, reset value 0
function current(i: chip_t): sequence_t;
begin
  if chips[i].accepted then
    return report_seq(i);
  end;
  return 0;
end;

function running(i: chip_t): boolean;
begin
  return chips[i].accepted & !chips[i].ended;
end;

function next_chip(i: chip_t): chip_t;
begin
  return (i + 1) % CHIPS;
end;

procedure push(i: chip_t; m: message_t);
begin
  if links[i].count = LINK_DEPTH then
    error "link overflow (model bound)";
  end;
  links[i].entry[links[i].count] := m;
  links[i].count := links[i].count + 1;
end;

procedure pop(i: chip_t);
begin
  for k: 0..LINK_DEPTH-2 do
    if k + 1 < links[i].count then
      links[i].entry[k] := links[i].entry[k + 1];
    end;
  end;
  links[i].count := links[i].count - 1;
  undefine links[i].entry[links[i].count];
end;

procedure clear_link(i: chip_t);
begin
  links[i].count := 0;
  undefine links[i].entry;
end;

procedure send_token(i: chip_t; s: sequence_t);
var m: message_t;
begin
  undefine m;
  m.kind := TOKEN;
  m.source := i;
  m.dest := next_chip(i);
  m.seq := s;
  m.index := 0;
  m.copy := false;
  push(i, m);
end;

-- one duplicate in flight at a time
function copies_in_flight(): 0..CHIPS*LINK_DEPTH;
var n: 0..CHIPS*LINK_DEPTH;
begin
  n := 0;
  for i: chip_t do
    for k: 0..LINK_DEPTH-1 do
      if k < links[i].count then
        if links[i].entry[k].kind != CORRUPT then
          if links[i].entry[k].copy then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Token handling
-- ----------------------------------------------------------------------------

function may_serve(i: chip_t): boolean;
begin
  return current(i) = chips[i].token_seq
       & chips[i].ended
       & chips[i].pending
       & !(chips[i].sent_valid & chips[i].sent_seq = chips[i].token_seq);
end;

-- No sequence follows the last modelled one, so the master then passes a
-- newer token at once instead of waiting for it.
function reports_done(i: chip_t): boolean;
begin
  return chips[i].stage = SEQUENCES & chips[i].ended & !chips[i].pending;
end;

-- The master renumbers a token newer than c to c when c's readout is
-- pending, because c cannot move until that readout is sent.
function must_renumber(i: chip_t): boolean;
begin
  return i = MASTER & chips[i].pending & newer(chips[i].token_seq, current(i));
end;

function must_wait(i: chip_t): boolean;
begin
  if i = MASTER then
    return (newer(chips[i].token_seq, current(i))
            & !chips[i].pending & !reports_done(i))
         | (chips[i].token_seq = current(i) & running(i));
  else
    return chips[i].token_seq = current(i)
         & running(i)
         & chips[i].servable;
  end;
end;

-- A decision is due now. The master passes once per tick, so a round of
-- the ring takes time.
function must_act(i: chip_t): boolean;
begin
  return chips[i].holding & !chips[i].sending & !must_wait(i)
       & !(i = MASTER & chips[i].sent_tick);
end;

procedure pass_token(i: chip_t);
begin
  alias c: chips[i] do

    -- Abandon a block that no token will ask for again. The ring has moved
    -- past it, or it carries the number that the chip served last, which the
    -- serve condition refuses and the master takes every newer token for.
    if c.pending
       & ((i != MASTER & newer(c.token_seq, current(i)))
          | (c.token_seq = current(i)
             & c.sent_valid & c.sent_seq = c.token_seq)) then
      c.pending := false;
    end;

    send_token(i, c.token_seq);
    if i = MASTER then
      c.passed_valid := true;
      c.sent_tick := true;
      c.passed_seq := c.token_seq;
      c.timer := 0;
      c.timeout := false;
    end;
    c.holding := false;
    c.returned := false;
    undefine c.token_seq;
    undefine c.hold_timer;
  end;
end;

procedure receive_token(r: chip_t; s: sequence_t);
begin
  alias c: chips[r] do

    -- second token while holding one
    if c.holding then
      return;
    end;

    if r = MASTER then
      -- numbers stop one past the last sequence
      if c.passed_valid & c.passed_seq = s then
        c.holding := true;
        c.returned := true;
        if s = following(LAST_SEQUENCE) then
          c.token_seq := s;
        else
          c.token_seq := following(s);
        end;
        c.passed_valid := false;
        undefine c.passed_seq;
        undefine c.timer;
      end;

      -- any other token at the master is removed
      return;
    end;

    c.holding := true;
    c.token_seq := s;
    c.hold_timer := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge of received packets
-- ----------------------------------------------------------------------------

procedure receive_data(r: chip_t; m: message_t);
var step: step_t;
var found: boolean;
begin
  alias c: chips[r] do
  alias l: c.last[m.source] do

    found := false;
    if c.current.valid & c.current.seq = m.seq then
      step := c.current.step;
      found := true;
    elsif c.previous.valid & c.previous.seq = m.seq then
      step := c.previous.step;
      found := true;
    end;

    -- sequence outside the window
    if !found then
      return;
    end;

    -- old sequence or repeated index from this source
    if l.valid & c.current.valid & l.seq = c.current.seq & m.seq != c.current.seq then
      return;
    end;
    if l.valid & l.seq = m.seq & m.index <= l.index then
      return;
    end;

    -- Checks on the applied block. A source sends in order, so the last
    -- packet applied from it is enough to find a repeat.
    assert step = step_of(m.seq) "wrong step for sequence";
    if order[r][m.source].valid then
      assert !(order[r][m.source].stage = m.stage & order[r][m.source].index = m.index)
           "block applied twice";
      assert order[r][m.source].stage < m.stage
           | (order[r][m.source].stage = m.stage & order[r][m.source].index < m.index)
           "packets applied out of order";
    end;

    order[r][m.source].valid := true;
    order[r][m.source].stage := m.stage;
    order[r][m.source].index := m.index;
    l.valid := true;
    l.seq := m.seq;
    l.index := m.index;
  end;
  end;
end;

-- forwarded packet at a chip
procedure forward(r: chip_t; m: message_t);
begin

  -- garbage cutting an own packet short is a loss, not a protocol fault
  if m.kind = DATA then
    assert !chips[r].sending "collision of own and forwarded packet";
  end;
  push(r, m);
end;

procedure deliver(i: chip_t; m: message_t);
var r: chip_t;
begin
  r := next_chip(i);
  switch m.kind
    case TOKEN:
      receive_token(r, m.seq);
    case DATA:
      if m.source = r then
        error "returned packet reached its source";
      elsif m.dest = r then
        receive_data(r, m);
      else
        forward(r, m);
      end;
    case CORRUPT:
      -- A corrupt packet fails parity where it is dropped. Forwarded, it can
      -- only cut an own packet short, which is a loss, so it ends here.
      return;
  else
    error "unexpected message kind";
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

procedure core_reset(i: chip_t);
begin
  alias c: chips[i] do
    c.accepted := false;
    c.fresh := true;
    if c.ended & c.stage != 0 then
      undefine c.servable;
    else
      c.servable := false;
    end;
    c.pending := false;
    c.sent_valid := false;
    undefine c.sent_seq;
    c.holding := false;
    c.returned := false;
    undefine c.token_seq;
    undefine c.hold_timer;
    c.sending := false;
    undefine c.send_count;
    c.sent_tick := false;
    c.current.valid := false;
    undefine c.current.seq;
    undefine c.current.step;
    c.previous.valid := false;
    undefine c.previous.seq;
    undefine c.previous.step;
    for s: chip_t do
      c.last[s].valid := false;
      undefine c.last[s].seq;
      undefine c.last[s].index;
    end;
    c.passed_valid := false;
    undefine c.passed_seq;
    c.timeout := false;
    if i = MASTER then
      c.timer := 0;
    else
      undefine c.timer;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- power-up, no report yet
startstate
begin
  undefine chips;
  undefine links;
  undefine order;
  faults := 0;
  for i: chip_t do
    chips[i].stage := 0;
    chips[i].ended := true;
    core_reset(i);
    clear_link(i);

    -- set committed for the first symbol 0
    chips[i].servable := true;
    for s: chip_t do
      order[i][s].valid := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pilot sequences
-- ----------------------------------------------------------------------------

ruleset i: chip_t do

  -- a sequence lasts far longer than a packet
  rule "sequence end"
    !chips[i].ended & !chips[i].fresh
  ==>
  begin
    chips[i].ended := true;
    if chips[i].servable then
      chips[i].pending := true;
    end;
    undefine chips[i].servable;
  end;

  ruleset servable: boolean do
    rule "sequence start"
      chips[i].ended & !chips[i].pending & !chips[i].fresh
      & chips[i].stage != 0 & chips[i].stage < SEQUENCES
    ==>
    begin
      alias c: chips[i] do
        c.stage := c.stage + 1;
        c.accepted := true;
        c.fresh := true;
        c.ended := false;
        c.servable := servable;
        c.previous := c.current;
        c.current.valid := true;
        c.current.seq := report_seq(i);
        c.current.step := step_of(report_seq(i));
      end;
    end;
  end;

end;

-- No readout is pending before the first sequence, so every chip accepts its
-- symbol 0 at once. A chip reset since power-up has lost its committed set.
rule "first sequence start"
  forall i: chip_t do
    chips[i].stage = 0 & !chips[i].fresh
  end
==>
begin
  for i: chip_t do
    alias c: chips[i] do
      c.stage := 1;
      c.accepted := true;
      c.fresh := true;
      c.ended := false;
      c.current.valid := true;
      c.current.seq := report_seq(i);
      c.current.step := step_of(report_seq(i));
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Chips
-- ----------------------------------------------------------------------------

ruleset i: chip_t do

  rule "token decision"
    must_act(i)
  ==>
  begin
    if must_renumber(i) then
      chips[i].token_seq := current(i);
    end;

    if may_serve(i) then
      chips[i].sending := true;
      chips[i].send_count := 0;
      undefine chips[i].hold_timer;
    else
      pass_token(i);
    end;
  end;

  rule "send packet"
    chips[i].sending & !chips[i].sent_tick
  ==>
  var m: message_t;
  begin
    alias c: chips[i] do
      undefine m;
      m.kind := DATA;
      m.source := i;
      m.dest := (i + 1 + c.send_count / BLOCK_PACKETS) % CHIPS;
      m.seq := c.token_seq;
      m.index := c.send_count % BLOCK_PACKETS;
      m.copy := false;
      m.stage := c.stage;
      push(i, m);
      c.sent_tick := true;
      c.send_count := c.send_count + 1;
      -- the token follows the last packet whatever c does meanwhile
      if c.send_count = SEND_TIME then
        c.sending := false;
        undefine c.send_count;
        c.pending := false;
        c.sent_valid := true;
        c.sent_seq := c.token_seq;
        pass_token(i);
      end;
    end;
  end;

  rule "hold limit discard"
    i != MASTER & chips[i].holding & !chips[i].sending
    & must_wait(i) & chips[i].hold_timer = HOLD_LIMIT
  ==>
  begin
    chips[i].holding := false;
    undefine chips[i].token_seq;
    undefine chips[i].hold_timer;
  end;

  rule "core reset"
    true
  & faults < FAULT_BUDGET
  ==>
  begin
    faults := faults + 1;
    core_reset(i);
  end;

  -- rx buffer and txq of chip i cleared
  rule "ring reset"
    links[(i + CHIPS - 1) % CHIPS].count > 0
  & faults < FAULT_BUDGET
  ==>
  begin
    faults := faults + 1;
    clear_link((i + CHIPS - 1) % CHIPS);
  end;

end;

-- ----------------------------------------------------------------------------
-- Host recovery
-- ----------------------------------------------------------------------------

rule "host token_new"
  !chips[MASTER].holding & chips[MASTER].timeout
==>
begin
  alias c: chips[MASTER] do
    c.holding := true;
    c.returned := false;
    c.token_seq := current(MASTER);
    c.timeout := false;
    c.passed_valid := false;
    undefine c.passed_seq;
    undefine c.timer;
  end;
end;

-- ----------------------------------------------------------------------------
-- Delivery and faults
-- ----------------------------------------------------------------------------

ruleset i: chip_t do

  rule "deliver"
    links[i].count > 0
  ==>
  var m: message_t;
  begin
    m := links[i].entry[0];
    pop(i);
    deliver(i, m);
  end;

  -- the ring repeats a token only back to back
  rule "deliver token twice"
    links[i].count > 0 & links[i].entry[0].kind = TOKEN
  & faults < FAULT_BUDGET
  ==>
  var m: message_t;
  begin
    faults := faults + 1;
    m := links[i].entry[0];
    pop(i);
    deliver(i, m);
    deliver(i, m);
  end;

  rule "lose message"
    links[i].count > 0
  & faults < FAULT_BUDGET
  ==>
  begin
    faults := faults + 1;
    pop(i);
  end;

  rule "duplicate message"
    links[i].count = 1 & links[i].entry[0].kind = DATA
    & copies_in_flight() = 0
  & faults < FAULT_BUDGET
  ==>
  var m: message_t;
  begin
    faults := faults + 1;
    m := links[i].entry[0];
    for k: 0..LINK_DEPTH-1 do
      if LINK_DEPTH - 1 - k >= 1 & LINK_DEPTH - 1 - k <= links[i].count then
        links[i].entry[LINK_DEPTH - 1 - k] := links[i].entry[LINK_DEPTH - 2 - k];
      end;
    end;
    m.copy := true;
    links[i].entry[0] := m;
    links[i].count := links[i].count + 1;
  end;

  rule "corrupt message"
    links[i].count > 0 & links[i].entry[0].kind != CORRUPT
  & faults < FAULT_BUDGET
  ==>
  var source: chip_t;
  begin
    faults := faults + 1;
    source := links[i].entry[0].source;
    undefine links[i].entry[0];
    links[i].entry[0].kind := CORRUPT;
    links[i].entry[0].source := source;
  end;

end;

-- ----------------------------------------------------------------------------
-- Time
-- ----------------------------------------------------------------------------

rule "tick"
  (forall i: chip_t do links[i].count = 0 end)
  & (forall i: chip_t do !must_act(i) end)
  & (forall i: chip_t do !(chips[i].sending & !chips[i].sent_tick) end)
  & (forall i: chip_t do
       !(i != MASTER & chips[i].holding & !chips[i].sending & chips[i].hold_timer = HOLD_LIMIT)
     end)
==>
begin
  for i: chip_t do
    alias c: chips[i] do
      c.sent_tick := false;
      c.fresh := false;
      if i != MASTER & c.holding & !c.sending then
        c.hold_timer := c.hold_timer + 1;
      end;
      if i = MASTER & !isundefined(c.timer) then
        if c.timer + 1 = EXCHANGE_TIMEOUT then
          c.timeout := true;
          undefine c.timer;
        else
          c.timer := c.timer + 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one sender at a time"
  forall i: chip_t do
    forall j: chip_t do
      (i != j & chips[i].sending) -> !chips[j].sending
    end
  end;

liveness "token returns to the master"
  chips[MASTER].holding & chips[MASTER].returned;

liveness "every chip reaches the last sequence"
  forall i: chip_t do
    chips[i].stage = SEQUENCES & chips[i].ended & !chips[i].pending
  end;
