// Lane tag registers

module rxe_tag_file (
  input  logic         clk,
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

  logic [0:15][8:0] tags [2];
  logic [0:15][8:0] done_copy [2];
  logic [8:0]  slot_tags [16];
  logic [8:0]  old_tags [16];
  logic [8:0]  new_tags [16];
  logic [1:0]  code [2];
  logic [3:0]  destination [2];
  logic [3:0]  source [2];
  logic [8:0]  value [2];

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

  // Write the slot's tags and, on its last byte, its done copy, each behind a
  // gate of its own. The registers sit in the slot's block, so that no array
  // is written on two clocks.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic             tags_clk;
    logic             done_clk;
    logic [0:15][8:0] tags_q;
    logic [0:15][8:0] done_q;

    rxe_clock_gate u_tags_gate (
      .clk         (clk),
      .enable      (apply_valid && apply_slot == 1'(s)),
      .test_enable (test_enable),
      .gated_clk   (tags_clk)
    );

    rxe_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (apply_valid && apply_slot == 1'(s) && apply_last),
      .test_enable (test_enable),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge tags_clk) begin
      for (int t = 0; t < 16; t++)
        tags_q[t] <= new_tags[t];
    end

    always_ff @(posedge done_clk) begin
      for (int t = 0; t < 16; t++)
        done_q[t] <= new_tags[t];
    end

    assign tags[s]      = tags_q;
    assign done_copy[s] = done_q;
  end

  always_comb begin
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 16; t++)
        done_tags[144*s+9*t +: 9] = done_copy[s][t];
  end

endmodule
