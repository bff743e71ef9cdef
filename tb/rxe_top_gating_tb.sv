// Fiesole-RXE top clock-gating testbench

package rxe_top_gate_tally;
  int     gates = 0;
  longint rises = 0;
  int     test_gates = 0;
  longint test_edges = 0;
endpackage

// Bind the check to the gate cell rather than to rxe_clock_gate, because the
// mutant check simulates a flattened copy of the RTL that keeps the cells but
// drops the wrapper. Judge the time of a rise only at the next falling edge of
// clk, since the simulator may run the two events of a rising edge in either
// order. The AXI4-Lite clock rises with clk, so one check serves both.
// While the bench holds test_mode at 1, every gate must pass every rising
// edge of its own clock. That check reads the bench's test_mode rather than
// the gate's SE pin, so that a lost test enable shows.
module rxe_top_gate_check (
  input logic clock,
  input logic gated_clk
);

  realtime clock_rise = 0.0;
  realtime gated_rise = 0.0;
  bit      risen = 1'b0;
  realtime own_rise = 0.0;
  bit      test_low = 1'b0;
  bit      test_edge = 1'b0;
  int      test_edges = 0;

  initial
    rxe_top_gate_tally::gates++;

  always @(posedge rxe_top_gating_tb.harness.clk)
    clock_rise = $realtime;

  // Check that clk is high at each rise
  always @(posedge gated_clk) begin
    rxe_top_gate_tally::rises++;
    if (rxe_top_gating_tb.harness.clk !== 1'b1)
      $error("%m: gated clock rose at %0.3f ns while clk was low", $realtime);
    gated_rise = $realtime;
    risen = 1'b1;
  end

  // Check the time of the rise at the next falling edge
  always @(negedge rxe_top_gating_tb.harness.clk) begin
    if (risen && gated_rise != clock_rise)
      $error("%m: gated clock rose at %0.3f ns, after the rising edge of clk at %0.3f ns",
             gated_rise, clock_rise);
    risen = 1'b0;
  end

  // Expect a rise at an edge of the gate's clock when test_mode was 1
  // through the low phase before it and is still 1 at the edge
  always @(posedge clock) begin
    own_rise = $realtime;
    test_edge = test_low && rxe_top_gating_tb.harness.test_mode === 1'b1;
  end

  always @(negedge clock) begin
    if (test_edge) begin
      if (test_edges++ == 0)
        rxe_top_gate_tally::test_gates++;
      rxe_top_gate_tally::test_edges++;
      if (gated_rise != own_rise)
        $error("%m: gated clock did not rise at %0.3f ns with test_mode at 1", own_rise);
    end
    test_edge = 1'b0;
    test_low = rxe_top_gating_tb.harness.test_mode === 1'b1;
  end

endmodule

bind ICGx1_ASAP7_75t_L rxe_top_gate_check u_gate_check (.clock(CLK), .gated_clk(GCLK));

module rxe_top_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_top_bench_pkg::*;

  // Delays follow +period_ns, which is only known at run time
  /* verilator lint_off ZERODLY */

  // Counter registers, in address order
  localparam int COUNTER_COUNT = 6;
  localparam string COUNTER_NAME [COUNTER_COUNT] = '{"RECORDS_IN", "RECORDS_OUT", "MATCHES",
                                                     "PARITY_ERRORS", "TRUNCATED", "BAD_KEEP"};

  // Design, clocks and the shared tasks
  rxe_top_harness harness ();

  // Case contents
  int           prog_table [$];
  int           prog_row [$];
  logic [255:0] prog_data [$];
  record_beat_t in_beat [$];
  logic [31:0]  case_counters [COUNTER_COUNT];
  record_beat_t out_beat [$];
  int           out_first [int];
  int           records_sent = 0;
  int           records_received = 0;
  bit           source_done = 1'b0;

  // Read the table rows, input beats and final counters of a case
  task automatic load_case(input string case_name);
    int          fd;
    string       counter;
    logic [31:0] value;

    harness.load_prog(case_name, prog_table, prog_row, prog_data);
    harness.load_input(case_name, in_beat);
    harness.load_output(case_name, out_beat, out_first);

    for (int c = 0; c < COUNTER_COUNT; c++)
      case_counters[c] = 'x;
    harness.open_file(case_name, "counters.txt", fd);
    while ($fscanf(fd, "%s %h", counter, value) == 2)
      for (int c = 0; c < COUNTER_COUNT; c++)
        if (counter == COUNTER_NAME[c])
          case_counters[c] = value;
    $fclose(fd);
    if ($isunknown(case_counters[0]) || in_beat.size() == 0)
      harness.fail($sformatf("case %s has no counters or no input", case_name));
    harness.say($sformatf("case %s: %0d table rows, %0d input beats", case_name, prog_table.size(),
                          in_beat.size()));
  endtask

  // Send the beats of the case from the first record given, at full rate,
  // and stop after a number of records (0 for all)
  int next_beat = 0;

  task automatic send_case(input int records = 0);
    int sent = 0;

    source_done = 1'b0;
    @(posedge harness.clk);
    #(harness.period_ns / 4.0);
    for (int beat = next_beat; beat < in_beat.size() && (records == 0 || sent < records); beat++) begin
      harness.offer_beat(in_beat[beat]);
      @(posedge harness.clk);
      #(harness.period_ns / 4.0);
      if (in_beat[beat].last) begin
        records_sent++;
        sent++;
      end
      next_beat = beat + 1;
    end
    harness.rec_in_valid = 1'b0;
    source_done = next_beat == in_beat.size();
  endtask

  // Take every output beat, compare it with the case and count the records
  bit sink_hold = 1'b0;
  bit open_record = 1'b0;
  int open_beat = 0;

  initial begin : sink
    int beat;
    forever begin
      @(negedge harness.clk);
      harness.rec_out_ready = !sink_hold;
      if (harness.rec_out_valid === 1'b1 && harness.rec_out_ready) begin
        if (!out_first.exists(int'(harness.rec_out_row)))
          harness.fail($sformatf("output beat of row %h, which the case does not hold", harness.rec_out_row));
        if (!open_record)
          open_beat = out_first[int'(harness.rec_out_row)];
        beat = open_beat;
        if (beat >= out_beat.size() || harness.rec_out_keep !== out_beat[beat].keep
            || harness.rec_out_last !== out_beat[beat].last || harness.rec_out_match !== out_beat[beat].match
            || harness.rec_out_error !== out_beat[beat].error)
          harness.fail($sformatf("row %h beat %0d: keep %h last %b match %b error %b differ from the case",
                                 harness.rec_out_row, beat - out_first[int'(harness.rec_out_row)], harness.rec_out_keep,
                                 harness.rec_out_last, harness.rec_out_match, harness.rec_out_error));
        for (int b = 0; b < 16; b++)
          if (out_beat[beat].keep[b] && harness.rec_out_data[8*b +: 8] !== out_beat[beat].data[8*b +: 8])
            harness.fail($sformatf("row %h beat %0d: data %h, expected %h", harness.rec_out_row,
                                   beat - out_first[int'(harness.rec_out_row)], harness.rec_out_data,
                                   out_beat[beat].data));
        open_record = !harness.rec_out_last;
        open_beat = beat + 1;
        if (harness.rec_out_last)
          records_received++;
      end
    end
  end

  task automatic wait_records();
    int waited = 0;
    while (records_received < records_sent) begin
      @(negedge harness.clk);
      if (++waited > 100000)
        harness.fail($sformatf("%0d of %0d records came back", records_received, records_sent));
    end
  endtask

  task automatic check_counters(input bit zero, input string what);
    logic [31:0] value;
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      harness.read_value(ADDR_COUNTERS + 12'(4 * c), value);
      if (value !== (zero ? 32'h0 : case_counters[c]))
        harness.fail($sformatf("%s reads %0d %s, expected %0d", COUNTER_NAME[c], value, what,
                               zero ? 32'h0 : case_counters[c]));
    end
    harness.say($sformatf("all counters read as expected %s", what));
  endtask

  // Hold rst_n low with no traffic, no event and no clear in flight, and
  // read every counter as soon as the core is out of reset
  task automatic core_reset_alone();
    logic [31:0] status;
    harness.rst_n = 1'b0;
    harness.wait_cycles(20);
    harness.rst_n = 1'b1;
    do
      harness.read_value(ADDR_STATUS, status);
    while (status[STATUS_CORE_RESET] !== 1'b0);
  endtask

  // Runs

  localparam int PASSES = 8;

  // Counters that reach the case's values and clear on a core reset alone.
  // The output is held at first until the input backs up.
  task automatic test_counters(input string case_name);
    int stalled = 0;

    load_case(case_name);
    harness.program_tables(prog_table, prog_row, prog_data, 1'b1);
    next_beat = 0;
    sink_hold = 1'b1;
    fork
      send_case();
      begin
        while (stalled < 400 && records_sent < 200 && !source_done) begin
          @(negedge harness.clk);
          stalled = (harness.rec_in_valid && !harness.rec_in_ready) ? stalled + 1 : 0;
        end
        harness.say($sformatf("output released after %0d records in", records_sent));
        sink_hold = 1'b0;
      end
    join
    wait_records();
    harness.wait_status(STATUS_IDLE, 1'b1, "IDLE after the case");
    harness.wait_cycles(16);
    check_counters(1'b0, $sformatf("after case %s", case_name));
    core_reset_alone();
    check_counters(1'b1, "after a core reset alone");

    // Count again from zero, sending the case eight times back to back. Each
    // pass starts the feed queue at another entry, so the records that queue
    // up near the end of the case wait in every entry in turn.
    records_sent = 0;
    records_received = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      next_beat = 0;
      send_case();
    end
    wait_records();
    harness.wait_status(STATUS_IDLE, 1'b1, "IDLE after the repeated passes");
    harness.wait_cycles(16);
    for (int c = 0; c < COUNTER_COUNT; c++)
      case_counters[c] = PASSES * case_counters[c];
    check_counters(1'b0, $sformatf("after case %s %0d times", case_name, PASSES));
  endtask

  // TABLE_DATA words: byte writes, a core reset that keeps them and an
  // AXI4-Lite reset that clears them
  task automatic test_window();
    logic [31:0] expected [8];
    logic [31:0] value;
    logic [31:0] word;
    int          lane;

    for (int w = 0; w < 8; w++) begin
      expected[w] = 32'h0;
      for (int b = 0; b < 4; b++) begin
        word = $urandom;
        harness.write_expect(ADDR_TABLE_DATA + 12'(4 * w), word, OKAY, 4'b0001 << b);
        expected[w][8*b +: 8] = word[8*b +: 8];
        harness.read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
        if (value !== expected[w])
          harness.fail($sformatf("TABLE_DATA word %0d reads %h after a write of byte %0d, expected %h",
                                 w, value, b, expected[w]));
      end
    end
    harness.say("TABLE_DATA bytes written one strobe at a time");

    core_reset_alone();
    for (int w = 0; w < 8; w++) begin
      harness.read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== expected[w])
        harness.fail($sformatf("TABLE_DATA word %0d reads %h after a core reset, expected %h", w, value, expected[w]));
    end
    harness.say("TABLE_DATA kept through a core reset");

    harness.axil_aresetn = 1'b0;
    harness.wait_cycles(12);
    harness.axil_aresetn = 1'b1;
    harness.wait_cycles(8);
    for (int w = 0; w < 8; w++) begin
      harness.read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== 32'h0)
        harness.fail($sformatf("TABLE_DATA word %0d reads %h after the AXI4-Lite reset", w, value));
    end
    harness.say("TABLE_DATA cleared by the AXI4-Lite reset");

    // A table read fills every word
    lane = $urandom_range(15);
    harness.write_expect(ADDR_TABLE_SELECT, 32'h2 | (32'(lane) << 4), OKAY);
    harness.write_expect(ADDR_TABLE_ROW, 32'h5, OKAY);
    for (int w = 0; w < 8; w++) begin
      expected[w] = $urandom;
      harness.write_expect(ADDR_TABLE_DATA + 12'(4 * w), expected[w], OKAY);
    end
    harness.write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, OKAY);
    for (int w = 0; w < 8; w++)
      harness.write_expect(ADDR_TABLE_DATA + 12'(4 * w), 32'h0, OKAY);
    harness.write_expect(ADDR_TABLE_COMMAND, 32'h2, OKAY);
    for (int w = 0; w < 8; w++) begin
      harness.read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== expected[w])
        harness.fail($sformatf("TABLE_DATA word %0d reads %h after a table read, expected %h", w, value, expected[w]));
    end
    harness.say($sformatf("table 2 row 5 of lane %0d read back into every word", lane));
  endtask

  // Hold test_mode at 1 with scan_en at 0 while the block is idle. The gate
  // check then wants every gate to pass every edge of its clock. Gated
  // registers load in every cycle of the window, so the run ends after it.
  localparam int TEST_MODE_CYCLES = 12;

  task automatic test_mode_window();
    harness.wait_cycles(4);
    harness.test_mode = 1'b1;
    harness.wait_cycles(TEST_MODE_CYCLES);
    harness.test_mode = 1'b0;
    harness.wait_cycles(4);
    if (rxe_top_gate_tally::test_gates != rxe_top_gate_tally::gates)
      harness.fail($sformatf("%0d of %0d clock gates saw test_mode at 1", rxe_top_gate_tally::test_gates,
                             rxe_top_gate_tally::gates));
    harness.say($sformatf("%0d clock gates passed %0d clock edges with test_mode at 1",
                          rxe_top_gate_tally::test_gates, rxe_top_gate_tally::test_edges));
  endtask

  // Main sequence
  initial begin : main
    int seed;

    if (!$value$plusargs("test=%s", harness.test_name))
      harness.test_name = "window";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    harness.start(400000);
    case (harness.test_name)
      "malformed": test_counters("malformed");
      "parity":    test_counters("parity");
      "tags":      test_counters("tags");
      "workload":  test_counters("workload");
      "window":    test_window();
      default:     harness.fail($sformatf("no run named %s", harness.test_name));
    endcase
    harness.wait_cycles(20);
    if (rxe_top_gate_tally::gates == 0 || rxe_top_gate_tally::rises == 0)
      harness.fail("no clock gate cell was found to check");
    harness.say($sformatf("%0d clock gates checked, %0d gated clock rises", rxe_top_gate_tally::gates,
                          rxe_top_gate_tally::rises));
    test_mode_window();
    harness.pass();
  end

endmodule
