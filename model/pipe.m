-- CONSTANTS

const
  HOST_COUNT: 2;
  BANK_COUNT: 2;                -- bank of a host is host mod BANK_COUNT
  LINE_COUNT: 2;
  CLASS_COUNT: 1;
  TRACKER_ENTRIES: 2;
  BISNP_ENTRIES: 2;
  FIFO_SLOTS: 2;
  BUFFER_SLOTS: 2;              -- write buffer per bank
  STATIC_CREDITS: 1;            -- per host and class
  POOL_CREDITS: 1;
  LIVE_LIMIT: 3;                -- ungranted requests in the partition

  -- P2 ignores a hit that P1 registered on an entry that has closed since.
  -- With false, P2 uses the hit vectors as P1 registered them.
  MASK_CLOSED_HITS: true;

  -- P1 and P2 compare with the BISnp entry being allocated in their cycle.
  -- With false, they compare with open entries only.
  ALLOCATION_COMPARE: true;

  -- A failed head squashes every younger read of its host in flight,
  -- including the read issued in the cycle of the failure. With false, only
  -- the read directly behind the head (in P1) is squashed.
  SQUASH_ALL_READS: true;

  LANE_CHOICES: HOST_COUNT * LINE_COUNT * CLASS_COUNT;
  CLOSE_EVENT: LINE_COUNT;
  FREE_EVENT: LINE_COUNT + BISNP_ENTRIES;
  NO_EVENT: LINE_COUNT + BISNP_ENTRIES + TRACKER_ENTRIES;
  RANK_LIMIT: FIFO_SLOTS + 1;   -- records and reservations, plus the P0 pair

-- TYPES

type
  host_t: 0..HOST_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  line_t: 0..LINE_COUNT - 1;
  class_t: 0..CLASS_COUNT - 1;
  tracker_t: 0..TRACKER_ENTRIES - 1;
  bisnp_t: 0..BISNP_ENTRIES - 1;
  slot_t: 0..FIFO_SLOTS - 1;
  fill_t: 0..FIFO_SLOTS;
  buffer_index_t: 0..BUFFER_SLOTS - 1;
  buffer_fill_t: 0..BUFFER_SLOTS;
  lane_t: 0..1;
  rank_t: 0..RANK_LIMIT;
  credit_t: 0..7;
  event_t: 0..NO_EVENT;

  -- a stage holds the lane pair, or one replay candidate per bank
  group_t: enum {EMPTY, LANES, REPLAYS};

  request_t: record
    valid: boolean;
    host: host_t;
    line: line_t;
    cls: class_t;
    rank: rank_t;               -- age among its host's ungranted requests
  end;

  match_stage_t: record
    group: group_t;
    slot: array[lane_t] of request_t;
  end;

  grant_stage_t: record
    group: group_t;
    slot: array[lane_t] of request_t;
    bisnp_hit: array[lane_t] of array[bisnp_t] of boolean;
    tracker_hit: array[lane_t] of array[tracker_t] of boolean;
  end;

  record_t: record
    line: line_t;
    cls: class_t;
    rank: rank_t;
  end;

  fifo_t: record
    count: fill_t;
    unwritten: fill_t;          -- youngest records still in the write buffer
    entry: array[slot_t] of record_t;
  end;

  buffer_t: record
    count: buffer_fill_t;
    host: array[buffer_index_t] of host_t;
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
    line: line_t;
    host: host_t;
    cls: class_t;
    pool: boolean;
  end;

  bisnp_entry_t: record
    valid: boolean;
    line: line_t;
  end;

  expected_t: record
    line: line_t;
    cls: class_t;
  end;

-- STATE

