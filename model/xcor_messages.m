-- Piave-XCOR message model

-- One set of two ways stands for each table, and PSNs modulo 8 with a window of
-- 1 and a rewind of 2 stand for 2^24, 32 and 4,096. Times, counters and the
-- merge are left out, the ager retires only exchanges whose command is gone, and
-- lossy links, a second queue pair and hosts that give one R_Key to several
-- outstanding commands are checked in separate runs, because together they
-- take too long.

-- For release 1.1 the shared mark is gone and data is credited to the map
-- entry's owner, as the specification states. With shared R_Keys the owner
-- may take another command's data, and a reused R_Key may reach an exchange
-- left by a reconnect; covers record both as the specification's limits.

const
  QP_COUNT : 2;

  -- queue pairs below this count lose and repeat packets
  LOSSY_QP_COUNT : 0;

  -- queue pairs from this index on hold one WRITE command at a time and never reconnect
  SIMPLE_QP_FROM : 1;
  CID_COUNT : 2;
  RKEY_COUNT : 2;
  LENGTH_MAX : 2;
  WAYS : 2;
  PSN_SPACE : 8;
  PSN_WINDOW : 1;
  PSN_REWIND : 2;

  -- PSNs that a sender keeps unacknowledged, at most PSN_WINDOW + 1
  IN_FLIGHT : 2;

  -- rules the specification leaves open, each false reproduces its finding
  COMPLETION_IN_ORDER : true;
  KEEP_OWN_ENTRY : true;
  RECONNECT_OUTSIDE_WINDOW : true;
  FIRST_PACKET_SEEN : true;
  DISTINCT_RKEYS : true;

type
  qp_t : 0..QP_COUNT - 1;
  cid_t : scalarset(CID_COUNT);
  rkey_t : scalarset(RKEY_COUNT);
  length_t : 0..LENGTH_MAX;
  bytes_t : 0..2 * LENGTH_MAX;
  way_t : 0..WAYS - 1;
  psn_t : 0..PSN_SPACE - 1;
  psn_count_t : 1..LENGTH_MAX;
  mark_t : 1..PSN_WINDOW;
  offset_t : 0..IN_FLIGHT;
  slot_t : 0..IN_FLIGHT - 1;

  dir_t : enum { I2T, T2I };
  class_t : enum { CommandClass, CompletionClass, WriteClass, ReadRequestClass,
                   ReadResponseClass };
  verdict_t : enum { Accept, Ahead, Duplicate, Early, Resync };
  kind_t : enum { CommandPacket, WritePacket, ReadPacket, ReadTail, CompletionPacket };
  phase_t : enum { Idle, Posted, Running, Reading, Closing, Done };
  op_t : enum { HostRead, HostWrite };

  psn_entry_t : record
    learned : boolean;
    expected : psn_t;
    marks : array [mark_t] of boolean;
  end;

  map_entry_t : record
    valid : boolean;
    qp : qp_t;
    rkey : rkey_t;
    cid : cid_t;
  end;

  -- live is a ghost: the exchange belongs to its key's current command
  exchange_t : record
    valid : boolean;
    qp : qp_t;
    cid : cid_t;
    owns : boolean;
    location : way_t;
    no_map : boolean;
    data_seen : boolean;
    bytes : bytes_t;
    live : boolean;
  end;

  -- seen and accepted are ghosts kept by the link
  packet_t : record
    kind : kind_t;
    cid : cid_t;
    seen : boolean;
    accepted : boolean;
  end;

  -- offsets count from the oldest unacknowledged PSN
  stream_t : record
    buffer : array [slot_t] of packet_t;
    count : offset_t;
    send : offset_t;
    receive : offset_t;
    fresh : boolean;
  end;

  -- seen_bytes, opened, recorded, contested and foreign_data are ghosts
  command_t : record
    phase : phase_t;
    op : op_t;
    rkey : rkey_t;
    length : length_t;
    written : length_t;
    request_seen : boolean;
    response_done : boolean;
    seen_bytes : length_t;
    opened : boolean;
    recorded : boolean;
    contested : boolean;
    foreign_data : boolean;
  end;

