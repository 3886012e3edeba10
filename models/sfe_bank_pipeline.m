-- ============================================================================
-- sfe_bank_pipeline.m : bank tables and walk, cycle by cycle
-- ============================================================================

-- One "clock" rule is one core clock cycle. Handshakes at the top's ports fall
-- between clock rules, at most one per cycle, and the routers' delays are free.

const
  -- Known-bad rule sets, selected by make model MODEL_FAULT=N: 1 no same-cycle
  -- RRB bypass, 2 walk starts on a bucket mid-append and the appending park is
  -- not compared, 3 a park woken from the RRB does not wait for its bucket's walk
  FAULT      : 0;
  WAITS      : 2;
  RELEASES   : 3;
  CHANNELS   : 2;
  WORDS      : 2;
  BUCKETS    : 2;
  ENTRIES    : 3;
  TOP        : 2;
  COMPARE    : 1;
  RRB_DEPTH  : 2;
  SLOTS      : 1;
  RELQ_DEPTH : 1;
  WAKEQ_DEPTH : 1;

type
  wait_id     : 0..WAITS-1;
  wait_count  : 0..WAITS;
  release_id  : 0..RELEASES-1;
  release_count : 0..RELEASES;
  channel_id  : 0..CHANNELS-1;
  word_id     : 0..WORDS-1;
  bucket_id   : 0..BUCKETS-1;
  entry_id    : 0..ENTRIES-1;
  value_t     : 0..TOP;
  compare_t   : 1..COMPARE;
  slot_count  : 0..SLOTS;
  park_index  : 0..CHANNELS*SLOTS-1;
  park_count_t : 0..CHANNELS*SLOTS;
  rrb_index   : 0..RRB_DEPTH-1;
  rrb_count_t : 0..RRB_DEPTH;
  relq_index  : 0..RELQ_DEPTH-1;
  relq_count_t : 0..RELQ_DEPTH;
  wakeq_index : 0..WAKEQ_DEPTH-1;
  wakeq_count_t : 0..WAKEQ_DEPTH;
  predicate_t : enum { EQUAL, GREATER_EQUAL };
  phase_t     : enum { IDLE, TRANSIT, PARKED, APPENDING, CHAINED, WOKEN, DONE };
  walk_t      : enum { WALK_IDLE, WALK_READ, WALK_EVAL, WALK_PARKS };
  append_t    : enum { APPEND_NONE, APPEND_TAG, APPEND_LINK };

  wait_r : record
    phase   : phase_t;
    channel : channel_id;
    word    : word_id;
    pred    : predicate_t;
    compare : compare_t;
    stamp   : release_count;
    checked : boolean;
    matched : boolean;
    passed  : boolean;
    cause   : release_id;
    value   : value_t;
    seen    : array [value_t] of boolean;
    due     : boolean;
  end;

  release_r : record
    word  : word_id;
    value : value_t;
  end;

var
  -- hash of the two words, chosen at reset
  bucket_of   : array [word_id] of bucket_id;

  -- ports and routers
  waits       : array [wait_id] of wait_r;
  issued      : wait_count;
  memory      : array [word_id] of value_t;
  log         : array [release_id] of release_r;
  accepted    : release_count;
  handshake   : boolean;
  park_credit : array [channel_id] of slot_count;
  rel_credit  : relq_count_t;
  sent        : release_count;
  bus         : boolean;
  bus_wait    : wait_id;

  -- bank tables
  bucket_valid : array [bucket_id] of boolean;
  bucket_head  : array [bucket_id] of entry_id;
  bucket_tail  : array [bucket_id] of entry_id;
  free        : array [entry_id] of boolean;
  link_next   : array [entry_id] of entry_id;
  waiter      : array [entry_id] of wait_id;
  rrb         : array [rrb_index] of release_id;
  rrb_count   : rrb_count_t;
  relq        : array [relq_index] of release_id;
  relq_count  : relq_count_t;
  processed   : release_count;
  park_queue  : array [park_index] of wait_id;
  park_count  : park_count_t;
  wake_queue  : array [wakeq_index] of wait_id;
  wake_count  : wakeq_count_t;

  -- walk controller
  walk        : walk_t;
  walk_rel    : release_id;
  walk_bucket : bucket_id;
  walk_entry  : entry_id;
  walk_prev   : entry_id;
  walk_first  : boolean;

  -- park append
  append      : append_t;
  append_wait : wait_id;
  append_entry : entry_id;

  -- toggled once the bank is empty, so that only a wedged bank stutters
  finished    : boolean;


