// Fiesole-RXE top

module rxe_top (
  input  logic         clk,
  input  logic         axil_aclk,
  input  logic         rst_n,
  input  logic         axil_aresetn,

  input  logic         rec_in_valid,
  output logic         rec_in_ready,
  input  logic [127:0] rec_in_data,
  input  logic [15:0]  rec_in_keep,
  input  logic         rec_in_last,
  input  logic [15:0]  rec_in_row,

  output logic         rec_out_valid,
  input  logic         rec_out_ready,
  output logic [127:0] rec_out_data,
  output logic [15:0]  rec_out_keep,
  output logic         rec_out_last,
  output logic [15:0]  rec_out_row,
  output logic         rec_out_match,
  output logic         rec_out_error,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains 16 to 19 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Reset chains
  logic       core_reset_sync;
  logic [1:0] core_reset_early;
  logic       core_reset_clean;
  logic [1:0] core_reset_late;
  logic       core_reset;
  logic [3:0] engine_reset;
  logic       axil_reset_sync;
  logic       axil_reset_clean;
  logic       axil_reset;

  // Test enable of the clock gates of the top
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // Buffer access
  logic [3:0]   sub_plan_mask;
  logic [1:0]   sub_en;
  logic [1:0]   sub_bank0;
  logic [7:0]   sub_row0;
  logic [1:0]   sub_bank1;
  logic [7:0]   sub_row1;
  logic         wr_en;
  logic [1:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [127:0] wr_data;
  logic [3:0]   wr_plan_mask;
  logic [3:0]   wr_claim_mask;
  logic         fd_en;
  logic [1:0]   fd_bank;
  logic [7:0]   fd_row;
  logic [511:0] bank_rdata;

  // Record notices
  logic         new_valid;
  logic [5:0]   new_buf;
  logic [1:0]   new_bank;
  logic [5:0]   cur_buf;
  logic [4:0]   cur_words;
  logic         cur_final;
  logic [4:0]   cur_last_count;
  logic [5:0]   info_buf;
  logic [15:0]  info_row;
  logic [1:0]   info_bank;
  logic [1:0]   free_valid;
  logic [11:0]  free_buf;

  // Feed bus
  logic [3:0]   feed_valid;
  logic [1:0]   feed_lane;
  logic         feed_slot;
  logic         feed_first;
  logic         feed_last;
  logic [4:0]   feed_count;
  logic [5:0]   feed_buf;
  logic [127:0] feed_data;
  logic [31:0]  feed_credit;

  // Span reports
  logic [3:0]   span_valid;
  logic [3:0]   span_ready;
  logic [23:0]  span_buf;
  logic [3:0]   span_match;
  logic [3:0]   span_error;
  logic [23:0]  span_template;
  logic [35:0]  span_length;
  logic [575:0] span_tags;

  // Configuration
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;
  logic         tpl_en;
  logic         tpl_write;
  logic [5:0]   tpl_row;
  logic [255:0] tpl_wdata;
  logic [255:0] tpl_rdata;

  // Status and counters
  logic         enable;
  logic         distributor_idle;
  logic         subst_idle;
  logic         core_idle;
  logic         count_in;
  logic         count_truncated;
  logic         count_bad_keep;
  logic         count_out;
  logic         count_match;
  logic         count_error;

  // Synchronize the core reset
  rxe_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset_sync)
  );

  // Stretch the core reset into its stages
  always_ff @(posedge clk) begin
    core_reset_early <= {core_reset_early[0], core_reset_sync};
    core_reset_clean <= core_reset_early[1];
    core_reset_late  <= {core_reset_late[0], core_reset_clean};
    core_reset       <= core_reset_late[1];
  end

  // Drive each partition reset level with core_reset
  always_ff @(posedge clk) begin
    engine_reset <= {4{core_reset_late[1]}};
  end

  // Synchronize the AXI4-Lite reset
  rxe_reset_sync u_axil_reset_sync (
    .clk     (axil_aclk),
    .reset_n (axil_aresetn),
    .reset   (axil_reset_sync)
  );

  // Stage the AXI4-Lite reset
  always_ff @(posedge axil_aclk) begin
    axil_reset_clean <= axil_reset_sync;
    axil_reset       <= axil_reset_clean;
  end

  // Input stream and buffer writes
  rxe_distributor u_distributor (
    .clk             (clk),
    .test_enable     (test_enable),
    .rst             (core_reset),
    .port_rst        (core_reset_clean),
    .enable          (enable),
    .rec_in_valid    (rec_in_valid),
    .rec_in_ready    (rec_in_ready),
    .rec_in_data     (rec_in_data),
    .rec_in_keep     (rec_in_keep),
    .rec_in_last     (rec_in_last),
    .rec_in_row      (rec_in_row),
    .sub_plan_mask   (sub_plan_mask),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .wr_plan_mask    (wr_plan_mask),
    .wr_claim_mask   (wr_claim_mask),
    .new_valid       (new_valid),
    .new_buf         (new_buf),
    .new_bank        (new_bank),
    .cur_buf         (cur_buf),
    .cur_words       (cur_words),
    .cur_final       (cur_final),
    .cur_last_count  (cur_last_count),
    .info_buf        (info_buf),
    .info_row        (info_row),
    .info_bank       (info_bank),
    .free_valid      (free_valid),
    .free_buf        (free_buf),
    .count_in        (count_in),
    .count_truncated (count_truncated),
    .count_bad_keep  (count_bad_keep),
    .idle            (distributor_idle)
  );

  // Record buffer
  rxe_buffer u_buffer (
    .clk        (clk),
    .test_enable (test_enable),
    .sub_en     (sub_en),
    .sub_bank0  (sub_bank0),
    .sub_row0   (sub_row0),
    .sub_bank1  (sub_bank1),
    .sub_row1   (sub_row1),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .fd_en      (fd_en),
    .fd_bank    (fd_bank),
    .fd_row     (fd_row),
    .bank_rdata (bank_rdata)
  );

  // Feed to the partitions
  rxe_feed u_feed (
    .clk            (clk),
    .test_enable    (test_enable),
    .rst            (core_reset),
    .new_valid      (new_valid),
    .new_buf        (new_buf),
    .new_bank       (new_bank),
    .cur_buf        (cur_buf),
    .cur_words      (cur_words),
    .cur_final      (cur_final),
    .cur_last_count (cur_last_count),
    .sub_plan_mask  (sub_plan_mask),
    .wr_plan_mask   (wr_plan_mask),
    .fd_en          (fd_en),
    .fd_bank        (fd_bank),
    .fd_row         (fd_row),
    .bank_rdata     (bank_rdata),
    .feed_valid     (feed_valid),
    .feed_lane      (feed_lane),
    .feed_slot      (feed_slot),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_count     (feed_count),
    .feed_buf       (feed_buf),
    .feed_data      (feed_data),
    .feed_credit    (feed_credit)
  );

  // Engine partitions
  rxe_engine u_engine0 (
    .clk           (clk),
    .rst           (engine_reset[0]),
    .feed_valid    (feed_valid[0]),
    .feed_lane     (feed_lane),
    .feed_slot     (feed_slot),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_count    (feed_count),
    .feed_buf      (feed_buf),
    .feed_data     (feed_data),
    .feed_credit   (feed_credit[7:0]),
    .span_valid    (span_valid[0]),
    .span_ready    (span_ready[0]),
    .span_buf      (span_buf[5:0]),
    .span_match    (span_match[0]),
    .span_error    (span_error[0]),
    .span_template (span_template[5:0]),
    .span_length   (span_length[8:0]),
    .span_tags     (span_tags[143:0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  rxe_engine u_engine1 (
    .clk           (clk),
    .rst           (engine_reset[1]),
    .feed_valid    (feed_valid[1]),
    .feed_lane     (feed_lane),
    .feed_slot     (feed_slot),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_count    (feed_count),
    .feed_buf      (feed_buf),
    .feed_data     (feed_data),
    .feed_credit   (feed_credit[15:8]),
    .span_valid    (span_valid[1]),
    .span_ready    (span_ready[1]),
    .span_buf      (span_buf[11:6]),
    .span_match    (span_match[1]),
    .span_error    (span_error[1]),
    .span_template (span_template[11:6]),
    .span_length   (span_length[17:9]),
    .span_tags     (span_tags[287:144]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  rxe_engine u_engine2 (
    .clk           (clk),
    .rst           (engine_reset[2]),
    .feed_valid    (feed_valid[2]),
    .feed_lane     (feed_lane),
    .feed_slot     (feed_slot),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_count    (feed_count),
    .feed_buf      (feed_buf),
    .feed_data     (feed_data),
    .feed_credit   (feed_credit[23:16]),
    .span_valid    (span_valid[2]),
    .span_ready    (span_ready[2]),
    .span_buf      (span_buf[17:12]),
    .span_match    (span_match[2]),
    .span_error    (span_error[2]),
    .span_template (span_template[17:12]),
    .span_length   (span_length[26:18]),
    .span_tags     (span_tags[431:288]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  rxe_engine u_engine3 (
    .clk           (clk),
    .rst           (engine_reset[3]),
    .feed_valid    (feed_valid[3]),
    .feed_lane     (feed_lane),
    .feed_slot     (feed_slot),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_count    (feed_count),
    .feed_buf      (feed_buf),
    .feed_data     (feed_data),
    .feed_credit   (feed_credit[31:24]),
    .span_valid    (span_valid[3]),
    .span_ready    (span_ready[3]),
    .span_buf      (span_buf[23:18]),
    .span_match    (span_match[3]),
    .span_error    (span_error[3]),
    .span_template (span_template[23:18]),
    .span_length   (span_length[35:27]),
    .span_tags     (span_tags[575:432]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'b0;

  // Substitution and output stream
  rxe_subst u_subst (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst           (core_reset),
    .port_rst      (core_reset_clean),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_buf      (span_buf),
    .span_match    (span_match),
    .span_error    (span_error),
    .span_template (span_template),
    .span_length   (span_length),
    .span_tags     (span_tags),
    .info_buf      (info_buf),
    .info_row      (info_row),
    .info_bank     (info_bank),
    .sub_en        (sub_en),
    .sub_bank0     (sub_bank0),
    .sub_row0      (sub_row0),
    .sub_bank1     (sub_bank1),
    .sub_row1      (sub_row1),
    .sub_plan_mask (sub_plan_mask),
    .wr_claim_mask (wr_claim_mask),
    .bank_rdata    (bank_rdata),
    .free_valid    (free_valid),
    .free_buf      (free_buf),
    .rec_out_valid (rec_out_valid),
    .rec_out_ready (rec_out_ready),
    .rec_out_data  (rec_out_data),
    .rec_out_keep  (rec_out_keep),
    .rec_out_last  (rec_out_last),
    .rec_out_row   (rec_out_row),
    .rec_out_match (rec_out_match),
    .rec_out_error (rec_out_error),
    .tpl_en        (tpl_en),
    .tpl_write     (tpl_write),
    .tpl_row       (tpl_row),
    .tpl_wdata     (tpl_wdata),
    .tpl_rdata     (tpl_rdata),
    .count_out     (count_out),
    .count_match   (count_match),
    .count_error   (count_error),
    .idle          (subst_idle)
  );

  // Registers, counters and table access
  assign core_idle = distributor_idle & subst_idle;

  rxe_csr u_csr (
    .axil_aclk        (axil_aclk),
    .axil_reset_clean (axil_reset_clean),
    .axil_reset       (axil_reset),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .clk              (clk),
    .test_enable      (test_enable),
    .core_reset       (core_reset),
    .core_reset_clean (core_reset_clean),
    .enable           (enable),
    .core_idle        (core_idle),
    .count_in         (count_in),
    .count_out        (count_out),
    .count_match      (count_match),
    .count_error      (count_error),
    .count_truncated  (count_truncated),
    .count_bad_keep   (count_bad_keep),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .tpl_en           (tpl_en),
    .tpl_write        (tpl_write),
    .tpl_row          (tpl_row),
    .tpl_wdata        (tpl_wdata),
    .tpl_rdata        (tpl_rdata)
  );

endmodule
