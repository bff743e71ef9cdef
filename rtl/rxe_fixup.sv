// Final tag rules and span reports

module rxe_fixup #(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,
  input  logic [2*LANES-1:0]               done_valid,
  input  logic [12*LANES-1:0]              done_state,
  output logic [1:0]                       pair_select,
  output logic [(LANES+1)/2-1:0]           pair_load,
  input  logic [((LANES+1)/2)*144-1:0]     pair_tags,
  input  logic [((LANES+1)/2)*9-1:0]       pair_length,
  input  logic [(LANES+1)/2-1:0]           pair_error,
  input  logic [((LANES+1)/2)*6-1:0]       pair_buf,
  output logic [2*LANES-1:0]               done_take,
  output logic                             span_valid,
  input  logic                             span_ready,
  output logic [5:0]                       span_buf,
  output logic                             span_match,
  output logic                             span_error,
  output logic [5:0]                       span_template,
  output logic [8:0]                       span_length,
  output logic [143:0]                     span_tags,
  input  logic                             rules_en,
  input  logic                             rules_write,
  input  logic [5:0]                       rules_row,
  input  logic [255:0]                     rules_wdata,
  output logic [255:0]                     rules_rdata,
  output logic [2*LANES-1:0]               monitor_request,
  output logic                             monitor_grant_valid,
  output logic [$clog2(2*LANES)-1:0]       monitor_grant_slot
);

  localparam int SLOTS     = 2 * LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PAIR_BITS = SLOT_BITS - 2;
  localparam int PAIRS     = (LANES + 1) / 2;

  localparam logic [8:0] UNSET = 9'd511;

  // Report fields in one vector: buf, match, error, template, length, tags
  localparam int REPORT_BITS = 6 + 1 + 1 + 6 + 9 + 144;

  // Arbitration
  logic [SLOTS-1:0]     request;
  logic [SLOTS-1:0]     upper_mask;
  logic [SLOTS-1:0]     upper_request;
  logic [SLOTS-1:0]     grant;
  logic                 grant_valid;
  logic [SLOT_BITS-1:0] grant_slot;

  // Rules read stage and apply stage
  logic                 s1_valid;
  logic [SLOTS-1:0]     s1_grant;
  logic [SLOT_BITS-1:0] s1_slot;
  logic [5:0]           s1_state;
  logic                 s1_go;
  logic                 s1_free;
  logic                 s2_valid;
  logic [SLOTS-1:0]     s2_grant;
  logic [PAIR_BITS-1:0] s2_pair;
  logic [5:0]           s2_state;
  logic                 s2_go;
  logic                 s2_hold;
  logic                 s2_free;

  // Rules table
  logic                 rules_active;
  logic                 rules_write_q;
  logic [5:0]           rules_row_q;
  logic                 rules_ce;
  logic                 rules_we;
  logic [5:0]           rules_addr;
  logic [255:0]         row;
  logic                 rules_clock_enable;

  // Done copy of the applied record
  logic [PAIR_BITS-1:0] pair;
  logic [143:0]         bus_tags;
  logic [8:0]           bus_length;
  logic                 bus_error;
  logic [5:0]           bus_buf;

  // Report
  logic [8:0]           final_tags [16];
  logic [143:0]         final_tags_flat;
  logic                 row_error;
  logic                 report_error;
  logic [REPORT_BITS-1:0] report;
  logic [REPORT_BITS-1:0] skid;
  logic                 skid_valid;
  logic                 out_load;
  logic                 out_take;
  logic                 skid_load;
  logic                 out_clk;
  logic                 skid_clk;

  // Skip the slots already in the pipeline, since their done copies stay until applied
  assign request       = done_valid & ~s1_grant & ~s2_grant;
  assign upper_request = request & upper_mask;

  // Pick the lowest request above the last grant, else the lowest one
  always_comb begin
    if (upper_request != '0)
      grant = upper_request & (~upper_request + 1'b1);
    else
      grant = request & (~request + 1'b1);
  end

  always_comb begin
    grant_slot = '0;
    for (int k = 0; k < SLOTS; k++)
      if (grant[k])
        grant_slot = grant_slot | SLOT_BITS'(k);
  end

  assign s2_hold     = s2_valid && skid_valid;
  assign s2_go       = s2_valid && !skid_valid;
  assign s2_free     = !s2_valid || s2_go;
  assign s1_go       = s1_valid && s2_free;
  assign s1_free     = !s1_valid || s1_go;
  assign grant_valid = s1_free && (|request);

  // Arbitration state for the latency assertion
  assign monitor_request     = request;
  assign monitor_grant_valid = grant_valid;
  assign monitor_grant_slot  = grant_slot;

  // Keep the one-hot grants of both stages, zero when a stage is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_mask <= '0;
      s1_valid   <= 1'b0;
      s1_grant   <= '0;
      s2_valid   <= 1'b0;
      s2_grant   <= '0;
    end else begin
      if (grant_valid)
        upper_mask <= ~((grant << 1) - 1'b1);
      if (s1_free) begin
        s1_valid <= grant_valid;
        s1_grant <= grant_valid ? grant : '0;
      end
      if (s2_free) begin
        s2_valid <= s1_go;
        s2_grant <= s1_go ? s1_grant : '0;
      end
    end
  end

  // Select the final state in the rules read stage, from the done copy that holds it until taken.
  // Selecting it with the grant would put the lanes' state wires behind the arbiter.
  always_comb begin
    s1_state = '0;
    for (int k = 0; k < SLOTS; k++)
      if (s1_grant[k])
        s1_state = s1_state | done_state[6*k +: 6];
  end

  always_ff @(posedge clk) begin
    if (grant_valid)
      s1_slot <= grant_slot;
    if (s1_go) begin
      s2_pair  <= s1_slot[SLOT_BITS-1:2];
      s2_state <= s1_state;
    end
  end

  // Register table accesses, which come only while the partition is idle
  always_ff @(posedge clk) begin
    if (rst)
      rules_active <= 1'b0;
    else
      rules_active <= rules_en;
  end

  always_ff @(posedge clk) begin
    rules_write_q <= rules_write;
    rules_row_q   <= rules_row;
  end

  // Read the rules for the next apply, again for a held one
  assign rules_ce = rules_active || s1_go || s2_hold;
  assign rules_we = rules_active && rules_write_q;
  assign rules_clock_enable = rules_ce;

  always_comb begin
    if (rules_active)
      rules_addr = rules_row_q;
    else if (s2_hold)
      rules_addr = s2_state;
    else
      rules_addr = s1_state;
  end

  rxe_sram_64x256 u_rules (
    .clk          (clk),
    .clock_enable (rules_clock_enable),
    .test_enable  (test_enable),
    .ce           (rules_ce),
    .we           (rules_we),
    .addr         (rules_addr),
    .wdata        (rules_wdata),
    .rdata        (row)
  );

  assign rules_rdata = row;

  // Load the next record's done copy into its pair's bus register as it enters the apply stage
  assign pair_select = s1_slot[1:0];

  always_comb begin
    for (int p = 0; p < PAIRS; p++)
      pair_load[p] = s1_go && s1_slot[SLOT_BITS-1:2] == PAIR_BITS'(p);
  end

  // Take the applied record's done copy from its pair bus
  assign pair        = s2_pair;
  assign bus_tags    = pair_tags[144*pair +: 144];
  assign bus_length  = pair_length[9*pair +: 9];
  assign bus_error   = pair_error[pair];
  assign bus_buf     = pair_buf[6*pair +: 6];

  // Apply the sixteen final rules to the tags after the last byte
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      case (row[8*t+16 +: 2])
        2'd1:    final_tags[t] = bus_length;
        2'd2:    final_tags[t] = bus_tags[9*row[8*t+18 +: 4] +: 9];
        2'd3:    final_tags[t] = UNSET;
        default: final_tags[t] = bus_tags[9*t +: 9];
      endcase
      final_tags_flat[9*t +: 9] = final_tags[t];
    end
  end

  assign row_error    = ^row;
  assign report_error = bus_error || row_error;
  assign report       = {bus_buf,
                         row[0] && !report_error,
                         report_error,
                         row[6:1],
                         bus_length,
                         final_tags_flat};

  assign done_take = s2_go ? s2_grant : '0;

  // Hold the report at the port, with one skid entry so the pipeline sees a registered ready
  assign out_load = !span_valid || span_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      span_valid <= skid_valid || s2_go;
      skid_valid <= 1'b0;
    end else if (s2_go) begin
      skid_valid <= 1'b1;
    end
  end

  assign out_take  = out_load && (skid_valid || s2_go);
  assign skid_load = s2_go && !out_load;

  // Gate the port's report fields and the skid apart, since they never load together
  rxe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  rxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    {span_buf, span_template, span_length, span_tags}
      <= skid_valid ? {skid[166:161], skid[158:0]} : {report[166:161], report[158:0]};
  end

  always_ff @(posedge skid_clk) begin
    skid <= report;
  end

  // Reset the report flags, so that they are never unknown at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      span_match <= 1'b0;
      span_error <= 1'b0;
    end else if (out_take) begin
      span_match <= skid_valid ? skid[160] : report[160];
      span_error <= skid_valid ? skid[159] : report[159];
    end
  end

  // Check that the rules table's clock is open in every access cycle
  rules_clock_open : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    rules_ce |-> rules_clock_enable
  );

endmodule
