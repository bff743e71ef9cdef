// Lane tag registers

module rxe_tag_file (
  input  logic         clk,
  input  logic         enable,
  input  logic         test_enable,
  input  logic         apply_valid,
  input  logic         apply_slot,
  input  logic         apply_first,
  input  logic         apply_last,
  input  logic [7:0]   apply_position,
  input  logic [19:0]  apply_ops,
  output logic [287:0] done_tags
);

  localparam logic [8:0] UNSET = 9'd511;

  logic        gated_clk;
  logic [8:0]  tags [2][16];
  logic [8:0]  done_copy [2][16];
  logic [8:0]  slot_tags [16];
  logic [8:0]  old_tags [16];
  logic [8:0]  new_tags [16];
  logic [1:0]  code [2];
  logic [3:0]  destination [2];
  logic [3:0]  source [2];
  logic [8:0]  value [2];

  // Gate the tag and done-copy registers
  rxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Decode both operations
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      code[k]        = apply_ops[10*k +: 2];
      destination[k] = apply_ops[10*k+2 +: 4];
      source[k]      = apply_ops[10*k+6 +: 4];
    end
  end

  // Read the tags as they were before the byte, all unset before a record's first byte
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      slot_tags[t] = tags[apply_slot][t];
      old_tags[t]  = apply_first ? UNSET : slot_tags[t];
    end
  end

  // Compute the value of each operation, applying the first-byte case after the source select
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      case (code[k])
        2'd1:    value[k] = {1'b0, apply_position};
        2'd2:    value[k] = {1'b0, apply_position} + 9'd1;
        default: value[k] = apply_first ? UNSET : slot_tags[source[k]];
      endcase
    end
  end

  // Apply operation 0, then let operation 1 override it
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      new_tags[t] = old_tags[t];
      if (code[0] != 2'd0 && destination[0] == 4'(t))
        new_tags[t] = value[0];
      if (code[1] != 2'd0 && destination[1] == 4'(t))
        new_tags[t] = value[1];
    end
  end

  // Write the slot's tags and, on its last byte, its done copy
  always_ff @(posedge gated_clk) begin
    if (apply_valid) begin
      tags[apply_slot] <= new_tags;
      if (apply_last)
        done_copy[apply_slot] <= new_tags;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 16; t++)
        done_tags[144*s+9*t +: 9] = done_copy[s][t];
  end

endmodule
