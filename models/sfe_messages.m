-- ============================================================================
-- sfe_messages.m : wait, release and wake messages of one bank
-- ============================================================================

-- Waits are numbered in handshake order, so a wait's number is also its age. A resend
-- after a retry is a new wait with a new number.

const
  -- Known-bad rule sets, selected by make model MODEL_FAULT=N: 1 no release
  -- hold, 2 no stamps, 3 park checked before earlier releases are processed,
  -- 4 park checked in a later step than the one that makes it checkable, 5 no
  -- retry, so wait ports close while a full bank holds their park slots
  FAULT       : 0;
  WAITS       : 3;
  RELEASES    : 1;
  LOG         : 4;
  QUEUES      : 3;
  CHANNELS    : 1;
  WORDS       : 2;
  TOP         : 1;
  RRB_DEPTH   : 2;
  SLOTS       : 1;
  ENTRIES     : 1;
  RELQ_DEPTH  : 2;

type
  wait_id     : 0..WAITS-1;
  wait_count  : 0..WAITS;
  release_id  : 0..LOG-1;
  release_count : 0..LOG;
  free_count  : 0..RELEASES;
  queue_id    : scalarset(QUEUES);
  channel_id  : scalarset(CHANNELS);
  word_id     : scalarset(WORDS);
  value_t     : 0..TOP;
  slot_count  : 0..SLOTS;
  park_index  : 0..CHANNELS*SLOTS-1;
  park_count_t : 0..CHANNELS*SLOTS;
  entry_index : 0..ENTRIES-1;
  entry_count : 0..ENTRIES;
  rrb_index   : 0..RRB_DEPTH-1;
  rrb_count_t : 0..RRB_DEPTH;
  relq_count  : 0..RELQ_DEPTH;
  predicate_t : enum { EQUAL, GREATER_EQUAL };
  phase_t     : enum { IDLE, TRANSIT, PARKED, CHAINED, WOKEN, RETRIED, DONE };
  first_t     : enum { NOT_YET, MET, MISSED };

  -- word_seen is the bank's flag, set by the RRB check or the live compare. Written and
  -- owed are kept for the checks, set when the bank processes a release to the word at or
  -- after the stamp, and one that satisfies the wait. First records, in handshake order,
  -- whether the first release to the word after the wait satisfied it.
  wait_r : record
    phase     : phase_t;
    queue     : queue_id;
    channel   : channel_id;
    word      : word_id;
    pred      : predicate_t;
    compare   : value_t;
    stamp     : release_count;
    checked   : boolean;
    word_seen : boolean;
    written   : boolean;
    cause     : release_id;
    value     : value_t;
    seen      : array [value_t] of boolean;
    due       : boolean;
    owed      : boolean;
    first     : first_t;
  end;

  release_r : record
    word  : word_id;
    value : value_t;
  end;

var
  -- queue parsers and memory
  waits       : array [wait_id] of wait_r;
  issued      : wait_count;
  busy        : array [queue_id] of boolean;
  zero_due    : array [queue_id] of boolean;
  zero_word   : array [queue_id] of word_id;
  retried     : array [queue_id] of boolean;
  memory      : array [word_id] of value_t;
  log         : array [release_id] of release_r;
  accepted    : release_count;
  written_by_others : free_count;

  -- routers
  park_credit : array [channel_id] of slot_count;
  rel_credit  : relq_count;
  sent        : release_count;

  -- bank
  processed   : release_count;
  park_queue  : array [park_index] of wait_id;
  park_count  : park_count_t;
  chain       : array [word_id] of array [entry_index] of wait_id;
  chain_count : array [word_id] of entry_count;
  rrb         : array [rrb_index] of release_id;
  rrb_count   : rrb_count_t;
  wake_queue  : array [wait_id] of wait_id;
  wake_count  : wait_count;


-- ============================================================================
-- Functions
-- ============================================================================

function holds(pred : predicate_t; compare : value_t; value : value_t) : boolean;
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

function in_transit(channel : channel_id) : slot_count;
var n : slot_count;
begin
  n := 0;
  for i : wait_id do
    if waits[i].phase = TRANSIT & waits[i].channel = channel then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_park_queue(channel : channel_id) : slot_count;
var n : slot_count;
begin
  n := 0;
  for p : park_index do
    if p < park_count then
      if waits[park_queue[p]].channel = channel then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function entries_used() : entry_count;
var n : entry_count;
begin
  n := 0;
  for w : word_id do
    n := n + chain_count[w];
  end;
  return n;
end;

