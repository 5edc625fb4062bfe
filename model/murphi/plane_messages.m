-- Regent-RQ plane messages

const
  PLANES: 2;
  SLOTS: 2;
  READS: 3;
  RX_CREDITS: 2;
  FABRIC_DEPTH: 2;
  RETRY_LIMIT: 1;
  MAX_SEQUENCE: 6;
  MAX_EPOCH: 3;
  LOSSES: 1;
  CORRUPTIONS: 1;
  EARLY_TIMEOUTS: 1;
  STOPS: 1;
  CORE_RESETS: 1;
  RING_RESETS: 1;

type
  plane_t: scalarset(PLANES);
  slot_t: 0..SLOTS-1;
  read_t: 0..READS-1;
  read_count_t: 0..READS;
  sequence_t: 0..MAX_SEQUENCE;
  epoch_t: 0..MAX_EPOCH;
  retry_t: 0..RETRY_LIMIT;

  slot_state_t: enum { FREE, WAITING, SENT, PENDING, DONE };

  descriptor_t: record
    state: slot_state_t;
    read: read_t;
    plane: plane_t;
    retries: retry_t;
    data: read_t;
    failed: boolean;
  end;

  -- a request in the fabric, and later its response
  packet_t: record
    sequence: sequence_t;
    epoch: epoch_t;
    read: read_t;
  end;

  -- header record and its single payload flit
  header_record_t: record
    sequence: sequence_t;
    epoch: epoch_t;
    matched: boolean;
    slot: slot_t;
    staged: boolean;
    data: read_t;
    bad: boolean;
  end;

  partition_t: record
    up: boolean;
    quiet: boolean;
    dropping: boolean;
    epoch: epoch_t;
    next_sequence: sequence_t;
    sequence_fifo: array [0..SLOTS-1] of slot_t;
    sequence_count: 0..SLOTS;
    records: array [0..RX_CREDITS-1] of header_record_t;
    record_count: 0..RX_CREDITS;
  end;

  fabric_t: record
    packets: array [0..FABRIC_DEPTH-1] of packet_t;
    packet_count: 0..FABRIC_DEPTH;
    header_sent: boolean;
    payload_bad: boolean;
    rx_credits: 0..RX_CREDITS;
    stopped: boolean;
  end;

var
  slots: array [slot_t] of descriptor_t;
  head: slot_t;
  tail: slot_t;
  engine_busy: boolean;
  engine_slot: slot_t;
  engine_stage: 0..1;
  partitions: array [plane_t] of partition_t;
  fabrics: array [plane_t] of fabric_t;
  ring_epoch: array [plane_t] of epoch_t;
  in_reset: boolean;
  next_read: read_count_t;
  expected_read: read_count_t;
  losses_left: 0..LOSSES;
  corruptions_left: 0..CORRUPTIONS;
  early_timeouts_left: 0..EARLY_TIMEOUTS;
  stops_left: 0..STOPS;
  core_resets_left: 0..CORE_RESETS;
  ring_resets_left: 0..RING_RESETS;

-- Queues

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].read;
  undefine slots[s].plane;
  undefine slots[s].retries;
  undefine slots[s].data;
  undefine slots[s].failed;
end;

procedure pop_sequence(p: plane_t);
begin
  for i: 0..SLOTS-1 do
    if i + 1 < partitions[p].sequence_count then
      partitions[p].sequence_fifo[i] := partitions[p].sequence_fifo[i+1];
    endif;
  end;
  undefine partitions[p].sequence_fifo[partitions[p].sequence_count - 1];
  partitions[p].sequence_count := partitions[p].sequence_count - 1;
end;

procedure pop_record(p: plane_t);
begin
  for i: 0..RX_CREDITS-1 do
    if i + 1 < partitions[p].record_count then
      partitions[p].records[i] := partitions[p].records[i+1];
    endif;
  end;
  undefine partitions[p].records[partitions[p].record_count - 1];
  partitions[p].record_count := partitions[p].record_count - 1;
end;