var
  p0: array[lane_t] of request_t;
  p1: match_stage_t;
  p2: grant_stage_t;
  fifo: array[host_t] of fifo_t;
  buffer: array[bank_t] of buffer_t;
  eligible: array[host_t] of boolean;
  blocker: array[host_t] of blocker_t;
  round_robin: array[bank_t] of host_t;
  tracker: array[tracker_t] of tracker_entry_t;
  bisnp: array[bisnp_t] of bisnp_entry_t;
  static_credit: array[host_t] of array[class_t] of credit_t;
  pool_credit: credit_t;

  -- req_ready of the coming cycle, worked out at the edge
  ready: boolean;

  -- each host's ungranted requests in acceptance order, for the checks only
  expected: array[host_t] of array[rank_t] of expected_t;
  expected_count: array[host_t] of 0..RANK_LIMIT + 1;
  live: 0..LIVE_LIMIT;           -- ungranted requests, all hosts

-- HELPERS

function bank_of(h: host_t): bank_t;
begin
  return h % BANK_COUNT;
end;

function next_host(h: host_t): host_t;
begin
  if h + BANK_COUNT < HOST_COUNT then
    return h + BANK_COUNT;
  else
    return bank_of(h);
  end;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.host;
  undefine r.line;
  undefine r.cls;
  undefine r.rank;
end;

procedure clear_blocker(h: host_t);
begin
  blocker[h].kind := NOTHING;
  undefine blocker[h].bisnp;
  undefine blocker[h].tracker;
  undefine blocker[h].cls;
end;

-- replay candidates of the host in P1 and P2, which are its oldest records
function in_flight(h: host_t): fill_t;
var
  n: fill_t;
begin
  n := 0;
  if p1.group = REPLAYS then
    if p1.slot[bank_of(h)].valid then
      if p1.slot[bank_of(h)].host = h then
        n := n + 1;
      end;
    end;
  end;
  if p2.group = REPLAYS then
    if p2.slot[bank_of(h)].valid then
      if p2.slot[bank_of(h)].host = h then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- host whose record the bank reads in this cycle, HOST_COUNT for none; a
-- full write buffer takes the port instead
function read_choice(b: bank_t): 0..HOST_COUNT;
var
  h: host_t;
  pick: 0..HOST_COUNT;
begin
  pick := HOST_COUNT;
  if buffer[b].count < BUFFER_SLOTS then
    h := round_robin[b];
    for k: host_t do
      if pick = HOST_COUNT & bank_of(h) = b & eligible[h] then
        if in_flight(h) + fifo[h].unwritten < fifo[h].count then
          pick := h;
        end;
      end;
      h := next_host(h);
    end;
  end;
  return pick;
end;

-- A pair leaves P0 when no replay read claims P1, no lane's host has an
-- eligible head, and each lane can reserve a FIFO slot and a buffer entry.
function p0_advances(read_any: boolean): boolean;
var
  reserved: array[host_t] of 0..6;
  buffered: array[bank_t] of 0..8;
  h: host_t;
begin
  if read_any | (!p0[0].valid & !p0[1].valid) then
    return false;
  end;
  for g: host_t do
    reserved[g] := fifo[g].count;
  end;
  for b: bank_t do
    buffered[b] := buffer[b].count;
  end;
  for l: lane_t do
    if p0[l].valid then
      h := p0[l].host;
      if fifo[h].count > 0 & eligible[h] then
        return false;
      end;
      reserved[h] := reserved[h] + 1;
      buffered[bank_of(h)] := buffered[bank_of(h)] + 1;
    end;
    if p1.group = LANES & p1.slot[l].valid then
      h := p1.slot[l].host;
      reserved[h] := reserved[h] + 1;
      buffered[bank_of(h)] := buffered[bank_of(h)] + 1;
    end;
    if p2.group = LANES & p2.slot[l].valid then
      h := p2.slot[l].host;
      reserved[h] := reserved[h] + 1;
      buffered[bank_of(h)] := buffered[bank_of(h)] + 1;
    end;
  end;
  for l: lane_t do
    if p0[l].valid then
      h := p0[l].host;
      if reserved[h] > FIFO_SLOTS | buffered[bank_of(h)] > BUFFER_SLOTS then
        return false;
      end;
    end;
  end;
  return true;
end;

function p0_free(): boolean;
var
  read_any: boolean;
