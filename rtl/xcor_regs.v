// Register port and event counters

module xcor_regs (
  input  wire        reg_clk,
  input  wire        register_reset,
  input  wire        clk,
  input  wire        reset,

  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  output reg  [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  input  wire [11:0] s_axil_araddr,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg  [31:0] s_axil_rdata,
  output reg  [1:0]  s_axil_rresp,

  output reg         enable,
  output reg  [1:0]  merge_hold,
  output reg  [2:0]  pmtu,
  output reg  [31:0] age_limit,
  output reg  [23:0] psn_rewind,
  output reg         bist_start,

  input  wire        busy,
  input  wire        bist_done,
  input  wire        bist_running,
  input  wire        bist_failed,
  input  wire [15:0] bist_fail,
  input  wire [31:0] bist_cycles,
  output reg         mbist_done,
  output reg         mbist_fail,

  input  wire        accept_i2t,
  input  wire        accept_t2i,
  input  wire        event_duplicate,
  input  wire        event_resync,
  input  wire        event_opened,
  input  wire        event_full,
  input  wire        event_replaced,
  input  wire        event_unmatched_data,
  input  wire        event_unmatched_completion,
  input  wire        event_map_missing,
  input  wire        event_record,
  input  wire        event_aged,
  input  wire        event_ager_wait
);

  localparam RESP_OKAY = 2'b00;
  localparam RESP_SLVERR = 2'b10;

  localparam ADDRESS_ID = 12'h000;
  localparam ADDRESS_CTRL = 12'h004;
  localparam ADDRESS_AGE_LIMIT = 12'h008;
  localparam ADDRESS_PSN_REWIND = 12'h00C;
  localparam ADDRESS_BIST_CTRL = 12'h010;
  localparam ADDRESS_BIST_STATUS = 12'h014;
  localparam ADDRESS_BIST_FAIL = 12'h018;
  localparam ADDRESS_BIST_CYCLES = 12'h01C;
  localparam ADDRESS_STATUS = 12'h020;
  localparam ADDRESS_COUNTERS = 12'h040;

  localparam COUNTERS = 13;

  // event counters on the core clock
  wire [COUNTERS-1:0] events;
  reg [31:0] counter [0:COUNTERS-1];
  integer n;

  assign events = {event_ager_wait,
                   event_aged,
                   event_record,
                   event_map_missing,
                   event_unmatched_completion,
                   event_unmatched_data,
                   event_replaced,
                   event_full,
                   event_opened,
                   event_resync,
                   event_duplicate,
                   accept_t2i,
                   accept_i2t};

  always @(posedge clk) begin
    for (n = 0; n < COUNTERS; n = n + 1) begin
      if (reset)
        counter[n] <= 32'd0;
      else if (events[n])
        counter[n] <= counter[n] + 32'd1;
    end
  end

  // keep the port closed until the reset ends
  // The reset ends a clock after the reset register falls, as it does for
  // every flop that it clears, so the readies rise one clock behind it.
  reg port_open;

  always @(posedge reg_clk) begin
    port_open <= ~register_reset;
  end

  // hold write address and data until the response is taken
  reg aw_held;
  reg [11:0] write_address;
  reg w_held;
  reg [31:0] write_data;
  reg [3:0] write_strobe;
  wire write_answer;
  wire write_done;

  assign s_axil_awready = port_open & ~register_reset & ~aw_held;
  assign s_axil_wready = port_open & ~register_reset & ~w_held;
  assign write_answer = aw_held & w_held & ~s_axil_bvalid;
  assign write_done = s_axil_bvalid & s_axil_bready;

  always @(posedge reg_clk) begin
    if (register_reset)
      aw_held <= 1'b0;
    else if (s_axil_awvalid & s_axil_awready)
      aw_held <= 1'b1;
    else if (write_done)
      aw_held <= 1'b0;
  end

  always @(posedge reg_clk) begin
    if (s_axil_awvalid & s_axil_awready)
      write_address <= s_axil_awaddr;
  end

  always @(posedge reg_clk) begin
    if (register_reset)
      w_held <= 1'b0;
    else if (s_axil_wvalid & s_axil_wready)
      w_held <= 1'b1;
    else if (write_done)
      w_held <= 1'b0;
  end

  always @(posedge reg_clk) begin
    if (s_axil_wvalid & s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // decode the write
  wire address_ctrl;
  wire address_age_limit;
  wire address_psn_rewind;
  wire address_bist_ctrl;
  wire write_mapped;
  wire write_ctrl;
  wire write_age_limit;
  wire write_psn_rewind;
  wire write_bist_ctrl;

  assign address_ctrl = write_address == ADDRESS_CTRL;
  assign address_age_limit = write_address == ADDRESS_AGE_LIMIT;
  assign address_psn_rewind = write_address == ADDRESS_PSN_REWIND;
  assign address_bist_ctrl = write_address == ADDRESS_BIST_CTRL;
  assign write_mapped = address_ctrl | address_age_limit | address_psn_rewind | address_bist_ctrl;

  // Apply the write when its response is taken, so the core sees the new
  // value from the clock after the write completes and never before.
  assign write_ctrl = write_done & address_ctrl;
  assign write_age_limit = write_done & address_age_limit;
  assign write_psn_rewind = write_done & address_psn_rewind;
  assign write_bist_ctrl = write_done & address_bist_ctrl;

  // answer the write
  always @(posedge reg_clk) begin
    if (register_reset) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_answer) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (write_done) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // control registers
  integer b;

  always @(posedge reg_clk) begin
    if (register_reset) begin
      enable <= 1'b1;
      merge_hold <= 2'd2;
      pmtu <= 3'd4;
      age_limit <= 32'd0;
      psn_rewind <= 24'h001000;
    end else begin
      if (write_ctrl & write_strobe[0])
        enable <= write_data[0];
      if (write_ctrl & write_strobe[1])
        merge_hold <= write_data[9:8];
      if (write_ctrl & write_strobe[2])
        pmtu <= write_data[18:16];
      for (b = 0; b < 4; b = b + 1) begin
        if (write_age_limit & write_strobe[b])
          age_limit[8*b +: 8] <= write_data[8*b +: 8];
      end
      for (b = 0; b < 3; b = b + 1) begin
        if (write_psn_rewind & write_strobe[b])
          psn_rewind[8*b +: 8] <= write_data[8*b +: 8];
      end
    end
  end

  // start pulse, one register clock long
  always @(posedge reg_clk) begin
    if (register_reset)
      bist_start <= 1'b0;
    else
      bist_start <= write_bist_ctrl & write_strobe[0] & write_data[0];
  end

  // hold the read address
  reg ar_held;
  reg [11:0] read_address;

  assign s_axil_arready = port_open & ~register_reset & ~ar_held & ~s_axil_rvalid;

  always @(posedge reg_clk) begin
    if (register_reset)
      ar_held <= 1'b0;
    else if (s_axil_arvalid & s_axil_arready)
      ar_held <= 1'b1;
    else
      ar_held <= 1'b0;
  end

  always @(posedge reg_clk) begin
    if (s_axil_arvalid & s_axil_arready)
      read_address <= s_axil_araddr;
  end

  // select read data
  // Core values are sampled straight from their clk flops, because the
  // register clock edges coincide with core clock edges.
  reg [31:0] read_value;
  reg read_mapped;

  always @(*) begin
    read_mapped = 1'b1;
    case (read_address)
      ADDRESS_ID:          read_value = 32'h58434F52;
      ADDRESS_CTRL:        read_value = {13'd0, pmtu, 6'd0, merge_hold, 7'd0, enable};
      ADDRESS_AGE_LIMIT:   read_value = age_limit;
      ADDRESS_PSN_REWIND:  read_value = {8'd0, psn_rewind};
      ADDRESS_BIST_CTRL:   read_value = 32'd0;
      ADDRESS_BIST_STATUS: read_value = {29'd0, bist_failed, bist_running, bist_done};
      ADDRESS_BIST_FAIL:   read_value = {16'd0, bist_fail};
      ADDRESS_BIST_CYCLES: read_value = bist_cycles;
      ADDRESS_STATUS:      read_value = {31'd0, busy};
      ADDRESS_COUNTERS + 12'h000: read_value = counter[0];
      ADDRESS_COUNTERS + 12'h004: read_value = counter[1];
      ADDRESS_COUNTERS + 12'h008: read_value = counter[2];
      ADDRESS_COUNTERS + 12'h00C: read_value = counter[3];
      ADDRESS_COUNTERS + 12'h010: read_value = counter[4];
      ADDRESS_COUNTERS + 12'h014: read_value = counter[5];
      ADDRESS_COUNTERS + 12'h018: read_value = counter[6];
      ADDRESS_COUNTERS + 12'h01C: read_value = counter[7];
      ADDRESS_COUNTERS + 12'h020: read_value = counter[8];
      ADDRESS_COUNTERS + 12'h024: read_value = counter[9];
      ADDRESS_COUNTERS + 12'h028: read_value = counter[10];
      ADDRESS_COUNTERS + 12'h02C: read_value = counter[11];
      ADDRESS_COUNTERS + 12'h030: read_value = counter[12];
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // answer the read
  always @(posedge reg_clk) begin
    if (register_reset) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else if (ar_held) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (ar_held)
      s_axil_rdata <= read_value;
  end

  // test status pins
  always @(posedge reg_clk) begin
    if (register_reset) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_failed;
    end
  end

endmodule