procedure pop_packet(p: plane_t);
begin
  for i: 0..FABRIC_DEPTH-1 do
    if i + 1 < fabrics[p].packet_count then
      fabrics[p].packets[i] := fabrics[p].packets[i+1];
    endif;
  end;
  undefine fabrics[p].packets[fabrics[p].packet_count - 1];
  fabrics[p].packet_count := fabrics[p].packet_count - 1;
  fabrics[p].header_sent := false;
  undefine fabrics[p].payload_bad;
end;

procedure reset_partition(p: plane_t);
begin
  partitions[p].up := false;
  partitions[p].quiet := false;
  partitions[p].dropping := false;
  undefine partitions[p].epoch;
  partitions[p].next_sequence := 0;
  undefine partitions[p].sequence_fifo;
  partitions[p].sequence_count := 0;
  undefine partitions[p].records;
  partitions[p].record_count := 0;
end;

-- Partition conditions

function head_sequence(p: plane_t): sequence_t;
begin
  return partitions[p].next_sequence - partitions[p].sequence_count;
end;

-- A free fabric entry stands for a transmit credit.
function request_ready(p: plane_t): boolean;
begin
  return partitions[p].up & !partitions[p].quiet
       & !fabrics[p].stopped
       & fabrics[p].packet_count < FABRIC_DEPTH
       & partitions[p].sequence_count < SLOTS;
end;

-- The outcome that goes with a last word has priority on evt.
function event_free(p: plane_t): boolean;
begin
  return !(partitions[p].record_count > 0
           & partitions[p].records[0].matched
           & partitions[p].records[0].staged);
end;

-- The head entry's response can still arrive.
function head_response_coming(p: plane_t): boolean;
var h: sequence_t;
begin
  h := head_sequence(p);
  return (!fabrics[p].stopped
          & exists i: 0..FABRIC_DEPTH-1 do
              i < fabrics[p].packet_count
              & fabrics[p].packets[i].sequence = h
              & fabrics[p].packets[i].epoch = partitions[p].epoch
            end)
       | (exists i: 0..RX_CREDITS-1 do
              i < partitions[p].record_count
              & !partitions[p].records[i].matched
              & partitions[p].records[i].sequence = h
              & partitions[p].records[i].epoch = partitions[p].epoch
            end);
end;

-- Top conditions

function host_ready(): boolean;
begin
  return !in_reset
       & (forall p: plane_t do partitions[p].up & !partitions[p].quiet end)
       & slots[tail].state = FREE;
end;

function some_waiting(): boolean;
begin
  return exists s: slot_t do slots[s].state = WAITING end;
end;

function oldest_waiting(): slot_t;
var s: slot_t;
begin
  s := head;
  for i: slot_t do
    if slots[s].state = WAITING then return s; endif;
    s := (s + 1) % SLOTS;
  endfor;
  error "no waiting slot";
end;

function reissue_allowed(q: plane_t): boolean;
begin
  return engine_stage = 1 | q != slots[engine_slot].plane;
end;

function reissue_ready(): boolean;
begin
  return engine_busy
       & exists q: plane_t do reissue_allowed(q) & request_ready(q) end;
end;

-- Header out on plane p
procedure send(s: slot_t; p: plane_t);
var n: 0..FABRIC_DEPTH;
begin
  assert request_ready(p) "request sent to a plane that is not ready";
  n := fabrics[p].packet_count;
  fabrics[p].packets[n].sequence := partitions[p].next_sequence;
  fabrics[p].packets[n].epoch := partitions[p].epoch;
  fabrics[p].packets[n].read := slots[s].read;
  fabrics[p].packet_count := n + 1;
  partitions[p].sequence_fifo[partitions[p].sequence_count] := s;
  partitions[p].sequence_count := partitions[p].sequence_count + 1;
  partitions[p].next_sequence := partitions[p].next_sequence + 1;
  slots[s].state := SENT;
  slots[s].plane := p;
end;

-- Gap or timeout report
procedure report_failure(p: plane_t);
var s: slot_t;
begin
  if !event_free(p) then
    error "two events on evt in one cycle";
  endif;
  s := partitions[p].sequence_fifo[0];
  if !(slots[s].state = SENT & slots[s].plane = p) then
    error "failure event for a slot that the plane does not hold";
  endif;
  slots[s].state := PENDING;
  pop_sequence(p);