begin
  if !p0[0].valid & !p0[1].valid then
    return true;
  end;
  read_any := false;
  for b: bank_t do
    if read_choice(b) < HOST_COUNT then
      read_any := true;
    end;
  end;
  return p0_advances(read_any);
end;

function drained(): boolean;
begin
  return !p0[0].valid & !p0[1].valid
       & p1.group = EMPTY
       & p2.group = EMPTY
       & (forall h: host_t do fifo[h].count = 0 end)
       & (forall e: tracker_t do !tracker[e].valid end)
       & (forall i: bisnp_t do !bisnp[i].valid end);
end;

function static_held(h: host_t; c: class_t): credit_t;
var
  n: credit_t;
begin
  n := 0;
  for e: tracker_t do
    if tracker[e].valid then
      if tracker[e].host = h & tracker[e].cls = c & !tracker[e].pool then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pool_held(): credit_t;
var
  n: credit_t;
begin
  n := 0;
  for e: tracker_t do
    if tracker[e].valid then
      if tracker[e].pool then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- GHOST ORDER

-- A grant of host h makes each younger request of h one step older.
procedure age_host(h: host_t);
begin
  for l: lane_t do
    if p0[l].valid then
      if p0[l].host = h then
        p0[l].rank := p0[l].rank - 1;
      end;
    end;
    if p1.slot[l].valid then
      if p1.slot[l].host = h then
        p1.slot[l].rank := p1.slot[l].rank - 1;
      end;
    end;
    if p2.slot[l].valid then
      if p2.slot[l].host = h then
        p2.slot[l].rank := p2.slot[l].rank - 1;
      end;
    end;
  end;
  for s: slot_t do
    if s < fifo[h].count then
      fifo[h].entry[s].rank := fifo[h].entry[s].rank - 1;
    end;
  end;
  for k: rank_t do
    if k + 1 < expected_count[h] then
      expected[h][k] := expected[h][k + 1];
    end;
  end;
  expected_count[h] := expected_count[h] - 1;
  undefine expected[h][expected_count[h]];
  live := live - 1;
end;

-- START

startstate
begin
  for l: lane_t do
    clear_request(p0[l]);
    clear_request(p1.slot[l]);
    clear_request(p2.slot[l]);
  end;
  p1.group := EMPTY;
  p2.group := EMPTY;
  undefine p2.bisnp_hit;
  undefine p2.tracker_hit;
  for h: host_t do
    fifo[h].count := 0;
    fifo[h].unwritten := 0;
    undefine fifo[h].entry;
    eligible[h] := false;
    clear_blocker(h);
    for c: class_t do
      static_credit[h][c] := STATIC_CREDITS;
    end;
    undefine expected[h];
    expected_count[h] := 0;
  end;
  for b: bank_t do
    buffer[b].count := 0;
    undefine buffer[b].host;
    round_robin[b] := b;
  end;
  for e: tracker_t do
    tracker[e].valid := false;
    undefine tracker[e].line;
    undefine tracker[e].host;
    undefine tracker[e].cls;
    undefine tracker[e].pool;
  end;
  for i: bisnp_t do
    bisnp[i].valid := false;
    undefine bisnp[i].line;
  end;
  pool_credit := POOL_CREDITS;
  ready := true;
  live := 0;
end;

-- CLOCK

-- One rule is one clock cycle. Its parameters are the inputs of the cycle.
-- A lane choice of LANE_CHOICES is no request. The event is a BISnp on line
-- event, a BIRsp closing entry event - CLOSE_EVENT, a completion of tracker
-- entry event - FREE_EVENT, or NO_EVENT.
ruleset lane0: 0..LANE_CHOICES;
        lane1: 0..LANE_CHOICES;
        event: event_t do
rule "clock"
  (lane0 = LANE_CHOICES | (ready & live < LIVE_LIMIT))
  & (lane1 = LANE_CHOICES | (lane0 < LANE_CHOICES & live + 1 < LIVE_LIMIT))
  & (event = NO_EVENT
     | (event < CLOSE_EVENT & exists i: bisnp_t do !bisnp[i].valid end)
     | (event >= CLOSE_EVENT & event < FREE_EVENT & bisnp[event - CLOSE_EVENT].valid)
     | (event >= FREE_EVENT & event < NO_EVENT & tracker[event - FREE_EVENT].valid))
