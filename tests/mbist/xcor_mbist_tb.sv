// Memory test testbench

`timescale 1ns / 10ps

module xcor_mbist_tb;

  localparam realtime PERIOD = 4.0;
  localparam int MACROS = 16;
  localparam int ROWS = 128;
  localparam int RESET_CYCLES = 8;
  localparam int ACTIVE_LIMIT = 8;
  localparam int RUN_LIMIT = 3000;
  localparam int CYCLES_LIMIT = 2564;
  localparam int RECORD_LIMIT = 13;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int SWEEP_LIMIT = 1000;
  localparam int PROGRESS_INTERVAL = 500;
  localparam int WATCHDOG_CYCLES = 20000;

  // March C- takes 5 reads and 5 writes of every row, and the groups run one after the other.
  localparam int MARCH_READS = 5 * ROWS;
  localparam int MARCH_WRITES = 5 * ROWS;
  localparam int OPERATIONS = 2 * (MARCH_READS + MARCH_WRITES);

  // mbist_done comes from a reg_clk flop behind the core's done, so the pin lags by up to 4 clocks.
  localparam int PIN_DELAY = 4;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h018;
  localparam logic [11:0] ADDRESS_BIST_CYCLES = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_DESC_I2T = 12'h040;
  localparam logic [11:0] ADDRESS_DESC_T2I = 12'h044;
  localparam logic [11:0] ADDRESS_PSN_DUPLICATE = 12'h048;
  localparam logic [11:0] ADDRESS_PSN_RESYNC = 12'h04C;
  localparam logic [11:0] ADDRESS_EXCH_OPENED = 12'h050;
  localparam logic [11:0] ADDRESS_UNMATCHED_DATA = 12'h05C;
  localparam logic [11:0] ADDRESS_UNMATCHED_COMPLETION = 12'h060;
  localparam logic [11:0] ADDRESS_MAP_MISSING = 12'h064;
  localparam logic [11:0] ADDRESS_RECORDS = 12'h068;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         i2t_valid = 1'b0;
  logic [191:0] i2t_data = '0;
  logic         t2i_valid = 1'b0;
  logic [191:0] t2i_data = '0;
  logic         rec_tready = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bready = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rready = 1'b0;

  wire          i2t_ready;
  wire          t2i_ready;
  wire          rec_tvalid;
  wire  [255:0] rec_tdata;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          mbist_done;
  wire          mbist_fail;

  xcor dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .i2t_valid(i2t_valid),
    .i2t_ready(i2t_ready),
    .i2t_data(i2t_data),
    .t2i_valid(t2i_valid),
    .t2i_ready(t2i_ready),
    .t2i_data(t2i_data),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Drive both clocks, each reg_clk rising edge on a clk rising edge
  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Count clk edges
  // The count changes after the edge, so every process woken by an edge reads the same value.
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void note(string text);
    $display("mbist: %s", text);
  endfunction

  function automatic void fail(string text);
    $fatal(1, "mbist: FAIL, %s", text);
  endfunction

  // Name the macros in BIST_FAIL bit order
  string macro_names [MACROS] = '{"u_exch_mem0", "u_exch_mem1", "u_exch_mem2", "u_exch_mem3",
                                  "u_exch_mem4", "u_exch_mem5", "u_exch_mem6", "u_exch_mem7",
                                  "u_psn_mem0", "u_psn_mem1", "u_psn_mem2", "u_psn_mem3",
                                  "u_rkey_mem0", "u_rkey_mem1", "u_rkey_mem2", "u_rkey_mem3"};

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string macro_table(int index);
    if (index < 8)
      return "exchange";
    if (index < 12)
      return "PSN";
    return "R_Key";
  endfunction

  function automatic string macro_position(int index);
    if (index < 8)
      return $sformatf("way %0d %s", index / 2, (index % 2) ? "high" : "low");
    if (index < 12)
      return $sformatf("bank %0d", index - 8);
    return $sformatf("way %0d", index - 12);
  endfunction

  // Probe the macro pins in BIST_FAIL bit order
  // The flat netlist keeps each macro under its RTL path, as one escaped name.
  wire [MACROS-1:0] read_clocks;
  wire [MACROS-1:0] write_clocks;
  wire [MACROS-1:0] read_enables;
  wire [MACROS-1:0] write_enables;

  assign {read_clocks[0], write_clocks[0], read_enables[0], write_enables[0]} =
    {dut.\u_exch_mem0.u_sram.u_macro .rclk, dut.\u_exch_mem0.u_sram.u_macro .wclk,
     dut.\u_exch_mem0.u_sram.u_macro .ren_in, dut.\u_exch_mem0.u_sram.u_macro .wen_in};
  assign {read_clocks[1], write_clocks[1], read_enables[1], write_enables[1]} =
    {dut.\u_exch_mem1.u_sram.u_macro .rclk, dut.\u_exch_mem1.u_sram.u_macro .wclk,
     dut.\u_exch_mem1.u_sram.u_macro .ren_in, dut.\u_exch_mem1.u_sram.u_macro .wen_in};
  assign {read_clocks[2], write_clocks[2], read_enables[2], write_enables[2]} =
    {dut.\u_exch_mem2.u_sram.u_macro .rclk, dut.\u_exch_mem2.u_sram.u_macro .wclk,
     dut.\u_exch_mem2.u_sram.u_macro .ren_in, dut.\u_exch_mem2.u_sram.u_macro .wen_in};
  assign {read_clocks[3], write_clocks[3], read_enables[3], write_enables[3]} =
    {dut.\u_exch_mem3.u_sram.u_macro .rclk, dut.\u_exch_mem3.u_sram.u_macro .wclk,
     dut.\u_exch_mem3.u_sram.u_macro .ren_in, dut.\u_exch_mem3.u_sram.u_macro .wen_in};
  assign {read_clocks[4], write_clocks[4], read_enables[4], write_enables[4]} =
    {dut.\u_exch_mem4.u_sram.u_macro .rclk, dut.\u_exch_mem4.u_sram.u_macro .wclk,
     dut.\u_exch_mem4.u_sram.u_macro .ren_in, dut.\u_exch_mem4.u_sram.u_macro .wen_in};
  assign {read_clocks[5], write_clocks[5], read_enables[5], write_enables[5]} =
    {dut.\u_exch_mem5.u_sram.u_macro .rclk, dut.\u_exch_mem5.u_sram.u_macro .wclk,
     dut.\u_exch_mem5.u_sram.u_macro .ren_in, dut.\u_exch_mem5.u_sram.u_macro .wen_in};
  assign {read_clocks[6], write_clocks[6], read_enables[6], write_enables[6]} =
    {dut.\u_exch_mem6.u_sram.u_macro .rclk, dut.\u_exch_mem6.u_sram.u_macro .wclk,
     dut.\u_exch_mem6.u_sram.u_macro .ren_in, dut.\u_exch_mem6.u_sram.u_macro .wen_in};
  assign {read_clocks[7], write_clocks[7], read_enables[7], write_enables[7]} =
    {dut.\u_exch_mem7.u_sram.u_macro .rclk, dut.\u_exch_mem7.u_sram.u_macro .wclk,
     dut.\u_exch_mem7.u_sram.u_macro .ren_in, dut.\u_exch_mem7.u_sram.u_macro .wen_in};
  assign {read_clocks[8], write_clocks[8], read_enables[8], write_enables[8]} =
    {dut.\u_psn_mem0.u_sram.u_macro .rclk, dut.\u_psn_mem0.u_sram.u_macro .wclk,
     dut.\u_psn_mem0.u_sram.u_macro .ren_in, dut.\u_psn_mem0.u_sram.u_macro .wen_in};
  assign {read_clocks[9], write_clocks[9], read_enables[9], write_enables[9]} =
    {dut.\u_psn_mem1.u_sram.u_macro .rclk, dut.\u_psn_mem1.u_sram.u_macro .wclk,
     dut.\u_psn_mem1.u_sram.u_macro .ren_in, dut.\u_psn_mem1.u_sram.u_macro .wen_in};
  assign {read_clocks[10], write_clocks[10], read_enables[10], write_enables[10]} =
    {dut.\u_psn_mem2.u_sram.u_macro .rclk, dut.\u_psn_mem2.u_sram.u_macro .wclk,
     dut.\u_psn_mem2.u_sram.u_macro .ren_in, dut.\u_psn_mem2.u_sram.u_macro .wen_in};
  assign {read_clocks[11], write_clocks[11], read_enables[11], write_enables[11]} =
    {dut.\u_psn_mem3.u_sram.u_macro .rclk, dut.\u_psn_mem3.u_sram.u_macro .wclk,
     dut.\u_psn_mem3.u_sram.u_macro .ren_in, dut.\u_psn_mem3.u_sram.u_macro .wen_in};
  assign {read_clocks[12], write_clocks[12], read_enables[12], write_enables[12]} =
    {dut.\u_rkey_mem0.u_sram.u_macro .rclk, dut.\u_rkey_mem0.u_sram.u_macro .wclk,
     dut.\u_rkey_mem0.u_sram.u_macro .ren_in, dut.\u_rkey_mem0.u_sram.u_macro .wen_in};
  assign {read_clocks[13], write_clocks[13], read_enables[13], write_enables[13]} =
    {dut.\u_rkey_mem1.u_sram.u_macro .rclk, dut.\u_rkey_mem1.u_sram.u_macro .wclk,
     dut.\u_rkey_mem1.u_sram.u_macro .ren_in, dut.\u_rkey_mem1.u_sram.u_macro .wen_in};
  assign {read_clocks[14], write_clocks[14], read_enables[14], write_enables[14]} =
    {dut.\u_rkey_mem2.u_sram.u_macro .rclk, dut.\u_rkey_mem2.u_sram.u_macro .wclk,
     dut.\u_rkey_mem2.u_sram.u_macro .ren_in, dut.\u_rkey_mem2.u_sram.u_macro .wen_in};
  assign {read_clocks[15], write_clocks[15], read_enables[15], write_enables[15]} =
    {dut.\u_rkey_mem3.u_sram.u_macro .rclk, dut.\u_rkey_mem3.u_sram.u_macro .wclk,
     dut.\u_rkey_mem3.u_sram.u_macro .ren_in, dut.\u_rkey_mem3.u_sram.u_macro .wen_in};

  typedef enum int {PHASE_RESET, PHASE_SWEEP, PHASE_TEST, PHASE_FUNCTION} phase_t;

  string phase_names [4] = '{"reset", "init sweep", "memory test", "functional traffic"};
  phase_t phase = PHASE_RESET;
  int enabled_max [4] = '{0, 0, 0, 0};
  int clocked_max [4] = '{0, 0, 0, 0};
  logic [MACROS-1:0] clocked = '0;
  bit counting = 1'b0;
  int read_count [MACROS];
  int write_count [MACROS];

  // Count the port clocks of each macro
  for (genvar m = 0; m < MACROS; m++) begin : access
    initial begin
      read_count[m] = 0;
      write_count[m] = 0;
    end

    always @(posedge read_clocks[m]) begin
      clocked[m] = 1'b1;
      if (counting && read_enables[m] === 1'b1)
        read_count[m]++;
    end

    always @(posedge write_clocks[m]) begin
      clocked[m] = 1'b1;
      if (counting && write_enables[m] === 1'b1)
        write_count[m]++;
    end
  end

  // Count active macros for each clk edge
  // At the falling edge the enables hold what the next rising edge samples, and the
  // clocked set holds the macros whose clocks ran at the last rising edge.
  always @(negedge clk) begin : active
    int enabled;
    int pulsed;
    if (phase != PHASE_RESET) begin
      if ($isunknown({read_enables, write_enables, read_clocks, write_clocks}))
        fail($sformatf("macro enable or clock unknown at %0.1f ns in the %s: read enables %b, write enables %b",
                       $realtime, phase_names[phase], read_enables, write_enables));
      enabled = $countones(read_enables | write_enables);
      pulsed = $countones(clocked);
      if (enabled > enabled_max[phase])
        enabled_max[phase] = enabled;
      if (pulsed > clocked_max[phase])
        clocked_max[phase] = pulsed;
      if (phase != PHASE_FUNCTION && (enabled > ACTIVE_LIMIT || pulsed > ACTIVE_LIMIT))
        fail($sformatf("%0d macros enabled and %0d clocked at %0.1f ns in the %s, limit %0d (enabled %b)",
                       enabled, pulsed, $realtime, phase_names[phase], ACTIVE_LIMIT, read_enables | write_enables));
    end
    clocked = '0;
  end

  // Check the status pins on every reg_clk edge once the resets are released
  bit pins_checked = 1'b0;

  always @(posedge reg_clk) begin
    if (pins_checked && $isunknown({mbist_done, mbist_fail}))
      fail($sformatf("mbist_done %b mbist_fail %b at %0.1f ns", mbist_done, mbist_fail, $realtime));
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: no result after %0d clk cycles, in the %s", WATCHDOG_CYCLES, phase_names[phase]));
  end

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CTRL: return "CTRL";
      ADDRESS_BIST_CTRL: return "BIST_CTRL";
      ADDRESS_BIST_STATUS: return "BIST_STATUS";
      ADDRESS_BIST_FAIL: return "BIST_FAIL";
      ADDRESS_BIST_CYCLES: return "BIST_CYCLES";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_DESC_I2T: return "DESC_I2T";
      ADDRESS_DESC_T2I: return "DESC_T2I";
      ADDRESS_PSN_DUPLICATE: return "PSN_DUPLICATE";
      ADDRESS_PSN_RESYNC: return "PSN_RESYNC";
      ADDRESS_EXCH_OPENED: return "EXCH_OPENED";
      ADDRESS_UNMATCHED_DATA: return "UNMATCHED_DATA";
      ADDRESS_UNMATCHED_COMPLETION: return "UNMATCHED_COMPLETION";
      ADDRESS_MAP_MISSING: return "MAP_MISSING";
      ADDRESS_RECORDS: return "RECORDS";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // Write one register and return the clk count of the response
  // Inputs change a quarter period after an edge, away from every clock edge.
  task automatic register_write(input logic [11:0] address, input logic [31:0] value, output longint done_cycle);
    bit address_taken;
    bit data_taken;
    int waited;
    @(posedge reg_clk);
    #(PERIOD / 4);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge reg_clk);
      if ($isunknown({s_axil_awready, s_axil_wready}))
        fail($sformatf("awready %b wready %b in a write of %s", s_axil_awready, s_axil_wready, register_name(address)));
      if (s_axil_awvalid && s_axil_awready)
        address_taken = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_taken = 1'b1;
      #(PERIOD / 4);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
      waited++;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("write of %s not taken in %0d reg_clk cycles", register_name(address), HANDSHAKE_LIMIT));
    end

    waited = 0;
    do begin
      @(posedge reg_clk);
      if ($isunknown(s_axil_bvalid))
        fail($sformatf("bvalid unknown in a write of %s", register_name(address)));
      waited++;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("no write response for %s in %0d reg_clk cycles", register_name(address), HANDSHAKE_LIMIT));
    end while (s_axil_bvalid !== 1'b1);
    done_cycle = cycle;
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("write of %s answered with bresp %b", register_name(address), s_axil_bresp));
    #(PERIOD / 4);
    s_axil_bready = 1'b0;
  endtask

  // Read one register, failing on an unknown bit or an error response
  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    #(PERIOD / 4);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if ($isunknown(s_axil_arready))
        fail($sformatf("arready unknown in a read of %s", register_name(address)));
      waited++;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("read of %s not taken in %0d reg_clk cycles", register_name(address), HANDSHAKE_LIMIT));
    end while (s_axil_arready !== 1'b1);
    #(PERIOD / 4);
    s_axil_arvalid = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      if ($isunknown(s_axil_rvalid))
        fail($sformatf("rvalid unknown in a read of %s", register_name(address)));
      waited++;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("no read data for %s in %0d reg_clk cycles", register_name(address), HANDSHAKE_LIMIT));
    end while (s_axil_rvalid !== 1'b1);
    value = s_axil_rdata;
    if ($isunknown(value) || $isunknown(s_axil_rresp))
      fail($sformatf("%s reads %b with rresp %b, unknown bits", register_name(address), value, s_axil_rresp));
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("read of %s answered with rresp %b", register_name(address), s_axil_rresp));
    #(PERIOD / 4);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", register_name(address), value, when, expected));
  endtask

  // Wait until STATUS.busy reads 0, and return the clk count of that read
  task automatic wait_not_busy(input int limit, input string what, output longint ready_cycle);
    logic [31:0] value;
    longint since;
    since = cycle;
    forever begin
      register_read(ADDRESS_STATUS, value);
      if (value[0] == 1'b0)
        break;
      if (cycle - since > limit)
        fail($sformatf("STATUS.busy still 1 %0d clocks after %s", cycle - since, what));
    end
    ready_cycle = cycle;
  endtask

  function automatic logic [191:0] descriptor(logic [47:0] timestamp, logic [7:0] queue_pair, logic [23:0] psn,
                                              logic [7:0] opcode, logic [15:0] command_id, logic [31:0] rkey,
                                              logic [23:0] length);
    return {length, 32'd0, rkey, command_id, opcode, psn, queue_pair, timestamp};
  endfunction

  // Offer one descriptor and return the clk count of the edge that took it
  task automatic send(input bit target_side, input logic [191:0] data, output longint accepted);
    int waited;
    logic ready;
    @(posedge clk);
    #(PERIOD / 4);
    if (target_side) begin
      t2i_valid = 1'b1;
      t2i_data = data;
    end else begin
      i2t_valid = 1'b1;
      i2t_data = data;
    end
    waited = 0;
    forever begin
      @(posedge clk);
      ready = target_side ? t2i_ready : i2t_ready;
      if ($isunknown(ready))
        fail($sformatf("%s_ready unknown with a descriptor offered", target_side ? "t2i" : "i2t"));
      if (ready === 1'b1)
        break;
      waited++;
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("descriptor on %s not taken in %0d clocks", target_side ? "t2i" : "i2t", HANDSHAKE_LIMIT));
    end
    accepted = cycle;
    #(PERIOD / 4);
    i2t_valid = 1'b0;
    t2i_valid = 1'b0;
  endtask

  function automatic void check_field(string name, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("record field %s is 0x%0h, expected 0x%0h", name, seen, expected));
  endfunction

  // Build one NVMe read on one queue pair
  localparam logic [7:0]  QUEUE_PAIR = 8'd42;
  localparam logic [15:0] COMMAND_ID = 16'h1234;
  localparam logic [31:0] RKEY = 32'h00C0_FFEE;
  localparam logic [47:0] COMMAND_TIME = 48'h0000_0001_0000;
  localparam logic [47:0] FIRST_DATA_TIME = 48'h0000_0001_0040;
  localparam logic [47:0] LAST_DATA_TIME = 48'h0000_0001_0080;
  localparam logic [47:0] COMPLETION_TIME = 48'h0000_0001_0100;
  localparam logic [23:0] DATA_LENGTH = 24'd4096;
  localparam logic [7:0]  OPCODE_SEND_ONLY = 8'h04;
  localparam logic [7:0]  OPCODE_WRITE_FIRST = 8'h06;
  localparam logic [7:0]  OPCODE_WRITE_LAST = 8'h08;

  // Check the functional path after the test
  task automatic functional_check(output int latency);
    longint accepted;
    longint completion_accepted;
    longint seen;
    int waited;
    logic [255:0] record;
    logic [31:0] value;

    rec_tready = 1'b1;
    note($sformatf("command qp %0d cid 0x%04h R_Key 0x%08h on i2t", QUEUE_PAIR, COMMAND_ID, RKEY));
    send(1'b0, descriptor(COMMAND_TIME, QUEUE_PAIR, 24'h000100, OPCODE_SEND_ONLY, COMMAND_ID, RKEY, 2 * DATA_LENGTH), accepted);
    repeat (16) @(posedge clk);

    note($sformatf("two RDMA WRITEs of %0d bytes on t2i", DATA_LENGTH));
    send(1'b1, descriptor(FIRST_DATA_TIME, QUEUE_PAIR, 24'h800000, OPCODE_WRITE_FIRST, 16'd0, RKEY, DATA_LENGTH), accepted);
    send(1'b1, descriptor(LAST_DATA_TIME, QUEUE_PAIR, 24'h800001, OPCODE_WRITE_LAST, 16'd0, RKEY, DATA_LENGTH), accepted);
    repeat (32) @(posedge clk);

    // Send the completion into an empty pipeline, so its latency has no contention
    note("completion on t2i");
    send(1'b1, descriptor(COMPLETION_TIME, QUEUE_PAIR, 24'h800002, OPCODE_SEND_ONLY, COMMAND_ID, 32'd0, 24'd16),
         completion_accepted);

    waited = 0;
    forever begin
      @(posedge clk);
      if ($isunknown(rec_tvalid))
        fail("rec_tvalid unknown while a record is awaited");
      if (rec_tvalid === 1'b1)
        break;
      waited++;
      if (waited > 4 * RECORD_LIMIT)
        fail($sformatf("no record %0d clocks after the completion", waited));
    end
    // Count to the edge after which rec_tvalid was high, one before the edge that saw it
    seen = cycle;
    record = rec_tdata;
    latency = int'(seen - completion_accepted) - 1;
    if ($isunknown(record))
      fail($sformatf("record holds unknown bits: %h", record));
    note($sformatf("record: qp %0d cid 0x%04h bytes %0d status 0x%02h, total %0d, first data %0d, last data to completion %0d, %0d clocks after the completion",
                   record[167:160], record[183:168], record[159:128], record[191:184], record[63:32], record[95:64],
                   record[127:96], latency));

    check_field("queue pair", record[167:160], QUEUE_PAIR);
    check_field("command ID", record[183:168], COMMAND_ID);
    check_field("bytes moved", record[159:128], 2 * DATA_LENGTH);
    check_field("status", record[191:184], 8'h02);
    check_field("command time", record[31:0], COMMAND_TIME[31:0]);
    check_field("total latency", record[63:32], COMPLETION_TIME[31:0] - COMMAND_TIME[31:0]);
    check_field("command to first data", record[95:64], FIRST_DATA_TIME[31:0] - COMMAND_TIME[31:0]);
    check_field("last data to completion", record[127:96], COMPLETION_TIME[31:0] - LAST_DATA_TIME[31:0]);
    check_field("event time", record[239:192], COMPLETION_TIME);
    check_field("upper bits", record[255:240], 16'd0);
    if (latency > RECORD_LIMIT)
      fail($sformatf("record shown %0d clocks after its completion, limit %0d", latency, RECORD_LIMIT));

    // Expect no second record
    repeat (32) begin
      @(posedge clk);
      if (rec_tvalid !== 1'b0)
        fail($sformatf("rec_tvalid %b after the only record was taken", rec_tvalid));
    end

    expect_register(ADDRESS_DESC_I2T, 32'd1, "after the traffic");
    expect_register(ADDRESS_DESC_T2I, 32'd3, "after the traffic");
    expect_register(ADDRESS_EXCH_OPENED, 32'd1, "after the traffic");
    expect_register(ADDRESS_RECORDS, 32'd1, "after the traffic");
    expect_register(ADDRESS_PSN_DUPLICATE, 32'd0, "after the traffic");
    expect_register(ADDRESS_PSN_RESYNC, 32'd0, "after the traffic");
    expect_register(ADDRESS_UNMATCHED_DATA, 32'd0, "after the traffic");
    expect_register(ADDRESS_UNMATCHED_COMPLETION, 32'd0, "after the traffic");
    expect_register(ADDRESS_MAP_MISSING, 32'd0, "after the traffic");
    note("counters DESC_I2T 1, DESC_T2I 3, EXCH_OPENED 1, RECORDS 1, no duplicate, resync, unmatched or missing map");
  endtask

  initial begin
    string fault_name;
    string fault_kind;
    logic [15:0] expected_fail;
    longint sweep_done;
    longint start_cycle;
    longint done_cycle;
    longint reopen_cycle;
    longint open_cycle;
    bit done_seen;
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] cycles;
    int run_length;
    int failures;
    int latency;
    int active_most;

    // Read the fault, if any
    expected_fail = '0;
    fault_kind = "";
    if ($value$plusargs("fault_macro=%s", fault_name)) begin
      foreach (macro_names[m])
        if (macro_names[m] == fault_name)
          expected_fail[m] = 1'b1;
      if (expected_fail == '0)
        fail($sformatf("+fault_macro=%s names none of the %0d macros", fault_name, MACROS));
      fault_kind = $test$plusargs("fault_coupling") ? "coupling" : "stuck-at";
      note($sformatf("%s fault in %s, expecting BIST_FAIL 0x%04h", fault_kind, fault_name, expected_fail));
    end

    // Hold both resets from the first edge
    note($sformatf("rst_n and reg_rst_n low for %0d clk cycles, reg_clk at half of clk and aligned", RESET_CYCLES));
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    phase = PHASE_SWEEP;
    pins_checked = 1'b1;

    // Check the register port and wait for the init sweep
    expect_register(ADDRESS_ID, 32'h58434F52, "after reset");
    wait_not_busy(SWEEP_LIMIT, "the reset", sweep_done);
    note($sformatf("init sweep over, STATUS.busy 0 at clk %0d", sweep_done));
    expect_register(ADDRESS_BIST_STATUS, 32'd0, "after reset");
    expect_register(ADDRESS_BIST_FAIL, 32'd0, "after reset");
    expect_register(ADDRESS_BIST_CYCLES, 32'd0, "after reset");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b mbist_fail %b after reset", mbist_done, mbist_fail));

    // Start the test
    phase = PHASE_TEST;
    counting = 1'b1;
    register_write(ADDRESS_BIST_CTRL, 32'd1, start_cycle);
    note($sformatf("BIST_CTRL.start written at clk %0d", start_cycle));

    // Wait for mbist_done, reading BIST_STATUS on the way
    done_seen = 1'b0;
    open_cycle = -1;
    fork
      begin
        forever begin
          @(posedge clk);
          if ($isunknown(mbist_done))
            fail("mbist_done unknown during the test");
          if (mbist_done === 1'b1)
            break;
          if ($isunknown({i2t_ready, t2i_ready}))
            fail("descriptor ready unknown during the test");
          if (open_cycle < 0 && cycle - start_cycle > PIN_DELAY && (i2t_ready === 1'b1 || t2i_ready === 1'b1))
            open_cycle = cycle;
          if (cycle - start_cycle > 2 * RUN_LIMIT)
            fail($sformatf("mbist_done still low %0d clocks after the start", cycle - start_cycle));
        end
        done_cycle = cycle;
        done_seen = 1'b1;
      end
      begin
        while (!done_seen) begin
          for (int wait_cycles = 0; wait_cycles < PROGRESS_INTERVAL && !done_seen; wait_cycles++)
            @(posedge clk);
          if (!done_seen) begin
            register_read(ADDRESS_BIST_STATUS, status);
            note($sformatf("%0d clocks after the start, BIST_STATUS done %0d running %0d fail %0d",
                           cycle - start_cycle, status[0], status[1], status[2]));
            if (status[0] == status[1])
              fail($sformatf("BIST_STATUS done and running both %0d during the test", status[0]));
          end
        end
      end
    join
    counting = 1'b0;
    run_length = int'(done_cycle - start_cycle);
    note($sformatf("mbist_done high at clk %0d", done_cycle));

    // Read the results
    register_read(ADDRESS_BIST_STATUS, status);
    register_read(ADDRESS_BIST_FAIL, fail_bits);
    register_read(ADDRESS_BIST_CYCLES, cycles);
    note($sformatf("BIST_STATUS 0x%08h (done %0d, running %0d, fail %0d), BIST_FAIL 0x%08h, BIST_CYCLES %0d",
                   status, status[0], status[1], status[2], fail_bits, cycles));
    note($sformatf("mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));

    // Print the result of every macro
    note("bit  macro                        table     position     reads  writes  result");
    failures = 0;
    for (int m = 0; m < MACROS; m++) begin
      note($sformatf("%3d  %s  %s  %s  %5d  %6d  %s", m, padded({macro_names[m], ".u_sram.u_macro"}, 27),
                     padded(macro_table(m), 8), padded(macro_position(m), 11), read_count[m], write_count[m],
                     fail_bits[m] ? "FAIL" : "pass"));
      if (read_count[m] != MARCH_READS || write_count[m] != MARCH_WRITES) begin
        note($sformatf("%s ran %0d reads and %0d writes, expected %0d and %0d", macro_names[m], read_count[m],
                       write_count[m], MARCH_READS, MARCH_WRITES));
        failures++;
      end
    end
    if (failures != 0)
      fail($sformatf("%0d macros did not run every March C- operation", failures));

    // Check the results against the expected fail bits
    note($sformatf("run length %0d clk cycles from the start write to mbist_done (limit %0d), BIST_CYCLES %0d (specified at most %0d)",
                   run_length, RUN_LIMIT, cycles, CYCLES_LIMIT));
    note($sformatf("most macros active in one clock: %0d enabled, %0d clocked in the init sweep; %0d enabled, %0d clocked in the test (limit %0d)",
                   enabled_max[PHASE_SWEEP], clocked_max[PHASE_SWEEP], enabled_max[PHASE_TEST], clocked_max[PHASE_TEST],
                   ACTIVE_LIMIT));

    if (status !== {29'd0, expected_fail != '0, 2'b01})
      fail($sformatf("BIST_STATUS 0x%08h, expected done 1, running 0, fail %0d", status, expected_fail != '0));
    if (fail_bits !== {16'd0, expected_fail})
      fail($sformatf("BIST_FAIL 0x%08h, expected 0x%08h", fail_bits, {16'd0, expected_fail}));
    if (mbist_done !== 1'b1 || mbist_fail !== (expected_fail != '0))
      fail($sformatf("mbist_done %b mbist_fail %b, expected 1 and %0d", mbist_done, mbist_fail, expected_fail != '0));
    if (run_length >= RUN_LIMIT)
      fail($sformatf("run length %0d clocks, limit %0d", run_length, RUN_LIMIT));
    if (cycles < OPERATIONS || cycles > CYCLES_LIMIT)
      fail($sformatf("BIST_CYCLES %0d, expected %0d to %0d", cycles, OPERATIONS, CYCLES_LIMIT));
    if (run_length <= int'(cycles) || run_length > int'(cycles) + PIN_DELAY)
      fail($sformatf("BIST_CYCLES %0d against %0d clocks seen at mbist_done", cycles, run_length));
    if (open_cycle >= 0 && open_cycle < done_cycle - PIN_DELAY)
      fail($sformatf("descriptor inputs open at clk %0d, %0d clocks before mbist_done", open_cycle, done_cycle - open_cycle));

    // Stop a fault run here
    if (expected_fail != '0) begin
      note($sformatf("PASS, %s fault in %s found: BIST_FAIL 0x%04h and no other bit, BIST_STATUS.fail and mbist_fail set",
                     fault_kind, fault_name, fail_bits[15:0]));
      $finish;
    end

    // Release the test
    // The test lets go of the collars and the inputs when done is set, so no register write is needed.
    wait_not_busy(64, "mbist_done", reopen_cycle);
    expect_register(ADDRESS_CTRL, 32'h0004_0201, "after the test");
    @(posedge clk);
    if (i2t_ready !== 1'b1 || t2i_ready !== 1'b1)
      fail($sformatf("i2t_ready %b t2i_ready %b after the test", i2t_ready, t2i_ready));
    note($sformatf("test released, STATUS.busy 0 and both inputs ready at clk %0d", cycle));

    // Send one exchange through the tables
    phase = PHASE_FUNCTION;
    functional_check(latency);
    note($sformatf("most macros active in one clock in functional traffic: %0d enabled, %0d clocked (not limited)",
                   enabled_max[PHASE_FUNCTION], clocked_max[PHASE_FUNCTION]));

    active_most = 0;
    foreach (enabled_max[index])
      if (index == PHASE_SWEEP || index == PHASE_TEST)
        active_most = (enabled_max[index] > active_most) ? enabled_max[index] : active_most;
    foreach (clocked_max[index])
      if (index == PHASE_SWEEP || index == PHASE_TEST)
        active_most = (clocked_max[index] > active_most) ? clocked_max[index] : active_most;
    note($sformatf("PASS, %0d of %0d macros pass, run length %0d clocks (BIST_CYCLES %0d), at most %0d macros active in the test, record after %0d clocks",
                   MACROS, MACROS, run_length, cycles, active_most, latency));
    $finish;
  end

endmodule