-- ============================================================================
-- Functions
-- ============================================================================

function holds(pred : predicate_t; compare : compare_t; value : value_t) : boolean;
begin
  if pred = EQUAL then
    return value = compare;
  end;
  return value >= compare;
end;

function satisfied(id : wait_id; r : release_id) : boolean;
begin
  return log[r].word = waits[id].word & holds(waits[id].pred, waits[id].compare, log[r].value);
end;

function in_flight(c : channel_id) : slot_count;
var n : slot_count;
begin
  n := 0;
  for i : wait_id do
    if (waits[i].phase = TRANSIT | waits[i].phase = PARKED | waits[i].phase = APPENDING) & waits[i].channel = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function hold() : boolean;
begin
  return exists i : wait_id do
    waits[i].phase = TRANSIT & sent >= waits[i].stamp + RRB_DEPTH
  end;
end;

-- Matches at or after the stamp, else the youngest older entry of the word
function rrb_match(id : wait_id; extra : release_count) : release_count;
var found : release_count;
var older : release_count;
var r : release_id;
begin
  found := RELEASES;
  older := RELEASES;
  for k : 0..RRB_DEPTH do
    r := 0;
    if k < rrb_count then
      r := rrb[k];
    elsif k = rrb_count & extra != RELEASES then
      r := extra;
    end;
    if k < rrb_count | (k = rrb_count & extra != RELEASES) then
      if log[r].word = waits[id].word then
        if r >= waits[id].stamp then
          if found = RELEASES & satisfied(id, r) then
            found := r;
          end;
        else
          older := r;
        end;
      end;
    end;
  end;
  if found = RELEASES & older != RELEASES then
    if satisfied(id, older) then
      found := older;
    end;
  end;
  return found;
end;

function entries_free() : boolean;
begin
  return exists e : entry_id do free[e] end;
end;

function first_free() : entry_id;
begin
  for e : entry_id do
    if free[e] then
      return e;
    end;
  end;
  return 0;
end;

function drained() : boolean;
begin
  return processed = accepted & relq_count = 0 & walk = WALK_IDLE & append = APPEND_NONE & !bus
       & (forall i : wait_id do waits[i].phase != TRANSIT end)
       & (forall p : park_index do p < park_count -> (waits[park_queue[p]].checked & !waits[park_queue[p]].matched) end);
end;

-- Chain from the bucket head reaches the tail through owned entries only
function chain_sound(b : bucket_id) : boolean;
var e : entry_id;
var steps : 0..ENTRIES;
begin
  if !bucket_valid[b] then
    return true;
  end;
  e := bucket_head[b];
  steps := 0;
  while steps < ENTRIES do
    if free[e] then
      return false;
    end;
    if bucket_of[waits[waiter[e]].word] != b then
      return false;
    end;
    steps := steps + 1;
    if e = bucket_tail[b] then
      return true;
    end;
    if isundefined(link_next[e]) then
      return false;
    end;
    e := link_next[e];
  end;
  return false;
end;

function in_chain(b : bucket_id; x : entry_id) : boolean;
var e : entry_id;
var steps : 0..ENTRIES;
begin
  if !bucket_valid[b] then
    return false;
  end;
  e := bucket_head[b];
  steps := 0;
  while steps < ENTRIES do
    if e = x then
      return true;
    end;
    if e = bucket_tail[b] | isundefined(link_next[e]) then
      return false;
    end;
    e := link_next[e];
    steps := steps + 1;
  end;
  return false;