-- Releases to the bank stop while RRB_DEPTH of them have passed a wait in transit
function hold() : boolean;
begin
  if FAULT = 1 then
    return false;
  end;
  return exists i : wait_id do
    waits[i].phase = TRANSIT & sent >= waits[i].stamp + RRB_DEPTH
  end;
end;

-- RRB check: matches at or after the stamp, else the youngest older entry
function rrb_match(id : wait_id) : release_count;
var found : release_count;
var older : release_count;
var r : release_id;
begin
  found := LOG;
  older := LOG;
  for k : rrb_index do
    if k < rrb_count then
      r := rrb[k];
      if log[r].word = waits[id].word then
        if r >= waits[id].stamp | FAULT = 2 then
          if found = LOG & satisfied(id, r) then
            found := r;
          end;
        else
          older := r;
        end;
      end;
    end;
  end;
  if found = LOG & older != LOG then
    if satisfied(id, older) then
      found := older;
    end;
  end;
  return found;
end;

-- An RRB entry for the park's word at or after its stamp, whether or not it satisfies
function rrb_word_after(id : wait_id) : boolean;
begin
  return exists k : rrb_index do
    k < rrb_count & log[rrb[k]].word = waits[id].word & rrb[k] >= waits[id].stamp
  end;
end;

function drained() : boolean;
begin
  return processed = accepted
       & (forall i : wait_id do waits[i].phase != TRANSIT end)
       & (forall p : park_index do p < park_count -> waits[park_queue[p]].checked end);
end;

-- ============================================================================
-- Procedures
-- ============================================================================

-- An older waiter that the same release satisfies must already be woken
procedure push_wake(id : wait_id; r : release_id);
begin
  if exists i : wait_id do
       i < id & (waits[i].phase = PARKED | waits[i].phase = CHAINED)
       & waits[i].word = log[r].word & waits[i].stamp <= r & satisfied(i, r)
     end then
    error "waiters woken by one release leave out of handshake order";
  end;
  waits[id].phase := WOKEN;
  waits[id].cause := r;
  waits[id].value := log[r].value;
  waits[id].due := false;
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

-- Memory, the release log, and the values seen and wakes owed by a release
procedure release(w : word_id; v : value_t);
begin
  memory[w] := v;
  log[accepted].word := w;
  log[accepted].value := v;
  for i : wait_id do
    if (waits[i].phase = TRANSIT | waits[i].phase = PARKED | waits[i].phase = CHAINED) & waits[i].word = w then
      waits[i].seen[v] := true;
      if holds(waits[i].pred, waits[i].compare, v) then
        waits[i].due := true;
      end;
      if waits[i].first = NOT_YET then
        waits[i].first := holds(waits[i].pred, waits[i].compare, v) ? MET : MISSED;
      end;
    end;
  end;
  accepted := accepted + 1;
end;

-- A park is checked in the step that makes it checkable, on arrival or when the
-- last release before its stamp is processed. Checked later, the RRB can lose a
-- release that passed the wait in transit (FAULT 4 shows it).
procedure check_parks();
var id : wait_id;
var r : release_count;
var kept : park_count_t;
begin
  kept := 0;
  for k : park_index do
    if k < park_count then
      id := park_queue[k];
      r := LOG;
      if !waits[id].checked & (waits[id].stamp <= processed | FAULT = 3) then
        r := rrb_match(id);
        waits[id].checked := true;
        waits[id].word_seen := rrb_word_after(id);
      end;
      if r != LOG then
        return_park_credit(id);
        push_wake(id, r);
      else
        park_queue[kept] := id;
        kept := kept + 1;
      end;
    end;
  end;
  for k : park_index do
    if k >= kept then
      undefine park_queue[k];
    end;
  end;
  park_count := kept;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for i : wait_id do
    undefine waits[i];
    waits[i].phase := IDLE;
  end;
  issued := 0;
  for q : queue_id do
    busy[q] := false;
    zero_due[q] := false;
    undefine zero_word[q];
    retried[q] := false;
  end;
  for c : channel_id do
    park_credit[c] := SLOTS;
  end;
  written_by_others := 0;
  for w : word_id do
    memory[w] := 0;
    chain_count[w] := 0;
  end;
  undefine log;
  accepted := 0;
  rel_credit := RELQ_DEPTH;
  sent := 0;
  processed := 0;
  undefine park_queue;
  park_count := 0;
  undefine chain;
  undefine rrb;
  rrb_count := 0;
  undefine wake_queue;
  wake_count := 0;
end;