var
  psn_table : array [qp_t] of array [dir_t] of psn_entry_t;
  map_table : array [way_t] of map_entry_t;
  exchange_table : array [way_t] of exchange_t;
  link : array [qp_t] of array [dir_t] of stream_t;
  command : array [qp_t] of array [cid_t] of command_t;

-- PSN window

procedure clear_marks(var entry : psn_entry_t);
begin
  for i : mark_t do
    entry.marks[i] := false;
  end;
end;

procedure advance_expected(var entry : psn_entry_t; psn_count : psn_count_t);
var
  old_marks : array [mark_t] of boolean;
  step : 0..PSN_WINDOW + LENGTH_MAX + 1;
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

procedure check_psn(var entry : psn_entry_t; psn : psn_t; psn_count : psn_count_t;
                    completion : boolean; var verdict : verdict_t);
var
  distance : psn_t;
begin
  if !entry.learned then
    entry.learned := true;
    entry.expected := (psn + psn_count) % PSN_SPACE;
    clear_marks(entry);
    verdict := Accept;
    return;
  endif;

  distance := (psn + PSN_SPACE - entry.expected) % PSN_SPACE;
  if distance = 0 then
    advance_expected(entry, psn_count);
    verdict := Accept;
  elsif distance <= PSN_WINDOW then
    if entry.marks[distance] then
      verdict := Duplicate;
    elsif completion & COMPLETION_IN_ORDER then
      verdict := Early;
    else
      for i : mark_t do
        if i >= distance & i < distance + psn_count then
          entry.marks[i] := true;
        endif;
      end;
      verdict := Ahead;
    endif;
  elsif PSN_SPACE - distance <= PSN_REWIND then
    verdict := Duplicate;
  else
    entry.expected := (psn + psn_count) % PSN_SPACE;
    clear_marks(entry);
    verdict := Resync;
  endif;
end;

-- R_Key map

procedure find_map(q : qp_t; rkey : rkey_t; var found : boolean; var way : way_t);
begin
  found := false;
  for w : way_t do
    if !found & map_table[w].valid then
      if map_table[w].qp = q & map_table[w].rkey = rkey then
        found := true;
        way := w;
      endif;
    endif;
  end;
end;

procedure free_map(location : way_t);
begin
  if !map_table[location].valid then
    error "map entry freed twice";
  endif;
  undefine map_table[location];
  map_table[location].valid := false;
end;

-- exchange table

procedure find_exchange(q : qp_t; c : cid_t; var found : boolean; var way : way_t);
begin
  found := false;
  for w : way_t do
    if !found & exchange_table[w].valid then
      if exchange_table[w].qp = q & exchange_table[w].cid = c then
        found := true;
        way := w;
      endif;
    endif;
  end;
end;

procedure find_owner(location : way_t; var found : boolean; var way : way_t);
begin
  found := false;
  for w : way_t do
    if exchange_table[w].valid then
      if exchange_table[w].owns & exchange_table[w].location = location then
        if found then
          error "two exchanges own one map entry";
        endif;
        found := true;
        way := w;
      endif;
    endif;
  end;
end;

procedure close_exchange(w : way_t);
begin
  if exchange_table[w].owns then
    free_map(exchange_table[w].location);
  endif;
  undefine exchange_table[w];
  exchange_table[w].valid := false;
end;

-- command event

procedure apply_command(q : qp_t; c : cid_t; rkey : rkey_t; length : length_t);
var
  found : boolean;
  match : way_t;
  owned : boolean;
  inserted : boolean;
  location : way_t;
  no_map : boolean;
  owner_found : boolean;
  owner : way_t;
  way : way_t;
  placed : boolean;