end;

-- ============================================================================
-- Procedures
-- ============================================================================

procedure push_wake(id : wait_id; r : release_id; v : value_t);
var w : word_id;
begin
  w := waits[id].word;
  if wake_count = WAKEQ_DEPTH then
    error "wake queue overflow";
  end;
  if !waits[id].seen[v] then
    error "wake on a value that memory no longer held at the handshake";
  end;
  if !holds(waits[id].pred, waits[id].compare, v) then
    error "wake with a false predicate";
  end;
  if exists i : wait_id do
       i < id & (waits[i].phase = PARKED | waits[i].phase = APPENDING | waits[i].phase = CHAINED)
       & waits[i].word = w & waits[i].stamp <= r & holds(waits[i].pred, waits[i].compare, v)
     end then
    error "waiters woken by one release leave out of handshake order";
  end;
  waits[id].phase := WOKEN;
  waits[id].due := false;
  undefine waits[id].cause;
  undefine waits[id].value;
  undefine waits[id].checked;
  undefine waits[id].matched;
  undefine waits[id].passed;
  wake_queue[wake_count] := id;
  wake_count := wake_count + 1;
end;

procedure remove_park(p : park_index);
begin
  for k : park_index do
    if k >= p & k + 1 < park_count then
      park_queue[k] := park_queue[k + 1];
    end;
  end;
  park_count := park_count - 1;
  undefine park_queue[park_count];
end;

procedure return_park_credit(id : wait_id);
begin
  if park_credit[waits[id].channel] = SLOTS then
    error "park credit above its limit";
  end;
  park_credit[waits[id].channel] := park_credit[waits[id].channel] + 1;
end;

procedure rrb_write(r : release_id);
begin
  if rrb_count = RRB_DEPTH then
    undefine log[rrb[0]];
    for k : rrb_index do
      if k + 1 < RRB_DEPTH then
        rrb[k] := rrb[k + 1];
      end;
    end;
    rrb_count := rrb_count - 1;
  end;
  rrb[rrb_count] := r;
  rrb_count := rrb_count + 1;
end;

-- ============================================================================
-- Reset
-- ============================================================================

ruleset same_bucket : boolean do
  startstate "reset"
  begin
    undefine waits;
    for i : wait_id do
      waits[i].phase := IDLE;
    end;
    issued := 0;
    for w : word_id do
      memory[w] := 0;
      if same_bucket then
        bucket_of[w] := 0;
      else
        bucket_of[w] := w;
      end;
    end;
    undefine log;
    accepted := 0;
    handshake := false;
    for c : channel_id do
      park_credit[c] := SLOTS;
    end;
    rel_credit := RELQ_DEPTH;
    sent := 0;
    bus := false;
    undefine bus_wait;

    for b : bucket_id do
      bucket_valid[b] := false;
    end;
    undefine bucket_head;
    undefine bucket_tail;
    for e : entry_id do
      free[e] := true;
    end;
    undefine link_next;
    undefine waiter;
    undefine rrb;
    rrb_count := 0;
    undefine relq;
    relq_count := 0;
    processed := 0;
    undefine park_queue;
    park_count := 0;
    undefine wake_queue;
    wake_count := 0;

    walk := WALK_IDLE;
    undefine walk_rel;
    undefine walk_bucket;
    undefine walk_entry;
    undefine walk_prev;
    undefine walk_first;
    append := APPEND_NONE;
    undefine append_wait;
    undefine append_entry;
    finished := false;
  end;
end;

-- ============================================================================
-- Port handshakes
-- ============================================================================

