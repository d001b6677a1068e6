-- ============================================================================
-- tx_router.m  Cycle model of the ring pass-through pipeline
-- ============================================================================

-- Edges alternate rx, tx, rx, tx at one frequency. The phase decides whether
-- the first synchronizer stage sees the pointer written at the last rx edge.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  DEPTH         : 8;
  PACKET_BEATS  : 2;
  SERIALS       : 16;
  AGE_LIMIT     : 7;
  OWN_BEATS     : 2;

type
  pointer_t : 0..DEPTH-1;
  serial_t  : 0..SERIALS-1;
  age_t     : 0..AGE_LIMIT+1;
  phase_t   : enum { EARLY, WINDOW, LATE };
  source_t  : enum { IDLE, FORWARD, OWN };

  beat_t : record
    frame  : boolean;
    drop   : boolean;
    serial : serial_t;
    age    : age_t;
  end;

var
  phase          : phase_t;
  tx_next        : boolean;

  -- upstream
  input_beat     : 0..PACKET_BEATS;
  input_serial   : serial_t;

  -- vct_ring_rx
  seen_idle      : boolean;
  capture        : beat_t;
  drop_hold      : boolean;
  buffer         : array [pointer_t] of beat_t;
  write_pointer  : pointer_t;
  write_previous : pointer_t;

  -- vct_ring_tx
  stage1         : pointer_t;
  stage2         : pointer_t;
  read_pointer   : pointer_t;
  started        : boolean;
  read_data      : beat_t;
  read_valid     : boolean;
  occupancy      : pointer_t;
  occupancy_valid : boolean;
  occupancy_error : boolean;
  output_source  : source_t;
  output_serial  : serial_t;
  own_beat       : 0..OWN_BEATS;
  own_waiting    : boolean;
  collision      : boolean;
  forward_count  : 0..2*PACKET_BEATS;

  -- checks
  next_serial    : serial_t;
  fault          : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function pointer_add(p: pointer_t; n: 0..DEPTH): pointer_t;
begin
  return (p + n) % DEPTH;
end;

procedure age_all();
begin
  if !isundefined(capture.age) & capture.age < AGE_LIMIT + 1 then
    capture.age := capture.age + 1;
  end;
  for k: pointer_t do
    if !isundefined(buffer[k].age) & buffer[k].age < AGE_LIMIT + 1 then
      buffer[k].age := buffer[k].age + 1;
    end;
  end;
  if read_valid & read_data.age < AGE_LIMIT + 1 then
    read_data.age := read_data.age + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset start_phase: phase_t; start_beat: 0..PACKET_BEATS do
  startstate
  begin
    undefine capture;
    undefine buffer;
    undefine read_data;
    undefine output_serial;
    undefine occupancy;
    phase := start_phase;
    tx_next := false;

    -- link may be mid-packet when reset ends
    input_beat := start_beat;
    input_serial := 1;

    seen_idle := false;
    capture.frame := false;
    capture.drop := false;
    capture.serial := 0;
    capture.age := 0;
    drop_hold := false;
    write_pointer := 0;
    write_previous := 0;

    stage1 := 0;
    stage2 := 0;
    read_pointer := 0;
    started := false;
    read_valid := false;
    occupancy_valid := false;
    occupancy_error := false;
    output_source := IDLE;
    own_beat := 0;
    own_waiting := false;
    collision := false;
    forward_count := 0;

    next_serial := 0;
    fault := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- rx edge: capture, buffer write and pointer update
-- ----------------------------------------------------------------------------