end;

procedure finish_with_error(s: slot_t);
begin
  slots[s].state := DONE;
  slots[s].failed := true;
  engine_busy := false;
  undefine engine_slot;
  engine_stage := 0;
end;

startstate
begin
  for s: slot_t do clear_slot(s); end;
  head := 0;
  tail := 0;
  engine_busy := false;
  undefine engine_slot;
  engine_stage := 0;
  for p: plane_t do
    reset_partition(p);
    partitions[p].up := true;
    partitions[p].epoch := 0;
    undefine fabrics[p].packets;
    fabrics[p].packet_count := 0;
    fabrics[p].header_sent := false;
    undefine fabrics[p].payload_bad;
    fabrics[p].rx_credits := RX_CREDITS;
    fabrics[p].stopped := false;
    ring_epoch[p] := 0;
  end;
  in_reset := false;
  next_read := 0;
  expected_read := 0;
  losses_left := LOSSES;
  corruptions_left := CORRUPTIONS;
  early_timeouts_left := EARLY_TIMEOUTS;
  stops_left := STOPS;
  core_resets_left := CORE_RESETS;
  ring_resets_left := RING_RESETS;
end;

-- Host and top

rule "host read"
  next_read < READS & host_ready()
==>
begin
  slots[tail].state := WAITING;
  slots[tail].read := next_read;
  slots[tail].retries := 0;
  slots[tail].failed := false;
  tail := (tail + 1) % SLOTS;
  next_read := next_read + 1;
end;

ruleset p: plane_t do
  rule "new packet sent"
    !in_reset & some_waiting() & request_ready(p) & !reissue_ready()
  ==>
  begin
    send(oldest_waiting(), p);
  end;
end;

ruleset s: slot_t do
  rule "reissue takes the first pending slot"
    !in_reset & !engine_busy & slots[s].state = PENDING
    & (forall t: slot_t do t < s -> slots[t].state != PENDING end)
  ==>
  begin
    if slots[s].retries = RETRY_LIMIT then
      finish_with_error(s);
    else
      slots[s].retries := slots[s].retries + 1;
      engine_busy := true;
      engine_slot := s;
      engine_stage := 0;
    endif;
  end;
end;

ruleset q: plane_t do
  rule "reissue sent"
    !in_reset & engine_busy & reissue_allowed(q) & request_ready(q)
  ==>
  begin
    send(engine_slot, q);
    engine_busy := false;
    undefine engine_slot;
    engine_stage := 0;
  end;
end;

-- Either wait of 2048 cycles may run out while no allowed plane is ready.
rule "reissue wait runs out"
  !in_reset & engine_busy & !reissue_ready()
==>
begin
  if engine_stage = 0 then
    engine_stage := 1;
  elsif slots[engine_slot].retries = RETRY_LIMIT then
    finish_with_error(engine_slot);
  else
    slots[engine_slot].retries := slots[engine_slot].retries + 1;
    engine_stage := 0;
  endif;
end;

rule "head slot drained"
  !in_reset & slots[head].state = DONE
==>
begin
  if slots[head].read != expected_read then
    error "host word out of order";
  endif;
  if !slots[head].failed then
    if slots[head].data != slots[head].read then
      error "host word carries another request's data";
    endif;
  endif;
  expected_read := expected_read + 1;
  clear_slot(head);
  head := (head + 1) % SLOTS;
end;

-- Fabric