-- ============================================================================
-- Queue parsers and the L2 atomic unit
-- ============================================================================

ruleset q : queue_id; c : channel_id; w : word_id; pred : predicate_t; compare : value_t do
  rule "wait handshake"
    issued < WAITS & !busy[q] & !zero_due[q] & park_credit[c] > 0
  ==>
  begin
    waits[issued].phase := TRANSIT;
    waits[issued].queue := q;
    waits[issued].channel := c;
    waits[issued].word := w;
    waits[issued].pred := pred;
    waits[issued].compare := compare;
    waits[issued].stamp := accepted;
    waits[issued].checked := false;
    waits[issued].word_seen := false;
    waits[issued].written := false;
    for v : value_t do
      waits[issued].seen[v] := v = memory[w];
    end;
    waits[issued].due := false;
    waits[issued].owed := false;
    waits[issued].first := NOT_YET;
    park_credit[c] := park_credit[c] - 1;
    zero_due[q] := true;
    zero_word[q] := w;
    busy[q] := true;
    issued := issued + 1;
  end;
end;

-- Atomic add of zero after every wait handshake: a release of the word as it is
ruleset q : queue_id do
  rule "parser adds zero"
    zero_due[q]
  ==>
  begin
    release(zero_word[q], memory[zero_word[q]]);
    zero_due[q] := false;
    undefine zero_word[q];
  end;
end;

-- Writes by other agents, the only releases that no wait precedes
ruleset w : word_id; v : value_t do
  rule "release handshake"
    written_by_others < RELEASES
  ==>
  begin
    release(w, v);
    written_by_others := written_by_others + 1;
  end;
end;

-- ============================================================================
-- Wait and release routers
-- ============================================================================

rule "router sends the oldest wait to the bank"
  exists i : wait_id do waits[i].phase = TRANSIT end
==>
var id : wait_id;
begin
  id := WAITS - 1;
  for i : wait_id do
    if waits[i].phase = TRANSIT & i < id then
      id := i;
    end;
  end;

  if in_park_queue(waits[id].channel) = SLOTS then
    error "park arrives with no free park slot";
  end;
  waits[id].phase := PARKED;
  park_queue[park_count] := id;
  park_count := park_count + 1;
  if FAULT != 4 then
    check_parks();
  end;
end;

rule "router sends the oldest release to the bank"
  sent < accepted & rel_credit > 0 & !hold()
==>
begin
  if sent - processed = RELQ_DEPTH then
    error "release arrives with a full release queue";
  end;
  rel_credit := rel_credit - 1;
  sent := sent + 1;
end;

-- ============================================================================
-- Bank
-- ============================================================================

ruleset p : park_index do
  rule "bank checks a park later"
    FAULT = 4
    & p < park_count
    & !waits[park_queue[p]].checked
    & waits[park_queue[p]].stamp <= processed
  ==>
  var id : wait_id;
  var r : release_count;
  begin
    id := park_queue[p];
    r := rrb_match(id);
    waits[id].checked := true;
    waits[id].word_seen := rrb_word_after(id);
    if r != LOG then
      remove_park(p);
      return_park_credit(id);
      push_wake(id, r);
    end;
  end;
end;

rule "bank appends the oldest park"
  park_count > 0 & waits[park_queue[0]].checked & entries_used() < ENTRIES
==>
var id : wait_id;
var w : word_id;
begin
  id := park_queue[0];
  w := waits[id].word;
  remove_park(0);
  return_park_credit(id);
  chain[w][chain_count[w]] := id;
  chain_count[w] := chain_count[w] + 1;
  waits[id].phase := CHAINED;
end;

-- A checked park that has seen a release to its word at or after its stamp, in a bank
-- with no free entry, is answered with a retry and gives its slot back
ruleset p : park_index do
  rule "bank answers a park with a retry"
    FAULT != 5
    & p < park_count
    & waits[park_queue[p]].checked
    & waits[park_queue[p]].word_seen
    & entries_used() = ENTRIES
  ==>
  var id : wait_id;
  begin
    id := park_queue[p];
    if !waits[id].written then
      error "retry before a release to its word was processed";
    end;
    if waits[id].owed then
      error "retry of a wait that a processed release satisfies";
    end;
    if waits[id].first != MISSED then
      error "retry of a wait that the first release to its word after it satisfies";
    end;
    remove_park(p);
    return_park_credit(id);
    waits[id].phase := RETRIED;
    wake_queue[wake_count] := id;
    wake_count := wake_count + 1;
  end;
end;

