// Scan shift testbench

`timescale 1ns / 10ps

module xcor_scan_tb;

  localparam int CHAINS = 16;
  localparam int CYCLES = 1400;
  localparam realtime PERIOD = 4.0;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  // Both clocks in phase, so the lockup latches carry every crossing
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  logic [15:0] shifted [CYCLES];
  logic [15:0] observed [CYCLES];
  int expected_length [CHAINS];

  // Read the stitched lengths
  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("scan_lengths=%s", path))
      $fatal(1, "scan: no +scan_lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    foreach (expected_length[index])
      expected_length[index] = 0;
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "scan: chain %0d in %s is out of range", chain, path);
      expected_length[chain] = length;
    end
    $fclose(file);
    foreach (expected_length[index]) begin
      if (expected_length[index] == 0)
        $fatal(1, "scan: %s gives no length for chain %0d", path, index);
      if (expected_length[index] > CYCLES - 64)
        $fatal(1, "scan: chain %0d of %0d flops is too long for %0d cycles", index, expected_length[index], CYCLES);
    end
  endtask

  initial begin
    int failures;
    int leading;
    int measured;
    bit invert;
    int true_mismatches;
    int inverted_mismatches;
    string polarity;

    read_lengths();
    $display("scan: shifting %0d cycles into %0d chains at %0.1f ns", CYCLES, CHAINS, PERIOD);

    // Shift random data, changing scan_in on the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shifted[cycle] = 16'($urandom);
      scan_in = shifted[cycle];
      @(posedge clk);
      #(PERIOD / 4);
      observed[cycle] = scan_out;
      @(negedge clk);
      if (cycle % 200 == 199)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Compare every chain
    // The flops start unknown, so the first known bit at scan_out marks the chain length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      leading = 0;
      while (leading < CYCLES && $isunknown(observed[leading][chain]))
        leading++;
      measured = leading + 1;
      invert = expected_length[chain] % 2;
      true_mismatches = 0;
      inverted_mismatches = 0;
      for (int cycle = leading; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] !== shifted[cycle - leading][chain])
          true_mismatches++;
        if (observed[cycle][chain] !== ~shifted[cycle - leading][chain])
          inverted_mismatches++;
      end
      if (leading == CYCLES)
        polarity = "none";
      else if (inverted_mismatches == 0)
        polarity = "inverted";
      else if (true_mismatches == 0)
        polarity = "true";
      else
        polarity = "none";

      if (leading == CYCLES) begin
        $display("scan: chain %2d FAIL, scan_out[%0d] stayed unknown for %0d cycles", chain, chain, CYCLES);
        failures++;
      end else if (measured != expected_length[chain] || (invert ? inverted_mismatches : true_mismatches) != 0) begin
        $display("scan: chain %2d FAIL, length %0d (stitched %0d), %0d of %0d bits differ from the %s pattern, polarity %s",
                 chain, measured, expected_length[chain], invert ? inverted_mismatches : true_mismatches,
                 CYCLES - leading, invert ? "inverted" : "true", polarity);
        failures++;
      end else begin
        $display("scan: chain %2d length %0d, %0d bits compared, polarity %s", chain, measured, CYCLES - leading, polarity);
      end
    end

    if (failures != 0)
      $fatal(1, "scan: FAIL, %0d of %0d chains", failures, CHAINS);
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
