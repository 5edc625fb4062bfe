-- Regent-RQ top completion, reissue and drain pipeline

const
  PLANES: 2;
  SLOTS: 2;
  HOST_WORDS: 2;
  WORDS: 4;
  MACROS: 4;
  READS: 3;
  FIFO_DEPTH: 2;
  RETRY_LIMIT: 1;
  WAIT_CYCLES: 1;
  ENABLE_WRITES: 1;
  STOPS: 1;

  -- With 1 the host and the planes move as soon as they can, and the
  -- liveness property is checked. With 0 their timing is free, and only
  -- safety is checked, since the liveness proof would take too long.
  EAGER: 0;

type
  plane_t: 0..PLANES-1;
  slot_t: 0..SLOTS-1;
  host_word_t: 0..HOST_WORDS-1;
  word_t: 0..WORDS-1;
  macro_t: 0..MACROS-1;
  read_t: 0..READS-1;
  read_count_t: 0..READS;
  retry_t: 0..RETRY_LIMIT;
  credit_t: 0..FIFO_DEPTH;
  mask_t: array [plane_t] of boolean;

  -- checker's view of a slot
  owner_t: enum { FREE, OUTSTANDING, REISSUE, COMPLETE, DRAINING };

  packet_t: record
    slot: slot_t;
    read: read_t;
  end;

  stream_t: record
    valid: boolean;
    slot: slot_t;
    read: read_t;
    word: word_t;
  end;

  word_offer_t: record
    valid: boolean;
    slot: slot_t;
    read: read_t;
    word: word_t;
    last: boolean;
    crc_error: boolean;
  end;

  slot_event_t: record
    valid: boolean;
    slot: slot_t;
    crc_error: boolean;
  end;

  -- one plane: the partition as seen at its ports, and the top's registers for it
  plane_state_t: record
    sent: array [0..SLOTS-1] of packet_t;
    sent_count: 0..SLOTS;
    stream: stream_t;
    offer: word_offer_t;
    failure: slot_event_t;
    stopped: boolean;
    wr_ready: boolean;
    plane_register: word_offer_t;
    failure_register: slot_event_t;
    completion: slot_event_t;
  end;

  descriptor_t: record
    read: read_t;
    plane: plane_t;
    retries: retry_t;
  end;

  pair_read_t: record
    valid: boolean;
    slot: slot_t;
    host_word: host_word_t;
    read: read_t;
    final: boolean;
    failed: boolean;
    data_even: read_t;
    data_odd: read_t;
  end;

  prefetch_t: enum { EMPTY, READING, LOADED };
  engine_t: enum { IDLE, FETCHING, HOLDING };

var
  planes: array [plane_t] of plane_state_t;

  -- descriptor store, reorder banks and window
  descriptors: array [slot_t] of descriptor_t;
  banks: array [slot_t] of array [word_t] of read_t;
  completion_map: array [slot_t] of boolean;
  error_map: array [slot_t] of boolean;
  reissue_map: array [slot_t] of boolean;
  head: slot_t;
  tail: slot_t;
  free_slots: 0..SLOTS;
  window: 0..SLOTS;

  -- host request
  host_req_ready: boolean;
  request_valid: boolean;
  request_read: read_t;

  -- head descriptor
  head_prefetch: prefetch_t;
  head_read: read_t;

  -- reissue
  engine: engine_t;
  engine_slot: slot_t;
  engine_read: read_t;
  engine_failed_plane: plane_t;
  engine_retries: retry_t;
  engine_stage: 0..1;
  engine_wait: 0..WAIT_CYCLES;

  -- drain
  drain_busy: boolean;
  drain_slot: slot_t;
  drain_next: host_word_t;
  drain_read: read_t;
  drain_failed: boolean;
  single_release: boolean;
  single_slot: slot_t;
  read_address: pair_read_t;
  macro_output: pair_read_t;
  drain_register: pair_read_t;
  fifo_count: credit_t;
  credits: credit_t;

  -- ring settings
  enable: mask_t;

  -- checker
  owner: array [slot_t] of owner_t;
  owner_plane: array [slot_t] of plane_t;
  next_read: read_count_t;
  expected_read: read_count_t;
  expected_word: host_word_t;
  enable_writes_left: 0..ENABLE_WRITES;
  stops_left: 0..STOPS;

