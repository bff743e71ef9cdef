// Fiesole-RXE top-level testbench

module rxe_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Delays follow +period_ns, which is only known at run time
  /* verilator lint_off ZERODLY */

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_TABLE_SELECT  = 12'h010;
  localparam logic [11:0] ADDR_TABLE_ROW     = 12'h014;
  localparam logic [11:0] ADDR_TABLE_COMMAND = 12'h018;
  localparam logic [11:0] ADDR_TABLE_DATA    = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS      = 12'h040;
  localparam logic [31:0] ID_VALUE           = 32'h52584531;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_IDLE       = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_TABLE_BUSY = 2;

  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ  = 2;

  localparam int COUNTER_COUNT = 6;
  localparam string COUNTER_NAME [COUNTER_COUNT] = '{"RECORDS_IN", "RECORDS_OUT", "MATCHES",
                                                     "PARITY_ERRORS", "TRUNCATED", "BAD_KEEP"};

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LOW    = 2;
  localparam int SINK_TIMED  = 3;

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

  // Case contents
  int           prog_table [$];
  int           prog_row [$];
  logic [255:0] prog_data [$];

  logic         in_last [$];
  logic [15:0]  in_keep [$];
  logic [15:0]  in_row [$];
  logic [127:0] in_data [$];
  int           beat_record [$];

  logic         out_last [$];
  logic [15:0]  out_keep [$];
  logic [15:0]  out_row [$];
  logic         out_match [$];
  logic         out_error [$];
  logic [127:0] out_data [$];

  string        case_name = "";
  int           record_count = 0;
  int           rec_first [$];
  int           rec_beat_count [$];
  int           rec_bytes [$];
  bit           rec_truncated [$];
  bit           rec_bad_keep [$];
  int           exp_first [$];
  int           exp_beat_count [$];
  int           record_of_row [int];
  logic [31:0]  case_counters [COUNTER_COUNT];

  // Source position and controls
  int  src_pos = 0;
  int  src_limit = 0;
  int  src_gap_pct = 0;
  bit  src_fire = 1'b0;
  bit  src_abandon = 1'b0;
  bit  src_forbid_first = 1'b0;
  int  src_stop = -1;
  int  src_first_beats = 0;
  longint src_take_cycle = 0;
  bit  command_issued = 1'b0;

  // Progress of each record
  int           rec_state [$];
  bit           rec_received [$];
  bit           rec_dropped [$];
  bit           rec_counted [$];
  longint       rec_first_cycle [$];
  longint       rec_last_cycle [$];
  longint       rec_sent_cycle [$];
  int           records_received = 0;

  function automatic int keep_width(input logic [15:0] keep);
    int width = 0;
    for (int b = 0; b < 16; b++)
      if (keep[b])
        width = b + 1;
    return width;
  endfunction

  function automatic bit keep_contiguous(input logic [15:0] keep);
    return (keep & (keep + 16'd1)) == 16'd0;
  endfunction

  task automatic open_file(input string name, output int fd);
    string path = {case_root, "/", case_name, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_case(input string name);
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
    bit           found;
    logic [31:0]  derived [COUNTER_COUNT];

    // Stop the source before its beats are replaced
    if (rec_in_valid)
      fail($sformatf("case %s is loaded while the source still sends", name));
    src_limit = 0;
    src_pos = 0;
    case_name = name;
    prog_table.delete();
    prog_row.delete();
    prog_data.delete();
    in_last.delete();
    in_keep.delete();
    in_row.delete();
    in_data.delete();
    beat_record.delete();
    out_last.delete();
    out_keep.delete();
    out_row.delete();
    out_match.delete();
    out_error.delete();
    out_data.delete();
    rec_first.delete();
    rec_beat_count.delete();
    rec_bytes.delete();
    rec_truncated.delete();
    rec_bad_keep.delete();
    exp_first.delete();
    exp_beat_count.delete();
    record_of_row.delete();
    rec_state.delete();
    rec_received.delete();
    rec_dropped.delete();
    rec_counted.delete();
    rec_first_cycle.delete();
    rec_last_cycle.delete();
    rec_sent_cycle.delete();
    records_received = 0;

    // Read table rows
    open_file("prog.txt", fd);
    while ($fscanf(fd, "%h %h %h", table_index, row, wide) == 3) begin
      prog_table.push_back(int'(table_index));
      prog_row.push_back(int'(row));
      prog_data.push_back(wide);
    end
    $fclose(fd);

    // Read input beats and split them into records
    open_file("in.txt", fd);
    while ($fscanf(fd, "%h %h %h %h", last, keep, row16, data) == 4) begin
      if (in_last.size() == 0 || in_last[in_last.size() - 1]) begin
        rec_first.push_back(in_last.size());
        rec_beat_count.push_back(0);
        rec_bytes.push_back(0);
        rec_bad_keep.push_back(1'b0);
      end
      record_count = rec_first.size();
      rec_beat_count[record_count - 1]++;
      if (!last[0] && keep != 16'hffff)
        rec_bad_keep[record_count - 1] = 1'b1;
      if (last[0] && !keep_contiguous(keep))
        rec_bad_keep[record_count - 1] = 1'b1;
      rec_bytes[record_count - 1] += last[0] ? keep_width(keep) : 16;
      in_last.push_back(last[0]);
      in_keep.push_back(keep);
      in_row.push_back(row16);
      in_data.push_back(data);
      beat_record.push_back(record_count - 1);
    end
    $fclose(fd);
    record_count = rec_first.size();
    if (record_count == 0 || !in_last[in_last.size() - 1])
      fail($sformatf("case %s has no records or ends inside a record", name));

    // Read expected output beats
    open_file("out.txt", fd);
    while ($fscanf(fd, "%h %h %h %h %h %h", last, keep, row16, match, error, data) == 6) begin
      if (out_last.size() == 0 || out_last[out_last.size() - 1]) begin
        exp_first.push_back(out_last.size());
        exp_beat_count.push_back(0);
      end
      exp_beat_count[exp_first.size() - 1]++;
      out_last.push_back(last[0]);
      out_keep.push_back(keep);
      out_row.push_back(row16);
      out_match.push_back(match[0]);
      out_error.push_back(error[0]);
      out_data.push_back(data);
    end
    $fclose(fd);

    // Read expected counters
    for (int c = 0; c < COUNTER_COUNT; c++)
      case_counters[c] = 'x;
    open_file("counters.txt", fd);
    while ($fscanf(fd, "%s %h", counter, value) == 2) begin
      found = 1'b0;
      for (int c = 0; c < COUNTER_COUNT; c++)
        if (counter == COUNTER_NAME[c]) begin
          case_counters[c] = value;
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("counters.txt of %s names an unknown counter %s", name, counter));
    end
    $fclose(fd);

    // Check that the files agree with each other
    if (exp_first.size() != record_count)
      fail($sformatf("case %s has %0d input records and %0d output records", name, record_count, exp_first.size()));
    for (int r = 0; r < record_count; r++) begin
      row16 = in_row[rec_first[r]];
      if (record_of_row.exists(int'(row16)))
        fail($sformatf("case %s uses row %h twice", name, row16));
      record_of_row[int'(row16)] = r;
      if (out_row[exp_first[r]] != row16)
        fail($sformatf("case %s lists output record %0d with row %h, not %h", name, r, out_row[exp_first[r]], row16));
      rec_truncated.push_back(rec_beat_count[r] > 1 && 16 * (rec_beat_count[r] - 1) + keep_width(in_keep[rec_first[r] + rec_beat_count[r] - 1]) > 256);
      rec_state.push_back(0);
      rec_received.push_back(1'b0);
      rec_dropped.push_back(1'b0);
      rec_counted.push_back(1'b0);
      rec_first_cycle.push_back(0);
      rec_last_cycle.push_back(0);
      rec_sent_cycle.push_back(0);
    end

    // Count the records by the malformed-input rules and compare with the case's own count
    for (int r = 0; r < record_count; r++)
      rec_counted[r] = 1'b1;
    derive_counters(derived);
    for (int r = 0; r < record_count; r++)
      rec_counted[r] = 1'b0;
    for (int c = 0; c < COUNTER_COUNT; c++)
      if (derived[c] !== case_counters[c])
        fail($sformatf("case %s gives %s %h, but its records give %h", name, COUNTER_NAME[c], case_counters[c], derived[c]));

    say($sformatf("case %s: %0d table rows, %0d records, %0d input beats, %0d output beats",
                  name, prog_table.size(), record_count, in_last.size(), out_last.size()));
  endtask

  // Expected counters over the records counted since the last core reset
  task automatic derive_counters(output logic [31:0] counters [COUNTER_COUNT]);
    for (int c = 0; c < COUNTER_COUNT; c++)
      counters[c] = '0;
    for (int r = 0; r < record_count; r++)
      if (rec_counted[r]) begin
        counters[0]++;
        counters[1]++;
        counters[2] += out_match[exp_first[r]];
        counters[3] += out_error[exp_first[r]];
        counters[4] += rec_truncated[r];
        counters[5] += rec_bad_keep[r];
      end
  endtask

  // Record source

  function automatic int src_limit_beat();
    return (src_limit >= record_count) ? in_last.size() : rec_first[src_limit];
  endfunction

  function automatic bit src_mid_record();
    return src_pos < in_last.size() && src_pos != rec_first[beat_record[src_pos]];
  endfunction

  initial begin : source
    int  record;
    bit  hold;
    forever begin
      @(negedge clk);
      hold = rec_in_valid && !src_fire;

      // Account for the beat taken at the last edge
      if (src_fire) begin
        record = beat_record[src_pos];
        if (src_pos == rec_first[record]) begin
          if (src_forbid_first)
            fail($sformatf("first beat of row %h accepted while ENABLE is 0", in_row[src_pos]));
          rec_state[record] = 1;
          rec_counted[record] = 1'b1;
          rec_first_cycle[record] = cycle;
          src_first_beats++;
        end
        if (in_last[src_pos]) begin
          rec_state[record] = 2;
          rec_last_cycle[record] = cycle;
        end
        src_pos++;
        src_fire = 1'b0;
        src_take_cycle = cycle;
      end

      // Drop the rest of a record cut by the core reset
      if (src_abandon) begin
        if (src_mid_record())
          src_pos = rec_first[beat_record[src_pos]] + rec_beat_count[beat_record[src_pos]];
        src_abandon = 1'b0;
        hold = 1'b0;
      end

      // Present the next beat, or hold the one not yet taken
      if (!hold) begin
        if (src_pos < src_limit_beat() && src_pos != src_stop &&
            (src_gap_pct == 0 || $urandom_range(99) >= src_gap_pct)) begin
          rec_in_valid = 1'b1;
          rec_in_data = in_data[src_pos];
          rec_in_keep = in_keep[src_pos];
          rec_in_last = in_last[src_pos];
          rec_in_row = in_row[src_pos];
        end else begin
          rec_in_valid = 1'b0;
        end
      end
      if (stream_checks && $isunknown(rec_in_ready))
        fail("rec_in_ready is unknown");
      src_fire = rec_in_valid && rec_in_ready === 1'b1;
    end
  end

  // Record sink and scoreboard
  int           sink_mode = SINK_ALWAYS;
  int           sink_ready_pct = 100;
  longint       sink_release_cycle = -1;
  bit           sink_abandon = 1'b0;
  bit           stream_checks = 1'b0;
  bit           open_record = 1'b0;
  int           open_index = 0;
  int           open_beat = 0;
  bit           stalled = 1'b0;
  logic [127:0] stalled_data;
  logic [15:0]  stalled_keep;
  logic         stalled_last;
  logic [15:0]  stalled_row;
  logic         stalled_match;
  logic         stalled_error;

  task automatic take_beat();
    int   record;
    int   beat;
    logic [15:0] mask;

    if ($isunknown({rec_out_keep, rec_out_last, rec_out_row, rec_out_match, rec_out_error}))
      fail("an output beat has unknown keep, last, row, match or error");

    // Open a record at its first beat
    if (!open_record) begin
      if (!record_of_row.exists(int'(rec_out_row)))
        fail($sformatf("output record with row %h, which the case does not hold", rec_out_row));
      record = record_of_row[int'(rec_out_row)];
      if (rec_dropped[record])
        fail($sformatf("row %h was dropped by the core reset but is sent again", rec_out_row));
      if (rec_received[record])
        fail($sformatf("row %h is sent twice", rec_out_row));
      if (rec_state[record] == 0)
        fail($sformatf("row %h is sent before its first beat was accepted", rec_out_row));
      if (rec_state[record] == 1 && rec_bytes[record] < 256)
        fail($sformatf("row %h of %0d bytes is sent before its last beat was accepted", rec_out_row, rec_bytes[record]));
      open_record = 1'b1;
      open_index = record;
      open_beat = 0;
    end else if (rec_out_row != out_row[exp_first[open_index]]) begin
      fail($sformatf("rec_out_row changes from %h to %h inside a record", out_row[exp_first[open_index]], rec_out_row));
    end

    // Check the beat format on its own
    if (!rec_out_last && rec_out_keep != 16'hffff)
      fail($sformatf("row %h beat %0d is not the last but has keep %h", rec_out_row, open_beat, rec_out_keep));
    if (rec_out_last && !keep_contiguous(rec_out_keep))
      fail($sformatf("row %h last beat has keep %h, not a low-order mask", rec_out_row, rec_out_keep));
    if (rec_out_last && rec_out_keep == 16'h0000 && open_beat != 0)
      fail($sformatf("row %h ends with an empty beat after %0d beats", rec_out_row, open_beat));

    // Compare with the expected beat
    if (open_beat >= exp_beat_count[open_index])
      fail($sformatf("row %h has more than the expected %0d beats", rec_out_row, exp_beat_count[open_index]));
    beat = exp_first[open_index] + open_beat;
    if (rec_out_keep !== out_keep[beat] || rec_out_last !== out_last[beat])
      fail($sformatf("row %h beat %0d: keep %h last %b, expected keep %h last %b",
                     rec_out_row, open_beat, rec_out_keep, rec_out_last, out_keep[beat], out_last[beat]));
    if (rec_out_match !== out_match[beat] || rec_out_error !== out_error[beat])
      fail($sformatf("row %h beat %0d: match %b error %b, expected match %b error %b",
                     rec_out_row, open_beat, rec_out_match, rec_out_error, out_match[beat], out_error[beat]));
    mask = out_keep[beat];
    for (int b = 0; b < 16; b++)
      if (mask[b] && rec_out_data[8*b +: 8] !== out_data[beat][8*b +: 8])
        fail($sformatf("row %h beat %0d byte %0d: data %h, expected %h",
                       rec_out_row, open_beat, b, rec_out_data, out_data[beat]));
    open_beat++;

    // Close the record at its last beat
    if (rec_out_last) begin
      rec_sent_cycle[open_index] = cycle;
      rec_received[open_index] = 1'b1;
      records_received++;
      open_record = 1'b0;
    end
  endtask

  initial begin : sink
    bit ready;
    forever begin
      @(negedge clk);

      // Hold rule of the output stream
      if (stream_checks && stalled) begin
        if (rec_out_valid !== 1'b1)
          fail("rec_out_valid falls before the beat was taken");
        if (rec_out_data !== stalled_data || rec_out_keep !== stalled_keep || rec_out_last !== stalled_last ||
            rec_out_row !== stalled_row || rec_out_match !== stalled_match || rec_out_error !== stalled_error)
          fail($sformatf("output beat of row %h changes while rec_out_ready is 0", stalled_row));
      end
      if (stream_checks && rec_out_valid !== 1'b0 && rec_out_valid !== 1'b1)
        fail("rec_out_valid is unknown");

      // Leave a record cut by the core reset
      if (sink_abandon) begin
        open_record = 1'b0;
        stalled = 1'b0;
        sink_abandon = 1'b0;
      end

      case (sink_mode)
        SINK_ALWAYS: ready = 1'b1;
        SINK_RANDOM: ready = $urandom_range(99) < sink_ready_pct;
        SINK_TIMED:  ready = cycle == sink_release_cycle;
        default:     ready = 1'b0;
      endcase
      rec_out_ready = ready;

      if (stream_checks && rec_out_valid === 1'b1 && ready)
        take_beat();
      stalled = rec_out_valid === 1'b1 && !ready && rst_n;
      stalled_data = rec_out_data;
      stalled_keep = rec_out_keep;
      stalled_last = rec_out_last;
      stalled_row = rec_out_row;
      stalled_match = rec_out_match;
      stalled_error = rec_out_error;
    end
  end

  // Core reset port check, sampled between edges
  bit core_port_check = 1'b0;

  initial begin : core_port_monitor
    forever begin
      @(negedge clk);
      #(period_ns / 8.0);
      if (core_port_check) begin
        if (rec_in_ready !== 1'b0)
          fail("rec_in_ready is not 0 while the core is in reset");
        if (rec_out_valid !== 1'b0)
          fail("rec_out_valid is not 0 while the core is in reset");
      end
    end
  end

  // Wait until the source has sent every record that it may send
  task automatic wait_sent(input int timeout_cycles);
    int waited = 0;
    while (src_pos < src_limit_beat() || rec_in_valid) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles)
        fail($sformatf("input beat %0d is not taken after %0d cycles", src_pos, waited));
    end
  endtask

  // Wait for every record sent so far to leave, or to be dropped
  task automatic wait_records(input int timeout_cycles);
    int  waited = 0;
    bit  done;
    forever begin
      done = src_pos >= src_limit_beat() && !rec_in_valid && !open_record;
      for (int r = 0; r < record_count && done; r++)
        if (rec_state[r] != 0 && !rec_received[r] && !rec_dropped[r])
          done = 1'b0;
      if (done)
        break;
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles)
        fail($sformatf("only %0d records of case %s arrived after %0d cycles", records_received, case_name, waited));
    end
  endtask

  // AXI4-Lite master, driven just before each rising edge of axil_aclk
  task automatic axil_tick();
    do
      @(negedge clk);
    while (axil_aclk !== 1'b0);
  endtask

  localparam int AXIL_TIMEOUT = 4000;

  longint write_taken_cycle = 0;
  longint read_taken_cycle = 0;

  task automatic axil_write_issue(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int order = $urandom_range(2);
    int lag = $urandom_range(3, 1);
    int ticks = 0;
    bit aw_wait = 1'b1;
    bit w_wait = 1'b1;
    bit aw_fire = 1'b0;
    bit w_fire = 1'b0;

    // Order 0 sends address and data together, 1 the address first, 2 the data first
    s_axil_awaddr = addr;
    s_axil_awprot = 3'($urandom_range(7));
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    forever begin
      axil_tick();
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      aw_fire = 1'b0;
      w_fire = 1'b0;
      if (!aw_wait && !w_wait)
        break;
      if (aw_wait && (order != 2 || ticks >= lag))
        s_axil_awvalid = 1'b1;
      if (w_wait && (order != 1 || ticks >= lag))
        s_axil_wvalid = 1'b1;
      aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      if (aw_fire)
        aw_wait = 1'b0;
      if (w_fire)
        w_wait = 1'b0;
      if ((aw_fire || w_fire) && !aw_wait && !w_wait)
        write_taken_cycle = cycle;
      ticks++;
      if (ticks > AXIL_TIMEOUT)
        fail($sformatf("write to %h is not accepted", addr));
    end
  endtask

  task automatic axil_write_response(input logic [11:0] addr, output logic [1:0] resp);
    int delay = $urandom_range(3);
    int ticks = 0;
    forever begin
      if (ticks >= delay)
        s_axil_bready = 1'b1;
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        axil_tick();
        s_axil_bready = 1'b0;
        break;
      end
      axil_tick();
      ticks++;
      if (ticks > AXIL_TIMEOUT)
        fail($sformatf("write to %h gets no response", addr));
    end
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    axil_write_issue(addr, data, strb);
    axil_write_response(addr, resp);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int delay = $urandom_range(3);
    int ticks = 0;
    bit fire = 1'b0;

    s_axil_araddr = addr;
    s_axil_arprot = 3'($urandom_range(7));
    while (!fire) begin
      axil_tick();
      s_axil_arvalid = 1'b1;
      fire = s_axil_arready === 1'b1;
      if (fire)
        read_taken_cycle = cycle;
      ticks++;
      if (ticks > AXIL_TIMEOUT)
        fail($sformatf("read of %h is not accepted", addr));
    end
    ticks = 0;
    forever begin
      axil_tick();
      s_axil_arvalid = 1'b0;
      if (ticks >= delay)
        s_axil_rready = 1'b1;
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        axil_tick();
        s_axil_rready = 1'b0;
        break;
      end
      ticks++;
      if (ticks > AXIL_TIMEOUT)
        fail($sformatf("read of %h gets no data", addr));
    end
    if (resp == SLVERR && data !== '0)
      fail($sformatf("read of %h answered SLVERR with data %h", addr, data));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    axil_write(addr, data, strb, resp);
    if (resp !== expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== expected)
      fail($sformatf("read of %h answered %b, expected %b", addr, resp, expected));
    if (^data === 1'bx)
      fail($sformatf("read of %h returned unknown bits %h", addr, data));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_expect(addr, OKAY, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  // AXI4-Lite protocol monitor, sampled between edges
  int   aw_count = 0;
  int   w_count = 0;
  int   b_count = 0;
  int   ar_count = 0;
  int   r_count = 0;
  bit   axil_ready_check = 1'b0;
  bit   axil_restart = 1'b0;
  bit   axil_checks = 1'b0;
  bit   b_stalled = 1'b0;
  bit   r_stalled = 1'b0;
  logic [1:0]  b_stalled_resp;
  logic [1:0]  r_stalled_resp;
  logic [31:0] r_stalled_data;

  initial begin : axil_monitor
    int writes_done;
    forever begin
      axil_tick();
      #(period_ns / 8.0);
      if (axil_restart) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_stalled = 1'b0;
        r_stalled = 1'b0;
        axil_restart = 1'b0;
      end
      if (axil_ready_check && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail("an AXI4-Lite ready is not 0 during the AXI4-Lite reset");
      if (axil_checks) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
          fail("an AXI4-Lite ready or valid is unknown");
        if (b_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_stalled_resp))
          fail("write response changes before it was taken");
        if (r_stalled && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== r_stalled_resp || s_axil_rdata !== r_stalled_data))
          fail("read response changes before it was taken");
        writes_done = (aw_count < w_count) ? aw_count : w_count;
        if (s_axil_bvalid && b_count >= writes_done)
          fail("write response without an accepted write");
        if (s_axil_rvalid && r_count >= ar_count)
          fail("read response without an accepted read");
        if (s_axil_awvalid && s_axil_awready)
          aw_count++;
        if (s_axil_wvalid && s_axil_wready)
          w_count++;
        if (s_axil_arvalid && s_axil_arready)
          ar_count++;
        if (s_axil_bvalid && s_axil_bready)
          b_count++;
        if (s_axil_rvalid && s_axil_rready)
          r_count++;
        b_stalled = s_axil_bvalid && !s_axil_bready;
        r_stalled = s_axil_rvalid && !s_axil_rready;
        b_stalled_resp = s_axil_bresp;
        r_stalled_resp = s_axil_rresp;
        r_stalled_data = s_axil_rdata;
      end
    end
  end

  // Register helpers
  logic [31:0] data_shadow [8];
  bit          data_shadow_valid = 1'b0;

  function automatic int table_words(input int table_index);
    case (table_index)
      0:       return 1;
      1:       return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int table_width(input int table_index);
    case (table_index)
      0:       return 21;
      1:       return 128;
      default: return 256;
    endcase
  endfunction

  function automatic logic [255:0] width_mask(input int table_index);
    logic [255:0] mask = '0;
    for (int b = 0; b < table_width(table_index); b++)
      mask[b] = 1'b1;
    return mask;
  endfunction

  task automatic read_status(output logic [31:0] status);
    read_expect(ADDR_STATUS, OKAY, status);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int timeout_reads, input string what);
    logic [31:0] status;
    int          reads = 0;
    forever begin
      read_status(status);
      if (status[bit_index] === value)
        break;
      reads++;
      if (reads > timeout_reads)
        fail($sformatf("STATUS stays %h while waiting for %s", status, what));
    end
  endtask

  task automatic set_enable(input bit enable);
    write_expect(ADDR_CONTROL, {31'b0, enable}, OKAY);
  endtask

  task automatic select_table(input int table_index, input int lane, input int row);
    write_expect(ADDR_TABLE_SELECT, 32'(table_index) | (32'(lane) << 4), OKAY);
    write_expect(ADDR_TABLE_ROW, 32'(row), OKAY);
  endtask

  task automatic load_data(input logic [255:0] data, input int words);
    for (int w = 0; w < words; w++)
      if (!data_shadow_valid || data_shadow[w] !== data[32*w +: 32]) begin
        write_expect(ADDR_TABLE_DATA + 12'(4 * w), data[32*w +: 32], OKAY);
        data_shadow[w] = data[32*w +: 32];
      end
  endtask

  task automatic fill_data(input logic [255:0] data);
    data_shadow_valid = 1'b0;
    load_data(data, 8);
    data_shadow_valid = 1'b1;
  endtask

  task automatic read_data(output logic [255:0] data);
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      read_expect(ADDR_TABLE_DATA + 12'(4 * w), OKAY, word);
      data[32*w +: 32] = word;
    end
  endtask

  task automatic table_write(input int table_index, input int row, input logic [255:0] data);
    write_expect(ADDR_TABLE_SELECT, 32'(table_index), OKAY);
    write_expect(ADDR_TABLE_ROW, 32'(row), OKAY);
    load_data(data, table_words(table_index));
    write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, OKAY);
  endtask

  task automatic table_read(input int table_index, input int lane, input int row, output logic [255:0] data);
    select_table(table_index, lane, row);
    write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, OKAY);
    data_shadow_valid = 1'b0;
    read_data(data);
    if ((data & ~width_mask(table_index)) !== '0)
      fail($sformatf("table %0d row %h reads %h, not 0 above its %0d bits", table_index, row, data, table_width(table_index)));
  endtask

  // Program the case's tables with ENABLE 0 and the block idle
  task automatic program_tables();
    int table_index = -1;
    set_enable(1'b0);
    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
    for (int i = 0; i < prog_table.size(); i++) begin
      if (prog_table[i] != table_index) begin
        table_index = prog_table[i];
        write_expect(ADDR_TABLE_SELECT, 32'(table_index), OKAY);
      end
      write_expect(ADDR_TABLE_ROW, 32'(prog_row[i]), OKAY);
      load_data(prog_data[i], table_words(table_index));
      write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, OKAY);
    end
    set_enable(1'b1);
    say($sformatf("programmed %0d table rows of case %s", prog_table.size(), case_name));
  endtask

  // Latest programmed contents of one table row, or x when the case leaves it unwritten
  function automatic logic [255:0] programmed(input int table_index, input int row);
    logic [255:0] data = 'x;
    for (int i = 0; i < prog_table.size(); i++)
      if (prog_table[i] == table_index && prog_row[i] == row)
        data = prog_data[i];
    return data;
  endfunction

  // Row of the n-th line in the case that writes a table
  function automatic int nth_row(input int table_index, input int n);
    int seen = 0;
    for (int i = 0; i < prog_table.size(); i++)
      if (prog_table[i] == table_index) begin
        if (seen == n)
          return prog_row[i];
        seen++;
      end
    return -1;
  endfunction

  task automatic read_counters(output logic [31:0] counters [COUNTER_COUNT]);
    for (int c = 0; c < COUNTER_COUNT; c++)
      read_expect(ADDR_COUNTERS + 12'(4 * c), OKAY, counters[c]);
  endtask

  task automatic check_counters(input logic [31:0] expected [COUNTER_COUNT], input logic [31:0] base [COUNTER_COUNT]);
    logic [31:0] counters [COUNTER_COUNT];
    read_counters(counters);
    for (int c = 0; c < COUNTER_COUNT; c++)
      if (counters[c] - base[c] !== expected[c])
        fail($sformatf("%s counts %0d for case %s, expected %0d", COUNTER_NAME[c], counters[c] - base[c], case_name, expected[c]));
    say($sformatf("counters of case %s match", case_name));
  endtask

  // Send a whole case and check every record and counter
  task automatic run_case(input string name, input int gap_pct, input int mode, input int ready_pct);
    logic [31:0] base [COUNTER_COUNT];
    load_case(name);
    program_tables();
    read_counters(base);
    src_gap_pct = gap_pct;
    sink_mode = mode;
    sink_ready_pct = ready_pct;
    src_pos = 0;
    src_limit = record_count;
    wait_records(50000);
    say($sformatf("case %s: %0d records checked", name, records_received));
    check_counters(case_counters, base);
  endtask

  // Input bytes per core cycle from the first beat of one record to the last beat of another
  task automatic throughput(input string figure, input real floor);
    int     first_record;
    int     last_record;
    longint bytes = 0;
    longint cycles;
    real    rate;

    // Use records 64 to 336 so that start-up and drain stay out of the window
    if (record_count >= 400) begin
      first_record = 63;
      last_record = 335;
    end else begin
      first_record = record_count / 6;
      last_record = record_count - 1 - record_count / 6;
    end
    for (int r = first_record; r <= last_record; r++)
      bytes += longint'(rec_bytes[r]);
    cycles = rec_last_cycle[last_record] - rec_first_cycle[first_record] + 1;
    rate = real'(bytes) / real'(cycles);
    say($sformatf("window: records %0d to %0d of %0d, %0d bytes in %0d cycles",
                  first_record + 1, last_record + 1, record_count, bytes, cycles));
    $display("FIGURE %s %0.2f", figure, rate);
    if (rate < floor)
      fail($sformatf("%s is %0.2f, below the floor of %0.2f", figure, rate, floor));
  endtask

  // Reset helpers
  // The design's own assertions are judged only once both resets have reached
  // every unit: the core reset takes six edges through its stages into the
  // partitions, and until then registers hold whatever they powered up with.
  initial
    $assertoff(0, dut);

  task automatic start_resets();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    repeat (8)
      @(negedge clk);
    $asserton(0, dut);
    axil_aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (24)
      @(negedge clk);
    stream_checks = 1'b1;
    axil_checks = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Runs

  task automatic test_patterns();
    run_case("patterns_date", 10, SINK_RANDOM, 80);
    run_case("patterns_kv", 10, SINK_RANDOM, 80);
    run_case("patterns_email", 10, SINK_RANDOM, 80);
    run_case("patterns_ip", 10, SINK_RANDOM, 80);
  endtask

  task automatic test_lengths();
    logic [3:0] strobes [COUNTER_COUNT] = '{4'b0001, 4'b0010, 4'b0100, 4'b1111, 4'b1000, 4'b0110};
    run_case("lengths", 20, SINK_RANDOM, 90);
    run_case("malformed", 20, SINK_RANDOM, 90);
    run_paused("lengths");
    run_paused("malformed");
    clear_each_idle(strobes);
    run_case_cleared("malformed", 20, 90, -1);
  endtask

  // Hold the source before one beat of the current record for a number of cycles
  task automatic pause_before(input int beat, input int hold_cycles);
    int waited = 0;
    while (!(src_pos == beat && !rec_in_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("input beat %0d of row %h is never reached", beat, in_row[beat]));
    end
    wait_cycles(hold_cycles);
  endtask

  // Send records with long pauses on an idle block: after the first beat of
  // records of 40 to 100 bytes, and before an empty last beat. With ahead set,
  // the records since the last paused one go first at full rate, so that the
  // paused record meets as many busy lane slots as records went before it.
  task automatic run_paused(input string name, input bit ahead = 1'b0);
    logic [31:0] base [COUNTER_COUNT];
    logic [31:0] counters [COUNTER_COUNT];
    int          first;
    int          last;
    int          hold_cycles;
    int          paused = 0;
    int          next_record = 0;
    bit          mid_pause;
    bit          late_end;

    load_case(name);
    program_tables();
    read_counters(base);
    src_gap_pct = 0;
    sink_mode = SINK_ALWAYS;
    for (int r = 0; r < record_count; r++) begin
      first = rec_first[r];
      last = first + rec_beat_count[r] - 1;
      mid_pause = rec_beat_count[r] > 1 && rec_bytes[r] >= 40 && rec_bytes[r] <= 100;
      late_end = rec_beat_count[r] > 1 && in_keep[last] == 16'h0000;
      if (!mid_pause && !late_end)
        continue;

      // Start each record on an idle block
      wait_records(5000);
      wait_status(STATUS_IDLE, 1'b1, 200, "IDLE");
      src_stop = mid_pause ? first + 1 : last;
      src_pos = ahead ? rec_first[next_record] : first;
      src_limit = r + 1;
      hold_cycles = 150 + $urandom_range(60);
      pause_before(src_stop, hold_cycles);

      // Pause again before the last beat when that is a different beat
      if (src_stop != last) begin
        src_stop = last;
        hold_cycles = 150 + $urandom_range(60);
        pause_before(last, hold_cycles);
      end
      src_stop = -1;
      wait_records(5000);
      say($sformatf("row %h: %0d bytes in %0d beats, last keep %h, sent with pauses after %0d records",
                    in_row[first], rec_bytes[r], rec_beat_count[r], in_keep[last], ahead ? r - next_record : 0));
      next_record = r + 1;
      paused++;
    end
    if (paused == 0)
      fail($sformatf("case %s has no record to send with pauses", name));
    if (ahead && next_record != record_count)
      fail($sformatf("case %s does not end with a paused record", name));
    derive_counters(counters);
    check_counters(counters, base);
    say($sformatf("case %s: %0d records sent with pauses", name, paused));
  endtask

  task automatic test_parity();
    logic [3:0] strobes [COUNTER_COUNT] = '{4'b1000, 4'b0100, 4'b0010, 4'b0001, 4'b1111, 4'b1010};
    run_case("parity", 0, SINK_ALWAYS, 100);
    clear_each_idle(strobes);
    run_case_cleared("parity", 0, 80, 3);
  endtask

  task automatic test_throughput(input string name, input string figure, input real floor);
    run_case(name, 0, SINK_ALWAYS, 100);
    throughput(figure, floor);
  endtask

  // Random gaps and readiness, a long stretch of rec_out_ready low, and ENABLE toggled under traffic
  task automatic test_backpressure();
    logic [31:0] base [COUNTER_COUNT];
    int          stalled_at;

    load_case("backpressure");
    program_tables();
    read_counters(base);
    src_gap_pct = 30;
    sink_mode = SINK_RANDOM;
    sink_ready_pct = 50;
    src_pos = 0;
    src_limit = record_count;

    // Hold the output for long enough that the block stops taking input
    wait (records_received >= record_count / 4);
    sink_mode = SINK_LOW;
    say("rec_out_ready held low");
    wait_cycles(400);
    stalled_at = src_pos;
    wait_cycles(1600);
    if (src_pos != stalled_at)
      fail("input is still taken 400 cycles into a stretch of rec_out_ready low");
    sink_mode = SINK_RANDOM;
    say($sformatf("rec_out_ready released, %0d records out", records_received));

    // Clear ENABLE under traffic: records in flight finish, and no new record starts
    wait (records_received >= record_count / 2);
    set_enable(1'b0);
    wait_cycles(16);
    src_forbid_first = 1'b1;
    wait_cycles(600);
    src_forbid_first = 1'b0;
    set_enable(1'b1);
    say("ENABLE toggled under traffic");

    wait_records(50000);
    check_counters(case_counters, base);
  endtask

  // Core reset in mid-traffic, then table commands cut by the core reset
  task automatic test_core_reset();
    logic [31:0]  counters [COUNTER_COUNT];
    logic [31:0]  zero [COUNTER_COUNT];
    logic [31:0]  data;
    logic [1:0]   resp;
    logic [255:0] template_before;
    logic [255:0] marker;
    logic [255:0] row_data;
    logic [255:0] check_data;
    int           waited;
    int           reads;
    int           template_row;
    int           transition_row;
    longint       release_cycle;
    bit           served;
    logic [3:0]   reset_strobes [COUNTER_COUNT] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};

    for (int c = 0; c < COUNTER_COUNT; c++)
      zero[c] = '0;
    load_case("workload");
    template_row = nth_row(3, 0);
    transition_row = nth_row(1, 1);
    if (template_row < 0 || transition_row < 0)
      fail("case workload writes no template row or fewer than two transition rows");
    program_tables();
    set_enable(1'b0);
    table_read(3, 0, template_row, template_before);
    marker = {8{32'h5a0f_c3e1}};
    write_expect(ADDR_TABLE_SELECT, 32'h3, OKAY);
    write_expect(ADDR_TABLE_ROW, 32'(template_row), OKAY);
    fill_data(marker);
    set_enable(1'b1);

    src_gap_pct = 0;
    sink_mode = SINK_ALWAYS;
    src_pos = 0;
    src_limit = (record_count < 120) ? record_count : 120;

    // Wait until both streams are inside a record
    wait (records_received >= 12);
    waited = 0;
    while (!(src_mid_record() && open_record && rec_in_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > 5000)
        fail("the streams are never both inside a record");
    end

    // Assert rst_n. The ports are given four core cycles to close, one more
    // than the reset chain takes; beats moved before then belong to records
    // that the reset drops or that had already left.
    rst_n = 1'b0;
    say($sformatf("rst_n asserted at input beat %0d, output row %h beat %0d", src_pos, out_row[exp_first[open_index]], open_beat));
    wait_cycles(4);
    core_port_check = 1'b1;
    src_abandon = 1'b1;
    sink_abandon = 1'b1;
    for (int r = 0; r < record_count; r++) begin
      if (rec_state[r] != 0 && !rec_received[r])
        rec_dropped[r] = 1'b1;
      rec_counted[r] = 1'b0;
    end

    // Access the core from AXI4-Lite during the reset
    wait_cycles(8);
    read_check(ADDR_CONTROL, 32'h1, 32'h1);
    read_check(ADDR_STATUS, 32'h2, 32'h2);
    read_expect(ADDR_COUNTERS, SLVERR, data);
    foreach (reset_strobes[c])
      write_expect(ADDR_COUNTERS + 12'(4 * c), 32'hffff_ffff, SLVERR, reset_strobes[c]);
    set_enable(1'b0);
    write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, SLVERR);
    set_enable(1'b1);
    read_check(ADDR_TABLE_SELECT, 32'h3, 32'hf3);
    read_check(ADDR_TABLE_ROW, 32'(template_row), 32'hff);

    // Release rst_n while counter reads run back to back. The first read served
    // must come within 40 core cycles of the release, which covers the reset
    // chain, the crossing and one read.
    fork
      begin
        wait_cycles(6);
        rst_n = 1'b1;
        release_cycle = cycle;
        wait_cycles(2);
        core_port_check = 1'b0;
      end
      begin
        served = 1'b0;
        reads = 0;
        while (!served) begin
          axil_read(ADDR_COUNTERS + 12'h4, data, resp);
          reads++;
          if (resp === OKAY) begin
            served = 1'b1;
            if (data !== 32'h0)
              fail($sformatf("RECORDS_OUT reads %0d just after the core reset", data));
          end else if (resp !== SLVERR) begin
            fail($sformatf("counter read answered %b", resp));
          end
          if (reads > 40)
            fail("counter reads are refused long after the core reset");
        end
      end
    join
    if (reads < 2)
      fail("no counter read was refused during the core reset");
    if (cycle - release_cycle > 40)
      fail($sformatf("first counter read served %0d cycles after rst_n rose", cycle - release_cycle));
    say($sformatf("counter read served %0d cycles after rst_n rose, after %0d refused", cycle - release_cycle, reads - 1));

    // Records after the reset must match with the tables kept
    wait_records(50000);
    derive_counters(counters);
    check_counters(counters, zero);
    say($sformatf("%0d records dropped by the core reset, %0d received", src_first_beats - records_received, records_received));

    // A refused command during the reset changed nothing
    set_enable(1'b0);
    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
    table_read(3, 0, template_row, check_data);
    if (check_data !== template_before)
      fail($sformatf("template row %0d was changed by a command refused during the core reset", template_row));

    // A table read cut by rst_n ends with SLVERR and leaves TABLE_DATA as it was.
    // rst_n falls three core cycles after the command is taken, well inside the
    // nine configuration transfers that a transition row needs.
    select_table(1, 6, transition_row);
    fill_data(marker);
    command_issued = 1'b0;
    fork
      begin
        axil_write_issue(ADDR_TABLE_COMMAND, COMMAND_READ, 4'hf);
        command_issued = 1'b1;
        axil_write_response(ADDR_TABLE_COMMAND, resp);
      end
      begin
        wait (command_issued);
        wait_cycles(3);
        rst_n = 1'b0;
        wait_cycles(20);
        rst_n = 1'b1;
      end
    join
    if (resp !== SLVERR)
      fail($sformatf("table read cut by rst_n answered %b", resp));
    read_data(check_data);
    if (check_data !== marker)
      fail("TABLE_DATA changed by a table read cut by rst_n");

    // A table write cut by rst_n ends with SLVERR, and the next command is accepted
    wait_status(STATUS_CORE_RESET, 1'b0, 100, "CORE_RESET to clear");
    table_read(1, 0, transition_row, row_data);
    fill_data(row_data);
    command_issued = 1'b0;
    fork
      begin
        axil_write_issue(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hf);
        command_issued = 1'b1;
        axil_write_response(ADDR_TABLE_COMMAND, resp);
      end
      begin
        wait (command_issued);
        wait_cycles(3);
        rst_n = 1'b0;
        wait_cycles(20);
        rst_n = 1'b1;
      end
    join
    if (resp !== SLVERR)
      fail($sformatf("table write cut by rst_n answered %b", resp));
    wait_status(STATUS_CORE_RESET, 1'b0, 100, "CORE_RESET to clear");
    read_check(ADDR_STATUS, 32'h1, 32'h7);
    table_write(1, transition_row, row_data);
    table_read(1, 9, transition_row, check_data);
    if (check_data !== row_data)
      fail($sformatf("transition row %0d does not read back after the commands cut by rst_n", transition_row));
    check_counters(zero, zero);

    // Counter writes at the edges of CORE_RESET
    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);
  endtask

  // AXI4-Lite reset in mid-traffic, then during a table write
  task automatic test_axil_reset();
    logic [31:0]  counters [COUNTER_COUNT];
    logic [31:0]  zero [COUNTER_COUNT];
    logic [31:0]  data;
    logic [31:0]  status;
    logic [1:0]   resp;
    logic [255:0] old_rows [3];
    logic [255:0] after;
    logic [255:0] new_row;
    int           waited;
    int           busy_reads;
    bit           busy_seen;
    int           rows [3];

    for (int c = 0; c < COUNTER_COUNT; c++)
      zero[c] = '0;
    load_case("workload");
    for (int k = 0; k < 3; k++) begin
      rows[k] = nth_row(1, k);
      if (rows[k] < 0)
        fail("case workload writes fewer than three transition rows");
    end
    program_tables();
    select_table(2, 5, 7);
    fill_data({8{32'hdead_beef}});

    src_gap_pct = 0;
    sink_mode = SINK_ALWAYS;
    src_pos = 0;
    src_limit = (record_count < 100) ? record_count : 100;

    // Wait until a record is arriving at the input
    wait (records_received >= 8);
    waited = 0;
    while (!(src_mid_record() && rec_in_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > 5000)
        fail("the input never arrives inside a record");
    end

    // Hold a read and a write across the reset so that they meet its first open cycle
    axil_tick();
    axil_aresetn = 1'b0;
    axil_restart = 1'b1;
    say($sformatf("axil_aresetn asserted at input beat %0d", src_pos));
    fork
      begin
        axil_tick();
        axil_tick();
        axil_ready_check = 1'b1;
        // Allow 16 core cycles for the cleared ENABLE to reach the input port
        wait_cycles(12);
        src_forbid_first = 1'b1;
        repeat (6)
          axil_tick();
        axil_ready_check = 1'b0;
        axil_aresetn = 1'b1;
      end
      begin
        axil_tick();
        axil_read(ADDR_TABLE_SELECT, data, resp);
        if (resp !== OKAY || data !== 32'h0)
          fail($sformatf("first read after the AXI4-Lite reset gives %h, response %b", data, resp));
      end
      begin
        axil_tick();
        write_expect(ADDR_TABLE_DATA + 12'h4, 32'h1234_5678, OKAY);
      end
    join
    data_shadow_valid = 1'b0;

    // Registers are back to reset values, and the core keeps its state
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_CONTROL, 32'h0, 32'h1);
    read_check(ADDR_TABLE_ROW, 32'h0, 32'hff);
    read_check(ADDR_TABLE_DATA + 12'h0, 32'h0);
    read_check(ADDR_TABLE_DATA + 12'h4, 32'h1234_5678);
    for (int w = 2; w < 8; w++)
      read_check(ADDR_TABLE_DATA + 12'(4 * w), 32'h0);

    // No new record starts until ENABLE is set again
    wait_cycles(800);
    if (src_mid_record())
      fail("a record whose first beat was taken is not taken to its last beat");
    src_forbid_first = 1'b0;
    set_enable(1'b1);
    say("ENABLE set again after the AXI4-Lite reset");
    wait_records(50000);
    derive_counters(counters);
    check_counters(counters, zero);

    // Cut a table write with the AXI4-Lite reset. The reset is kept short so
    // that the port opens again while the core still runs the command.
    set_enable(1'b0);
    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
    for (int k = 0; k < 3; k++)
      table_read(1, 0, rows[k], old_rows[k]);
    new_row = old_rows[1];
    for (int e = 0; e < 4; e++)
      new_row[32*e + 27 +: 2] = ~new_row[32*e + 27 +: 2];
    select_table(1, 0, rows[1]);
    fill_data(new_row);
    axil_write_issue(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hf);
    read_status(status);
    if (!status[STATUS_TABLE_BUSY])
      fail($sformatf("TABLE_BUSY is 0 while a table write is under way (STATUS %h)", status));
    axil_tick();
    axil_aresetn = 1'b0;
    axil_restart = 1'b1;
    repeat (2)
      axil_tick();
    axil_ready_check = 1'b1;
    repeat (2)
      axil_tick();
    axil_ready_check = 1'b0;
    axil_aresetn = 1'b1;
    data_shadow_valid = 1'b0;

    // TABLE_BUSY stays 1 until the command ends, and then stays 0
    busy_seen = 1'b0;
    busy_reads = 0;
    forever begin
      read_status(status);
      busy_reads++;
      if (!status[STATUS_TABLE_BUSY])
        break;
      busy_seen = 1'b1;
      if (busy_reads > 400)
        fail("TABLE_BUSY never clears after the AXI4-Lite reset");
    end
    repeat (4) begin
      read_status(status);
      if (status[STATUS_TABLE_BUSY])
        fail("TABLE_BUSY rises again after it cleared");
    end
    if (!busy_seen)
      fail("the table write ended before TABLE_BUSY could be read after the AXI4-Lite reset");
    say($sformatf("TABLE_BUSY read as 1 %0d times after the AXI4-Lite reset", busy_reads - 1));

    // The new row is whole in every lane, and its neighbours are unchanged
    table_read(1, 0, rows[1], after);
    if (after !== new_row)
      fail($sformatf("transition row %0d reads %h after the AXI4-Lite reset, expected %h", rows[1], after, new_row));
    table_read(1, 14, rows[1], after);
    if (after !== new_row)
      fail($sformatf("transition row %0d of lane 14 does not hold the new row", rows[1]));
    table_read(1, 7, rows[0], after);
    if (after !== old_rows[0])
      fail($sformatf("transition row %0d changed during the AXI4-Lite reset", rows[0]));
    table_read(1, 7, rows[2], after);
    if (after !== old_rows[2])
      fail($sformatf("transition row %0d changed during the AXI4-Lite reset", rows[2]));
    check_counters(counters, zero);
    axil_reset_clears();
  endtask

  // Register map, access rules and table readback
  task automatic test_registers();
    logic [31:0]  data;
    logic [31:0]  value;
    logic [31:0]  merged;
    logic [31:0]  data_values [8];
    logic [3:0]   strb;
    logic [255:0] row_data;
    logic [255:0] expected;
    logic [255:0] marker;
    logic [11:0]  address;
    int           index;
    int           busy_reads;
    bit           busy_seen;
    logic [1:0]   resp;
    logic [11:0]  unmapped [8] = '{12'h00c, 12'h01c, 12'h058, 12'h05c, 12'h080, 12'h404, 12'h824, 12'hffc};
    int           lanes [4] = '{0, 5, 10, 15};
    logic [31:0]  counters [COUNTER_COUNT];
    logic [31:0]  zero [COUNTER_COUNT];

    // Identifier and reset values. Only the defined fields are compared, since
    // unused bits of a register may read either way.
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_CONTROL, 32'h0, 32'h1);
    read_check(ADDR_STATUS, 32'h1, 32'h7);
    read_check(ADDR_TABLE_SELECT, 32'h0, 32'hf3);
    read_check(ADDR_TABLE_ROW, 32'h0, 32'hff);
    for (int w = 0; w < 8; w++)
      read_check(ADDR_TABLE_DATA + 12'(4 * w), 32'h0);
    for (int c = 0; c < COUNTER_COUNT; c++)
      read_check(ADDR_COUNTERS + 12'(4 * c), 32'h0);
    say("reset values checked");

    // Byte strobes on read-write registers
    for (int w = 0; w < 8; w++) begin
      address = ADDR_TABLE_DATA + 12'(4 * w);
      value = $urandom;
      write_expect(address, value, OKAY);
      repeat (3) begin
        data = $urandom;
        strb = 4'($urandom_range(15));
        for (int b = 0; b < 4; b++)
          merged[8*b +: 8] = strb[b] ? data[8*b +: 8] : value[8*b +: 8];
        write_expect(address, data, OKAY, strb);
        read_check(address, merged);
        value = merged;
      end
      data_values[w] = value;
    end
    write_expect(ADDR_TABLE_SELECT, 32'hffff_ffff, OKAY, 4'b1110);
    read_check(ADDR_TABLE_SELECT, 32'h0, 32'hf3);
    write_expect(ADDR_TABLE_SELECT, 32'h0000_00b2, OKAY, 4'b0001);
    read_check(ADDR_TABLE_SELECT, 32'hb2, 32'hf3);
    write_expect(ADDR_TABLE_ROW, 32'h0000_00c4, OKAY, 4'b1110);
    read_check(ADDR_TABLE_ROW, 32'h0, 32'hff);
    write_expect(ADDR_TABLE_ROW, 32'h0000_00c4, OKAY, 4'b0001);
    read_check(ADDR_TABLE_ROW, 32'hc4, 32'hff);
    write_expect(ADDR_CONTROL, 32'h1, OKAY, 4'b1110);
    read_check(ADDR_CONTROL, 32'h0, 32'h1);
    write_expect(ADDR_CONTROL, 32'h1, OKAY, 4'b0001);
    read_check(ADDR_CONTROL, 32'h1, 32'h1);
    write_expect(ADDR_CONTROL, 32'h0, OKAY);
    say("byte strobes checked");

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], SLVERR, data);
      write_expect(unmapped[i], 32'hffff_ffff, SLVERR);
    end
    read_check(ADDR_CONTROL, 32'h0, 32'h1);
    for (int w = 0; w < 8; w++)
      read_check(ADDR_TABLE_DATA + 12'(4 * w), data_values[w]);
    write_expect(ADDR_ID, 32'h0, SLVERR);
    write_expect(ADDR_STATUS, 32'hffff_ffff, SLVERR);
    for (int c = 0; c < COUNTER_COUNT; c++)
      write_expect(ADDR_COUNTERS + 12'(4 * c), 32'h1234_5678, OKAY);
    read_check(ADDR_ID, ID_VALUE);
    for (int c = 0; c < COUNTER_COUNT; c++)
      read_check(ADDR_COUNTERS + 12'(4 * c), 32'h0);
    say("SLVERR on unmapped and read-only addresses, OKAY on counters checked");

    // Readback of every table, in several lanes. Templates have one store, so
    // their lane field is taken to be ignored.
    load_case("patterns_kv");
    program_tables();
    set_enable(1'b0);
    for (int t = 0; t < 4; t++) begin
      index = 0;
      for (int i = 0; i < prog_table.size(); i++)
        if (prog_table[i] == t) begin
          if (index % 7 == 0) begin
            table_read(t, lanes[(index / 7) % 4], prog_row[i], row_data);
            expected = programmed(t, prog_row[i]) & width_mask(t);
            if (row_data !== expected)
              fail($sformatf("table %0d row %h lane %0d reads %h, expected %h",
                             t, prog_row[i], lanes[(index / 7) % 4], row_data, expected));
          end
          index++;
        end
      if (index == 0)
        fail($sformatf("case %s writes no row of table %0d", case_name, t));
    end

    // Row numbers above 63 wrap on tables of 64 rows
    for (int i = 0; i < prog_table.size(); i++)
      if (prog_table[i] == 0) begin
        table_read(0, 3, 192 + prog_row[i] % 64, row_data);
        if (row_data !== (programmed(0, prog_row[i]) & width_mask(0)))
          fail("class map row read with TABLE_ROW above 63 does not wrap");
        break;
      end
    say("table readback checked");

    // Invalid command codes are refused and change nothing
    marker = {8{32'h0bad_c0de}};
    select_table(2, 0, prog_row[prog_table.size() - 1]);
    fill_data(marker);
    write_expect(ADDR_TABLE_COMMAND, 32'h0, SLVERR);
    write_expect(ADDR_TABLE_COMMAND, 32'h3, SLVERR);
    read_data(row_data);
    if (row_data !== marker)
      fail("an invalid table command changed TABLE_DATA");

    // A command is refused while ENABLE is 1
    set_enable(1'b1);
    write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, SLVERR);
    write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, SLVERR);
    read_data(row_data);
    if (row_data !== marker)
      fail("a table read refused with ENABLE 1 changed TABLE_DATA");
    set_enable(1'b0);
    index = prog_table.size() - 1;
    table_read(prog_table[index], 0, prog_row[index], row_data);
    if (row_data !== (programmed(prog_table[index], prog_row[index]) & width_mask(prog_table[index])))
      fail("a refused or invalid table command changed a row");
    say("refused table commands checked");

    // A command is refused while records are in the block
    fill_data(marker);
    sink_mode = SINK_LOW;
    set_enable(1'b1);
    src_gap_pct = 0;
    src_pos = 0;
    src_limit = (record_count < 6) ? record_count : 6;
    wait_sent(5000);
    set_enable(1'b0);
    read_check(ADDR_STATUS, 32'h0, 32'h1);
    write_expect(ADDR_TABLE_COMMAND, COMMAND_READ, SLVERR);
    read_data(row_data);
    if (row_data !== marker)
      fail("a table read refused with records in the block changed TABLE_DATA");
    sink_mode = SINK_RANDOM;
    sink_ready_pct = 70;
    wait_records(20000);
    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
    say("command refused while the block is busy");

    // STATUS can be read while a table command is under way
    index = -1;
    for (int i = 0; i < prog_table.size(); i++)
      if (prog_table[i] == 1)
        index = i;
    select_table(1, 0, prog_row[index]);
    fill_data(prog_data[index]);
    busy_seen = 1'b0;
    busy_reads = 0;
    command_issued = 1'b0;
    fork
      begin
        axil_write_issue(ADDR_TABLE_COMMAND, COMMAND_WRITE, 4'hf);
        command_issued = 1'b1;
        axil_write_response(ADDR_TABLE_COMMAND, resp);
        if (resp !== OKAY)
          fail($sformatf("table write answered %b", resp));
      end
      begin
        wait (command_issued);
        repeat (3) begin
          read_status(data);
          busy_reads++;
          if (data[STATUS_TABLE_BUSY])
            busy_seen = 1'b1;
        end
      end
    join
    if (!busy_seen)
      fail("TABLE_BUSY never read as 1 during a table write");
    read_check(ADDR_STATUS, 32'h1, 32'h7);

    // A read and a write of one register in one cycle return the old value.
    // Both are issued when the three readies are next high together, if that
    // happens within a few cycles, and a read taken after the write may return
    // either value.
    write_expect(ADDR_TABLE_DATA, 32'h1111_1111, OKAY);
    index = 0;
    do begin
      axil_tick();
      index++;
    end while (index < 8 && !(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1));
    fork
      write_expect(ADDR_TABLE_DATA, 32'h2222_2222, OKAY);
      axil_read(ADDR_TABLE_DATA, data, resp);
    join
    if (read_taken_cycle <= write_taken_cycle && data !== 32'h1111_1111)
      fail($sformatf("TABLE_DATA0 read with its write, %0d cycles ahead, returns %h, not the old value",
                     write_taken_cycle - read_taken_cycle, data));
    if (read_taken_cycle > write_taken_cycle && data !== 32'h1111_1111 && data !== 32'h2222_2222)
      fail($sformatf("TABLE_DATA0 read after its write returns %h", data));
    say($sformatf("read of TABLE_DATA0 taken %0d cycles after its write returns %h",
                  read_taken_cycle - write_taken_cycle, data));
    read_check(ADDR_TABLE_DATA, 32'h2222_2222);
    derive_counters(counters);
    for (int c = 0; c < COUNTER_COUNT; c++)
      zero[c] = '0;
    check_counters(counters, zero);
    test_clears_idle();
  endtask

  // Counter clears

  localparam int NO_RELEASE = 99;

  // Wait for the first core cycle of a write offer, with a read offer in the
  // same cycle when read_lag is 0, or in the next one when it is 1
  task automatic wait_offer(input int read_lag, input longint from_cycle);
    int waited = 0;
    forever begin
      @(negedge clk);
      if (axil_aclk === 1'b1 && cycle >= from_cycle && s_axil_awready === 1'b1 && s_axil_wready === 1'b1 &&
          (read_lag != 0 || s_axil_arready === 1'b1) && (read_lag != 1 || s_axil_arready === 1'b0))
        break;
      waited++;
      if (waited > 200)
        fail("no write offer comes while the channels are free");
    end
  endtask

  // Move the read offers to the write offers (lag 0) or between them (lag 1).
  // The read channel offers again two cycles after its response is taken, so
  // a read of ID whose response is taken one cycle later moves its phase.
  task automatic align_read(input int read_lag);
    bit write_offer [2];
    bit read_offer [2];
    int delay;
    for (int attempt = 0; attempt < 4; attempt++) begin
      for (int t = 0; t < 2; t++) begin
        axil_tick();
        write_offer[t] = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
        read_offer[t] = s_axil_arready === 1'b1;
      end
      if ((write_offer[0] || write_offer[1]) && (read_offer[0] || read_offer[1]) &&
          ((write_offer[0] && read_offer[0] || write_offer[1] && read_offer[1]) == (read_lag == 0)))
        return;

      // Read ID and take the response after a delay of attempt ticks
      s_axil_araddr = ADDR_ID;
      do begin
        axil_tick();
        s_axil_arvalid = 1'b1;
      end while (s_axil_arready !== 1'b1);
      axil_tick();
      s_axil_arvalid = 1'b0;
      while (s_axil_rvalid !== 1'b1)
        axil_tick();
      for (delay = 0; delay < attempt; delay++)
        axil_tick();
      s_axil_rready = 1'b1;
      axil_tick();
      s_axil_rready = 1'b0;
    end
    fail($sformatf("read offers cannot be placed at lag %0d to the write offers", read_lag));
  endtask

  // Write at a known offer, with a read at read_lag cycles (-1 for none). The
  // write's transfers are in core cycles taken-1 and taken; its response
  // must rise two AXI4-Lite cycles later, at the start of core cycle taken+3,
  // where the clear acts. With release_delta in -1 to 1 the sink takes a held
  // beat so that its count falls release_delta core cycles after the clear.
  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                             input int read_lag, input logic [11:0] read_address, input int release_delta,
                             input longint from_cycle,
                             output logic [1:0] resp, output logic [31:0] read_data, output logic [1:0] read_resp,
                             output longint taken);
    if (read_lag >= 0)
      align_read(read_lag);
    wait_offer(read_lag, from_cycle);
    taken = cycle + 1;
    if (release_delta != NO_RELEASE)
      sink_release_cycle = taken + 1 + release_delta;

    // Offer address, data and read together
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awprot = 3'($urandom_range(7));
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    if (read_lag == 0) begin
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
    end
    write_taken_cycle = cycle;

    // Check that every transfer was taken, and offer a lagging read
    axil_tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (read_lag == 1) begin
      if (s_axil_arready !== 1'b1)
        fail("the read offer is not one cycle after the write offer");
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
    end
    if (s_axil_bvalid !== 1'b0)
      fail($sformatf("write to %h answered one cycle after its transfers", address));
    @(negedge clk);
    if (s_axil_bvalid !== 1'b1)
      fail($sformatf("write to %h not answered two cycles after its transfers", address));
    axil_tick();
    s_axil_arvalid = 1'b0;

    // Take both responses
    resp = s_axil_bresp;
    s_axil_bready = 1'b1;
    axil_tick();
    s_axil_bready = 1'b0;
    read_data = '0;
    read_resp = OKAY;
    if (read_lag >= 0) begin
      while (s_axil_rvalid !== 1'b1)
        axil_tick();
      read_data = s_axil_rdata;
      read_resp = s_axil_rresp;
      s_axil_rready = 1'b1;
      axil_tick();
      s_axil_rready = 1'b0;
    end
  endtask

  task automatic clear_expect(input int counter, input logic [3:0] strb, input logic [1:0] expected);
    logic [1:0] resp;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    longint taken;
    timed_write(ADDR_COUNTERS + 12'(4 * counter), $urandom, strb, -1, ADDR_ID, NO_RELEASE, 0,
                resp, read_data, read_resp, taken);
    if (resp !== expected)
      fail($sformatf("write to %s with strobes %b answered %b, expected %b", COUNTER_NAME[counter], strb, resp, expected));
  endtask

  function automatic logic [31:0] record_count_of(input int record, input int counter);
    case (counter)
      0, 1:    return 1;
      2:       return 32'(out_match[exp_first[record]]);
      3:       return 32'(out_error[exp_first[record]]);
      4:       return 32'(rec_truncated[record]);
      default: return 32'(rec_bad_keep[record]);
    endcase
  endfunction

  task automatic expect_counters(input logic [31:0] expected [COUNTER_COUNT], input string what);
    logic [31:0] counters [COUNTER_COUNT];
    read_counters(counters);
    for (int c = 0; c < COUNTER_COUNT; c++)
      if (counters[c] !== expected[c])
        fail($sformatf("%s reads %0d after %s, expected %0d", COUNTER_NAME[c], counters[c], what, expected[c]));
  endtask

  // Send one record on an idle block and wait for it to leave
  task automatic send_record(input int record);
    src_gap_pct = 0;
    src_pos = rec_first[record];
    src_limit = record + 1;
    wait_records(5000);
    wait_status(STATUS_IDLE, 1'b1, 200, "IDLE");
  endtask

  // First record from first on that leaves in one beat and adds to counter
  function automatic int single_beat_record(input int first, input int counter);
    for (int r = first; r < record_count; r++)
      if (rec_state[r] == 0 && exp_beat_count[r] == 1 && record_count_of(r, counter) == 1)
        return r;
    return -1;
  endfunction

  // Clear each counter on an idle block with its own strobes, and check that
  // the others keep their values
  task automatic clear_each_idle(input logic [3:0] strobes [COUNTER_COUNT]);
    logic [31:0] expected [COUNTER_COUNT];
    read_counters(expected);
    for (int c = 0; c < COUNTER_COUNT; c++) begin
      clear_expect(c, 4'b0000, OKAY);
      expect_counters(expected, $sformatf("a write to %s with no strobe", COUNTER_NAME[c]));
      clear_expect(c, strobes[c], OKAY);
      say($sformatf("%s cleared from %0d with strobes %b", COUNTER_NAME[c], expected[c], strobes[c]));
      expected[c] = '0;
      expect_counters(expected, $sformatf("a clear of %s with strobes %b", COUNTER_NAME[c], strobes[c]));
    end
  endtask

  // Hold a one-beat record at the output and take it so that its count falls
  // delta core cycles after the clear of counter. The other counters must
  // count the record as usual.
  task automatic held_clear(input int record, input int counter, input int delta);
    logic [31:0] expected [COUNTER_COUNT];
    logic [1:0]  resp;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    longint      taken;
    int          waited = 0;

    read_counters(expected);
    for (int c = 0; c < COUNTER_COUNT; c++)
      expected[c] += record_count_of(record, c);
    if (delta < 0)
      expected[counter] = '0;
    else
      expected[counter] = 32'd1;

    // Send the record and let it wait at the output
    sink_release_cycle = -1;
    sink_mode = SINK_TIMED;
    src_gap_pct = 0;
    src_pos = rec_first[record];
    src_limit = record + 1;
    while (rec_out_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("row %h never reaches the output", in_row[rec_first[record]]));
    end
    wait_cycles(4);

    // Clear, and take the beat against it
    timed_write(ADDR_COUNTERS + 12'(4 * counter), 32'hffff_ffff, 4'b1111, -1, ADDR_ID, delta, 0,
                resp, read_data, read_resp, taken);
    if (resp !== OKAY)
      fail($sformatf("clear of %s answered %b", COUNTER_NAME[counter], resp));
    wait_records(200);
    if (rec_sent_cycle[record] != sink_release_cycle)
      fail($sformatf("row %h left in core cycle %0d, not %0d", in_row[rec_first[record]],
                     rec_sent_cycle[record], sink_release_cycle));
    sink_mode = SINK_ALWAYS;
    wait_cycles(8);
    expect_counters(expected, $sformatf("a clear of %s with a count %0d core cycles after it", COUNTER_NAME[counter], delta));
    say($sformatf("%s cleared with a count of row %h %0d core cycles after the clear reads %0d", COUNTER_NAME[counter],
                  in_row[rec_first[record]], delta, expected[counter]));
  endtask

  // Clears at the count of a held record: one cycle ahead, in the same core
  // cycle and one cycle behind. Returns the index after the last record used.
  task automatic held_clears(input int first, input int counter, input int other, output int next_record);
    int record = first - 1;
    for (int delta = -1; delta <= 1; delta++) begin
      record = single_beat_record(record + 1, counter);
      if (record < 0)
        fail($sformatf("case %s has too few one-beat records for %s", case_name, COUNTER_NAME[counter]));
      held_clear(record, counter, delta);
    end
    if (other >= 0) begin
      record = single_beat_record(record + 1, other);
      if (record < 0 || record_count_of(record, counter) == 0)
        fail($sformatf("case %s has no one-beat record for %s and %s", case_name, COUNTER_NAME[counter], COUNTER_NAME[other]));
      held_clear(record, other, 0);
    end
    next_record = record + 1;
  endtask

  // Clear a counter with a read of it taken read_lag cycles after the write
  task automatic clear_with_read(input int counter, input int read_lag, input logic [31:0] expected);
    logic [1:0]  resp;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    longint      taken;
    timed_write(ADDR_COUNTERS + 12'(4 * counter), $urandom, 4'b0001, read_lag, ADDR_COUNTERS + 12'(4 * counter),
                NO_RELEASE, 0, resp, read_data, read_resp, taken);
    if (resp !== OKAY || read_resp !== OKAY)
      fail($sformatf("clear of %s with a read answered %b and %b", COUNTER_NAME[counter], resp, read_resp));
    if (read_data !== expected)
      fail($sformatf("%s read taken %0d cycles after its clear returns %0d, expected %0d",
                     COUNTER_NAME[counter], read_lag, read_data, expected));
    say($sformatf("%s read taken %0d cycles after its clear returns %0d", COUNTER_NAME[counter], read_lag, read_data));
  endtask

  // Clears on an idle block: strobes, data, read with the clear, and held
  // records counted against the clear
  task automatic test_clears_idle();
    logic [31:0] expected [COUNTER_COUNT];
    logic [3:0]  strobes [6] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
    int          record;
    int          counter;

    set_enable(1'b1);
    sink_mode = SINK_ALWAYS;
    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
    record = 0;
    foreach (strobes[i]) begin
      record = single_beat_record(record, 2);
      if (record < 0)
        fail($sformatf("case %s has too few one-beat matched records", case_name));
      send_record(record);
      counter = i % 3;
      read_counters(expected);
      if (expected[counter] == '0)
        fail($sformatf("%s is 0 before its clear", COUNTER_NAME[counter]));
      clear_expect(counter, strobes[i], OKAY);
      if (strobes[i] != 4'b0000)
        expected[counter] = '0;
      expect_counters(expected, $sformatf("a write to %s with strobes %b", COUNTER_NAME[counter], strobes[i]));
    end
    say("single strobes, all strobes and no strobe checked");

    // Read in the cycle of the clear, then one cycle later
    read_counters(expected);
    clear_with_read(0, 0, expected[0]);
    read_check(ADDR_COUNTERS, 32'h0);
    send_record(single_beat_record(record + 1, 0));
    clear_with_read(0, 1, 32'h0);
    read_check(ADDR_COUNTERS, 32'h0);

    // Counts against the clear of RECORDS_OUT, then RECORDS_OUT counting in
    // the core cycle of a clear of MATCHES
    held_clears(record + 1, 1, 2, record);
  endtask

  // Records whose first beat was taken and that have not left
  function automatic int records_in_block();
    int count = 0;
    for (int r = 0; r < record_count; r++)
      if (rec_state[r] != 0 && !rec_received[r])
        count++;
    return count;
  endfunction

  // Send a case and clear every counter in mid-traffic, each with a read in
  // the cycle of its clear. The input pauses inside a record, so the input
  // counters have no count near their clears, while records still leave: a
  // record whose last beat moves in core cycle c counts the output counters
  // in c+2.
  task automatic run_case_cleared(input string name, input int gap_pct, input int ready_pct, input int held_counter);
    logic [31:0] base [COUNTER_COUNT];
    logic [31:0] counts_before [COUNTER_COUNT];
    logic [31:0] counts_after [COUNTER_COUNT];
    logic [31:0] counters [COUNTER_COUNT];
    logic [31:0] read_value [COUNTER_COUNT];
    longint      clear_cycle [COUNTER_COUNT];
    int          entered [$];
    int          order [COUNTER_COUNT] = '{1, 2, 3, 0, 4, 5};
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    longint      taken;
    longint      count_cycle;
    int          first;
    int          pause;
    int          near;
    int          waited;
    int          in_flight;
    int          c;
    bit          reuse;

    // Keep the tables of the case that was run last
    reuse = name == case_name;
    load_case(name);
    if (reuse)
      set_enable(1'b1);
    else
      program_tables();
    first = 0;
    if (held_counter >= 0)
      held_clears(0, held_counter, -1, first);
    read_counters(base);
    for (int r = 0; r < record_count; r++)
      entered.push_back(0);

    // Stop the source before the second beat of a record half way in
    pause = -1;
    for (int r = first + (record_count - first) / 2; r < record_count && pause < 0; r++)
      if (rec_beat_count[r] > 2)
        pause = r;
    if (pause < 0)
      fail($sformatf("case %s has no record of three beats to pause in", name));
    src_stop = rec_first[pause] + 1;
    src_gap_pct = gap_pct;
    sink_mode = SINK_RANDOM;
    sink_ready_pct = ready_pct;
    src_pos = rec_first[first];
    src_limit = record_count;
    waited = 0;
    while (!(src_pos == src_stop && !rec_in_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("input beat %0d is not reached", src_stop));
    end
    in_flight = records_in_block();
    while (records_in_block() > in_flight / 2) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("records of case %s do not leave while the input pauses", name));
    end
    say($sformatf("input paused inside row %h, %0d records out, %0d in the block",
                  in_row[rec_first[pause]], records_received, records_in_block()));

    // Clear the output counters while records leave, then the input counters
    // once their last count is well past
    foreach (order[i]) begin
      c = order[i];
      if (c == 0)
        while (cycle < src_take_cycle + 32)
          @(negedge clk);
      for (int r = 0; r < record_count; r++)
        if (c == 0 ? rec_state[r] != 0 : rec_state[r] == 2)
          entered[r] = entered[r] | (1 << c);
      timed_write(ADDR_COUNTERS + 12'(4 * c), $urandom, 4'($urandom_range(15, 1)), 0, ADDR_COUNTERS + 12'(4 * c),
                  NO_RELEASE, 0, resp, read_value[c], read_resp, taken);
      if (resp !== OKAY || read_resp !== OKAY)
        fail($sformatf("clear of %s in mid-traffic answered %b, its read %b", COUNTER_NAME[c], resp, read_resp));
      clear_cycle[c] = taken + 3;
    end
    src_stop = -1;
    wait_records(50000);
    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
    wait_cycles(8);
    read_counters(counters);

    // Split each counter's counts at its clear
    for (c = 0; c < COUNTER_COUNT; c++) begin
      counts_before[c] = base[c];
      counts_after[c] = '0;
      near = 0;
      for (int r = first; r < record_count; r++) begin
        if (!rec_counted[r] || record_count_of(r, c) == 0)
          continue;
        if (c == 0 || c >= 4) begin
          if (((entered[r] >> c) & 1) != 0)
            counts_before[c]++;
          else
            counts_after[c]++;
        end else begin
          count_cycle = rec_sent_cycle[r] + 2;
          if (count_cycle <= clear_cycle[c] - 2)
            counts_before[c]++;
          else if (count_cycle >= clear_cycle[c])
            counts_after[c]++;
          if (count_cycle >= clear_cycle[c] - 8 && count_cycle <= clear_cycle[c] + 8)
            near++;
        end
      end
      if (read_value[c] !== counts_before[c])
        fail($sformatf("%s read in the cycle of its clear returns %0d, expected %0d", COUNTER_NAME[c], read_value[c], counts_before[c]));
      if (counters[c] !== counts_after[c])
        fail($sformatf("%s counts %0d after its clear in mid-traffic, expected %0d", COUNTER_NAME[c], counters[c], counts_after[c]));
      say($sformatf("%s cleared in core cycle %0d: %0d before, %0d after, %0d counts within 8 cycles",
                    COUNTER_NAME[c], clear_cycle[c], counts_before[c] - base[c], counts_after[c], near));
    end
    say($sformatf("case %s: %0d records checked with clears in mid-traffic", name, records_received));
  endtask

  // Write a counter with a STATUS read in one cycle while rst_n moves one core
  // cycle at a time across it. The write must be refused exactly when the read
  // sees CORE_RESET, and the sweep must cross the edge of CORE_RESET, so that
  // one write sees its first cycle at 1 (falls is 0) or at 0 (falls is 1).
  task automatic core_reset_sweep(input bit falls);
    localparam int STEPS = 12;
    logic [1:0]  resp;
    logic [31:0] status;
    logic [1:0]  status_resp;
    longint      taken;
    longint      anchor;
    int          counter;
    bit          seen [STEPS];
    int          edge_step;

    for (int step = 0; step < STEPS; step++) begin
      counter = step % COUNTER_COUNT;
      if (!falls) begin
        rst_n = 1'b0;
        wait_status(STATUS_CORE_RESET, 1'b1, 20, "CORE_RESET to rise");
        wait_cycles(8);
      end
      align_read(0);
      wait_offer(0, 0);
      anchor = cycle;
      fork
        begin
          wait_cycles(step);
          rst_n = !falls;
        end
        timed_write(ADDR_COUNTERS + 12'(4 * counter), $urandom, 4'b1111, 0, ADDR_STATUS, NO_RELEASE,
                    anchor + (falls ? 8 : 12), resp, status, status_resp, taken);
      join
      if (status_resp !== OKAY)
        fail($sformatf("STATUS read with a counter write answered %b", status_resp));
      seen[step] = status[STATUS_CORE_RESET];
      if (resp !== (seen[step] ? SLVERR : OKAY))
        fail($sformatf("write to %s answered %b while STATUS read with it gives CORE_RESET %b",
                       COUNTER_NAME[counter], resp, seen[step]));
      if (falls) begin
        wait_cycles(16);
        rst_n = 1'b1;
      end
      wait_status(STATUS_CORE_RESET, 1'b0, 40, "CORE_RESET to clear");
    end

    // The sweep must hold one change of CORE_RESET, and only one
    edge_step = -1;
    for (int step = 1; step < STEPS; step++)
      if (seen[step] != seen[step - 1]) begin
        if (edge_step >= 0 || seen[step] != !falls)
          fail($sformatf("CORE_RESET seen by the writes of the sweep is not one step: %p", seen));
        edge_step = step;
      end
    if (edge_step < 0)
      fail($sformatf("the sweep never crosses the %s of CORE_RESET", falls ? "rise" : "fall"));
    say($sformatf("counter writes across the %s of CORE_RESET: %s up to step %0d, %s after",
                  falls ? "rise" : "fall", falls ? "SLVERR" : "OKAY", edge_step - 1, falls ? "OKAY" : "SLVERR"));
    for (int c = 0; c < COUNTER_COUNT; c++)
      read_check(ADDR_COUNTERS + 12'(4 * c), 32'h0);
  endtask

  // Counter writes against the AXI4-Lite reset on an idle block. A write
  // offered during the reset is not taken and clears nothing. One held across
  // its end is served when the port opens. One whose transfers are taken at
  // the first or second edge after axil_aresetn falls clears its counter, and
  // its response is lost.
  task automatic axil_reset_clears();
    logic [31:0] expected [COUNTER_COUNT];
    int          hold;

    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
    read_counters(expected);
    for (int c = 0; c < 4; c++)
      if (expected[c] == '0 && c != 3)
        fail($sformatf("%s is 0 before the AXI4-Lite reset", COUNTER_NAME[c]));

    // Offered during the reset and withdrawn before it ends
    axil_tick();
    axil_aresetn = 1'b0;
    axil_restart = 1'b1;
    repeat (2)
      axil_tick();
    axil_ready_check = 1'b1;
    s_axil_awaddr = ADDR_COUNTERS;
    s_axil_wdata = 32'hffff_ffff;
    s_axil_wstrb = 4'b1111;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (6) begin
      axil_tick();
      if (s_axil_bvalid !== 1'b0)
        fail("write response during the AXI4-Lite reset");
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    axil_tick();
    axil_ready_check = 1'b0;
    axil_aresetn = 1'b1;
    repeat (4)
      axil_tick();
    expect_counters(expected, "a counter write offered during the AXI4-Lite reset");
    say("counter write offered during the AXI4-Lite reset is not taken");

    // Held across the end of the reset
    axil_tick();
    axil_aresetn = 1'b0;
    axil_restart = 1'b1;
    fork
      begin
        repeat (2)
          axil_tick();
        axil_ready_check = 1'b1;
        repeat (6)
          axil_tick();
        axil_ready_check = 1'b0;
        axil_aresetn = 1'b1;
      end
      begin
        axil_tick();
        write_expect(ADDR_COUNTERS + 12'h4, 32'h0, OKAY, 4'b0010);
      end
    join
    expected[1] = '0;
    expect_counters(expected, "a clear of RECORDS_OUT held across the AXI4-Lite reset");
    say("clear of RECORDS_OUT held across the AXI4-Lite reset is served after it");

    // Taken at the first, then at the second edge after axil_aresetn falls:
    // the reset falls in the cycle of the offer, or in the cycle before it
    for (int c = 2; c <= 3; c++) begin
      hold = c - 2;
      do
        @(negedge clk);
      while (!(axil_aclk === 1'b1 && (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) == (hold == 0)));
      if (hold == 1) begin
        axil_aresetn = 1'b0;
        axil_tick();
      end
      axil_tick();
      if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
        fail($sformatf("no write offer %0d cycles after axil_aresetn falls", hold));
      axil_aresetn = 1'b0;
      axil_restart = 1'b1;
      s_axil_awaddr = ADDR_COUNTERS + 12'(4 * c);
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'b1000;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      axil_tick();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (hold == 0) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0)
          fail("write offered again in the cycle after its transfers");
        axil_tick();
      end
      axil_ready_check = 1'b1;
      repeat (6) begin
        axil_tick();
        if (s_axil_bvalid !== 1'b0)
          fail($sformatf("write response to %s taken at the AXI4-Lite reset", COUNTER_NAME[c]));
      end
      axil_ready_check = 1'b0;
      axil_aresetn = 1'b1;
      repeat (4) begin
        axil_tick();
        if (s_axil_bvalid !== 1'b0)
          fail($sformatf("write response to %s after the AXI4-Lite reset", COUNTER_NAME[c]));
      end
      expected[c] = '0;
      expect_counters(expected, $sformatf("a clear of %s taken at edge %0d of the AXI4-Lite reset", COUNTER_NAME[c], hold + 1));
      say($sformatf("clear of %s taken at edge %0d after axil_aresetn falls clears it without a response",
                    COUNTER_NAME[c], hold + 1));
    end
    set_enable(1'b1);
  endtask

  // Main sequence
  initial begin : main
    int     seed;
    int     watchdog_cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    watchdog_cycles = 250000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        repeat (watchdog_cycles)
          @(posedge clk);
        fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
      end
    join_none

    $display("run %s, clk period %0.3f ns, axil_aclk period %0.3f ns", test_name, period_ns, 2.0 * period_ns);
    start_resets();
    case (test_name)
      "patterns":     test_patterns();
      "lengths":      test_lengths();
      "parity":       test_parity();
      "workload":     test_throughput("workload", "bytes_per_cycle", 0.0);
      "tput16":       test_throughput("tput16", "bytes_per_cycle_16", 12.0);
      "tput32":       test_throughput("tput32", "bytes_per_cycle_32", 14.0);
      "tput80":       test_throughput("tput80", "bytes_per_cycle_80", 14.5);
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "axil_reset":   test_axil_reset();
      "registers":    test_registers();
      "slots":        run_paused("slots", 1'b1);
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(20);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
