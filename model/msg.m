-- CONSTANTS

const
  HOST_COUNT: 2;
  LINE_COUNT: 2;
  TAG_COUNT: 2;                 -- outstanding requests per host
  FIFO_SLOTS: 2;
  TRACKER_ENTRIES: 2;
  BISNP_ENTRIES: 2;
  DEVICE_BI_TAGS: 2;
  BISNP_QUEUE_SLOTS: 1;         -- partition to top
  BISNP_CREDITS: 1;             -- per host, at the top
  BIRSP_SLOTS: 1;               -- per host, at the top
  STATIC_READ: 1;
  STATIC_OTHER: 0;
  POOL_CREDITS: 1;

  -- Credit wake-up of a waiting head. With false, a credit return wakes the
  -- heads waiting for its class. With true, a return to the pool wakes every
  -- head waiting for a credit, and a return to a static counter wakes the
  -- head of that host and class.
  POOL_WAKES_ALL: true;

-- TYPES

type
  host_t: scalarset(HOST_COUNT);
  line_t: scalarset(LINE_COUNT);
  tag_t: scalarset(TAG_COUNT);
  devtag_t: scalarset(DEVICE_BI_TAGS);
  class_t: enum {READ, OTHER};
  tracker_t: 0..TRACKER_ENTRIES - 1;
  bisnp_t: 0..BISNP_ENTRIES - 1;
  slot_t: 0..FIFO_SLOTS - 1;
  fill_t: 0..FIFO_SLOTS;
  queue_index_t: 0..BISNP_QUEUE_SLOTS - 1;
  queue_fill_t: 0..BISNP_QUEUE_SLOTS;
  snoop_t: 0..BISNP_CREDITS - 1;
  birsp_slot_t: 0..BIRSP_SLOTS - 1;
  order_index_t: 0..TAG_COUNT - 1;
  order_fill_t: 0..TAG_COUNT;
  count_t: 0..15;

  request_state_t: enum {IDLE, WAITING, GRANTED};

  request_t: record
    state: request_state_t;
    line: line_t;
    cls: class_t;
  end;

  record_t: record
    tag: tag_t;
    line: line_t;
    cls: class_t;
  end;

  fifo_t: record
    count: fill_t;
    entry: array[slot_t] of record_t;
  end;

  blocker_kind_t: enum {NOTHING, ON_BISNP, ON_TRACKER, ON_FULL, ON_CREDIT};

  blocker_t: record
    kind: blocker_kind_t;
    bisnp: bisnp_t;
    tracker: tracker_t;
    cls: class_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    host: host_t;
    tag: tag_t;
    line: line_t;
    cls: class_t;
    pool: boolean;
  end;

  bisnp_entry_t: record
    valid: boolean;
    line: line_t;
    host: host_t;
    devtag: devtag_t;
  end;

  device_bisnp_state_t: enum {UNUSED, OPEN};

  device_bisnp_t: record
    state: device_bisnp_state_t;
    line: line_t;
    host: host_t;
  end;

  snoop_entry_t: record
    valid: boolean;
    index: bisnp_t;
  end;

-- STATE

var
  -- hosts
  request: array[host_t] of array[tag_t] of request_t;
  credit_used: array[host_t] of array[class_t] of count_t;
  snoop: array[host_t] of array[snoop_t] of snoop_entry_t;
  birsp: array[host_t] of array[birsp_slot_t] of snoop_entry_t;

  -- top
  bisnp_queue: array[queue_index_t] of bisnp_t;
  bisnp_queue_count: queue_fill_t;
  top_bisnp_credit: array[host_t] of 0..BISNP_CREDITS;

  -- partition
  tracker: array[tracker_t] of tracker_entry_t;
  bisnp: array[bisnp_t] of bisnp_entry_t;
  static_credit: array[host_t] of array[class_t] of count_t;
  pool_credit: count_t;
  fifo: array[host_t] of fifo_t;
  blocker: array[host_t] of blocker_t;
  eligible: array[host_t] of boolean;

  -- device
  device_bisnp: array[devtag_t] of device_bisnp_t;

  -- order of acceptance, kept for the checks only
  order: array[host_t] of array[order_index_t] of tag_t;
  order_count: array[host_t] of order_fill_t;

  -- set once the environment stops offering requests and BISnps
  quiet: boolean;

-- HELPERS

function static_limit(c: class_t): count_t;
begin
  if c = READ then
    return STATIC_READ;
  else
    return STATIC_OTHER;
  end;
end;