-- input_beat 0 is idle, 1..PACKET_BEATS the beats of a packet
ruleset next_beat: 0..PACKET_BEATS; drop: boolean do
  rule "rx edge"
    !tx_next
    & (input_beat = PACKET_BEATS -> (next_beat = 0))
    & (input_beat = 0 -> (next_beat <= 1))
    & (input_beat > 0 & input_beat < PACKET_BEATS -> next_beat = input_beat + 1)
    & (next_beat != 1 -> drop = false)
  ==>
  begin

    -- buffer write, idle beats too
    buffer[write_pointer] := capture;
    write_previous := write_pointer;
    write_pointer := pointer_add(write_pointer, 1);

    -- capture and drop decode
    if next_beat = 0 then
      seen_idle := true;
    end;
    capture.frame := next_beat > 0 & seen_idle;
    if next_beat = 1 then
      drop_hold := drop;
    end;
    capture.drop := capture.frame & (next_beat = 1 & drop | next_beat > 1 & drop_hold);
    capture.serial := input_serial;
    capture.age := 0;
    input_serial := (input_serial + 1) % SERIALS;
    input_beat := next_beat;

    tx_next := true;
  end;
end;

-- missing rx edge, a real fault
rule "rx edge lost"
  !tx_next & !fault
==>
begin
  fault := true;
  tx_next := true;
end;

-- ----------------------------------------------------------------------------
-- tx edge: synchronizer, read, output register
-- ----------------------------------------------------------------------------

ruleset sample_new: boolean; own_request: boolean do
  rule "tx edge"
    tx_next
    & (phase = EARLY -> !sample_new)
    & (phase = LATE -> sample_new)
  ==>
  var sampled: pointer_t;
  var forward_beat: boolean;
  var new_occupancy: pointer_t;
  var difference: 0..DEPTH-1;
  begin
    age_all();

    -- output register and forward mux
    forward_beat := read_valid & read_data.frame & !read_data.drop;

    -- forwarded packets leave whole
    if forward_beat then
      assert forward_count < PACKET_BEATS | fault "forwarded packets merged";
      if forward_count < 2 * PACKET_BEATS then
        forward_count := forward_count + 1;
      end;
    else
      assert forward_count = 0 | forward_count = PACKET_BEATS | fault "forwarded packet split";
      forward_count := 0;
    end;

    if forward_beat then
      if !fault then
        assert read_data.age <= AGE_LIMIT "pass-through over 7 ring clocks";
      end;
      if output_source = OWN then
        collision := true;
      end;
      output_source := FORWARD;
      output_serial := read_data.serial;
      own_beat := 0;
    elsif own_beat > 0 & own_beat < OWN_BEATS then
      output_source := OWN;
      own_beat := own_beat + 1;
      undefine output_serial;
    elsif own_waiting then
      output_source := OWN;
      own_beat := 1;
      own_waiting := false;
      undefine output_serial;
    else
      output_source := IDLE;
      own_beat := 0;
      undefine output_serial;
    end;
    if own_beat = OWN_BEATS then
      own_beat := 0;
    end;
    if own_request & own_beat = 0 then
      own_waiting := true;
    end;

    -- read, one entry every clock once started
    if started | stage2 != read_pointer then
      if !fault then
        assert !isundefined(buffer[read_pointer].serial) "read before write, packet split";
        assert buffer[read_pointer].serial = next_serial "entry skipped or repeated";
      end;
      read_data := buffer[read_pointer];
      read_valid := !isundefined(read_data.serial);
      undefine buffer[read_pointer];
      read_pointer := pointer_add(read_pointer, 1);
      next_serial := (next_serial + 1) % SERIALS;
      started := true;
    else
      read_valid := false;
      undefine read_data;
    end;

    -- occupancy check
    if started then
      new_occupancy := (stage2 + DEPTH - read_pointer) % DEPTH;
      if occupancy_valid then
        difference := (new_occupancy + DEPTH - occupancy) % DEPTH;
        if difference > 1 & difference < DEPTH - 1 then
          occupancy_error := true;
        end;
      end;
      occupancy := new_occupancy;
      occupancy_valid := true;
    end;

    -- pointer synchronizer, old value near the rx edge
    stage2 := stage1;
    if sample_new then
      sampled := write_pointer;
    else
      sampled := write_previous;
    end;
    stage1 := sampled;

    tx_next := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "occupancy error only on a fault"
  occupancy_error -> fault;

invariant "buffer never overrun"
  fault | isundefined(buffer[write_pointer].serial);

invariant "no gap once started"
  fault | !started | read_valid;