==>
var
  reads: array[bank_t] of 0..HOST_COUNT;
  read_data: array[bank_t] of request_t;
  read_any: boolean;
  advance: boolean;
  snoop_valid: boolean;
  snoop_line: line_t;
  snoop_entry: bisnp_t;
  closed: 0..BISNP_ENTRIES;                 -- BISNP_ENTRIES for none
  freed: 0..TRACKER_ENTRIES;                -- TRACKER_ENTRIES for none
  count_at_start: array[host_t] of fill_t;
  buffer_at_start: array[bank_t] of buffer_fill_t;
  bisnp_hit: array[lane_t] of array[bisnp_t] of boolean;
  tracker_hit: array[lane_t] of array[tracker_t] of boolean;
  used: array[tracker_t] of boolean;
  granted: array[lane_t] of boolean;
  grant_entry: array[lane_t] of tracker_t;
  grant_line: array[lane_t] of line_t;
  grant_host: array[lane_t] of host_t;
  grant_class: array[lane_t] of class_t;
  grant_pool: array[lane_t] of boolean;
  rejected: array[host_t] of boolean;
  failed: array[host_t] of boolean;
  popped: array[host_t] of boolean;
  r: request_t;
  h: host_t;
  queued: boolean;
  held: blocker_t;
  e: tracker_t;
  found: boolean;
  choice: 0..LANE_CHOICES;
