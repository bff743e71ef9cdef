// Scan shift bench of the top

`timescale 1ns/1ps

module scan_top_tb;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Both clocks at the shift period, rising together
  always #5 clk = ~clk;

  rxe_top dut (
    .clk            (clk),
    .axil_aclk      (clk),
    .rst_n          (1'b1),
    .axil_aresetn   (1'b1),
    .rec_in_valid   (1'b0),
    .rec_in_ready   (),
    .rec_in_data    (128'd0),
    .rec_in_keep    (16'd0),
    .rec_in_last    (1'b0),
    .rec_in_row     (16'd0),
    .rec_out_valid  (),
    .rec_out_ready  (1'b1),
    .rec_out_data   (),
    .rec_out_keep   (),
    .rec_out_last   (),
    .rec_out_row    (),
    .rec_out_match  (),
    .rec_out_error  (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(.CHAINS(20)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
