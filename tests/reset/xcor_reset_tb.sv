// Reset simulation testbench

`timescale 1ns / 10ps

module xcor_reset_tb;

  localparam realtime PERIOD = 4.0;
  localparam realtime REGISTER_PHASE = 1.3;
  localparam int RESET_CYCLES = 4;
  localparam int REGISTER_RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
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

  // Free-running clocks, reg_clk offset from clk
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REGISTER_PHASE);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Control outputs under check
  wire [25:0] control = {i2t_ready, t2i_ready, rec_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                         s_axil_arready, s_axil_rvalid, mbist_done, mbist_fail, scan_out};
  string control_names [26];
  string handshake_names [10] = '{"i2t_ready", "t2i_ready", "rec_tvalid", "s_axil_awready", "s_axil_wready",
                                  "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "mbist_done", "mbist_fail"};

  initial begin
    foreach (handshake_names[index])
      control_names[25 - index] = handshake_names[index];
    for (int bit_index = 0; bit_index < 16; bit_index++)
      control_names[bit_index] = $sformatf("scan_out[%0d]", bit_index);
  end

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  logic [25:0] ever_unknown = '0;

  // Sample every control output shortly after each edge of either clock
  task automatic sample();
    #(0.5);
    if (!checking)
      return;
    samples++;
    if ($isunknown(control)) begin
      unknown_samples++;
      for (int bit_index = 0; bit_index < 26; bit_index++) begin
        if ($isunknown(control[bit_index]) && !ever_unknown[bit_index]) begin
          ever_unknown[bit_index] = 1'b1;
          $display("reset: %s is %b at %0.1f ns, first time after reset", control_names[bit_index],
                   control[bit_index], $realtime);
        end
      end
    end
  endtask

  always @(clk) sample();
  always @(reg_clk) sample();

  initial begin
    int failures;

    // Assert both resets from the first edge, with every flop and memory word unknown
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("reset: rst_n low for %0d clk cycles, reg_rst_n low for %0d reg_clk cycles", RESET_CYCLES,
             REGISTER_RESET_CYCLES);
    fork
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        #(PERIOD / 4);
        reg_rst_n = 1'b1;
        $display("reset: reg_rst_n released at %0.1f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD / 4);
        rst_n = 1'b1;
        $display("reset: rst_n released at %0.1f ns", $realtime);
      end
    join

    // Check from the later release on
    checking = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 99)
        $display("reset: %0d clk cycles checked, %0d samples with an unknown output", cycle + 1, unknown_samples);
    end
    checking = 1'b0;

    failures = $countones(ever_unknown);
    if (samples == 0)
      $fatal(1, "reset: FAIL, no samples taken");
    if (failures != 0)
      $fatal(1, "reset: FAIL, %0d control outputs unknown in %0d of %0d samples", failures, unknown_samples, samples);
    $display("reset: PASS, %0d control outputs known in all %0d samples over %0d clk cycles", 26, samples,
             CHECK_CYCLES);
    $finish;
  end

endmodule