ruleset p: plane_t do
  rule "fabric loses a packet"
    !fabrics[p].stopped & fabrics[p].packet_count > 0
    & !fabrics[p].header_sent & losses_left > 0
  ==>
  begin
    losses_left := losses_left - 1;
    pop_packet(p);
  end;

  -- outcome 0 good, 1 bad header CRC, 2 bad payload CRC
  ruleset outcome: 0..2 do
    rule "fabric sends a response header"
      !fabrics[p].stopped & partitions[p].up
      & fabrics[p].packet_count > 0 & !fabrics[p].header_sent
      & fabrics[p].rx_credits > 0
      & (outcome = 0 | corruptions_left > 0)
    ==>
    var n: 0..RX_CREDITS;
    begin
      if outcome != 0 then
        corruptions_left := corruptions_left - 1;
      endif;
      fabrics[p].rx_credits := fabrics[p].rx_credits - 1;
      fabrics[p].header_sent := true;
      fabrics[p].payload_bad := outcome = 2;

      -- check stage: the header's credit goes back at once
      fabrics[p].rx_credits := fabrics[p].rx_credits + 1;
      if partitions[p].quiet then
        -- dropped in the quiet period
      elsif outcome = 1 then
        partitions[p].dropping := true;
      else
        n := partitions[p].record_count;
        if n > 0 then
          if !partitions[p].records[n-1].staged then
            error "header while the previous packet is incomplete";
          endif;
        endif;
        if n = RX_CREDITS then
          error "header record queue overflow";
        endif;
        partitions[p].dropping := false;
        partitions[p].records[n].sequence := fabrics[p].packets[0].sequence;
        partitions[p].records[n].epoch := fabrics[p].packets[0].epoch;
        partitions[p].records[n].matched := false;
        partitions[p].records[n].staged := false;
        partitions[p].record_count := n + 1;
      endif;
    end;
  end;

  -- A stopped fabric still finishes the packet that it has begun.
  rule "fabric sends a payload flit"
    partitions[p].up & fabrics[p].header_sent & fabrics[p].rx_credits > 0
  ==>
  var n: 0..RX_CREDITS;
  begin
    fabrics[p].rx_credits := fabrics[p].rx_credits - 1;
    if partitions[p].quiet | partitions[p].dropping then
      fabrics[p].rx_credits := fabrics[p].rx_credits + 1;
    else
      n := partitions[p].record_count;
      if n = 0 then
        error "payload flit without a header";
      endif;
      if partitions[p].records[n-1].staged then
        error "payload flit without a header";
      endif;
      partitions[p].records[n-1].staged := true;
      partitions[p].records[n-1].data := fabrics[p].packets[0].read;
      partitions[p].records[n-1].bad := fabrics[p].payload_bad;
    endif;
    pop_packet(p);
  end;

  rule "fabric stops"
    stops_left > 0 & !fabrics[p].stopped
  ==>
  begin
    stops_left := stops_left - 1;
    fabrics[p].stopped := true;
  end;
end;

-- Partition: matching at the record queue output

ruleset p: plane_t do
  rule "stale packet discarded"
    partitions[p].up & partitions[p].record_count > 0
    & !partitions[p].records[0].matched & partitions[p].records[0].staged
    & (partitions[p].records[0].epoch != partitions[p].epoch
       | partitions[p].records[0].sequence < head_sequence(p))
  ==>
  begin
    pop_record(p);
    fabrics[p].rx_credits := fabrics[p].rx_credits + 1;
  end;

  rule "skipped entry reported as a gap"
    partitions[p].up & partitions[p].record_count > 0
    & !partitions[p].records[0].matched
    & partitions[p].records[0].epoch = partitions[p].epoch
    & partitions[p].records[0].sequence > head_sequence(p)
    & event_free(p)
  ==>
  begin
    if partitions[p].sequence_count = 0 then
      error "response ahead of every request sent";
    endif;
    report_failure(p);
  end;

  rule "record matches the head entry"
    partitions[p].up & partitions[p].record_count > 0
    & !partitions[p].records[0].matched
    & partitions[p].records[0].epoch = partitions[p].epoch
    & partitions[p].records[0].sequence = head_sequence(p)
  ==>
  begin
    if partitions[p].sequence_count = 0 then
      error "response to a request not yet sent";
    endif;
    partitions[p].records[0].matched := true;
    partitions[p].records[0].slot := partitions[p].sequence_fifo[0];
    pop_sequence(p);
  end;

  rule "last word and outcome to the top"
    partitions[p].up & partitions[p].record_count > 0
    & partitions[p].records[0].matched & partitions[p].records[0].staged
  ==>
  var s: slot_t;
  begin
    s := partitions[p].records[0].slot;
    if !(slots[s].state = SENT & slots[s].plane = p) then
      error "word for a slot that the plane does not hold";
    endif;
    if partitions[p].records[0].bad then
      slots[s].state := PENDING;
    else
      slots[s].state := DONE;
      slots[s].data := partitions[p].records[0].data;
    endif;
    pop_record(p);
    fabrics[p].rx_credits := fabrics[p].rx_credits + 1;
  end;

  rule "head entry times out"
    partitions[p].up & partitions[p].sequence_count > 0 & event_free(p)
    & (early_timeouts_left > 0 | !head_response_coming(p))
  ==>
  begin
    if head_response_coming(p) then
      early_timeouts_left := early_timeouts_left - 1;
    endif;
    report_failure(p);
  end;

  rule "quiet period ends"
    partitions[p].up & partitions[p].quiet
  ==>
  begin
    partitions[p].quiet := false;
    partitions[p].dropping := true;
  end;
