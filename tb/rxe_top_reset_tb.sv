// Fiesole-RXE top reset testbench

module rxe_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_top_bench_pkg::*;

  // Delays follow +period_ns, which is only known at run time
  /* verilator lint_off ZERODLY */

  // Design, clocks and the shared tasks
  rxe_top_harness harness ();

  // Note a fault and go on, so that the verdict of a step lists them all
  int flaws = 0;

  task automatic flaw(input string text);
    flaws++;
    if (flaws <= 12)
      harness.say({"fault: ", text});
  endtask

  // Case contents: rows, input beats, and the output beats of every record
  // under the old rules (side 0) and under the rewritten row (side 1)
  int           prog_table [$];
  int           prog_row [$];
  logic [255:0] prog_data [$];
  record_beat_t in_beat [$];
  int           record_start [$];
  record_beat_t out_beat [2][$];
  int           out_first [2][int];

  int           changed_table;
  int           changed_row;
  logic [255:0] old_row;
  logic [255:0] new_row;

  // Read the old rules, the records and both outputs, and find the one row
  // that the second case rewrites
  task automatic load_cases(input string old_case, input string new_case);
    int           new_table [$];
    int           new_rows [$];
    logic [255:0] new_data [$];
    int           changes = 0;

    harness.load_prog(old_case, prog_table, prog_row, prog_data);
    harness.load_prog(new_case, new_table, new_rows, new_data);
    if (new_table.size() != prog_table.size())
      harness.fail($sformatf("cases %s and %s write different rows", old_case, new_case));
    for (int i = 0; i < prog_table.size(); i++) begin
      if (new_table[i] != prog_table[i] || new_rows[i] != prog_row[i])
        harness.fail($sformatf("cases %s and %s write different rows", old_case, new_case));
      if (new_data[i] !== prog_data[i]) begin
        changes++;
        changed_table = prog_table[i];
        changed_row = prog_row[i];
        old_row = prog_data[i];
        new_row = new_data[i];
      end
    end
    if (changes != 1)
      harness.fail($sformatf("case %s differs from %s in %0d rows, expected 1", new_case, old_case, changes));

    harness.load_input(old_case, in_beat);
    foreach (in_beat[i])
      if (i == 0 || in_beat[i - 1].last)
        record_start.push_back(i);

    harness.load_output(old_case, out_beat[0], out_first[0]);
    harness.load_output(new_case, out_beat[1], out_first[1]);
    if (record_start.size() == 0 || out_first[0].num() != record_start.size()
        || out_first[1].num() != record_start.size())
      harness.fail($sformatf("cases %s and %s do not hold the same records", old_case, new_case));
    harness.say($sformatf("cases %s and %s: %0d table rows, %0d records, table %0d row %0d rewritten",
                          old_case, new_case, prog_table.size(), record_start.size(), changed_table, changed_row));
  endtask

  // Read a row back from one lane and compare every word of TABLE_DATA
  task automatic check_row(input int table_index, input int lane, input int row, input logic [255:0] expected,
                           input string what);
    logic [31:0] value;
    harness.write_expect(ADDR_TABLE_SELECT, 32'(table_index) | (32'(lane) << 4), OKAY);
    harness.write_expect(ADDR_TABLE_ROW, 32'(row), OKAY);
    harness.write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, OKAY);
    for (int w = 0; w < 8; w++) begin
      harness.read_value(ADDR_TABLE_DATA + 12'(4 * w), value);
      if (value !== expected[32*w +: 32])
        flaw($sformatf("table %0d row %0d of lane %0d reads %h in word %0d %s, expected %h",
                       table_index, row, lane, value, w, what, expected[32*w +: 32]));
    end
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

    harness.s_axil_araddr = ADDR_STATUS;
    harness.s_axil_rready = 1'b1;
    forever begin
      harness.axil_tick();
      if (ar_fire || !harness.s_axil_arvalid)
        harness.s_axil_arvalid = !poll_stop;
      if (harness.s_axil_rvalid === 1'b1) begin
        if (pending.size() == 0)
          harness.fail("read data arrives with no read under way");
        if (harness.s_axil_rresp !== OKAY || $isunknown(harness.s_axil_rdata))
          flaw($sformatf("STATUS read answered %b with %h", harness.s_axil_rresp, harness.s_axil_rdata));
        poll_edge.push_back(pending.pop_front());
        poll_value.push_back(harness.s_axil_rdata);
        ticks = 0;
      end
      if (!harness.s_axil_arvalid && pending.size() == 0)
        break;
      ar_fire = harness.s_axil_arvalid && harness.s_axil_arready === 1'b1;
      if (ar_fire)
        pending.push_back(harness.cycle + 1);
      if (++ticks > AXIL_TIMEOUT)
        harness.fail("STATUS reads get no data");
    end
    harness.axil_tick();
    harness.s_axil_rready = 1'b0;
  endtask

  // Every write transfer at the port, by edge
  longint write_edges [$];

  always @(posedge harness.axil_aclk)
    if ((harness.s_axil_awvalid && harness.s_axil_awready === 1'b1)
        || (harness.s_axil_wvalid && harness.s_axil_wready === 1'b1))
      write_edges.push_back(harness.cycle + 1);

  // Send records from a given one on, wrapping at the end of the case, at
  // full rate; note the edge at which each first beat is taken
  longint first_edge [int];
  int     records_sent = 0;
  bit     source_stop = 1'b0;

  task automatic send_records(input int first, input int count);
    int record;
    int beat;
    @(posedge harness.clk);
    #(harness.period_ns / 4.0);
    for (int r = 0; r < count && !source_stop; r++) begin
      record = (first + r) % record_start.size();
      beat = record_start[record];
      do begin
        harness.offer_beat(in_beat[beat]);
        if (beat == record_start[record])
          first_edge[int'(in_beat[beat].row)] = harness.cycle + 1;
        @(posedge harness.clk);
        #(harness.period_ns / 4.0);
      end while (!in_beat[beat++].last);
      records_sent++;
    end
    harness.rec_in_valid = 1'b0;
  endtask

  // Take every output beat and compare it with both outputs of its record;
  // a record must equal one of them as a whole
  int records_received = 0;
  int verdict [int];
  bit judge_outputs = 1'b1;

  initial begin : sink
    bit           open_record = 1'b0;
    int           row = 0;
    int           next [2];
    bit           agree [2];
    record_beat_t beat;

    forever begin
      @(negedge harness.clk);
      harness.rec_out_ready = 1'b1;
      if (harness.rec_out_valid === 1'b1 && judge_outputs) begin
        beat = {harness.rec_out_last, harness.rec_out_keep, harness.rec_out_row, harness.rec_out_match,
                harness.rec_out_error, harness.rec_out_data};
        if (!open_record) begin
          row = int'(harness.rec_out_row);
          if (!out_first[0].exists(row))
            harness.fail($sformatf("output record of row %h, which the case does not hold", harness.rec_out_row));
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
        open_record = !harness.rec_out_last;
        if (harness.rec_out_last) begin
          verdict[row] = {30'b0, agree[1], agree[0]};
          records_received++;
          if (!agree[0] && !agree[1])
            flaw($sformatf("row %h left as %0d bytes %h, match %b error %b: neither the old nor the new row's output",
                           harness.rec_out_row, $countones(harness.rec_out_keep), harness.rec_out_data,
                           harness.rec_out_match, harness.rec_out_error));
        end
      end
    end
  end

  task automatic wait_records(input int total);
    int waited = 0;
    while (records_sent < total || records_received < records_sent) begin
      @(negedge harness.clk);
      if (++waited > 20000)
        harness.fail($sformatf("%0d of %0d records came back", records_received, total));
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
    harness.write_expect(ADDR_CONTROL, 32'h0, OKAY);
    harness.wait_status(STATUS_IDLE, 1'b1, "IDLE before the rewrite");
    harness.write_row(changed_table, changed_row, old_row);
    harness.load_window(changed_table, changed_row, new_row);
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
    harness.wait_cycles(8);

    // Start the command and cut it
    harness.write_send(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hf);
    command_edge = harness.cycle + 1;
    @(negedge harness.clk);
    harness.s_axil_awvalid = 1'b0;
    harness.s_axil_wvalid = 1'b0;
    repeat (offset)
      @(negedge harness.clk);
    harness.axil_aresetn = 1'b0;
    fall_edge = harness.cycle;
    poll_stop = 1'b0;

    // Offer from the third edge of axil_aclk on, when the readies are low
    fork
      begin
        harness.wait_cycles(hold);
        harness.axil_aresetn = 1'b1;
      end
      begin
        repeat (3)
          harness.axil_tick();
        fork
          poll_status();
        join_none
        harness.write_expect(ADDR_CONTROL, 32'h1, OKAY);
        control_edge = write_edges[write_edges.size() - 1];
        control_done = 1'b1;
      end
      begin
        repeat (3)
          harness.axil_tick();
        while (!control_done || busy_clear < 0) begin
          @(negedge harness.clk);
          judge_reads();
          if (harness.cycle > fall_edge + 4000)
            harness.fail("TABLE_BUSY never reads 0 after the AXI4-Lite reset");
        end
        poll_stop = 1'b1;
        wait (harness.s_axil_rready === 1'b0);
        judge_reads();
      end
    join
    wait_records(sent_before + RECORDS_PER_PASS);
    if (busy_last < 0)
      harness.fail($sformatf("TABLE_BUSY never read 1 after the AXI4-Lite reset (%s): %s", where,
                             "the command ended before the port opened"));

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
      harness.fail($sformatf("%0d records sent and %0d received, expected %0d", records_sent - sent_before,
                             records_received - received_before, RECORDS_PER_PASS));
    harness.say($sformatf("%s: CONTROL taken at cycle %0d, TABLE_BUSY last 1 at %0d, first record at %0d; records old %0d, new %0d, either %0d, neither %0d",
                          where, control_edge - command_edge, busy_last - command_edge, first_taken - command_edge,
                          old_count, new_count, both_count, neither_count));

    // Check the row in the first and the last lane
    harness.write_expect(ADDR_CONTROL, 32'h0, OKAY);
    harness.wait_status(STATUS_IDLE, 1'b1, "IDLE after the rewrite");
    check_row(changed_table, 0, changed_row, new_row, "after the rewrite");
    check_row(changed_table, 15, changed_row, new_row, "after the rewrite");
    if (flaws > 0)
      harness.fail($sformatf("%0d faults with the %s", flaws, where));
  endtask

  task automatic test_table_reset(input string new_case);
    int offsets [$];
    int holds [$];
    int offset;
    int hold;
    int passes = 0;

    load_cases("rewrite_old", new_case);
    harness.program_tables(prog_table, prog_row, prog_data, 1'b0);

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
    harness.say($sformatf("%0d rewrites of table %0d row %0d cut by the AXI4-Lite reset, %0d records",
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
    harness.wait_cycles(24 + hold % 5);

    // Fall once a read has found records in the block
    while (traffic && (poll_value.size() == first || poll_value[poll_value.size() - 1][STATUS_IDLE] !== 1'b0)) begin
      @(negedge harness.clk);
      if (++waited > 2000)
        harness.fail("no STATUS read finds records in the block");
    end
    harness.wait_cycles(hold % 4);
    harness.rst_n = 1'b0;
    fall_edge = harness.cycle;
    harness.wait_cycles(hold);
    harness.rst_n = 1'b1;
    harness.wait_cycles(40);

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
      harness.fail($sformatf("only %0d STATUS reads around %s", poll_value.size() - first, where));
    if (seen == 0)
      flaw($sformatf("no STATUS read shows CORE_RESET in %s", where));
    if (seen > 0 && phase != 2)
      flaw($sformatf("CORE_RESET does not read 0 again after %s", where));
    if (flaws > 0)
      harness.fail($sformatf("%0d faults with %s", flaws, where));
    harness.say($sformatf("%s: %0d STATUS reads, %0d of them 0x3", where, poll_value.size() - first, seen));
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
    harness.write_expect(ADDR_CONTROL, 32'h1, OKAY);
    fork
      send_records(0, 100000);
    join_none
    for (int hold = 6; hold <= 36; hold += 2)
      core_reset_window(hold, 1'b1);
    source_stop = 1'b1;
    poll_stop = 1'b1;
    wait (harness.s_axil_rready === 1'b0);
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", harness.test_name))
      harness.test_name = "class_map_reset";
    harness.start(200000);
    case (harness.test_name)
      "class_map_reset":   test_table_reset("rewrite_class");
      "rules_reset":       test_table_reset("rewrite_rules");
      "core_reset_status": test_core_reset_status();
      default:             harness.fail($sformatf("no run named %s", harness.test_name));
    endcase
    harness.wait_cycles(20);
    harness.pass();
  end

endmodule
