// Testbench infrastructure

`timescale 1ns/1ps

package xcor_bench_pkg;

  import xcor_model_pkg::*;

  // Opcodes
  localparam bit [7:0] OP_SEND_MIDDLE = 8'h01;
  localparam bit [7:0] OP_SEND_LAST = 8'h02;
  localparam bit [7:0] OP_SEND_ONLY = 8'h04;
  localparam bit [7:0] OP_SEND_ONLY_INVALIDATE = 8'h17;
  localparam bit [7:0] OP_WRITE_FIRST = 8'h06;
  localparam bit [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam bit [7:0] OP_WRITE_LAST = 8'h08;
  localparam bit [7:0] OP_WRITE_ONLY = 8'h0A;
  localparam bit [7:0] OP_READ_REQUEST = 8'h0C;
  localparam bit [7:0] OP_READ_FIRST = 8'h0D;
  localparam bit [7:0] OP_READ_MIDDLE = 8'h0E;
  localparam bit [7:0] OP_READ_LAST = 8'h0F;
  localparam bit [7:0] OP_READ_ONLY = 8'h10;
  localparam bit [7:0] OP_ACK = 8'h11;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_AGE_LIMIT = 12'h008;
  localparam bit [11:0] REG_PSN_REWIND = 12'h00C;
  localparam bit [11:0] REG_BIST_CTRL = 12'h010;
  localparam bit [11:0] REG_BIST_STATUS = 12'h014;
  localparam bit [11:0] REG_BIST_FAIL = 12'h018;
  localparam bit [11:0] REG_BIST_CYCLES = 12'h01C;
  localparam bit [11:0] REG_STATUS = 12'h020;
  localparam bit [11:0] REG_COUNTERS = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h58434F52;
  localparam bit [31:0] CTRL_RESET = 32'h00040201;
  localparam bit [31:0] CTRL_FIELDS = 32'h00070301;
  localparam bit [31:0] REWIND_RESET = 32'h00001000;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DROPPED = -1;

  localparam int CORE_RESET_MIN = 4;
  localparam int REG_RESET_MIN = 2;
  localparam int SWEEP_CLOCKS = 256;
  localparam int LATENCY_LIMIT = 13;
  localparam int BIST_RUN_LIMIT = 2590;
  // Ten March C- operations a row, a clock each, on 128 rows of two groups
  localparam int BIST_OPERATIONS = 2560;
  localparam int BIST_MACRO_LIMIT = 3000;
  localparam int FIFO_RECORDS = 12;

  // Job steps and kinds for generated traffic
  localparam int STEP_NONE = 0;
  localparam int STEP_COMMAND = 1;
  localparam int STEP_WRITE = 2;
  localparam int STEP_COMPLETION = 3;
  localparam int STEP_READ_REQUEST = 4;
  localparam int STEP_RESPONSE = 5;
  localparam int STEP_LAST_RESPONSE = 6;

  localparam int JOB_READ = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_BARE = 2;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Descriptor waiting to be offered, and one taken by a port
  typedef struct {
    descriptor_t desc;
    bit          fixed_ts;
    int          gap;
    longint      not_before;
    int          serial;
    int          job;
    int          step;
  } template_t;

  typedef struct {
    descriptor_t desc;
    int          dir;
    longint      cycle;
    int          serial;
  } arrival_t;

  typedef struct {
    record_t record;
    longint  appear;
    longint  taken;
  } seen_record_t;

  typedef struct {
    int        kind;
    bit [7:0]  qp;
    bit [15:0] cid;
    bit [31:0] rkey;
    bit [23:0] length;
    int        pieces;
    bit [23:0] request_psn;
    int        exchange_index;
    int        map_index;
    bit        started;
  } job_t;

  class xcor_bench;

    // Inputs that the bench drives
    logic         rst_n;
    logic         reg_rst_n;
    logic         i2t_valid;
    logic [191:0] i2t_data;
    logic         t2i_valid;
    logic [191:0] t2i_data;
    logic         rec_tready;
    logic         s_axil_awvalid;
    logic [11:0]  s_axil_awaddr;
    logic         s_axil_wvalid;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_bready;
    logic         s_axil_arvalid;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_rready;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;

    // Outputs and reg_clk as last taken from the ports
    logic         reg_clk;
    logic         i2t_ready;
    logic         t2i_ready;
    logic         rec_tvalid;
    logic [255:0] rec_tdata;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic         s_axil_bvalid;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arready;
    logic         s_axil_rvalid;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic [15:0]  scan_out;
    logic         mbist_done;
    logic         mbist_fail;

    // Bench state
    xcor_model   model;
    string       test_name;
    int          seed;
    int          errors;
    bit          finished;
    longint      cycle;
    longint      watchdog_limit;
    bit [63:0]   random_state;
    event        step_done;

    // Streams
    template_t   pending[2][$];
    template_t   shown[2];
    bit          presenting[2];
    bit          gated[2];
    int          idle_percent[2];
    arrival_t    arrivals[2][$];
    bit          model_enabled;
    bit          feed_hold;
    bit          arrival_order;
    longint      accepted_total[2];
    longint      accept_cycle[int];
    int          serial_count;
    bit [47:0]   ts_floor;
    bit [47:0]   last_ts[2];
    bit          last_seen[2];
    int          order_hazards;
    bit          strict_order;
    longint      not_offered[2];

    // Records
    seen_record_t seen_completions[$];
    seen_record_t seen_aged[$];
    bit           head_seen;
    longint       head_appear;
    longint       tready_low_cycle;
    bit           tready_hold_low;
    int           tready_percent;
    bit           check_latency;
    int           latency_max;
    int           latency_last;
    int           latency_count;
    int           latency_contended_max;
    longint       last_accept_at[2];
    bit           contended_at[longint];
    int           records_checked;
    int           aged_checked;
    seen_record_t aged_taken[$];
    bit           count_table_use;
    longint       table_use_at[$];
    bit           ager_quiet;
    bit           age_watch;
    bit [47:0]    age_watch_ts;
    int           age_watch_count;
    bit [255:0]   sample_tdata;
    bit           previous_tvalid;
    bit           previous_tready;
    bit [255:0]   previous_tdata;

    // Sampled handshakes for the coming edge
    bit          fire[2];
    bit          fire_record;
    bit          fire_aw;
    bit          fire_w;
    bit          fire_b;
    bit          fire_ar;
    bit          fire_r;
    bit [1:0]    sample_bresp;
    bit [1:0]    sample_rresp;
    bit [31:0]   sample_rdata;
    bit          reg_edge_last;
    bit          previous_bvalid;
    bit          previous_bready;
    bit [1:0]    previous_bresp;
    bit          previous_rvalid;
    bit          previous_rready;
    bit [31:0]   previous_rdata;
    bit [1:0]    previous_rresp;
    int          aw_taken;
    int          w_taken;
    int          b_taken;
    int          ar_taken;
    int          r_taken;
    longint      last_w_cycle;
    longint      last_aw_cycle;
    longint      last_b_cycle;
    bit          axi_random_delays;
    int          axi_read_delay;

    // Resets, given as edges at which the reset input is sampled low
    longint      core_low_from;
    longint      core_low_until;
    longint      reg_low_from;
    longint      reg_low_until;
    int          reg_reset_serial;
    longint      first_accept_after_reset;
    bit          core_checks_armed;
    bit          reg_checks_armed;
    longint      test_closed_from;
    longint      test_closed_until;
    bit          previous_done_pin;
    longint      done_rise_cycle;
    longint      reopen_cycle;
    longint      bist_start_cycle;
    bit          enable_at_reset;

    // Record fields that a test states for itself, keyed by {qp, cid}
    int          expect_bytes[bit [23:0]];
    int          expect_status[bit [23:0]];
    int          expect_first_data[bit [23:0]];
    int          expect_last_to_event[bit [23:0]];

    // Generated traffic
    job_t        jobs[int];
    int          job_serial;
    int          jobs_live;
    int          exchange_load[128];
    int          map_load[128];
    int          key_busy[bit [23:0]];
    int          rkey_busy[bit [39:0]];
    int          releasing[$];
    longint      release_cycle[int];
    bit          engine_on;
    bit [7:0]    engine_qps[$];
    int          engine_hot_exchange[$];
    int          engine_hot_map[$];
    int          engine_hot_percent;
    int          engine_max_jobs;
    int          engine_job_percent;
    int          engine_noise;
    int          engine_replace;
    int          engine_duplicate;
    template_t   recent_checked[2][$];
    bit [23:0]   next_psn[2][256];

    function new();
      errors = 0;
      finished = 1'b0;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
      repeat (4) void'(random_word());
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      model = new();
      model.verbose = $test$plusargs("verbose");
      // only the runs of release 1.1 name its ager rule
      ager_quiet = $test$plusargs("ager_quiet");
      watchdog_limit = 200000;

      for (int d = 0; d < 2; d++) begin
        presenting[d] = 1'b0;
        gated[d] = 1'b1;
        idle_percent[d] = 0;
        accepted_total[d] = 0;
        last_seen[d] = 1'b0;
        last_ts[d] = 48'd0;
        not_offered[d] = 0;
        fire[d] = 1'b0;
        for (int q = 0; q < 256; q++) next_psn[d][q] = 24'(random_word());
      end
      for (int s = 0; s < 128; s++) begin
        exchange_load[s] = 0;
        map_load[s] = 0;
      end
      model_enabled = 1'b1;
      feed_hold = 1'b0;
      arrival_order = 1'b0;
      serial_count = 0;
      ts_floor = 48'h0000_0001_0000 + 48'(random_below(1 << 20));
      order_hazards = 0;
      strict_order = 1'b1;
      head_seen = 1'b0;
      head_appear = 0;
      tready_low_cycle = -1000;
      tready_hold_low = 1'b0;
      tready_percent = 100;
      check_latency = 1'b0;
      latency_max = 0;
      latency_last = -1;
      latency_count = 0;
      latency_contended_max = 0;
      last_accept_at[0] = -1000;
      last_accept_at[1] = -1000;
      records_checked = 0;
      aged_checked = 0;
      count_table_use = 1'b0;
      age_watch = 1'b0;
      previous_tvalid = 1'b0;
      previous_tready = 1'b0;
      previous_tdata = '0;
      fire_record = 1'b0;
      fire_aw = 1'b0;
      fire_w = 1'b0;
      fire_b = 1'b0;
      fire_ar = 1'b0;
      fire_r = 1'b0;
      previous_bvalid = 1'b0;
      previous_bready = 1'b0;
      previous_bresp = 2'd0;
      previous_rvalid = 1'b0;
      previous_rready = 1'b0;
      previous_rdata = 32'd0;
      previous_rresp = 2'd0;
      aw_taken = 0;
      w_taken = 0;
      b_taken = 0;
      ar_taken = 0;
      r_taken = 0;
      last_w_cycle = 0;
      last_aw_cycle = 0;
      last_b_cycle = 0;
      axi_random_delays = 1'b1;
      axi_read_delay = 0;
      reg_reset_serial = 0;
      core_checks_armed = 1'b0;
      reg_checks_armed = 1'b0;
      test_closed_from = NEVER;
      test_closed_until = NEVER;
      previous_done_pin = 1'b0;
      done_rise_cycle = -1;
      reopen_cycle = -1;
      bist_start_cycle = 0;
      enable_at_reset = 1'b0;
      job_serial = 0;
      jobs_live = 0;
      engine_on = 1'b0;
      engine_defaults();
      first_accept_after_reset = -1;

      i2t_valid = 1'b0;
      t2i_valid = 1'b0;
      i2t_data = '0;
      t2i_data = '0;
      rec_tready = 1'b1;
      s_axil_awvalid = 1'b0;
      s_axil_awaddr = 12'd0;
      s_axil_wvalid = 1'b0;
      s_axil_wdata = 32'd0;
      s_axil_wstrb = 4'd0;
      s_axil_bready = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 12'd0;
      s_axil_rready = 1'b0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = 16'd0;

      // Both resets from the first edge, at their minimum lengths
      core_low_from = 1;
      core_low_until = 1 + CORE_RESET_MIN;
      reg_low_from = 1;
      reg_low_until = 1 + 2 * REG_RESET_MIN;
      if (test_name == "resets") begin
        core_low_from = NEVER;
        core_low_until = NEVER;
        reg_low_from = NEVER;
        reg_low_until = NEVER;
        model_enabled = 1'b0;
      end
      rst_n = (core_low_from != 1);
      reg_rst_n = (reg_low_from != 1);

    endfunction

    // Random numbers

    function bit [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random_word() % limit);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // Shuffle with the bench's own generator, so that every simulator sees the same order
    function void shuffle(ref int items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int kept;
        j = random_below(i + 1);
        kept = items[i];
        items[i] = items[j];
        items[j] = kept;
      end
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // Reporting

    function void fail(string text);
      errors++;
      if (errors <= 60) $display("ERROR [%0d] %s", cycle, text);
      if (errors == 60) $display("ERROR further errors are counted only");
    endfunction

    function void progress(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    function void check(bit condition, string text);
      if (!condition) fail(text);
    endfunction

    task tick(int count = 1);
      repeat (count) @(step_done);
    endtask

    function bit ready_now(int dir);
      return (dir == DIR_I2T) ? (i2t_ready === 1'b1) : (t2i_ready === 1'b1);
    endfunction

    function bit reset_acting(longint at);
      return at >= core_low_from + 1 && at <= core_low_until;
    endfunction

    function bit reg_reset_acting(longint at);
      return at >= reg_low_from + 2 && at <= reg_low_until;
    endfunction

    function bit key_before(bit [47:0] ts_a, int dir_a, bit [47:0] ts_b, int dir_b);
      return ts_a < ts_b || (ts_a == ts_b && dir_a < dir_b);
    endfunction

    // Drive the reset inputs for the coming edge
    function void drive_resets();
      rst_n = !((cycle + 1) >= core_low_from && (cycle + 1) < core_low_until);
      reg_rst_n = !((cycle + 1) >= reg_low_from && (cycle + 1) < reg_low_until);
    endfunction

    // Schedule a core reset, sampled low at `length` edges from `from`
    function void schedule_core_reset(longint from, int length);
      core_low_from = from;
      core_low_until = from + length;
      first_accept_after_reset = -1;
      drive_resets();
    endfunction

    // Schedule a register reset, sampled low at `reg_cycles` reg_clk edges from `from` on.
    // The reg_clk edges are the odd clk edges, since reg_clk starts low and rises on the first.
    function void schedule_register_reset(longint from, int reg_cycles);
      if (from[0] == 1'b0) from++;
      reg_low_from = from;
      reg_low_until = from + 2 * reg_cycles;
      reg_reset_serial++;
      drive_resets();
    endfunction

    // Take the handshakes of the edge just passed and set the inputs for the next
    function void bench_step();
      reg_edge_last = (reg_clk === 1'b1);
      drive_resets();
      take_descriptors();
      if (fire_record) take_record();
      if (cycle == core_low_from + 1) reset_discard();
      if (cycle == reg_low_from + 2) begin
        model.register_reset();
        aw_taken = 0;
        w_taken = 0;
        b_taken = 0;
        ar_taken = 0;
        r_taken = 0;
      end
      feed(1'b0);
      compare_records();
      release_jobs();
      for (int d = 0; d < 2; d++) present(d);
      drive_streams();
      if (tready_hold_low) rec_tready = 1'b0;
      else if (tready_percent >= 100) rec_tready = 1'b1;
      else rec_tready = chance(tready_percent);
      if (cycle >= watchdog_limit && !finished) begin
        fail($sformatf("watchdog: test %s still running after %0d clocks", test_name, cycle));
        finish_bench();
      end
    endfunction

    function void take_descriptors();
      bit [47:0] before_ts[2];
      bit        before_seen[2];
      for (int d = 0; d < 2; d++) begin
        before_ts[d] = last_ts[d];
        before_seen[d] = last_seen[d];
      end
      for (int d = 0; d < 2; d++) begin
        arrival_t arrival;
        if (!fire[d]) continue;
        presenting[d] = 1'b0;
        arrival.desc = shown[d].desc;
        arrival.dir = d;
        arrival.cycle = cycle;
        arrival.serial = shown[d].serial;
        if (!model_enabled) continue;
        if (core_checks_armed && cycle >= core_low_from + 2 && cycle <= core_low_until + SWEEP_CLOCKS)
          fail($sformatf("%s descriptor accepted %0d clocks after the core reset was first seen low (reset or sweep)",
                         d == DIR_I2T ? "i2t" : "t2i", cycle - core_low_from));
        if (cycle >= test_closed_from && cycle <= test_closed_until)
          fail($sformatf("%s descriptor accepted while the inputs must be closed", d == DIR_I2T ? "i2t" : "t2i"));
        if (first_accept_after_reset < 0 && cycle > core_low_until) first_accept_after_reset = cycle;
        if (before_seen[1 - d] && key_before(arrival.desc.ts, d, before_ts[1 - d], 1 - d)) begin
          order_hazards++;
          if (strict_order) fail($sformatf("bench order: %s accepted after an older key on the other stream", descriptor_text(arrival.desc, d)));
        end
        // Mark a completion right behind the other stream, which may wait for an older head
        if (d == DIR_T2I && opcode_kind(arrival.desc.opcode, d) == KIND_COMPLETION && cycle - last_accept_at[DIR_I2T] <= 6)
          contended_at[cycle] = 1'b1;
        last_accept_at[d] = cycle;
        last_ts[d] = arrival.desc.ts;
        last_seen[d] = 1'b1;
        accept_cycle[arrival.serial] = cycle;
        accepted_total[d]++;
        model.count_accept(d);
        if (model.verbose) $display("[%0d] accepted %s", cycle, descriptor_text(arrival.desc, d));
        arrivals[d].push_back(arrival);
        job_accepted(shown[d], cycle);
      end
    endfunction

    function void take_record();
      seen_record_t item;
      item.record = record_t'(sample_tdata);
      item.appear = head_appear;
      item.taken = cycle;
      head_seen = 1'b0;
      if (!model_enabled || !core_checks_armed) return;
      if (model.verbose) $display("[%0d] record %s", cycle, record_text(item.record));
      if (item.record.status[0]) seen_aged.push_back(item);
      else seen_completions.push_back(item);
    endfunction

    // Drop what the pipeline held once the core reset acts
    function void reset_discard();
      feed(1'b1);
      compare_records();
      foreach (seen_completions[i]) fail($sformatf("record before the reset with no completion: %s", record_text(seen_completions[i].record)));
      foreach (seen_aged[i]) fail($sformatf("aged record before the reset not expected: %s", record_text(seen_aged[i].record)));
      seen_completions.delete();
      seen_aged.delete();
      model.core_reset();
      arrivals[0].delete();
      arrivals[1].delete();
      contended_at.delete();
      head_seen = 1'b0;
      last_seen[0] = 1'b0;
      last_seen[1] = 1'b0;
      if (enable_at_reset) begin
        model_enabled = 1'b1;
        enable_at_reset = 1'b0;
      end
      if (model_enabled && !core_checks_armed) core_checks_armed = 1'b1;
    endfunction

    // Hand descriptors to the model in merge order: older key first, i2t on a tie.
    // A test that sends an older descriptor late can keep a lone head back (feed_hold)
    // or state that the merge takes them as they came (arrival_order).
    function void feed(bit flush);
      forever begin
        int dir;
        arrival_t arrival;
        bit have_i2t;
        bit have_t2i;
        have_i2t = arrivals[DIR_I2T].size() > 0;
        have_t2i = arrivals[DIR_T2I].size() > 0;
        if (!have_i2t && !have_t2i) break;
        if (have_i2t && have_t2i) begin
          if (arrival_order) dir = (arrivals[DIR_T2I][0].cycle < arrivals[DIR_I2T][0].cycle) ? DIR_T2I : DIR_I2T;
          else dir = key_before(arrivals[DIR_T2I][0].desc.ts, DIR_T2I, arrivals[DIR_I2T][0].desc.ts, DIR_I2T) ? DIR_T2I : DIR_I2T;
        end else begin
          dir = have_i2t ? DIR_I2T : DIR_T2I;
          if (!flush && feed_hold) break;
          if (!flush && !arrival_order && presenting[1 - dir] &&
              key_before(shown[1 - dir].desc.ts, 1 - dir, arrivals[dir][0].desc.ts, dir)) break;
        end
        arrival = arrivals[dir].pop_front();
        model.process(arrival.desc, arrival.dir, arrival.cycle);
        if (count_table_use && model.last_table_use) table_use_at.push_back(arrival.cycle);
        if (age_watch && model.newest_ts > age_watch_ts) begin
          age_watch = 1'b0;
          age_watch_count = model.age_all(arrival.cycle);
        end
      end
    endfunction

    function void compare_records();
      string text;
      while (seen_completions.size() > 0 && model.completions.size() > 0) begin
        seen_record_t item;
        expected_t expected;
        int latency;
        item = seen_completions.pop_front();
        expected = model.completions.pop_front();
        text = record_difference(expected.record, item.record);
        if (text != "")
          fail($sformatf("record differs (expected/seen):%s\n    expected %s\n    seen     %s", text,
                         record_text(expected.record), record_text(item.record)));
        records_checked++;
        check_stated(item.record);
        latency = int'(item.appear - expected.cycle);
        if (contended_at.exists(expected.cycle)) begin
          if (latency > latency_contended_max) latency_contended_max = latency;
          contended_at.delete(expected.cycle);
        end else if (tready_low_cycle < expected.cycle - 16) begin
          latency_last = latency;
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (check_latency && latency > LATENCY_LIMIT)
            fail($sformatf("record of qp %0d cid 0x%04h shown %0d clocks after its completion, limit %0d",
                           item.record.qp, item.record.cid, latency, LATENCY_LIMIT));
        end
      end
      while (seen_aged.size() > 0 && model.aged.size() > 0) begin
        seen_record_t item;
        item = seen_aged.pop_front();
        if (!model.take_aged(item.record, text)) fail(text);
        else aged_taken.push_back(item);
        aged_checked++;
      end
      if (seen_aged.size() > 0 && model.age_limit == 0 && model.aged.size() == 0) begin
        fail($sformatf("aged record while the ager is stopped: %s", record_text(seen_aged[0].record)));
        seen_aged.delete();
      end
      if (seen_completions.size() > 0 && cycle - seen_completions[0].taken > 4000) begin
        fail($sformatf("record with no completion in the model: %s", record_text(seen_completions[0].record)));
        void'(seen_completions.pop_front());
      end
    endfunction

    function void check_stated(record_t r);
      bit [23:0] key;
      key = {r.qp, r.cid};
      if (expect_bytes.exists(key)) begin
        if (r.bytes != expect_bytes[key]) fail($sformatf("qp %0d cid 0x%04h moved %0d bytes, the test expects %0d", r.qp, r.cid, r.bytes, expect_bytes[key]));
        expect_bytes.delete(key);
      end
      if (expect_status.exists(key)) begin
        if (r.status != expect_status[key]) fail($sformatf("qp %0d cid 0x%04h status 0x%02h, the test expects 0x%02h", r.qp, r.cid, r.status, expect_status[key]));
        expect_status.delete(key);
      end
      if (expect_first_data.exists(key)) begin
        if (r.first_data != 32'(expect_first_data[key]))
          fail($sformatf("qp %0d cid 0x%04h command to first data %0d, the test expects %0d", r.qp, r.cid, r.first_data, expect_first_data[key]));
        expect_first_data.delete(key);
      end
      if (expect_last_to_event.exists(key)) begin
        if (r.last_to_event != 32'(expect_last_to_event[key]))
          fail($sformatf("qp %0d cid 0x%04h last data to event %0d, the test expects %0d", r.qp, r.cid, r.last_to_event, expect_last_to_event[key]));
        expect_last_to_event.delete(key);
      end
    endfunction

    function void present(int dir);
      template_t item;
      if (presenting[dir]) return;
      if (pending[dir].size() == 0 && engine_on) job_fill(dir);
      if (pending[dir].size() == 0) return;
      item = pending[dir][0];
      if (item.not_before > cycle + 1) return;
      if (gated[dir] && !ready_now(dir)) return;
      if (idle_percent[dir] > 0 && chance(idle_percent[dir])) return;
      void'(pending[dir].pop_front());
      if (item.fixed_ts) begin
        if (item.desc.ts > ts_floor) ts_floor = item.desc.ts;
      end else begin
        ts_floor = ts_floor + 48'(1 + item.gap);
        item.desc.ts = ts_floor;
      end
      shown[dir] = item;
      presenting[dir] = 1'b1;
    endfunction

    function void drive_streams();
      i2t_valid = presenting[DIR_I2T];
      t2i_valid = presenting[DIR_T2I];
      i2t_data = presenting[DIR_I2T] ? 192'(shown[DIR_I2T].desc) : {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      t2i_data = presenting[DIR_T2I] ? 192'(shown[DIR_T2I].desc) : {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
    endfunction

    // Sample the outputs as the coming edge will see them
    function void bench_sample();
      bit reg_edge_next;
      longint next;
      next = cycle + 1;
      reg_edge_next = (reg_clk === 1'b0);

      fire[DIR_I2T] = (i2t_valid === 1'b1) && (i2t_ready === 1'b1);
      fire[DIR_T2I] = (t2i_valid === 1'b1) && (t2i_ready === 1'b1);
      fire_record = (rec_tvalid === 1'b1) && (rec_tready === 1'b1);
      sample_tdata = rec_tdata;
      if (rec_tready !== 1'b1) tready_low_cycle = next;
      if (rec_tvalid === 1'b1 && !head_seen) begin
        head_seen = 1'b1;
        head_appear = cycle;
      end
      for (int d = 0; d < 2; d++) if (!presenting[d]) not_offered[d]++;

      if (core_checks_armed) begin
        if ($isunknown({i2t_ready, t2i_ready, rec_tvalid}))
          fail($sformatf("unknown control output: i2t_ready %b t2i_ready %b rec_tvalid %b", i2t_ready, t2i_ready, rec_tvalid));
        if (rec_tvalid === 1'b1 && $isunknown(rec_tdata)) fail("rec_tdata unknown while rec_tvalid is high");
        if (test_mode === 1'b0 && scan_out !== 16'd0) fail($sformatf("scan_out %h while test_mode is 0", scan_out));
        if (next >= core_low_from + 2 && next <= core_low_until + SWEEP_CLOCKS && (i2t_ready === 1'b1 || t2i_ready === 1'b1))
          fail($sformatf("ready high %0d clocks after the core reset was first seen low", next - core_low_from));
        if (next >= core_low_from + 2 && next <= core_low_until + 1 && rec_tvalid !== 1'b0)
          fail("rec_tvalid high while the core reset acts");
        if (next >= test_closed_from && next <= test_closed_until && (i2t_ready === 1'b1 || t2i_ready === 1'b1))
          fail("ready high while the inputs must be closed");
        if (previous_tvalid && !previous_tready && !reset_acting(cycle)) begin
          if (rec_tvalid !== 1'b1) fail("rec_tvalid dropped before the record was taken");
          else if (rec_tdata !== previous_tdata) fail("rec_tdata changed before the record was taken");
        end
      end
      previous_tvalid = (rec_tvalid === 1'b1);
      previous_tready = (rec_tready === 1'b1);
      previous_tdata = rec_tdata;

      if (mbist_done === 1'b1 && !previous_done_pin) done_rise_cycle = cycle;
      previous_done_pin = (mbist_done === 1'b1);

      fire_aw = 1'b0;
      fire_w = 1'b0;
      fire_b = 1'b0;
      fire_ar = 1'b0;
      fire_r = 1'b0;
      if (!reg_edge_next) return;
      fire_aw = (s_axil_awvalid === 1'b1) && (s_axil_awready === 1'b1);
      fire_w = (s_axil_wvalid === 1'b1) && (s_axil_wready === 1'b1);
      fire_b = (s_axil_bvalid === 1'b1) && (s_axil_bready === 1'b1);
      fire_ar = (s_axil_arvalid === 1'b1) && (s_axil_arready === 1'b1);
      fire_r = (s_axil_rvalid === 1'b1) && (s_axil_rready === 1'b1);
      sample_bresp = s_axil_bresp;
      sample_rresp = s_axil_rresp;
      sample_rdata = s_axil_rdata;

      if (reg_checks_armed) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
          fail("unknown AXI4-Lite handshake output");
        if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) fail("bresp unknown");
        if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) fail("rdata or rresp unknown");
        if (core_checks_armed && $isunknown({mbist_done, mbist_fail})) fail("mbist_done or mbist_fail unknown");
        if (next >= reg_low_from + 4 && next <= reg_low_until + 2) begin
          if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
            fail("AXI4-Lite ready or valid high while the register reset acts");
          if ({mbist_done, mbist_fail} !== 2'b0) fail("mbist_done or mbist_fail high during the register reset");
        end
        if (!reg_reset_acting(next) && !reg_reset_acting(cycle - 1)) begin
          if (previous_bvalid && !previous_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp))
            fail("write response changed before it was taken");
          if (previous_rvalid && !previous_rready && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== previous_rdata || s_axil_rresp !== previous_rresp))
            fail("read data changed before it was taken");
        end
        if (fire_aw) aw_taken++;
        if (fire_w) w_taken++;
        if (fire_ar) ar_taken++;
        if (fire_b) begin
          if (aw_taken <= b_taken || w_taken <= b_taken) fail("write response without a write");
          b_taken++;
        end
        if (fire_r) begin
          if (ar_taken <= r_taken) fail("read data without a read");
          r_taken++;
        end
      end
      previous_bvalid = (s_axil_bvalid === 1'b1);
      previous_bready = (s_axil_bready === 1'b1);
      previous_bresp = s_axil_bresp;
      previous_rvalid = (s_axil_rvalid === 1'b1);
      previous_rready = (s_axil_rready === 1'b1);
      previous_rdata = s_axil_rdata;
      previous_rresp = s_axil_rresp;
    endfunction

    // Descriptors

    function descriptor_t make(bit [7:0] opcode, bit [7:0] qp, bit [23:0] psn, bit [15:0] cid,
                                         bit [31:0] rkey, bit [23:0] length);
      descriptor_t d;
      d.ts = 48'd0;
      d.qp = qp;
      d.psn = psn;
      d.opcode = opcode;
      d.cid = cid;
      d.rkey = rkey;
      d.offset = random_word();
      d.length = length;
      return d;
    endfunction

    function bit [23:0] take_psn(int dir, bit [7:0] qp, int span = 1);
      bit [23:0] value;
      value = next_psn[dir][qp];
      next_psn[dir][qp] = value + 24'(span);
      return value;
    endfunction

    function int send(int dir, descriptor_t d, int gap = -1, longint not_before = 0);
      template_t item;
      item.desc = d;
      item.fixed_ts = 1'b0;
      item.gap = (gap < 0) ? random_below(3) : gap;
      item.not_before = not_before;
      item.serial = serial_count++;
      item.job = -1;
      item.step = STEP_NONE;
      pending[dir].push_back(item);
      return item.serial;
    endfunction

    function int send_at_ts(int dir, descriptor_t d, bit [47:0] ts, longint not_before = 0);
      template_t item;
      d.ts = ts;
      item.desc = d;
      item.fixed_ts = 1'b1;
      item.gap = 0;
      item.not_before = not_before;
      item.serial = serial_count++;
      item.job = -1;
      item.step = STEP_NONE;
      pending[dir].push_back(item);
      return item.serial;
    endfunction

    function int send_command(bit [7:0] qp, bit [15:0] cid, bit [31:0] rkey, bit [23:0] length, longint not_before = 0);
      return send(DIR_I2T, make(OP_SEND_ONLY, qp, take_psn(DIR_I2T, qp), cid, rkey, length), -1, not_before);
    endfunction

    function int send_completion(bit [7:0] qp, bit [15:0] cid, longint not_before = 0);
      return send(DIR_T2I, make(OP_SEND_ONLY, qp, take_psn(DIR_T2I, qp), cid, random_word(), 24'd16), -1, not_before);
    endfunction

    function int send_write(int dir, bit [7:0] qp, bit [31:0] rkey, bit [23:0] length, longint not_before = 0,
                                      bit [7:0] opcode = OP_WRITE_ONLY);
      return send(dir, make(opcode, qp, take_psn(dir, qp), 16'(random_word()), rkey, length), -1, not_before);
    endfunction

    function int send_ack(int dir, bit [7:0] qp, int gap = -1);
      return send(dir, make(OP_ACK, qp, 24'(random_word()), 16'(random_word()), random_word(), 24'd0), gap);
    endfunction

    // Waiting

    task wait_sent(int limit = 20000);
      int waited;
      waited = 0;
      while ((pending[0].size() > 0 || pending[1].size() > 0 || presenting[0] || presenting[1]) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail($sformatf("descriptors still waiting after %0d clocks (%0d i2t, %0d t2i)", limit, pending[0].size(), pending[1].size()));
    endtask

    task wait_accepted(int serial, int limit = 5000);
      int waited;
      waited = 0;
      while (!accept_cycle.exists(serial) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail($sformatf("descriptor %0d not accepted after %0d clocks", serial, limit));
    endtask

    // Wait until all is sent, the pipeline is empty and every record is compared
    task drain(int limit = 6000, int settle = 40);
      int waited;
      int quiet;
      waited = 0;
      quiet = 0;
      while (quiet < settle && waited < limit) begin
        tick();
        waited++;
        if (pending[0].size() > 0 || pending[1].size() > 0 || presenting[0] || presenting[1] || fire_record) quiet = 0;
        else quiet++;
      end
      while ((model.completions.size() > 0 || seen_completions.size() > 0 || model.aged.size() > 0 || seen_aged.size() > 0 ||
              arrivals[0].size() > 0 || arrivals[1].size() > 0) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("drain timed out: %0d records expected, %0d seen, %0d aged expected, %0d aged seen, %0d %0d waiting",
                       model.completions.size(), seen_completions.size(), model.aged.size(), seen_aged.size(),
                       pending[0].size(), pending[1].size()));
        if (model.completions.size() > 0) $display("    first expected %s", record_text(model.completions[0].record));
        if (model.aged.size() > 0) $display("    first aged expected %s", record_text(model.aged[0].record));
        model.completions.delete();
        model.aged.delete();
        model.ager_pointer = -1;
        seen_completions.delete();
        seen_aged.delete();
      end
    endtask

    // Register port, one access of each kind at a time

    task reg_wait();
      do @(step_done); while (!reg_edge_last);
    endtask

    task reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                             input int order, output int response);
      bit address_done;
      bit data_done;
      int address_wait;
      int data_wait;
      int response_wait;
      int limit;
      int serial;
      response = RESP_DROPPED;
      address_done = 1'b0;
      data_done = 1'b0;
      address_wait = (order == 2) ? 2 + random_below(3) : 0;
      data_wait = (order == 1) ? 2 + random_below(3) : 0;
      response_wait = axi_random_delays ? random_below(3) : 0;
      limit = 400;
      serial = reg_reset_serial;
      reg_wait();
      forever begin
        if (serial != reg_reset_serial && cycle >= reg_low_from + 2) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          return;
        end
        if (fire_aw) begin
          address_done = 1'b1;
          s_axil_awvalid = 1'b0;
          last_aw_cycle = cycle;
        end
        if (fire_w) begin
          data_done = 1'b1;
          s_axil_wvalid = 1'b0;
          last_w_cycle = cycle;
        end
        if (fire_b) begin
          response = sample_bresp;
          s_axil_bready = 1'b0;
          last_b_cycle = cycle;
          if (!address_done || !data_done) fail("write response before address and data were taken");
          return;
        end
        if (!address_done && s_axil_awvalid !== 1'b1) begin
          if (address_wait == 0) begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr = address;
          end else begin
            address_wait--;
          end
        end
        if (!data_done && s_axil_wvalid !== 1'b1) begin
          if (data_wait == 0) begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = strobe;
          end else begin
            data_wait--;
          end
        end
        if (response_wait == 0) s_axil_bready = 1'b1;
        else if (address_done && data_done) response_wait--;
        limit--;
        if (limit == 0) begin
          fail($sformatf("write of 0x%03h got no response", address));
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          return;
        end
        reg_wait();
      end
    endtask

    task reg_read(input bit [11:0] address, output bit [31:0] data, output int response);
      bit address_done;
      int response_wait;
      int limit;
      int serial;
      response = RESP_DROPPED;
      data = 32'd0;
      address_done = 1'b0;
      response_wait = axi_random_delays ? random_below(3) : 0;
      if (axi_read_delay > 0) response_wait = axi_read_delay;
      limit = 400;
      serial = reg_reset_serial;
      reg_wait();
      forever begin
        if (serial != reg_reset_serial && cycle >= reg_low_from + 2) begin
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          return;
        end
        if (fire_ar) begin
          address_done = 1'b1;
          s_axil_arvalid = 1'b0;
        end
        if (fire_r) begin
          data = sample_rdata;
          response = sample_rresp;
          s_axil_rready = 1'b0;
          if (!address_done) fail("read data before the address was taken");
          return;
        end
        if (!address_done && s_axil_arvalid !== 1'b1) begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr = address;
        end
        if (response_wait == 0) s_axil_rready = 1'b1;
        else if (address_done) response_wait--;
        limit--;
        if (limit == 0) begin
          fail($sformatf("read of 0x%03h got no data", address));
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          return;
        end
        reg_wait();
      end
    endtask

    task write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      int response;
      reg_write(address, data, strobe, random_below(3), response);
      if (response != RESP_OKAY) fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
    endtask

    task read_register(bit [11:0] address, output bit [31:0] data);
      int response;
      reg_read(address, data, response);
      if (response != RESP_OKAY) fail($sformatf("read of 0x%03h answered %0d", address, response));
    endtask

    task expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
      bit [31:0] value;
      read_register(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value, expected, mask));
    endtask

    // Write control registers at rest so that the model can follow
    task set_control(bit [2:0] pmtu, bit [1:0] merge_hold, bit enable = 1'b1);
      write_register(REG_CTRL, {13'd0, pmtu, 6'd0, merge_hold, 7'd0, enable});
      model.pmtu_code = pmtu;
    endtask

    task set_rewind(bit [23:0] value);
      write_register(REG_PSN_REWIND, {8'd0, value});
      model.psn_rewind = value;
    endtask

    task set_age_limit(bit [31:0] value);
      write_register(REG_AGE_LIMIT, value);
      model.age_limit = value;
    endtask

    task check_counters(string where);
      bit [31:0] value;
      int wrong;
      wrong = 0;
      for (int i = 0; i < COUNT_AGER_WAIT; i++) begin
        read_register(REG_COUNTERS + 12'(4 * i), value);
        if (value != model.counter[i]) begin
          fail($sformatf("%s: %s reads %0d, model %0d", where, counter_name(i), value, model.counter[i]));
          wrong++;
        end
      end
      if (wrong == 0) progress($sformatf("counters agree %s (records %0d, accepted %0d + %0d)", where,
                                         model.counter[COUNT_RECORDS], model.counter[COUNT_DESC_I2T], model.counter[COUNT_DESC_T2I]));
    endtask

    // Apply resets from a test

    task core_reset(int length = CORE_RESET_MIN, int delay = 1);
      schedule_core_reset(cycle + delay, length);
      while (cycle < core_low_until) tick();
    endtask

    task register_reset(int reg_cycles = REG_RESET_MIN, int delay = 1);
      schedule_register_reset(cycle + delay, reg_cycles);
      while (cycle < reg_low_until) tick();
    endtask

    task wait_open(int limit = 600);
      int waited;
      waited = 0;
      while (!(ready_now(DIR_I2T) && ready_now(DIR_T2I)) && waited < limit) begin
        tick();
        waited++;
      end
      if (waited >= limit) fail("inputs did not open");
    endtask

    // Generate NVMe reads and writes as the parser describes them

    function int job_create(int kind = -1, int replaces = -1);
      for (int attempt = 0; attempt < 8; attempt++) begin
        job_t job;
        int exchange_index;
        int map_index;
        bit [31:0] base_key;
        job.qp = engine_qps[random_below(engine_qps.size())];
        exchange_index = (engine_hot_exchange.size() > 0 && chance(engine_hot_percent)) ?
                         engine_hot_exchange[random_below(engine_hot_exchange.size())] : random_below(128);
        map_index = (engine_hot_map.size() > 0 && chance(engine_hot_percent)) ?
                    engine_hot_map[random_below(engine_hot_map.size())] : random_below(128);
        if (replaces >= 0) begin
          job.qp = jobs[replaces].qp;
          exchange_index = jobs[replaces].exchange_index;
        end
        if (exchange_load[exchange_index] >= 4 || map_load[map_index] >= 4) continue;
        job.cid = {1'b0, 9'(random_word()), 7'(exchange_index) ^ job.qp[6:0]};
        if (replaces >= 0) job.cid = jobs[replaces].cid;
        else if (key_busy.exists({job.qp, job.cid})) continue;
        base_key = random_word();
        if (base_key[31:28] == 4'hD) base_key[31:28] = 4'h3;
        job.rkey = rkey_in_set(base_key, job.qp, 7'(map_index));
        if (rkey_busy.exists({job.qp, job.rkey})) continue;
        job.kind = (kind >= 0) ? kind : (chance(10) ? JOB_BARE : (chance(50) ? JOB_READ : JOB_WRITE));
        job.pieces = random_range(1, 4);
        job.length = 24'(random_range(job.pieces, 12000));
        if (job.kind == JOB_BARE && chance(50)) job.length = 24'd0;
        job.exchange_index = exchange_index;
        job.map_index = map_index;
        job.request_psn = 24'd0;
        job.started = 1'b0;
        jobs[job_serial] = job;
        exchange_load[exchange_index]++;
        map_load[map_index]++;
        key_busy[{job.qp, job.cid}] = key_busy.exists({job.qp, job.cid}) ? key_busy[{job.qp, job.cid}] + 1 : 1;
        rkey_busy[{job.qp, job.rkey}] = 1;
        jobs_live++;
        job_enqueue(DIR_I2T, make(OP_SEND_ONLY, job.qp, take_psn(DIR_I2T, job.qp), job.cid, job.rkey, job.length), job_serial, STEP_COMMAND);
        job_serial++;
        return job_serial - 1;
      end
      return -1;
    endfunction

    function void job_enqueue(int dir, descriptor_t d, int job, int step);
      template_t item;
      item.desc = d;
      item.fixed_ts = 1'b0;
      item.gap = random_below(3);
      item.not_before = 0;
      item.serial = serial_count++;
      item.job = job;
      item.step = step;
      pending[dir].push_back(item);
      if (opcode_kind(d.opcode, dir) == KIND_WRITE || opcode_kind(d.opcode, dir) == KIND_SEND_PART) begin
        recent_checked[dir].push_back(item);
        if (recent_checked[dir].size() > 8) void'(recent_checked[dir].pop_front());
      end
    endfunction

    function bit [7:0] piece_opcode(int index, int pieces, bit [7:0] first, bit [7:0] middle, bit [7:0] last, bit [7:0] only);
      if (pieces == 1) return only;
      if (index == 0) return first;
      if (index == pieces - 1) return last;
      return middle;
    endfunction

    function void job_accepted(template_t item, longint at);
      job_t job;
      int span;
      int remaining;
      if (item.job < 0 || !jobs.exists(item.job)) return;
      job = jobs[item.job];
      case (item.step)
        STEP_COMMAND: begin
          jobs[item.job].started = 1'b1;
          if (job.kind == JOB_READ) begin
            remaining = int'(job.length);
            for (int p = 0; p < job.pieces; p++) begin
              int size;
              size = (p == job.pieces - 1) ? remaining : random_range(1, remaining - (job.pieces - 1 - p));
              remaining -= size;
              job_enqueue(DIR_T2I, make(piece_opcode(p, job.pieces, OP_WRITE_FIRST, OP_WRITE_MIDDLE, OP_WRITE_LAST, OP_WRITE_ONLY),
                                        job.qp, take_psn(DIR_T2I, job.qp), 16'(random_word()), job.rkey, 24'(size)),
                          item.job, STEP_WRITE);
              if (engine_duplicate > 0 && chance(engine_duplicate)) begin
                template_t copy;
                copy = pending[DIR_T2I][pending[DIR_T2I].size() - 1];
                job_enqueue(DIR_T2I, copy.desc, -1, STEP_NONE);
              end
            end
            job_enqueue(DIR_T2I, make(OP_SEND_ONLY, job.qp, take_psn(DIR_T2I, job.qp), job.cid, random_word(), 24'd16),
                        item.job, STEP_COMPLETION);
          end else if (job.kind == JOB_WRITE) begin
            span = psn_span(KIND_READ_REQUEST, job.length, model.pmtu_code);
            jobs[item.job].request_psn = take_psn(DIR_T2I, job.qp, span);
            job_enqueue(DIR_T2I, make(OP_READ_REQUEST, job.qp, jobs[item.job].request_psn, 16'(random_word()), job.rkey, job.length),
                        item.job, STEP_READ_REQUEST);
          end else begin
            job_enqueue(DIR_T2I, make(OP_SEND_ONLY, job.qp, take_psn(DIR_T2I, job.qp), job.cid, random_word(), 24'd16),
                        item.job, STEP_COMPLETION);
          end
        end
        STEP_READ_REQUEST: begin
          remaining = int'(job.length);
          for (int p = 0; p < job.pieces; p++) begin
            int size;
            size = (p == job.pieces - 1) ? remaining : random_range(1, remaining - (job.pieces - 1 - p));
            remaining -= size;
            job_enqueue(DIR_I2T, make(piece_opcode(p, job.pieces, OP_READ_FIRST, OP_READ_MIDDLE, OP_READ_LAST, OP_READ_ONLY),
                                      job.qp, job.request_psn + 24'(p), 16'(random_word()), job.rkey, 24'(size)),
                        item.job, (p == job.pieces - 1) ? STEP_LAST_RESPONSE : STEP_RESPONSE);
          end
          // Repeat a response, which carries no new bytes
          if (engine_duplicate > 0 && chance(engine_duplicate))
            job_enqueue(DIR_I2T, make(OP_READ_LAST, job.qp, job.request_psn, 16'(random_word()), job.rkey, 24'd512), -1, STEP_NONE);
        end
        STEP_LAST_RESPONSE: begin
          job_enqueue(DIR_T2I, make(OP_SEND_ONLY, job.qp, take_psn(DIR_T2I, job.qp), job.cid, random_word(), 24'd16),
                      item.job, STEP_COMPLETION);
        end
        STEP_COMPLETION: begin
          releasing.push_back(item.job);
          release_cycle[item.job] = at + 40;
        end
        default: ;
      endcase
    endfunction

    function void release_jobs();
      while (releasing.size() > 0 && release_cycle[releasing[0]] <= cycle) begin
        int id;
        job_t job;
        id = releasing.pop_front();
        job = jobs[id];
        exchange_load[job.exchange_index]--;
        map_load[job.map_index]--;
        key_busy[{job.qp, job.cid}]--;
        if (key_busy[{job.qp, job.cid}] == 0) key_busy.delete({job.qp, job.cid});
        rkey_busy.delete({job.qp, job.rkey});
        jobs.delete(id);
        release_cycle.delete(id);
        jobs_live--;
      end
    endfunction

    // Offer something when a stream has nothing queued
    function void job_fill(int dir);
      bit [7:0] qp;
      qp = engine_qps[random_below(engine_qps.size())];
      if (dir == DIR_I2T && jobs_live < engine_max_jobs && chance(engine_job_percent)) begin
        if (engine_replace > 0 && chance(engine_replace) && jobs.size() > 0) begin
          int keys[$];
          foreach (jobs[id]) if (jobs[id].started && jobs[id].kind != JOB_BARE) keys.push_back(id);
          if (keys.size() > 0 && job_create(JOB_BARE, keys[random_below(keys.size())]) >= 0) return;
        end
        if (job_create() >= 0) return;
      end
      if (engine_noise > 0 && chance(engine_noise)) begin
        case (random_below(5))
          0: void'(send(dir, make(OP_WRITE_ONLY, qp, take_psn(dir, qp), 16'(random_word()), {4'hD, 28'(random_word())}, 24'd100)));
          1: if (dir == DIR_T2I) void'(send(dir, make(OP_SEND_ONLY, qp, take_psn(dir, qp), {1'b1, 15'(random_word())}, random_word(), 24'd16)));
          2: next_psn[dir][qp] = next_psn[dir][qp] + 24'h300000;
          3: if (recent_checked[dir].size() > 0) void'(send(dir, recent_checked[dir][random_below(recent_checked[dir].size())].desc));
          default: begin
            bit [23:0] first;
            int order[$];
            int size;
            size = random_range(2, 8);
            first = take_psn(dir, qp, size);
            for (int i = 0; i < size; i++) order.push_back(i);
            shuffle(order);
            foreach (order[i]) void'(send(dir, make(OP_SEND_MIDDLE, qp, first + 24'(order[i]), 16'(random_word()), random_word(), 24'd64)));
          end
        endcase
        if (pending[dir].size() > 0) return;
      end
      if (chance(25)) job_enqueue(dir, make(OP_SEND_MIDDLE, qp, take_psn(dir, qp), 16'(random_word()), random_word(), 24'd256), -1, STEP_NONE);
      else void'(send_ack(dir, qp));
    endfunction

    function void engine_defaults();
      engine_qps.delete();
      engine_hot_exchange.delete();
      engine_hot_map.delete();
      engine_hot_percent = 0;
      engine_max_jobs = 32;
      engine_job_percent = 60;
      engine_noise = 0;
      engine_replace = 0;
      engine_duplicate = 0;
    endfunction

    // Load the workload run's mix of queue pairs and hot keys
    function void engine_workload_mix(int job_percent);
      engine_defaults();
      engine_qps.push_back(8'd5);
      engine_qps.push_back(8'd133);
      engine_qps.push_back(8'd40);
      engine_hot_exchange.push_back(9);
      engine_hot_exchange.push_back(10);
      engine_hot_map.push_back(20);
      engine_hot_map.push_back(21);
      engine_hot_percent = 50;
      engine_max_jobs = 40;
      engine_job_percent = job_percent;
    endfunction

    task engine_stop();
      engine_on = 1'b0;
      drain();
    endtask

    // Print the summary and the verdict, then stop
    function void finish_bench();
      int total;
      finished = 1'b1;
      total = errors + model.errors;
      $display("records checked %0d, aged %0d, latency max %0d over %0d, %0d behind the other stream, order hazards %0d",
               records_checked, aged_checked, latency_max, latency_count, latency_contended_max, order_hazards);
      $display("FIGURE cycles %0d", cycle);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", total);
        $error("testbench found %0d errors", total);
      end
      $finish;
    endfunction

    // Check what every test leaves at its end
    task finish_run();
      engine_on = 1'b0;
      drain();
      if (model_enabled) check_counters("at the end");
      if (pending[0].size() > 0 || pending[1].size() > 0) fail("descriptors left unsent");
      foreach (expect_bytes[key]) fail($sformatf("no record seen for qp %0d cid 0x%04h", key[23:16], key[15:0]));
      foreach (expect_status[key]) if (!expect_bytes.exists(key)) fail($sformatf("no record seen for qp %0d cid 0x%04h", key[23:16], key[15:0]));
      foreach (expect_first_data[key]) fail($sformatf("no record seen for qp %0d cid 0x%04h with its data times", key[23:16], key[15:0]));
      foreach (expect_last_to_event[key]) if (!expect_first_data.exists(key)) fail($sformatf("no record seen for qp %0d cid 0x%04h with its data times", key[23:16], key[15:0]));
      finish_bench();
    endtask

  endclass

endpackage