ruleset c : channel_id; w : word_id; pred : predicate_t; compare : compare_t do
  rule "wait handshake"
    issued < WAITS & !handshake & park_credit[c] > 0
  ==>
  begin
    waits[issued].phase := TRANSIT;
    waits[issued].channel := c;
    waits[issued].word := w;
    waits[issued].pred := pred;
    waits[issued].compare := compare;
    waits[issued].stamp := accepted;
    waits[issued].checked := false;
    waits[issued].matched := false;
    waits[issued].passed := false;
    for v : value_t do
      waits[issued].seen[v] := v = memory[w];
    end;
    waits[issued].due := false;
    park_credit[c] := park_credit[c] - 1;
    issued := issued + 1;
    handshake := true;
  end;
end;

ruleset w : word_id; v : value_t do
  rule "release handshake"
    accepted < RELEASES & !handshake
  ==>
  begin
    memory[w] := v;
    log[accepted].word := w;
    log[accepted].value := v;
    for i : wait_id do
      if (waits[i].phase = TRANSIT | waits[i].phase = PARKED | waits[i].phase = APPENDING | waits[i].phase = CHAINED) & waits[i].word = w then
        waits[i].seen[v] := true;
        if holds(waits[i].pred, waits[i].compare, v) then
          waits[i].due := true;
        end;
      end;
    end;
    accepted := accepted + 1;
    handshake := true;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- send_park, send_release and pop are the top's choices in this cycle
