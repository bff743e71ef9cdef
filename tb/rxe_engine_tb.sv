// Engine partition testbench

`timescale 1ns/1ps

module rxe_engine_tb;

  localparam int LANES = 4;
  localparam int SLOTS = 2 * LANES;
  localparam int BUFFERS = 64;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_PROG = 512;
  localparam int SPAN_BOUND = 8;

  // Cycles from a transfer at the port to the transition-table read of its
  // first byte (input register, word buffer, class map read, class register),
  // which the ports cannot show and are taken off the measured latency
  localparam int FRONT_CYCLES = 4;

  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;

  // Policies
  localparam int ONE_AT_A_TIME = 0;
  localparam int SPREAD = 1;
  localparam int ONE_SLOT_FIRST = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // Ports
  logic          clk;
  logic          rst;
  logic          feed_valid;
  logic [1:0]    feed_lane;
  logic          feed_slot;
  logic          feed_first;
  logic          feed_last;
  logic [4:0]    feed_count;
  logic [5:0]    feed_buf;
  logic [127:0]  feed_data;
  logic [SLOTS-1:0] feed_credit;
  logic          span_valid;
  logic          span_ready;
  logic [5:0]    span_buf;
  logic          span_match;
  logic          span_error;
  logic [5:0]    span_template;
  logic [8:0]    span_length;
  logic [143:0]  span_tags;
  logic          cfg_valid;
  logic          cfg_write;
  logic [15:0]   cfg_addr;
  logic [31:0]   cfg_wdata;
  logic          cfg_rvalid;
  logic [31:0]   cfg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;

  rxe_engine dut (
    .clk           (clk),
    .rst           (rst),
    .feed_valid    (feed_valid),
    .feed_lane     (feed_lane),
    .feed_slot     (feed_slot),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_count    (feed_count),
    .feed_buf      (feed_buf),
    .feed_data     (feed_data),
    .feed_credit   (feed_credit),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_buf      (span_buf),
    .span_match    (span_match),
    .span_error    (span_error),
    .span_template (span_template),
    .span_length   (span_length),
    .span_tags     (span_tags),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case contents
  logic [15:0]   record_row      [MAX_RECORDS];
  logic [8:0]    record_length   [MAX_RECORDS];
  logic [2047:0] record_data     [MAX_RECORDS];
  logic          expect_match    [MAX_RECORDS];
  logic          expect_error    [MAX_RECORDS];
  logic [5:0]    expect_template [MAX_RECORDS];
  logic [143:0]  expect_tags     [MAX_RECORDS];
  int            record_count;

  logic [1:0]    prog_table [MAX_PROG];
  logic [7:0]    prog_row   [MAX_PROG];
  logic [255:0]  prog_data  [MAX_PROG];
  int            prog_count;

  // Bench state
  real     period_ns;
  string   test_name = "";
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      matched = 0;
  int      errored = 0;
  int      credit        [SLOTS];
  int      slot_feed     [SLOTS][$];
  int      slot_pending  [SLOTS][$];
  int      slot_word     [SLOTS];
  int      slot_bytes    [SLOTS];
  bit      buf_busy      [BUFFERS];
  int      buf_record    [BUFFERS];
  int      record_slot   [MAX_RECORDS];
  int      record_buffer [MAX_RECORDS];
  longint  traffic_cycles = 0;
  longint  last_feed_cycle [MAX_RECORDS];
  longint  span_first_cycle;
  int      latency       [MAX_RECORDS];
  int      ready_mode;
  int      ready_run;
  int      feed_pointer;
  int      done_count;
  longint  last_progress;
  int      cfg_pulses;
  int      cfg_answer_wait;
  logic [31:0] cfg_last_rdata;
  logic    held_valid;
  logic [5:0]   held_buf;
  logic    held_match;
  logic    held_error;
  logic [5:0]   held_template;
  logic [8:0]   held_length;
  logic [143:0] held_tags;
  logic [31:0]  random_state;

  // Report a failure
  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clock from +period_ns
  initial begin
    clk = 1'b0;
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Read one case
  task automatic load_case(input string name);
    int    file;
    int    fields;
    int    index;
    logic [15:0]  row;
    logic [8:0]   length;
    logic [2047:0] data;
    logic [1:0]   match_bit;
    logic [1:0]   error_bit;
    logic [7:0]   template;
    logic [143:0] tags;
    logic [3:0]   table_number;
    logic [255:0] row_data;

    record_count = 0;
    file = $fopen({"tests/cases/", name, "/records.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, "/records.txt"});
      return;
    end
    while (!$feof(file) && record_count < MAX_RECORDS) begin
      fields = $fscanf(file, "%h %h %h\n", row, length, data);
      if (fields != 3)
        break;
      record_row[record_count] = row;
      record_length[record_count] = length;
      record_data[record_count] = data;
      record_count++;
    end
    $fclose(file);

    index = 0;
    file = $fopen({"tests/cases/", name, "/spans.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, "/spans.txt"});
      return;
    end
    while (!$feof(file) && index < MAX_RECORDS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", row, length, match_bit,
                       error_bit, template, tags);
      if (fields != 6)
        break;
      if (index >= record_count || row != record_row[index] ||
          length != record_length[index])
        fail($sformatf("%s: span line %0d does not fit records.txt", name,
                       index));
      expect_match[index] = match_bit[0];
      expect_error[index] = error_bit[0];
      expect_template[index] = template[5:0];
      expect_tags[index] = tags;
      index++;
    end
    $fclose(file);
    if (index != record_count || record_count == 0)
      fail($sformatf("%s: %0d records but %0d spans", name, record_count,
                     index));

    prog_count = 0;
    file = $fopen({"tests/cases/", name, "/prog.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, "/prog.txt"});
      return;
    end
    while (!$feof(file) && prog_count < MAX_PROG) begin
      fields = $fscanf(file, "%h %h %h\n", table_number, row, row_data);
      if (fields != 3)
        break;
      if (table_number < 3) begin
        prog_table[prog_count] = table_number[1:0];
        prog_row[prog_count] = row[7:0];
        prog_data[prog_count] = row_data;
        prog_count++;
      end
    end
    $fclose(file);
    $display("case %s: %0d records, %0d table rows", name, record_count,
             prog_count);
  endtask

  // Wait for the middle of the next cycle, where inputs change
  task automatic step();
    @(negedge clk);
    drive_ready();
  endtask

  // Drive span_ready for this cycle
  task automatic drive_ready();
    if (ready_mode == READY_RANDOM) begin
      span_ready = (random_word() % 4) != 0;
    end else if (ready_mode == READY_STALL) begin
      if (ready_run == 0) begin
        span_ready = ~span_ready;
        if (span_ready)
          ready_run = 5 + int'(random_word() % 40);
        else
          ready_run = 200 + int'(random_word() % 600);
      end
      ready_run--;
    end else begin
      span_ready = 1'b1;
    end
  endtask

  // Sample the outputs at each rising edge, before they change
  always @(posedge clk) begin
    if (!rst)
      watch_outputs();
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic watch_outputs();
    if ($isunknown({feed_credit, span_valid, cfg_rvalid}))
      fail("control output unknown after reset");

    // Take credits back
    for (int s = 0; s < SLOTS; s++) begin
      if (feed_credit[s]) begin
        credit[s]++;
        if (credit[s] > 2)
          fail($sformatf("slot %0d returned a credit it did not have", s));
      end
    end

    // Count configuration answers
    if (cfg_rvalid) begin
      cfg_pulses++;
      cfg_last_rdata = cfg_rdata;
    end

    // Check that a waiting report is held
    if (held_valid) begin
      if (!span_valid)
        fail("span_valid fell before span_ready");
      else if ({span_buf, span_match, span_error, span_template, span_length,
                span_tags} != {held_buf, held_match, held_error,
                               held_template, held_length, held_tags})
        fail("span report changed while it waited");
    end
    if (span_valid && !held_valid)
      span_first_cycle = cycle;
    held_valid = span_valid && !span_ready;
    held_buf = span_buf;
    held_match = span_match;
    held_error = span_error;
    held_template = span_template;
    held_length = span_length;
    held_tags = span_tags;

    if (span_valid && span_ready)
      take_span();
  endtask

  // Check one span report
  task automatic take_span();
    int record;
    int slot;

    if ($isunknown({span_buf, span_match, span_error, span_template,
                    span_length, span_tags})) begin
      fail("span report holds unknown bits");
      return;
    end
    if (!buf_busy[span_buf]) begin
      fail($sformatf("span report for idle buffer slot %0d", span_buf));
      return;
    end
    record = buf_record[span_buf];
    slot = record_slot[record];
    if (slot_pending[slot].size() == 0 || slot_pending[slot][0] != record)
      fail($sformatf("record %0d finished out of order on slot %0d", record,
                     slot));
    else
      void'(slot_pending[slot].pop_front());

    if (span_length != record_length[record] ||
        span_match != expect_match[record] ||
        span_error != expect_error[record] ||
        span_template != expect_template[record] ||
        span_tags != expect_tags[record]) begin
      fail($sformatf("record %0d (row %h) got len %h match %b error %b template %h tags %h",
                     record, record_row[record], span_length, span_match,
                     span_error, span_template, span_tags));
      if (errors <= 20)
        $display("      expected len %h match %b error %b template %h tags %h",
                 record_length[record], expect_match[record],
                 expect_error[record], expect_template[record],
                 expect_tags[record]);
    end
    if (span_match && span_error)
      fail("span_match with span_error");

    latency[record] = int'(span_first_cycle - last_feed_cycle[record]);
    buf_busy[span_buf] = 1'b0;
    checked++;
    matched += span_match;
    errored += span_error;
    done_count++;
    last_progress = cycle;
  endtask

  // Idle inputs
  task automatic idle_feed();
    feed_valid = 1'b0;
    feed_lane = 2'd0;
    feed_slot = 1'b0;
    feed_first = 1'b0;
    feed_last = 1'b0;
    feed_count = 5'd0;
    feed_buf = 6'd0;
    feed_data = '0;
  endtask

  task automatic reset_block();
    rst = 1'b1;
    idle_feed();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;
    repeat (8)
      step();
    rst = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      credit[s] = 2;
      slot_feed[s].delete();
      slot_pending[s].delete();
      slot_word[s] = 0;
      slot_bytes[s] = 0;
    end
    for (int b = 0; b < BUFFERS; b++)
      buf_busy[b] = 1'b0;
    held_valid = 1'b0;
    cfg_pulses = 0;
    repeat (4)
      step();
  endtask

  // One configuration transfer
  task automatic cfg_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    int earlier_answers;

    earlier_answers = cfg_pulses;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    step();

    // Drive the opposite direction and address in the idle cycle after the
    // transfer, then noise, so that a decode that reads them late is seen
    cfg_valid = 1'b0;
    cfg_write = !write;
    cfg_addr = ~address;
    cfg_wdata = random_word();
    waited = 0;
    while (cfg_pulses == earlier_answers && waited < 200) begin
      step();
      cfg_write = random_word() % 2 == 0;
      cfg_addr = 16'(random_word());
      cfg_wdata = random_word();
      waited++;
    end
    cfg_answer_wait = waited;
    read_data = cfg_last_rdata;
    if (cfg_pulses == earlier_answers)
      fail($sformatf("no cfg_rvalid for address %h", address));
    else if (write && read_data != 32'd0)
      fail($sformatf("cfg_rdata %h on a write", read_data));

    // Look for a second answer
    step();
    if (cfg_pulses > earlier_answers + 1)
      fail($sformatf("more than one cfg_rvalid for address %h", address));
  endtask

  function automatic int table_words(input logic [1:0] table_number);
    case (table_number)
      2'd0: return 1;
      2'd1: return 4;
      default: return 8;
    endcase
  endfunction

  function automatic logic [255:0] table_mask(input logic [1:0] table_number);
    case (table_number)
      2'd0: return {235'd0, {21{1'b1}}};
      2'd1: return {128'd0, {128{1'b1}}};
      default: return {256{1'b1}};
    endcase
  endfunction

  // Write every row of the case
  task automatic program_tables();
    logic [31:0] unused;

    for (int i = 0; i < prog_count; i++) begin
      for (int w = 0; w < table_words(prog_table[i]); w++)
        cfg_transfer(1'b1, {13'd0, w[2:0]}, prog_data[i][32 * w +: 32],
                     unused);
      cfg_transfer(1'b1, {3'b001, prog_table[i], 3'd0, prog_row[i]}, 32'd0,
                   unused);
    end
  endtask

  // Read rows back from every lane
  task automatic check_readback();
    logic [31:0]  word;
    logic [255:0] row_data;
    logic [2:0]   lane;
    int           lanes;

    for (int i = 0; i < prog_count; i++) begin
      lanes = (prog_table[i] == 2'd2) ? 2 : LANES;
      for (int l = 0; l < lanes; l++) begin
        lane = (prog_table[i] == 2'd2) ? 3'(3 * l + 1) : 3'(l);
        cfg_transfer(1'b0, {3'b001, prog_table[i], lane, prog_row[i]}, 32'd0,
                     word);
        if (word != 32'd0)
          fail($sformatf("cfg_rdata %h on a table read", word));
        for (int w = 0; w < 8; w++) begin
          cfg_transfer(1'b0, {13'd0, w[2:0]}, 32'd0, word);
          row_data[32 * w +: 32] = word;
        end
        if (row_data != (prog_data[i] & table_mask(prog_table[i])))
          fail($sformatf("table %0d row %h lane %0d reads %h", prog_table[i],
                         prog_row[i], lane, row_data));
      end
    end
  endtask

  // Check the staging row and the unused addresses
  task automatic check_staging();
    logic [31:0] word;
    logic [31:0] pattern [8];

    for (int w = 0; w < 8; w++) begin
      pattern[w] = random_word();
      cfg_transfer(1'b1, {13'd0, w[2:0]}, pattern[w], word);
    end
    cfg_transfer(1'b1, 16'h0008, 32'h5a5a_0f0f, word);
    cfg_transfer(1'b1, 16'h4000, 32'ha5a5_f0f0, word);
    cfg_transfer(1'b0, 16'h0008, 32'd0, word);
    if (word != 32'd0)
      fail($sformatf("address 0008 reads %h", word));
    cfg_transfer(1'b0, 16'h4001, 32'd0, word);
    if (word != 32'd0)
      fail($sformatf("address 4001 reads %h", word));
    for (int w = 0; w < 8; w++) begin
      cfg_transfer(1'b0, {13'd0, w[2:0]}, 32'd0, word);
      if (word != pattern[w])
        fail($sformatf("staging word %0d reads %h, wrote %h", w, word,
                       pattern[w]));
    end
  endtask

  function automatic int record_words(input int record);
    if (record_length[record] == 0)
      return 1;
    return (int'(record_length[record]) + 15) / 16;
  endfunction

  // Answer of a transfer, in cycles after the partition captures it
  localparam int TABLE_ANSWER = 3;
  localparam int OTHER_ANSWER = 1;

  // The outputs are sampled at the rising edge before they change, so an
  // answer is counted one step after the cycle in which it is registered
  localparam int ANSWER_STEPS = 1;

  logic [255:0] shadow_row [3][256];

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int w = 0; w < 8; w++)
      row[32 * w +: 32] = random_word();
    return row;
  endfunction

  function automatic logic [15:0] table_address(input logic [1:0] table_number,
                                                input int lane, input int row);
    return {3'b001, table_number, 3'(lane), 8'(row)};
  endfunction

  // Make one transfer and check when it is answered
  task automatic cfg_timed(input logic write, input logic [15:0] address,
                           input logic [31:0] data, input int answer,
                           output logic [31:0] read_data);
    cfg_transfer(write, address, data, read_data);
    if (cfg_answer_wait != answer + ANSWER_STEPS)
      fail($sformatf("address %h (write %b) answered %0d cycles after capture, expected %0d",
                     address, write, cfg_answer_wait - ANSWER_STEPS, answer));
  endtask

  task automatic staging_write(input logic [255:0] row);
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      cfg_timed(1'b1, {13'd0, w[2:0]}, row[32 * w +: 32], OTHER_ANSWER, word);
      if (word !== 32'd0)
        fail($sformatf("cfg_rdata %h on a staging write", word));
    end
  endtask

  task automatic staging_read(output logic [255:0] row);
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      cfg_timed(1'b0, {13'd0, w[2:0]}, 32'd0, OTHER_ANSWER, word);
      row[32 * w +: 32] = word;
    end
  endtask

  task automatic staging_check(input logic [255:0] expected, input string what);
    logic [255:0] row;
    staging_read(row);
    if (row !== expected)
      fail($sformatf("staging row %s reads %h, expected %h", what, row, expected));
  endtask

  // Start a table command and check its answer
  task automatic table_command(input logic write, input logic [1:0] table_number,
                               input int lane, input int row);
    logic [31:0] word;
    cfg_timed(write, table_address(table_number, lane, row), random_word(),
              TABLE_ANSWER, word);
    if (word !== 32'd0)
      fail($sformatf("cfg_rdata %h on a table command", word));
  endtask

  // Read a row into a staging row full of noise and compare it with the shadow
  task automatic table_check(input logic [1:0] table_number, input int lane,
                             input int row);
    logic [255:0] noise;
    noise = random_row();
    staging_write(noise);
    table_command(1'b0, table_number, lane, row);
    staging_check(shadow_row[table_number][row] & table_mask(table_number),
                  $sformatf("after a read of table %0d row %0h lane %0d",
                            table_number, row, lane));
  endtask

  task automatic shadow_case();
    for (int i = 0; i < prog_count; i++)
      shadow_row[prog_table[i]][prog_row[i]] = prog_data[i];
  endtask

  // Pick a row of the case in the given table
  function automatic int case_row(input logic [1:0] table_number);
    int start;
    start = int'(random_word() % prog_count);
    for (int k = 0; k < prog_count; k++)
      if (prog_table[(start + k) % prog_count] == table_number)
        return int'(prog_row[(start + k) % prog_count]);
    return -1;
  endfunction

  // Table writes leave the staging row as written, and reach every lane
  task automatic check_table_writes();
    logic [255:0] row;
    logic [1:0]   table_number;
    int           row_index;
    int           lane;

    for (int k = 0; k < 24; k++) begin
      table_number = 2'(k % 3);
      row_index = case_row(table_number);
      lane = int'(random_word() % 8);
      row = random_row();
      staging_write(row);
      table_command(1'b1, table_number, lane, row_index);
      staging_check(row, $sformatf("after a write of table %0d row %0h",
                                   table_number, row_index));
      shadow_row[table_number][row_index] = row;
      if (table_number == 2'd2) begin
        table_check(table_number, int'(random_word() % 8), row_index);
      end else begin
        for (int l = 0; l < LANES; l++)
          table_check(table_number, l, row_index);
      end
    end
  endtask

  // Reads of lanes that the partition lacks return 0 and change nothing. Such
  // a read has no effect, so its answer is expected in the cycle after capture.
  task automatic check_missing_lanes();
    logic [255:0] row;
    logic [31:0]  word;
    int           row_index;

    for (int t = 0; t < 2; t++)
      for (int lane = LANES; lane < 8; lane++) begin
        row_index = case_row(2'(t));
        row = random_row();
        staging_write(row);
        cfg_timed(1'b0, table_address(2'(t), lane, row_index), random_word(),
                  OTHER_ANSWER, word);
        if (word !== 32'd0)
          fail($sformatf("cfg_rdata %h on a read of lane %0d", word, lane));
        staging_check(row, $sformatf("after a read of table %0d lane %0d", t, lane));
      end

    // The final rules ignore the lane
    for (int lane = 0; lane < 8; lane++)
      table_check(2'd2, lane, case_row(2'd2));
  endtask

  // Mix reads of every table and lane with staging accesses
  task automatic check_mixed_reads();
    logic [255:0] expected;
    logic [255:0] row;
    logic [31:0]  word;
    logic [1:0]   table_number;
    int           row_index;
    int           lane;
    int           w;

    for (int k = 0; k < 60; k++) begin
      table_number = 2'(random_word() % 3);
      lane = int'(random_word() % ((table_number == 2'd2) ? 8 : LANES));
      row_index = case_row(table_number);
      if (k % 4 == 0) begin
        table_check(table_number, lane, row_index);
        continue;
      end

      // Change a staging word just before the read, which must replace it
      w = int'(random_word() % 8);
      cfg_timed(1'b1, {13'd0, 3'(w)}, random_word(), OTHER_ANSWER, word);
      table_command(1'b0, table_number, lane, row_index);
      expected = shadow_row[table_number][row_index] & table_mask(table_number);

      // Read one word, write another over the row read, then check all of it
      w = int'(random_word() % 8);
      cfg_timed(1'b0, {13'd0, 3'(w)}, 32'd0, OTHER_ANSWER, word);
      if (word !== expected[32 * w +: 32])
        fail($sformatf("staging word %0d reads %h after a read of table %0d row %0h lane %0d, expected %h",
                       w, word, table_number, row_index, lane, expected[32 * w +: 32]));
      w = int'(random_word() % 8);
      expected[32 * w +: 32] = random_word();
      cfg_timed(1'b1, {13'd0, 3'(w)}, expected[32 * w +: 32], OTHER_ANSWER, word);
      staging_check(expected, $sformatf("after a read of table %0d row %0h lane %0d and a word write",
                                        table_number, row_index, lane));
    end
  endtask

  // Addresses outside the map answer 0 and change neither staging nor tables
  task automatic check_unused_addresses();
    logic [255:0] row;
    logic [31:0]  word;
    logic [15:0]  address;
    int           row_index;

    row = random_row();
    staging_write(row);
    for (int k = 0; k < 16; k++) begin
      case (k % 4)
        0: address = table_address(2'd3, int'(random_word() % 8), int'(random_word() % 256));
        1: address = {13'(1 + random_word() % 1023), 3'(random_word())};
        2: address = 16'h4000 | 16'(random_word());
        default: address = 16'h8000 | 16'(random_word());
      endcase
      cfg_timed(1'b1, address, random_word(), OTHER_ANSWER, word);
      if (word !== 32'd0)
        fail($sformatf("cfg_rdata %h on a write of unused address %h", word, address));
      cfg_timed(1'b0, address, 32'd0, OTHER_ANSWER, word);
      if (word !== 32'd0)
        fail($sformatf("unused address %h reads %h", address, word));
    end
    staging_check(row, "after accesses of unused addresses");
    for (int t = 0; t < 3; t++) begin
      row_index = case_row(2'(t));
      table_check(2'(t), t, row_index);
    end
  endtask

  // Configuration transfers, then traffic on the restored tables
  task automatic run_config();
    load_case("patterns_kv");
    if (errors > 0)
      return;
    reset_block();
    program_tables();
    shadow_case();
    $display("checking table writes");
    check_table_writes();
    $display("checking reads of missing lanes");
    check_missing_lanes();
    $display("checking reads mixed with staging accesses");
    check_mixed_reads();
    $display("checking unused addresses");
    check_unused_addresses();
    check_staging();
    $display("%0d configuration transfers answered, %0d errors so far", cfg_pulses, errors);

    // Restore the case and scan it
    program_tables();
    ready_mode = READY_RANDOM;
    ready_run = 0;
    run_records(SPREAD, 10);
    $display("case %s: %0d records checked after the configuration checks",
             "patterns_kv", record_count);
  endtask

  // Pick a slot and a buffer slot for the next record
  function automatic int pick_slot(input int policy, input int record);
    int best;

    if (policy == ONE_AT_A_TIME)
      return record % SLOTS;
    if (policy == ONE_SLOT_FIRST && record < 24)
      return 0;
    best = -1;
    for (int k = 0; k < SLOTS; k++) begin
      int s;
      s = (record + k) % SLOTS;
      if (slot_feed[s].size() < 3 &&
          (best < 0 || slot_bytes[s] < slot_bytes[best]))
        best = s;
    end
    return best;
  endfunction

  function automatic int free_buffer();
    for (int b = 0; b < BUFFERS; b++)
      if (!buf_busy[b])
        return b;
    return -1;
  endfunction

  function automatic int in_flight();
    int count;
    count = 0;
    for (int b = 0; b < BUFFERS; b++)
      count += int'(buf_busy[b]);
    return count;
  endfunction

  // Choose this cycle's feed transfer
  task automatic drive_feed(input int gap_percent);
    int s;
    int record;
    int word;
    int words;
    int count;
    logic [127:0] data;

    idle_feed();
    if (gap_percent > 0 && (random_word() % 100) < gap_percent)
      return;
    for (int k = 0; k < SLOTS; k++) begin
      s = (feed_pointer + k) % SLOTS;
      if (slot_feed[s].size() > 0 && credit[s] > 0) begin
        record = slot_feed[s][0];
        word = slot_word[s];
        words = record_words(record);
        count = int'(record_length[record]) - 16 * word;
        if (count > 16)
          count = 16;

        // Fill the bytes past the count with noise
        data = record_data[record][128 * word +: 128];
        for (int b = count; b < 16; b++)
          data[8 * b +: 8] = random_word();

        feed_valid = 1'b1;
        feed_lane = 2'(s / 2);
        feed_slot = 1'(s % 2);
        feed_first = (word == 0);
        feed_last = (word == words - 1);
        feed_count = 5'(count);
        feed_buf = 6'(record_buffer[record]);
        feed_data = data;
        credit[s]--;
        slot_bytes[s] -= count;
        if (word == words - 1) begin
          last_feed_cycle[record] = cycle;
          void'(slot_feed[s].pop_front());
          slot_word[s] = 0;
        end else begin
          slot_word[s] = word + 1;
        end
        feed_pointer = (s + 1) % SLOTS;
        return;
      end
    end
  endtask

  // Feed every record of the case and check its report
  task automatic run_records(input int policy, input int gap_percent);
    int next_record;
    int slot;
    int buffer;

    next_record = 0;
    done_count = 0;
    last_progress = cycle;
    while (done_count < record_count) begin
      step();

      // Assign records to slots
      while (next_record < record_count) begin
        if (policy == ONE_AT_A_TIME &&
            (in_flight() > 0 || (cycle % 5) != longint'(next_record % 3)))
          break;
        buffer = free_buffer();
        slot = pick_slot(policy, next_record);
        if (buffer < 0 || slot < 0)
          break;
        buf_busy[buffer] = 1'b1;
        buf_record[buffer] = next_record;
        record_slot[next_record] = slot;
        record_buffer[next_record] = buffer;
        slot_feed[slot].push_back(next_record);
        slot_pending[slot].push_back(next_record);
        slot_bytes[slot] += int'(record_length[next_record]);
        next_record++;
      end

      drive_feed(gap_percent);

      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no span report for %0d cycles, %0d of %0d done",
                       STALL_LIMIT, done_count, record_count));
        break;
      end
      if (errors > 20)
        break;
    end
    idle_feed();

    // Nothing more may come, and every credit must be back
    ready_mode = READY_HIGH;
    repeat (40)
      step();
    for (int s = 0; s < SLOTS; s++)
      if (credit[s] != 2)
        fail($sformatf("slot %0d holds %0d credits at the end", s, credit[s]));
  endtask

  // Run one case from reset
  task automatic run_case(input string name, input int policy,
                          input int readiness, input int gap_percent);
    longint start;

    load_case(name);
    if (errors > 0)
      return;
    reset_block();
    program_tables();
    ready_mode = readiness;
    ready_run = 0;
    start = cycle;
    run_records(policy, gap_percent);
    traffic_cycles = cycle - start;
    $display("case %s: %0d records checked in %0d cycles, %0d errors so far",
             name, record_count, traffic_cycles, errors);
  endtask

  // Latency of one record at a time
  task automatic run_latency();
    int best;
    int best_long;
    int worst;

    load_case("lengths");
    reset_block();
    program_tables();
    $display("checking table readback");
    check_readback();
    check_staging();
    ready_mode = READY_HIGH;
    run_records(ONE_AT_A_TIME, 0);

    best = 1000;
    worst = 0;
    best_long = 1000;
    for (int r = 0; r < record_count; r++) begin
      if (record_length[r] == 1) begin
        if (latency[r] < best)
          best = latency[r];
        if (latency[r] > worst)
          worst = latency[r];
      end
      if (record_length[r] == 16 && latency[r] < best_long)
        best_long = latency[r];
    end
    if (best == 1000 || best_long == 1000) begin
      fail("no record of 1 or 16 bytes");
      return;
    end
    $display("feed of the last word to span_valid: %0d to %0d cycles for 1 byte, %0d for 16 bytes",
             best, worst, best_long);
    $display("FIGURE feed_to_span_cycles %0d", best);
    $display("FIGURE span_latency_cycles %0d", best - FRONT_CYCLES);
    if (best - FRONT_CYCLES > SPAN_BOUND)
      fail($sformatf("span latency %0d exceeds %0d", best - FRONT_CYCLES,
                     SPAN_BOUND));
    if (best_long - best < 29 || best_long - best > 31)
      fail($sformatf("15 more bytes took %0d cycles, not 30",
                     best_long - best));
  endtask

  // Stop a run that hangs between clock edges
  initial begin
    #4ms;
    $display("ERROR watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

  // Print the verdict
  task automatic report();
    $display("%0d span reports checked, %0d matches, %0d parity errors",
             checked, matched, errored);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  initial begin
    rst = 1'b1;
    feed_pointer = 0;
    ready_mode = READY_HIGH;
    ready_run = 0;
    span_ready = 1'b0;
    random_state = 32'h1f2e_3d4c;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    span_first_cycle = 0;
    cfg_last_rdata = 32'd0;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      last_feed_cycle[r] = 0;
      latency[r] = 0;
      record_slot[r] = 0;
      record_buffer[r] = 0;
    end
    for (int b = 0; b < BUFFERS; b++)
      buf_record[b] = 0;
    idle_feed();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);

    case (test_name)
      "latency":
        run_latency();
      "config":
        run_config();
      "patterns": begin
        run_case("patterns_date", SPREAD, READY_HIGH, 0);
        run_case("patterns_kv", SPREAD, READY_RANDOM, 0);
        run_case("patterns_email", SPREAD, READY_HIGH, 30);
        run_case("patterns_ip", SPREAD, READY_RANDOM, 0);
      end
      "lengths": begin
        run_case("lengths", SPREAD, READY_RANDOM, 0);
        run_case("malformed", SPREAD, READY_HIGH, 20);
      end
      "parity":
        run_case("parity", SPREAD, READY_RANDOM, 0);
      "stall":
        run_case("backpressure", ONE_SLOT_FIRST, READY_STALL, 0);
      "throughput": begin
        run_case("tput16", SPREAD, READY_HIGH, 0);
        run_case("tput32", SPREAD, READY_HIGH, 0);
        run_case("tput80", SPREAD, READY_HIGH, 0);
      end
      "workload": begin
        run_case("workload", SPREAD, READY_HIGH, 0);
        if (errors == 0)
          $display("FIGURE cycles %0d", traffic_cycles);
      end
      default:
        fail({"unknown test ", test_name});
    endcase

    report();
    $finish;
  end

endmodule
