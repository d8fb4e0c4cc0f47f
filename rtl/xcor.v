// Exchange correlator top

module xcor #(
  parameter FORWARD_DEPTH = 6
) (
  input  wire         clk,
  input  wire         reg_clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,
  // initiator-to-target descriptors (west)
  input  wire         i2t_valid,
  output wire         i2t_ready,
  input  wire [191:0] i2t_data,
  // target-to-initiator descriptors (west)
  input  wire         t2i_valid,
  output wire         t2i_ready,
  input  wire [191:0] t2i_data,
  // records, AXI4-Stream (east)
  output wire         rec_tvalid,
  input  wire         rec_tready,
  output wire [255:0] rec_tdata,
  // registers, AXI4-Lite on reg_clk (south)
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [11:0]  s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  // test (south)
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,
  output wire         mbist_done,
  output wire         mbist_fail
);

  // register the resets on their own clocks
  reg reset;
  reg register_reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  always @(posedge reg_clk) begin
    register_reset <= ~reg_rst_n;
  end

  // control
  wire         enable;
  wire [1:0]   merge_hold;
  wire [2:0]   pmtu;
  wire [31:0]  age_limit;
  wire [23:0]  psn_rewind;
  wire         bist_start;

  // merge slot
  wire         s1_valid;
  wire         s1_dir;
  wire [2:0]   s1_class;
  wire [47:0]  s1_ts;
  wire [7:0]   s1_qp;
  wire [23:0]  s1_psn;
  wire [15:0]  s1_cid;
  wire [31:0]  s1_rkey;
  wire [23:0]  s1_length;
  wire [47:0]  newest_ts;
  wire         credit_free;
  wire         ingress_idle;
  wire         accept_i2t;
  wire         accept_t2i;

  // merge holds
  wire         release_hold;
  wire         release_empty;
  wire         s3_psn_update;
  wire [8:0]   s3_psn_entry;
  wire         s3_map_insert;
  wire [6:0]   s3_map_set;
  wire         s3_exch_use;
  wire         s3_exch_set_known;
  wire [6:0]   s3_exch_set;

  // PSN verdict and map slot
  wire         s5_psn_accept;
  wire         s5_valid;
  wire [2:0]   s5_class;
  wire [47:0]  s5_ts;
  wire [23:0]  s5_length;
  wire         s5_map_hit;
  wire         s5_map_insert;
  wire         s5_map_kept;
  wire [8:0]   s5_map_location;
  wire         s5_no_map;
  wire [6:0]   s5_exch_set;
  wire [16:0]  s5_exch_key;
  wire         free_valid;
  wire [8:0]   free_location;

  // ager
  wire         ager_enable;
  wire [6:0]   ager_set;
  wire         ager_take;
  wire         credit_take_ager;

  // record request and credits
  wire         s8_record_valid;
  wire         s8_aged;
  wire [7:0]   s8_qp;
  wire [15:0]  s8_cid;
  wire [47:0]  s8_event_ts;
  wire [31:0]  s8_command_time;
  wire [20:0]  s8_first_data;
  wire [20:0]  s8_last_data;
  wire [23:0]  s8_bytes;
  wire         s8_data_seen;
  wire         s8_no_map;
  wire         credit_return_slot;
  wire         credit_return_fifo;

  // events
  wire         event_duplicate;
  wire         event_resync;
  wire         event_opened;
  wire         event_full;
  wire         event_replaced;
  wire         event_unmatched_data;
  wire         event_unmatched_completion;
  wire         event_map_missing;
  wire         event_record;
  wire         event_aged;
  wire         event_ager_wait;

  // memory test
  wire         pipeline_idle;
  wire         bist_select;
  wire         close;
  wire         busy;
  wire [15:0]  test_enable;
  wire         test_read_enable;
  wire         test_write_enable;
  wire [6:0]   test_address;
  wire         test_write_data_one;
  wire         test_expect_one;
  wire [15:0]  collar_fail;
  wire         bist_done;
  wire         bist_running;
  wire         bist_failed;
  wire [15:0]  bist_fail;
  wire [15:0]  bist_cycles;

  // table memory ports
  wire [3:0]   psn_read_enable;
  wire [6:0]   psn_read_address;
  wire [255:0] psn_read_data;
  wire [3:0]   psn_write_enable;
  wire [6:0]   psn_write_address;
  wire [63:0]  psn_write_data;
  wire [3:0]   rkey_read_enable;
  wire [6:0]   rkey_read_address;
  wire [255:0] rkey_read_data;
  wire [3:0]   rkey_write_enable;
  wire [27:0]  rkey_write_address;
  wire [255:0] rkey_write_data;
  wire [7:0]   exch_read_enable;
  wire [6:0]   exch_read_address;
  wire [511:0] exch_read_data;
  wire [7:0]   exch_write_enable;
  wire [6:0]   exch_write_address;
  wire [127:0] exch_write_data;
  wire [63:0]  exch_mem0_read_data;
  wire [63:0]  exch_mem1_read_data;
  wire [63:0]  exch_mem2_read_data;
  wire [63:0]  exch_mem3_read_data;
  wire [63:0]  exch_mem4_read_data;
  wire [63:0]  exch_mem5_read_data;
  wire [63:0]  exch_mem6_read_data;
  wire [63:0]  exch_mem7_read_data;
  wire [63:0]  psn_mem0_read_data;
  wire [63:0]  psn_mem1_read_data;
  wire [63:0]  psn_mem2_read_data;
  wire [63:0]  psn_mem3_read_data;
  wire [63:0]  rkey_mem0_read_data;
  wire [63:0]  rkey_mem1_read_data;
  wire [63:0]  rkey_mem2_read_data;
  wire [63:0]  rkey_mem3_read_data;

  // ingress and merge
  xcor_ingress #(
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_ingress (
    .clk                (clk),
    .reset              (reset),
    .i2t_valid          (i2t_valid),
    .i2t_ready          (i2t_ready),
    .i2t_data           (i2t_data),
    .t2i_valid          (t2i_valid),
    .t2i_ready          (t2i_ready),
    .t2i_data           (t2i_data),
    .enable             (enable),
    .merge_hold         (merge_hold),
    .close              (close),
    .release_hold       (release_hold),
    .s3_psn_update      (s3_psn_update),
    .s3_psn_entry       (s3_psn_entry),
    .s3_map_insert      (s3_map_insert),
    .s3_map_set         (s3_map_set),
    .s3_exch_use        (s3_exch_use),
    .s3_exch_set_known  (s3_exch_set_known),
    .s3_exch_set        (s3_exch_set),
    .credit_take_ager   (credit_take_ager),
    .credit_return_fifo (credit_return_fifo),
    .credit_return_slot (credit_return_slot),
    .s1_valid           (s1_valid),
    .s1_dir             (s1_dir),
    .s1_class           (s1_class),
    .s1_ts              (s1_ts),
    .s1_qp              (s1_qp),
    .s1_psn             (s1_psn),
    .s1_cid             (s1_cid),
    .s1_rkey            (s1_rkey),
    .s1_length          (s1_length),
    .newest_ts          (newest_ts),
    .credit_free        (credit_free),
    .ingress_idle       (ingress_idle),
    .accept_i2t         (accept_i2t),
    .accept_t2i         (accept_t2i)
  );

  // PSN window check
  xcor_psn #(
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_psn (
    .clk               (clk),
    .reset             (reset),
    .s1_valid          (s1_valid),
    .s1_dir            (s1_dir),
    .s1_class          (s1_class),
    .s1_qp             (s1_qp),
    .s1_psn            (s1_psn),
    .s1_length         (s1_length),
    .psn_rewind        (psn_rewind),
    .pmtu              (pmtu),
    .mem_read_enable   (psn_read_enable),
    .mem_read_address  (psn_read_address),
    .mem_read_data     (psn_read_data),
    .mem_write_enable  (psn_write_enable),
    .mem_write_address (psn_write_address),
    .mem_write_data    (psn_write_data),
    .s3_psn_update     (s3_psn_update),
    .s3_psn_entry      (s3_psn_entry),
    .s5_psn_accept     (s5_psn_accept),
    .event_duplicate   (event_duplicate),
    .event_resync      (event_resync)
  );

  // R_Key map
  // The map's own copy of the S3 exchange use and its S5 direction, queue
  // pair and command ID are left open, because the exchange table derives
  // them itself.
  /* verilator lint_off PINCONNECTEMPTY */
  xcor_rkey #(
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_rkey (
    .clk               (clk),
    .reset             (reset),
    .s1_valid          (s1_valid),
    .s1_dir            (s1_dir),
    .s1_class          (s1_class),
    .s1_ts             (s1_ts),
    .s1_qp             (s1_qp),
    .s1_cid            (s1_cid),
    .s1_rkey           (s1_rkey),
    .s1_length         (s1_length),
    .s5_psn_accept     (s5_psn_accept),
    .free_valid        (free_valid),
    .free_location     (free_location),
    .mem_read_enable   (rkey_read_enable),
    .mem_read_address  (rkey_read_address),
    .mem_read_data     (rkey_read_data),
    .mem_write_enable  (rkey_write_enable),
    .mem_write_address (rkey_write_address),
    .mem_write_data    (rkey_write_data),
    .s3_map_insert     (s3_map_insert),
    .s3_map_set        (s3_map_set),
    .s3_exch_use       (),
    .s3_exch_known     (),
    .s3_exch_set       (),
    .s5_valid          (s5_valid),
    .s5_class          (s5_class),
    .s5_dir            (),
    .s5_ts             (s5_ts),
    .s5_qp             (),
    .s5_cid            (),
    .s5_length         (s5_length),
    .s5_map_hit        (s5_map_hit),
    .s5_map_insert     (s5_map_insert),
    .s5_map_kept       (s5_map_kept),
    .s5_map_location   (s5_map_location),
    .s5_no_map         (s5_no_map),
    .s5_exch_set       (s5_exch_set),
    .s5_exch_key       (s5_exch_key),
    .release_hold      (release_hold),
    .release_empty     (release_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // exchange table
  xcor_exch #(
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_exch (
    .clk                        (clk),
    .reset                      (reset),
    .s1_valid                   (s1_valid),
    .s1_class                   (s1_class),
    .s1_qp                      (s1_qp[6:0]),
    .s1_cid                     (s1_cid[6:0]),
    .s3_exch_use                (s3_exch_use),
    .s3_exch_set_known          (s3_exch_set_known),
    .s3_exch_set                (s3_exch_set),
    .s5_valid                   (s5_valid),
    .s5_class                   (s5_class),
    .s5_ts                      (s5_ts),
    .s5_length                  (s5_length),
    .s5_map_hit                 (s5_map_hit),
    .s5_map_insert              (s5_map_insert),
    .s5_map_kept                (s5_map_kept),
    .s5_map_location            (s5_map_location),
    .s5_no_map                  (s5_no_map),
    .s5_exch_set                (s5_exch_set),
    .s5_exch_key                (s5_exch_key),
    .s5_psn_accept              (s5_psn_accept),
    .ager_enable                (ager_enable),
    .ager_set                   (ager_set),
    .credit_free                (credit_free),
    .ager_take                  (ager_take),
    .age_limit                  (age_limit),
    .newest_ts                  (newest_ts),
    .mem_read_enable            (exch_read_enable),
    .mem_read_address           (exch_read_address),
    .mem_read_data              (exch_read_data),
    .mem_write_enable           (exch_write_enable),
    .mem_write_address          (exch_write_address),
    .mem_write_data             (exch_write_data),
    .free_valid                 (free_valid),
    .free_location              (free_location),
    .s8_record_valid            (s8_record_valid),
    .s8_aged                    (s8_aged),
    .s8_qp                      (s8_qp),
    .s8_cid                     (s8_cid),
    .s8_event_ts                (s8_event_ts),
    .s8_command_time            (s8_command_time),
    .s8_first_data              (s8_first_data),
    .s8_last_data               (s8_last_data),
    .s8_bytes                   (s8_bytes),
    .s8_data_seen               (s8_data_seen),
    .s8_no_map                  (s8_no_map),
    .credit_return_slot         (credit_return_slot),
    .event_opened               (event_opened),
    .event_full                 (event_full),
    .event_replaced             (event_replaced),
    .event_unmatched_data       (event_unmatched_data),
    .event_unmatched_completion (event_unmatched_completion),
    .event_map_missing          (event_map_missing),
    .event_record               (event_record),
    .event_aged                 (event_aged)
  );

  // ager
  xcor_ager u_ager (
    .clk              (clk),
    .reset            (reset),
    .age_limit        (age_limit),
    .close            (close),
    .ager_take        (ager_take),
    .ager_enable      (ager_enable),
    .ager_set         (ager_set),
    .credit_take_ager (credit_take_ager),
    .event_ager_wait  (event_ager_wait)
  );

  // record builder
  xcor_record u_record (
    .clk                (clk),
    .reset              (reset),
    .s8_record_valid    (s8_record_valid),
    .s8_aged            (s8_aged),
    .s8_qp              (s8_qp),
    .s8_cid             (s8_cid),
    .s8_event_ts        (s8_event_ts),
    .s8_command_time    (s8_command_time),
    .s8_first_data      (s8_first_data),
    .s8_last_data       (s8_last_data),
    .s8_bytes           (s8_bytes),
    .s8_data_seen       (s8_data_seen),
    .s8_no_map          (s8_no_map),
    .rec_tvalid         (rec_tvalid),
    .rec_tready         (rec_tready),
    .rec_tdata          (rec_tdata),
    .credit_return_fifo (credit_return_fifo)
  );

  // registers and counters
  xcor_regs u_regs (
    .reg_clk                    (reg_clk),
    .register_reset             (register_reset),
    .clk                        (clk),
    .reset                      (reset),
    .s_axil_awvalid             (s_axil_awvalid),
    .s_axil_awready             (s_axil_awready),
    .s_axil_awaddr              (s_axil_awaddr),
    .s_axil_wvalid              (s_axil_wvalid),
    .s_axil_wready              (s_axil_wready),
    .s_axil_wdata               (s_axil_wdata),
    .s_axil_wstrb               (s_axil_wstrb),
    .s_axil_bvalid              (s_axil_bvalid),
    .s_axil_bready              (s_axil_bready),
    .s_axil_bresp               (s_axil_bresp),
    .s_axil_arvalid             (s_axil_arvalid),
    .s_axil_arready             (s_axil_arready),
    .s_axil_araddr              (s_axil_araddr),
    .s_axil_rvalid              (s_axil_rvalid),
    .s_axil_rready              (s_axil_rready),
    .s_axil_rdata               (s_axil_rdata),
    .s_axil_rresp               (s_axil_rresp),
    .enable                     (enable),
    .merge_hold                 (merge_hold),
    .pmtu                       (pmtu),
    .age_limit                  (age_limit),
    .psn_rewind                 (psn_rewind),
    .bist_start                 (bist_start),
    .busy                       (busy),
    .bist_done                  (bist_done),
    .bist_running               (bist_running),
    .bist_failed                (bist_failed),
    .bist_fail                  (bist_fail),
    .bist_cycles                ({16'd0, bist_cycles}),
    .mbist_done                 (mbist_done),
    .mbist_fail                 (mbist_fail),
    .accept_i2t                 (accept_i2t),
    .accept_t2i                 (accept_t2i),
    .event_duplicate            (event_duplicate),
    .event_resync               (event_resync),
    .event_opened               (event_opened),
    .event_full                 (event_full),
    .event_replaced             (event_replaced),
    .event_unmatched_data       (event_unmatched_data),
    .event_unmatched_completion (event_unmatched_completion),
    .event_map_missing          (event_map_missing),
    .event_record               (event_record),
    .event_aged                 (event_aged),
    .event_ager_wait            (event_ager_wait)
  );

  // wait out slots still in flight
  // A slot at S1 writes its last table at S8 and its record at S9, and an
  // ager visit joins at S5, so eight quiet clocks after either one leave
  // every stage empty.
  reg [3:0] drain_count;

  always @(posedge clk) begin
    if (reset)
      drain_count <= 4'd0;
    else if (s1_valid | ager_take)
      drain_count <= 4'd8;
    else if (drain_count != 4'd0)
      drain_count <= drain_count - 4'd1;
  end

  assign pipeline_idle = ingress_idle & release_empty & (drain_count == 4'd0);

  // memory test controller
  xcor_mbist u_mbist (
    .clk                 (clk),
    .reset               (reset),
    .bist_start          (bist_start),
    .pipeline_idle       (pipeline_idle),
    .fail                (collar_fail),
    .bist_select         (bist_select),
    .close               (close),
    .busy                (busy),
    .test_enable         (test_enable),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .bist_done           (bist_done),
    .bist_running        (bist_running),
    .bist_failed         (bist_failed),
    .bist_fail           (bist_fail),
    .bist_cycles         (bist_cycles)
  );

  // check the test power cap
  // While the sweep or a test owns the collars, a macro clock runs only for
  // a test access of an enabled macro, and at most eight may run at once.
  assert property (@(posedge clk) disable iff (reset)
    bist_select |-> $countones(test_enable & {16{test_read_enable | test_write_enable}}) <= 8);

  // exchange table, way w in macros 2w (low) and 2w + 1 (high)
  xcor_collar u_exch_mem0 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[0]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem0_read_data),
    .func_write_enable   (exch_write_enable[0]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[63:0]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[0]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[0])
  );

  xcor_collar u_exch_mem1 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[1]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem1_read_data),
    .func_write_enable   (exch_write_enable[1]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[127:64]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[1]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[1])
  );

  xcor_collar u_exch_mem2 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[2]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem2_read_data),
    .func_write_enable   (exch_write_enable[2]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[63:0]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[2]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[2])
  );

  xcor_collar u_exch_mem3 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[3]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem3_read_data),
    .func_write_enable   (exch_write_enable[3]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[127:64]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[3]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[3])
  );

  xcor_collar u_exch_mem4 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[4]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem4_read_data),
    .func_write_enable   (exch_write_enable[4]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[63:0]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[4]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[4])
  );

  xcor_collar u_exch_mem5 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[5]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem5_read_data),
    .func_write_enable   (exch_write_enable[5]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[127:64]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[5]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[5])
  );

  xcor_collar u_exch_mem6 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[6]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem6_read_data),
    .func_write_enable   (exch_write_enable[6]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[63:0]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[6]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[6])
  );

  xcor_collar u_exch_mem7 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (exch_read_enable[7]),
    .func_read_address   (exch_read_address),
    .func_read_data      (exch_mem7_read_data),
    .func_write_enable   (exch_write_enable[7]),
    .func_write_address  (exch_write_address),
    .func_write_data     (exch_write_data[127:64]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[7]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[7])
  );

  // PSN windows, bank {stream, qp[7]}
  xcor_collar u_psn_mem0 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (psn_read_enable[0]),
    .func_read_address   (psn_read_address),
    .func_read_data      (psn_mem0_read_data),
    .func_write_enable   (psn_write_enable[0]),
    .func_write_address  (psn_write_address),
    .func_write_data     (psn_write_data),
    .bist_select         (bist_select),
    .test_enable         (test_enable[8]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[8])
  );

  xcor_collar u_psn_mem1 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (psn_read_enable[1]),
    .func_read_address   (psn_read_address),
    .func_read_data      (psn_mem1_read_data),
    .func_write_enable   (psn_write_enable[1]),
    .func_write_address  (psn_write_address),
    .func_write_data     (psn_write_data),
    .bist_select         (bist_select),
    .test_enable         (test_enable[9]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[9])
  );

  xcor_collar u_psn_mem2 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (psn_read_enable[2]),
    .func_read_address   (psn_read_address),
    .func_read_data      (psn_mem2_read_data),
    .func_write_enable   (psn_write_enable[2]),
    .func_write_address  (psn_write_address),
    .func_write_data     (psn_write_data),
    .bist_select         (bist_select),
    .test_enable         (test_enable[10]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[10])
  );

  xcor_collar u_psn_mem3 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (psn_read_enable[3]),
    .func_read_address   (psn_read_address),
    .func_read_data      (psn_mem3_read_data),
    .func_write_enable   (psn_write_enable[3]),
    .func_write_address  (psn_write_address),
    .func_write_data     (psn_write_data),
    .bist_select         (bist_select),
    .test_enable         (test_enable[11]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[11])
  );

  // R_Key map, one way a macro
  xcor_collar u_rkey_mem0 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (rkey_read_enable[0]),
    .func_read_address   (rkey_read_address),
    .func_read_data      (rkey_mem0_read_data),
    .func_write_enable   (rkey_write_enable[0]),
    .func_write_address  (rkey_write_address[6:0]),
    .func_write_data     (rkey_write_data[63:0]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[12]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[12])
  );

  xcor_collar u_rkey_mem1 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (rkey_read_enable[1]),
    .func_read_address   (rkey_read_address),
    .func_read_data      (rkey_mem1_read_data),
    .func_write_enable   (rkey_write_enable[1]),
    .func_write_address  (rkey_write_address[13:7]),
    .func_write_data     (rkey_write_data[127:64]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[13]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[13])
  );

  xcor_collar u_rkey_mem2 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (rkey_read_enable[2]),
    .func_read_address   (rkey_read_address),
    .func_read_data      (rkey_mem2_read_data),
    .func_write_enable   (rkey_write_enable[2]),
    .func_write_address  (rkey_write_address[20:14]),
    .func_write_data     (rkey_write_data[191:128]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[14]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[14])
  );

  xcor_collar u_rkey_mem3 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .func_read_enable    (rkey_read_enable[3]),
    .func_read_address   (rkey_read_address),
    .func_read_data      (rkey_mem3_read_data),
    .func_write_enable   (rkey_write_enable[3]),
    .func_write_address  (rkey_write_address[27:21]),
    .func_write_data     (rkey_write_data[255:192]),
    .bist_select         (bist_select),
    .test_enable         (test_enable[15]),
    .test_read_enable    (test_read_enable),
    .test_write_enable   (test_write_enable),
    .test_address        (test_address),
    .test_write_data_one (test_write_data_one),
    .test_expect_one     (test_expect_one),
    .fail                (collar_fail[15])
  );

  // gather read data by bank and way
  assign exch_read_data = {exch_mem7_read_data,
                           exch_mem6_read_data,
                           exch_mem5_read_data,
                           exch_mem4_read_data,
                           exch_mem3_read_data,
                           exch_mem2_read_data,
                           exch_mem1_read_data,
                           exch_mem0_read_data};

  assign psn_read_data = {psn_mem3_read_data,
                          psn_mem2_read_data,
                          psn_mem1_read_data,
                          psn_mem0_read_data};

  assign rkey_read_data = {rkey_mem3_read_data,
                           rkey_mem2_read_data,
                           rkey_mem1_read_data,
                           rkey_mem0_read_data};

  // tie the scan outputs low
  // Scan insertion replaces this driver with the chain ends gated by
  // test_mode, and the chains start at scan_in.
  assign scan_out = 16'd0;

endmodule
