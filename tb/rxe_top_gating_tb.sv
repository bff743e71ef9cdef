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

  always @(posedge rxe_top_gating_tb.clk)
    clock_rise = $realtime;

  // Check that clk is high at each rise
  always @(posedge gated_clk) begin
    rxe_top_gate_tally::rises++;
    if (rxe_top_gating_tb.clk !== 1'b1)
      $error("%m: gated clock rose at %0.3f ns while clk was low", $realtime);
    gated_rise = $realtime;
    risen = 1'b1;
  end

  // Check the time of the rise at the next falling edge
  always @(negedge rxe_top_gating_tb.clk) begin
    if (risen && gated_rise != clock_rise)
      $error("%m: gated clock rose at %0.3f ns, after the rising edge of clk at %0.3f ns",
             gated_rise, clock_rise);
    risen = 1'b0;
  end

  // Expect a rise at an edge of the gate's clock when test_mode was 1
  // through the low phase before it and is still 1 at the edge
  always @(posedge clock) begin
    own_rise = $realtime;
    test_edge = test_low && rxe_top_gating_tb.test_mode === 1'b1;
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
    test_low = rxe_top_gating_tb.test_mode === 1'b1;
  end

endmodule

bind ICGx1_ASAP7_75t_L rxe_top_gate_check u_gate_check (.clock(CLK), .gated_clk(GCLK));

module rxe_top_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Delays follow +period_ns, which is only known at run time
  /* verilator lint_off ZERODLY */

  // Register map
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_TABLE_SELECT  = 12'h010;
  localparam logic [11:0] ADDR_TABLE_ROW     = 12'h014;
  localparam logic [11:0] ADDR_TABLE_COMMAND = 12'h018;
  localparam logic [11:0] ADDR_TABLE_DATA    = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS      = 12'h040;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_IDLE       = 0;
  localparam int STATUS_CORE_RESET = 1;

  localparam int COMMAND_WRITE = 1;

  localparam int COUNTER_COUNT = 6;
  localparam string COUNTER_NAME [COUNTER_COUNT] = '{"RECORDS_IN", "RECORDS_OUT", "MATCHES",
                                                     "PARITY_ERRORS", "TRUNCATED", "BAD_KEEP"};

  // Clocks and resets
  real    period_ns = 1.25;
  logic   clk = 1'b0;
  logic   axil_aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axil_aresetn = 1'b0;
  longint cycle = 0;

  // Record streams
  logic         rec_in_valid = 1'b0;
  logic         rec_in_ready;
  logic [127:0] rec_in_data = '0;
  logic [15:0]  rec_in_keep = '0;
  logic         rec_in_last = 1'b0;
  logic [15:0]  rec_in_row = '0;
  logic         rec_out_valid;
  logic         rec_out_ready = 1'b0;
  logic [127:0] rec_out_data;
  logic [15:0]  rec_out_keep;
  logic         rec_out_last;
  logic [15:0]  rec_out_row;
  logic         rec_out_match;
  logic         rec_out_error;

  // AXI4-Lite
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  // Scan, in function mode but for the test-mode window at the end of a run
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rxe_top dut (
    .clk            (clk),
    .axil_aclk      (axil_aclk),
    .rst_n          (rst_n),
    .axil_aresetn   (axil_aresetn),
    .rec_in_valid   (rec_in_valid),
    .rec_in_ready   (rec_in_ready),
    .rec_in_data    (rec_in_data),
    .rec_in_keep    (rec_in_keep),
    .rec_in_last    (rec_in_last),
    .rec_in_row     (rec_in_row),
    .rec_out_valid  (rec_out_valid),
    .rec_out_ready  (rec_out_ready),
    .rec_out_data   (rec_out_data),
    .rec_out_keep   (rec_out_keep),
    .rec_out_last   (rec_out_last),
    .rec_out_row    (rec_out_row),
    .rec_out_match  (rec_out_match),
    .rec_out_error  (rec_out_error),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Drive both clocks from one process so that their rising edges share a time step
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_aclk = ~axil_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Verdict
  string test_name = "";
  string case_root = "tests/cases";
  bit    finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (run %s, core cycle %0d)", reason, test_name, cycle);
      $finish;
    end
  endtask

  task automatic say(input string text);
    if (!finished)
      $display("[%0d] %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Case contents
  int           prog_table [$];
  int           prog_row [$];
  logic [255:0] prog_data [$];
  logic         in_last [$];
  logic [15:0]  in_keep [$];
  logic [15:0]  in_row [$];
  logic [127:0] in_data [$];
  logic [31:0]  case_counters [COUNTER_COUNT];
  int           out_first [int];
  logic         out_last [$];
  logic [15:0]  out_keep [$];
  logic         out_match [$];
  logic         out_error [$];
  logic [127:0] out_data [$];
  int           records_sent = 0;
  int           records_received = 0;
  bit           source_done = 1'b0;

  task automatic open_file(input string case_name, input string file, output int fd);
    fd = $fopen({case_root, "/", case_name, "/", file}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s/%s/%s", case_root, case_name, file));
  endtask

  // Read the table rows, input beats and final counters of a case
  task automatic load_case(input string case_name);
    int           fd;
    logic [1:0]   table_index;
    logic [7:0]   row;
    logic [255:0] wide;
    logic [3:0]   last;
    logic [15:0]  keep;
    logic [15:0]  row16;
    logic [3:0]   match;
    logic [3:0]   error;
    logic [127:0] data;
    string        counter;
    logic [31:0]  value;

    open_file(case_name, "prog.txt", fd);
    while ($fscanf(fd, "%h %h %h", table_index, row, wide) == 3) begin
      prog_table.push_back(int'(table_index));
      prog_row.push_back(int'(row));
      prog_data.push_back(wide);
    end
    $fclose(fd);

    open_file(case_name, "in.txt", fd);
    while ($fscanf(fd, "%h %h %h %h", last, keep, row16, data) == 4) begin
      in_last.push_back(last[0]);
      in_keep.push_back(keep);
      in_row.push_back(row16);
      in_data.push_back(data);
    end
    $fclose(fd);

    // Index the expected output beats by row, which is unique within a case
    open_file(case_name, "out.txt", fd);
    while ($fscanf(fd, "%h %h %h %h %h %h", last, keep, row16, match, error, data) == 6) begin
      if (out_last.size() == 0 || out_last[out_last.size() - 1])
        out_first[int'(row16)] = out_last.size();
      out_last.push_back(last[0]);
      out_keep.push_back(keep);
      out_match.push_back(match[0]);
      out_error.push_back(error[0]);
      out_data.push_back(data);
    end
    $fclose(fd);

    for (int c = 0; c < COUNTER_COUNT; c++)
      case_counters[c] = 'x;
    open_file(case_name, "counters.txt", fd);
    while ($fscanf(fd, "%s %h", counter, value) == 2)
      for (int c = 0; c < COUNTER_COUNT; c++)
        if (counter == COUNTER_NAME[c])
          case_counters[c] = value;
    $fclose(fd);
    if ($isunknown(case_counters[0]) || in_last.size() == 0)
      fail($sformatf("case %s has no counters or no input", case_name));
    say($sformatf("case %s: %0d table rows, %0d input beats", case_name, prog_table.size(), in_last.size()));
  endtask

  // AXI4-Lite master, driven just before each rising edge of axil_aclk
  localparam int AXIL_TIMEOUT = 4000;

  task automatic axil_tick();
    do
      @(negedge clk);
    while (axil_aclk !== 1'b0);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    int ticks = 0;
    bit aw_wait = 1'b1;
    bit w_wait = 1'b1;
    bit aw_fire = 1'b0;
    bit w_fire = 1'b0;

    // Offer address and data together, and drop each once it is taken
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    forever begin
      axil_tick();
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      if (!aw_wait && !w_wait)
        break;
      s_axil_awvalid = aw_wait;
      s_axil_wvalid = w_wait;
      aw_fire = aw_wait && s_axil_awready === 1'b1;
      w_fire = w_wait && s_axil_wready === 1'b1;
      aw_wait = aw_wait && !aw_fire;
      w_wait = w_wait && !w_fire;
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("write to %h is not accepted", addr));
    end

    // Take the response
    s_axil_bready = 1'b1;
    ticks = 0;
    while (s_axil_bvalid !== 1'b1) begin
      axil_tick();
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("write to %h gets no response", addr));
    end
    resp = s_axil_bresp;
    axil_tick();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ticks = 0;
    bit fire = 1'b0;

    s_axil_araddr = addr;
    while (!fire) begin
      axil_tick();
      s_axil_arvalid = 1'b1;
      fire = s_axil_arready === 1'b1;
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("read of %h is not accepted", addr));
    end

    // Take the data
    ticks = 0;
    axil_tick();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1) begin
      axil_tick();
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("read of %h gets no data", addr));
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    axil_tick();
    s_axil_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    axil_write(addr, data, strb, resp);
    if (resp !== expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, resp, expected));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", addr, data));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    for (int reads = 0; reads < 2000; reads++) begin
      read_value(ADDR_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    fail($sformatf("%s never reached", what));
  endtask

  // Program every row of the case, with the engine stopped
  task automatic program_tables();
    write_expect(ADDR_CONTROL, 32'h0, OKAY);
    wait_status(STATUS_IDLE, 1'b1, "IDLE");
    for (int i = 0; i < prog_table.size(); i++) begin
      int words = (prog_table[i] == 0) ? 1 : (prog_table[i] == 1) ? 4 : 8;
      write_expect(ADDR_TABLE_SELECT, 32'(prog_table[i]), OKAY);
      write_expect(ADDR_TABLE_ROW, 32'(prog_row[i]), OKAY);
      for (int w = 0; w < words; w++)
        write_expect(ADDR_TABLE_DATA + 12'(4 * w), prog_data[i][32*w +: 32], OKAY);
      write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, OKAY);
    end
    write_expect(ADDR_CONTROL, 32'h1, OKAY);
    say($sformatf("programmed %0d table rows", prog_table.size()));
  endtask

  // Send the beats of the case from the first record given, at full rate,
  // and stop after a number of records (0 for all)
  int next_beat = 0;

  task automatic send_case(input int records = 0);
    int sent = 0;

    source_done = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    for (int beat = next_beat; beat < in_last.size() && (records == 0 || sent < records); beat++) begin
      rec_in_valid = 1'b1;
      rec_in_data = in_data[beat];
      rec_in_keep = in_keep[beat];
      rec_in_last = in_last[beat];
      rec_in_row = in_row[beat];
      do
        @(negedge clk);
      while (rec_in_ready !== 1'b1);
      @(posedge clk);
      #(period_ns / 4.0);
      if (in_last[beat]) begin
        records_sent++;
        sent++;
      end
      next_beat = beat + 1;
    end
    rec_in_valid = 1'b0;
    source_done = next_beat == in_last.size();
  endtask

  // Take every output beat, compare it with the case and count the records
  bit sink_hold = 1'b0;
  bit open_record = 1'b0;
  int open_beat = 0;

  initial begin : sink
    int beat;
    forever begin
      @(negedge clk);
      rec_out_ready = !sink_hold;
      if (rec_out_valid === 1'b1 && rec_out_ready) begin
        if (!out_first.exists(int'(rec_out_row)))
          fail($sformatf("output beat of row %h, which the case does not hold", rec_out_row));
        if (!open_record)
          open_beat = out_first[int'(rec_out_row)];
        beat = open_beat;
        if (beat >= out_last.size() || rec_out_keep !== out_keep[beat] || rec_out_last !== out_last[beat]
            || rec_out_match !== out_match[beat] || rec_out_error !== out_error[beat])
          fail($sformatf("row %h beat %0d: keep %h last %b match %b error %b differ from the case",
                         rec_out_row, beat - out_first[int'(rec_out_row)], rec_out_keep, rec_out_last,
                         rec_out_match, rec_out_error));
        for (int b = 0; b < 16; b++)
          if (out_keep[beat][b] && rec_out_data[8*b +: 8] !== out_data[beat][8*b +: 8])
            fail($sformatf("row %h beat %0d: data %h, expected %h", rec_out_row,
                           beat - out_first[int'(rec_out_row)], rec_out_data, out_data[beat]));
        open_record = !rec_out_last;
        open_beat = beat + 1;
        if (rec_out_last)
          records_received++;
      end
    end
  end

  task automatic wait_records();
    int waited = 0;
    while (records_received < records_sent) begin
      @(negedge clk);
      if (++waited > 100000)
        fail($sformatf("%0d of %0d records came back", records_received, records_sent));
    end
  endtask

  task automatic check_counters(input bit zero, input string what);
    logic [31:0] value;
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      read_value(ADDR_COUNTERS + 12'(4 * c), value);
      if (value !== (zero ? 32'h0 : case_counters[c]))
        fail($sformatf("%s reads %0d %s, expected %0d", COUNTER_NAME[c], value, what,
                       zero ? 32'h0 : case_counters[c]));
    end
    say($sformatf("all counters read as expected %s", what));
  endtask

  // Hold rst_n low with no traffic, no event and no clear in flight, and
  // read every counter as soon as the core is out of reset
  task automatic core_reset_alone();
    logic [31:0] status;
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    do
      read_value(ADDR_STATUS, status);
    while (status[STATUS_CORE_RESET] !== 1'b0);
  endtask

  // Runs

  localparam int PASSES = 8;

  // Counters that reach the case's values and clear on a core reset alone.
  // The output is held at first until the input backs up.
  task automatic test_counters(input string case_name);
    int stalled = 0;

    load_case(case_name);
    program_tables();
    next_beat = 0;
    sink_hold = 1'b1;
    fork
      send_case();
      begin
        while (stalled < 400 && records_sent < 200 && !source_done) begin
          @(negedge clk);
          stalled = (rec_in_valid && !rec_in_ready) ? stalled + 1 : 0;
        end
        say($sformatf("output released after %0d records in", records_sent));
        sink_hold = 1'b0;
      end
    join
    wait_records();
    wait_status(STATUS_IDLE, 1'b1, "IDLE after the case");
    wait_cycles(16);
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
    wait_status(STATUS_IDLE, 1'b1, "IDLE after the repeated passes");
    wait_cycles(16);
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
        write_expect(ADDR_TABLE_DATA + 12'(4 * w), word, OKAY, 4'b0001 << b);
        expected[w][8*b +: 8] = word[8*b +: 8];
        read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
        if (value !== expected[w])
          fail($sformatf("TABLE_DATA word %0d reads %h after a write of byte %0d, expected %h", w, value, b, expected[w]));
      end
    end
    say("TABLE_DATA bytes written one strobe at a time");

    core_reset_alone();
    for (int w = 0; w < 8; w++) begin
      read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== expected[w])
        fail($sformatf("TABLE_DATA word %0d reads %h after a core reset, expected %h", w, value, expected[w]));
    end
    say("TABLE_DATA kept through a core reset");

    axil_aresetn = 1'b0;
    wait_cycles(12);
    axil_aresetn = 1'b1;
    wait_cycles(8);
    for (int w = 0; w < 8; w++) begin
      read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== 32'h0)
        fail($sformatf("TABLE_DATA word %0d reads %h after the AXI4-Lite reset", w, value));
    end
    say("TABLE_DATA cleared by the AXI4-Lite reset");

    // A table read fills every word
    lane = $urandom_range(15);
    write_expect(ADDR_TABLE_SELECT, 32'h2 | (32'(lane) << 4), OKAY);
    write_expect(ADDR_TABLE_ROW, 32'h5, OKAY);
    for (int w = 0; w < 8; w++) begin
      expected[w] = $urandom;
      write_expect(ADDR_TABLE_DATA + 12'(4 * w), expected[w], OKAY);
    end
    write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, OKAY);
    for (int w = 0; w < 8; w++)
      write_expect(ADDR_TABLE_DATA + 12'(4 * w), 32'h0, OKAY);
    write_expect(ADDR_TABLE_COMMAND, 32'h2, OKAY);
    for (int w = 0; w < 8; w++) begin
      read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== expected[w])
        fail($sformatf("TABLE_DATA word %0d reads %h after a table read, expected %h", w, value, expected[w]));
    end
    say($sformatf("table 2 row 5 of lane %0d read back into every word", lane));
  endtask

  // Hold test_mode at 1 with scan_en at 0 while the block is idle. The gate
  // check then wants every gate to pass every edge of its clock. Gated
  // registers load in every cycle of the window, so the run ends after it.
  localparam int TEST_MODE_CYCLES = 12;

  task automatic test_mode_window();
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(TEST_MODE_CYCLES);
    test_mode = 1'b0;
    wait_cycles(4);
    if (rxe_top_gate_tally::test_gates != rxe_top_gate_tally::gates)
      fail($sformatf("%0d of %0d clock gates saw test_mode at 1", rxe_top_gate_tally::test_gates,
                     rxe_top_gate_tally::gates));
    say($sformatf("%0d clock gates passed %0d clock edges with test_mode at 1", rxe_top_gate_tally::test_gates,
                  rxe_top_gate_tally::test_edges));
  endtask

  // Main sequence
  initial begin : main
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "window";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    fork
      begin
        repeat (400000)
          @(posedge clk);
        fail("watchdog after 400000 core cycles");
      end
    join_none

    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    $assertoff(0, dut);
    wait_cycles(8);
    $asserton(0, dut);
    axil_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(24);
    case (test_name)
      "malformed": test_counters("malformed");
      "parity":    test_counters("parity");
      "tags":      test_counters("tags");
      "workload":  test_counters("workload");
      "window":    test_window();
      default:     fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(20);
    if (rxe_top_gate_tally::gates == 0 || rxe_top_gate_tally::rises == 0)
      fail("no clock gate cell was found to check");
    say($sformatf("%0d clock gates checked, %0d gated clock rises", rxe_top_gate_tally::gates, rxe_top_gate_tally::rises));
    test_mode_window();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
