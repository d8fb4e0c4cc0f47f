// Descriptor ingress and merge

module xcor_ingress #(
  parameter FORWARD_DEPTH = 3
) (
  input  wire         clk,
  input  wire         reset,

  input  wire         i2t_valid,
  output wire         i2t_ready,
  input  wire [191:0] i2t_data,
  input  wire         t2i_valid,
  output wire         t2i_ready,
  input  wire [191:0] t2i_data,

  input  wire         enable,
  input  wire [1:0]   merge_hold,
  input  wire         close,
  input  wire         release_hold,

  // S3 slot of the tables, read only below depth 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         s3_psn_update,
  input  wire [8:0]   s3_psn_entry,
  input  wire         s3_map_insert,
  input  wire [6:0]   s3_map_set,
  input  wire         s3_exch_use,
  input  wire         s3_exch_set_known,
  input  wire [6:0]   s3_exch_set,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire         credit_take_ager,
  input  wire         credit_return_fifo,
  input  wire         credit_return_slot,

  output reg          s1_valid,
  output reg          s1_dir,
  output reg  [2:0]   s1_class,
  output reg  [47:0]  s1_ts,
  output reg  [7:0]   s1_qp,
  output reg  [23:0]  s1_psn,
  output reg  [15:0]  s1_cid,
  output reg  [31:0]  s1_rkey,
  output reg  [23:0]  s1_length,

  output reg  [47:0]  newest_ts,
  output wire         credit_free,
  output wire         ingress_idle,
  output reg          accept_i2t,
  output reg          accept_t2i
);

  localparam CREDITS = 12;

  localparam CLASS_NONE = 3'd0;
  localparam CLASS_COMMAND = 3'd1;
  localparam CLASS_COMPLETION = 3'd2;
  localparam CLASS_SEND_PART = 3'd3;
  localparam CLASS_WRITE = 3'd4;
  localparam CLASS_READ_REQUEST = 3'd5;
  localparam CLASS_READ_RESPONSE = 3'd6;
  localparam CLASS_OTHER = 3'd7;

  // stored entry: {class, length, rkey, cid, psn, qp, ts}
  localparam ENTRY_BITS = 155;

  // gather both streams
  wire [1:0] in_valid;
  wire [191:0] in_data [0:1];
  wire [1:0] ready;

  assign in_valid = {t2i_valid, i2t_valid};
  assign in_data[0] = i2t_data;
  assign in_data[1] = t2i_data;
  assign i2t_ready = ready[0];
  assign t2i_ready = ready[1];

  // per-stream buffer outputs
  wire [1:0] push;
  wire [1:0] pop;
  wire [1:0] present;
  wire [ENTRY_BITS-1:0] head [0:1];
  wire [1:0] head_age [0:1];

  genvar stream;

  // Each buffer is a head register and four entries behind it. Entries are
  // written at their own pointer whatever the merge decides, so the merge
  // decision loads only the head, and the head alone feeds the compare.
  generate
    for (stream = 0; stream < 2; stream = stream + 1) begin : buffer

      reg head_valid;
      reg [ENTRY_BITS-1:0] head_entry;
      reg [1:0] head_entry_age;
      reg [ENTRY_BITS-1:0] body [0:3];
      reg [1:0] body_age [0:3];
      reg [2:0] body_count;
      reg [1:0] read_pointer;
      reg [1:0] write_pointer;
      wire [7:0] opcode;
      reg [2:0] in_class;
      wire [ENTRY_BITS-1:0] in_entry;
      wire body_empty;
      wire head_open;
      wire take_input;
      wire take_body;
      wire body_write;
      wire [3:0] write_select;
      integer k;

      // decode opcode class
      assign opcode = in_data[stream][87:80];

      always @(*) begin
        case (opcode)
          8'h02, 8'h03, 8'h04, 8'h05, 8'h16, 8'h17:
            in_class = (stream == 0) ? CLASS_COMMAND : CLASS_COMPLETION;
          8'h00, 8'h01:
            in_class = CLASS_SEND_PART;
          8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B:
            in_class = CLASS_WRITE;
          8'h0C:
            in_class = CLASS_READ_REQUEST;
          8'h0D, 8'h0E, 8'h0F, 8'h10:
            in_class = CLASS_READ_RESPONSE;
          default:
            in_class = CLASS_OTHER;
        endcase
      end

      assign in_entry = {in_class,
                         in_data[stream][191:168],
                         in_data[stream][135:88],
                         in_data[stream][79:0]};

      // accept while not full and open
      // The body fills only behind a valid head, so four entries there
      // mean that all five are taken.
      assign ready[stream] = ~body_count[2] & ~reset & ~close & enable;
      assign push[stream] = in_valid[stream] & ready[stream];

      // steer the new entry and refill the head
      assign body_empty = body_count == 3'd0;
      assign head_open = ~head_valid | pop[stream];
      assign take_input = push[stream] & body_empty & head_open;
      assign take_body = pop[stream] & ~body_empty;
      assign body_write = push[stream] & ~take_input;

      always @(posedge clk) begin
        if (reset)
          head_valid <= 1'b0;
        else
          head_valid <= take_input | take_body | (head_valid & ~pop[stream]);
      end

      // A head that leaves with nothing behind it keeps its fields, so the
      // head timestamp of an empty buffer is the newest one accepted there.
      always @(posedge clk) begin
        if (reset) begin
          head_entry[47:0] <= 48'd0;
        end else if (take_body) begin
          head_entry <= body[read_pointer];
          head_entry_age <= (body_age[read_pointer] == 2'd3) ? 2'd3 : body_age[read_pointer] + 2'd1;
        end else if (take_input) begin
          head_entry <= in_entry;
          head_entry_age <= 2'd0;
        end else begin
          head_entry_age <= (head_entry_age == 2'd3) ? 2'd3 : head_entry_age + 2'd1;
        end
      end

      // write entries behind the head
      assign write_select = 4'b0001 << write_pointer;

      always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
          if (push[stream] & write_select[k]) begin
            body[k] <= in_entry;
            body_age[k] <= 2'd0;
          end else begin
            body_age[k] <= (body_age[k] == 2'd3) ? 2'd3 : body_age[k] + 2'd1;
          end
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          body_count <= 3'd0;
          read_pointer <= 2'd0;
          write_pointer <= 2'd0;
        end else begin
          body_count <= body_count + {2'd0, body_write} - {2'd0, take_body};
          if (take_body)
            read_pointer <= read_pointer + 2'd1;
          if (body_write)
            write_pointer <= write_pointer + 2'd1;
        end
      end

      assign present[stream] = head_valid;
      assign head[stream] = head_entry;
      assign head_age[stream] = head_entry_age;

    end
  endgenerate

  // head fields
  wire present_i2t;
  wire present_t2i;
  wire [ENTRY_BITS-1:0] head_i2t;
  wire [ENTRY_BITS-1:0] head_t2i;
  wire [47:0] head_ts_i2t;
  wire [47:0] head_ts_t2i;
  wire completion_t2i;
  wire ripe_i2t;
  wire ripe_t2i;

  assign present_i2t = present[0];
  assign present_t2i = present[1];
  assign head_i2t = head[0];
  assign head_t2i = head[1];
  assign head_ts_i2t = head_i2t[47:0];
  assign head_ts_t2i = head_t2i[47:0];
  assign completion_t2i = present_t2i & (head_t2i[154:152] == CLASS_COMPLETION);
  assign ripe_i2t = head_age[0] >= merge_hold;
  assign ripe_t2i = head_age[1] >= merge_hold;

  // compare heads, or a head against the other stream's newest
  // A tie bit lets one compare serve all three cases. The i2t head wins a
  // tie against the t2i head, and a lone t2i head passes on an equal time.
  wire i2t_first;

  assign i2t_first = {head_ts_i2t, 1'b0} < {head_ts_t2i, present_i2t};

  // hold a head that would miss an update outside the forwarding window
  // Below depth 3 the lookup of a descriptor that passes now misses the
  // update of the slot at S3, so the descriptor waits one clock. A data head
  // waits behind any slot that uses the exchange table, because its set is
  // known only after the map lookup.
  wire [1:0] hazard;

  generate
    if (FORWARD_DEPTH < 3) begin : window
      for (stream = 0; stream < 2; stream = stream + 1) begin : check

        wire [2:0] head_class;
        wire [7:0] qp;
        wire [6:0] cid;
        wire [31:0] rkey;
        wire [23:0] length;
        wire data;
        wire set_known;
        wire [6:0] map_set;
        wire [6:0] exch_set;
        wire psn_hazard;
        wire map_hazard;
        wire exch_hazard;

        assign head_class = head[stream][154:152];
        assign length = head[stream][151:128];
        assign rkey = head[stream][127:96];
        assign cid = head[stream][86:80];
        assign qp = head[stream][55:48];
        assign data = (head_class == CLASS_WRITE) | (head_class == CLASS_READ_REQUEST) | (head_class == CLASS_READ_RESPONSE);
        assign set_known = (head_class == CLASS_COMMAND) | (head_class == CLASS_COMPLETION);

        assign map_set = rkey[6:0] ^ rkey[13:7] ^ rkey[20:14] ^ rkey[27:21] ^ {3'b000, rkey[31:28]} ^ qp[6:0];
        assign exch_set = qp[6:0] ^ cid;

        assign psn_hazard = s3_psn_update
                          & (head_class != CLASS_NONE) & (head_class <= CLASS_READ_REQUEST)
                          & (s3_psn_entry == {stream == 1, qp});
        assign map_hazard = s3_map_insert
                          & (data | ((head_class == CLASS_COMMAND) & (length != 24'd0)))
                          & (s3_map_set == map_set);
        assign exch_hazard = s3_exch_use
                           & (data | (set_known & (~s3_exch_set_known | (s3_exch_set == exch_set))));

        assign hazard[stream] = psn_hazard | map_hazard | exch_hazard;

      end
    end else begin : no_window
      assign hazard = 2'b00;
    end
  endgenerate

  // pick the winner
  wire want_i2t;
  wire want_t2i;
  reg [3:0] credits;
  wire credit_any;

  // completions only arrive on t2i
  assign want_i2t = present_i2t & (i2t_first | (~present_t2i & ripe_i2t));
  assign want_t2i = present_t2i & (~i2t_first | (~present_i2t & (completion_t2i | ripe_t2i)));
  assign credit_any = credits != 4'd0;
  assign pop[0] = want_i2t & ~release_hold & ~hazard[0];
  assign pop[1] = want_t2i & ~release_hold & ~hazard[1] & (~completion_t2i | credit_any);

  // register the winner at S1
  always @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_class <= CLASS_NONE;
    end else begin
      s1_valid <= pop[0] | pop[1];
      if (pop[1])
        s1_class <= head_t2i[154:152];
      else if (pop[0])
        s1_class <= head_i2t[154:152];
      else
        s1_class <= CLASS_NONE;
    end
  end

  // Select the fields by the compare alone, because s1_valid already
  // carries the holds and credits.
  wire select_t2i;

  assign select_t2i = present_t2i & ~(present_i2t & i2t_first);

  always @(posedge clk) begin
    if (present_i2t | present_t2i) begin
      s1_dir <= select_t2i;
      if (select_t2i)
        {s1_length, s1_rkey, s1_cid, s1_psn, s1_qp, s1_ts} <= head_t2i[151:0];
      else
        {s1_length, s1_rkey, s1_cid, s1_psn, s1_qp, s1_ts} <= head_i2t[151:0];
    end
  end

  // keep the newest passed timestamp
  // Both candidates are compared in parallel with the merge to keep the
  // maximum off the merge path.
  wire newer_i2t;
  wire newer_t2i;

  assign newer_i2t = head_ts_i2t > newest_ts;
  assign newer_t2i = head_ts_t2i > newest_ts;

  always @(posedge clk) begin
    if (reset)
      newest_ts <= 48'd0;
    else if (pop[0] & newer_i2t)
      newest_ts <= head_ts_i2t;
    else if (pop[1] & newer_t2i)
      newest_ts <= head_ts_t2i;
  end

  // count record credits
  wire take_merge;
  wire [3:0] credits_next;

  assign take_merge = pop[1] & completion_t2i;
  assign credits_next = credits
                      + {3'd0, credit_return_fifo}
                      + {3'd0, credit_return_slot}
                      - {3'd0, take_merge}
                      - {3'd0, credit_take_ager};

  always @(posedge clk) begin
    if (reset)
      credits <= CREDITS[3:0];
    else
      credits <= credits_next;
  end

  // leave the ager a credit beyond any completion at a head
  assign credit_free = (credits > 4'd1) | ((credits == 4'd1) & ~completion_t2i);

  // report accepts and idle
  always @(posedge clk) begin
    if (reset) begin
      accept_i2t <= 1'b0;
      accept_t2i <= 1'b0;
    end else begin
      accept_i2t <= push[0];
      accept_t2i <= push[1];
    end
  end

  assign ingress_idle = ~present_i2t & ~present_t2i & ~s1_valid;

endmodule