begin
  owned := false;
  inserted := false;
  no_map := false;

  -- resolve the map way
  if length > 0 then
    find_map(q, rkey, found, match);
    if found then
      if KEEP_OWN_ENTRY & map_table[match].cid = c then
        owned := true;
        location := match;
        cover "command kept its own map entry" true;
      else
        no_map := true;
        if map_table[match].cid != c then
          command[q][c].contested := true;
          find_owner(match, owner_found, owner);
          if owner_found then
            if exchange_table[owner].live then
              command[q][exchange_table[owner].cid].contested := true;
            endif;
          endif;
          cover "R_Key of an open exchange reused" true;
        endif;
      endif;
    else
      placed := false;
      for w : way_t do
        if !placed & !map_table[w].valid then
          placed := true;
          location := w;
        endif;
      end;
      if placed then
        owned := true;
        inserted := true;
        map_table[location].valid := true;
        map_table[location].qp := q;
        map_table[location].rkey := rkey;
        map_table[location].cid := c;
      else
        no_map := true;
        command[q][c].contested := true;
      endif;
    endif;
  endif;

  -- only a second queue pair fills the sets
  cover "map set full" QP_COUNT = 1 | (length > 0 & !found & !owned);

  -- replace an open exchange of the same key
  find_exchange(q, c, found, way);
  placed := found;
  for w : way_t do
    if !placed & !exchange_table[w].valid then
      placed := true;
      way := w;
    endif;
  end;
  cover "command dropped for a full exchange set" QP_COUNT = 1 | !placed;
  cover "exchange replaced" found;

  if found then
    if exchange_table[way].owns then
      if !(owned & location = exchange_table[way].location) then
        free_map(exchange_table[way].location);
      endif;
    endif;
  else

    -- drop the command when the set is full
    if !placed then
      if inserted then
        free_map(location);
      elsif owned then
        error "command kept a map entry that no exchange owns";
      endif;
      return;
    endif;
  endif;

  -- open the exchange
  undefine exchange_table[way];
  exchange_table[way].valid := true;
  exchange_table[way].qp := q;
  exchange_table[way].cid := c;
  exchange_table[way].owns := owned;
  if owned then
    exchange_table[way].location := location;
  endif;
  exchange_table[way].no_map := no_map;
  exchange_table[way].data_seen := false;
  exchange_table[way].bytes := 0;
  exchange_table[way].live := true;
  command[q][c].opened := true;
end;

-- completion event

procedure apply_completion(q : qp_t; c : cid_t);
var
  found : boolean;
  way : way_t;
begin
  find_exchange(q, c, found, way);
  if !found then
    return;
  endif;

  -- check the record against the transfers the tap saw
  alias x : exchange_table[way]; slot : command[q][c] do
    if !x.live then
      error "record for an exchange whose command is gone";
    endif;
    if slot.phase != Closing then
      error "record before the target sent its completion";
    endif;
    if slot.recorded then
      error "second record for one command";
    endif;
    if !slot.foreign_data & x.bytes > slot.seen_bytes then
      error "record holds bytes that the tap did not see once for this command";
    endif;
    if !slot.contested & x.bytes < slot.seen_bytes then
      error "record misses bytes that the tap saw";
    endif;
    slot.recorded := true;
    cover "record with bytes" x.bytes > 0;
    cover "record of a command with two data packets" x.bytes = 2;
  end;

  close_exchange(way);
end;

-- data event

procedure apply_data(class : class_t; q : qp_t; rkey : rkey_t; length : length_t; owner : cid_t);
var
  found : boolean;
  match : way_t;
  holder_found : boolean;
  holder : way_t;
