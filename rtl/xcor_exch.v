// Exchange table
module xcor_exch #(
  parameter FORWARD_DEPTH = 3
) (
  input  wire         clk,
  input  wire         reset,

  // merge slot, read only below depth 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         s1_valid,
  input  wire [2:0]   s1_class,
  input  wire [6:0]   s1_qp,
  input  wire [6:0]   s1_cid,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         s3_exch_use,
  output wire         s3_exch_set_known,
  output wire [6:0]   s3_exch_set,

  // slot from the map and PSN units
  input  wire         s5_valid,
  input  wire [2:0]   s5_class,
  input  wire [47:0]  s5_ts,
  input  wire [23:0]  s5_length,
  input  wire         s5_map_hit,
  input  wire         s5_map_insert,
  input  wire         s5_map_kept,
  input  wire [8:0]   s5_map_location,
  input  wire         s5_no_map,
  input  wire [6:0]   s5_exch_set,
  input  wire [16:0]  s5_exch_key,
  input  wire         s5_psn_accept,

  // ager
  input  wire         ager_enable,
  input  wire [6:0]   ager_set,
  input  wire         credit_free,
  output wire         ager_take,
  input  wire [31:0]  age_limit,
  input  wire [47:0]  newest_ts,

  // macros, way w in macros 2w (low half) and 2w + 1 (high half)
  output wire [7:0]   mem_read_enable,
  output wire [6:0]   mem_read_address,
  input  wire [511:0] mem_read_data,
  output wire [7:0]   mem_write_enable,
  output wire [6:0]   mem_write_address,
  output wire [127:0] mem_write_data,

  // map free
  output reg          free_valid,
  output reg  [8:0]   free_location,

  // record request
  output reg          s8_record_valid,
  output reg          s8_aged,
  output wire [7:0]   s8_qp,
  output wire [15:0]  s8_cid,
  output reg  [47:0]  s8_event_ts,
  output wire [31:0]  s8_command_time,
  output wire [20:0]  s8_first_data,
  output wire [20:0]  s8_last_data,
  output wire [23:0]  s8_bytes,
  output wire         s8_data_seen,
  output wire         s8_no_map,
  output reg          credit_return_slot,

  // events
  output reg          event_opened,
  output reg          event_full,
  output reg          event_replaced,
  output reg          event_unmatched_data,
  output reg          event_unmatched_completion,
  output reg          event_map_missing,
  output reg          event_record,
  output reg          event_aged
);

  localparam CLASS_COMMAND = 3'd1;
  localparam CLASS_COMPLETION = 3'd2;
  localparam CLASS_WRITE = 3'd4;
  localparam CLASS_READ_REQUEST = 3'd5;
  localparam CLASS_READ_RESPONSE = 3'd6;
  localparam [20:0] TIME_MAX = 21'h1fffff;
  localparam [23:0] BYTES_MAX = 24'hffffff;

  genvar w;
  genvar k;
  integer i;

  // classify the slot
  wire s5_command;
  wire s5_completion;
  wire s5_data;
  wire s5_accepted;
  wire s5_use;
  wire s5_read;
  wire ager_clear;

  assign s5_command = s5_class == CLASS_COMMAND;
  assign s5_completion = s5_class == CLASS_COMPLETION;
  assign s5_data = (s5_class == CLASS_WRITE) | (s5_class == CLASS_READ_REQUEST) | (s5_class == CLASS_READ_RESPONSE);
  assign s5_accepted = s5_valid & s5_psn_accept;
  assign s5_use = s5_accepted & (s5_command | s5_completion | (s5_data & s5_map_hit));

  // give a free slot to the ager
  // A duplicate completion is left alone because it already carries a
  // record credit, and its return must not meet the ager's in one clock.
  assign ager_take = ager_enable & credit_free & ~s5_use & ~(s5_valid & s5_completion) & ager_clear;
  assign s5_read = s5_use | ager_take;

  // read all four ways of the set
  assign mem_read_enable = {8{s5_read}};
  assign mem_read_address = s5_use ? s5_exch_set : ager_set;

  // S6 registers

  reg         s6_command;
  reg         s6_completion;
  reg         s6_data;
  reg         s6_ager;
  reg         s6_data_missed;
  reg         s6_duplicate_completion;
  reg  [6:0]  s6_set;
  reg  [16:0] s6_key;
  reg  [47:0] s6_ts;
  reg  [23:0] s6_length;
  reg         s6_add_length;
  reg         s6_owns_map;
  reg         s6_map_kept;
  reg  [8:0]  s6_map_location;
  reg         s6_no_map;
  reg  [32:0] s6_age_base;
  reg         s6_age_on;

  // register the slot
  always @(posedge clk) begin
    if (reset) begin
      s6_command <= 1'b0;
      s6_completion <= 1'b0;
      s6_data <= 1'b0;
      s6_ager <= 1'b0;
      s6_data_missed <= 1'b0;
      s6_duplicate_completion <= 1'b0;
    end else begin
      s6_command <= s5_use & s5_command;
      s6_completion <= s5_use & s5_completion;
      s6_data <= s5_use & s5_data;
      s6_ager <= ager_take;
      s6_data_missed <= s5_accepted & s5_data & ~s5_map_hit;
      s6_duplicate_completion <= s5_valid & s5_completion & ~s5_psn_accept;
    end
  end

  // The ager's slot carries the newest merged timestamp in place of a
  // descriptor time, for its age compare and its record. The limit is taken
  // in the clock of the visit, and a limit that has just become 0 retires
  // nothing.
  always @(posedge clk) begin
    if (s5_read) begin
      s6_set <= mem_read_address;
      s6_key <= s5_exch_key;
      s6_ts <= s5_use ? s5_ts : newest_ts;
      s6_age_base <= {1'b0, newest_ts[31:0]} + {1'b0, ~age_limit};
      s6_age_on <= |age_limit;
      s6_length <= s5_length;
      s6_add_length <= (s5_class == CLASS_WRITE) | (s5_class == CLASS_READ_REQUEST);
      s6_owns_map <= s5_map_insert & s5_psn_accept;
      s6_map_kept <= s5_map_kept & s5_psn_accept;
      s6_map_location <= s5_map_location;
      s6_no_map <= s5_no_map;
    end
  end

  // split the read data by way
  wire [127:0] read_entry [0:3];
  wire [3:0]   read_open;

  generate
    for (w = 0; w < 4; w = w + 1) begin : read_way
      assign read_entry[w] = mem_read_data[128 * w +: 128];
      assign read_open[w] = read_entry[w][0] & (read_entry[w][20:4] == s6_key);
    end
  endgenerate

  // write history

  // Position 0 is the write at S8. Position k holds the write of k clocks
  // before it, so the lookup at S7 sees positions 0 to FORWARD_DEPTH - 1.
  reg  [3:0]   s8_write_way;
  reg  [6:0]   s8_write_set;
  reg  [127:0] s8_entry;
  reg  [3:0]   history_way [1:FORWARD_DEPTH - 1];
  reg  [6:0]   history_set [1:FORWARD_DEPTH - 1];
  reg  [127:0] history_entry [1:FORWARD_DEPTH - 1];

  generate
    for (k = 1; k < FORWARD_DEPTH; k = k + 1) begin : history
      if (k == 1) begin : newest
        always @(posedge clk) begin
          if (reset) begin
            history_way[k] <= 4'd0;
          end else begin
            history_way[k] <= s8_write_way;
          end
        end

        always @(posedge clk) begin
          if (|s8_write_way) begin
            history_set[k] <= s8_write_set;
            history_entry[k] <= s8_entry;
          end
        end
      end else begin : older
        always @(posedge clk) begin
          if (reset) begin
            history_way[k] <= 4'd0;
          end else begin
            history_way[k] <= history_way[k - 1];
          end
        end

        always @(posedge clk) begin
          if (|history_way[k - 1]) begin
            history_set[k] <= history_set[k - 1];
            history_entry[k] <= history_entry[k - 1];
          end
        end
      end
    end
  endgenerate

  // forwarding selects

  // Match the S6 set against the writes that will sit at positions 1 and up
  // when this slot reaches S7, and resolve the newest one per way now.
  wire [3:0]   source_way [1:FORWARD_DEPTH - 1];
  wire [6:0]   source_set [1:FORWARD_DEPTH - 1];
  wire [127:0] source_entry [1:FORWARD_DEPTH - 1];
  wire [3:0]   source_select [1:FORWARD_DEPTH - 1];
  wire         source_open [1:FORWARD_DEPTH - 1];
  wire [3:0]   source_covered [1:FORWARD_DEPTH];
  wire [3:0]   source_hit [0:FORWARD_DEPTH - 1];

  assign source_covered[1] = 4'd0;

  generate
    for (k = 1; k < FORWARD_DEPTH; k = k + 1) begin : source
      if (k == 1) begin : newest
        assign source_way[k] = s8_write_way;
        assign source_set[k] = s8_write_set;
        assign source_entry[k] = s8_entry;
      end else begin : older
        assign source_way[k] = history_way[k - 1];
        assign source_set[k] = history_set[k - 1];
        assign source_entry[k] = history_entry[k - 1];
      end

      assign source_select[k] = source_way[k] & {4{source_set[k] == s6_set}} & ~source_covered[k];
      assign source_covered[k + 1] = source_covered[k] | source_select[k];
      assign source_open[k] = source_entry[k][0] & (source_entry[k][20:4] == s6_key);
      assign source_hit[k] = source_hit[k - 1] | (source_select[k] & {4{source_open[k]}});
    end
  endgenerate

  // Below depth 3 the write that will sit at position 2 is still covered when
  // it closed an exchange, because a close only clears the valid bit of what
  // the read returns. Opens and data updates there are held off by the merge
  // and by the ager's own check.
  wire [3:0] read_clear;
  wire [3:0] read_keep;

  generate
    if (FORWARD_DEPTH == 2) begin : close_window
      assign read_clear = history_way[1] & {4{~history_entry[1][0] & (history_set[1] == s6_set)}} & ~source_covered[2];
      assign ager_clear = ~(|s8_write_way & (s8_write_set == ager_set));
    end else begin : full_window
      assign read_clear = 4'd0;
      assign ager_clear = 1'b1;
    end
  endgenerate

  assign read_keep = ~source_covered[FORWARD_DEPTH] & ~read_clear;
  assign source_hit[0] = read_keep & read_open;

  // S7 registers

  reg         s7_command;
  reg         s7_completion;
  reg         s7_data;
  reg         s7_ager;
  reg         s7_data_missed;
  reg         s7_duplicate_completion;
  reg  [6:0]  s7_set;
  reg  [16:0] s7_key;
  reg  [47:0] s7_ts;
  reg  [23:0] s7_length;
  reg         s7_add_length;
  reg         s7_owns_map;
  reg         s7_map_kept;
  reg  [8:0]  s7_map_location;
  reg         s7_no_map;
  reg  [127:0] s7_read_entry [0:3];
  reg  [3:0]  s7_read_keep;
  reg  [3:0]  s7_read_clear;
  reg  [3:0]  s7_select [1:FORWARD_DEPTH - 1];
  reg  [3:0]  s7_older_open;
  reg  [32:0] s7_age_base;
  reg         s7_age_on;
  reg         s7_newest_set_match;
  reg         s7_newest_key_match;
  wire        s6_read;

  assign s6_read = s6_command | s6_completion | s6_data | s6_ager;

  // register the slot
  always @(posedge clk) begin
    if (reset) begin
      s7_command <= 1'b0;
      s7_completion <= 1'b0;
      s7_data <= 1'b0;
      s7_ager <= 1'b0;
      s7_data_missed <= 1'b0;
      s7_duplicate_completion <= 1'b0;
    end else begin
      s7_command <= s6_command;
      s7_completion <= s6_completion;
      s7_data <= s6_data;
      s7_ager <= s6_ager;
      s7_data_missed <= s6_data_missed;
      s7_duplicate_completion <= s6_duplicate_completion;
    end
  end

  // The newest match is taken from the S7 slot, which writes position 0 next.
  // An open entry that a slot writes always carries that slot's own key.
  always @(posedge clk) begin
    if (s6_read) begin
      s7_set <= s6_set;
      s7_key <= s6_key;
      s7_ts <= s6_ts;
      s7_length <= s6_length;
      s7_add_length <= s6_add_length;
      s7_owns_map <= s6_owns_map;
      s7_map_kept <= s6_map_kept;
      s7_map_location <= s6_map_location;
      s7_no_map <= s6_no_map;
      s7_read_keep <= read_keep;
      s7_read_clear <= read_clear;
      s7_older_open <= source_hit[FORWARD_DEPTH - 1];
      s7_age_base <= s6_age_base;
      s7_age_on <= s6_age_on;
      s7_newest_set_match <= s7_set == s6_set;
      s7_newest_key_match <= s7_key == s6_key;
    end
  end

  generate
    for (w = 0; w < 4; w = w + 1) begin : read_stage
      always @(posedge clk) begin
        if (s6_read) begin
          s7_read_entry[w] <= read_entry[w];
        end
      end
    end

    for (k = 1; k < FORWARD_DEPTH; k = k + 1) begin : select_stage
      always @(posedge clk) begin
        if (s6_read) begin
          s7_select[k] <= source_select[k];
        end
      end
    end
  endgenerate

  // S7 merge

  wire [127:0] merged_entry [0:3];
  wire [3:0]   merged_open;
  wire [3:0]   merged_valid;
  wire [127:0] older_entry [0:3];
  wire [3:0]   newest_select;

  generate
    for (w = 0; w < 4; w = w + 1) begin : merge_way
      wire [127:0] forward_entry [0:FORWARD_DEPTH - 1];

      // pick among the older writes and the read data
      assign forward_entry[0] = ({128{s7_read_keep[w]}} & s7_read_entry[w])
                              | ({128{s7_read_clear[w]}} & {s7_read_entry[w][127:1], 1'b0});

      for (k = 1; k < FORWARD_DEPTH; k = k + 1) begin : position
        assign forward_entry[k] = forward_entry[k - 1] | ({128{s7_select[k][w]}} & history_entry[k]);
      end

      assign older_entry[w] = forward_entry[FORWARD_DEPTH - 1];

      // let the write at S8 override
      assign newest_select[w] = s8_write_way[w] & s7_newest_set_match;
      assign merged_entry[w] = newest_select[w] ? s8_entry : older_entry[w];
      assign merged_open[w] = newest_select[w] ? (s8_entry[0] & s7_newest_key_match) : s7_older_open[w];
      assign merged_valid[w] = merged_entry[w][0];
    end
  endgenerate

  wire [32:0] newest_difference;
  wire [33:0] newest_excess;
  wire [32:0] difference [0:3];
  wire [33:0] excess [0:3];
  wire [20:0] relative [0:3];
  wire [3:0]  aged;
  wire        hit_any;
  wire        free_any;
  wire        aged_any;
  wire [3:0]  hit_way;
  wire [3:0]  free_way;
  wire [3:0]  aged_way;

  // time since each command
  // The ager's slot holds the newest timestamp where a descriptor holds its
  // own, so one subtract serves the data times and the ager. The age compare
  // is folded into one sum on the base newest + ~limit from S5, because a
  // subtract and then a compare do not fit in S7. The top two bits of the sum
  // count the wrap of newest - command time and the excess over the limit.
  // The write at S8 gets its own sums, so that its select comes after them.
  assign newest_difference = {1'b0, s7_ts[31:0]} - {1'b0, s8_entry[61:30]};
  assign newest_excess = {1'b0, s7_age_base} + {2'b0, ~s8_entry[61:30]} + 34'd1;

  generate
    for (w = 0; w < 4; w = w + 1) begin : time_way
      wire [32:0] older_difference;
      wire [33:0] older_excess;

      assign older_difference = {1'b0, s7_ts[31:0]} - {1'b0, older_entry[w][61:30]};
      assign older_excess = {1'b0, s7_age_base} + {2'b0, ~older_entry[w][61:30]} + 34'd1;
      assign difference[w] = newest_select[w] ? newest_difference : older_difference;
      assign excess[w] = newest_select[w] ? newest_excess : older_excess;
      assign relative[w] = (|difference[w][31:21]) ? TIME_MAX : difference[w][20:0];
      assign aged[w] = s7_age_on & merged_valid[w]
                     & ((excess[w][33:32] == 2'd2) | ((excess[w][33:32] == 2'd1) & difference[w][32]));
    end
  endgenerate

  // pick the lowest way of each kind
  assign hit_any = |merged_open;
  assign free_any = ~&merged_valid;
  assign aged_any = |aged;
  assign hit_way = merged_open & ~(merged_open - 4'd1);
  assign free_way = ~merged_valid & (merged_valid + 4'd1);
  assign aged_way = aged & ~(aged - 4'd1);

  // select the entry that the slot acts on
  reg [127:0] hit_entry;
  reg [127:0] aged_entry;
  reg [20:0]  hit_relative;

  always @(*) begin
    hit_entry = 128'd0;
    aged_entry = 128'd0;
    hit_relative = 21'd0;
    for (i = 0; i < 4; i = i + 1) begin
      hit_entry = hit_entry | ({128{hit_way[i]}} & merged_entry[i]);
      aged_entry = aged_entry | ({128{aged_way[i]}} & merged_entry[i]);
      hit_relative = hit_relative | ({21{hit_way[i]}} & relative[i]);
    end
  end

  wire [127:1] target_entry;
  wire [3:0]   target_way;
  wire         target_owns_map;
  wire [8:0]   target_map_location;

  assign target_entry = s7_ager ? aged_entry[127:1] : hit_entry[127:1];
  assign target_way = s7_ager ? aged_way : hit_way;
  assign target_owns_map = target_entry[2];
  assign target_map_location = target_entry[29:21];

  // decide the event
  wire replaced;
  wire opened;
  wire full;
  wire hit_owns_location;
  wire data_match;
  wire completed;
  wire retired;
  wire write_valid;

  assign replaced = s7_command & hit_any;
  assign opened = s7_command & ~hit_any & free_any;
  assign full = s7_command & ~hit_any & ~free_any;
  assign hit_owns_location = hit_entry[2] & (hit_entry[29:21] == s7_map_location);
  assign data_match = s7_data & hit_any & hit_owns_location;
  assign completed = s7_completion & hit_any;
  assign retired = s7_ager & aged_any;
  assign write_valid = replaced | opened | data_match | completed | retired;

  // A kept map entry passes to the new exchange only from the exchange that
  // it replaces. Without that owner its free is already on its way, so the
  // new exchange opens without a mapping.
  wire take_over;
  wire location_stays;
  wire opened_owns_map;
  wire opened_no_map;

  assign take_over = s7_map_kept & hit_any & hit_owns_location;
  assign location_stays = (s7_owns_map | s7_map_kept) & hit_owns_location;
  assign opened_owns_map = s7_owns_map | take_over;
  assign opened_no_map = s7_no_map | (s7_map_kept & ~take_over);

  // add the bytes, saturating
  wire [24:0] bytes_sum;
  wire [23:0] bytes_next;

  assign bytes_sum = {1'b0, hit_entry[127:104]} + {1'b0, s7_add_length ? s7_length : 24'd0};
  assign bytes_next = bytes_sum[24] ? BYTES_MAX : bytes_sum[23:0];

  // build the new entry
  wire [127:0] opened_entry;
  wire [127:0] updated_entry;
  wire [127:0] closed_entry;
  wire [127:0] write_entry;

  assign opened_entry = {24'd0, 21'd0, 21'd0, s7_ts[31:0], s7_map_location, s7_key, opened_no_map, opened_owns_map, 1'b0, 1'b1};
  assign updated_entry = {bytes_next, hit_relative, hit_entry[1] ? hit_entry[82:62] : hit_relative,
                          hit_entry[61:2], 1'b1, 1'b1};
  assign closed_entry = {target_entry, 1'b0};
  assign write_entry = s7_command ? opened_entry : (s7_data ? updated_entry : closed_entry);

  // register the write
  always @(posedge clk) begin
    if (reset) begin
      s8_write_way <= 4'd0;
    end else begin
      s8_write_way <= {4{write_valid}} & (opened ? free_way : target_way);
    end
  end

  // These load on every slot that read the table, because the write
  // decision arrives too late to serve as their enable.
  always @(posedge clk) begin
    if (s7_command | s7_completion | s7_data | s7_ager) begin
      s8_write_set <= s7_set;
      s8_entry <= write_entry;
      s8_event_ts <= s7_ts;
      free_location <= full ? s7_map_location : target_map_location;
    end
  end

  assign mem_write_enable = {s8_write_way[3], s8_write_way[3], s8_write_way[2], s8_write_way[2],
                             s8_write_way[1], s8_write_way[1], s8_write_way[0], s8_write_way[0]};
  assign mem_write_address = s8_write_set;
  assign mem_write_data = s8_entry;

  // register the free, the record request and the events
  always @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      s8_record_valid <= 1'b0;
      s8_aged <= 1'b0;
      credit_return_slot <= 1'b0;
      event_opened <= 1'b0;
      event_full <= 1'b0;
      event_replaced <= 1'b0;
      event_unmatched_data <= 1'b0;
      event_unmatched_completion <= 1'b0;
      event_map_missing <= 1'b0;
      event_record <= 1'b0;
      event_aged <= 1'b0;
    end else begin
      free_valid <= (((replaced & ~location_stays) | completed | retired) & target_owns_map) | (full & s7_owns_map);
      s8_record_valid <= completed | retired;
      s8_aged <= retired;
      credit_return_slot <= s7_duplicate_completion | (s7_completion & ~hit_any) | (s7_ager & ~aged_any);
      event_opened <= opened;
      event_full <= full;
      event_replaced <= replaced;
      event_unmatched_data <= s7_data_missed | (s7_data & ~data_match);
      event_unmatched_completion <= s7_completion & ~hit_any;
      event_map_missing <= (replaced | opened) & opened_no_map;
      event_record <= completed;
      event_aged <= retired;
    end
  end

  // Queue pair and command ID come back from the key and the set.
  assign s8_qp = {s8_entry[20], s8_write_set ^ s8_entry[10:4]};
  assign s8_cid = s8_entry[19:4];
  assign s8_command_time = s8_entry[61:30];
  assign s8_first_data = s8_entry[82:62];
  assign s8_last_data = s8_entry[103:83];
  assign s8_bytes = s8_entry[127:104];
  assign s8_data_seen = s8_entry[1];
  assign s8_no_map = s8_entry[3];

  // merge hazard

  // Below depth 3 the merge holds a descriptor for one clock behind a slot
  // three ahead of it that may use the table. That slot sits at S3, where a
  // data descriptor's set is still unknown.
  generate
    if (FORWARD_DEPTH < 3) begin : hazard
      reg       s2_use;
      reg       s2_set_known;
      reg [6:0] s2_set;
      reg       s3_use;
      reg       s3_set_known;
      reg [6:0] s3_set;
      wire      s1_set_known;
      wire      s1_use;

      assign s1_set_known = (s1_class == CLASS_COMMAND) | (s1_class == CLASS_COMPLETION);
      assign s1_use = s1_valid & (s1_set_known | (s1_class == CLASS_WRITE) | (s1_class == CLASS_READ_REQUEST)
                                  | (s1_class == CLASS_READ_RESPONSE));

      always @(posedge clk) begin
        if (reset) begin
          s2_use <= 1'b0;
          s3_use <= 1'b0;
        end else begin
          s2_use <= s1_use;
          s3_use <= s2_use;
        end
      end

      always @(posedge clk) begin
        s2_set_known <= s1_set_known;
        s2_set <= s1_qp ^ s1_cid;
        s3_set_known <= s2_set_known;
        s3_set <= s2_set;
      end

      assign s3_exch_use = s3_use;
      assign s3_exch_set_known = s3_set_known;
      assign s3_exch_set = s3_set;
    end else begin : no_hazard
      assign s3_exch_use = 1'b0;
      assign s3_exch_set_known = 1'b0;
      assign s3_exch_set = 7'd0;
    end
  endgenerate

endmodule
