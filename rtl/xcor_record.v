// Record builder
module xcor_record (
  input  wire         clk,
  input  wire         reset,

  // record request
  input  wire         s8_record_valid,
  input  wire         s8_aged,
  input  wire [7:0]   s8_qp,
  input  wire [15:0]  s8_cid,
  input  wire [47:0]  s8_event_ts,
  input  wire [31:0]  s8_command_time,
  input  wire [20:0]  s8_first_data,
  input  wire [20:0]  s8_last_data,
  input  wire [23:0]  s8_bytes,
  input  wire         s8_data_seen,
  input  wire         s8_no_map,

  // records
  output reg          rec_tvalid,
  input  wire         rec_tready,
  output wire [255:0] rec_tdata,
  output reg          credit_return_fifo
);

  // The FIFO keeps only the bits that can be other than zero. Its head is
  // the output register, and 11 more records wait behind it.
  localparam WIDTH = 218;
  localparam BUFFER_DEPTH = 11;
  localparam [20:0] TIME_MAX = 21'h1fffff;

  // compute the latencies and the status
  wire [31:0] total_latency;
  wire [31:0] last_to_event;
  wire [20:0] first_data;
  wire        time_saturated;
  wire        bytes_saturated;
  wire [4:0]  status;

  assign total_latency = s8_event_ts[31:0] - s8_command_time;
  assign last_to_event = s8_data_seen ? s8_event_ts[31:0] - s8_command_time - {11'd0, s8_last_data} : 32'd0;
  assign first_data = s8_data_seen ? s8_first_data : 21'd0;
  assign time_saturated = s8_data_seen & ((s8_first_data == TIME_MAX) | (s8_last_data == TIME_MAX));
  assign bytes_saturated = &s8_bytes;
  assign status = {bytes_saturated, time_saturated, s8_no_map, s8_data_seen, s8_aged};

  // S9 registers

  reg         s9_valid;
  reg  [47:0] s9_event_ts;
  reg  [4:0]  s9_status;
  reg  [15:0] s9_cid;
  reg  [7:0]  s9_qp;
  reg  [23:0] s9_bytes;
  reg  [31:0] s9_last_to_event;
  reg  [20:0] s9_first_data;
  reg  [31:0] s9_total_latency;
  reg  [31:0] s9_command_time;

  always @(posedge clk) begin
    if (reset) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_record_valid;
    end
  end

  always @(posedge clk) begin
    if (s8_record_valid) begin
      s9_event_ts <= s8_event_ts;
      s9_status <= status;
      s9_cid <= s8_cid;
      s9_qp <= s8_qp;
      s9_bytes <= s8_bytes;
      s9_last_to_event <= last_to_event;
      s9_first_data <= first_data;
      s9_total_latency <= total_latency;
      s9_command_time <= s8_command_time;
    end
  end

  // pack the record
  wire [WIDTH - 1:0] s9_record;

  assign s9_record = {s9_event_ts, s9_status, s9_cid, s9_qp, s9_bytes, s9_last_to_event, s9_first_data,
                      s9_total_latency, s9_command_time};

  // record FIFO

  reg  [WIDTH - 1:0] head;
  reg  [WIDTH - 1:0] buffer [0:BUFFER_DEPTH - 1];
  reg  [3:0]         write_index;
  reg  [3:0]         read_index;
  reg  [3:0]         buffer_count;
  wire               pop;
  wire               head_free;
  wire               buffer_empty;
  wire               buffer_write;
  wire               buffer_read;

  // The ingress holds one credit for every record in flight, so the FIFO is
  // never written while full and carries no full check.
  assign pop = rec_tvalid & rec_tready;
  assign head_free = ~rec_tvalid | pop;
  assign buffer_empty = buffer_count == 4'd0;
  assign buffer_read = head_free & ~buffer_empty;
  assign buffer_write = s9_valid & ~(head_free & buffer_empty);

  // move the head
  always @(posedge clk) begin
    if (reset) begin
      rec_tvalid <= 1'b0;
    end else if (head_free) begin
      rec_tvalid <= ~buffer_empty | s9_valid;
    end
  end

  always @(posedge clk) begin
    if (buffer_read) begin
      head <= buffer[read_index];
    end else if (head_free & s9_valid) begin
      head <= s9_record;
    end
  end

  // fill and drain the buffer
  always @(posedge clk) begin
    if (buffer_write) begin
      buffer[write_index] <= s9_record;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      buffer_count <= 4'd0;
    end else begin
      if (buffer_write) begin
        write_index <= (write_index == BUFFER_DEPTH - 1) ? 4'd0 : write_index + 4'd1;
      end
      if (buffer_read) begin
        read_index <= (read_index == BUFFER_DEPTH - 1) ? 4'd0 : read_index + 4'd1;
      end
      buffer_count <= buffer_count + {3'd0, buffer_write} - {3'd0, buffer_read};
    end
  end

  // Return the credit a clock after the record leaves, because rec_tready
  // arrives late from the east edge and the credit counter sits in the west.
  always @(posedge clk) begin
    if (reset) begin
      credit_return_fifo <= 1'b0;
    end else begin
      credit_return_fifo <= pop;
    end
  end

  // expand to the record layout
  assign rec_tdata = {16'd0, head[217:170], 3'd0, head[169:165], head[164:149], head[148:141], 8'd0, head[140:117],
                      head[116:85], 11'd0, head[84:64], head[63:32], head[31:0]};

endmodule