end;

-- Resets

rule "core reset"
  !in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  in_reset := true;
  for s: slot_t do clear_slot(s); end;
  head := 0;
  tail := 0;
  engine_busy := false;
  undefine engine_slot;
  engine_stage := 0;
  expected_read := next_read;
  for p: plane_t do
    reset_partition(p);
    ring_epoch[p] := ring_epoch[p] + 1;

    -- link_up low: the fabric sets its count of receive credits to zero
    fabrics[p].rx_credits := 0;
  end;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
  for p: plane_t do
    partitions[p].up := true;
    partitions[p].quiet := true;
    partitions[p].epoch := ring_epoch[p];
    fabrics[p].rx_credits := RX_CREDITS;
  end;
end;

-- A ring reset is one step. Taken while the core is in reset, it stands for
-- every overlap of the two resets, and the core reset is then not counted.
-- Alone it keeps EPOCH, and the ring's other registers are not modelled.
rule "ring reset"
  ring_resets_left > 0
==>
begin
  ring_resets_left := ring_resets_left - 1;
  if in_reset then
    for p: plane_t do
      ring_epoch[p] := 0;

      -- reset the fabric port with both resets
      undefine fabrics[p].packets;
      fabrics[p].packet_count := 0;
      fabrics[p].header_sent := false;
      undefine fabrics[p].payload_bad;
    end;
  endif;
end;

rule "finished"
  next_read = READS & expected_read = READS
==>
begin
end;

-- Checks

function holders(s: slot_t; p: plane_t): 0..2*SLOTS;
var n: 0..2*SLOTS;
begin
  n := 0;
  for i: 0..SLOTS-1 do
    if i < partitions[p].sequence_count then
      if partitions[p].sequence_fifo[i] = s then n := n + 1; endif;
    endif;
  end;
  for i: 0..RX_CREDITS-1 do
    if i < partitions[p].record_count then
      if partitions[p].records[i].matched then
        if partitions[p].records[i].slot = s then n := n + 1; endif;
      endif;
    endif;
  end;
  return n;
end;

function staged_flits(p: plane_t): 0..RX_CREDITS;
var n: 0..RX_CREDITS;
begin
  n := 0;
  for i: 0..RX_CREDITS-1 do
    if i < partitions[p].record_count then
      if partitions[p].records[i].staged then n := n + 1; endif;
    endif;
  end;
  return n;
end;

invariant "a sent slot is held by exactly one request, on its plane"
  forall s: slot_t do
    forall p: plane_t do
      holders(s, p) = ((slots[s].state = SENT & slots[s].plane = p) ? 1 : 0)
    end
  end;

invariant "the reissue holds a pending slot"
  engine_busy -> slots[engine_slot].state = PENDING;

invariant "every staged flit holds a receive credit"
  forall p: plane_t do
    partitions[p].up -> fabrics[p].rx_credits + staged_flits(p) = RX_CREDITS
  end;

liveness "every read is answered or abandoned"
  next_read = READS & expected_read = READS;
