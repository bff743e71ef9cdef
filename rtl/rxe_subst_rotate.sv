// Substitution byte rotator

module rxe_subst_rotate (
  input  logic [127:0] word,
  input  logic [3:0]   amount,
  output logic [127:0] rotated
);

  logic [127:0] level [5];

  assign level[0] = word;

  // Rotate down by 1, 2, 4 and 8 bytes
  for (genvar k = 0; k < 4; k++) begin : g_level
    localparam int Bits = 8 << k;

    assign level[k+1] = amount[k] ? {level[k][Bits-1:0], level[k][127:Bits]} : level[k];
  end

  assign rotated = level[4];

endmodule
