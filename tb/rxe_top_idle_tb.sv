// Fiesole-RXE top-level idle bench

module rxe_top_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_top_bench_pkg::*;

  localparam int SETTLE_CYCLES = 100;

  // Design and clocks, with rec_out_ready held at 1
  rxe_top_harness #(.OUTPUT_READY(1'b1)) harness ();

  // Verdict
  string test_name = "idle";
  string case_name = "workload";
  int    idle_cycles = 2000;
  bit    finished = 1'b0;
  bit    idle_window = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (core cycle %0d)", reason, harness.cycle);
      $finish;
    end
  endtask

  task automatic say(input string text);
    $display("[%0d] %s", harness.cycle, text);
  endtask

  // Nothing may move on the outputs while the block idles
  always @(posedge harness.clk)
    if (idle_window) begin
      if (harness.rec_out_valid !== 1'b0)
        fail("rec_out_valid inside the idle window");
      if (harness.s_axil_bvalid !== 1'b0 || harness.s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite response inside the idle window");
    end

  // Table rows of the case
  int           prog_table [$];
  int           prog_row [$];
  logic [255:0] prog_data [$];

  task automatic load_rows(input string name);
    string        path = {"tests/cases/", name, "/prog.txt"};
    int           fd;
    logic [1:0]   table_index;
    logic [7:0]   row;
    logic [255:0] wide;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    while ($fscanf(fd, "%h %h %h", table_index, row, wide) == 3) begin
      prog_table.push_back(int'(table_index));
      prog_row.push_back(int'(row));
      prog_data.push_back(wide);
    end
    $fclose(fd);
    if (prog_table.size() == 0)
      fail($sformatf("case %s has no table rows", name));
    say($sformatf("case %s: %0d table rows", name, prog_table.size()));
  endtask

  // Own AXI4-Lite master, which parks address, data and strobes at zero after
  // each transfer. The input levels in the idle window, and so the idle
  // figures, depend on it, so it stays apart from the harness's master.
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int ticks = 0;

    harness.axil_tick();
    harness.s_axil_awaddr = addr;
    harness.s_axil_wdata = data;
    harness.s_axil_wstrb = 4'hf;
    harness.s_axil_awvalid = 1'b1;
    harness.s_axil_wvalid = 1'b1;
    harness.s_axil_bready = 1'b1;
    while (!(aw_done && w_done)) begin
      if (harness.s_axil_awvalid && harness.s_axil_awready === 1'b1)
        aw_done = 1'b1;
      if (harness.s_axil_wvalid && harness.s_axil_wready === 1'b1)
        w_done = 1'b1;
      harness.axil_tick();
      if (aw_done)
        harness.s_axil_awvalid = 1'b0;
      if (w_done)
        harness.s_axil_wvalid = 1'b0;
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("write to %h is not accepted", addr));
    end
    ticks = 0;
    while (harness.s_axil_bvalid !== 1'b1) begin
      harness.axil_tick();
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("write to %h gets no response", addr));
    end
    if (harness.s_axil_bresp !== OKAY)
      fail($sformatf("write to %h answered %b", addr, harness.s_axil_bresp));
    harness.axil_tick();
    harness.s_axil_bready = 1'b0;
    harness.s_axil_awaddr = '0;
    harness.s_axil_wdata = '0;
    harness.s_axil_wstrb = '0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    int ticks = 0;

    harness.axil_tick();
    harness.s_axil_araddr = addr;
    harness.s_axil_arvalid = 1'b1;
    harness.s_axil_rready = 1'b1;
    while (harness.s_axil_arready !== 1'b1) begin
      harness.axil_tick();
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("read of %h is not accepted", addr));
    end
    harness.axil_tick();
    harness.s_axil_arvalid = 1'b0;
    ticks = 0;
    while (harness.s_axil_rvalid !== 1'b1) begin
      harness.axil_tick();
      if (++ticks > AXIL_TIMEOUT)
        fail($sformatf("read of %h gets no data", addr));
    end
    data = harness.s_axil_rdata;
    if (harness.s_axil_rresp !== OKAY)
      fail($sformatf("read of %h answered %b", addr, harness.s_axil_rresp));
    harness.axil_tick();
    harness.s_axil_rready = 1'b0;
    harness.s_axil_araddr = '0;
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    for (int reads = 0; reads < 2000; reads++) begin
      axil_read(ADDR_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    fail($sformatf("STATUS stays %h while waiting for %s", status, what));
  endtask

  function automatic logic [255:0] width_mask(input int table_index);
    case (table_index)
      0:       return {235'd0, {21{1'b1}}};
      1:       return {128'd0, {128{1'b1}}};
      default: return {256{1'b1}};
    endcase
  endfunction

  // Program the case's tables with ENABLE 0, then enable, as the workload run does
  task automatic program_tables();
    axil_write(ADDR_CONTROL, 32'd0);
    wait_status(STATUS_IDLE, 1'b1, "IDLE");
    for (int i = 0; i < prog_table.size(); i++) begin
      axil_write(ADDR_TABLE_SELECT, 32'(prog_table[i]));
      axil_write(ADDR_TABLE_ROW, 32'(prog_row[i]));
      for (int w = 0; w < row_words(prog_table[i]); w++)
        axil_write(ADDR_TABLE_DATA + 12'(4 * w), prog_data[i][32*w +: 32]);
      axil_write(ADDR_TABLE_COMMAND, COMMAND_WRITE);
    end
    wait_status(STATUS_TABLE_BUSY, 1'b0, "TABLE_BUSY to fall");
    axil_write(ADDR_CONTROL, 32'd1);
    say($sformatf("programmed %0d table rows of case %s", prog_table.size(), case_name));
  endtask

  // Read back the last row written to each table, from lane 0
  task automatic check_tables();
    logic [31:0]  word;
    logic [255:0] data;
    axil_write(ADDR_CONTROL, 32'd0);
    wait_status(STATUS_IDLE, 1'b1, "IDLE");
    for (int t = 0; t < 4; t++) begin
      int last = -1;
      for (int i = 0; i < prog_table.size(); i++)
        if (prog_table[i] == t)
          last = i;
      if (last < 0)
        continue;
      axil_write(ADDR_TABLE_SELECT, 32'(t));
      axil_write(ADDR_TABLE_ROW, 32'(prog_row[last]));
      axil_write(ADDR_TABLE_COMMAND, COMMAND_READ);
      wait_status(STATUS_TABLE_BUSY, 1'b0, "a table read");
      for (int w = 0; w < 8; w++) begin
        axil_read(ADDR_TABLE_DATA + 12'(4 * w), word);
        data[32*w +: 32] = word;
      end
      if (data !== (prog_data[last] & width_mask(t)))
        fail($sformatf("table %0d row %h reads %h after the idle window", t, prog_row[last], data));
    end
  endtask

  // The design's own assertions are judged only once both resets have
  // reached every unit, as in the top-level testbench
  initial
    $assertoff(0, harness.dut);

  initial begin : main
    fork
      begin
        repeat (200000)
          @(posedge harness.clk);
        fail("watchdog after 200000 core cycles");
      end
    join_none

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (test_name != "idle")
      fail($sformatf("no run named %s", test_name));
    $display("run %s: case %s, %0d idle core cycles, clk period %0.3f ns, axil_aclk period %0.3f ns",
             test_name, case_name, idle_cycles, harness.period_ns, 2.0 * harness.period_ns);

    // Reset and load the tables
    load_rows(case_name);
    repeat (8)
      @(negedge harness.clk);
    $asserton(0, harness.dut);
    harness.axil_aresetn = 1'b1;
    harness.rst_n = 1'b1;
    repeat (24)
      @(negedge harness.clk);
    program_tables();

    // Idle with both clocks running and every input still
    repeat (SETTLE_CYCLES)
      @(negedge harness.clk);
    idle_window = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (idle_cycles)
      @(negedge harness.clk);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("FIGURE idle_cycles %0d", idle_cycles);
    idle_window = 1'b0;

    check_tables();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