-- The walk wakes the chain in order, then the parks in queue order
rule "bank processes a release"
  processed < sent
==>
var r : release_id;
var w : word_id;
var keep : entry_count;
var kept : park_count_t;
var id : wait_id;
begin
  r := processed;
  w := log[r].word;

  -- RRB write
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
  processed := processed + 1;
  if rel_credit = RELQ_DEPTH then
    error "release credit above its limit";
  end;
  rel_credit := rel_credit + 1;

  for i : wait_id do
    if (waits[i].phase = TRANSIT | waits[i].phase = PARKED) & waits[i].word = w & waits[i].stamp <= r then
      waits[i].written := true;
      if satisfied(i, r) then
        waits[i].owed := true;
      end;
    end;
  end;

  -- chain walk
  keep := 0;
  for k : entry_index do
    if k < chain_count[w] then
      id := chain[w][k];
      if satisfied(id, r) then
        push_wake(id, r);
      else
        chain[w][keep] := id;
        keep := keep + 1;
      end;
    end;
  end;
  for k : entry_index do
    if k >= keep then
      undefine chain[w][k];
    end;
  end;
  chain_count[w] := keep;

  -- parks in the compared set
  kept := 0;
  for k : park_index do
    if k < park_count then
      id := park_queue[k];
      if waits[id].stamp <= r & satisfied(id, r) then
        return_park_credit(id);
        push_wake(id, r);
      else
        if waits[id].checked & waits[id].word = w then
          waits[id].word_seen := true;
        end;
        park_queue[kept] := id;
        kept := kept + 1;
      end;
    end;
  end;
  for k : park_index do
    if k >= kept then
      undefine park_queue[k];
    end;
  end;
  park_count := kept;

  if FAULT != 4 then
    check_parks();
  end;
end;

-- ============================================================================
-- Wake collector and wake port
-- ============================================================================

rule "wake handshake"
  wake_count > 0
==>
var id : wait_id;
var q : queue_id;
begin
  id := wake_queue[0];
  q := waits[id].queue;

  if !busy[q] then
    error "wake for a queue with no wait";
  end;
  if waits[id].phase = WOKEN then
    if !waits[id].seen[waits[id].value] then
      error "wake on a value that memory no longer held at the handshake";
    end;
    if !holds(waits[id].pred, waits[id].compare, waits[id].value) then
      error "wake with a false predicate";
    end;
  end;

  for k : wait_id do
    if k + 1 < wake_count then
      wake_queue[k] := wake_queue[k + 1];
    end;
  end;
  wake_count := wake_count - 1;
  undefine wake_queue[wake_count];
  if waits[id].phase = RETRIED then
    retried[q] := true;
  end;
  busy[q] := false;
  undefine waits[id];
  waits[id].phase := DONE;
end;

-- Other writers done and the engine empty, so every wait left stays parked. A queue
-- that could still wait while every wait port is closed is not idle, so a port that
-- never opens again shows as a deadlock.
rule "idle"
  written_by_others = RELEASES
  & (forall q : queue_id do !zero_due[q] end)
  & (issued = WAITS | (forall q : queue_id do busy[q] end) | (exists c : channel_id do park_credit[c] > 0 end))
  & drained() & wake_count = 0
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no missed wake"
  drained() -> forall i : wait_id do
    (waits[i].phase = PARKED | waits[i].phase = CHAINED) -> !waits[i].due
  end;

invariant "a queue has at most one wait in the engine"
  forall q : queue_id do
    forall i : wait_id do
      forall j : wait_id do
        (i != j & waits[i].phase != IDLE & waits[i].phase != DONE & waits[j].phase != IDLE & waits[j].phase != DONE)
          -> waits[i].queue != q | waits[j].queue != q
      end
    end
  end;

invariant "park slots are conserved"
  forall c : channel_id do
    park_credit[c] + in_transit(c) + in_park_queue(c) = SLOTS
  end;

invariant "release slots are conserved"
  rel_credit + (sent - processed) = RELQ_DEPTH;

invariant "entries are owned by one chain"
  entries_used() <= ENTRIES
  & forall i : wait_id do
      waits[i].phase = CHAINED ->
        (exists k : entry_index do k < chain_count[waits[i].word] & chain[waits[i].word][k] = i end)
    end;

cover "a bank full of waiters"
  entries_used() = ENTRIES;

cover "a full bank answers a wait with a retry"
  exists i : wait_id do waits[i].phase = RETRIED end;

cover "a resent wait is woken"
  exists i : wait_id do waits[i].phase = WOKEN & retried[waits[i].queue] end;
