// R_Key map

module xcor_rkey #(
    parameter FORWARD_DEPTH = 3
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         s1_valid,
    input  wire         s1_dir,
    input  wire [2:0]   s1_class,
    input  wire [47:0]  s1_ts,
    input  wire [7:0]   s1_qp,
    input  wire [15:0]  s1_cid,
    input  wire [31:0]  s1_rkey,
    input  wire [23:0]  s1_length,

    input  wire         s5_psn_accept,
    input  wire         free_valid,
    input  wire [8:0]   free_location,

    output wire [3:0]   mem_read_enable,
    output wire [6:0]   mem_read_address,
    // Bits 63:57 of each way are written 0 and never read.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [255:0] mem_read_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   mem_write_enable,
    output wire [27:0]  mem_write_address,
    output wire [255:0] mem_write_data,

    output wire         s3_map_insert,
    output wire [6:0]   s3_map_set,
    output wire         s3_exch_use,
    output wire         s3_exch_known,
    output wire [6:0]   s3_exch_set,

    output reg          s5_valid,
    output reg  [2:0]   s5_class,
    output reg          s5_dir,
    output reg  [47:0]  s5_ts,
    output reg  [7:0]   s5_qp,
    output reg  [15:0]  s5_cid,
    output reg  [23:0]  s5_length,
    output reg          s5_map_hit,
    output reg          s5_map_insert,
    output reg          s5_map_kept,
    output reg  [8:0]   s5_map_location,
    output reg          s5_no_map,
    output reg  [6:0]   s5_exch_set,
    output reg  [16:0]  s5_exch_key,

    output wire         release_hold,
    output wire         release_empty
);

    localparam COMMAND = 3'd1;
    localparam COMPLETION = 3'd2;

    integer k;
    integer w;
    genvar  j;

    // hash the R_Key and queue pair to a set
    wire [6:0] s1_set = s1_rkey[6:0] ^ s1_rkey[13:7] ^ s1_rkey[20:14] ^ s1_rkey[27:21] ^ {3'b000, s1_rkey[31:28]} ^ s1_qp[6:0];

    // register the slot at S2
    reg         s2_valid;
    reg  [2:0]  s2_class;
    reg         s2_dir;
    reg  [47:0] s2_ts;
    reg  [7:0]  s2_qp;
    reg  [15:0] s2_cid;
    reg  [31:0] s2_rkey;
    reg  [23:0] s2_length;
    reg  [6:0]  s2_set;

    always @(posedge clk) begin
        if (reset)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_class <= s1_class;
        s2_dir <= s1_dir;
        s2_ts <= s1_ts;
        s2_qp <= s1_qp;
        s2_cid <= s1_cid;
        s2_rkey <= s1_rkey;
        s2_length <= s1_length;
        s2_set <= s1_set;
    end

    // A command with a length inserts, and WRITE, READ request and READ
    // response (classes 4 to 6) look up
    wire s2_insert = s2_class == COMMAND && s2_length != 24'd0;
    wire s2_data = s2_class[2] && s2_class != 3'd7;

    // read all four ways of the set
    assign mem_read_enable = {4{s2_valid && (s2_insert || s2_data)}};
    assign mem_read_address = s2_set;

    // register the slot at S3
    reg         s3_valid;
    reg  [2:0]  s3_class;
    reg         s3_dir;
    reg  [47:0] s3_ts;
    reg  [7:0]  s3_qp;
    reg  [15:0] s3_cid;
    reg  [31:0] s3_rkey;
    reg  [23:0] s3_length;
    reg  [6:0]  s3_set;
    reg         s3_insert;
    reg         s3_data;

    always @(posedge clk) begin
        if (reset)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_class <= s2_class;
        s3_dir <= s2_dir;
        s3_ts <= s2_ts;
        s3_qp <= s2_qp;
        s3_cid <= s2_cid;
        s3_rkey <= s2_rkey;
        s3_length <= s2_length;
        s3_set <= s2_set;
        s3_insert <= s2_insert;
        s3_data <= s2_data;
    end

    // export the S3 slot for the merge hold
    assign s3_map_insert = s3_valid && s3_insert;
    assign s3_map_set = s3_set;
    assign s3_exch_use = s3_valid && (s3_class == COMMAND || s3_class == COMPLETION || s3_data);
    assign s3_exch_known = s3_class == COMMAND || s3_class == COMPLETION;
    assign s3_exch_set = s3_qp[6:0] ^ s3_cid[6:0];

    // match the tags of the four ways
    reg  [3:0]  s3_read_valid;
    reg  [3:0]  s3_read_match;
    reg  [63:0] s3_read_cid;

    always @* begin
        for (w = 0; w < 4; w = w + 1) begin
            s3_read_valid[w] = mem_read_data[64 * w];
            s3_read_match[w] = mem_read_data[64 * w] && mem_read_data[64 * w + 1 +: 40] == {s3_rkey, s3_qp};
            s3_read_cid[16 * w +: 16] = mem_read_data[64 * w + 41 +: 16];
        end
    end

    // hold the later slot registers
    reg         s4_valid;
    reg  [2:0]  s4_class;
    reg         s4_dir;
    reg  [47:0] s4_ts;
    reg  [7:0]  s4_qp;
    reg  [15:0] s4_cid;
    reg  [31:0] s4_rkey;
    reg  [23:0] s4_length;
    reg  [6:0]  s4_set;
    reg         s4_insert;
    reg         s4_data;
    reg  [31:0] s5_rkey;

    // The insert of this clock, written only if the PSN check accepted it
    wire       insert_write = s5_valid && s5_map_insert && s5_psn_accept;
    wire [1:0] insert_way = s5_map_location[8:7];

    // Older inserts in flight, index 0 is the S5 insert of this clock. An
    // insert at index k now is at index k + 1 when the S3 slot reaches S4.
    // Frees do not enter this history, the release queue covers them.
    localparam OLDER = FORWARD_DEPTH - 1;

    wire [OLDER-1:0]    update_valid;
    wire [9*OLDER-1:0]  update_location;
    wire [40*OLDER-1:0] update_key;
    wire [16*OLDER-1:0] update_cid;

    assign update_valid[0] = insert_write;
    assign update_location[8:0] = s5_map_location;
    assign update_key[39:0] = {s5_rkey, s5_qp};
    assign update_cid[15:0] = s5_cid;

    // keep the older inserts
    generate
        for (j = 1; j < OLDER; j = j + 1) begin : history
            reg        valid;
            reg [8:0]  location;
            reg [39:0] key;
            reg [15:0] cid;

            always @(posedge clk) begin
                if (reset)
                    valid <= 1'b0;
                else
                    valid <= update_valid[j - 1];
            end

            always @(posedge clk) begin
                location <= update_location[9 * (j - 1) +: 9];
                key <= update_key[40 * (j - 1) +: 40];
                cid <= update_cid[16 * (j - 1) +: 16];
            end

            assign update_valid[j] = valid;
            assign update_location[9 * j +: 9] = location;
            assign update_key[40 * j +: 40] = key;
            assign update_cid[16 * j +: 16] = cid;
        end
    endgenerate

    // find, for each way, the newest older insert into this set
    reg [3:0]  s3_history_hit;
    reg [3:0]  s3_history_match;
    reg [63:0] s3_history_cid;

    always @* begin
        s3_history_hit = 4'd0;
        s3_history_match = 4'd0;
        s3_history_cid = 64'd0;
        for (w = 0; w < 4; w = w + 1)
            for (k = OLDER - 1; k >= 0; k = k - 1)
                if (update_valid[k] && update_location[9 * k +: 9] == {w[1:0], s3_set}) begin
                    s3_history_hit[w] = 1'b1;
                    s3_history_match[w] = update_key[40 * k +: 40] == {s3_rkey, s3_qp};
                    s3_history_cid[16 * w +: 16] = update_cid[16 * k +: 16];
                end
    end

    // compare with the slot now at S4, which may insert next
    wire s3_next_same_set = s4_set == s3_set;
    wire s3_next_same_key = {s4_rkey, s4_qp} == {s3_rkey, s3_qp};

    // Release queue, head at index 0. A way that it names reads as free from
    // the clock the request arrives until two clocks after its write, when
    // the macro read data shows it. The shadow holds the last write, and the
    // S3 precompute carries it one clock further.
    reg  [8:0]  queue_location [0:7];
    reg  [7:0]  queue_used;
    reg  [7:0]  queue_live;
    reg         shadow_valid;
    reg  [8:0]  shadow_location;

    // An insert into a way that waits to be freed cancels the free. Otherwise
    // the queue would later write zero over the new entry.
    reg  [7:0]  queue_cancel;
    wire        shadow_cancel = insert_write && shadow_location == s5_map_location;
    wire        arrival_cancel = insert_write && free_location == s5_map_location;

    always @* begin
        for (k = 0; k < 8; k = k + 1)
            queue_cancel[k] = insert_write && queue_location[k] == s5_map_location;
    end

    // write the head unless the insert uses its way
    wire head_blocked = insert_write && queue_location[0][8:7] == insert_way;
    wire head_write = queue_used[0] && queue_live[0] && !head_blocked;
    wire queue_pop = queue_used[0] && !(queue_live[0] && head_blocked);

    // shift on a pop and append the arriving free
    wire [7:0] queue_kept = queue_pop ? {1'b0, queue_used[7:1]} : queue_used;
    wire [7:0] queue_next_used = free_valid ? {queue_kept[6:0], 1'b1} : queue_kept;

    always @(posedge clk) begin
        if (reset) begin
            queue_used <= 8'd0;
            shadow_valid <= 1'b0;
        end else begin
            queue_used <= queue_next_used;
            shadow_valid <= head_write;
        end
    end

    // move each entry up on a pop
    generate
        for (j = 0; j < 8; j = j + 1) begin : entry
            wire [8:0] behind_location = j < 7 ? queue_location[(j + 1) % 8] : 9'd0;
            wire       behind_live = j < 7 && queue_live[(j + 1) % 8] && !queue_cancel[(j + 1) % 8];

            always @(posedge clk) begin
                if (free_valid && queue_next_used[j] && !queue_kept[j]) begin
                    queue_location[j] <= free_location;
                    queue_live[j] <= !arrival_cancel;
                end else if (queue_pop) begin
                    queue_location[j] <= behind_location;
                    queue_live[j] <= behind_live;
                end else begin
                    queue_live[j] <= queue_live[j] && !queue_cancel[j];
                end
            end
        end
    endgenerate

    always @(posedge clk)
        shadow_location <= queue_location[0];

    assign release_hold = queue_used[1];
    assign release_empty = !queue_used[0];

    // list the ways of this set that will read as free at S4
    reg [3:0] s3_queued_free;

    always @* begin
        s3_queued_free = 4'd0;
        for (k = 0; k < 8; k = k + 1)
            if (queue_used[k] && queue_live[k] && !queue_cancel[k] && queue_location[k][6:0] == s3_set)
                s3_queued_free[queue_location[k][8:7]] = 1'b1;
        if (shadow_valid && !shadow_cancel && shadow_location[6:0] == s3_set)
            s3_queued_free[shadow_location[8:7]] = 1'b1;
        if (free_valid && !arrival_cancel && free_location[6:0] == s3_set)
            s3_queued_free[free_location[8:7]] = 1'b1;
    end

    // register the matches and the forwarding results at S4
    reg  [3:0]  s4_read_valid;
    reg  [3:0]  s4_read_match;
    reg  [63:0] s4_read_cid;
    reg  [3:0]  s4_history_hit;
    reg  [3:0]  s4_history_match;
    reg  [63:0] s4_history_cid;
    reg  [3:0]  s4_queued_free;
    reg         s4_next_same_set;
    reg         s4_next_same_key;

    always @(posedge clk) begin
        if (reset)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk) begin
        s4_class <= s3_class;
        s4_dir <= s3_dir;
        s4_ts <= s3_ts;
        s4_qp <= s3_qp;
        s4_cid <= s3_cid;
        s4_rkey <= s3_rkey;
        s4_length <= s3_length;
        s4_set <= s3_set;
        s4_insert <= s3_insert;
        s4_data <= s3_data;
        s4_read_valid <= s3_read_valid;
        s4_read_match <= s3_read_match;
        s4_read_cid <= s3_read_cid;
        s4_history_hit <= s3_history_hit;
        s4_history_match <= s3_history_match;
        s4_history_cid <= s3_history_cid;
        s4_queued_free <= s3_queued_free;
        s4_next_same_set <= s3_next_same_set;
        s4_next_same_key <= s3_next_same_key;
    end

    // Resolve each way, newest first: the S5 insert, a pending free, an
    // older insert, then the read data.
    reg  [3:0]  s4_way_insert;
    reg  [3:0]  s4_way_free;
    reg  [3:0]  s4_way_valid;
    reg  [3:0]  s4_way_match;
    reg  [63:0] s4_way_cid;
    reg  [3:0]  s4_way_own;

    always @* begin
        for (w = 0; w < 4; w = w + 1) begin
            s4_way_insert[w] = insert_write && s4_next_same_set && insert_way == w[1:0];
            s4_way_free[w] = s4_queued_free[w] || free_valid && free_location == {w[1:0], s4_set};
            s4_way_valid[w] = s4_way_insert[w] || !s4_way_free[w] && (s4_history_hit[w] || s4_read_valid[w]);
            if (s4_way_insert[w])
                s4_way_match[w] = s4_next_same_key;
            else if (s4_way_free[w])
                s4_way_match[w] = 1'b0;
            else if (s4_history_hit[w])
                s4_way_match[w] = s4_history_match[w];
            else
                s4_way_match[w] = s4_read_match[w];
            if (s4_way_insert[w])
                s4_way_cid[16 * w +: 16] = s5_cid;
            else if (s4_history_hit[w])
                s4_way_cid[16 * w +: 16] = s4_history_cid[16 * w +: 16];
            else
                s4_way_cid[16 * w +: 16] = s4_read_cid[16 * w +: 16];
            if (s4_way_insert[w])
                s4_way_own[w] = s5_cid == s4_cid;
            else if (s4_history_hit[w])
                s4_way_own[w] = s4_history_cid[16 * w +: 16] == s4_cid;
            else
                s4_way_own[w] = s4_read_cid[16 * w +: 16] == s4_cid;
        end
    end

    // pick the matching way and the lowest free way
    reg  [1:0]  s4_hit_way;
    reg  [1:0]  s4_free_way;

    always @* begin
        s4_hit_way = 2'd0;
        s4_free_way = 2'd0;
        for (w = 3; w >= 0; w = w - 1) begin
            if (s4_way_match[w])
                s4_hit_way = w[1:0];
            if (!s4_way_valid[w])
                s4_free_way = w[1:0];
        end
    end

    wire        s4_hit = |s4_way_match;
    wire        s4_full = &s4_way_valid;
    wire        s4_data_hit = s4_data && s4_hit;
    wire [15:0] s4_hit_cid = s4_way_cid[16 * s4_hit_way +: 16];

    // A command keeps an entry that already holds its own command ID. Each
    // source is compared apart, beside the forwarding selects, to keep the
    // compare off the end of the S4 path.
    wire        s4_own_hit = s4_hit && s4_way_own[s4_hit_way];

    // Data goes to the exchange of the command that owns the entry
    wire [15:0] s4_exchange_cid = s4_data_hit ? s4_hit_cid : s4_cid;

    // register the slot and the map result at S5
    always @(posedge clk) begin
        if (reset) begin
            s5_valid <= 1'b0;
            s5_map_hit <= 1'b0;
            s5_map_insert <= 1'b0;
            s5_map_kept <= 1'b0;
            s5_no_map <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s5_map_hit <= s4_valid && s4_data_hit;
            s5_map_insert <= s4_valid && s4_insert && !s4_hit && !s4_full;
            s5_map_kept <= s4_valid && s4_insert && s4_own_hit;
            s5_no_map <= s4_valid && s4_insert && !s4_own_hit && (s4_hit || s4_full);
        end
    end

    always @(posedge clk) begin
        s5_class <= s4_class;
        s5_dir <= s4_dir;
        s5_ts <= s4_ts;
        s5_qp <= s4_qp;
        s5_cid <= s4_exchange_cid;
        s5_length <= s4_length;
        s5_map_location <= {s4_hit ? s4_hit_way : s4_free_way, s4_set};
        s5_exch_set <= s4_qp[6:0] ^ s4_exchange_cid[6:0];
        s5_exch_key <= {s4_qp[7], s4_exchange_cid};
        s5_rkey <= s4_rkey;
    end

    // write the insert and the queue head, each into its own way
    wire [63:0] insert_word = {7'd0, s5_cid, s5_rkey, s5_qp, 1'b1};

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : way
            wire insert_here = insert_write && insert_way == m;
            wire free_here = head_write && queue_location[0][8:7] == m;

            assign mem_write_enable[m] = insert_here || free_here;
            assign mem_write_address[7 * m +: 7] = insert_here ? s5_map_location[6:0] : queue_location[0][6:0];
            assign mem_write_data[64 * m +: 64] = insert_here ? insert_word : 64'd0;
        end
    endgenerate

endmodule
