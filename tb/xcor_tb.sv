// Correlator testbench

`timescale 1ns/1ps

module xcor_tb;

  import xcor_tests_pkg::*;

  // Clocks
  logic    clk;
  logic    reg_clk;
  real     period_ns;
  realtime high_time;
  realtime low_time;
  realtime sample_delay;

  // Ports
  logic         rst_n;
  logic         reg_rst_n;
  logic         i2t_valid;
  wire          i2t_ready;
  logic [191:0] i2t_data;
  logic         t2i_valid;
  wire          t2i_ready;
  logic [191:0] t2i_data;
  wire          rec_tvalid;
  logic         rec_tready;
  wire  [255:0] rec_tdata;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire          mbist_done;
  wire          mbist_fail;

  xcor_tests bench;

  xcor dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .i2t_valid      (i2t_valid),
    .i2t_ready      (i2t_ready),
    .i2t_data       (i2t_data),
    .t2i_valid      (t2i_valid),
    .t2i_ready      (t2i_ready),
    .t2i_data       (t2i_data),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tdata      (rec_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Copy the bench's inputs to the ports
  function automatic void drive_inputs();
    rst_n = bench.rst_n;
    reg_rst_n = bench.reg_rst_n;
    i2t_valid = bench.i2t_valid;
    i2t_data = bench.i2t_data;
    t2i_valid = bench.t2i_valid;
    t2i_data = bench.t2i_data;
    rec_tready = bench.rec_tready;
    s_axil_awvalid = bench.s_axil_awvalid;
    s_axil_awaddr = bench.s_axil_awaddr;
    s_axil_wvalid = bench.s_axil_wvalid;
    s_axil_wdata = bench.s_axil_wdata;
    s_axil_wstrb = bench.s_axil_wstrb;
    s_axil_bready = bench.s_axil_bready;
    s_axil_arvalid = bench.s_axil_arvalid;
    s_axil_araddr = bench.s_axil_araddr;
    s_axil_rready = bench.s_axil_rready;
    scan_en = bench.scan_en;
    test_mode = bench.test_mode;
    scan_in = bench.scan_in;
  endfunction

  // Copy the outputs and reg_clk to the bench
  function automatic void take_outputs();
    bench.reg_clk = reg_clk;
    bench.i2t_ready = i2t_ready;
    bench.t2i_ready = t2i_ready;
    bench.rec_tvalid = rec_tvalid;
    bench.rec_tdata = rec_tdata;
    bench.s_axil_awready = s_axil_awready;
    bench.s_axil_wready = s_axil_wready;
    bench.s_axil_bvalid = s_axil_bvalid;
    bench.s_axil_bresp = s_axil_bresp;
    bench.s_axil_arready = s_axil_arready;
    bench.s_axil_rvalid = s_axil_rvalid;
    bench.s_axil_rdata = s_axil_rdata;
    bench.s_axil_rresp = s_axil_rresp;
    bench.scan_out = scan_out;
    bench.mbist_done = mbist_done;
    bench.mbist_fail = mbist_fail;
  endfunction

  // Clocks: both rise together, reg_clk on every other clk edge
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    period_ns = 0.94118;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_time;
    sample_delay = low_time / 2.0;
    #(low_time);
    forever begin
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_time);
      clk = 1'b0;
      #(low_time);
    end
  end

  // Bench loop: act after each falling edge, sample before the next rising edge.
  // Inputs are driven again halfway, after the tests woken by step_done have run.
  initial begin
    bench = new();
    drive_inputs();
    $display("clk period %0.5f ns, reg_clk period %0.5f ns", high_time + low_time, 2.0 * (high_time + low_time));
    fork
      bench.run();
    join_none
    forever begin
      @(negedge clk);
      take_outputs();
      bench.cycle++;
      bench.bench_step();
      drive_inputs();
      ->bench.step_done;
      #(sample_delay / 2.0);
      drive_inputs();
      #(sample_delay / 2.0);
      take_outputs();
      bench.bench_sample();
    end
  end

endmodule
