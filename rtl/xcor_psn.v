// PSN window check

module xcor_psn #(
    parameter FORWARD_DEPTH = 3
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         s1_valid,
    input  wire         s1_dir,
    input  wire [2:0]   s1_class,
    input  wire [7:0]   s1_qp,
    input  wire [23:0]  s1_psn,
    input  wire [23:0]  s1_length,

    input  wire [23:0]  psn_rewind,
    input  wire [2:0]   pmtu,

    output wire [3:0]   mem_read_enable,
    output wire [6:0]   mem_read_address,
    // Bits 63:57 of each bank are written 0 and never read.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [255:0] mem_read_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   mem_write_enable,
    output wire [6:0]   mem_write_address,
    output wire [63:0]  mem_write_data,

    output wire         s3_psn_update,
    output wire [8:0]   s3_psn_entry,

    output reg          s5_psn_accept,
    output reg          event_duplicate,
    output reg          event_resync
);

    integer k;
    integer i;
    genvar  j;

    // register the slot at S2
    reg         s2_check;
    reg         s2_read_request;
    reg  [8:0]  s2_entry;
    reg  [23:0] s2_psn;
    reg  [23:0] s2_length;

    always @(posedge clk) begin
        if (reset)
            s2_check <= 1'b0;
        else
            s2_check <= s1_valid && s1_class != 3'd0 && s1_class <= 3'd5;
    end

    always @(posedge clk) begin
        s2_read_request <= s1_class == 3'd5;
        s2_entry <= {s1_dir, s1_qp};
        s2_psn <= s1_psn;
        s2_length <= s1_length;
    end

    // read the entry, bank {stream, qp[7]} and row qp[6:0]
    assign mem_read_enable = {4{s2_check}} & (4'b0001 << s2_entry[8:7]);
    assign mem_read_address = s2_entry[6:0];

    // divide the READ length by the PMTU, rounding up
    reg  [15:0] s2_quotient;
    reg         s2_remainder;

    always @* begin
        case (pmtu)
            3'd0: begin
                s2_quotient = s2_length[23:8];
                s2_remainder = |s2_length[7:0];
            end
            3'd1: begin
                s2_quotient = {1'b0, s2_length[23:9]};
                s2_remainder = |s2_length[8:0];
            end
            3'd2: begin
                s2_quotient = {2'b0, s2_length[23:10]};
                s2_remainder = |s2_length[9:0];
            end
            3'd3: begin
                s2_quotient = {3'b0, s2_length[23:11]};
                s2_remainder = |s2_length[10:0];
            end
            default: begin
                s2_quotient = {4'b0, s2_length[23:12]};
                s2_remainder = |s2_length[11:0];
            end
        endcase
    end

    // count the PSNs taken, one unless a READ request is longer than a PMTU
    wire [16:0] s2_pages = {1'b0, s2_quotient} + {16'd0, s2_remainder};
    wire [16:0] s2_count = s2_read_request && s2_pages > 17'd1 ? s2_pages : 17'd1;

    // register the slot at S3
    reg         s3_check;
    reg  [8:0]  s3_entry;
    reg  [23:0] s3_psn;
    reg  [16:0] s3_count;

    always @(posedge clk) begin
        if (reset)
            s3_check <= 1'b0;
        else
            s3_check <= s2_check;
    end

    always @(posedge clk) begin
        s3_entry <= s2_entry;
        s3_psn <= s2_psn;
        s3_count <= s2_count;
    end

    assign s3_psn_update = s3_check;
    assign s3_psn_entry = s3_entry;

    // pick the bank of this entry
    wire [56:0] s3_read_word = mem_read_data[64 * s3_entry[8:7] +: 57];

    // prepare the window bounds from p, n and the rewind distance
    wire [23:0] s3_next_psn = s3_psn + {7'd0, s3_count};
    wire [23:0] s3_window_low = s3_psn - 24'd32;
    wire [23:0] s3_window_high = s3_psn - 24'd1;
    wire        s3_window_wrap = s3_window_low > s3_window_high;
    wire [23:0] s3_behind_low = s3_psn + 24'd1;
    wire [23:0] s3_behind_high = s3_psn + psn_rewind;
    wire        s3_behind_wrap = s3_behind_low > s3_behind_high;
    wire [17:0] s3_base_carry = s3_behind_low[23:6] + 18'd1;

    // build masks of n and n - 1 ones
    wire [16:0] s3_count_less = s3_count - 17'd1;
    wire        s3_count_large = s3_count > 17'd32;
    wire [31:0] s3_count_mask = s3_count[16:5] != 12'd0 ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << s3_count[4:0]);
    wire [31:0] s3_low_mask = s3_count_less[16:5] != 12'd0 ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << s3_count_less[4:0]);

    // Updates in flight, index 0 is the S5 write of this clock. An update at
    // index k now is at index k + 1 when the S3 slot reaches S4. Every update
    // leaves the entry learned, so the words hold only E and the bitmap.
    localparam OLDER = FORWARD_DEPTH - 1;

    reg         s5_update;
    reg         s5_write;
    reg  [8:0]  s5_entry;
    reg  [55:0] s5_word;

    wire [OLDER-1:0]    update_valid;
    wire [9*OLDER-1:0]  update_entry;
    wire [56*OLDER-1:0] update_word;

    assign update_valid[0] = s5_update;
    assign update_entry[8:0] = s5_entry;
    assign update_word[55:0] = s5_word;

    // keep the older updates
    generate
        for (j = 1; j < OLDER; j = j + 1) begin : history
            reg        valid;
            reg [8:0]  entry;
            reg [55:0] word;

            always @(posedge clk) begin
                if (reset)
                    valid <= 1'b0;
                else
                    valid <= update_valid[j - 1];
            end

            always @(posedge clk) begin
                entry <= update_entry[9 * (j - 1) +: 9];
                word <= update_word[56 * (j - 1) +: 56];
            end

            assign update_valid[j] = valid;
            assign update_entry[9 * j +: 9] = entry;
            assign update_word[56 * j +: 56] = word;
        end
    endgenerate

    // pick the newest older update of this entry
    reg         s3_history_hit;
    reg  [55:0] s3_history_word;

    always @* begin
        s3_history_hit = 1'b0;
        s3_history_word = update_word[55:0];
        for (k = OLDER - 1; k >= 0; k = k - 1)
            if (update_valid[k] && update_entry[9 * k +: 9] == s3_entry) begin
                s3_history_hit = 1'b1;
                s3_history_word = update_word[56 * k +: 56];
            end
    end

    // The slot now at S4 writes next and wins over every older update
    reg         s4_check;
    reg  [8:0]  s4_entry;

    wire s3_select_next = s4_check && s4_entry == s3_entry;
    wire s3_select_history = !s3_select_next && s3_history_hit;
    wire s3_select_read = !s3_select_next && !s3_history_hit;

    // register the read data, the forwarding select and the bounds at S4
    reg  [56:0] s4_read_word;
    reg  [55:0] s4_history_word;
    reg         s4_select_next;
    reg         s4_select_history;
    reg         s4_select_read;
    reg  [23:0] s4_psn;
    reg  [23:0] s4_next_psn;
    reg  [23:0] s4_window_low;
    reg  [23:0] s4_window_high;
    reg         s4_window_wrap;
    reg  [23:0] s4_behind_low;
    reg  [23:0] s4_behind_high;
    reg         s4_behind_wrap;
    reg         s4_behind_enable;
    reg  [17:0] s4_base_carry;
    reg         s4_count_large;
    reg  [31:0] s4_count_mask;
    reg  [31:0] s4_low_mask;

    always @(posedge clk) begin
        if (reset)
            s4_check <= 1'b0;
        else
            s4_check <= s3_check;
    end

    always @(posedge clk) begin
        s4_entry <= s3_entry;
        s4_read_word <= s3_read_word;
        s4_history_word <= s3_history_word;
        s4_select_next <= s3_select_next;
        s4_select_history <= s3_select_history;
        s4_select_read <= s3_select_read;
        s4_psn <= s3_psn;
        s4_next_psn <= s3_next_psn;
        s4_window_low <= s3_window_low;
        s4_window_high <= s3_window_high;
        s4_window_wrap <= s3_window_wrap;
        s4_behind_low <= s3_behind_low;
        s4_behind_high <= s3_behind_high;
        s4_behind_wrap <= s3_behind_wrap;
        s4_behind_enable <= psn_rewind != 24'd0;
        s4_base_carry <= s3_base_carry;
        s4_count_large <= s3_count_large;
        s4_count_mask <= s3_count_mask;
        s4_low_mask <= s3_low_mask;
    end

    // merge with updates in flight
    wire [55:0] s4_word = {56{s4_select_next}} & s5_word | {56{s4_select_history}} & s4_history_word | {56{s4_select_read}} & s4_read_word[56:1];

    wire        s4_learned = !s4_select_read || s4_read_word[0];
    wire [23:0] s4_expected = s4_word[23:0];
    wire [31:0] s4_bitmap = s4_word[55:24];

    // place E against the window ahead and the rewind range behind
    wire s4_at_expected = s4_expected == s4_psn;
    wire s4_window_above = s4_expected >= s4_window_low;
    wire s4_window_below = s4_expected <= s4_window_high;
    wire s4_in_window = s4_window_wrap ? s4_window_above || s4_window_below : s4_window_above && s4_window_below;
    wire s4_behind_above = s4_expected >= s4_behind_low;
    wire s4_behind_below = s4_expected <= s4_behind_high;
    wire s4_in_behind = s4_behind_wrap ? s4_behind_above || s4_behind_below : s4_behind_above && s4_behind_below;
    wire s4_behind = s4_behind_enable && s4_in_behind;

    // look up p in the bitmap and mark p to p + n - 1
    wire [4:0]  s4_offset = s4_window_high[4:0] - s4_expected[4:0];
    wire        s4_marked = s4_bitmap[s4_offset];
    wire [31:0] s4_mark_bitmap = s4_bitmap | (s4_count_mask << s4_offset);

    // Advance from E = p. The low mask stands for PSNs p + 1 to p + n - 1, so
    // the first clear bit at position T gives the new E = p + 1 + T.
    wire [31:0] s4_ahead = s4_bitmap | s4_low_mask;
    wire [32:0] s4_run;
    wire [32:0] s4_first;

    assign s4_run[0] = 1'b1;

    generate
        for (j = 0; j < 32; j = j + 1) begin : run
            assign s4_run[j + 1] = &s4_ahead[j:0];
            assign s4_first[j] = s4_run[j] && !s4_ahead[j];
        end
    endgenerate

    assign s4_first[32] = s4_run[32];

    // shift the bitmap past the first clear bit
    reg  [31:0] s4_advance_bitmap;
    reg  [5:0]  s4_step;

    always @* begin
        s4_advance_bitmap = 32'd0;
        for (k = 0; k < 31; k = k + 1)
            for (i = 0; i < 31 - k; i = i + 1)
                s4_advance_bitmap[i] = s4_advance_bitmap[i] | (s4_first[k] && s4_ahead[k + 1 + i]);
    end

    // encode the step and add it to p + 1
    always @* begin
        s4_step = 6'd0;
        for (k = 1; k < 33; k = k + 1)
            s4_step = s4_step | ({6{s4_first[k]}} & k[5:0]);
    end

    wire [6:0]  s4_step_sum = {1'b0, s4_behind_low[5:0]} + {1'b0, s4_step};
    wire [23:0] s4_advance_expected = {s4_step_sum[6] ? s4_base_carry : s4_behind_low[23:6], s4_step_sum[5:0]};

    // decide the verdict
    wire s4_out_of_window = s4_learned && !s4_at_expected && !s4_in_window;
    wire s4_advance = s4_learned && s4_at_expected;
    wire s4_mark = s4_learned && !s4_at_expected && s4_in_window && !s4_marked;
    wire s4_duplicate = s4_learned && !s4_at_expected && (s4_in_window ? s4_marked : s4_behind);
    wire s4_resync = s4_out_of_window && !s4_behind;
    wire s4_restart = !s4_learned || s4_resync || s4_advance && s4_count_large;

    // form the new entry
    wire [23:0] s4_new_expected = s4_restart ? s4_next_psn : s4_advance ? s4_advance_expected : s4_expected;
    wire [31:0] s4_new_bitmap = s4_restart ? 32'd0 : s4_advance ? s4_advance_bitmap : s4_mark ? s4_mark_bitmap : s4_bitmap;

    // register the verdict and the new entry at S5
    always @(posedge clk) begin
        if (reset) begin
            s5_update <= 1'b0;
            s5_write <= 1'b0;
            s5_psn_accept <= 1'b1;
            event_duplicate <= 1'b0;
            event_resync <= 1'b0;
        end else begin
            s5_update <= s4_check;
            s5_write <= s4_check && !s4_duplicate;
            s5_psn_accept <= !(s4_check && s4_duplicate);
            event_duplicate <= s4_check && s4_duplicate;
            event_resync <= s4_check && s4_resync;
        end
    end

    always @(posedge clk) begin
        s5_entry <= s4_entry;
        s5_word <= {s4_new_bitmap, s4_new_expected};
    end

    // write the entry unless it was a duplicate
    assign mem_write_enable = {4{s5_write}} & (4'b0001 << s5_entry[8:7]);
    assign mem_write_address = s5_entry[6:0];
    assign mem_write_data = {7'd0, s5_word, 1'b1};

endmodule