function static_held(h: host_t; c: class_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: tracker_t do
    if tracker[e].valid & tracker[e].host = h & tracker[e].cls = c & !tracker[e].pool then
      n := n + 1;
    end;
  end;
  return n;
end;

function pool_held(): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: tracker_t do
    if tracker[e].valid & tracker[e].pool then
      n := n + 1;
    end;
  end;
  return n;
end;

function requests_open(h: host_t; c: class_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for t: tag_t do
    if request[h][t].state != IDLE & request[h][t].cls = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function partition_empty(): boolean;
begin
  return (forall h: host_t do
            fifo[h].count = 0
          end)
       & (forall e: tracker_t do
            !tracker[e].valid
          end)
       & (forall i: bisnp_t do
            !bisnp[i].valid
          end);
end;

function all_done(): boolean;
begin
  return partition_empty()
       & (forall h: host_t do
            (forall t: tag_t do
               request[h][t].state = IDLE
             end)
          & (forall k: snoop_t do
               !snoop[h][k].valid
             end)
          & (forall k: birsp_slot_t do
               !birsp[h][k].valid
             end)
        end)
       & bisnp_queue_count = 0
       & (forall d: devtag_t do
            device_bisnp[d].state = UNUSED
          end);
end;

procedure clear_blocker(h: host_t);
begin
  blocker[h].kind := NOTHING;
  undefine blocker[h].bisnp;
  undefine blocker[h].tracker;
  undefine blocker[h].cls;
end;

procedure wake(h: host_t);
begin
  eligible[h] := true;
  clear_blocker(h);
end;

procedure push_record(h: host_t; r: record_t);
begin
  assert fifo[h].count < FIFO_SLOTS "retry FIFO overflow";
  fifo[h].entry[fifo[h].count] := r;
  fifo[h].count := fifo[h].count + 1;
end;

procedure pop_record(h: host_t);
begin
  for s: slot_t do
    if s + 1 < fifo[h].count then
      fifo[h].entry[s] := fifo[h].entry[s + 1];
    end;
  end;
  fifo[h].count := fifo[h].count - 1;
  undefine fifo[h].entry[fifo[h].count];
end;

-- GRANT CHECK

-- Conflicts first, then a free tracker entry, then a credit. The first
-- failing resource is stored as the head's blocker.
procedure find_blocker(h: host_t; r: record_t; var b: blocker_t);
var
  found: boolean;
begin
  b.kind := NOTHING;
  undefine b.bisnp;
  undefine b.tracker;
  undefine b.cls;

  found := false;
  for i: bisnp_t do
    if !found & bisnp[i].valid & bisnp[i].line = r.line then
      b.kind := ON_BISNP;
      b.bisnp := i;
      found := true;
    end;
  end;
  for e: tracker_t do
    if !found & tracker[e].valid & tracker[e].line = r.line then
      b.kind := ON_TRACKER;
      b.tracker := e;
      found := true;
    end;
  end;
  if !found & (forall e: tracker_t do tracker[e].valid end) then
    b.kind := ON_FULL;
    found := true;
  end;
  if !found & static_credit[h][r.cls] = 0 & pool_credit = 0 then
    b.kind := ON_CREDIT;
    b.cls := r.cls;
  end;
end;

procedure grant(h: host_t; r: record_t);
var
  found: boolean;
begin
  -- DEVICE VIEW
  assert request[h][r.tag].state = WAITING "grant of a request that is not waiting";
  assert request[h][r.tag].line = r.line & request[h][r.tag].cls = r.cls
    "grant carries fields of another request";
  assert order_count[h] > 0 & order[h][0] = r.tag "grant out of acceptance order";
  assert !(exists g: host_t do
             exists t: tag_t do
               request[g][t].state = GRANTED & request[g][t].line = r.line
             end
           end) "grant to a line with a grant awaiting completion";
  assert !(exists d: devtag_t do
             device_bisnp[d].state = OPEN & device_bisnp[d].line = r.line
           end) "grant to a line with an open BISnp";

  request[h][r.tag].state := GRANTED;
  for k: order_index_t do
    if k + 1 < order_count[h] then
      order[h][k] := order[h][k + 1];
    end;
  end;
  order_count[h] := order_count[h] - 1;
  undefine order[h][order_count[h]];

  -- TRACKER AND CREDIT
  found := false;
  for e: tracker_t do
    if !found & !tracker[e].valid then
      found := true;
      tracker[e].valid := true;
      tracker[e].host := h;
      tracker[e].tag := r.tag;
      tracker[e].line := r.line;
      tracker[e].cls := r.cls;
      if static_credit[h][r.cls] > 0 then
        static_credit[h][r.cls] := static_credit[h][r.cls] - 1;
        tracker[e].pool := false;
      else
        assert pool_credit > 0 "grant without credit";
        pool_credit := pool_credit - 1;
        tracker[e].pool := true;
      end;
    end;
  end;
  assert found "grant without a tracker entry";
end;

-- START

startstate
begin
  for h: host_t do
    for t: tag_t do
      request[h][t].state := IDLE;
      undefine request[h][t].line;
      undefine request[h][t].cls;
    end;
    for c: class_t do
      credit_used[h][c] := 0;
      static_credit[h][c] := static_limit(c);
    end;
    for k: snoop_t do
      snoop[h][k].valid := false;
      undefine snoop[h][k].index;
    end;
    for k: birsp_slot_t do
      birsp[h][k].valid := false;
      undefine birsp[h][k].index;
    end;
    top_bisnp_credit[h] := BISNP_CREDITS;
    fifo[h].count := 0;
    undefine fifo[h].entry;
    clear_blocker(h);
    eligible[h] := false;
    undefine order[h];
    order_count[h] := 0;
  end;
  undefine bisnp_queue;
  bisnp_queue_count := 0;
  for e: tracker_t do
    tracker[e].valid := false;
    undefine tracker[e].host;
    undefine tracker[e].tag;
    undefine tracker[e].line;
    undefine tracker[e].cls;
    undefine tracker[e].pool;
  end;
  for i: bisnp_t do
    bisnp[i].valid := false;
    undefine bisnp[i].line;
    undefine bisnp[i].host;
    undefine bisnp[i].devtag;
  end;
  pool_credit := POOL_CREDITS;
  for d: devtag_t do
    device_bisnp[d].state := UNUSED;
    undefine device_bisnp[d].line;
    undefine device_bisnp[d].host;
  end;
  quiet := false;
end;

-- HOSTS

-- A request is taken by P0 in the step that sends it, because the spine
-- keeps order and holds no state that the partition reads.
ruleset h: host_t; t: tag_t; l: line_t; c: class_t do
  rule "host sends a request"
    !quiet
    & request[h][t].state = IDLE
    & fifo[h].count < FIFO_SLOTS
  ==>
  var
    r: record_t;
    b: blocker_t;
  begin
    request[h][t].state := WAITING;
    request[h][t].line := l;
    request[h][t].cls := c;
    credit_used[h][c] := credit_used[h][c] + 1;
    order[h][order_count[h]] := t;
    order_count[h] := order_count[h] + 1;

    r.tag := t;
    r.line := l;
    r.cls := c;
    if fifo[h].count > 0 then
      push_record(h, r);
    else
      find_blocker(h, r, b);
      if b.kind = NOTHING then
        grant(h, r);
      else
        push_record(h, r);
        blocker[h] := b;
        eligible[h] := false;
      end;
    end;
  end;
end;

ruleset h: host_t; k: snoop_t; j: birsp_slot_t do
  rule "host answers a BISnp"
    snoop[h][k].valid & !birsp[h][j].valid
  ==>
  begin
    birsp[h][j] := snoop[h][k];
    snoop[h][k].valid := false;
    undefine snoop[h][k].index;
    top_bisnp_credit[h] := top_bisnp_credit[h] + 1;
  end;
end;

-- TOP

rule "top sends a BISnp to its host"
  bisnp_queue_count > 0
  & top_bisnp_credit[bisnp[bisnp_queue[0]].host] > 0
==>
var
  h: host_t;
  placed: boolean;
begin
  assert bisnp[bisnp_queue[0]].valid "BISnp queued for a closed entry";
  h := bisnp[bisnp_queue[0]].host;
  top_bisnp_credit[h] := top_bisnp_credit[h] - 1;
  placed := false;
  for k: snoop_t do
    if !placed & !snoop[h][k].valid then
      snoop[h][k].valid := true;
      snoop[h][k].index := bisnp_queue[0];
      placed := true;
    end;
  end;
  assert placed "BISnp sent to a host without a credit";
  for k: queue_index_t do
    if k + 1 < bisnp_queue_count then
      bisnp_queue[k] := bisnp_queue[k + 1];
    end;
  end;
  bisnp_queue_count := bisnp_queue_count - 1;
  undefine bisnp_queue[bisnp_queue_count];
end;

-- PARTITION

ruleset h: host_t do
  rule "partition replays a head"
    eligible[h] & fifo[h].count > 0
  ==>
  var
    b: blocker_t;
  begin
    find_blocker(h, fifo[h].entry[0], b);
    if b.kind = NOTHING then
      grant(h, fifo[h].entry[0]);
      pop_record(h);
      clear_blocker(h);
      eligible[h] := fifo[h].count > 0;
    else
      blocker[h] := b;
      eligible[h] := false;
    end;
  end;
end;

ruleset h: host_t; t: tag_t do
  rule "partition takes a completion"
    request[h][t].state = GRANTED
  ==>
  var
    e: tracker_t;
    matches: count_t;
  begin
    matches := 0;
    for k: tracker_t do
      if tracker[k].valid & tracker[k].host = h & tracker[k].tag = t then
        matches := matches + 1;
        e := k;
      end;
    end;
    assert matches = 1 "completion that matches no single tracker entry";

    if tracker[e].pool then
      pool_credit := pool_credit + 1;
    else
      static_credit[h][tracker[e].cls] := static_credit[h][tracker[e].cls] + 1;
    end;

    -- wake-up
    for g: host_t do
      if blocker[g].kind = ON_TRACKER then
        if blocker[g].tracker = e then
          wake(g);
        end;
      elsif blocker[g].kind = ON_FULL then
        wake(g);
      elsif blocker[g].kind = ON_CREDIT then
        if POOL_WAKES_ALL then
          if tracker[e].pool | (g = h & blocker[g].cls = tracker[e].cls) then
            wake(g);
          end;
        elsif blocker[g].cls = tracker[e].cls then
          wake(g);
        end;
      end;
    end;

    -- credit return, summed at the top and seen by the host
    assert credit_used[h][tracker[e].cls] > 0 "credit return the host did not expect";
    credit_used[h][tracker[e].cls] := credit_used[h][tracker[e].cls] - 1;
    request[h][t].state := IDLE;
    undefine request[h][t].line;
    undefine request[h][t].cls;
    tracker[e].valid := false;
    undefine tracker[e].host;
    undefine tracker[e].tag;
    undefine tracker[e].line;
    undefine tracker[e].cls;
    undefine tracker[e].pool;
  end;
end;

ruleset h: host_t; j: birsp_slot_t do
  rule "partition accepts a BIRsp"
    birsp[h][j].valid
  ==>
  var
    i: bisnp_t;
    d: devtag_t;
  begin
    i := birsp[h][j].index;
    assert bisnp[i].valid & bisnp[i].host = h "BIRsp for a BISnp entry that is not open";
    for g: host_t do
      if blocker[g].kind = ON_BISNP & blocker[g].bisnp = i then
        wake(g);
      end;
    end;

    -- forwarded to the device with its own tag
    d := bisnp[i].devtag;
    assert device_bisnp[d].state = OPEN & device_bisnp[d].host = h
      "BIRsp the device did not expect";
    device_bisnp[d].state := UNUSED;
    undefine device_bisnp[d].line;
    undefine device_bisnp[d].host;

    bisnp[i].valid := false;
    undefine bisnp[i].line;
    undefine bisnp[i].host;
    undefine bisnp[i].devtag;
    birsp[h][j].valid := false;
    undefine birsp[h][j].index;
  end;
end;

-- DEVICE

-- The device offers a BISnp only while dev_bisnp_ready is 1, so the offer
-- and the acceptance are one step.
ruleset d: devtag_t; l: line_t; h: host_t do
  rule "device sends a BISnp"
    !quiet
    & device_bisnp[d].state = UNUSED
    & (exists i: bisnp_t do !bisnp[i].valid end)
    & bisnp_queue_count < BISNP_QUEUE_SLOTS
  ==>
  var
    placed: boolean;
  begin
    device_bisnp[d].state := OPEN;
    device_bisnp[d].line := l;
    device_bisnp[d].host := h;

    placed := false;
    for i: bisnp_t do
      if !placed & !bisnp[i].valid then
        placed := true;
        bisnp[i].valid := true;
        bisnp[i].line := l;
        bisnp[i].host := h;
        bisnp[i].devtag := d;
        bisnp_queue[bisnp_queue_count] := i;
        bisnp_queue_count := bisnp_queue_count + 1;
      end;
    end;
  end;
end;

-- ENVIRONMENT

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

-- Keeps the drained state from counting as stuck.
rule "idle"
  quiet & all_done()
==>
begin
end;

-- PROPERTIES

invariant "static credits are conserved"
  forall h: host_t do
    forall c: class_t do
      static_credit[h][c] + static_held(h, c) = static_limit(c)
    end
  end;

invariant "pool credits are conserved"
  pool_credit + pool_held() = POOL_CREDITS;

invariant "host credits match open requests"
  forall h: host_t do
    forall c: class_t do
      credit_used[h][c] = requests_open(h, c)
    end
  end;

invariant "every waiting request is a record"
  forall h: host_t do
    fifo[h].count = order_count[h]
    & forall k: slot_t do
        k < fifo[h].count -> fifo[h].entry[k].tag = order[h][k]
      end
  end;

invariant "a head waits for something"
  forall h: host_t do
    fifo[h].count > 0 -> (eligible[h] | blocker[h].kind != NOTHING)
  end;

-- Nothing is open, queued or eligible, so no event can wake a record.
invariant "quiescent implies empty"
  ((forall e: tracker_t do !tracker[e].valid end)
   & (forall i: bisnp_t do !bisnp[i].valid end)
   & (forall h: host_t do !eligible[h] end))
  -> (forall h: host_t do fifo[h].count = 0 end);
