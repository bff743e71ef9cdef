// Fiesole-RXE top testbench harness

package rxe_top_bench_pkg;

  // Register map
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_TABLE_SELECT  = 12'h010;
  localparam logic [11:0] ADDR_TABLE_ROW     = 12'h014;
  localparam logic [11:0] ADDR_TABLE_COMMAND = 12'h018;
  localparam logic [11:0] ADDR_TABLE_DATA    = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS      = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int STATUS_IDLE       = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_TABLE_BUSY = 2;

  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ  = 2;

  // AXI4-Lite ticks that a transfer may wait
  localparam int AXIL_TIMEOUT = 4000;

  // Words of TABLE_DATA that a row of each table fills
  function automatic int row_words(input int table_index);
    return (table_index == 0) ? 1 : (table_index == 1) ? 4 : 8;
  endfunction

  // One beat of a record, as in.txt and out.txt give it
  typedef struct packed {
    logic         last;
    logic [15:0]  keep;
    logic [15:0]  row;
    logic         match;
    logic         error;
    logic [127:0] data;
  } record_beat_t;

endpackage

module rxe_top_harness #(
  // Level of rec_out_ready until a bench drives it
  parameter bit OUTPUT_READY = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_top_bench_pkg::*;

  // Delays follow +period_ns, which is only known at run time
  /* verilator lint_off ZERODLY */

  // Clocks and resets. The core period is read in its declaration, so that
  // every process sees +period_ns from time 0.
  real    period_ns = given_period();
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
  logic         rec_out_ready = OUTPUT_READY;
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

  // Scan, in function mode unless a bench raises test_mode
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rxe_top dut (.*);

  function automatic real given_period();
    real period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // Drive both clocks from one process so that their rising edges share a
  // time step, axil_aclk at twice the core period
  initial begin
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

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Start the watchdog and release both resets. The design's own assertions
  // are judged only once both resets have reached every unit.
  task automatic start(input int watchdog_cycles);
    fork
      begin
        repeat (watchdog_cycles)
          @(posedge clk);
        fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
      end
    join_none

    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    $assertoff(0, dut);
    wait_cycles(8);
    $asserton(0, dut);
    axil_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(24);
  endtask

  // Case files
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

  // Input beats, with match and error at 0
  task automatic load_input(input string case_name, output record_beat_t beats [$]);
    int           fd;
    logic [3:0]   last;
    logic [15:0]  keep;
    logic [15:0]  row;
    logic [127:0] data;

    open_file(case_name, "in.txt", fd);
    while ($fscanf(fd, "%h %h %h %h", last, keep, row, data) == 4)
      beats.push_back({last[0], keep, row, 1'b0, 1'b0, data});
    $fclose(fd);
  endtask

  // Index the output beats by the row of their record, which is unique
  // within a case
  task automatic load_output(input string case_name, output record_beat_t beats [$], output int first [int]);
    int           fd;
    logic [3:0]   last;
    logic [15:0]  keep;
    logic [15:0]  row;
    logic [3:0]   match;
    logic [3:0]   error;
    logic [127:0] data;

    open_file(case_name, "out.txt", fd);
    while ($fscanf(fd, "%h %h %h %h %h %h", last, keep, row, match, error, data) == 6) begin
      if (beats.size() == 0 || beats[beats.size() - 1].last)
        first[int'(row)] = beats.size();
      beats.push_back({last[0], keep, row, match[0], error[0], data});
    end
    $fclose(fd);
  endtask

  // Offer one input beat and return at the falling edge before the rising
  // edge that takes it
  task automatic offer_beat(input record_beat_t beat);
    rec_in_valid = 1'b1;
    rec_in_data = beat.data;
    rec_in_keep = beat.keep;
    rec_in_last = beat.last;
    rec_in_row = beat.row;
    do
      @(negedge clk);
    while (rec_in_ready !== 1'b1);
  endtask

  // AXI4-Lite master, driven just before each rising edge of axil_aclk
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

  // Table rows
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

  // Write every row with the engine stopped, and set ENABLE after them if asked
  task automatic program_tables(input int tables [$], input int rows [$], input logic [255:0] data [$],
                                input bit enable);
    write_expect(ADDR_CONTROL, 32'h0, OKAY);
    wait_status(STATUS_IDLE, 1'b1, "IDLE");
    for (int i = 0; i < tables.size(); i++)
      write_row(tables[i], rows[i], data[i]);
    if (enable)
      write_expect(ADDR_CONTROL, 32'h1, OKAY);
    say($sformatf("programmed %0d table rows", tables.size()));
  endtask

endmodule
