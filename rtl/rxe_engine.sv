// Engine partition

module rxe_engine #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     feed_valid,
  input  logic [$clog2(LANES)-1:0] feed_lane,
  input  logic                     feed_slot,
  input  logic                     feed_first,
  input  logic                     feed_last,
  input  logic [4:0]               feed_count,
  input  logic [5:0]               feed_buf,
  input  logic [127:0]             feed_data,
  output logic [2*LANES-1:0]       feed_credit,
  output logic                     span_valid,
  input  logic                     span_ready,
  output logic [5:0]               span_buf,
  output logic                     span_match,
  output logic                     span_error,
  output logic [5:0]               span_template,
  output logic [8:0]               span_length,
  output logic [143:0]             span_tags,
  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [15:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_rvalid,
  output logic [31:0]              cfg_rdata,
  input  logic                     scan_en,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOTS     = 2 * LANES;
  localparam int PAIRS     = (LANES + 1) / 2;

  // Captured feed
  logic                 feed_valid_q;
  logic [LANE_BITS-1:0] feed_lane_q;
  logic                 feed_slot_q;
  logic                 feed_first_q;
  logic                 feed_last_q;
  logic [4:0]           feed_count_q;
  logic [5:0]           feed_buf_q;
  logic [127:0]         feed_data_q;

  // Captured configuration transfer
  logic                 cfg_valid_q;
  logic                 cfg_write_q;
  logic [15:0]          cfg_addr_q;
  logic [31:0]          cfg_wdata_q;

  // Lane connections
  logic [LANES-1:0]     lane_in_valid;
  logic [1:0]           lane_credit         [LANES];
  logic [1:0]           lane_done_valid     [LANES];
  logic [11:0]          lane_done_state     [LANES];
  logic [287:0]         lane_done_tags      [LANES];
  logic [17:0]          lane_done_length    [LANES];
  logic [1:0]           lane_done_error     [LANES];
  logic [11:0]          lane_done_buf       [LANES];
  logic [1:0]           lane_done_last_read [LANES];
  logic [1:0]           lane_done_take      [LANES];
  logic [LANES-1:0]     lane_tbl_en;
  logic [127:0]         lane_tbl_rdata      [LANES];
  logic [LANES-1:0]     lane_active;

  // Done copies towards the fixup
  logic [SLOTS-1:0]     done_valid;
  logic [12*LANES-1:0]  done_state;
  logic [SLOTS-1:0]     done_take;
  logic [SLOTS-1:0]     done_last_read;
  logic [1:0]           pair_select;
  logic [PAIRS-1:0]     pair_load;
  logic                 row_out;
  logic                 row_next;
  logic [PAIRS*144-1:0] pair_tags;
  logic [PAIRS*9-1:0]   pair_length;
  logic [PAIRS-1:0]     pair_error;
  logic [PAIRS*6-1:0]   pair_buf;

  // Configuration
  logic [255:0]         staging;
  logic [2:0]           cfg_word;
  logic                 cfg_staging;
  logic                 cfg_table;
  logic [1:0]           cfg_table_index;
  logic [2:0]           cfg_lane;
  logic                 cfg_lane_known;
  logic                 lane_write;
  logic                 lane_read;
  logic                 rules_access;
  logic                 table_command;
  logic [1:0]           table_step;
  logic                 table_read;
  logic                 table_rules;
  logic [LANE_BITS-2:0] table_pair;
  logic [255:0]         rules_rdata;
  logic                 staging_write;
  logic                 staging_rules;
  logic [255:0]         staging_row;
  logic [7:0]           staging_load;

  // Clock gates
  logic                 test_enable;
  logic                 feed_clk;
  logic                 cfg_clk;

  // Capture the inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid_q <= 1'b0;
      cfg_valid_q  <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      cfg_valid_q  <= cfg_valid;
    end
  end

  assign test_enable = scan_en || test_mode;

  // Capture a transfer's fields only with its valid, since nothing reads them in other cycles
  rxe_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (test_enable),
    .gated_clk   (feed_clk)
  );

  rxe_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_lane_q  <= feed_lane;
    feed_slot_q  <= feed_slot;
    feed_first_q <= feed_first;
    feed_last_q  <= feed_last;
    feed_count_q <= feed_count;
    feed_buf_q   <= feed_buf;
    feed_data_q  <= feed_data;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Decode the feed for each lane
  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_in_valid[l] = feed_valid_q && feed_lane_q == LANE_BITS'(l);
  end

  // Lanes
  rxe_lane u_lane0 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (lane_in_valid[0]),
    .in_slot        (feed_slot_q),
    .in_first       (feed_first_q),
    .in_last        (feed_last_q),
    .in_count       (feed_count_q),
    .in_buf         (feed_buf_q),
    .in_data        (feed_data_q),
    .credit         (lane_credit[0]),
    .done_valid     (lane_done_valid[0]),
    .done_state     (lane_done_state[0]),
    .done_tags      (lane_done_tags[0]),
    .done_length    (lane_done_length[0]),
    .done_error     (lane_done_error[0]),
    .done_buf       (lane_done_buf[0]),
    .done_last_read (lane_done_last_read[0]),
    .done_take      (lane_done_take[0]),
    .tbl_en         (lane_tbl_en[0]),
    .tbl_write      (cfg_write_q),
    .tbl_select     (cfg_table_index),
    .tbl_row        (cfg_addr_q[7:0]),
    .tbl_wdata      (staging[127:0]),
    .tbl_rdata      (lane_tbl_rdata[0]),
    .active         (lane_active[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  rxe_lane u_lane1 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (lane_in_valid[1]),
    .in_slot        (feed_slot_q),
    .in_first       (feed_first_q),
    .in_last        (feed_last_q),
    .in_count       (feed_count_q),
    .in_buf         (feed_buf_q),
    .in_data        (feed_data_q),
    .credit         (lane_credit[1]),
    .done_valid     (lane_done_valid[1]),
    .done_state     (lane_done_state[1]),
    .done_tags      (lane_done_tags[1]),
    .done_length    (lane_done_length[1]),
    .done_error     (lane_done_error[1]),
    .done_buf       (lane_done_buf[1]),
    .done_last_read (lane_done_last_read[1]),
    .done_take      (lane_done_take[1]),
    .tbl_en         (lane_tbl_en[1]),
    .tbl_write      (cfg_write_q),
    .tbl_select     (cfg_table_index),
    .tbl_row        (cfg_addr_q[7:0]),
    .tbl_wdata      (staging[127:0]),
    .tbl_rdata      (lane_tbl_rdata[1]),
    .active         (lane_active[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  rxe_lane u_lane2 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (lane_in_valid[2]),
    .in_slot        (feed_slot_q),
    .in_first       (feed_first_q),
    .in_last        (feed_last_q),
    .in_count       (feed_count_q),
    .in_buf         (feed_buf_q),
    .in_data        (feed_data_q),
    .credit         (lane_credit[2]),
    .done_valid     (lane_done_valid[2]),
    .done_state     (lane_done_state[2]),
    .done_tags      (lane_done_tags[2]),
    .done_length    (lane_done_length[2]),
    .done_error     (lane_done_error[2]),
    .done_buf       (lane_done_buf[2]),
    .done_last_read (lane_done_last_read[2]),
    .done_take      (lane_done_take[2]),
    .tbl_en         (lane_tbl_en[2]),
    .tbl_write      (cfg_write_q),
    .tbl_select     (cfg_table_index),
    .tbl_row        (cfg_addr_q[7:0]),
    .tbl_wdata      (staging[127:0]),
    .tbl_rdata      (lane_tbl_rdata[2]),
    .active         (lane_active[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  rxe_lane u_lane3 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (lane_in_valid[3]),
    .in_slot        (feed_slot_q),
    .in_first       (feed_first_q),
    .in_last        (feed_last_q),
    .in_count       (feed_count_q),
    .in_buf         (feed_buf_q),
    .in_data        (feed_data_q),
    .credit         (lane_credit[3]),
    .done_valid     (lane_done_valid[3]),
    .done_state     (lane_done_state[3]),
    .done_tags      (lane_done_tags[3]),
    .done_length    (lane_done_length[3]),
    .done_error     (lane_done_error[3]),
    .done_buf       (lane_done_buf[3]),
    .done_last_read (lane_done_last_read[3]),
    .done_take      (lane_done_take[3]),
    .tbl_en         (lane_tbl_en[3]),
    .tbl_write      (cfg_write_q),
    .tbl_select     (cfg_table_index),
    .tbl_row        (cfg_addr_q[7:0]),
    .tbl_wdata      (staging[127:0]),
    .tbl_rdata      (lane_tbl_rdata[3]),
    .active         (lane_active[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Add the fifth lane of the five-lane build
  if (LANES > 4) begin : g_lane4
    rxe_lane u_lane4 (
      .clk            (clk),
      .rst            (rst),
      .in_valid       (lane_in_valid[4]),
      .in_slot        (feed_slot_q),
      .in_first       (feed_first_q),
      .in_last        (feed_last_q),
      .in_count       (feed_count_q),
      .in_buf         (feed_buf_q),
      .in_data        (feed_data_q),
      .credit         (lane_credit[4]),
      .done_valid     (lane_done_valid[4]),
      .done_state     (lane_done_state[4]),
      .done_tags      (lane_done_tags[4]),
      .done_length    (lane_done_length[4]),
      .done_error     (lane_done_error[4]),
      .done_buf       (lane_done_buf[4]),
      .done_last_read (lane_done_last_read[4]),
      .done_take      (lane_done_take[4]),
      .tbl_en         (lane_tbl_en[4]),
      .tbl_write      (cfg_write_q),
      .tbl_select     (cfg_table_index),
      .tbl_row        (cfg_addr_q[7:0]),
      .tbl_wdata      (staging[127:0]),
      .tbl_rdata      (lane_tbl_rdata[4]),
      .active         (lane_active[4]),
      .scan_en        (scan_en),
      .test_mode      (test_mode)
    );
  end

  // Return credits from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_credit <= '0;
    end else begin
      for (int l = 0; l < LANES; l++)
        feed_credit[2*l +: 2] <= lane_credit[l];
    end
  end

  // Flatten the done copies by slot, slot 2*lane+k
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      done_valid[2*l +: 2]     = lane_done_valid[l];
      done_state[12*l +: 12]   = lane_done_state[l];
      done_last_read[2*l +: 2] = lane_done_last_read[l];
      lane_done_take[l]        = done_take[2*l +: 2];
    end
  end

  // Put the selected done copy of each lane pair, or a returning table row, on the pair's bus
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int EVEN = 2 * p;
    localparam int ODD  = (2 * p + 1 < LANES) ? 2 * p + 1 : 2 * p;

    rxe_lane_pair u_pair (
      .clk         (clk),
      .test_enable (test_enable),
      .load        (pair_load[p]),
      .select      ({pair_select[1] && ODD != EVEN, pair_select[0]}),
      .row_next    (row_next),
      .even_tags   (lane_done_tags[EVEN]),
      .even_length (lane_done_length[EVEN]),
      .even_error  (lane_done_error[EVEN]),
      .even_buf    (lane_done_buf[EVEN]),
      .even_row    (lane_tbl_rdata[EVEN]),
      .odd_tags    (lane_done_tags[ODD]),
      .odd_length  (lane_done_length[ODD]),
      .odd_error   (lane_done_error[ODD]),
      .odd_buf     (lane_done_buf[ODD]),
      .odd_row     (ODD != EVEN ? lane_tbl_rdata[ODD] : '0),
      .bus_tags    (pair_tags[144*p +: 144]),
      .bus_length  (pair_length[9*p +: 9]),
      .bus_error   (pair_error[p]),
      .bus_buf     (pair_buf[6*p +: 6])
    );
  end

  // Fixup arbitration, seen by the latency assertion
  logic [SLOTS-1:0]         fixup_request;
  logic                     fixup_grant_valid;
  logic [$clog2(SLOTS)-1:0] fixup_grant_slot;

  rxe_fixup #(
    .LANES (LANES)
  ) u_fixup (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .done_valid    (done_valid),
    .done_state    (done_state),
    .pair_select   (pair_select),
    .pair_load     (pair_load),
    .pair_tags     (pair_tags),
    .pair_length   (pair_length),
    .pair_error    (pair_error),
    .pair_buf      (pair_buf),
    .done_take     (done_take),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_buf      (span_buf),
    .span_match    (span_match),
    .span_error    (span_error),
    .span_template (span_template),
    .span_length   (span_length),
    .span_tags     (span_tags),
    .rules_en      (rules_access),
    .rules_write   (cfg_write_q),
    .rules_row     (cfg_addr_q[5:0]),
    .rules_wdata   (staging),
    .rules_rdata   (rules_rdata),
    .monitor_request     (fixup_request),
    .monitor_grant_valid (fixup_grant_valid),
    .monitor_grant_slot  (fixup_grant_slot)
  );

  // Decode the configuration transfer
  assign cfg_word        = cfg_addr_q[2:0];
  assign cfg_staging     = cfg_addr_q[15:3] == 13'd0;
  assign cfg_table       = cfg_addr_q[15:13] == 3'b001;
  assign cfg_table_index = cfg_addr_q[12:11];
  assign cfg_lane        = cfg_addr_q[10:8];
  assign cfg_lane_known  = {29'd0, cfg_lane} < LANES;
  assign lane_write      = cfg_valid_q && cfg_table && cfg_write_q && !cfg_table_index[1];
  assign lane_read       = cfg_valid_q && cfg_table && !cfg_write_q && !cfg_table_index[1]
                        && cfg_lane_known;
  assign rules_access    = cfg_valid_q && cfg_table && cfg_table_index == 2'd2;
  assign table_command   = lane_write || lane_read || rules_access;

  // Send a write to every lane and a read to the named lane only
  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_tbl_en[l] = lane_write || (lane_read && cfg_lane == 3'(l));
  end

  // Follow a table command until its row is back two cycles later
  always_ff @(posedge clk) begin
    if (rst)
      table_step <= 2'b00;
    else
      table_step <= {table_step[0], table_command};
  end

  always_ff @(posedge clk) begin
    if (table_command) begin
      table_read  <= !cfg_write_q;
      table_rules <= cfg_table_index[1];
      table_pair  <= cfg_lane[LANE_BITS-1:1];
    end
  end

  // Take a lane's row from its pair's bus
  assign row_out = table_step[1] && table_read && !table_rules;

  // Decode the same select a cycle ahead for the pairs' own registers
  assign row_next = !rst && table_step[0]
                 && (table_command ? !cfg_write_q && !cfg_table_index[1] : table_read && !table_rules);

  // Update the staging row, one gate a word. A word write takes priority over a
  // row coming back and leaves the other words as they are.
  assign staging_write = cfg_valid_q && cfg_staging && cfg_write_q;
  assign staging_rules = table_step[1] && table_read && table_rules;
  assign staging_row   = staging_rules ? rules_rdata : {128'd0, pair_tags[144*table_pair +: 128]};

  for (genvar w = 0; w < 8; w++) begin : g_staging
    logic staging_clk;

    assign staging_load[w] = staging_write ? cfg_word == 3'(w) : staging_rules || row_out;

    rxe_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (staging_load[w]),
      .test_enable (test_enable),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk)
      staging[32*w +: 32] <= staging_write ? cfg_wdata_q : staging_row[32*w +: 32];
  end

  // Answer every transfer once, a table command when its row is done
  always_ff @(posedge clk) begin
    if (rst)
      cfg_rvalid <= 1'b0;
    else
      cfg_rvalid <= (cfg_valid_q && !table_command) || table_step[1];
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= 32'd0;
    if (cfg_valid_q && cfg_staging && !cfg_write_q)
      for (int w = 0; w < 8; w++)
        if (cfg_word == 3'(w))
          cfg_rdata <= staging[32*w +: 32];
  end

  assign scan_out = 4'd0;

  // Cycle count for the checks
  logic [31:0] cycle;
  logic [31:0] read_cycle [SLOTS];

  // Expected reports in grant order
  logic        expect_check    [8];
  logic [31:0] expect_deadline [8];
  logic [2:0]  expect_head;
  logic [2:0]  expect_tail;
  logic [3:0]  expect_count;
  logic        span_valid_last;
  logic        span_ready_last;
  logic        span_new;
  logic        check_now;
  logic        check_late;
  logic        uncontended;
  logic [SLOTS-1:0] clean;

  always_ff @(posedge clk) begin
    if (rst)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  // Note the cycle of each slot's last transition-table read
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      if (done_last_read[s])
        read_cycle[s] <= cycle;
  end

  // A record is uncontended while the port stays ready and no other done copy waits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (done_last_read[s])
        clean[s] <= 1'b1;
      else if (!span_ready || (fixup_request & ~(SLOTS'(1) << s)) != '0)
        clean[s] <= 1'b0;
    end
  end

  assign uncontended = clean[fixup_grant_slot]
                    && span_ready
                    && (fixup_request & ~(SLOTS'(1) << fixup_grant_slot)) == '0;

  assign span_new = span_valid && (!span_valid_last || span_ready_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_head     <= '0;
      expect_tail     <= '0;
      expect_count    <= '0;
      span_valid_last <= 1'b0;
      span_ready_last <= 1'b0;
    end else begin
      span_valid_last <= span_valid;
      span_ready_last <= span_ready;
      if (fixup_grant_valid) begin
        expect_check[expect_tail]    <= uncontended;
        expect_deadline[expect_tail] <= read_cycle[fixup_grant_slot] + 8;
        expect_tail <= expect_tail + 1'b1;
      end
      if (span_new)
        expect_head <= expect_head + 1'b1;
      expect_count <= expect_count + {3'd0, fixup_grant_valid} - {3'd0, span_new};
      // Stop checking a report whose port was not ready on the way
      if (!span_ready)
        for (int k = 0; k < 8; k++)
          expect_check[k] <= 1'b0;
    end
  end

  assign check_now  = span_new && expect_count != 0 && expect_check[expect_head];
  assign check_late = expect_count != 0 && expect_check[expect_head] && !span_new;

  // Span latency bound
  span_latency : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    check_now |-> cycle <= expect_deadline[expect_head]
  );

  span_latency_late : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    check_late |-> cycle < expect_deadline[expect_head]
  );

  // Table transfers only while the partition is idle
  table_while_idle : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    table_command |-> lane_active == '0 && !span_valid
  );

  // Build sizes
  initial
    lanes_supported : assert (LANES == 4 || LANES == 5);

endmodule
