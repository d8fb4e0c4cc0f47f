// Register file macro model
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    localparam NAME_BYTES = 256;

    reg [63:0] memory [0:127];

    // Write of the current edge, kept so that a read on the same edge
    // returns the old word whichever clock the simulator takes first
    real       write_time;
    reg        write_seen;
    reg [6:0]  write_address;
    reg [63:0] write_old;
    reg        victim_written;
    reg [6:0]  victim_address;
    reg [63:0] victim_old;

    // Fault settings from the plusargs
    reg [8*NAME_BYTES-1:0] fault_name;
    reg [8*NAME_BYTES-1:0] instance_path;
    reg        fault_armed;
    reg        fault_coupling;
    reg        fault_value;
    integer    fault_row;
    integer    fault_bit;
    integer    setting;
    integer    row;
    reg [63:0] new_word;

    // Strip every character that is not a letter or a digit
    function [8*NAME_BYTES-1:0] alphanumeric;
        input [8*NAME_BYTES-1:0] text;
        integer index;
        reg [7:0] character;
        begin
            alphanumeric = {8*NAME_BYTES{1'b0}};
            for (index = NAME_BYTES - 1; index >= 0; index = index - 1) begin
                character = text[8 * index +: 8];
                if ((character >= "0" && character <= "9") || (character >= "A" && character <= "Z") || (character >= "a" && character <= "z")) begin
                    alphanumeric = {alphanumeric[8*NAME_BYTES-9:0], character};
                end
            end
        end
    endfunction

    // Count the characters of a right-aligned string
    function integer text_length;
        input [8*NAME_BYTES-1:0] text;
        integer index;
        begin
            text_length = 0;
            for (index = 0; index < NAME_BYTES; index = index + 1) begin
                if (text[8 * index +: 8] != 8'd0) begin
                    text_length = index + 1;
                end
            end
        end
    endfunction

    // Find a string inside another
    function contains;
        input [8*NAME_BYTES-1:0] text;
        input [8*NAME_BYTES-1:0] part;
        integer text_size;
        integer part_size;
        integer offset;
        integer index;
        reg     same;
        begin
            contains = 1'b0;
            text_size = text_length(text);
            part_size = text_length(part);
            for (offset = 0; offset + part_size <= text_size; offset = offset + 1) begin
                same = (part_size > 0);
                for (index = 0; index < part_size; index = index + 1) begin
                    if (text[8 * (offset + index) +: 8] != part[8 * index +: 8]) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    contains = 1'b1;
                end
            end
        end
    endfunction

    // Arm the fault
    // +fault_macro=NAME picks every macro whose path contains NAME, both taken
    // without punctuation. The fault is a stuck-at bit, or with +fault_coupling
    // a rising write of the bit in the row that sets it in the next row.
    initial begin
        write_seen = 1'b0;
        write_time = -1.0;
        victim_written = 1'b0;
        fault_armed = 1'b0;
        fault_coupling = 1'b0;
        fault_value = 1'b1;
        fault_row = 37;
        fault_bit = 5;
        fault_name = {8*NAME_BYTES{1'b0}};
        $sformat(instance_path, "%m");
        if ($value$plusargs("fault_macro=%s", fault_name)) begin
            fault_armed = contains(alphanumeric(instance_path), alphanumeric(fault_name));
        end
        if ($value$plusargs("fault_row=%d", setting)) begin
            fault_row = setting % 128;
        end
        if ($value$plusargs("fault_bit=%d", setting)) begin
            fault_bit = setting % 64;
        end
        if ($value$plusargs("fault_value=%d", setting)) begin
            fault_value = (setting != 0);
        end
        if ($test$plusargs("fault_coupling")) begin
            fault_coupling = 1'b1;
        end
        if (fault_armed) begin
            if (fault_coupling) begin
                $display("fault: %m row %0d bit %0d rising sets row %0d bit %0d to %0d", fault_row, fault_bit, (fault_row + 1) % 128, fault_bit, fault_value);
            end else begin
                $display("fault: %m row %0d bit %0d stuck at %0d", fault_row, fault_bit, fault_value);
                memory[fault_row][fault_bit] = fault_value;
            end
        end
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
            $display("warning: %m write enable %b address %h unknown, contents lost", wen_in, waddr_in);
            for (row = 0; row < 128; row = row + 1) begin
                memory[row] = {64{1'bx}};
            end
        end else if (wen_in) begin
            write_time = $realtime;
            write_seen = 1'b1;
            write_address = waddr_in;
            write_old = memory[waddr_in];
            victim_written = 1'b0;
            new_word = (write_old & ~wmask_in) | (wdata_in & wmask_in);
            if (fault_armed && !fault_coupling && waddr_in == fault_row) begin
                new_word[fault_bit] = fault_value;
            end
            memory[waddr_in] = new_word;
            if (fault_armed && fault_coupling && waddr_in == fault_row && write_old[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
                victim_written = 1'b1;
                victim_address = (fault_row + 1) % 128;
                victim_old = memory[victim_address];
                memory[victim_address][fault_bit] = fault_value;
            end
        end
    end

    // Read port
    always @(posedge rclk) begin
        if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
            rdata_out <= {64{1'bx}};
        end else if (ren_in) begin
            if (write_seen && write_time == $realtime && write_address == raddr_in) begin
                rdata_out <= write_old;
            end else if (write_seen && write_time == $realtime && victim_written && victim_address == raddr_in) begin
                rdata_out <= victim_old;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