ruleset send_park : boolean; send_release : boolean; pop : boolean do
  rule "clock"
    (!send_park | (!bus & exists i : wait_id do waits[i].phase = TRANSIT end))
    & (!send_release | (sent < accepted & rel_credit > 0 & !hold()))
    & (!pop | wake_count > 0)
  ==>
  var arriving : release_count;
  var started : release_count;
  var parked : wait_count;
  var id : wait_id;
  var r : release_count;
  var b : bucket_id;
  var e : entry_id;
  var successor : entry_id;
  var last : boolean;
  var append_start : boolean;
  var walk_pushed : boolean;
  var unlink_write : boolean;
  var next_walk : walk_t;
  var walk_bucket_active : boolean;
  var kept : park_count_t;
  var found : release_count;
  begin
    -- release input from the band register
    arriving := RELEASES;
    if send_release then
      arriving := sent;
      sent := sent + 1;
      rel_credit := rel_credit - 1;
    end;

    -- park candidate from registered state
    append_start := false;
    if append = APPEND_NONE & park_count > 0 then
      id := park_queue[0];
      if waits[id].checked & !waits[id].matched & entries_free() then
        append_start := walk = WALK_IDLE | walk_bucket != bucket_of[waits[id].word];
      end;
    end;

    -- walk start: bucket lookup, RRB write, read address
    started := RELEASES;
    next_walk := walk;
    walk_pushed := false;
    unlink_write := false;
    -- release at the lookup, which holds the append of a park of its bucket
    -- until it has been taken and has passed the park (rule 8)
    r := RELEASES;
    if relq_count > 0 then
      r := relq[0];
    elsif arriving != RELEASES then
      r := arriving;
    end;
    if r != RELEASES & append_start then
      if bucket_of[log[r].word] = bucket_of[waits[park_queue[0]].word] & !waits[park_queue[0]].passed then
        append_start := false;
      end;
    end;
    if walk = WALK_IDLE then
      if r != RELEASES then
        b := bucket_of[log[r].word];
        if FAULT = 2
           | ((append = APPEND_NONE | bucket_of[waits[append_wait].word] != b)
              & !(append_start & bucket_of[waits[park_queue[0]].word] = b)) then
          started := r;
          for p : park_index do
            if p < park_count then
              if waits[park_queue[p]].checked & !waits[park_queue[p]].matched
                 & bucket_of[waits[park_queue[p]].word] = b then
                waits[park_queue[p]].passed := true;
              end;
            end;
          end;
          walk_rel := r;
          walk_bucket := b;
          walk_first := true;
          undefine walk_prev;
          if bucket_valid[b] then
            walk_entry := bucket_head[b];
            next_walk := WALK_READ;
          else
            undefine walk_entry;
            next_walk := WALK_PARKS;
          end;
        end;
      end;
    end;

    -- walk read: SRAMs read at the current entry
    if walk = WALK_READ then
      next_walk := WALK_EVAL;
    end;

    -- walk evaluate: compare, unlink, next read address
    if walk = WALK_EVAL then
      e := walk_entry;
      id := waiter[e];
      last := e = bucket_tail[walk_bucket];
      if !last then
        successor := link_next[e];
      end;
      if satisfied(id, walk_rel) then
        if wake_count < WAKEQ_DEPTH then
          walk_pushed := true;
          push_wake(id, walk_rel, log[walk_rel].value);
          free[e] := true;
          undefine waiter[e];
          undefine link_next[e];
          if walk_first then
            if last then
              bucket_valid[walk_bucket] := false;
              undefine bucket_head[walk_bucket];
              undefine bucket_tail[walk_bucket];
            else
              bucket_head[walk_bucket] := successor;
            end;
          else
            unlink_write := true;
            if last then
              bucket_tail[walk_bucket] := walk_prev;
              undefine link_next[walk_prev];
            else
              link_next[walk_prev] := successor;
            end;
          end;
          if last then
            next_walk := WALK_PARKS;
            undefine walk_entry;
          else
            walk_entry := successor;
            next_walk := WALK_READ;
          end;
        end;
      else
        walk_prev := e;
        walk_first := false;
        if last then
          next_walk := WALK_PARKS;
          undefine walk_entry;
        else
          walk_entry := successor;
          next_walk := WALK_READ;
        end;
      end;
    end;

    -- walk end: matching parks in queue order, one wake per cycle
    if walk = WALK_PARKS & !walk_pushed then
      kept := CHANNELS * SLOTS;
      for p : park_index do
        if p < park_count & kept = CHANNELS * SLOTS then
          id := park_queue[p];
          if waits[id].phase = PARKED & (waits[id].matched | (waits[id].stamp <= walk_rel & satisfied(id, walk_rel))) then
            kept := p;
          end;
        end;
      end;
      if kept = CHANNELS * SLOTS then
        next_walk := WALK_IDLE;
      elsif wake_count < WAKEQ_DEPTH then
        id := park_queue[kept];
        walk_pushed := true;
        remove_park(kept);
        return_park_credit(id);
        if waits[id].matched then
          push_wake(id, waits[id].cause, waits[id].value);
        else
          push_wake(id, walk_rel, log[walk_rel].value);
        end;
      end;
    end;
    if next_walk = WALK_IDLE then
      undefine walk_rel;
      undefine walk_bucket;
      undefine walk_entry;
      undefine walk_prev;
      undefine walk_first;
    end;

    -- park append: tag and waiter write, then the old tail's link
    if append = APPEND_LINK & !unlink_write then
      id := append_wait;
      b := bucket_of[waits[id].word];
      if bucket_valid[b] then
        link_next[bucket_tail[b]] := append_entry;
      else
        bucket_valid[b] := true;
        bucket_head[b] := append_entry;
      end;
      bucket_tail[b] := append_entry;
      waits[id].phase := CHAINED;
      undefine waits[id].checked;
      undefine waits[id].matched;
      undefine waits[id].passed;
      remove_park(0);
      return_park_credit(id);
      append := APPEND_NONE;
      undefine append_wait;
      undefine append_entry;
    elsif append = APPEND_TAG then
      append := APPEND_LINK;
    end;
    if append_start & next_walk != WALK_READ & append = APPEND_NONE then
      id := park_queue[0];
      e := first_free();
      free[e] := false;
      waiter[e] := id;
      undefine link_next[e];
      waits[id].phase := APPENDING;
      append := APPEND_TAG;
      append_wait := id;
      append_entry := e;
    end;

    -- RRB write of the started release, release credit
    if started != RELEASES then
      if relq_count > 0 then
        for k : relq_index do
          if k + 1 < relq_count then
            relq[k] := relq[k + 1];
          end;
        end;
        relq_count := relq_count - 1;
        undefine relq[relq_count];
      end;
      processed := processed + 1;
      rel_credit := rel_credit + 1;
    end;
    if arriving != RELEASES & started != arriving then
      if relq_count = RELQ_DEPTH then
        error "release arrives with a full release queue";
      end;
      relq[relq_count] := arriving;
      relq_count := relq_count + 1;
    end;

    -- park beat 1: the park enters its queue
    parked := WAITS;
    if bus then
      id := bus_wait;
      if park_count = CHANNELS * SLOTS then
        error "park arrives with no free park slot";
      end;
      waits[id].phase := PARKED;
      park_queue[park_count] := id;
      park_count := park_count + 1;
      bus := false;
      undefine bus_wait;
      parked := id;
    end;

    -- RRB check of every park that became checkable in this cycle
    if FAULT != 1 then
      r := started;
    else
      r := RELEASES;
    end;
    for p : park_index do
      if p < park_count then
        id := park_queue[p];
        if !waits[id].checked & waits[id].stamp <= processed then
          waits[id].checked := true;
          found := rrb_match(id, r);
          waits[id].matched := found != RELEASES;
          if waits[id].matched then
            waits[id].cause := found;
            waits[id].value := log[found].value;
          end;
        end;
      end;
    end;
    if started != RELEASES then
      rrb_write(started);
    end;

    -- a park woken from the RRB leaves after the walk of its bucket
    if !walk_pushed & wake_count < WAKEQ_DEPTH then
      kept := CHANNELS * SLOTS;
      for p : park_index do
        if p < park_count & kept = CHANNELS * SLOTS then
          id := park_queue[p];
          if waits[id].matched then
            walk_bucket_active := next_walk != WALK_IDLE & walk_bucket = bucket_of[waits[id].word];
            if FAULT = 3 | !walk_bucket_active then
              kept := p;
            end;
          end;
        end;
      end;
      if kept != CHANNELS * SLOTS then
        id := park_queue[kept];
        remove_park(kept);
        return_park_credit(id);
        push_wake(id, waits[id].cause, waits[id].value);
      end;
    end;

    -- park beat 0 on the bus
    if send_park then
      id := WAITS - 1;
      for i : wait_id do
        if waits[i].phase = TRANSIT & i < id then
          id := i;
        end;
      end;
      bus := true;
      bus_wait := id;
    end;

    -- wake head taken by the collector
    if pop then
      id := wake_queue[0];
      for k : wakeq_index do
        if k + 1 < wake_count then
          wake_queue[k] := wake_queue[k + 1];
        end;
      end;
      wake_count := wake_count - 1;
      undefine wake_queue[wake_count];
      undefine waits[id];
      waits[id].phase := DONE;
    end;

    walk := next_walk;
    handshake := false;
  end;
