// Unknown-start reset bench of the top

`timescale 1ns/1ps

module xprop_top_tb;

  localparam int CHECK_AFTER = 10;
  localparam int HOLD_CYCLES = 20;
  localparam int RUN_CYCLES  = 300;

  logic         clk = 1'b0;
  logic         axil_aclk = 1'b0;
  logic         rst_n;
  logic         axil_aresetn;
  logic         s_axil_arvalid;
  logic [11:0]  s_axil_araddr;
  logic         rec_in_ready;
  logic         rec_out_valid;
  logic [127:0] rec_out_data;
  logic [15:0]  rec_out_keep;
  logic         rec_out_last;
  logic [15:0]  rec_out_row;
  logic         rec_out_match;
  logic         rec_out_error;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [19:0]  scan_out;

  string case_name;
  int    cycle = 0;
  int    errors = 0;
  int    core_from = 1 << 30;
  int    axil_from = 1 << 30;

  // The AXI4-Lite clock rises with every other core clock edge
  always #0.625 clk = ~clk;
  always #1.25 axil_aclk = ~axil_aclk;

  rxe_top dut (
    .clk            (clk),
    .axil_aclk      (axil_aclk),
    .rst_n          (rst_n),
    .axil_aresetn   (axil_aresetn),
    .rec_in_valid   (1'b0),
    .rec_in_ready   (rec_in_ready),
    .rec_in_data    (128'd0),
    .rec_in_keep    (16'd0),
    .rec_in_last    (1'b0),
    .rec_in_row     (16'd0),
    .rec_out_valid  (rec_out_valid),
    .rec_out_ready  (1'b1),
    .rec_out_data   (rec_out_data),
    .rec_out_keep   (rec_out_keep),
    .rec_out_last   (rec_out_last),
    .rec_out_row    (rec_out_row),
    .rec_out_match  (rec_out_match),
    .rec_out_error  (rec_out_error),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Check each domain's control outputs at every falling core edge once its reset has acted
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= core_from && $isunknown({rec_in_ready, rec_out_valid, rec_out_last, rec_out_match, rec_out_error})) begin
      if (errors < 10)
        $display("cycle %0d: unknown core output: rec_in_ready %b rec_out_valid %b rec_out_last %b rec_out_match %b rec_out_error %b",
                 cycle, rec_in_ready, rec_out_valid, rec_out_last, rec_out_match, rec_out_error);
      errors <= errors + 1;
    end
    if (cycle >= axil_from && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      if (errors < 10)
        $display("cycle %0d: unknown AXI4-Lite output: awready %b wready %b bvalid %b arready %b rvalid %b",
                 cycle, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid);
      errors <= errors + 1;
    end
  end

  task automatic assert_core_reset;
    rst_n = 1'b0;
    if (core_from > cycle + CHECK_AFTER)
      core_from = cycle + CHECK_AFTER;
    $display("cycle %0d: rst_n asserted", cycle);
  endtask

  task automatic assert_axil_reset;
    axil_aresetn = 1'b0;
    if (axil_from > cycle + CHECK_AFTER)
      axil_from = cycle + CHECK_AFTER;
    $display("cycle %0d: axil_aresetn asserted", cycle);
  endtask

  // Read one register, holding the address until it is taken
  task automatic read_register(input logic [11:0] address);
    @(negedge axil_aclk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge axil_aclk);
      if (s_axil_arready === 1'b1)
        break;
    end
    @(negedge axil_aclk);
    s_axil_arvalid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      if (s_axil_rvalid === 1'b1) begin
        $display("cycle %0d: read %03h = %08h", cycle, address, s_axil_rdata);
        return;
      end
      @(negedge axil_aclk);
    end
    $display("no read response for %03h", address);
    errors++;
  endtask

  initial begin
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    rst_n          = 1'b1;
    axil_aresetn   = 1'b1;
    if (!$value$plusargs("reset=%s", case_name) || !(case_name inside {"core", "axil"})) begin
      $display("give +reset=core or +reset=axil");
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: outputs checked from %0d core cycles after their domain's reset is asserted", case_name, CHECK_AFTER);

    // Assert both resets from the unknown state, as at power-up, and release the named one last
    #0.1;
    assert_core_reset();
    assert_axil_reset();
    repeat (HOLD_CYCLES) @(negedge clk);
    if (case_name == "core")
      axil_aresetn = 1'b1;
    else
      rst_n = 1'b1;
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    $display("cycle %0d: both resets released", cycle);

    // Idle, then read the identifier and status
    repeat (RUN_CYCLES) @(negedge clk);
    read_register(12'h000);
    read_register(12'h008);

    // Apply the named reset alone to the running block
    if (case_name == "core")
      assert_core_reset();
    else
      assert_axil_reset();
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    $display("cycle %0d: %s reset released", cycle, case_name);
    repeat (RUN_CYCLES) @(negedge clk);
    read_register(12'h008);

    $display("%0d cycles run, %0d unknown control outputs", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $display("watchdog: no end after 20 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
