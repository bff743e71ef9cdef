// Unknown-start reset bench of the engine partition

`timescale 1ns/1ps

module xprop_engine_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM   = 4;
  localparam int RUN_CYCLES   = 300;

  logic         clk = 1'b0;
  logic         rst;
  logic         cfg_valid;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   feed_credit;
  logic         span_valid;
  logic [5:0]   span_buf;
  logic         span_match;
  logic         span_error;
  logic [5:0]   span_template;
  logic [8:0]   span_length;
  logic [143:0] span_tags;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  int cycle  = 0;
  int errors = 0;

  always #0.625 clk = ~clk;

  rxe_engine dut (
    .clk           (clk),
    .rst           (rst),
    .feed_valid    (1'b0),
    .feed_lane     (2'd0),
    .feed_slot     (1'b0),
    .feed_first    (1'b0),
    .feed_last     (1'b0),
    .feed_count    (5'd0),
    .feed_buf      (6'd0),
    .feed_data     (128'd0),
    .feed_credit   (feed_credit),
    .span_valid    (span_valid),
    .span_ready    (1'b1),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Check the control outputs at every falling edge once the reset has acted
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM && $isunknown({feed_credit, span_valid, span_match, span_error, cfg_rvalid})) begin
      if (errors < 10)
        $display("cycle %0d: unknown control output: feed_credit %b span_valid %b span_match %b span_error %b cfg_rvalid %b",
                 cycle, feed_credit, span_valid, span_match, span_error, cfg_rvalid);
      errors <= errors + 1;
    end
  end

  // Send one configuration transfer and wait for its answer
  task automatic configure(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(negedge clk);
      if (cfg_rvalid === 1'b1)
        return;
    end
    $display("no cfg_rvalid for a configuration transfer");
    errors++;
  endtask

  initial begin
    rst       = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    $display("reset held for %0d cycles, outputs checked from cycle %0d", RESET_CYCLES, CHECK_FROM);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    $display("reset released at cycle %0d", cycle);

    // Exercise the staging row, which needs no table contents
    repeat (20) @(negedge clk);
    configure(1'b1, 16'h0003, 32'h1234_5678);
    configure(1'b0, 16'h0003, 32'h0);
    repeat (RUN_CYCLES) @(negedge clk);

    // Reset a running partition again
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (50) @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output", cycle - CHECK_FROM, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10us;
    $display("watchdog: no end after 10 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