begin
  -- INPUTS

  snoop_valid := event < CLOSE_EVENT;
  undefine snoop_line;
  if snoop_valid then
    snoop_line := event;
  end;
  undefine snoop_entry;
  if snoop_valid then
    for i: bisnp_t do
      if isundefined(snoop_entry) & !bisnp[i].valid then
        snoop_entry := i;
      end;
    end;
  end;
  closed := BISNP_ENTRIES;
  freed := TRACKER_ENTRIES;
  if event >= CLOSE_EVENT & event < FREE_EVENT then
    closed := event - CLOSE_EVENT;
  elsif event >= FREE_EVENT & event < NO_EVENT then
    freed := event - FREE_EVENT;
  end;

  -- BANK PORTS: REPLAY READ, ELSE BUFFERED WRITE

  read_any := false;
  for b: bank_t do
    buffer_at_start[b] := buffer[b].count;
    reads[b] := read_choice(b);
    clear_request(read_data[b]);
    if reads[b] < HOST_COUNT then
      read_any := true;
      h := reads[b];
      assert in_flight(h) + fifo[h].unwritten < fifo[h].count
        "replay read of a record still in the write buffer";
      read_data[b].valid := true;
      read_data[b].host := h;
      read_data[b].line := fifo[h].entry[in_flight(h)].line;
      read_data[b].cls := fifo[h].entry[in_flight(h)].cls;
      read_data[b].rank := fifo[h].entry[in_flight(h)].rank;
    end;
  end;
  advance := p0_advances(read_any);
  for g: host_t do
    count_at_start[g] := fifo[g].count;
    rejected[g] := false;
    failed[g] := false;
    popped[g] := false;
  end;

  -- P1 MATCH, AGAINST THE TABLES OF THIS CYCLE

  for l: lane_t do
    undefine bisnp_hit[l];
    undefine tracker_hit[l];
    if p1.slot[l].valid then
      for i: bisnp_t do
        bisnp_hit[l][i] := (bisnp[i].valid & bisnp[i].line = p1.slot[l].line)
                         | (ALLOCATION_COMPARE & snoop_valid & snoop_entry = i & snoop_line = p1.slot[l].line);
      end;
      for j: tracker_t do
        tracker_hit[l][j] := tracker[j].valid & tracker[j].line = p1.slot[l].line;
      end;
    end;
  end;

  -- P2 GRANT

  for j: tracker_t do
    used[j] := tracker[j].valid;
  end;
  for l: lane_t do
    granted[l] := false;
    undefine grant_entry[l];
    undefine grant_line[l];
    undefine grant_host[l];
    undefine grant_class[l];
    undefine grant_pool[l];
    r := p2.slot[l];
    if r.valid then
      h := r.host;
      if p2.group = REPLAYS then
        assert fifo[h].count > 0 & fifo[h].entry[0].line = r.line & fifo[h].entry[0].rank = r.rank
          "replay of a record that is not its host's head";
      end;

      -- a host with records turns each new request into a record
      queued := p2.group = LANES & (count_at_start[h] > 0 | rejected[h]);

      held.kind := NOTHING;
      undefine held.bisnp;
      undefine held.tracker;
      undefine held.cls;
      if !queued then
        for i: bisnp_t do
          if held.kind = NOTHING & p2.bisnp_hit[l][i] & (bisnp[i].valid | !MASK_CLOSED_HITS) then
            held.kind := ON_BISNP;
            held.bisnp := i;
          end;
        end;
        if held.kind = NOTHING & ALLOCATION_COMPARE & snoop_valid & snoop_line = r.line then
          held.kind := ON_BISNP;
          held.bisnp := snoop_entry;
        end;
        for j: tracker_t do
          if held.kind = NOTHING & p2.tracker_hit[l][j] & (tracker[j].valid | !MASK_CLOSED_HITS) then
            held.kind := ON_TRACKER;
            held.tracker := j;
          end;
        end;
        if l = 1 & held.kind = NOTHING & granted[0] & grant_line[0] = r.line then
          held.kind := ON_TRACKER;
          held.tracker := grant_entry[0];
        end;
        if held.kind = NOTHING & (forall j: tracker_t do used[j] end) then
          held.kind := ON_FULL;
        end;
        if held.kind = NOTHING & static_credit[h][r.cls] = 0 & pool_credit = 0 then
          held.kind := ON_CREDIT;
          held.cls := r.cls;
        end;
      end;

      if !queued & held.kind = NOTHING then
        -- ownership and order, as the device sees the grant
        assert !(exists i: bisnp_t do bisnp[i].valid & bisnp[i].line = r.line end)
          "grant to a line with an open BISnp";
        assert !(snoop_valid & snoop_line = r.line)
          "grant to a line whose BISnp is accepted in the same cycle";
        assert !(exists j: tracker_t do tracker[j].valid & tracker[j].line = r.line end)
          "grant to a line with a grant awaiting completion";
        assert !(l = 1 & granted[0] & grant_line[0] = r.line)
          "two grants to one line in one cycle";
        assert r.rank = 0 "grant out of acceptance order";
        assert expected_count[h] > 0 & expected[h][0].line = r.line & expected[h][0].cls = r.cls
          "grant carries the fields of another request";

        found := false;
        for j: tracker_t do
          if !found & !used[j] then
            found := true;
            e := j;
          end;
        end;
        used[e] := true;
        granted[l] := true;
        grant_entry[l] := e;
        grant_line[l] := r.line;
        grant_host[l] := h;
        grant_class[l] := r.cls;
        if static_credit[h][r.cls] > 0 then
          static_credit[h][r.cls] := static_credit[h][r.cls] - 1;
          grant_pool[l] := false;
        else
          pool_credit := pool_credit - 1;
          grant_pool[l] := true;
        end;

        clear_request(p2.slot[l]);
        if p2.group = REPLAYS then
          for s: slot_t do
            if s + 1 < fifo[h].count then
              fifo[h].entry[s] := fifo[h].entry[s + 1];
            end;
          end;
          fifo[h].count := fifo[h].count - 1;
          undefine fifo[h].entry[fifo[h].count];
          popped[h] := true;
        end;
        age_host(h);
        if read_data[bank_of(h)].valid then
          if read_data[bank_of(h)].host = h then
            read_data[bank_of(h)].rank := read_data[bank_of(h)].rank - 1;
          end;
        end;

      elsif p2.group = LANES then
        -- the reject becomes a record in its FIFO slot and buffer entry
        assert fifo[h].count < FIFO_SLOTS "reject without a reserved FIFO slot";
        assert buffer[bank_of(h)].count < BUFFER_SLOTS "reject without a reserved buffer entry";
        fifo[h].entry[fifo[h].count].line := r.line;
        fifo[h].entry[fifo[h].count].cls := r.cls;
        fifo[h].entry[fifo[h].count].rank := r.rank;
        fifo[h].count := fifo[h].count + 1;
        fifo[h].unwritten := fifo[h].unwritten + 1;
        buffer[bank_of(h)].host[buffer[bank_of(h)].count] := h;
        buffer[bank_of(h)].count := buffer[bank_of(h)].count + 1;
        if !queued then
          blocker[h] := held;
          eligible[h] := false;
        end;
        rejected[h] := true;

      else
        -- a failed replay keeps its place and squashes the reads behind it
        blocker[h] := held;
        eligible[h] := false;
        failed[h] := true;
      end;
    end;
  end;

  -- P1 BYPASS OF THIS CYCLE'S GRANTS, AND SQUASH

  p2.group := p1.group;
  for l: lane_t do
    p2.slot[l] := p1.slot[l];
    if p1.slot[l].valid then
      for k: lane_t do
        if granted[k] then
          if grant_line[k] = p1.slot[l].line then
            tracker_hit[l][grant_entry[k]] := true;
          end;
        end;
      end;
      if p1.group = REPLAYS & failed[p1.slot[l].host] then
        clear_request(p2.slot[l]);
        undefine bisnp_hit[l];
        undefine tracker_hit[l];
      end;
    end;
  end;
  p2.bisnp_hit := bisnp_hit;
  p2.tracker_hit := tracker_hit;
  if !p2.slot[0].valid & !p2.slot[1].valid then
    p2.group := EMPTY;
  end;

  -- P1 LOAD: REPLAY READS FIRST, ELSE THE LANE PAIR

  if read_any then
    p1.group := REPLAYS;
    for b: bank_t do
      p1.slot[b] := read_data[b];
      if reads[b] < HOST_COUNT then
        round_robin[b] := next_host(reads[b]);
        if failed[reads[b]] & SQUASH_ALL_READS then
          clear_request(p1.slot[b]);
        end;
      end;
    end;
    for l: lane_t do
      if l >= BANK_COUNT then
        clear_request(p1.slot[l]);
      end;
    end;
    if !p1.slot[0].valid & !p1.slot[1].valid then
      p1.group := EMPTY;
    end;
  elsif advance then
    p1.group := LANES;
    p1.slot := p0;
    clear_request(p0[0]);
    clear_request(p0[1]);
  else
    p1.group := EMPTY;
    clear_request(p1.slot[0]);
    clear_request(p1.slot[1]);
  end;

  -- NEXT HEAD AFTER A GRANTED REPLAY

  for g: host_t do
    if popped[g] then
      clear_blocker(g);
      eligible[g] := fifo[g].count > 0;
    end;
  end;

  -- WAKE-UP ON THIS CYCLE'S CLOSE OR RETURN

  for g: host_t do
    if blocker[g].kind = ON_BISNP then
      if blocker[g].bisnp = closed then
        eligible[g] := true;
        clear_blocker(g);
      end;
    elsif freed < TRACKER_ENTRIES then
      if blocker[g].kind = ON_TRACKER then
        if blocker[g].tracker = freed then
          eligible[g] := true;
          clear_blocker(g);
        end;
      elsif blocker[g].kind = ON_FULL then
        eligible[g] := true;
        clear_blocker(g);
      elsif blocker[g].kind = ON_CREDIT then
        if tracker[freed].pool
           | (tracker[freed].host = g & tracker[freed].cls = blocker[g].cls) then
          eligible[g] := true;
          clear_blocker(g);
        end;
      end;
    end;
  end;

  -- TABLES AT THE EDGE

  if freed < TRACKER_ENTRIES then
    if tracker[freed].pool then
      pool_credit := pool_credit + 1;
    else
      static_credit[tracker[freed].host][tracker[freed].cls]
        := static_credit[tracker[freed].host][tracker[freed].cls] + 1;
    end;
    tracker[freed].valid := false;
    undefine tracker[freed].line;
    undefine tracker[freed].host;
    undefine tracker[freed].cls;
    undefine tracker[freed].pool;
  end;
  for l: lane_t do
    if granted[l] then
      tracker[grant_entry[l]].valid := true;
      tracker[grant_entry[l]].line := grant_line[l];
      tracker[grant_entry[l]].host := grant_host[l];
      tracker[grant_entry[l]].cls := grant_class[l];
      tracker[grant_entry[l]].pool := grant_pool[l];
    end;
  end;
  if closed < BISNP_ENTRIES then
    bisnp[closed].valid := false;
    undefine bisnp[closed].line;
  end;
  if snoop_valid then
    bisnp[snoop_entry].valid := true;
    bisnp[snoop_entry].line := snoop_line;
  end;
  for b: bank_t do
    if reads[b] = HOST_COUNT & buffer_at_start[b] > 0 then
      h := buffer[b].host[0];
      fifo[h].unwritten := fifo[h].unwritten - 1;
      for s: buffer_index_t do
        if s + 1 < buffer[b].count then
          buffer[b].host[s] := buffer[b].host[s + 1];
        end;
      end;
      buffer[b].count := buffer[b].count - 1;
      undefine buffer[b].host[buffer[b].count];
    end;
  end;

  -- A hit on an entry that closed at this edge can never count in P2 when
  -- P2 masks closed entries, so it is dropped to keep states canonical.
  if MASK_CLOSED_HITS then
    for l: lane_t do
      if p2.slot[l].valid then
        for i: bisnp_t do
          p2.bisnp_hit[l][i] := p2.bisnp_hit[l][i] & bisnp[i].valid;
        end;
        for j: tracker_t do
          p2.tracker_hit[l][j] := p2.tracker_hit[l][j] & tracker[j].valid;
        end;
      end;
    end;
  end;

  -- NEW PAIR INTO P0

  for l: lane_t do
    if l = 0 then
      choice := lane0;
    else
      choice := lane1;
    end;
    if choice < LANE_CHOICES then
      assert !p0[l].valid "request taken while P0 is full";
      h := choice % HOST_COUNT;
      p0[l].valid := true;
      p0[l].host := h;
      p0[l].line := (choice / HOST_COUNT) % LINE_COUNT;
      p0[l].cls := choice / (HOST_COUNT * LINE_COUNT);
      p0[l].rank := expected_count[h];
      expected[h][expected_count[h]].line := p0[l].line;
      expected[h][expected_count[h]].cls := p0[l].cls;
      expected_count[h] := expected_count[h] + 1;
      live := live + 1;
    end;
  end;
  ready := p0_free();
end;
end;

-- PROPERTIES

invariant "credits are conserved"
  pool_credit + pool_held() = POOL_CREDITS
  & forall h: host_t do
      forall c: class_t do
        static_credit[h][c] + static_held(h, c) = STATIC_CREDITS
      end
    end;

invariant "a head waits for something"
  forall h: host_t do
    fifo[h].count > 0 -> (eligible[h] | blocker[h].kind != NOTHING)
  end;

-- Nothing is open, in flight, buffered or eligible, so no event is left
-- that could wake a record.
invariant "quiescent implies empty"
  ((forall e: tracker_t do !tracker[e].valid end)
   & (forall i: bisnp_t do !bisnp[i].valid end)
   & !p0[0].valid & !p0[1].valid
   & p1.group = EMPTY
   & p2.group = EMPTY
   & (forall b: bank_t do buffer[b].count = 0 end)
   & (forall h: host_t do !eligible[h] end))
  -> (forall h: host_t do fifo[h].count = 0 end);

liveness "every request can be granted"
  drained();
