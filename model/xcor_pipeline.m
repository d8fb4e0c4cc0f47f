-- Piave-XCOR pipeline model

-- One queue pair with two command IDs and two R_Keys drives a PSN table of two
-- entries, an R_Key map of two sets of two ways and an exchange table of one
-- set of two ways, with at most DESCRIPTOR_BUDGET descriptors and AGER_BUDGET
-- ager visits in a run. The release queue has the entries of the RTL (eleven
-- from release 3.3, eight before), and a free that would overflow it is an
-- error. READ requests, PSNs ahead of
-- a gap, full exchange sets, the record FIFO and its credits, and the age test
-- are left out, so a visit to an open way always retires it.

-- For release 1.1, AGER_QUIET gives the ager's new visit rule (false gives
-- release 1.0), a free waits a clock in its S8 register before it joins the
-- release queue, and a cancelled entry stays queued until it is popped, as in
-- the RTL. The shared mark is gone: a command that meets another command ID's
-- entry writes nothing and opens with no_map, and data goes to the owner.

-- For release 3.1, the merge pauses at PAUSE_THRESHOLD queued frees (2 gives
-- releases 1.0 to 3.0). The bound of the interface specification (section
-- Merge) is checked in the form that holds for any threshold: the queue count
-- plus the commands that may still insert between the merge and the map write
-- (S1 to S5) stays within PAUSE_THRESHOLD + INSERT_STAGES. No insert may cancel
-- a live free in entry PAUSE_THRESHOLD + 4 (counted from 0) or beyond. The
-- last entry fills in the clock of the last insert behind the merge, so an
-- insert that meets the free joining the queue in its own clock is an error
-- here, where the RTL would cancel it.

-- For release 3.3, the queue holds eleven frees and the merge pauses at six,
-- and SPARE_WAY_FIRST makes a command insert into the lowest
-- free way of its set whose way no live queued free and no free at S8 names,
-- in whatever set, and into the lowest free way only where every free way is
-- named. The queue still writes only its head, so an insert into a named way
-- still holds it. The way is not visible at the ports, so a command carries
-- the ways named at S4 and the reference makes its own choice with them.
-- PAUSE_FREE makes a pause on the release queue an error.

-- At this size each R_Key has a map set of its own, so a set holds at most
-- one live entry. Under releases 1.0 to 3.1 the queue holds at most two frees
-- (QUEUE_REACH) under either threshold, and at FORWARD_DEPTH 3 only its head
-- is ever cancelled. Under release 3.1 the sum of the bound reaches 4 against
-- 8, the pause is never taken, and the checks also pass with the pause of
-- release 3.0 removed. Under release 3.3 no insert takes a named way here, so
-- the queue holds one free at most.

-- With every R_Key in map set 0 (rkey_t a subrange and set_of returning 0),
-- both ways of the set can hold entries. A command whose only free way is
-- named then holds a live head, and under release 3.3 the queue holds two
-- frees, but four descriptors never bring it to three. Two such commands in
-- a row into other sets, each finding its one free way named by the same live
-- head, need more sets and frees than any setting here has.

-- With OPEN_AT_START, three ways, three command IDs, four R_Keys, no WRITEs
-- and gaps of one clock, an insert into an empty set can hold a live head, and
-- the queue fills a third entry. The pause of release 3.1 is then taken for
-- one clock, and a full run passes with at most three frees, but it takes over
-- seven minutes on four threads, so make model only checks that the third
-- entry fills. With the pause of release 3.0 the same setting holds the merge
-- for two clocks in a row. Under release 3.3 the head is never held there, the
-- queue holds one free at most and the merge never pauses, but the full run
-- also takes about seven minutes, so make model runs it with three
-- descriptors and, apart, with four and no ager visit. Neither cut fills a
-- third entry under release 3.1. In every setting the bound and the cancel
-- limit are checked well short of where they bind.

const
  FORWARD_DEPTH : 3;

  -- one-clock merge hold below FORWARD_DEPTH 3
  HAZARD_HOLD : false;
  HOLDING : HAZARD_HOLD & FORWARD_DEPTH < 3;

  -- rules the plan leaves open, each false reproduces its finding
  AGER_GUARD : true;
  DROP_SUPERSEDED_FREE : true;
  KEPT_ENTRY_NEEDS_OWNER : true;

  -- ager of release 1.1, false gives the rule of release 1.0
  AGER_QUIET : true;

  -- clocks after its write that a free still hides its way from lookups
  RELEASE_SPAN : 2;

  -- queue count at which the merge pauses, 3 in releases 3.1 and 3.2, 2 before
  PAUSE_THRESHOLD : 6;

  -- insert into a way that no queued free names, false before release 3.3
  SPARE_WAY_FIRST : true;

  -- no pause on the release queue, checked from release 3.3
  PAUSE_FREE : true;

  -- slots from the merge register to the map write (S1 to S5)
  INSERT_STAGES : 5;

  -- descriptor stream, from swept tables or behind one open exchange per command ID
  DESCRIPTOR_BUDGET : 4;
  OPEN_AT_START : false;
  OFFER_WRITES : true;
  AGER_BUDGET : 1;
  LONGEST_GAP : 6;

  -- clocks that a held descriptor, a pause or the last drain may take
  HOLD_LIMIT : 8;
  PAUSE_LIMIT : 1;
  DRAIN_LIMIT : 16;

  -- table sizes
  PSN_SPACE : 4;
  PSN_WINDOW : 1;
  PSN_REWIND : 1;
  WAYS : 2;
  CID_COUNT : 2;
  RKEY_COUNT : 2;
  QUEUE_SIZE : 11;

  -- most frees that the release queue holds at this size, 2 before release 3.3
  QUEUE_REACH : 1;
  BYTES_MAX : 2;