begin
  find_map(q, rkey, found, match);
  if !found then
    return;
  endif;

  find_owner(match, holder_found, holder);
  if !holder_found then
    error "data hit a map entry that no open exchange owns";
  endif;

  alias x : exchange_table[holder] do
    if x.qp != q | x.cid != map_table[match].cid then
      error "map entry and its owner disagree on the key";
    endif;

    -- The owner takes all data of its key. Data of another command reaches
    -- it only after a reconnect, or where hosts give one R_Key to several
    -- outstanding commands.
    cover "data of a shared R_Key credited to its owner" DISTINCT_RKEYS | (x.live & x.cid != owner);
    if !x.live then
      cover "data of a reused R_Key credited to an exchange left by a reconnect" true;
    elsif x.cid != owner then
      if DISTINCT_RKEYS | command[q][x.cid].rkey != rkey then
        error "data credited to another command's exchange";
      endif;
      command[q][x.cid].foreign_data := true;
    endif;

    x.data_seen := true;
    if class = WriteClass | class = ReadRequestClass then
      if x.bytes + length <= 2 * LENGTH_MAX then
        x.bytes := x.bytes + length;
      else
        x.bytes := 2 * LENGTH_MAX;
      endif;
    endif;
  end;
end;

-- correlator

procedure correlate(class : class_t; dir : dir_t; q : qp_t; psn : psn_t;
                    psn_count : psn_count_t; c : cid_t; rkey : rkey_t;
                    length : length_t; var verdict : verdict_t);
begin
  verdict := Accept;
  if class = CommandClass | class = CompletionClass | class = WriteClass
     | class = ReadRequestClass then
    check_psn(psn_table[q][dir], psn, psn_count, class = CompletionClass, verdict);

    -- only lossy links produce these
    cover "duplicate dropped" LOSSY_QP_COUNT = 0 | verdict = Duplicate;
    cover "PSN accepted ahead of a gap" LOSSY_QP_COUNT = 0 | verdict = Ahead;
    cover "completion held back ahead of a gap" LOSSY_QP_COUNT = 0 | verdict = Early;
    cover "entry resynchronised" verdict = Resync;
  endif;
  if verdict = Duplicate | verdict = Early then
    return;
  endif;

  switch class
  case CommandClass:
    apply_command(q, c, rkey, length);
  case CompletionClass:
    apply_completion(q, c);
  case WriteClass, ReadRequestClass, ReadResponseClass:
    apply_data(class, q, rkey, length, c);
  endswitch;
end;

-- hosts and targets

procedure set_idle(q : qp_t; c : cid_t);
begin
  undefine command[q][c];
  command[q][c].phase := Idle;
end;

procedure settle(q : qp_t);
var
  pending : boolean;
begin
  for c : cid_t do
    if command[q][c].phase = Done then
      pending := false;
      for dir : dir_t do
        for i : slot_t do
          if i < link[q][dir].count then
            if link[q][dir].buffer[i].cid = c then
              pending := true;
            endif;
          endif;
        end;
      end;
      if !pending then
        set_idle(q, c);
      endif;
    endif;
  end;
end;

procedure append(q : qp_t; dir : dir_t; kind : kind_t; c : cid_t);
begin
  alias s : link[q][dir] do
    s.buffer[s.count].kind := kind;
    s.buffer[s.count].cid := c;
    s.buffer[s.count].seen := false;
    s.buffer[s.count].accepted := false;
    s.count := s.count + 1;
  end;
end;

function packet_psns(q : qp_t; dir : dir_t; offset : slot_t) : psn_count_t;
begin
  if link[q][dir].buffer[offset].kind = ReadPacket then
    return command[q][link[q][dir].buffer[offset].cid].length;
  endif;
  return 1;
end;

procedure deliver(q : qp_t; dir : dir_t; offset : slot_t);
var
  c : cid_t;
