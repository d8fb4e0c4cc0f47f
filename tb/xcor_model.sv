// Correlator reference model

package xcor_model_pkg;

  localparam int DIR_I2T = 0;
  localparam int DIR_T2I = 1;

  localparam bit [20:0] TIME_LIMIT = 21'h1FFFFF;
  localparam bit [23:0] BYTES_LIMIT = 24'hFFFFFF;

  // Descriptor and record layouts
  typedef struct packed {
    bit [23:0] length;
    bit [31:0] offset;
    bit [31:0] rkey;
    bit [15:0] cid;
    bit [7:0]  opcode;
    bit [23:0] psn;
    bit [7:0]  qp;
    bit [47:0] ts;
  } descriptor_t;

  typedef struct packed {
    bit [15:0] reserved;
    bit [47:0] event_time;
    bit [7:0]  status;
    bit [15:0] cid;
    bit [7:0]  qp;
    bit [31:0] bytes;
    bit [31:0] last_to_event;
    bit [31:0] first_data;
    bit [31:0] total;
    bit [31:0] command_time;
  } record_t;

  typedef enum int {
    KIND_COMMAND,
    KIND_COMPLETION,
    KIND_SEND_PART,
    KIND_WRITE,
    KIND_READ_REQUEST,
    KIND_READ_RESPONSE,
    KIND_OTHER
  } kind_t;

  typedef enum int {
    VERDICT_ACCEPT,
    VERDICT_DUPLICATE,
    VERDICT_RESYNC,
    VERDICT_UNCHECKED
  } verdict_t;

  // Event counters in register order from 0x040
  typedef enum int {
    COUNT_DESC_I2T,
    COUNT_DESC_T2I,
    COUNT_PSN_DUPLICATE,
    COUNT_PSN_RESYNC,
    COUNT_EXCH_OPENED,
    COUNT_EXCH_FULL,
    COUNT_EXCH_REPLACED,
    COUNT_UNMATCHED_DATA,
    COUNT_UNMATCHED_COMPLETION,
    COUNT_MAP_MISSING,
    COUNT_RECORDS,
    COUNT_AGED,
    COUNT_AGER_WAIT
  } counter_t;

  localparam int COUNTERS = 13;

  function automatic string counter_name(int index);
    case (index)
      COUNT_DESC_I2T:             return "DESC_I2T";
      COUNT_DESC_T2I:             return "DESC_T2I";
      COUNT_PSN_DUPLICATE:        return "PSN_DUPLICATE";
      COUNT_PSN_RESYNC:           return "PSN_RESYNC";
      COUNT_EXCH_OPENED:          return "EXCH_OPENED";
      COUNT_EXCH_FULL:            return "EXCH_FULL";
      COUNT_EXCH_REPLACED:        return "EXCH_REPLACED";
      COUNT_UNMATCHED_DATA:       return "UNMATCHED_DATA";
      COUNT_UNMATCHED_COMPLETION: return "UNMATCHED_COMPLETION";
      COUNT_MAP_MISSING:          return "MAP_MISSING";
      COUNT_RECORDS:              return "RECORDS";
      COUNT_AGED:                 return "AGED";
      default:                    return "AGER_WAIT";
    endcase
  endfunction

  function automatic kind_t opcode_kind(bit [7:0] opcode, int dir);
    case (opcode)
      8'h02, 8'h03, 8'h04, 8'h05, 8'h16, 8'h17: return (dir == DIR_I2T) ? KIND_COMMAND : KIND_COMPLETION;
      8'h00, 8'h01:                             return KIND_SEND_PART;
      8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B: return KIND_WRITE;
      8'h0C:                                    return KIND_READ_REQUEST;
      8'h0D, 8'h0E, 8'h0F, 8'h10:               return KIND_READ_RESPONSE;
      default:                                  return KIND_OTHER;
    endcase
  endfunction

  function automatic bit [6:0] map_set(bit [7:0] qp, bit [31:0] rkey);
    return rkey[6:0] ^ rkey[13:7] ^ rkey[20:14] ^ rkey[27:21] ^ {3'b000, rkey[31:28]} ^ qp[6:0];
  endfunction

  function automatic bit [6:0] exchange_set(bit [7:0] qp, bit [15:0] cid);
    return qp[6:0] ^ cid[6:0];
  endfunction

  // Make an R_Key near a seed that falls into a chosen map set
  function automatic bit [31:0] rkey_in_set(bit [31:0] seed, bit [7:0] qp, bit [6:0] set);
    bit [31:0] rkey;
    rkey = seed;
    rkey[6:0] = seed[6:0] ^ map_set(qp, seed) ^ set;
    return rkey;
  endfunction

  function automatic int pmtu_bytes(bit [2:0] code);
    return 256 << ((code > 3'd4) ? 4 : int'(code));
  endfunction

  // Count the PSNs that a descriptor takes, 0 when it is not checked
  function automatic int psn_span(kind_t kind, bit [23:0] length, bit [2:0] pmtu_code);
    int size;
    if (kind == KIND_READ_RESPONSE || kind == KIND_OTHER) return 0;
    if (kind != KIND_READ_REQUEST) return 1;
    if (length == 0) return 1;
    size = pmtu_bytes(pmtu_code);
    return (int'(length) + size - 1) / size;
  endfunction

  function automatic bit [20:0] relative_time(bit [31:0] now, bit [31:0] start);
    bit [31:0] difference;
    difference = now - start;
    return (difference >= {11'd0, TIME_LIMIT}) ? TIME_LIMIT : difference[20:0];
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("qp %0d cid 0x%04h status 0x%02h cmd 0x%08h total %0d first %0d last_to_event %0d bytes %0d event 0x%012h top 0x%04h",
                     r.qp, r.cid, r.status, r.command_time, r.total, r.first_data, r.last_to_event, r.bytes,
                     r.event_time, r.reserved);
  endfunction

  function automatic string descriptor_text(descriptor_t d, int dir);
    return $sformatf("%s ts 0x%012h qp %0d psn 0x%06h op 0x%02h cid 0x%04h rkey 0x%08h len %0d",
                     (dir == DIR_I2T) ? "i2t" : "t2i", d.ts, d.qp, d.psn, d.opcode, d.cid, d.rkey, d.length);
  endfunction

  // Compare two records field by field, empty when equal
  function automatic string record_difference(record_t expected, record_t seen);
    string text;
    text = "";
    if (seen.command_time != expected.command_time)
      text = {text, $sformatf(" command_time 0x%08h/0x%08h", expected.command_time, seen.command_time)};
    if (seen.total != expected.total)
      text = {text, $sformatf(" total %0d/%0d", expected.total, seen.total)};
    if (seen.first_data != expected.first_data)
      text = {text, $sformatf(" first_data %0d/%0d", expected.first_data, seen.first_data)};
    if (seen.last_to_event != expected.last_to_event)
      text = {text, $sformatf(" last_to_event %0d/%0d", expected.last_to_event, seen.last_to_event)};
    if (seen.bytes != expected.bytes)
      text = {text, $sformatf(" bytes %0d/%0d", expected.bytes, seen.bytes)};
    if (seen.qp != expected.qp)
      text = {text, $sformatf(" qp %0d/%0d", expected.qp, seen.qp)};
    if (seen.cid != expected.cid)
      text = {text, $sformatf(" cid 0x%04h/0x%04h", expected.cid, seen.cid)};
    if (seen.status != expected.status)
      text = {text, $sformatf(" status 0x%02h/0x%02h", expected.status, seen.status)};
    if (seen.event_time != expected.event_time)
      text = {text, $sformatf(" event_time 0x%012h/0x%012h", expected.event_time, seen.event_time)};
    if (seen.reserved != expected.reserved)
      text = {text, $sformatf(" bits 255:240 0x%04h/0x%04h", expected.reserved, seen.reserved)};
    return text;
  endfunction

  typedef struct {
    bit        learned;
    bit [23:0] expected;
    bit [31:0] seen;
  } psn_entry_t;

  typedef struct {
    bit        valid;
    bit [7:0]  qp;
    bit [31:0] rkey;
    bit [15:0] cid;
    longint    freed_cycle;
  } map_entry_t;

  typedef struct {
    bit        valid;
    bit        data_seen;
    bit        owns;
    bit        no_map;
    bit [7:0]  qp;
    bit [15:0] cid;
    int        map_set;
    int        map_way;
    bit [31:0] command_time;
    bit [20:0] first_data;
    bit [20:0] last_data;
    bit [23:0] bytes;
  } exchange_t;

  typedef struct {
    record_t record;
    longint  cycle;
    int      set;
    int      way;
  } expected_t;

  localparam int KEEP_ENTRY = -2;

  class xcor_model;

    psn_entry_t psn[2][256];
    map_entry_t map[128][4];
    exchange_t  exchange[128][4];
    bit [31:0]  counter[COUNTERS];
    bit [47:0]  newest_ts;

    // Control registers as the core sees them
    bit [2:0]   pmtu_code;
    bit [23:0]  psn_rewind;
    bit [31:0]  age_limit;

    // A freed map way stays taken for commands this many edges behind the free.
    // Outside exact timing a command that could fall either side is a hazard.
    bit         exact_free_timing;
    int         free_window;
    int         loose_window;

    expected_t  completions[$];
    expected_t  aged[$];
    int         ager_pointer;
    int         errors;
    bit         verbose;
    verdict_t   last_verdict;
    bit         last_table_use;

    function new();
      exact_free_timing = 0;
      free_window = 4;
      loose_window = 32;
      errors = 0;
      verbose = 0;
      register_reset();
      core_reset();
    endfunction

    function void report(string text);
      errors++;
      $display("ERROR model: %s", text);
    endfunction

    function void register_reset();
      pmtu_code = 3'd4;
      psn_rewind = 24'h001000;
      age_limit = 32'd0;
    endfunction

    // Clear the tables as the init sweep or a memory test does
    function void clear_tables();
      for (int d = 0; d < 2; d++) begin
        for (int q = 0; q < 256; q++) begin
          psn[d][q].learned = 1'b0;
          psn[d][q].expected = 24'd0;
          psn[d][q].seen = 32'd0;
        end
      end
      for (int s = 0; s < 128; s++) begin
        for (int w = 0; w < 4; w++) begin
          map[s][w].valid = 1'b0;
          map[s][w].qp = 8'd0;
          map[s][w].rkey = 32'd0;
          map[s][w].cid = 16'd0;
          map[s][w].freed_cycle = -64'sd1000000;
          exchange[s][w] = '{default: 0};
        end
      end
    endfunction

    function void core_reset();
      clear_tables();
      for (int i = 0; i < COUNTERS; i++) counter[i] = 32'd0;
      newest_ts = 48'd0;
      completions.delete();
      aged.delete();
      ager_pointer = -1;
    endfunction

    function void count_accept(int dir);
      counter[(dir == DIR_I2T) ? COUNT_DESC_I2T : COUNT_DESC_T2I]++;
    endfunction

    function int open_exchanges();
      int count;
      count = 0;
      for (int s = 0; s < 128; s++)
        for (int w = 0; w < 4; w++)
          if (exchange[s][w].valid) count++;
      return count;
    endfunction

    // PSN window
    function bit marked(psn_entry_t entry, bit [23:0] value);
      bit [23:0] offset;
      offset = value - entry.expected;
      return (offset >= 24'd1) && (offset <= 24'd32) && entry.seen[5'(offset - 24'd1)];
    endfunction

    function verdict_t check_psn(int dir, bit [7:0] qp, bit [23:0] value, int span);
      psn_entry_t entry;
      psn_entry_t next;
      bit [23:0] distance;
      bit [24:0] behind;
      entry = psn[dir][qp];

      if (!entry.learned) begin
        next.learned = 1'b1;
        next.expected = value + 24'(span);
        next.seen = 32'd0;
        psn[dir][qp] = next;
        return VERDICT_ACCEPT;
      end

      distance = value - entry.expected;
      behind = 25'h1000000 - {1'b0, distance};

      // Advance in order over the run of marked PSNs
      if (distance == 24'd0) begin
        next.learned = 1'b1;
        next.expected = value + 24'(span);
        while (marked(entry, next.expected)) next.expected = next.expected + 24'd1;
        for (int i = 0; i < 32; i++) next.seen[i] = marked(entry, next.expected + 24'(i + 1));
        psn[dir][qp] = next;
        return VERDICT_ACCEPT;
      end

      // Mark a PSN ahead inside the window
      if (distance <= 24'd32) begin
        if (entry.seen[5'(distance - 24'd1)]) return VERDICT_DUPLICATE;
        for (int i = 0; i < span && int'(distance) + i <= 32; i++) entry.seen[int'(distance) - 1 + i] = 1'b1;
        psn[dir][qp] = entry;
        return VERDICT_ACCEPT;
      end

      if (behind <= {1'b0, psn_rewind}) return VERDICT_DUPLICATE;

      next.learned = 1'b1;
      next.expected = value + 24'(span);
      next.seen = 32'd0;
      psn[dir][qp] = next;
      return VERDICT_RESYNC;
    endfunction

    // R_Key map
    function bit map_recent(int set, int way, longint cycle, int window);
      return !map[set][way].valid && (cycle - map[set][way].freed_cycle < window);
    endfunction

    function int map_find(bit [7:0] qp, bit [31:0] rkey);
      int set;
      set = map_set(qp, rkey);
      for (int w = 0; w < 4; w++)
        if (map[set][w].valid && map[set][w].qp == qp && map[set][w].rkey == rkey) return w;
      return -1;
    endfunction

    // Find the way for an insert, -1 for no mapping, or KEEP_ENTRY when a live
    // entry of the key already holds the command's own ID
    function int map_insert_way(descriptor_t d, longint cycle);
      int set;
      int window;
      int found;
      bit recent_free;
      set = map_set(d.qp, d.rkey);
      window = exact_free_timing ? free_window : loose_window;
      recent_free = 1'b0;
      found = map_find(d.qp, d.rkey);
      if (found >= 0) return (map[set][found].cid == d.cid) ? KEEP_ENTRY : -1;

      // A command inside the free window still sees the old entry, and with it the match
      for (int w = 0; w < 4; w++) begin
        if (map_recent(set, w, cycle, window) && map[set][w].qp == d.qp && map[set][w].rkey == d.rkey) begin
          if (exact_free_timing) return -1;
          report($sformatf("hazard: command reuses R_Key 0x%08h on qp %0d freed %0d clocks before",
                           d.rkey, d.qp, cycle - map[set][w].freed_cycle));
        end
      end
      for (int w = 0; w < 4; w++) begin
        if (!map[set][w].valid) begin
          if (!map_recent(set, w, cycle, window)) return w;
          recent_free = 1'b1;
        end
      end
      if (recent_free && !exact_free_timing)
        report($sformatf("hazard: map set %0d has only recently freed ways for %s", set, descriptor_text(d, DIR_I2T)));
      return -1;
    endfunction

    function void map_free(int set, int way, longint cycle);
      map[set][way].valid = 1'b0;
      map[set][way].freed_cycle = cycle;
    endfunction

    // Exchange table
    function int exchange_find(bit [7:0] qp, bit [15:0] cid);
      int set;
      set = exchange_set(qp, cid);
      for (int w = 0; w < 4; w++)
        if (exchange[set][w].valid && exchange[set][w].qp == qp && exchange[set][w].cid == cid) return w;
      return -1;
    endfunction

    function record_t make_record(exchange_t entry, bit [47:0] event_time, bit is_aged);
      record_t r;
      bit time_saturated;
      r = '0;
      r.command_time = entry.command_time;
      r.total = event_time[31:0] - entry.command_time;
      if (entry.data_seen) begin
        r.first_data = {11'd0, entry.first_data};
        r.last_to_event = r.total - {11'd0, entry.last_data};
      end
      r.bytes = {8'd0, entry.bytes};
      r.qp = entry.qp;
      r.cid = entry.cid;
      time_saturated = entry.data_seen && (entry.first_data == TIME_LIMIT || entry.last_data == TIME_LIMIT);
      r.status = {3'b000, entry.bytes == BYTES_LIMIT, time_saturated, entry.no_map, entry.data_seen, is_aged};
      r.event_time = event_time;
      return r;
    endfunction

    function void command(descriptor_t d, longint cycle);
      int map_way;
      int set;
      int way;
      int free_way;
      int kept_set;
      int kept_way;
      bit kept;
      exchange_t entry;
      map_way = -1;
      kept = 1'b0;
      entry = '{default: 0};
      entry.valid = 1'b1;
      entry.qp = d.qp;
      entry.cid = d.cid;
      entry.command_time = d.ts[31:0];
      set = exchange_set(d.qp, d.cid);
      way = exchange_find(d.qp, d.cid);

      if (d.length != 0) begin
        map_way = map_insert_way(d, cycle);
        if (map_way == KEEP_ENTRY) begin
          // Take the entry over from the open exchange that it replaces
          kept_set = map_set(d.qp, d.rkey);
          kept_way = map_find(d.qp, d.rkey);
          if (way >= 0 && exchange[set][way].owns && exchange[set][way].map_set == kept_set &&
              exchange[set][way].map_way == kept_way) begin
            kept = 1'b1;
            entry.owns = 1'b1;
            entry.map_set = kept_set;
            entry.map_way = kept_way;
          end else begin
            entry.no_map = 1'b1;
            report($sformatf("map entry of command ID 0x%04h on qp %0d is live without its exchange", d.cid, d.qp));
          end
        end else if (map_way >= 0) begin
          entry.owns = 1'b1;
          entry.map_set = map_set(d.qp, d.rkey);
          entry.map_way = map_way;
          map[entry.map_set][map_way].valid = 1'b1;
          map[entry.map_set][map_way].qp = d.qp;
          map[entry.map_set][map_way].rkey = d.rkey;
          map[entry.map_set][map_way].cid = d.cid;
        end else begin
          entry.no_map = 1'b1;
        end
      end

      free_way = -1;
      for (int w = 3; w >= 0; w--)
        if (!exchange[set][w].valid) free_way = w;

      if (way >= 0) begin
        counter[COUNT_EXCH_REPLACED]++;
        if (exchange[set][way].owns && !kept) map_free(exchange[set][way].map_set, exchange[set][way].map_way, cycle);
        exchange[set][way] = entry;
        if (entry.no_map) counter[COUNT_MAP_MISSING]++;
        if (verbose) $display("model: replaced exchange set %0d way %0d, map entry %0s", set, way, kept ? "kept" : "not kept");
      end else if (free_way >= 0) begin
        counter[COUNT_EXCH_OPENED]++;
        exchange[set][free_way] = entry;
        if (entry.no_map) counter[COUNT_MAP_MISSING]++;
        if (verbose) $display("model: opened exchange set %0d way %0d map way %0d", set, free_way, map_way);
      end else begin
        counter[COUNT_EXCH_FULL]++;
        if (entry.owns) map_free(entry.map_set, entry.map_way, cycle);
        // MAP_MISSING is not specified for a dropped command, so stimulus must avoid the case
        if (entry.no_map) report($sformatf("hazard: command without a map way dropped for a full set: %s", descriptor_text(d, DIR_I2T)));
        if (verbose) $display("model: exchange set %0d full", set);
      end
    endfunction

    function void data(descriptor_t d, kind_t kind);
      int set;
      int way;
      int exchange_way;
      int exchange_index;
      bit [15:0] cid;
      bit [20:0] relative;
      set = map_set(d.qp, d.rkey);
      way = map_find(d.qp, d.rkey);
      if (way < 0) begin
        counter[COUNT_UNMATCHED_DATA]++;
        if (verbose) $display("model: data missed the map");
        return;
      end
      cid = map[set][way].cid;
      exchange_index = exchange_set(d.qp, cid);
      exchange_way = exchange_find(d.qp, cid);
      if (exchange_way < 0 || !exchange[exchange_index][exchange_way].owns ||
          exchange[exchange_index][exchange_way].map_set != set || exchange[exchange_index][exchange_way].map_way != way) begin
        counter[COUNT_UNMATCHED_DATA]++;
        if (verbose) $display("model: data hit a map entry that no exchange owns");
        return;
      end
      relative = relative_time(d.ts[31:0], exchange[exchange_index][exchange_way].command_time);
      if (!exchange[exchange_index][exchange_way].data_seen) exchange[exchange_index][exchange_way].first_data = relative;
      exchange[exchange_index][exchange_way].data_seen = 1'b1;
      exchange[exchange_index][exchange_way].last_data = relative;
      if (kind != KIND_READ_RESPONSE) begin
        if ({1'b0, exchange[exchange_index][exchange_way].bytes} + {1'b0, d.length} >= {1'b0, BYTES_LIMIT})
          exchange[exchange_index][exchange_way].bytes = BYTES_LIMIT;
        else
          exchange[exchange_index][exchange_way].bytes = exchange[exchange_index][exchange_way].bytes + d.length;
      end
      if (verbose) $display("model: data matched cid 0x%04h relative %0d", cid, relative);
    endfunction

    function void completion(descriptor_t d, longint cycle);
      int set;
      int way;
      expected_t item;
      set = exchange_set(d.qp, d.cid);
      way = exchange_find(d.qp, d.cid);
      if (way < 0) begin
        counter[COUNT_UNMATCHED_COMPLETION]++;
        if (verbose) $display("model: completion unmatched");
        return;
      end
      item.record = make_record(exchange[set][way], d.ts, 1'b0);
      item.cycle = cycle;
      item.set = set;
      item.way = way;
      completions.push_back(item);
      if (exchange[set][way].owns) map_free(exchange[set][way].map_set, exchange[set][way].map_way, cycle);
      exchange[set][way].valid = 1'b0;
      counter[COUNT_RECORDS]++;
      if (verbose) $display("model: record %s", record_text(item.record));
    endfunction

    // Apply one descriptor in merge order
    function void process(descriptor_t d, int dir, longint cycle);
      kind_t kind;
      int span;
      kind = opcode_kind(d.opcode, dir);
      span = psn_span(kind, d.length, pmtu_code);
      newest_ts = d.ts;
      last_verdict = VERDICT_UNCHECKED;
      last_table_use = 1'b0;
      if (span > 0) begin
        last_verdict = check_psn(dir, d.qp, d.psn, span);
        if (last_verdict == VERDICT_RESYNC) counter[COUNT_PSN_RESYNC]++;
      end
      if (verbose) $display("model: cycle %0d %s verdict %s", cycle, descriptor_text(d, dir), last_verdict.name());
      if (last_verdict == VERDICT_DUPLICATE) begin
        counter[COUNT_PSN_DUPLICATE]++;
        return;
      end
      // mark a slot that reads the exchange table
      case (kind)
        KIND_COMMAND,
        KIND_COMPLETION:    last_table_use = 1'b1;
        KIND_WRITE,
        KIND_READ_REQUEST,
        KIND_READ_RESPONSE: last_table_use = map_find(d.qp, d.rkey) >= 0;
        default:            ;
      endcase
      case (kind)
        KIND_COMMAND:       command(d, cycle);
        KIND_COMPLETION:    completion(d, cycle);
        KIND_WRITE,
        KIND_READ_REQUEST,
        KIND_READ_RESPONSE: data(d, kind);
        default:            ;
      endcase
    endfunction

    // Retire at rest every exchange older than the limit, lowest way first
    function int age_all(longint cycle);
      int count;
      expected_t item;
      count = 0;
      if (age_limit == 32'd0) return 0;
      for (int s = 0; s < 128; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (exchange[s][w].valid && (newest_ts[31:0] - exchange[s][w].command_time) > age_limit) begin
            item.record = make_record(exchange[s][w], newest_ts, 1'b1);
            item.cycle = cycle;
            item.set = s;
            item.way = w;
            aged.push_back(item);
            if (exchange[s][w].owns) map_free(exchange[s][w].map_set, exchange[s][w].map_way, cycle);
            exchange[s][w].valid = 1'b0;
            counter[COUNT_AGED]++;
            count++;
          end
        end
      end
      return count;
    endfunction

    // Move an aged record to a later event time. A visit under traffic may come
    // after newer descriptors have passed the merge, so any event time from the
    // one at ageing up to the newest merged so far is taken, and the latencies
    // are checked against it.
    function record_t record_at(record_t expected, bit [47:0] event_time);
      record_t moved;
      bit [31:0] last_data;
      moved = expected;
      if (event_time <= expected.event_time || event_time > newest_ts) return moved;
      last_data = expected.total - expected.last_to_event;
      moved.event_time = event_time;
      moved.total = event_time[31:0] - expected.command_time;
      if (expected.status[1]) moved.last_to_event = moved.total - last_data;
      return moved;
    endfunction

    // Match an aged record against the walk of the ager pointer. The first record
    // of a batch sets the pointer, every later one must come from the next set on.
    function bit take_aged(record_t seen, output string text);
      int found;
      int walked;
      found = -1;
      walked = -1;
      text = "";
      foreach (aged[i]) begin
        if (found < 0 && aged[i].record.qp == seen.qp && aged[i].record.cid == seen.cid) found = i;
      end
      if (found < 0) begin
        text = $sformatf("unexpected aged record %s", record_text(seen));
        return 1'b0;
      end
      if (ager_pointer < 0) begin
        for (int i = 0; i < found; i++) begin
          if (aged[i].set == aged[found].set)
            text = $sformatf("aged record of set %0d way %0d left before way %0d", aged[found].set, aged[found].way, aged[i].way);
        end
      end else begin
        for (int step = 1; step <= 128 && walked < 0; step++) begin
          foreach (aged[i]) begin
            if (walked < 0 && aged[i].set == (ager_pointer + step) % 128) walked = i;
          end
        end
        if (walked != found)
          text = $sformatf("aged record of set %0d way %0d left where the ager walk from set %0d gives set %0d way %0d",
                           aged[found].set, aged[found].way, ager_pointer, aged[walked].set, aged[walked].way);
      end
      if (text == "") text = record_difference(record_at(aged[found].record, seen.event_time), seen);
      ager_pointer = aged[found].set;
      aged.delete(found);
      if (aged.size() == 0) ager_pointer = -1;
      return text == "";
    endfunction

  endclass

endpackage
