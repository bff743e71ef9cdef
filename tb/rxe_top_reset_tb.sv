// Fiesole-RXE top reset testbench

module rxe_top_reset_tb;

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

  localparam logic [1:0] OKAY = 2'b00;

  localparam int STATUS_IDLE       = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_TABLE_BUSY = 2;

  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ  = 2;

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

  // Scan, held in function mode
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

  // Count rising edges of clk. A transfer decided at a falling edge moves at
  // edge cycle + 1, and a process woken by a rising edge also sees cycle + 1
  // as the number of that edge.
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

  // Note a fault and go on, so that the verdict of a step lists them all
  int flaws = 0;

  task automatic flaw(input string text);
    flaws++;
    if (flaws <= 12)
      say({"fault: ", text});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Case contents: rows, input beats, and the output beats of every record
  // under the old rules (side 0) and under the rewritten row (side 1)
  int           prog_table [$];
  int           prog_row [$];
  logic [255:0] prog_data [$];
  logic         in_last [$];
  logic [15:0]  in_keep [$];
  logic [15:0]  in_row [$];
  logic [127:0] in_data [$];
  int           record_start [$];
  logic [162:0] out_beat [2][$];
  int           out_first [2][int];

  int           changed_table;
  int           changed_row;
  logic [255:0] old_row;
  logic [255:0] new_row;

  task automatic open_file(input string case_name, input string file, output int fd);
    fd = $fopen({case_root, "/", case_name, "/", file}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s/%s/%s", case_root, case_name, file));
  endtask

  task automatic load_prog(input string case_name, output int tables [$], output int rows [$],
                           output logic [255:0] data [$]);
    int           fd;
    logic [1:0]   table_index;
    logic [7:0]   row;
    logic [255:0] wide;

    open_file(case_name, "prog.txt", fd);
    while ($fscanf(fd, "%h %h %h", table_index, row, wide) == 3) begin
      tables.push_back(int'(table_index));
      rows.push_back(int'(row));
      data.push_back(wide);
    end
    $fclose(fd);
  endtask

  task automatic load_output(input string case_name, input int side);
    int           fd;
    logic [3:0]   last;
    logic [15:0]  keep;
    logic [15:0]  row;
    logic [3:0]   match;
    logic [3:0]   error;
    logic [127:0] data;

    open_file(case_name, "out.txt", fd);
    while ($fscanf(fd, "%h %h %h %h %h %h", last, keep, row, match, error, data) == 6) begin
      if (out_beat[side].size() == 0 || out_beat[side][out_beat[side].size() - 1][162])
        out_first[side][int'(row)] = out_beat[side].size();
      out_beat[side].push_back({last[0], keep, row, match[0], error[0], data});
    end
    $fclose(fd);
  endtask

  // Read the old rules, the records and both outputs, and find the one row
  // that the second case rewrites
  task automatic load_cases(input string old_case, input string new_case);
    int           fd;
    logic [3:0]   last;
    logic [15:0]  keep;
    logic [15:0]  row;
    logic [127:0] data;
    int           new_table [$];
    int           new_rows [$];
    logic [255:0] new_data [$];
    int           changes = 0;

    load_prog(old_case, prog_table, prog_row, prog_data);
    load_prog(new_case, new_table, new_rows, new_data);
    if (new_table.size() != prog_table.size())
      fail($sformatf("cases %s and %s write different rows", old_case, new_case));
    for (int i = 0; i < prog_table.size(); i++) begin
      if (new_table[i] != prog_table[i] || new_rows[i] != prog_row[i])
        fail($sformatf("cases %s and %s write different rows", old_case, new_case));
      if (new_data[i] !== prog_data[i]) begin
        changes++;
        changed_table = prog_table[i];
        changed_row = prog_row[i];
        old_row = prog_data[i];
        new_row = new_data[i];
      end
    end
    if (changes != 1)
      fail($sformatf("case %s differs from %s in %0d rows, expected 1", new_case, old_case, changes));

    open_file(old_case, "in.txt", fd);
    while ($fscanf(fd, "%h %h %h %h", last, keep, row, data) == 4) begin
      if (in_last.size() == 0 || in_last[in_last.size() - 1])
        record_start.push_back(in_last.size());
      in_last.push_back(last[0]);
      in_keep.push_back(keep);
      in_row.push_back(row);
      in_data.push_back(data);
    end
    $fclose(fd);

    load_output(old_case, 0);
    load_output(new_case, 1);
    if (record_start.size() == 0 || out_first[0].num() != record_start.size()
        || out_first[1].num() != record_start.size())
      fail($sformatf("cases %s and %s do not hold the same records", old_case, new_case));
    say($sformatf("cases %s and %s: %0d table rows, %0d records, table %0d row %0d rewritten",
                  old_case, new_case, prog_table.size(), record_start.size(), changed_table, changed_row));
  endtask

  // AXI4-Lite master, driven just before each rising edge of axil_aclk
  localparam int AXIL_TIMEOUT = 4000;

  task automatic axil_tick();
    do
      @(negedge clk);
    while (axil_aclk !== 1'b0);
  endtask

  // Offer address and data together, and return at the tick that decides
  // the later transfer, with that channel's valid still high
  task automatic write_send(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int ticks = 0;
    bit aw_wait = 1'b1;
    bit w_wait = 1'b1;

    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    forever begin
      axil_tick();
      s_axil_awvalid = aw_wait;
      s_axil_wvalid = w_wait;
      aw_wait = aw_wait && s_axil_awready !== 1'b1;
      w_wait = w_wait && s_axil_wready !== 1'b1;
      if (!aw_wait && !w_wait)
        return;
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("write to %h is not accepted", addr));
    end
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    int ticks = 0;

    write_send(addr, data, strb);
    axil_tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // Take the response
    s_axil_bready = 1'b1;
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

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axil_write(addr, data, 4'hf, resp);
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

  function automatic int row_words(input int table_index);
    return (table_index == 0) ? 1 : (table_index == 1) ? 4 : 8;
  endfunction

  task automatic load_window(input int table_index, input int row, input logic [255:0] data);
    write_expect(ADDR_TABLE_SELECT, 32'(table_index), OKAY);
    write_expect(ADDR_TABLE_ROW, 32'(row), OKAY);
    for (int w = 0; w < row_words(table_index); w++)
      write_expect(ADDR_TABLE_DATA + 12'(4 * w), data[32*w +: 32], OKAY);
  endtask

  task automatic write_row(input int table_index, input int row, input logic [255:0] data);
    load_window(table_index, row, data);
    write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, OKAY);
  endtask

  // Read a row back from one lane and compare every word of TABLE_DATA
  task automatic check_row(input int table_index, input int lane, input int row, input logic [255:0] expected,
                           input string what);
    logic [31:0] value;
    write_expect(ADDR_TABLE_SELECT, 32'(table_index) | (32'(lane) << 4), OKAY);
    write_expect(ADDR_TABLE_ROW, 32'(row), OKAY);
    write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, OKAY);
    for (int w = 0; w < 8; w++) begin
      read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== expected[32*w +: 32])
        flaw($sformatf("table %0d row %0d of lane %0d reads %h in word %0d %s, expected %h",
                       table_index, row, lane, value, w, what, expected[32*w +: 32]));
    end
  endtask

  task automatic program_tables();
    write_expect(ADDR_CONTROL, 32'h0, OKAY);
    wait_status(STATUS_IDLE, 1'b1, "IDLE");
    for (int i = 0; i < prog_table.size(); i++)
      write_row(prog_table[i], prog_row[i], prog_data[i]);
    say($sformatf("programmed %0d table rows", prog_table.size()));
  endtask

  // STATUS in every read slot: the address is offered in every cycle and
  // the data taken at once, until poll_stop and the last read is answered.
  // Each read is kept with the edge of its address transfer.
  bit          poll_stop = 1'b0;
  longint      poll_edge [$];
  logic [31:0] poll_value [$];

  task automatic poll_status();
    longint pending [$];
    bit     ar_fire = 1'b0;
    int     ticks = 0;

    s_axil_araddr = ADDR_STATUS;
    s_axil_rready = 1'b1;
    forever begin
      axil_tick();
      if (ar_fire || !s_axil_arvalid)
        s_axil_arvalid = !poll_stop;
      if (s_axil_rvalid === 1'b1) begin
        if (pending.size() == 0)
          fail("read data arrives with no read under way");
        if (s_axil_rresp !== OKAY || $isunknown(s_axil_rdata))
          flaw($sformatf("STATUS read answered %b with %h", s_axil_rresp, s_axil_rdata));
        poll_edge.push_back(pending.pop_front());
        poll_value.push_back(s_axil_rdata);
        ticks = 0;
      end
      if (!s_axil_arvalid && pending.size() == 0)
        break;
      ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      if (ar_fire)
        pending.push_back(cycle + 1);
      if (++ticks > AXIL_TIMEOUT)
        fail("STATUS reads get no data");
    end
    axil_tick();
    s_axil_rready = 1'b0;
  endtask

  // Every write transfer at the port, by edge
  longint write_edges [$];

  always @(posedge axil_aclk)
    if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1))
      write_edges.push_back(cycle + 1);

  // Send records from a given one on, wrapping at the end of the case, at
  // full rate; note the edge at which each first beat is taken
  longint first_edge [int];
  int     records_sent = 0;
  bit     source_stop = 1'b0;

  task automatic send_records(input int first, input int count);
    int record;
    int beat;
    @(posedge clk);
    #(period_ns / 4.0);
    for (int r = 0; r < count && !source_stop; r++) begin
      record = (first + r) % record_start.size();
      beat = record_start[record];
      do begin
        rec_in_valid = 1'b1;
        rec_in_data = in_data[beat];
        rec_in_keep = in_keep[beat];
        rec_in_last = in_last[beat];
        rec_in_row = in_row[beat];
        do
          @(negedge clk);
        while (rec_in_ready !== 1'b1);
        if (beat == record_start[record])
          first_edge[int'(in_row[beat])] = cycle + 1;
        @(posedge clk);
        #(period_ns / 4.0);
      end while (!in_last[beat++]);
      records_sent++;
    end
    rec_in_valid = 1'b0;
  endtask

  // Take every output beat and compare it with both outputs of its record;
  // a record must equal one of them as a whole
  int records_received = 0;
  int verdict [int];
  bit judge_outputs = 1'b1;

  initial begin : sink
    bit          open_record = 1'b0;
    int          row = 0;
    int          next [2];
    bit          agree [2];
    logic [162:0] beat;

    forever begin
      @(negedge clk);
      rec_out_ready = 1'b1;
      if (rec_out_valid === 1'b1 && judge_outputs) begin
        beat = {rec_out_last, rec_out_keep, rec_out_row, rec_out_match, rec_out_error, rec_out_data};
        if (!open_record) begin
          row = int'(rec_out_row);
          if (!out_first[0].exists(row))
            fail($sformatf("output record of row %h, which the case does not hold", rec_out_row));
          for (int side = 0; side < 2; side++) begin
            next[side] = out_first[side][row];
            agree[side] = 1'b1;
          end
        end
        for (int side = 0; side < 2; side++) begin
          if (next[side] >= out_beat[side].size() || beat !== out_beat[side][next[side]])
            agree[side] = 1'b0;
          next[side]++;
        end
        open_record = !rec_out_last;
        if (rec_out_last) begin
          verdict[row] = {30'b0, agree[1], agree[0]};
          records_received++;
          if (!agree[0] && !agree[1])
            flaw($sformatf("row %h left as %0d bytes %h, match %b error %b: neither the old nor the new row's output",
                           rec_out_row, $countones(rec_out_keep), rec_out_data, rec_out_match, rec_out_error));
        end
      end
    end
  end

  task automatic wait_records(input int total);
    int waited = 0;
    while (records_sent < total || records_received < records_sent) begin
      @(negedge clk);
      if (++waited > 20000)
        fail($sformatf("%0d of %0d records came back", records_received, total));
    end
  endtask

  // Runs

  localparam int RECORDS_PER_PASS = 40;

  // State of one rewrite, by edge of clk
  longint command_edge;
  longint busy_last;
  longint busy_clear;
  int     reads_judged;
  int     writes_judged;
  bit     beat_judged [int];

  // Judge the STATUS reads that have arrived. A read that returns
  // TABLE_BUSY 1 shows that the command still ran when its address moved,
  // since TABLE_BUSY falls only once, so no write and no first beat may have
  // been taken at or before that edge.
  task automatic judge_reads();
    int     early;
    longint earliest;

    for (; reads_judged < poll_value.size(); reads_judged++) begin
      if (!poll_value[reads_judged][STATUS_TABLE_BUSY]) begin
        if (busy_clear < 0)
          busy_clear = poll_edge[reads_judged];
        continue;
      end
      if (busy_clear >= 0)
        flaw($sformatf("TABLE_BUSY reads 1 again at cycle %0d", poll_edge[reads_judged] - command_edge));
      busy_last = poll_edge[reads_judged];
      for (; writes_judged < write_edges.size() && write_edges[writes_judged] <= busy_last; writes_judged++)
        if (write_edges[writes_judged] > command_edge)
          flaw($sformatf("write transfer at cycle %0d after the command, and TABLE_BUSY reads 1 at cycle %0d",
                         write_edges[writes_judged] - command_edge, busy_last - command_edge));
      early = 0;
      earliest = busy_last;
      foreach (first_edge[row])
        if (first_edge[row] <= busy_last && !beat_judged.exists(row)) begin
          beat_judged[row] = 1'b1;
          early++;
          if (first_edge[row] < earliest)
            earliest = first_edge[row];
        end
      if (early > 0)
        flaw($sformatf("%0d first beats taken from cycle %0d after the command on, and TABLE_BUSY reads 1 at cycle %0d",
                       early, earliest - command_edge, busy_last - command_edge));
    end
  endtask

  // Rewrite one row while records wait at the input with ENABLE at 0, and
  // cut the command with an AXI4-Lite reset a given number of core cycles
  // after its later transfer. A CONTROL write of 1 and STATUS reads are
  // offered through the reset. Every record must leave as under the old or
  // the new row, and as under the new row once TABLE_BUSY has read 0.
  task automatic reset_during_write(input int offset, input int hold, input int first_record);
    longint fall_edge;
    longint control_edge = -1;
    bit     control_done = 1'b0;
    int     sent_before;
    int     received_before;
    int     old_count = 0;
    int     new_count = 0;
    int     both_count = 0;
    int     neither_count = 0;
    longint first_taken = -1;
    string  where;

    where = $sformatf("reset %0d cycles after the command for %0d cycles", offset, hold);
    flaws = 0;
    write_expect(ADDR_CONTROL, 32'h0, OKAY);
    wait_status(STATUS_IDLE, 1'b1, "IDLE before the rewrite");
    write_row(changed_table, changed_row, old_row);
    load_window(changed_table, changed_row, new_row);
    poll_edge.delete();
    poll_value.delete();
    write_edges.delete();
    first_edge.delete();
    beat_judged.delete();
    verdict.delete();
    busy_last = -1;
    busy_clear = -1;
    reads_judged = 0;
    writes_judged = 0;
    sent_before = records_sent;
    received_before = records_received;

    // Let the records wait at the input
    fork
      send_records(first_record, RECORDS_PER_PASS);
    join_none
    wait_cycles(8);

    // Start the command and cut it
    write_send(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hf);
    command_edge = cycle + 1;
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (offset)
      @(negedge clk);
    axil_aresetn = 1'b0;
    fall_edge = cycle;
    poll_stop = 1'b0;

    // Offer from the third edge of axil_aclk on, when the readies are low
    fork
      begin
        wait_cycles(hold);
        axil_aresetn = 1'b1;
      end
      begin
        repeat (3)
          axil_tick();
        fork
          poll_status();
        join_none
        write_expect(ADDR_CONTROL, 32'h1, OKAY);
        control_edge = write_edges[write_edges.size() - 1];
        control_done = 1'b1;
      end
      begin
        repeat (3)
          axil_tick();
        while (!control_done || busy_clear < 0) begin
          @(negedge clk);
          judge_reads();
          if (cycle > fall_edge + 4000)
            fail("TABLE_BUSY never reads 0 after the AXI4-Lite reset");
        end
        poll_stop = 1'b1;
        wait (s_axil_rready === 1'b0);
        judge_reads();
      end
    join
    wait_records(sent_before + RECORDS_PER_PASS);
    if (busy_last < 0)
      fail($sformatf("TABLE_BUSY never read 1 after the AXI4-Lite reset (%s): the command ended before the port opened",
                     where));

    // Judge the records
    foreach (verdict[row]) begin
      case (verdict[row])
        1: old_count++;
        2: new_count++;
        3: both_count++;
        default: neither_count++;
      endcase
      if (!verdict[row][1] && first_edge.exists(row) && first_edge[row] > busy_clear + 2)
        flaw($sformatf("row %h, taken at cycle %0d after the command ended, left as under the old row",
                       row, first_edge[row] - command_edge));
    end
    foreach (first_edge[row])
      if (first_taken < 0 || first_edge[row] < first_taken)
        first_taken = first_edge[row];
    if (records_sent - sent_before != RECORDS_PER_PASS || records_received - received_before != RECORDS_PER_PASS)
      fail($sformatf("%0d records sent and %0d received, expected %0d", records_sent - sent_before,
                     records_received - received_before, RECORDS_PER_PASS));
    say($sformatf("%s: CONTROL taken at cycle %0d, TABLE_BUSY last 1 at %0d, first record at %0d; records old %0d, new %0d, either %0d, neither %0d",
                  where, control_edge - command_edge, busy_last - command_edge, first_taken - command_edge,
                  old_count, new_count, both_count, neither_count));

    // Check the row in the first and the last lane
    write_expect(ADDR_CONTROL, 32'h0, OKAY);
    wait_status(STATUS_IDLE, 1'b1, "IDLE after the rewrite");
    check_row(changed_table, 0, changed_row, new_row, "after the rewrite");
    check_row(changed_table, 15, changed_row, new_row, "after the rewrite");
    if (flaws > 0)
      fail($sformatf("%0d faults with the %s", flaws, where));
  endtask

  task automatic test_table_reset(input string new_case);
    int offsets [$];
    int holds [$];
    int offset;
    int hold;
    int passes = 0;

    load_cases("rewrite_old", new_case);
    program_tables();

    // Every offset with every length, unless a plusarg picks one
    for (int o = 0; o <= 7; o++)
      offsets.push_back(o);
    for (int h = 8; h <= 13; h++)
      holds.push_back(h);
    if ($value$plusargs("offset=%d", offset)) begin
      offsets.delete();
      offsets.push_back(offset);
    end
    if ($value$plusargs("hold=%d", hold)) begin
      holds.delete();
      holds.push_back(hold);
    end
    foreach (offsets[o])
      foreach (holds[h]) begin
        reset_during_write(offsets[o], holds[h], passes * RECORDS_PER_PASS);
        passes++;
      end
    say($sformatf("%0d rewrites of table %0d row %0d cut by the AXI4-Lite reset, %0d records",
                  passes, changed_table, changed_row, records_received));
  endtask

  // Hold rst_n low for a number of core cycles with STATUS read in every
  // read slot, and judge the reads from before the fall to 40 cycles after
  // the release. A read that shows CORE_RESET must read 0x3, and the others
  // 0x1, or also 0x0 with records flowing.
  task automatic core_reset_window(input int hold, input bit traffic);
    int          first;
    int          phase = 0;
    int          seen = 0;
    int          waited = 0;
    longint      fall_edge;
    logic [31:0] value;
    string       where;

    where = $sformatf("a core reset of %0d cycles", hold);
    if (traffic)
      where = {where, " with records in the block"};
    flaws = 0;
    first = poll_value.size();
    wait_cycles(24 + hold % 5);

    // Fall once a read has found records in the block
    while (traffic && (poll_value.size() == first || poll_value[poll_value.size() - 1][STATUS_IDLE] !== 1'b0)) begin
      @(negedge clk);
      if (++waited > 2000)
        fail("no STATUS read finds records in the block");
    end
    wait_cycles(hold % 4);
    rst_n = 1'b0;
    fall_edge = cycle;
    wait_cycles(hold);
    rst_n = 1'b1;
    wait_cycles(40);

    // Phase 0 before CORE_RESET, 1 while it reads 1, 2 after
    for (int i = first; i < poll_value.size(); i++) begin
      value = poll_value[i];
      if (value[STATUS_CORE_RESET]) begin
        if (value !== 32'h3)
          flaw($sformatf("STATUS reads %h at cycle %0d of %s", value, poll_edge[i] - fall_edge, where));
        if (phase == 2)
          flaw($sformatf("CORE_RESET reads 1 again at cycle %0d", poll_edge[i] - fall_edge));
        phase = 1;
        seen++;
      end else begin
        if (value !== 32'h1 && !(traffic && value === 32'h0))
          flaw($sformatf("STATUS reads %h at cycle %0d of %s", value, poll_edge[i] - fall_edge, where));
        if (phase == 1)
          phase = 2;
      end
    end
    if (poll_value.size() - first < 8)
      fail($sformatf("only %0d STATUS reads around %s", poll_value.size() - first, where));
    if (seen == 0)
      flaw($sformatf("no STATUS read shows CORE_RESET in %s", where));
    if (seen > 0 && phase != 2)
      flaw($sformatf("CORE_RESET does not read 0 again after %s", where));
    if (flaws > 0)
      fail($sformatf("%0d faults with %s", flaws, where));
    say($sformatf("%s: %0d STATUS reads, %0d of them 0x3", where, poll_value.size() - first, seen));
  endtask

  // Core resets of every length from 6 to 36 core cycles with no record in
  // the block, then of every other length with records flowing, whose
  // outputs are not judged since the reset drops them
  task automatic test_core_reset_status();
    fork
      poll_status();
    join_none
    for (int hold = 6; hold <= 36; hold++)
      core_reset_window(hold, 1'b0);

    load_cases("rewrite_old", "rewrite_class");
    judge_outputs = 1'b0;
    write_expect(ADDR_CONTROL, 32'h1, OKAY);
    fork
      send_records(0, 100000);
    join_none
    for (int hold = 6; hold <= 36; hold += 2)
      core_reset_window(hold, 1'b1);
    source_stop = 1'b1;
    poll_stop = 1'b1;
    wait (s_axil_rready === 1'b0);
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "class_map_reset";
    fork
      begin
        repeat (200000)
          @(posedge clk);
        fail("watchdog after 200000 core cycles");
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
      "class_map_reset":   test_table_reset("rewrite_class");
      "rules_reset":       test_table_reset("rewrite_rules");
      "core_reset_status": test_core_reset_status();
      default:             fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(20);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