end;

rule "idle"
  issued = WAITS & accepted = RELEASES & drained() & wake_count = 0
==>
begin
  finished := !finished;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no missed wake"
  drained() -> forall i : wait_id do
    (waits[i].phase = PARKED | waits[i].phase = CHAINED) -> !waits[i].due
  end;

invariant "an entry is free or in exactly one chain"
  (forall b : bucket_id do chain_sound(b) end)
  & forall e : entry_id do
      free[e] | (append != APPEND_NONE & e = append_entry)
        | (in_chain(0, e) & !in_chain(1, e)) | (in_chain(1, e) & !in_chain(0, e))
    end;

invariant "a chained wait owns one entry"
  forall i : wait_id do
    waits[i].phase = CHAINED -> exists e : entry_id do !free[e] & waiter[e] = i end
  end;

invariant "park slots are conserved"
  forall c : channel_id do
    park_credit[c] + in_flight(c) = SLOTS
  end;

cover "two waiters in one chain"
  exists b : bucket_id do bucket_valid[b] & bucket_head[b] != bucket_tail[b] end;

cover "a wait woken from the RRB"
  exists i : wait_id do waits[i].phase = PARKED & waits[i].matched end;

cover "a release passed a checked park of its bucket"
  exists i : wait_id do waits[i].phase = PARKED & waits[i].passed end;
