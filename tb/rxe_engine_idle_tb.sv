// Engine partition idle bench

`timescale 1ns/1ps

module rxe_engine_idle_tb;

  localparam int MAX_PROG = 512;
  localparam int SETTLE_CYCLES = 100;
  localparam int ANSWER_LIMIT = 200;
  localparam int CYCLE_LIMIT = 200000;

  // Design and clock
  rxe_engine_harness harness ();

  logic [1:0]    prog_table [MAX_PROG];
  logic [7:0]    prog_row   [MAX_PROG];
  logic [255:0]  prog_data  [MAX_PROG];
  int            prog_count = 0;

  string   case_name = "workload";
  int      idle_cycles = 2000;
  longint  cycle = 0;
  int      errors = 0;
  bit      idle_window = 1'b0;
  int      cfg_answers = 0;
  logic [31:0] cfg_last_rdata = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Watch the outputs at each rising edge
  always @(posedge harness.clk) begin
    cycle++;
    if (!harness.rst) begin
      if ($isunknown({harness.feed_credit, harness.span_valid, harness.cfg_rvalid}))
        fail("control output unknown after reset");
      if (harness.cfg_rvalid) begin
        cfg_answers++;
        cfg_last_rdata = harness.cfg_rdata;
      end
      if (harness.span_valid)
        fail("span report with no record sent");
      if (idle_window && harness.cfg_rvalid)
        fail("configuration answer inside the idle window");
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic step();
    @(negedge harness.clk);
  endtask

  // Read the table rows of one case
  task automatic load_rows(input string name);
    int           file;
    logic [3:0]   table_number;
    logic [15:0]  row;
    logic [255:0] row_data;

    file = $fopen({"tests/cases/", name, "/prog.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, "/prog.txt"});
      return;
    end
    while (!$feof(file) && prog_count < MAX_PROG) begin
      if ($fscanf(file, "%h %h %h\n", table_number, row, row_data) != 3)
        break;
      // Table 3 (templates) lives at the top, not in the partition
      if (table_number < 3) begin
        prog_table[prog_count] = table_number[1:0];
        prog_row[prog_count] = row[7:0];
        prog_data[prog_count] = row_data;
        prog_count++;
      end
    end
    $fclose(file);
    if (prog_count == 0)
      fail({"case ", name, " has no partition table rows"});
    $display("case %s: %0d table rows", name, prog_count);
  endtask

  // One configuration transfer, with the inputs held at zero around it
  task automatic cfg_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] data,
                              output logic [31:0] read_data);
    int earlier = cfg_answers;
    int waited = 0;

    harness.cfg_valid = 1'b1;
    harness.cfg_write = write;
    harness.cfg_addr = address;
    harness.cfg_wdata = data;
    step();
    harness.cfg_valid = 1'b0;
    harness.cfg_write = 1'b0;
    harness.cfg_addr = '0;
    harness.cfg_wdata = '0;
    while (cfg_answers == earlier && waited < ANSWER_LIMIT) begin
      step();
      waited++;
    end
    read_data = cfg_last_rdata;
    if (cfg_answers == earlier)
      fail($sformatf("no cfg_rvalid for address %h", address));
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

  task automatic program_tables();
    logic [31:0] unused;
    for (int i = 0; i < prog_count; i++) begin
      for (int w = 0; w < table_words(prog_table[i]); w++)
        cfg_transfer(1'b1, {13'd0, w[2:0]}, prog_data[i][32 * w +: 32], unused);
      cfg_transfer(1'b1, {3'b001, prog_table[i], 3'd0, prog_row[i]}, 32'd0, unused);
    end
  endtask

  // Read back the last row written to each table, from its first lane
  task automatic check_tables();
    logic [31:0]  word;
    logic [255:0] row_data;
    logic [2:0]   lane;
    for (int t = 0; t < 3; t++) begin
      int last = -1;
      for (int i = 0; i < prog_count; i++)
        if (prog_table[i] == 2'(t))
          last = i;
      if (last < 0)
        continue;
      lane = (t == 2) ? 3'd1 : 3'd0;
      cfg_transfer(1'b0, {3'b001, 2'(t), lane, prog_row[last]}, 32'd0, word);
      for (int w = 0; w < 8; w++) begin
        cfg_transfer(1'b0, {13'd0, w[2:0]}, 32'd0, word);
        row_data[32 * w +: 32] = word;
      end
      if (row_data != (prog_data[last] & table_mask(2'(t))))
        fail($sformatf("table %0d row %h reads %h after the idle window", t,
                       prog_row[last], row_data));
    end
  endtask

  initial begin
    harness.rst = 1'b1;
    harness.feed_valid = 1'b0;
    harness.feed_lane = '0;
    harness.feed_slot = 1'b0;
    harness.feed_first = 1'b0;
    harness.feed_last = 1'b0;
    harness.feed_count = '0;
    harness.feed_buf = '0;
    harness.feed_data = '0;
    harness.span_ready = 1'b1;
    harness.cfg_valid = 1'b0;
    harness.cfg_write = 1'b0;
    harness.cfg_addr = '0;
    harness.cfg_wdata = '0;
    harness.scan_en = 1'b0;
    harness.test_mode = 1'b0;
    harness.scan_in = '0;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("idle run: case %s, %0d idle cycles, clock period %0.3f ns",
             case_name, idle_cycles, harness.period_ns);

    // Reset and load the tables as the workload run does
    load_rows(case_name);
    repeat (8)
      step();
    harness.rst = 1'b0;
    repeat (4)
      step();
    program_tables();
    $display("programmed %0d table rows at cycle %0d", prog_count, cycle);

    // Let the last table write finish, then idle with every input still
    repeat (SETTLE_CYCLES)
      step();
    idle_window = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (idle_cycles)
      step();
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("FIGURE idle_cycles %0d", idle_cycles);
    idle_window = 1'b0;

    check_tables();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
