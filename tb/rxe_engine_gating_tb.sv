// Engine partition clock gating testbench

`timescale 1ns/1ps

module rxe_engine_gating_tb;

  import rxe_engine_bench_pkg::*;

  localparam int BUFFERS = 64;
  localparam int STATES = 4;
  localparam int RECORDS = 300;
  localparam int CYCLE_LIMIT = 200000;
  localparam int STALL_LIMIT = 5000;

  localparam logic [8:0] UNSET = 9'd511;

  // Design and clock
  rxe_engine_harness harness ();

  // Tables, as written
  logic [20:0]   class_rows [64];
  logic [127:0]  trans_rows [4 * STATES];
  logic [255:0]  rules_rows [STATES];

  // Records in flight, by buffer slot
  bit            buf_busy     [BUFFERS];
  logic [8:0]    buf_length   [BUFFERS];
  logic [2047:0] buf_data     [BUFFERS];
  logic          buf_match    [BUFFERS];
  logic [5:0]    buf_template [BUFFERS];
  logic [143:0]  buf_tags     [BUFFERS];
  int            buf_slot     [BUFFERS];

  // Sender state
  int            credit       [SLOTS];
  int            slot_queue   [SLOTS][$];
  int            slot_word    [SLOTS];
  int            slot_pending [SLOTS][$];

  // Bench state
  longint        cycle = 0;
  int            errors = 0;
  int            checked = 0;
  int            matched = 0;
  int            created = 0;
  int            cfg_answers = 0;
  logic [31:0]   cfg_last;
  longint        last_progress = 0;
  int            ready_mode = 0;
  int            ready_left = 0;
  logic          held_valid = 1'b0;
  logic [166:0]  held_report;
  logic [31:0]   random_state;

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

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Build a rule set that writes every tag with offsets of the whole byte range
  function automatic logic [3:0] next_state(input int state, input logic [3:0] class_number);
    return 4'((state + int'(class_number)) % STATES);
  endfunction

  function automatic logic [9:0] operation(input int index, input int state,
                                           input logic [3:0] class_number);
    logic [3:0] c;
    c = class_number;
    if (index == 0)
      return {4'd0, c, 2'd1};
    case (state)
      0: return {4'd0, 4'(c + 4'd1), 2'd2};
      1: return {4'(c + 4'd9), 4'(c + 4'd5), 2'd3};
      2: return 10'd0;
      default: return {4'd0, 4'(4'd15 - c), 2'd1};
    endcase
  endfunction

  function automatic logic [1:0] rule_code(input int state, input int t);
    if (state == 1 && t == 0) return 2'd1;
    if (state == 2 && t == 1) return 2'd2;
    if (state == 2 && t == 2) return 2'd3;
    if (state == 3 && t == 5) return 2'd2;
    return 2'd0;
  endfunction

  function automatic logic [3:0] rule_source(input int state, input int t);
    return (state == 2) ? 4'd14 : 4'(t + 3);
  endfunction

  task automatic build_tables();
    logic [31:0] entry;
    logic [3:0]  c;

    for (int r = 0; r < 64; r++) begin
      class_rows[r] = '0;
      for (int k = 0; k < 4; k++) begin
        c = {r[1:0], 2'(k)};
        class_rows[r][5*k +: 5] = {^c, c};
      end
    end
    for (int s = 0; s < STATES; s++)
      for (int high = 0; high < 4; high++)
        for (int e = 0; e < 4; e++) begin
          c = {2'(high), 2'(e)};
          entry = {6'd0, operation(1, s, c), operation(0, s, c), 2'd0, next_state(s, c)};
          entry[26] = ^entry;
          trans_rows[4 * s + high][32*e +: 32] = entry;
        end
    for (int s = 0; s < STATES; s++) begin
      rules_rows[s] = '0;
      rules_rows[s][0] = (s != 2);
      rules_rows[s][6:1] = 6'(s + 5);
      for (int t = 0; t < 16; t++) begin
        rules_rows[s][8*t+16 +: 2] = rule_code(s, t);
        rules_rows[s][8*t+18 +: 4] = rule_source(s, t);
      end
      rules_rows[s][255] = ^rules_rows[s][254:0];
    end
  endtask

  // Scan a record in the bench's own model
  task automatic expect_record(input int b);
    logic [8:0] tags [16];
    logic [8:0] old_tags [16];
    logic [8:0] value;
    logic [9:0] op;
    logic [3:0] c;
    int         state;
    int         length;

    length = int'(buf_length[b]);
    state = 0;
    for (int t = 0; t < 16; t++)
      tags[t] = UNSET;
    for (int p = 0; p < length; p++) begin
      c = buf_data[b][8*p +: 4];
      old_tags = tags;
      for (int k = 0; k < 2; k++) begin
        op = operation(k, state, c);
        case (op[1:0])
          2'd1: value = 9'(p);
          2'd2: value = 9'(p + 1);
          default: value = old_tags[op[9:6]];
        endcase
        if (op[1:0] != 2'd0)
          tags[op[5:2]] = value;
      end
      state = int'(next_state(state, c));
    end
    old_tags = tags;
    for (int t = 0; t < 16; t++) begin
      case (rule_code(state, t))
        2'd1: tags[t] = 9'(length);
        2'd2: tags[t] = old_tags[rule_source(state, t)];
        2'd3: tags[t] = UNSET;
        default: tags[t] = old_tags[t];
      endcase
      buf_tags[b][9*t +: 9] = tags[t];
    end
    buf_match[b] = rules_rows[state][0];
    buf_template[b] = rules_rows[state][6:1];
  endtask

  // Drive inputs in the middle of a cycle
  task automatic step();
    @(negedge harness.clk);
    drive_ready();
  endtask

  // Alternate between a ready port, a random one and long stalls
  task automatic drive_ready();
    if (ready_left == 0) begin
      ready_mode = random_below(3);
      ready_left = (ready_mode == 2) ? 100 + random_below(300) : 50 + random_below(200);
    end
    ready_left--;
    case (ready_mode)
      0: harness.span_ready = 1'b1;
      1: harness.span_ready = random_below(4) != 0;
      default: harness.span_ready = 1'b0;
    endcase
  endtask

  task automatic idle_feed();
    harness.feed_valid = 1'b0;
    harness.feed_lane = 2'(random_word());
    harness.feed_slot = 1'(random_word());
    harness.feed_first = 1'(random_word());
    harness.feed_last = 1'(random_word());
    harness.feed_count = 5'(random_word());
    harness.feed_buf = 6'(random_word());
    harness.feed_data = {random_word(), random_word(), random_word(), random_word()};
  endtask

  task automatic idle_cfg();
    harness.cfg_valid = 1'b0;
    harness.cfg_write = 1'(random_word());
    harness.cfg_addr = 16'(random_word());
    harness.cfg_wdata = random_word();
  endtask

  // Clear the sender and the record book, as after a reset
  task automatic forget_traffic();
    for (int s = 0; s < SLOTS; s++) begin
      credit[s] = 2;
      slot_queue[s].delete();
      slot_pending[s].delete();
      slot_word[s] = 0;
    end
    for (int b = 0; b < BUFFERS; b++)
      buf_busy[b] = 1'b0;
    held_valid = 1'b0;
  endtask

  task automatic reset_block(input int cycles);
    harness.rst = 1'b1;
    idle_feed();
    idle_cfg();
    repeat (cycles)
      step();
    harness.rst = 1'b0;
    forget_traffic();
    repeat (3)
      step();
  endtask

  // Check the outputs at each rising edge, before they change
  always @(posedge harness.clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (!harness.rst)
      watch_outputs();
  end

  task automatic watch_outputs();
    logic [166:0] report;

    if ($isunknown({harness.feed_credit, harness.span_valid, harness.cfg_rvalid}))
      fail("control output unknown");
    for (int s = 0; s < SLOTS; s++)
      if (harness.feed_credit[s]) begin
        credit[s]++;
        if (credit[s] > 2)
          fail($sformatf("slot %0d returned a credit it did not have", s));
      end
    if (harness.cfg_rvalid) begin
      cfg_answers++;
      cfg_last = harness.cfg_rdata;
    end

    report = {harness.span_buf, harness.span_match, harness.span_error, harness.span_template,
              harness.span_length, harness.span_tags};
    if (held_valid && (!harness.span_valid || report !== held_report))
      fail("span report changed while it waited");
    held_valid = harness.span_valid && !harness.span_ready;
    held_report = report;
    if (harness.span_valid && harness.span_ready)
      take_span();
  endtask

  task automatic take_span();
    int b;
    int s;

    if ($isunknown({harness.span_buf, harness.span_match, harness.span_error, harness.span_template,
                    harness.span_length, harness.span_tags})) begin
      fail("span report holds unknown bits");
      return;
    end
    b = int'(harness.span_buf);
    if (!buf_busy[b]) begin
      fail($sformatf("span report for idle buffer slot %0d", b));
      return;
    end
    s = buf_slot[b];
    if (slot_pending[s].size() == 0 || slot_pending[s][0] != b)
      fail($sformatf("buffer slot %0d finished out of order on slot %0d", b, s));
    else
      void'(slot_pending[s].pop_front());
    if (harness.span_length != buf_length[b] || harness.span_error || harness.span_match != buf_match[b] ||
        harness.span_template != buf_template[b] || harness.span_tags != buf_tags[b]) begin
      fail($sformatf("buffer slot %0d (length %0d) got match %b error %b template %0d tags %h",
                     b, buf_length[b], harness.span_match, harness.span_error, harness.span_template,
                     harness.span_tags));
      if (errors <= 20)
        $display("      expected match %b template %0d tags %h", buf_match[b],
                 buf_template[b], buf_tags[b]);
    end
    buf_busy[b] = 1'b0;
    checked++;
    matched += int'(harness.span_match);
    last_progress = cycle;
  endtask

  // One configuration transfer, answered before the next
  task automatic cfg_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    int answers;
    int waited;

    answers = cfg_answers;
    harness.cfg_valid = 1'b1;
    harness.cfg_write = write;
    harness.cfg_addr = address;
    harness.cfg_wdata = data;
    step();
    idle_cfg();
    waited = 0;
    while (cfg_answers == answers && waited < 20) begin
      step();
      idle_cfg();
      waited++;
    end
    read_data = cfg_last;
    if (cfg_answers == answers)
      fail($sformatf("no answer for address %h", address));
    else if (write && read_data !== 32'd0)
      fail($sformatf("cfg_rdata %h on a write of %h", read_data, address));
  endtask

  task automatic write_row(input logic [1:0] table_number, input int row,
                           input logic [255:0] data);
    logic [31:0] unused;
    for (int w = 0; w < 8; w++)
      cfg_transfer(1'b1, {13'd0, 3'(w)}, data[32*w +: 32], unused);
    cfg_transfer(1'b1, {3'b001, table_number, 3'(random_below(8)), 8'(row)}, random_word(), unused);
  endtask

  task automatic check_row(input logic [1:0] table_number, input int lane, input int row,
                           input logic [255:0] expected);
    logic [31:0]  word;
    logic [255:0] seen;
    logic [31:0]  unused;

    // Fill the staging row with noise first, so that a lost read shows
    for (int w = 0; w < 8; w++)
      cfg_transfer(1'b1, {13'd0, 3'(w)}, random_word(), unused);
    cfg_transfer(1'b0, {3'b001, table_number, 3'(lane), 8'(row)}, 32'd0, word);
    for (int w = 0; w < 8; w++) begin
      cfg_transfer(1'b0, {13'd0, 3'(w)}, 32'd0, word);
      seen[32*w +: 32] = word;
    end
    if (seen !== expected)
      fail($sformatf("table %0d lane %0d row %0d reads %h, expected %h", table_number, lane,
                     row, seen, expected));
  endtask

  task automatic program_tables();
    for (int r = 0; r < 64; r++)
      write_row(2'd0, r, {235'd0, class_rows[r]});
    for (int r = 0; r < 4 * STATES; r++)
      write_row(2'd1, r, {128'd0, trans_rows[r]});
    for (int r = 0; r < STATES; r++)
      write_row(2'd2, r, rules_rows[r]);
  endtask

  // Read back a sample of every table from every lane, with the engine idle
  task automatic check_tables(input int rows);
    int r;
    for (int k = 0; k < rows; k++) begin
      for (int l = 0; l < LANES; l++) begin
        r = random_below(64);
        check_row(2'd0, l, r, {235'd0, class_rows[r]});
        r = random_below(4 * STATES);
        check_row(2'd1, l, r, {128'd0, trans_rows[r]});
      end
      r = random_below(STATES);
      check_row(2'd2, random_below(8), r, rules_rows[r]);
    end
  endtask

  // Make a record for a free buffer slot and queue it on a slot
  task automatic new_record();
    int b;
    int s;
    int length;

    b = -1;
    for (int k = 0; k < BUFFERS; k++)
      if (!buf_busy[(k + created) % BUFFERS]) begin
        b = (k + created) % BUFFERS;
        break;
      end
    if (b < 0)
      return;
    case (random_below(6))
      0: length = random_below(3);
      1: length = 256;
      2: length = 200 + random_below(57);
      default: length = random_below(257);
    endcase
    s = random_below(SLOTS);
    buf_busy[b] = 1'b1;
    buf_length[b] = 9'(length);
    for (int w = 0; w < 64; w++)
      buf_data[b][32*w +: 32] = random_word();
    buf_slot[b] = s;
    expect_record(b);
    slot_queue[s].push_back(b);
    slot_pending[s].push_back(b);
    created++;
  endtask

  function automatic int record_words(input int b);
    return (buf_length[b] == 0) ? 1 : (int'(buf_length[b]) + 15) / 16;
  endfunction

  // Send one transfer of a slot that has a word and a credit
  task automatic drive_feed();
    int s;
    int b;
    int count;
    logic [127:0] data;

    idle_feed();
    s = random_below(SLOTS);
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_queue[(s + k) % SLOTS].size() > 0 && credit[(s + k) % SLOTS] > 0) begin
        s = (s + k) % SLOTS;
        b = slot_queue[s][0];
        count = int'(buf_length[b]) - 16 * slot_word[s];
        if (count > 16)
          count = 16;
        data = buf_data[b][128 * slot_word[s] +: 128];
        for (int i = count; i < 16; i++)
          data[8*i +: 8] = 8'(random_word());
        harness.feed_valid = 1'b1;
        harness.feed_lane = 2'(s / 2);
        harness.feed_slot = 1'(s % 2);
        harness.feed_first = slot_word[s] == 0;
        harness.feed_last = slot_word[s] == record_words(b) - 1;
        harness.feed_count = 5'(count);
        harness.feed_buf = 6'(b);
        harness.feed_data = data;
        credit[s]--;
        if (harness.feed_last) begin
          void'(slot_queue[s].pop_front());
          slot_word[s] = 0;
        end else begin
          slot_word[s]++;
        end
        return;
      end
    end
  endtask

  function automatic int in_flight();
    int count;
    count = 0;
    for (int b = 0; b < BUFFERS; b++)
      count += int'(buf_busy[b]);
    return count;
  endfunction

  // Run records with gaps and pauses, until the given number have been made
  task automatic run_traffic(input int records, input int gap_percent);
    int target;

    target = created + records;
    last_progress = cycle;
    while (created < target || in_flight() > 0) begin
      step();
      if (created < target && in_flight() < 40 && random_below(3) == 0)
        new_record();

      // Pause the feed now and then, so that every gate closes on held data
      if (random_below(400) == 0) begin
        idle_feed();
        repeat (50 + random_below(200))
          step();
      end

      if (random_below(100) < gap_percent)
        idle_feed();
      else
        drive_feed();
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no span report for %0d cycles, %0d in flight", STALL_LIMIT, in_flight()));
        break;
      end
      if (errors > 20)
        break;
    end
    idle_feed();
    repeat (20)
      step();
    for (int s = 0; s < SLOTS; s++)
      if (credit[s] != 2)
        fail($sformatf("slot %0d holds %0d credits after the traffic", s, credit[s]));
  endtask

  // Reset in mid-traffic, and check that nothing of the old records comes out
  task automatic run_reset_in_traffic();
    int target;

    target = created + 40;
    while (created < target) begin
      step();
      if (in_flight() < 40)
        new_record();
      drive_feed();
    end
    idle_feed();
    repeat (random_below(30))
      step();
    $display("resetting with %0d records in flight", in_flight());
    reset_block(4);
    repeat (300) begin
      step();
      if (harness.span_valid)
        fail("span_valid after a reset with no record sent");
    end
  endtask

  initial begin
    int seed;

    if ($test$plusargs("period_ns="))
      $display("clock period %0.3f ns", harness.period_ns);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    $display("gating bench, seed %0d", seed);
    harness.scan_en = 1'b0;
    harness.test_mode = 1'b0;
    harness.scan_in = 4'd0;
    harness.span_ready = 1'b0;
    harness.rst = 1'b1;
    idle_feed();
    idle_cfg();
    build_tables();
    reset_block(8);

    $display("writing and reading back every table with the engine idle");
    program_tables();
    check_tables(6);

    $display("running records with pauses and port stalls");
    run_traffic(RECORDS, 30);
    $display("%0d reports checked, %0d matches", checked, matched);

    run_reset_in_traffic();
    $display("checking the tables after the reset");
    check_tables(2);

    $display("running records after the reset");
    run_traffic(RECORDS / 2, 0);

    $display("%0d span reports checked, %0d matches, %0d errors", checked, matched, errors);
    if (errors == 0 && checked > RECORDS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs between clock edges
  initial begin
    #2ms;
    $display("ERROR watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
