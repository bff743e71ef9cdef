// Record buffer banks

module rxe_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic [1:0]   sub_en,
  input  logic [1:0]   sub_bank0,
  input  logic [7:0]   sub_row0,
  input  logic [1:0]   sub_bank1,
  input  logic [7:0]   sub_row1,
  input  logic         wr_en,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,
  input  logic         fd_en,
  input  logic [1:0]   fd_bank,
  input  logic [7:0]   fd_row,
  output logic [511:0] bank_rdata
);

  logic [3:0] sub0_hit;
  logic [3:0] sub1_hit;
  logic [3:0] wr_hit;
  logic [3:0] fd_hit;
  logic [3:0] bank_ce;
  logic [3:0] bank_clock_enable;
  logic [7:0] bank_addr [4];

  // Decode the requesters per bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sub0_hit[k] = sub_en[0] && sub_bank0 == 2'(k);
      sub1_hit[k] = sub_en[1] && sub_bank1 == 2'(k);
      wr_hit[k]   = wr_en && wr_bank == 2'(k);
      fd_hit[k]   = fd_en && fd_bank == 2'(k);
    end
  end

  // Select the address of the one requester on each bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_ce[k]   = sub0_hit[k] || sub1_hit[k] || wr_hit[k] || fd_hit[k];
      bank_addr[k] = ({8{sub0_hit[k]}} & sub_row0)
                   | ({8{sub1_hit[k]}} & sub_row1)
                   | ({8{wr_hit[k]}} & wr_row)
                   | ({8{fd_hit[k]}} & fd_row);
    end
  end

  // Open each bank's clock gate for its access. Every requester drives
  // its bank and enable straight from registers, so the decode is early
  // enough for the gate.
  assign bank_clock_enable = bank_ce;

  // Check the bank plans and the clock gates
  for (genvar k = 0; k < 4; k++) begin : gen_check
    bank_single_access : assert property (@(posedge clk)
      $isunknown({sub0_hit[k], sub1_hit[k], wr_hit[k], fd_hit[k]})
      || $onehot0({sub0_hit[k], sub1_hit[k], wr_hit[k], fd_hit[k]}));

    bank_clocked : assert property (@(posedge clk)
      bank_ce[k] |-> bank_clock_enable[k]);
  end

  rxe_sram_256x128 u_bank0 (
    .clk          (clk),
    .clock_enable (bank_clock_enable[0]),
    .test_enable  (test_enable),
    .ce           (bank_ce[0]),
    .we           (wr_hit[0]),
    .addr         (bank_addr[0]),
    .wdata        (wr_data),
    .rdata        (bank_rdata[127:0])
  );

  rxe_sram_256x128 u_bank1 (
    .clk          (clk),
    .clock_enable (bank_clock_enable[1]),
    .test_enable  (test_enable),
    .ce           (bank_ce[1]),
    .we           (wr_hit[1]),
    .addr         (bank_addr[1]),
    .wdata        (wr_data),
    .rdata        (bank_rdata[255:128])
  );

  rxe_sram_256x128 u_bank2 (
    .clk          (clk),
    .clock_enable (bank_clock_enable[2]),
    .test_enable  (test_enable),
    .ce           (bank_ce[2]),
    .we           (wr_hit[2]),
    .addr         (bank_addr[2]),
    .wdata        (wr_data),
    .rdata        (bank_rdata[383:256])
  );

  rxe_sram_256x128 u_bank3 (
    .clk          (clk),
    .clock_enable (bank_clock_enable[3]),
    .test_enable  (test_enable),
    .ce           (bank_ce[3]),
    .we           (wr_hit[3]),
    .addr         (bank_addr[3]),
    .wdata        (wr_data),
    .rdata        (bank_rdata[511:384])
  );

endmodule