-- Host words touched: read 0 the first, read 1 both, read 2 the second

function first_word(r: read_t): host_word_t;
begin
  return (r % 3 = 2) ? 1 : 0;
end;

function last_word(r: read_t): host_word_t;
begin
  return (r % 3 = 0) ? 0 : 1;
end;

function macro_of(s: slot_t; w: word_t): macro_t;
begin
  return (w + s) % MACROS;
end;

-- Plane conditions

function req_ready(p: plane_t): boolean;
begin
  return !planes[p].stopped;
end;

function eligible(p: plane_t): boolean;
begin
  return enable[p] & req_ready(p);
end;

function some_candidate(): boolean;
begin
  return exists q: plane_t do enable[q] end;
end;

function reissue_allowed(q: plane_t): boolean;
begin
  return enable[q]
       & (engine_stage = 1
          | q != engine_failed_plane
          | !(exists o: plane_t do o != engine_failed_plane & enable[o] end));
end;

function reissue_can_send(): boolean;
begin
  return engine = HOLDING
       & some_candidate()
       & exists q: plane_t do reissue_allowed(q) & req_ready(q) end;
end;

-- A slot is free again in the cycle that issues its final pair read, and a
-- one-word slot in the cycle after its head check.
function release_now(): boolean;
begin
  return single_release
       | (drain_busy & credits > 0 & drain_next = last_word(drain_read));
end;

function new_packet_can_send(): boolean;
begin
  return request_valid & (free_slots > 0 | release_now()) & !reissue_can_send()
       & exists q: plane_t do eligible(q) end;
end;

-- The plane's next word offer: it starts the stream of its oldest packet if none runs.
function next_word_is_last(p: plane_t): boolean;
var r: read_t;
var w: word_t;
begin
  if planes[p].stream.valid then
    r := planes[p].stream.read;
    w := planes[p].stream.word;
  else
    r := planes[p].sent[0].read;
    w := 2 * first_word(r);
  endif;
  return w = 2 * last_word(r) + 1;
end;

function can_offer(p: plane_t): boolean;
begin
  return !planes[p].offer.valid
       & (planes[p].stream.valid | planes[p].sent_count > 0);
end;

-- A failure needs an unmatched entry, and no last word offered in the next cycle.
function can_fail(p: plane_t; word_choice: 0..2): boolean;
var next_last: boolean;
begin
  if planes[p].sent_count = 0 then return false; endif;
  if word_choice != 0 & !planes[p].stream.valid then return false; endif;
  if planes[p].offer.valid & !planes[p].wr_ready then
    next_last := planes[p].offer.last;
  elsif word_choice != 0 then
    next_last := next_word_is_last(p);
  else
    next_last := false;
  endif;
  return !next_last;
end;

function plane_choice_valid(p: plane_t; fail: boolean; word_choice: 0..2): boolean;
begin
  if word_choice != 0 & !can_offer(p) then return false; endif;
  if word_choice = 2 & !next_word_is_last(p) then return false; endif;
  if fail & !can_fail(p, word_choice) then return false; endif;
  return true;
end;

function choices_valid(host_valid: boolean; host_ready: boolean;
                       fail0: boolean; fail1: boolean;
                       word0: 0..2; word1: 0..2; pick: plane_t): boolean;
begin
  if host_valid & !(host_req_ready & next_read < READS) then return false; endif;
  if host_ready & fifo_count = 0 then return false; endif;
  if !plane_choice_valid(0, fail0, word0) then return false; endif;
  if !plane_choice_valid(1, fail1, word1) then return false; endif;
  if engine = HOLDING & reissue_can_send() then
    return reissue_allowed(pick) & req_ready(pick);
  elsif request_valid & new_packet_can_send() then
    return eligible(pick);
  else
    return pick = 0;
  endif;
end;

-- Both planes write one macro. The rotating priority is left free, which
-- covers every order that it can give.
function write_conflict(): boolean;
begin
  return planes[0].plane_register.valid & planes[1].plane_register.valid
       & macro_of(planes[0].plane_register.slot, planes[0].plane_register.word)
         = macro_of(planes[1].plane_register.slot, planes[1].plane_register.word);