type
  cid_t : scalarset(CID_COUNT);

  -- R_Key r hashes to map set r
  rkey_t : scalarset(RKEY_COUNT);
  way_t : 0..WAYS - 1;
  way_mask_t : array [way_t] of boolean;
  psn_t : 0..PSN_SPACE - 1;
  mark_t : 1..PSN_WINDOW;
  bytes_t : 0..BYTES_MAX;
  depth_t : 1..FORWARD_DEPTH;
  stage_t : 1..8;
  queue_index_t : 0..QUEUE_SIZE - 1;
  queue_count_t : 0..QUEUE_SIZE;
  span_t : 1..RELEASE_SPAN;

  dir_t : enum { I2T, T2I };
  kind_t : enum { Bubble, Command, Data, Completion, Ager };
  verdict_t : enum { Accept, Ahead, Duplicate, Resync };

  psn_entry_t : record
    learned : boolean;
    expected : psn_t;
    marks : array [mark_t] of boolean;
  end;

  map_entry_t : record
    valid : boolean;
    rkey : rkey_t;
    cid : cid_t;
  end;

  location_t : record
    set : rkey_t;
    way : way_t;
  end;

  exchange_t : record
    valid : boolean;
    cid : cid_t;
    owns : boolean;
    location : location_t;
    no_map : boolean;
    data_seen : boolean;
    bytes : bytes_t;
  end;

  map_ways_t : array [way_t] of map_entry_t;
  exchange_ways_t : array [way_t] of exchange_t;

  -- S4 map decision
  map_result_t : record
    write : boolean;
    insert : boolean;
    way : way_t;
    value : map_entry_t;
    owned : boolean;
    location : way_t;
    no_map : boolean;
    hit : boolean;
  end;

  -- S7 exchange decision
  exchange_result_t : record
    write : boolean;
    way : way_t;
    value : exchange_t;
    free : boolean;
    free_location : location_t;
    emit : boolean;
    record_cid : cid_t;
    record_bytes : bytes_t;
    record_no_map : boolean;
    record_data : boolean;
    record_aged : boolean;
  end;

  slot_t : record
    kind : kind_t;
    cid : cid_t;
    rkey : rkey_t;
    psn : psn_t;
    psn_read : psn_entry_t;
    map_read : map_ways_t;
    accept : boolean;
    psn_value : psn_entry_t;
    map : map_result_t;
    queue_ways : way_mask_t;
    ager_way : way_t;
    exchange_read : exchange_ways_t;
    exchange : exchange_result_t;
  end;

  psn_write_t : record
    valid : boolean;
    dir : dir_t;
    value : psn_entry_t;
  end;

  map_write_t : record
    valid : boolean;
    insert : boolean;
    location : location_t;
    value : map_entry_t;
  end;

  exchange_write_t : record
    valid : boolean;
    way : way_t;
    value : exchange_t;
  end;

  free_t : record
    valid : boolean;
    location : location_t;
  end;

  -- ager is a ghost: the free comes from an ager retirement
  arrival_t : record
    valid : boolean;
    location : location_t;
    ager : boolean;
  end;

  queued_t : record
    location : location_t;
    live : boolean;
    ager : boolean;
  end;

var
  stage : array [stage_t] of slot_t;
  head : slot_t;

  psn_memory : array [dir_t] of psn_entry_t;
  map_memory : array [rkey_t] of map_ways_t;
  exchange_memory : exchange_ways_t;

  -- index k holds the write presented k clocks ago
  psn_history : array [depth_t] of psn_write_t;
  map_history : array [depth_t] of map_write_t;
  exchange_history : array [depth_t] of exchange_write_t;

  -- frees arrive at S8 and join the queue on the next edge
  arriving : arrival_t;
  release_queue : array [queue_index_t] of queued_t;
  release_count : queue_count_t;
  released : array [span_t] of free_t;

  -- ghost: a decided free that has not yet reached the map
  pending : array [rkey_t] of array [way_t] of boolean;

  reference_psn : array [dir_t] of psn_entry_t;
  reference_map : array [rkey_t] of map_ways_t;
  reference_exchange : exchange_ways_t;
  reference_free : free_t;

  next_psn : array [dir_t] of psn_t;
  budget : 0..DESCRIPTOR_BUDGET;
  ager_budget : 0..AGER_BUDGET;
  gap : 0..LONGEST_GAP;
  held_clocks : 0..HOLD_LIMIT;
  paused_clocks : 0..PAUSE_LIMIT;
  drain_clocks : 0..DRAIN_LIMIT;

-- slot helpers

function is_descriptor(kind : kind_t) : boolean;
begin
  return kind = Command | kind = Data | kind = Completion;
end;

function stream_of(kind : kind_t) : dir_t;
begin
  return kind = Command ? I2T : T2I;
end;

function uses_map(kind : kind_t) : boolean;
begin
  return kind = Command | kind = Data;
end;

function same_location(a : location_t; b : location_t) : boolean;
begin
  return a.set = b.set & a.way = b.way;
end;

procedure empty_slot(var s : slot_t);
begin
  undefine s;
  s.kind := Bubble;
end;

function set_of(rkey : rkey_t) : rkey_t;
begin
  return rkey;
end;

-- PSN window