begin
  c := link[q][dir].buffer[offset].cid;
  alias slot : command[q][c] do
    switch link[q][dir].buffer[offset].kind
    case CommandPacket:
      if slot.phase != Posted then
        error "target got a command that it does not expect";
      endif;
      slot.phase := Running;
    case WritePacket:
      if slot.phase != Running & slot.phase != Closing then
        error "host got a WRITE that it does not expect";
      endif;
    case ReadPacket:
      if slot.phase != Reading then
        error "host got a READ request that it does not expect";
      endif;
      slot.request_seen := true;
    case CompletionPacket:
      if slot.phase != Closing then
        error "host got a completion that it does not expect";
      endif;
      if slot.opened & !slot.recorded then
        error "completion reached the host without a record";
      endif;
      slot.phase := Done;
    else
      error "receiver got a packet that it does not expect";
    endswitch;
  end;
end;

procedure transmit(q : qp_t; dir : dir_t; delivered : boolean);
var
  offset : slot_t;
  n : psn_count_t;
  c : cid_t;
  verdict : verdict_t;
begin
  offset := link[q][dir].send;
  n := packet_psns(q, dir, offset);
  alias p : link[q][dir].buffer[offset] do
    c := p.cid;
    link[q][dir].fresh := false;

    -- count bytes on the first sighting
    if !p.seen then
      p.seen := true;
      if (p.kind = WritePacket | p.kind = ReadPacket) & command[q][c].recorded then
        error "record left before all of its bytes passed the tap";
      endif;
      if p.kind = WritePacket then
        command[q][c].seen_bytes := command[q][c].seen_bytes + 1;
      elsif p.kind = ReadPacket then
        command[q][c].seen_bytes := command[q][c].seen_bytes + command[q][c].length;
      endif;
    endif;

    -- present the descriptor to the correlator
    switch p.kind
    case CommandPacket:
      correlate(CommandClass, dir, q, offset, 1, c, command[q][c].rkey,
                command[q][c].length, verdict);
    case WritePacket:
      correlate(WriteClass, dir, q, offset, 1, c, command[q][c].rkey, 1, verdict);
    case ReadPacket:
      correlate(ReadRequestClass, dir, q, offset, n, c, command[q][c].rkey,
                command[q][c].length, verdict);
    case CompletionPacket:
      correlate(CompletionClass, dir, q, offset, 1, c, command[q][c].rkey, 0, verdict);
    else
      error "sender transmitted the middle of a READ request";
    endswitch;

    if verdict = Accept | verdict = Ahead | verdict = Resync then
      if p.accepted then
        error "tap accepted one packet twice";
      endif;
      p.accepted := true;
    endif;

    if delivered then
      if !p.accepted then
        error "packet reached its receiver but the tap never accepted it";
      endif;
      deliver(q, dir, offset);
      link[q][dir].receive := link[q][dir].receive + n;
    endif;
  end;
  link[q][dir].send := link[q][dir].send + n;
end;

procedure acknowledge(q : qp_t; dir : dir_t);
var
  shift : offset_t;
begin
  shift := link[q][dir].receive;
  alias s : link[q][dir] do
    for i : slot_t do
      if i + shift < s.count then
        s.buffer[i] := s.buffer[i + shift];
      else
        undefine s.buffer[i];
      endif;
    end;
    s.count := s.count - shift;
    s.send := s.send > shift ? s.send - shift : 0;
    s.receive := 0;
  end;

  -- keep the tap's entry in the stream's frame
  if psn_table[q][dir].learned then
    psn_table[q][dir].expected := (psn_table[q][dir].expected + PSN_SPACE - shift) % PSN_SPACE;
  endif;
  settle(q);
end;

procedure reset_stream(q : qp_t; dir : dir_t);
begin
  undefine link[q][dir].buffer;
  link[q][dir].count := 0;
  link[q][dir].send := 0;
  link[q][dir].receive := 0;
  link[q][dir].fresh := true;
end;

-- carry a lossless queue pair's packets straight to the receiver

procedure flush(q : qp_t; dir : dir_t);
begin
  if q >= LOSSY_QP_COUNT then
    while link[q][dir].count > 0 do
      transmit(q, dir, true);
      acknowledge(q, dir);
    end;
  endif;
