// Reset synchronizer

module rxe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] stage;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};
  end

  assign reset = stage[1];

endmodule