procedure advance_expected(var entry : psn_entry_t; psn_count : 1..1);
var
  old_marks : array [mark_t] of boolean;
  step : 0..PSN_WINDOW + 2;
  moving : boolean;
begin
  old_marks := entry.marks;
  step := psn_count;
  moving := true;
  while moving do
    if step <= PSN_WINDOW then
      if old_marks[step] then
        step := step + 1;
      else
        moving := false;
      endif;
    else
      moving := false;
    endif;
  end;
  entry.expected := (entry.expected + step) % PSN_SPACE;
  for i : mark_t do
    if step + i <= PSN_WINDOW then
      entry.marks[i] := old_marks[step + i];
    else
      entry.marks[i] := false;
    endif;
  end;
end;

procedure check_psn(var entry : psn_entry_t; psn : psn_t; var verdict : verdict_t);
var
  distance : psn_t;
begin
  if !entry.learned then
    entry.learned := true;
    entry.expected := (psn + 1) % PSN_SPACE;
    for i : mark_t do
      entry.marks[i] := false;
    end;
    verdict := Accept;
    return;
  endif;

  distance := (psn + PSN_SPACE - entry.expected) % PSN_SPACE;
  if distance = 0 then
    advance_expected(entry, 1);
    verdict := Accept;
  elsif distance <= PSN_WINDOW then
    if entry.marks[distance] then
      verdict := Duplicate;
    else
      entry.marks[distance] := true;
      verdict := Ahead;
    endif;
  elsif PSN_SPACE - distance <= PSN_REWIND then
    verdict := Duplicate;
  else
    entry.expected := (psn + 1) % PSN_SPACE;
    for i : mark_t do
      entry.marks[i] := false;
    end;
    verdict := Resync;
  endif;
end;

function same_psn(a : psn_entry_t; b : psn_entry_t) : boolean;
begin
  if a.learned != b.learned then
    return false;
  endif;
  if !a.learned then
    return true;
  endif;
  if a.expected != b.expected then
    return false;
  endif;
  for i : mark_t do
    if a.marks[i] != b.marks[i] then
      return false;
    endif;
  end;
  return true;
end;

-- R_Key map decision

procedure map_step(var ways : map_ways_t; kind : kind_t; cid : cid_t; rkey : rkey_t;
                   var avoid : way_mask_t; var result : map_result_t);
var
  found : boolean;
  match : way_t;
  placed : boolean;
  passed : boolean;
begin
  undefine result;
  result.write := false;
  result.insert := false;
  result.owned := false;
  result.no_map := false;
  result.hit := false;

  found := false;
  for w : way_t do
    if !found & ways[w].valid then
      if ways[w].rkey = rkey then
        found := true;
        match := w;
      endif;
    endif;
  end;

  if kind = Data then
    if found then
      result.hit := true;
      result.location := match;
    endif;
    return;
  endif;

  -- keep an own entry, leave another command's entry to its owner
  if found then
    if ways[match].cid = cid then
      result.owned := true;
      result.location := match;
    else
      result.no_map := true;
    endif;
    return;
  endif;

  -- insert into the lowest free way that no queued free names, else the lowest free way
  placed := false;
  passed := false;
  for w : way_t do
    if !placed & !ways[w].valid then
      if avoid[w] then
        passed := true;
      else
        placed := true;
        match := w;
      endif;
    endif;
  end;
  cover "insert passed over a free way that a queued free names" !SPARE_WAY_FIRST | (placed & passed);
  for w : way_t do
    if !placed & !ways[w].valid then
      placed := true;
      match := w;
    endif;
  end;
  if !placed then
    result.no_map := true;
    return;
  endif;
  result.write := true;
  result.insert := true;
  result.way := match;
  result.owned := true;
  result.location := match;
  result.value.valid := true;
  result.value.rkey := rkey;
  result.value.cid := cid;
end;