end;

function eager_choices(host_valid: boolean; host_ready: boolean;
                       word0: 0..2; word1: 0..2): boolean;
begin
  return host_valid = (host_req_ready & next_read < READS)
       & host_ready = (fifo_count > 0)
       & (word0 != 0) = can_offer(0)
       & (word1 != 0) = can_offer(1);
end;

procedure complete_with_error(s: slot_t);
begin
  completion_map[s] := true;
  error_map[s] := true;
  owner[s] := COMPLETE;
  engine := IDLE;
  undefine engine_slot;
  undefine engine_read;
  undefine engine_failed_plane;
  undefine engine_retries;
  engine_stage := 0;
  engine_wait := 0;
end;

procedure clear_pair(var r: pair_read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_offer(var o: word_offer_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_event(var e: slot_event_t);
begin
  undefine e;
  e.valid := false;
end;

procedure append_sent(p: plane_t; s: slot_t; r: read_t);
begin
  assert planes[p].sent_count < SLOTS "plane accepted more packets than slots";
  planes[p].sent[planes[p].sent_count].slot := s;
  planes[p].sent[planes[p].sent_count].read := r;
  planes[p].sent_count := planes[p].sent_count + 1;
end;

procedure pop_sent(p: plane_t);
begin
  for i: 0..SLOTS-1 do
    if i + 1 < planes[p].sent_count then
      planes[p].sent[i] := planes[p].sent[i+1];
    endif;
  end;
  undefine planes[p].sent[planes[p].sent_count - 1];
  planes[p].sent_count := planes[p].sent_count - 1;
end;

procedure check_holder(s: slot_t; p: plane_t);
begin
  if !(owner[s] = OUTSTANDING & owner_plane[s] = p) then
    error "event or word for a slot that the plane does not hold";
  endif;
end;

startstate
begin
  for p: plane_t do
    undefine planes[p].sent;
    planes[p].sent_count := 0;
    undefine planes[p].stream;
    planes[p].stream.valid := false;
    clear_offer(planes[p].offer);
    clear_event(planes[p].failure);
    planes[p].stopped := false;
    planes[p].wr_ready := true;
    clear_offer(planes[p].plane_register);
    clear_event(planes[p].failure_register);
    clear_event(planes[p].completion);
    enable[p] := true;
  end;
  undefine descriptors;
  undefine banks;
  for s: slot_t do
    completion_map[s] := false;
    error_map[s] := false;
    reissue_map[s] := false;
    owner[s] := FREE;
    undefine owner_plane[s];
  end;
  head := 0;
  tail := 0;
  free_slots := SLOTS;
  window := 0;
  host_req_ready := true;
  request_valid := false;
  undefine request_read;
  head_prefetch := EMPTY;
  undefine head_read;
  engine := IDLE;
  undefine engine_slot;
  undefine engine_read;
  undefine engine_failed_plane;
  undefine engine_retries;
  engine_stage := 0;
  engine_wait := 0;
  drain_busy := false;
  undefine drain_slot;
  undefine drain_next;
  undefine drain_read;
  undefine drain_failed;
  single_release := false;
  undefine single_slot;
  clear_pair(read_address);
  clear_pair(macro_output);
  clear_pair(drain_register);
  fifo_count := 0;
  credits := FIFO_DEPTH;
  next_read := 0;
  expected_read := 0;
  expected_word := first_word(0);
  enable_writes_left := ENABLE_WRITES;
  stops_left := STOPS;
end;

-- One clock cycle. Every register takes its next value from the values at
-- the start of the cycle, which are copied into locals first.

ruleset host_valid: boolean; host_ready: boolean;
        fail0: boolean; fail1: boolean;
        word0: 0..2; word1: 0..2; pick: plane_t; winner: plane_t do
rule "clock"
  (winner = 0 | write_conflict())
  & (EAGER = 0 | eager_choices(host_valid, host_ready, word0, word1))
  & choices_valid(host_valid, host_ready, fail0, fail1, word0, word1, pick)
==>
var fail: mask_t;
var word_choice: array [plane_t] of 0..2;
var old_planes: array [plane_t] of plane_state_t;
var old_banks: array [slot_t] of array [word_t] of read_t;
var old_completion: array [slot_t] of boolean;
var old_error: array [slot_t] of boolean;
var old_reissue: array [slot_t] of boolean;
var old_read_address: pair_read_t;
var old_macro_output: pair_read_t;
var old_drain_register: pair_read_t;
var old_descriptors: array [slot_t] of descriptor_t;
var old_head: slot_t;
var old_free: 0..SLOTS;
var old_window: 0..SLOTS;
var old_fifo: credit_t;
var old_credits: credit_t;
var old_engine: engine_t;
var old_prefetch: prefetch_t;
var reissue_go: boolean;
var new_go: boolean;
var granted: mask_t;
var transfer: mask_t;
var issue: boolean;
var popped: boolean;
var head_check: boolean;
var port_busy: boolean;
var reissue_sent: boolean;
var new_sent: boolean;
var freed: boolean;
var released: slot_t;
var s: slot_t;
var w: word_t;
var m: macro_t;
var hw: host_word_t;
var r: read_t;
var last: boolean;
var accesses: 0..3;
begin
  fail[0] := fail0;
  fail[1] := fail1;
  word_choice[0] := word0;
  word_choice[1] := word1;
  old_planes := planes;
  old_banks := banks;
  old_completion := completion_map;
  old_error := error_map;
  old_reissue := reissue_map;
  old_read_address := read_address;
  old_macro_output := macro_output;
  old_drain_register := drain_register;
  old_descriptors := descriptors;
  old_head := head;
  old_free := free_slots;
  old_window := window;
  old_fifo := fifo_count;
  old_credits := credits;
  old_engine := engine;
  old_prefetch := head_prefetch;
  reissue_go := reissue_can_send();
  new_go := new_packet_can_send();
  freed := release_now();
  if single_release then
    released := single_slot;
  elsif freed then
    released := drain_slot;
  endif;
  single_release := false;
  undefine single_slot;

  -- Host response port
  popped := host_ready & old_fifo > 0;

  -- Write crossbar: the drain read wins its macros, then the rotating priority
  for p: plane_t do
    granted[p] := false;
    if old_planes[p].plane_register.valid then
      m := macro_of(old_planes[p].plane_register.slot, old_planes[p].plane_register.word);
      granted[p] := true;
      if old_read_address.valid then
        if m = macro_of(old_read_address.slot, 2 * old_read_address.host_word)
         | m = macro_of(old_read_address.slot, 2 * old_read_address.host_word + 1) then
          granted[p] := false;
        endif;
      endif;
    endif;
  end;
  if granted[0] & granted[1] then
    if macro_of(old_planes[0].plane_register.slot, old_planes[0].plane_register.word)
     = macro_of(old_planes[1].plane_register.slot, old_planes[1].plane_register.word) then
      granted[1 - winner] := false;
    endif;
  endif;

  -- Each macro has one port
  for macro: macro_t do
    accesses := 0;
    if old_read_address.valid then
      if macro = macro_of(old_read_address.slot, 2 * old_read_address.host_word)
       | macro = macro_of(old_read_address.slot, 2 * old_read_address.host_word + 1) then
        accesses := accesses + 1;
      endif;
    endif;
    for p: plane_t do
      if granted[p] then
        if macro = macro_of(old_planes[p].plane_register.slot, old_planes[p].plane_register.word) then
          accesses := accesses + 1;
        endif;
      endif;
    end;
    if accesses > 1 then
      error "two accesses to one macro in one cycle";
    endif;
  end;

  -- Bank writes and completion events
  for p: plane_t do
    clear_event(planes[p].completion);
    if granted[p] then
      s := old_planes[p].plane_register.slot;
      w := old_planes[p].plane_register.word;
      check_holder(s, p);
      if old_planes[p].plane_register.read != old_descriptors[s].read then
        error "word carries another request's data";
      endif;
      banks[s][w] := old_planes[p].plane_register.read;
      if old_planes[p].plane_register.last then
        planes[p].completion.valid := true;
        planes[p].completion.slot := s;
        planes[p].completion.crc_error := old_planes[p].plane_register.crc_error;
      endif;
    endif;

    transfer[p] := old_planes[p].offer.valid & old_planes[p].wr_ready;
    if transfer[p] then
      if old_planes[p].plane_register.valid & !granted[p] then
        error "plane register overwritten";
      endif;
      planes[p].plane_register := old_planes[p].offer;
    elsif granted[p] then
      clear_offer(planes[p].plane_register);
    endif;
    planes[p].wr_ready := !planes[p].plane_register.valid;
  end;

  -- Completion map and reissue map
  for p: plane_t do
    if old_planes[p].completion.valid then
      s := old_planes[p].completion.slot;
      check_holder(s, p);
      if old_planes[p].completion.crc_error then
        reissue_map[s] := true;
        owner[s] := REISSUE;
      else
        completion_map[s] := true;
        owner[s] := COMPLETE;
      endif;
    endif;
    if old_planes[p].failure_register.valid then
      s := old_planes[p].failure_register.slot;
      check_holder(s, p);
      reissue_map[s] := true;
      owner[s] := REISSUE;
    endif;
    planes[p].failure_register := old_planes[p].failure;
  end;

  -- Head check and drain sequencer, one pair read per credit
  issue := false;
  head_check := false;
  clear_pair(read_address);
  if drain_busy then
    if old_credits > 0 then
      issue := true;
      read_address.valid := true;
      read_address.slot := drain_slot;
      read_address.host_word := drain_next;
      read_address.read := drain_read;
      read_address.failed := drain_failed;
      read_address.final := drain_next = last_word(drain_read);
      if read_address.final then
        drain_busy := false;
        undefine drain_slot;
        undefine drain_next;
        undefine drain_read;
        undefine drain_failed;
      else
        drain_next := drain_next + 1;
      endif;
    endif;
  elsif old_completion[old_head] & old_prefetch = LOADED & old_credits > 0 then
    head_check := true;
    issue := true;
    r := head_read;
    read_address.valid := true;
    read_address.slot := old_head;
    read_address.host_word := first_word(r);
    read_address.read := r;
    read_address.failed := old_error[old_head];
    read_address.final := first_word(r) = last_word(r);
    completion_map[old_head] := false;
    owner[old_head] := DRAINING;
    if read_address.final then
      single_release := true;
      single_slot := old_head;
    endif;
    if !read_address.final then
      drain_busy := true;
      drain_slot := old_head;
      drain_next := first_word(r) + 1;
      drain_read := r;
      drain_failed := old_error[old_head];
    endif;
    head := (old_head + 1) % SLOTS;
    head_prefetch := EMPTY;
    undefine head_read;
  endif;

  -- Macro read and read mux
  macro_output := old_read_address;
  if old_read_address.valid then
    s := old_read_address.slot;
    hw := old_read_address.host_word;
    if old_read_address.failed then
      undefine macro_output.data_even;
      undefine macro_output.data_odd;
    else
      if isundefined(old_banks[s][2 * hw]) | isundefined(old_banks[s][2 * hw + 1]) then
        error "drain read a word that was never written";
      endif;
      macro_output.data_even := old_banks[s][2 * hw];
      macro_output.data_odd := old_banks[s][2 * hw + 1];
    endif;

    -- After its final read the old packet's words are idle.
    if old_read_address.final then
      for p: plane_t do
        if granted[p] & old_planes[p].plane_register.slot = s then
          error "slot written in the cycle of its final read";
        endif;
      end;
      undefine banks[s];
    endif;
  endif;

  -- Drain register
  drain_register := old_macro_output;

  -- Slot release
  if freed then
    owner[released] := FREE;
    undefine owner_plane[released];
    undefine descriptors[released];
    error_map[released] := false;
  endif;

  -- Output FIFO entry
  if old_drain_register.valid then
    if old_drain_register.read != expected_read
     | old_drain_register.host_word != expected_word then
      error "host word out of order";
    endif;
    if !old_drain_register.failed then
      if old_drain_register.data_even != old_drain_register.read
       | old_drain_register.data_odd != old_drain_register.read then
        error "host word carries another request's data";
      endif;
    endif;
    if old_fifo + 1 - (popped ? 1 : 0) > FIFO_DEPTH then
      error "output FIFO overflow";
    endif;
    fifo_count := old_fifo + 1 - (popped ? 1 : 0);
    if old_drain_register.final then
      expected_read := expected_read + 1;
      if expected_read < READS then
        expected_word := first_word(expected_read);
      endif;
    else
      expected_word := expected_word + 1;
    endif;
  else
    fifo_count := old_fifo - (popped ? 1 : 0);
  endif;
  credits := old_credits - (issue ? 1 : 0) + (popped ? 1 : 0);

  -- Descriptor read port: the head's prefetch first, then the reissue search
  port_busy := false;
  if old_prefetch = READING then
    head_prefetch := LOADED;
  elsif old_prefetch = EMPTY & !head_check & old_window > 0 then
    port_busy := true;
    head_prefetch := READING;
    if isundefined(old_descriptors[old_head].read) then
      error "head descriptor read before it was written";
    endif;
    head_read := old_descriptors[old_head].read;
  endif;

  -- Reissue engine
  reissue_sent := false;
  if old_engine = FETCHING then
    if engine_retries = RETRY_LIMIT | !some_candidate() then
      complete_with_error(engine_slot);
    else
      engine := HOLDING;
      engine_retries := engine_retries + 1;
      engine_stage := 0;
      engine_wait := 0;
    endif;
  elsif old_engine = HOLDING then
    if !some_candidate() then
      complete_with_error(engine_slot);
    elsif reissue_go then
      reissue_sent := true;
      append_sent(pick, engine_slot, engine_read);
      descriptors[engine_slot].plane := pick;
      descriptors[engine_slot].retries := engine_retries;
      owner[engine_slot] := OUTSTANDING;
      owner_plane[engine_slot] := pick;
      engine := IDLE;
      undefine engine_slot;
      undefine engine_read;
      undefine engine_failed_plane;
      undefine engine_retries;
      engine_stage := 0;
      engine_wait := 0;
    elsif engine_wait + 1 < WAIT_CYCLES then
      engine_wait := engine_wait + 1;
    elsif engine_stage = 0 then
      engine_stage := 1;
      engine_wait := 0;
    elsif engine_retries = RETRY_LIMIT then
      complete_with_error(engine_slot);
    else
      engine_retries := engine_retries + 1;
      engine_stage := 0;
      engine_wait := 0;
    endif;
  elsif !port_busy & exists t: slot_t do old_reissue[t] end then
    for t: slot_t do
      if old_reissue[t] & engine = IDLE then
        engine := FETCHING;
        engine_slot := t;
        engine_read := old_descriptors[t].read;
        engine_failed_plane := old_descriptors[t].plane;
        engine_retries := old_descriptors[t].retries;
        reissue_map[t] := false;
      endif;
    end;
  endif;

  -- Splitter and sprayer: one new packet when no reissue goes
  new_sent := false;
  if new_go then
    assert !reissue_sent "new packet and reissue in one cycle";
    new_sent := true;
    s := tail;
    assert owner[s] = FREE "allocated a slot that is in use";
    descriptors[s].read := request_read;
    descriptors[s].plane := pick;
    descriptors[s].retries := 0;
    completion_map[s] := false;
    error_map[s] := false;
    owner[s] := OUTSTANDING;
    owner_plane[s] := pick;
    append_sent(pick, s, request_read);
    tail := (tail + 1) % SLOTS;
    request_valid := false;
    undefine request_read;
  endif;
  free_slots := old_free - (new_sent ? 1 : 0) + (freed ? 1 : 0);
  window := old_window + (new_sent ? 1 : 0) - (head_check ? 1 : 0);

  -- Host request register
  if host_valid then
    assert !request_valid "request register overwritten";
    request_valid := true;
    request_read := next_read;
    next_read := next_read + 1;
  endif;
  host_req_ready := !request_valid & free_slots >= 1;

  -- Partition side: word offers, matches and failure events
  for p: plane_t do
    if transfer[p] then
      clear_offer(planes[p].offer);
    endif;
    clear_event(planes[p].failure);
    if word_choice[p] != 0 then
      if !old_planes[p].stream.valid then
        planes[p].stream.valid := true;
        planes[p].stream.slot := old_planes[p].sent[0].slot;
        planes[p].stream.read := old_planes[p].sent[0].read;
        planes[p].stream.word := 2 * first_word(old_planes[p].sent[0].read);
        pop_sent(p);
      endif;
      r := planes[p].stream.read;
      w := planes[p].stream.word;
      last := w = 2 * last_word(r) + 1;
      planes[p].offer.valid := true;
      planes[p].offer.slot := planes[p].stream.slot;
      planes[p].offer.read := r;
      planes[p].offer.word := w;
      planes[p].offer.last := last;
      planes[p].offer.crc_error := word_choice[p] = 2;
      if last then
        undefine planes[p].stream;
        planes[p].stream.valid := false;
      else
        planes[p].stream.word := w + 1;
      endif;
    endif;
    if fail[p] then
      if planes[p].offer.valid & planes[p].offer.last then
        error "two events on evt in one cycle";
      endif;
      planes[p].failure.valid := true;
      planes[p].failure.slot := planes[p].sent[0].slot;
      undefine planes[p].failure.crc_error;
      pop_sent(p);
    endif;
  end;
end;
end;

-- Ring and fabric

ruleset v0: boolean; v1: boolean do
  rule "ring writes PLANE_ENABLE"
    enable_writes_left > 0 & !(v0 & v1)
  ==>
  begin
    enable_writes_left := enable_writes_left - 1;
    enable[0] := v0;
    enable[1] := v1;
  end;
end;

rule "ring enables every plane"
  !(enable[0] & enable[1])
==>
begin
  enable[0] := true;
  enable[1] := true;
end;

ruleset p: plane_t do
  rule "plane stops taking requests"
    stops_left > 0 & !planes[p].stopped
  ==>
  begin
    stops_left := stops_left - 1;
    planes[p].stopped := true;
  end;
end;

-- Checks

function tokens(s: slot_t; p: plane_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: 0..SLOTS-1 do
    if i < planes[p].sent_count then
      if planes[p].sent[i].slot = s then n := n + 1; endif;
    endif;
  end;
  if planes[p].stream.valid then
    if planes[p].stream.slot = s then n := n + 1; endif;
  endif;
  if planes[p].offer.valid then
    if planes[p].offer.last & planes[p].offer.slot = s then n := n + 1; endif;
  endif;
  if planes[p].plane_register.valid then
    if planes[p].plane_register.last & planes[p].plane_register.slot = s then n := n + 1; endif;
  endif;
  if planes[p].completion.valid then
    if planes[p].completion.slot = s then n := n + 1; endif;
  endif;
  if planes[p].failure.valid then
    if planes[p].failure.slot = s then n := n + 1; endif;
  endif;
  if planes[p].failure_register.valid then
    if planes[p].failure_register.slot = s then n := n + 1; endif;
  endif;
  return n;
end;

invariant "an outstanding slot is held by exactly one request, on its plane"
  forall s: slot_t do
    forall p: plane_t do
      tokens(s, p) = ((owner[s] = OUTSTANDING & owner_plane[s] = p) ? 1 : 0)
    end
  end;

invariant "a completion bit belongs to a complete slot"
  forall s: slot_t do completion_map[s] -> owner[s] = COMPLETE end;

invariant "a complete slot has its completion bit"
  forall s: slot_t do owner[s] = COMPLETE -> completion_map[s] end;

invariant "a reissue bit belongs to a failed slot that the engine does not hold"
  forall s: slot_t do
    reissue_map[s] -> (owner[s] = REISSUE & !(engine != IDLE & engine_slot = s))
  end;

invariant "a failed slot is in the reissue map or in the engine"
  forall s: slot_t do
    owner[s] = REISSUE -> (reissue_map[s] | (engine != IDLE & engine_slot = s))
  end;

function count_free(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if owner[s] = FREE then n := n + 1; endif;
  end;
  return n;
end;

invariant "free slots are counted"
  free_slots = count_free();

invariant "credits cover the FIFO and the reads in flight"
  credits + fifo_count
  + (read_address.valid ? 1 : 0) + (macro_output.valid ? 1 : 0)
  + (drain_register.valid ? 1 : 0) = FIFO_DEPTH;

-- A host word in the drain register enters the FIFO in the next cycle, and
-- the words are finite, so reaching this from every state rules out deadlock.
liveness "a host word is on its way, or every read has reached the host"
  EAGER = 0 | drain_register.valid | (expected_read = READS & fifo_count = 0);
