// Memory collar
module xcor_collar (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        func_read_enable,
    input  wire [6:0]  func_read_address,
    output wire [63:0] func_read_data,
    input  wire        func_write_enable,
    input  wire [6:0]  func_write_address,
    input  wire [63:0] func_write_data,
    input  wire        bist_select,
    input  wire        test_enable,
    input  wire        test_read_enable,
    input  wire        test_write_enable,
    input  wire [6:0]  test_address,
    input  wire        test_write_data_one,
    input  wire        test_expect_one,
    output reg         fail
);

    wire        read_enable;
    wire [6:0]  read_address;
    wire        write_enable;
    wire [6:0]  write_address;
    wire [63:0] write_data;
    wire [63:0] macro_read_data;
    wire [15:0] observed;
    reg         test_read_done;
    reg  [63:0] bypass_data;
    // verilator lint_off UNUSEDSIGNAL
    (* keep *)
    reg  [7:0]  observe;
    // verilator lint_on UNUSEDSIGNAL
    integer     i;

    // Select the test port
    assign read_enable = bist_select ? (test_enable & test_read_enable) : func_read_enable;
    assign read_address = bist_select ? test_address : func_read_address;
    assign write_enable = bist_select ? (test_enable & test_write_enable) : func_write_enable;
    assign write_address = bist_select ? test_address : func_write_address;
    assign write_data = bist_select ? {64{test_write_data_one}} : func_write_data;

    // Macro
    xcor_sram_128x64 u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (macro_read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // Bypass the macro in scan
    always @(posedge clk) begin
        if (test_mode) begin
            bypass_data <= write_data;
        end
    end

    assign func_read_data = test_mode ? bypass_data : macro_read_data;

    // Compare test reads
    // The compare takes the data after the bypass mux, so that scan capture
    // never sees the unknown macro output.
    always @(posedge clk) begin
        if (reset) begin
            test_read_done <= 1'b0;
            fail <= 1'b0;
        end else begin
            test_read_done <= bist_select & test_enable & test_read_enable;
            fail <= test_read_done & (func_read_data != {64{test_expect_one}});
        end
    end

    // Observe macro inputs in scan
    // Only enables and addresses are compacted, because the bypass register
    // already captures every write data bit and the mask is tied high.
    assign observed = {write_address, write_enable, read_address, read_enable};

    always @(posedge clk) begin
        if (test_mode) begin
            for (i = 0; i < 8; i = i + 1) begin
                observe[i] <= ^observed[2 * i +: 2];
            end
        end
    end

endmodule