function same_map_entry(a : map_entry_t; b : map_entry_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.rkey = b.rkey & a.cid = b.cid;
end;

function same_map_result(a : map_result_t; b : map_result_t) : boolean;
begin
  if a.write != b.write | a.insert != b.insert | a.owned != b.owned
     | a.no_map != b.no_map | a.hit != b.hit then
    return false;
  endif;
  if a.write then
    if a.way != b.way | !same_map_entry(a.value, b.value) then
      return false;
    endif;
  endif;
  if a.owned | a.hit then
    if a.location != b.location then
      return false;
    endif;
  endif;
  return true;
end;

-- exchange decision

procedure close_way(var ways : exchange_ways_t; w : way_t; aged : boolean;
                    var result : exchange_result_t);
begin
  result.emit := true;
  result.record_cid := ways[w].cid;
  result.record_bytes := ways[w].bytes;
  result.record_no_map := ways[w].no_map;
  result.record_data := ways[w].data_seen;
  result.record_aged := aged;
  if ways[w].owns then
    result.free := true;
    result.free_location := ways[w].location;
  endif;
  result.write := true;
  result.way := w;
  undefine result.value;
  result.value.valid := false;
end;

procedure exchange_step(var ways : exchange_ways_t; var s : slot_t; var result : exchange_result_t);
var
  found : boolean;
  match : way_t;
  placed : boolean;
  own : location_t;
  keeps : boolean;
begin
  undefine result;
  result.write := false;
  result.free := false;
  result.emit := false;

  switch s.kind
  case Command:
    if !s.accept then
      return;
    endif;
    if s.map.owned then
      own.set := set_of(s.rkey);
      own.way := s.map.location;
    endif;

    -- replace an open exchange of the same key
    found := false;
    for w : way_t do
      if !found & ways[w].valid then
        if ways[w].cid = s.cid then
          found := true;
          match := w;
        endif;
      endif;
    end;
    if found then
      if ways[match].owns then
        if !s.map.owned | !same_location(own, ways[match].location) then
          result.free := true;
          result.free_location := ways[match].location;
        endif;
      endif;
    else
      placed := false;
      for w : way_t do
        if !placed & !ways[w].valid then
          placed := true;
          match := w;
        endif;
      end;
      if !placed then
        error "exchange set full, which this model leaves out";
      endif;
    endif;

    -- a kept entry stays owned only through the exchange that it replaces
    keeps := s.map.owned;
    if KEPT_ENTRY_NEEDS_OWNER & s.map.owned & !s.map.insert then
      keeps := false;
      if found then
        if ways[match].owns then
          keeps := same_location(own, ways[match].location);
        endif;
      endif;
    endif;

    result.write := true;
    result.way := match;
    result.value.valid := true;
    result.value.cid := s.cid;
    result.value.owns := keeps;
    if keeps then
      result.value.location := own;
    endif;
    result.value.no_map := s.map.no_map | (s.map.owned & !keeps);
    result.value.data_seen := false;
    result.value.bytes := 0;

  case Data:
    if !s.accept | !s.map.hit then
      return;
    endif;
    own.set := set_of(s.rkey);
    own.way := s.map.location;
    found := false;
    for w : way_t do
      if !found & ways[w].valid then
        if ways[w].owns then
          if same_location(ways[w].location, own) then
            found := true;
            match := w;
          endif;
        endif;
      endif;
    end;
    if !found then
      return;
    endif;
    result.write := true;
    result.way := match;
    result.value := ways[match];
    result.value.data_seen := true;
    if result.value.bytes < BYTES_MAX then
      result.value.bytes := result.value.bytes + 1;
    endif;

  case Completion:
    if !s.accept then
      return;
    endif;
    for w : way_t do
      if !result.write & ways[w].valid then
        if ways[w].cid = s.cid then
          close_way(ways, w, false, result);
        endif;
      endif;
    end;

  case Ager:
    if ways[s.ager_way].valid then
      close_way(ways, s.ager_way, true, result);
      cover "ager retired an exchange" true;
    endif;

  else
    error "exchange stage got a slot kind that it does not expect";
  endswitch;
end;

function same_exchange(a : exchange_t; b : exchange_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  if a.cid != b.cid | a.owns != b.owns | a.no_map != b.no_map
     | a.data_seen != b.data_seen | a.bytes != b.bytes then
    return false;
  endif;
  if a.owns then
    return same_location(a.location, b.location);
  endif;
  return true;
end;

function same_exchange_result(a : exchange_result_t; b : exchange_result_t) : boolean;
begin
  if a.write != b.write | a.free != b.free | a.emit != b.emit then
    return false;
  endif;
  if a.write then
    if a.way != b.way | !same_exchange(a.value, b.value) then
      return false;
    endif;
  endif;
  if a.free then
    if !same_location(a.free_location, b.free_location) then
      return false;
    endif;
  endif;
  if a.emit then
    if a.record_cid != b.record_cid | a.record_bytes != b.record_bytes
       | a.record_no_map != b.record_no_map | a.record_data != b.record_data
       | a.record_aged != b.record_aged then
      return false;
    endif;
  endif;
  return true;
end;

-- forwarding

function merged_psn(var s : slot_t; var current : psn_write_t) : psn_entry_t;
var
  entry : psn_entry_t;
  k : 0..FORWARD_DEPTH;
begin
  entry := s.psn_read;
  for j : depth_t do
    k := FORWARD_DEPTH - j;
    if k >= 1 & psn_history[k].valid then
      if psn_history[k].dir = stream_of(s.kind) then
        entry := psn_history[k].value;
        cover "PSN entry forwarded from three slots ahead" FORWARD_DEPTH < 3 | k = 2;
      endif;
    endif;
  end;
  if current.valid then
    if current.dir = stream_of(s.kind) then
      entry := current.value;
      cover "PSN entry forwarded from the slot ahead" true;
    endif;
  endif;
  return entry;
end;

function released_way(var location : location_t; var current : map_write_t) : boolean;
var
  named : boolean;
begin
  named := false;
  if arriving.valid then
    if same_location(arriving.location, location) then
      named := true;
    endif;
  endif;
  for i : queue_index_t do
    if i < release_count then
      if release_queue[i].live & same_location(release_queue[i].location, location) then
        named := true;
      endif;
    endif;
  end;
  for age : span_t do
    if released[age].valid then
      if same_location(released[age].location, location) then
        named := true;
      endif;
    endif;
  end;

  -- a newer insert into the way wins over its free
  if DROP_SUPERSEDED_FREE & current.valid then
    if current.insert & same_location(current.location, location) then
      named := false;
    endif;
  endif;
  return named;
end;

function merged_map(var s : slot_t; var current : map_write_t) : map_ways_t;
var
  ways : map_ways_t;
  here : location_t;
  k : 0..FORWARD_DEPTH;
begin
  ways := s.map_read;
  here.set := set_of(s.rkey);
  for w : way_t do
    here.way := w;
    for j : depth_t do
      k := FORWARD_DEPTH - j;
      if k >= 1 & map_history[k].valid then
        if same_location(map_history[k].location, here) then
          ways[w] := map_history[k].value;
          cover "map way forwarded from three slots ahead" FORWARD_DEPTH < 3 | k = 2;
        endif;
      endif;
    end;
    if current.valid then
      if same_location(current.location, here) then
        ways[w] := current.value;
      endif;
    endif;
    if released_way(here, current) then
      undefine ways[w];
      ways[w].valid := false;
      cover "lookup found a released way free" true;
    endif;
  end;
  return ways;
end;

function merged_exchange(var s : slot_t; var current : exchange_write_t) : exchange_ways_t;
var
  ways : exchange_ways_t;
  k : 0..FORWARD_DEPTH;
begin
  ways := s.exchange_read;
  for w : way_t do
    for j : depth_t do
      k := FORWARD_DEPTH - j;
      if k >= 1 & exchange_history[k].valid then
        if exchange_history[k].way = w then
          ways[w] := exchange_history[k].value;
          cover "exchange way forwarded from three slots ahead" FORWARD_DEPTH < 3 | k = 2;
        endif;
      endif;
    end;
    if current.valid then
      if current.way = w then
        ways[w] := current.value;
        cover "exchange way forwarded from the slot ahead" true;
      endif;
    endif;
  end;
  return ways;
end;

-- merge hold below FORWARD_DEPTH 3

-- With one exchange set every pair of descriptors may meet there, so the PSN
-- entry and map set tests of the hold never decide alone.
function hazard(var x : slot_t; var y : slot_t) : boolean;
begin
  return is_descriptor(x.kind) & is_descriptor(y.kind);
end;

function uses_exchange(var s : slot_t) : boolean;
begin
  if s.kind = Ager then
    return true;
  endif;
  if !is_descriptor(s.kind) then
    return false;
  endif;
  return s.accept & (s.kind != Data | s.map.hit);
end;

function drained() : boolean;
begin
  for k : stage_t do
    if stage[k].kind != Bubble then
      return false;
    endif;
  end;
  return head.kind = Bubble & !arriving.valid & release_count = 0;
end;

function queued_ager_frees() : queue_count_t;
var
  count : queue_count_t;
begin
  count := 0;
  for i : queue_index_t do
    if i < release_count then
      if release_queue[i].ager then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function free_waits(set : rkey_t; way : way_t) : boolean;
begin
  if arriving.valid then
    if arriving.location.set = set & arriving.location.way = way then
      return true;
    endif;
  endif;
  for i : queue_index_t do
    if i < release_count then
      if release_queue[i].live
         & release_queue[i].location.set = set & release_queue[i].location.way = way then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure clear_ways(var mask : way_mask_t);
begin
  for w : way_t do
    mask[w] := false;
  end;
end;

-- ways that a queued or arriving free still has to write
procedure queued_ways(kind : kind_t; var mask : way_mask_t);
begin
  clear_ways(mask);
  if !SPARE_WAY_FIRST | kind != Command then
    return;
  endif;
  if arriving.valid then
    mask[arriving.location.way] := true;
  endif;
  for i : queue_index_t do
    if i < release_count then
      if release_queue[i].live then
        mask[release_queue[i].location.way] := true;
      endif;
    endif;
  end;
end;

-- commands between the merge and the map write that may still insert
function inserts_behind_merge() : 0..INSERT_STAGES;
var
  count : 0..INSERT_STAGES;
begin
  count := 0;
  for k : stage_t do
    if k < INSERT_STAGES & stage[k].kind = Command then
      count := count + 1;
    endif;
  end;
  if stage[INSERT_STAGES].kind = Command then
    if stage[INSERT_STAGES].accept then
      if stage[INSERT_STAGES].map.write then
        count := count + 1;
      endif;
    endif;
  endif;
  return count;
end;

-- one clock of the pipeline

procedure clock(incoming : slot_t; ager_choice : 0..WAYS);
var
  psn_now : psn_write_t;
  map_now : map_write_t;
  exchange_now : exchange_write_t;
  entry : psn_entry_t;
  verdict : verdict_t;
  expected_map : map_result_t;
  expected_exchange : exchange_result_t;
  new_free : free_t;
  blocked : boolean;
  head_write : boolean;
  queue_pop : boolean;
  written : free_t;
  held : boolean;
  paused : boolean;
  k : 0..FORWARD_DEPTH;
  map_ways : map_ways_t;
  exchange_ways : exchange_ways_t;
  avoid : way_mask_t;
begin
  paused := release_count >= PAUSE_THRESHOLD;

  -- writes presented in this clock
  undefine psn_now;
  psn_now.valid := false;
  undefine map_now;
  map_now.valid := false;
  if is_descriptor(stage[5].kind) then
    if stage[5].accept then
      psn_now.valid := true;
      psn_now.dir := stream_of(stage[5].kind);
      psn_now.value := stage[5].psn_value;
    endif;
    if uses_map(stage[5].kind) & stage[5].accept then
      if stage[5].map.write then
        map_now.valid := true;
        map_now.insert := stage[5].map.insert;
        map_now.location.set := set_of(stage[5].rkey);
        map_now.location.way := stage[5].map.way;
        map_now.value := stage[5].map.value;
      endif;
    endif;
  endif;
  undefine exchange_now;
  exchange_now.valid := false;
  if uses_exchange(stage[8]) then
    if stage[8].exchange.write then
      exchange_now.valid := true;
      exchange_now.way := stage[8].exchange.way;
      exchange_now.value := stage[8].exchange.value;
    endif;
  endif;

  -- S4: PSN verdict and map decision
  alias s : stage[4] do
    if is_descriptor(s.kind) then
      entry := merged_psn(s, psn_now);
      check_psn(entry, s.psn, verdict);
      s.accept := verdict != Duplicate;
      s.psn_value := entry;
      undefine s.map;
      if uses_map(s.kind) & s.accept then
        queued_ways(s.kind, avoid);
        if SPARE_WAY_FIRST & s.kind = Command then
          s.queue_ways := avoid;
        endif;
        map_ways := merged_map(s, map_now);
        map_step(map_ways, s.kind, s.cid, s.rkey, avoid, s.map);
      endif;
    endif;
  end;

  -- S5: check against the reference, then let the ager take the slot
  alias s : stage[5] do
    if is_descriptor(s.kind) then
      entry := reference_psn[stream_of(s.kind)];
      check_psn(entry, s.psn, verdict);
      if (verdict != Duplicate) != s.accept then
        error "PSN verdict differs from the reference";
      endif;
      if s.accept then
        if !same_psn(entry, s.psn_value) then
          error "PSN entry differs from the reference";
        endif;
        reference_psn[stream_of(s.kind)] := entry;
      endif;
      if uses_map(s.kind) & s.accept then
        if SPARE_WAY_FIRST & s.kind = Command then
          avoid := s.queue_ways;
        else
          clear_ways(avoid);
        endif;
        map_step(reference_map[set_of(s.rkey)], s.kind, s.cid, s.rkey, avoid, expected_map);
        if !same_map_result(expected_map, s.map) then
          error "map decision differs from the reference";
        endif;
        if expected_map.write then
          reference_map[set_of(s.rkey)][expected_map.way] := expected_map.value;
        endif;
      endif;
    endif;

    if ager_choice < WAYS then
      undefine s;
      s.kind := Ager;
      s.ager_way := ager_choice;
      ager_budget := ager_budget - 1;
    endif;
  end;

  -- S7: exchange event against the reference
  undefine new_free;
  new_free.valid := false;
  alias s : stage[7] do
    if uses_exchange(s) then
      exchange_ways := merged_exchange(s, exchange_now);
      exchange_step(exchange_ways, s, s.exchange);
      exchange_step(reference_exchange, s, expected_exchange);
      if !same_exchange_result(expected_exchange, s.exchange) then
        error "exchange decision or record differs from the reference";
      endif;
      if expected_exchange.write then
        reference_exchange[expected_exchange.way] := expected_exchange.value;
      endif;
      if s.exchange.free then
        new_free.valid := true;
        new_free.location := s.exchange.free_location;
      endif;
    endif;
  end;

  -- release queue head, unless the S5 insert uses its way
  head_write := false;
  queue_pop := false;
  if release_count > 0 then
    blocked := false;
    if map_now.valid then
      if map_now.location.way = release_queue[0].location.way then
        blocked := true;
      endif;
    endif;
    head_write := release_queue[0].live & !blocked;
    queue_pop := !(release_queue[0].live & blocked);
  endif;

  -- the hold spaces the slots too far apart for these, and under release 3.3 only a filled set holds the head
  cover "release queue head waited for an S5 write" HOLDING | SPARE_WAY_FIRST | (release_count > 0 & !queue_pop);
  cover "merge paused on the release queue" HOLDING | PAUSE_THRESHOLD > QUEUE_REACH | paused;
  cover "release queue reached its most frees" HOLDING | release_count = QUEUE_REACH;

  -- read the tables before the edge, so a same-edge write returns old data
  alias s : stage[2] do
    if is_descriptor(s.kind) then
      s.psn_read := psn_memory[stream_of(s.kind)];
      if uses_map(s.kind) then
        s.map_read := map_memory[set_of(s.rkey)];
      endif;
    endif;
  end;
  if uses_exchange(stage[5]) then
    stage[5].exchange_read := exchange_memory;
  endif;

  -- land the writes
  if psn_now.valid then
    psn_memory[psn_now.dir] := psn_now.value;
  endif;
  if map_now.valid then
    map_memory[map_now.location.set][map_now.location.way] := map_now.value;
    if map_now.insert then
      pending[map_now.location.set][map_now.location.way] := false;
    endif;
  endif;
  undefine written;
  written.valid := false;
  if head_write then
    written.valid := true;
    written.location := release_queue[0].location;
    undefine map_memory[written.location.set][written.location.way];
    map_memory[written.location.set][written.location.way].valid := false;
    pending[written.location.set][written.location.way] := false;
  endif;
  if queue_pop then
    for i : queue_index_t do
      if i + 1 < release_count then
        release_queue[i] := release_queue[i + 1];
      endif;
    end;
    release_count := release_count - 1;
    undefine release_queue[release_count];
  endif;
  if exchange_now.valid then
    exchange_memory[exchange_now.way] := exchange_now.value;
  endif;

  -- age the written frees
  for j : span_t do
    if j < RELEASE_SPAN then
      released[RELEASE_SPAN + 1 - j] := released[RELEASE_SPAN - j];
    endif;
  end;
  released[1] := written;

  -- cancel frees that an insert has superseded
  if DROP_SUPERSEDED_FREE & map_now.valid then
    if map_now.insert then
      for age : span_t do
        if released[age].valid then
          if same_location(released[age].location, map_now.location) then
            undefine released[age];
            released[age].valid := false;
          endif;
        endif;
      end;
      for i : queue_index_t do
        if i < release_count then
          if same_location(release_queue[i].location, map_now.location) then
            if release_queue[i].live & i >= PAUSE_THRESHOLD + 4 then
              error "an insert cancelled a free in the last entry that the pause lets fill";
            endif;
            release_queue[i].live := false;
          endif;
        endif;
      end;
    endif;
  endif;

  -- queue the free that arrived at S8
  if arriving.valid then
    if release_count = QUEUE_SIZE then
      error "release queue overflow";
    endif;
    release_queue[release_count].location := arriving.location;
    release_queue[release_count].ager := arriving.ager;
    release_queue[release_count].live := true;

    -- The last entry that a pause lets fill joins in the clock of the last
    -- insert behind the merge, so only a cancel in that clock could reach it.
    if DROP_SUPERSEDED_FREE & map_now.valid then
      if map_now.insert & same_location(map_now.location, arriving.location) then
        error "an insert cancelled the free that joined the queue in its own clock";
      endif;
    endif;
    release_count := release_count + 1;
  endif;

  -- register the new free at S8
  undefine arriving;
  arriving.valid := new_free.valid;
  if new_free.valid then
    arriving.location := new_free.location;
    arriving.ager := stage[7].kind = Ager;
    pending[new_free.location.set][new_free.location.way] := true;
  endif;

  -- shift the write histories
  for j : depth_t do
    k := FORWARD_DEPTH - j;
    if k >= 2 then
      psn_history[k] := psn_history[k - 1];
      map_history[k] := map_history[k - 1];
      exchange_history[k] := exchange_history[k - 1];
    endif;
  end;
  psn_history[1] := psn_now;
  map_history[1] := map_now;
  exchange_history[1] := exchange_now;

  -- reference frees reach lookups four clocks behind their slot
  if reference_free.valid then
    undefine reference_map[reference_free.location.set][reference_free.location.way];
    reference_map[reference_free.location.set][reference_free.location.way].valid := false;
  endif;
  reference_free := new_free;

  -- merge: pause on a busy release queue, hold on a hazard
  head := incoming;
  held := paused | head.kind = Bubble;
  if !held & HOLDING then
    held := hazard(stage[3], head);
  endif;
  cover "merge held a descriptor on a hazard" !HOLDING | (held & !paused & head.kind != Bubble);

  -- shift the slots
  for j : 1..7 do
    stage[9 - j] := stage[8 - j];
  end;
  undefine stage[5].psn_read;
  undefine stage[5].map_read;
  undefine stage[6].psn;
  undefine stage[6].psn_value;
  undefine stage[6].map.write;
  undefine stage[6].map.way;
  undefine stage[6].map.value;
  undefine stage[6].queue_ways;
  undefine stage[8].exchange_read;
  if held then
    empty_slot(stage[1]);
  else
    stage[1] := head;
    empty_slot(head);
  endif;

  -- bound the wait of a held descriptor, a pause and the final drain
  if paused then
    if paused_clocks = PAUSE_LIMIT then
      error "merge paused longer than PAUSE_LIMIT clocks";
    endif;
    paused_clocks := paused_clocks + 1;
  else
    paused_clocks := 0;
  endif;
  if head.kind != Bubble then
    if held_clocks = HOLD_LIMIT then
      error "merge holds a descriptor without end";
    endif;
    held_clocks := held_clocks + 1;
  else
    held_clocks := 0;
  endif;
  if budget = 0 & !drained() then
    if drain_clocks = DRAIN_LIMIT then
      error "pipeline does not drain";
    endif;
    drain_clocks := drain_clocks + 1;
  else
    drain_clocks := 0;
  endif;
end;

-- open one exchange for each command ID, each owning way 0 of its own map set

procedure open_exchanges();
var
  way : 0..WAYS;
  position : 0..RKEY_COUNT;
begin
  way := 0;
  for c : cid_t do
    position := 0;
    for r : rkey_t do
      if position = way then
        exchange_memory[way].valid := true;
        exchange_memory[way].cid := c;
        exchange_memory[way].owns := true;
        exchange_memory[way].location.set := r;
        exchange_memory[way].location.way := 0;
        exchange_memory[way].no_map := false;
        exchange_memory[way].data_seen := false;
        exchange_memory[way].bytes := 0;
        map_memory[r][0].valid := true;
        map_memory[r][0].rkey := r;
        map_memory[r][0].cid := c;
      endif;
      position := position + 1;
    end;
    way := way + 1;
  end;
  reference_map := map_memory;
  reference_exchange := exchange_memory;
end;

-- start after the init sweep

startstate "swept"
begin
  for k : stage_t do
    empty_slot(stage[k]);
  end;
  empty_slot(head);
  for dir : dir_t do
    undefine psn_memory[dir];
    psn_memory[dir].learned := false;
    undefine reference_psn[dir];
    reference_psn[dir].learned := false;
    next_psn[dir] := 0;
  end;
  for s : rkey_t do
    for w : way_t do
      undefine map_memory[s][w];
      map_memory[s][w].valid := false;
      undefine reference_map[s][w];
      reference_map[s][w].valid := false;
    end;
  end;
  for w : way_t do
    undefine exchange_memory[w];
    exchange_memory[w].valid := false;
    undefine reference_exchange[w];
    reference_exchange[w].valid := false;
  end;
  for k : depth_t do
    undefine psn_history[k];
    psn_history[k].valid := false;
    undefine map_history[k];
    map_history[k].valid := false;
    undefine exchange_history[k];
    exchange_history[k].valid := false;
  end;
  undefine arriving;
  arriving.valid := false;
  undefine release_queue;
  release_count := 0;
  for s : rkey_t do
    for w : way_t do
      pending[s][w] := false;
    end;
  end;
  for age : span_t do
    undefine released[age];
    released[age].valid := false;
  end;
  undefine reference_free;
  reference_free.valid := false;
  if OPEN_AT_START then
    open_exchanges();
  endif;
  budget := DESCRIPTOR_BUDGET;
  ager_budget := AGER_BUDGET;
  gap := LONGEST_GAP;
  held_clocks := 0;
  paused_clocks := 0;
  drain_clocks := 0;
end;

-- ager choices for the slot now in S5

function ager_allowed(choice : 0..WAYS) : boolean;
begin
  if choice = WAYS then
    return true;
  endif;
  if ager_budget = 0 | stage[5].kind = Ager | uses_exchange(stage[5]) then
    return false;
  endif;

  -- visit only while the release queue is empty and no earlier visit is in flight
  if AGER_QUIET then
    if release_count > 0 | stage[6].kind = Ager | stage[7].kind = Ager then
      return false;
    endif;
    if stage[8].kind = Ager then
      if stage[8].exchange.emit then
        return false;
      endif;
    endif;
  endif;

  -- a visit three slots from a table user would meet it outside a window of 2
  if AGER_GUARD & FORWARD_DEPTH < 3 then
    if is_descriptor(stage[2].kind) | stage[8].kind != Bubble then
      return false;
    endif;
  endif;
  return true;
end;

-- the merge offers a new descriptor or a bubble

procedure offer(kind : kind_t; dir : dir_t; repeat : boolean; var offered : slot_t);
begin
  offered.kind := kind;
  if repeat then
    offered.psn := (next_psn[dir] + PSN_SPACE - 1) % PSN_SPACE;
  else
    offered.psn := next_psn[dir];
    next_psn[dir] := (next_psn[dir] + 1) % PSN_SPACE;
  endif;
  budget := budget - 1;
  gap := 0;
end;

ruleset cid : cid_t; rkey : rkey_t; ager : 0..WAYS do
  rule "clock, offer a command"
    head.kind = Bubble & budget > 0 & ager_allowed(ager)
  ==>
  var
    offered : slot_t;
  begin
    undefine offered;
    offered.cid := cid;
    offered.rkey := rkey;
    offer(Command, I2T, false, offered);
    clock(offered, ager);
  end;
end;

ruleset rkey : rkey_t; repeat : boolean; ager : 0..WAYS do
  rule "clock, offer a WRITE"
    OFFER_WRITES & head.kind = Bubble & budget > 0 & ager_allowed(ager)
  ==>
  var
    offered : slot_t;
  begin
    undefine offered;
    offered.rkey := rkey;
    offer(Data, T2I, repeat, offered);
    clock(offered, ager);
  end;
end;

ruleset cid : cid_t; ager : 0..WAYS do
  rule "clock, offer a completion"
    head.kind = Bubble & budget > 0 & ager_allowed(ager)
  ==>
  var
    offered : slot_t;
  begin
    undefine offered;
    offered.cid := cid;
    offer(Completion, T2I, false, offered);
    clock(offered, ager);
  end;
end;

ruleset ager : 0..WAYS do
  rule "clock, offer nothing"
    head.kind = Bubble & (gap < LONGEST_GAP | budget = 0) & ager_allowed(ager)
  ==>
  var
    offered : slot_t;
  begin
    empty_slot(offered);
    if gap < LONGEST_GAP then
      gap := gap + 1;
    endif;
    clock(offered, ager);
  end;

  rule "clock with a held descriptor"
    head.kind != Bubble & ager_allowed(ager)
  ==>
  begin
    clock(head, ager);
  end;
end;

-- properties

invariant "no table differs from the reference once the pipeline is empty"
  (drained() & !reference_free.valid)
  ->
  ((forall dir : dir_t do same_psn(psn_memory[dir], reference_psn[dir]) endforall)
   & (forall s : rkey_t do
        forall w : way_t do same_map_entry(map_memory[s][w], reference_map[s][w]) endforall
      endforall)
   & (forall w : way_t do same_exchange(exchange_memory[w], reference_exchange[w]) endforall));

invariant "no map entry stays valid after its exchange closed"
  drained()
  ->
  forall s : rkey_t do
    forall w : way_t do
      map_memory[s][w].valid
      ->
      exists x : way_t do
        exchange_memory[x].valid & exchange_memory[x].owns
        & exchange_memory[x].location.set = s & exchange_memory[x].location.way = w
        & exchange_memory[x].cid = map_memory[s][w].cid
      endexists
    endforall
  endforall;

invariant "every open exchange keeps the map entry that it owns"
  drained()
  ->
  forall x : way_t do
    (exchange_memory[x].valid & exchange_memory[x].owns)
    ->
    (map_memory[exchange_memory[x].location.set][exchange_memory[x].location.way].valid
     & map_memory[exchange_memory[x].location.set][exchange_memory[x].location.way].cid
       = exchange_memory[x].cid)
  endforall;

invariant "every decided free waits in the release queue until it reaches the map"
  forall s : rkey_t do
    forall w : way_t do
      pending[s][w] -> free_waits(s, w)
    endforall
  endforall;

invariant "the release queue never holds two frees of the ager"
  queued_ager_frees() < 2;

invariant "the release queue and the inserts behind the merge stay within the pause threshold and the insert stages"
  release_count + inserts_behind_merge() <= PAUSE_THRESHOLD + INSERT_STAGES;

invariant "the release queue holds at most QUEUE_REACH frees"
  release_count <= QUEUE_REACH;

invariant "the merge never pauses on the release queue"
  PAUSE_FREE -> release_count < PAUSE_THRESHOLD;
