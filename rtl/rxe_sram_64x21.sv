// 64x21 single-port SRAM wrapper

module rxe_sram_64x21 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic gated_clk;

  // Clock the macro only in its access cycles
  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x21 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