end;

-- initial state after the init sweep

startstate "swept"
begin
  for q : qp_t do
    for dir : dir_t do
      undefine psn_table[q][dir];
      psn_table[q][dir].learned := false;
      reset_stream(q, dir);
    end;
    for c : cid_t do
      set_idle(q, c);
    end;
  end;
  for w : way_t do
    undefine map_table[w];
    map_table[w].valid := false;
    undefine exchange_table[w];
    exchange_table[w].valid := false;
  end;
end;

-- host posts a command capsule

function queue_pair_idle(q : qp_t) : boolean;
begin
  for c : cid_t do
    if command[q][c].phase != Idle then
      return false;
    endif;
  end;
  return true;
end;

function rkey_in_use(q : qp_t; rkey : rkey_t) : boolean;
begin
  for c : cid_t do
    if command[q][c].phase != Idle & command[q][c].phase != Done then
      if command[q][c].length > 0 & command[q][c].rkey = rkey then
        return true;
      endif;
    endif;
  end;
  return false;
end;

ruleset q : qp_t; c : cid_t; op : op_t; rkey : rkey_t; length : length_t do
  rule "post command"
    command[q][c].phase = Idle & link[q][I2T].count < IN_FLIGHT
    & (length > 0 | op = HostRead)
    & (DISTINCT_RKEYS & length > 0 -> !rkey_in_use(q, rkey))
    & (q >= SIMPLE_QP_FROM -> (op = HostRead & length = 1 & queue_pair_idle(q)))
  ==>
  begin
    alias slot : command[q][c] do
      slot.phase := Posted;
      slot.op := op;
      slot.rkey := rkey;
      slot.length := length;
      slot.written := 0;
      slot.request_seen := false;
      slot.response_done := false;
      slot.seen_bytes := 0;
      slot.opened := false;
      slot.recorded := false;
      slot.contested := false;
      slot.foreign_data := false;
    end;
    append(q, I2T, CommandPacket, c);
    flush(q, I2T);
  end;
end;

-- target moves the data and completes

ruleset q : qp_t; c : cid_t do
  rule "target sends WRITE"
    command[q][c].phase = Running & command[q][c].op = HostRead
    & command[q][c].written < command[q][c].length & link[q][T2I].count < IN_FLIGHT
  ==>
  begin
    append(q, T2I, WritePacket, c);
    command[q][c].written := command[q][c].written + 1;
    flush(q, T2I);
  end;

  rule "target sends READ request"
    command[q][c].phase = Running & command[q][c].op = HostWrite
    & link[q][T2I].count + command[q][c].length <= IN_FLIGHT
  ==>
  begin
    append(q, T2I, ReadPacket, c);
    for i : 2..LENGTH_MAX do
      if i <= command[q][c].length then
        append(q, T2I, ReadTail, c);
      endif;
    end;
    command[q][c].phase := Reading;
    flush(q, T2I);
  end;

  rule "host returns READ response lost after the tap"
    q < LOSSY_QP_COUNT & command[q][c].phase = Reading & command[q][c].request_seen & !command[q][c].response_done
  ==>
  var
    verdict : verdict_t;
  begin
    correlate(ReadResponseClass, I2T, q, 0, 1, c, command[q][c].rkey,
              command[q][c].length, verdict);
  end;

  rule "host returns READ response to the target"
    command[q][c].phase = Reading & command[q][c].request_seen & !command[q][c].response_done
  ==>
  var
    verdict : verdict_t;
  begin
    correlate(ReadResponseClass, I2T, q, 0, 1, c, command[q][c].rkey,
              command[q][c].length, verdict);
    command[q][c].response_done := true;
  end;

  rule "target sends completion"
    ((command[q][c].phase = Running & command[q][c].op = HostRead
      & command[q][c].written = command[q][c].length)
     | (command[q][c].phase = Reading & command[q][c].response_done))
    & link[q][T2I].count < IN_FLIGHT
  ==>
  begin
    append(q, T2I, CompletionPacket, c);
    command[q][c].phase := Closing;
    flush(q, T2I);
  end;
