// Memory test controller
module xcor_mbist (
    input  wire        clk,
    input  wire        reset,
    input  wire        bist_start,
    input  wire        pipeline_idle,
    input  wire [15:0] fail,
    output reg         bist_select,
    output reg         close,
    output wire        busy,
    output wire [15:0] test_enable,
    output reg         test_read_enable,
    output reg         test_write_enable,
    output reg  [6:0]  test_address,
    output reg         test_write_data_one,
    output reg         test_expect_one,
    output reg         bist_done,
    output wire        bist_running,
    output wire        bist_failed,
    output reg  [15:0] bist_fail,
    output reg  [15:0] bist_cycles
);

    localparam [6:0] LAST_ROW = 7'd127;

    reg        start_previous;
    reg        sweep;
    reg        drain;
    reg        march;
    reg        finish_first;
    reg        finish_last;
    reg        group_b;
    reg  [2:0] element;
    reg        write_step;

    reg        next_sweep;
    reg        next_drain;
    reg        next_march;
    reg        next_finish_first;
    reg        next_group_b;
    reg  [2:0] next_element;
    reg        next_write_step;
    reg  [6:0] next_row;

    wire       start_accept;
    wire       two_step;
    wire       descending;
    wire       last_row;
    wire       next_two_step;
    wire       next_read;
    wire       next_write;
    wire       next_write_one;
    wire       next_active;

    // Detect the start pulse
    always @(posedge clk) begin
        start_previous <= bist_start;
    end

    assign start_accept = bist_start & ~start_previous & ~close;

    // Decode the March element
    // Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
    // and up r0.
    assign two_step = (element != 3'd0) & (element != 3'd5);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign last_row = descending ? (test_address == 7'd0) : (test_address == LAST_ROW);

    // Step the sweep and the test
    always @* begin
        next_sweep = sweep;
        next_drain = drain;
        next_march = march;
        next_finish_first = 1'b0;
        next_group_b = group_b;
        next_element = element;
        next_write_step = write_step;
        next_row = test_address;

        if (start_accept) begin
            next_drain = 1'b1;
        end

        if (drain && pipeline_idle) begin
            next_drain = 1'b0;
            next_march = 1'b1;
            next_group_b = 1'b0;
            next_element = 3'd0;
            next_write_step = 1'b0;
            next_row = 7'd0;
        end

        if (sweep) begin
            next_row = test_address + 7'd1;
            if (test_address == LAST_ROW) begin
                next_group_b = 1'b1;
                next_sweep = ~group_b;
            end
        end

        // Finish the read and write of a row before the next row is read,
        // so that a write that disturbs the next row is seen by its read.
        if (march) begin
            if (two_step && !write_step) begin
                next_write_step = 1'b1;
            end else begin
                next_write_step = 1'b0;
                if (!last_row) begin
                    next_row = descending ? test_address - 7'd1 : test_address + 7'd1;
                end else if (element != 3'd5) begin
                    next_element = element + 3'd1;
                    next_row = (element == 3'd2 || element == 3'd3) ? LAST_ROW : 7'd0;
                end else if (!group_b) begin
                    next_group_b = 1'b1;
                    next_element = 3'd0;
                    next_row = 7'd0;
                end else begin
                    next_march = 1'b0;
                    next_finish_first = 1'b1;
                end
            end
        end
    end

    // Decode the next operation
    assign next_two_step = (next_element != 3'd0) & (next_element != 3'd5);
    assign next_read = next_march & (next_two_step ? ~next_write_step : (next_element == 3'd5));
    assign next_write = next_sweep | (next_march & (next_two_step ? next_write_step : (next_element == 3'd0)));
    assign next_write_one = next_march & ((next_element == 3'd1) | (next_element == 3'd3));
    assign next_active = next_sweep | next_march | next_finish_first | finish_first;

    // Register state and test port
    // A core reset arms the sweep, so group A row 0 is written in the first
    // clock after the reset ends.
    always @(posedge clk) begin
        if (reset) begin
            sweep <= 1'b1;
            drain <= 1'b0;
            march <= 1'b0;
            finish_first <= 1'b0;
            finish_last <= 1'b0;
            group_b <= 1'b0;
            element <= 3'd0;
            write_step <= 1'b0;
            test_address <= 7'd0;
            bist_select <= 1'b1;
            close <= 1'b1;
            test_read_enable <= 1'b0;
            test_write_enable <= 1'b1;
            test_write_data_one <= 1'b0;
        end else begin
            sweep <= next_sweep;
            drain <= next_drain;
            march <= next_march;
            finish_first <= next_finish_first;
            finish_last <= finish_first;
            group_b <= next_group_b;
            element <= next_element;
            write_step <= next_write_step;
            test_address <= next_row;
            bist_select <= next_active;
            close <= next_active | next_drain;
            test_read_enable <= next_read;
            test_write_enable <= next_write;
            test_write_data_one <= next_write_one;
        end
    end

    // Align the expected word with the read data
    always @(posedge clk) begin
        test_expect_one <= (element == 3'd2) | (element == 3'd4);
    end

    assign test_enable = {{8{group_b}}, {8{~group_b}}};

    // Keep results
    always @(posedge clk) begin
        if (reset || start_accept) begin
            bist_done <= 1'b0;
            bist_fail <= 16'd0;
        end else begin
            bist_done <= bist_done | finish_last;
            bist_fail <= bist_fail | fail;
        end
    end

    // Count the run length
    always @(posedge clk) begin
        if (reset) begin
            bist_cycles <= 16'd0;
        end else if (start_accept) begin
            bist_cycles <= 16'd1;
        end else if (bist_running && bist_cycles != 16'hffff) begin
            bist_cycles <= bist_cycles + 16'd1;
        end
    end

    assign bist_running = drain | march | finish_first | finish_last;
    assign bist_failed = |bist_fail;
    assign busy = close | reset;

endmodule
