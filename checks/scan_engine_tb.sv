// Scan shift bench of the engine partition

`timescale 1ns/1ps

module scan_engine_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock
  always #5 clk = ~clk;

  rxe_engine dut (
    .clk         (clk),
    .rst         (1'b0),
    .feed_valid  (1'b0),
    .feed_lane   (2'd0),
    .feed_slot   (1'b0),
    .feed_first  (1'b0),
    .feed_last   (1'b0),
    .feed_count  (5'd0),
    .feed_buf    (6'd0),
    .feed_data   (128'd0),
    .feed_credit (),
    .span_valid  (),
    .span_ready  (1'b1),
    .span_buf    (),
    .span_match  (),
    .span_error  (),
    .span_template (),
    .span_length (),
    .span_tags   (),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (16'd0),
    .cfg_wdata   (32'd0),
    .cfg_rvalid  (),
    .cfg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(.CHAINS(4)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