end;

-- lossy links with go-back-N retransmission

ruleset q : qp_t; dir : dir_t do
  rule "transmit, lost after the tap"
    q < LOSSY_QP_COUNT & link[q][dir].send < link[q][dir].count
  ==>
  begin
    transmit(q, dir, false);
  end;

  rule "transmit to the receiver"
    link[q][dir].send < link[q][dir].count & link[q][dir].send = link[q][dir].receive
  ==>
  begin
    transmit(q, dir, true);
  end;

  rule "transmit, lost before the tap"
    link[q][dir].send < link[q][dir].count
    & (FIRST_PACKET_SEEN -> !link[q][dir].fresh)
  ==>
  begin
    link[q][dir].send := link[q][dir].send + packet_psns(q, dir, link[q][dir].send);
  end;

  rule "go back on NAK"
    link[q][dir].send > link[q][dir].receive
  ==>
  begin
    link[q][dir].send := link[q][dir].receive;
  end;

  rule "go back on timeout"
    link[q][dir].send > 0 & link[q][dir].receive > 0
  ==>
  begin
    link[q][dir].send := 0;
  end;

  rule "acknowledge"
    link[q][dir].receive > 0
  ==>
  begin
    acknowledge(q, dir);
  end;
end;

-- queue pair reconnects with a new start PSN

-- The two ends of the resync region stand for all of it, since the first PSN
-- seen on the new connection resynchronises the entry in either case.
ruleset q : qp_t; distance : psn_t do
  rule "reconnect"
    q < SIMPLE_QP_FROM
    & (RECONNECT_OUTSIDE_WINDOW
       -> (distance = PSN_WINDOW + 1 | PSN_SPACE - distance = PSN_REWIND + 1))
  ==>
  begin
    for c : cid_t do
      set_idle(q, c);
    end;
    for w : way_t do
      if exchange_table[w].valid then
        if exchange_table[w].qp = q then
          exchange_table[w].live := false;
        endif;
      endif;
    end;
    for dir : dir_t do
      reset_stream(q, dir);
      if psn_table[q][dir].learned then
        psn_table[q][dir].expected := (PSN_SPACE - distance) % PSN_SPACE;
      endif;
    end;
  end;
end;

-- ager retires exchanges left behind by a reconnect

ruleset w : way_t do
  rule "age exchange"
    exchange_table[w].valid & !exchange_table[w].live
  ==>
  begin
    cover "stale exchange aged with its map entry" exchange_table[w].owns;
    close_exchange(w);
  end;
end;

-- properties

invariant "every map entry is owned by one open exchange of its key"
  forall w : way_t do
    map_table[w].valid ->
      exists x : way_t do
        exchange_table[x].valid & exchange_table[x].owns
        & exchange_table[x].location = w & exchange_table[x].qp = map_table[w].qp
        & exchange_table[x].cid = map_table[w].cid
      endexists
  endforall;

invariant "every owning exchange holds its map entry alone"
  forall x : way_t do
    (exchange_table[x].valid & exchange_table[x].owns) ->
      (map_table[exchange_table[x].location].valid
       & forall y : way_t do
           (y != x & exchange_table[y].valid & exchange_table[y].owns)
           -> exchange_table[y].location != exchange_table[x].location
         endforall)
  endforall;

liveness "tables and links can drain"
  forall q : qp_t do
    (forall c : cid_t do command[q][c].phase = Idle endforall)
    & link[q][I2T].count = 0 & link[q][T2I].count = 0
  endforall
  & forall w : way_t do !map_table[w].valid & !exchange_table[w].valid endforall;
