// Substitution beat packer and output stage

module rxe_subst_pack #(
  parameter int SlotBits = 3
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  rst,
  input  logic                  port_rst,
  input  logic [1:0]            chunk_valid,
  input  logic [255:0]          chunk_data,
  input  logic [31:0]           chunk_low,
  input  logic [31:0]           chunk_high,
  input  logic [2*SlotBits-1:0] chunk_slot,
  input  logic [1:0]            chunk_fill_low,
  input  logic [1:0]            chunk_fill_high,
  input  logic [9:0]            chunk_keep_low,
  input  logic [9:0]            chunk_keep_high,
  input  logic [1:0]            chunk_last_low,
  input  logic [1:0]            chunk_last_high,
  input  logic [31:0]           chunk_row,
  input  logic [1:0]            chunk_match,
  input  logic [1:0]            chunk_error,
  output logic                  rec_out_valid,
  input  logic                  rec_out_ready,
  output logic [127:0]          rec_out_data,
  output logic [15:0]           rec_out_keep,
  output logic                  rec_out_last,
  output logic [15:0]           rec_out_row,
  output logic                  rec_out_match,
  output logic                  rec_out_error,
  output logic                  slot_free,
  output logic                  count_out,
  output logic                  count_match,
  output logic                  count_error,
  output logic                  busy
);

  localparam int Slots = 1 << SlotBits;

  logic [127:0]      slot_data [Slots];
  logic [4:0]        slot_keep [Slots];
  logic [Slots-1:0]  slot_last;
  logic [15:0]       slot_row [Slots];
  logic [Slots-1:0]  slot_match;
  logic [Slots-1:0]  slot_error;
  logic [Slots-1:0]  slot_complete;
  logic [Slots-1:0]  slot_finish;
  logic [SlotBits-1:0] head;
  logic              load;

  // Sort the chunk bytes by their slot modulo 4. The two chunks of a cycle
  // touch at most three consecutive slots, also when the second one starts
  // the next record on the slot after the first one's last, so each slot
  // byte has one source.
  logic [127:0] class_data [4];
  logic [1:0]   class_high;

  assign class_high = chunk_slot[1:0] + 2'd1;

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [15:0] from_a;

    assign from_a = ({16{chunk_slot[1:0] == 2'(c)}} & chunk_low[15:0]) | ({16{class_high == 2'(c)}} & chunk_high[15:0]);

    for (genvar j = 0; j < 16; j++) begin : g_lane
      assign class_data[c][8*j +: 8] = from_a[j] ? chunk_data[8*j +: 8] : chunk_data[128+8*j +: 8];
    end
  end

  // Write the chunk bytes and finish the slots they fill. Each byte of a slot
  // and the flags of a slot sit behind a clock gate, which stands in for the
  // hold multiplexer of every bit.
  for (genvar i = 0; i < Slots; i++) begin : g_slot
    logic [1:0]   hit_low;
    logic [1:0]   hit_high;
    logic [1:0]   finish;
    logic [15:0]  write;
    logic [15:0]  byte_clk;
    logic         finish_clk;
    logic [127:0] source;
    logic [4:0]   keep;
    logic         last;
    logic [4:0]   stored_keep;
    logic         stored_last;
    logic [15:0]  stored_row;
    logic         stored_match;
    logic         stored_error;

    for (genvar c = 0; c < 2; c++) begin : g_chunk
      logic [SlotBits-1:0] slot;

      assign slot = chunk_slot[SlotBits*c +: SlotBits];
      assign hit_low[c] = chunk_valid[c] && (slot == SlotBits'(i));
      assign hit_high[c] = chunk_valid[c] && (SlotBits'(slot + 1'b1) == SlotBits'(i));
      assign finish[c] = (hit_low[c] && chunk_fill_low[c]) || (hit_high[c] && chunk_fill_high[c]);
    end

    assign write = ({16{hit_low[0]}} & chunk_low[15:0])
                 | ({16{hit_high[0]}} & chunk_high[15:0])
                 | ({16{hit_low[1]}} & chunk_low[31:16])
                 | ({16{hit_high[1]}} & chunk_high[31:16]);
    assign slot_finish[i] = |finish;
    assign source = class_data[i % 4];

    always_comb begin
      keep = 5'd16;
      last = 1'b0;
      if (hit_low[0] && chunk_fill_low[0]) begin
        keep = chunk_keep_low[4:0];
        last = chunk_last_low[0];
      end
      if (hit_high[0] && chunk_fill_high[0]) begin
        keep = chunk_keep_high[4:0];
        last = chunk_last_high[0];
      end
      if (hit_low[1] && chunk_fill_low[1]) begin
        keep = chunk_keep_low[9:5];
        last = chunk_last_low[1];
      end
      if (hit_high[1] && chunk_fill_high[1]) begin
        keep = chunk_keep_high[9:5];
        last = chunk_last_high[1];
      end
    end

    for (genvar j = 0; j < 16; j++) begin : g_byte
      logic [7:0] stored;

      rxe_clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (write[j]),
        .test_enable (test_enable),
        .gated_clk   (byte_clk[j])
      );

      always_ff @(posedge byte_clk[j]) begin
        stored <= source[8*j +: 8];
      end

      assign slot_data[i][8*j +: 8] = stored;
    end

    rxe_clock_gate u_finish_gate (
      .clk         (clk),
      .enable      (slot_finish[i]),
      .test_enable (test_enable),
      .gated_clk   (finish_clk)
    );

    // Take the record fields of the chunk that finishes the slot, since the
    // two chunks of a cycle can belong to two records
    always_ff @(posedge finish_clk) begin
      stored_keep <= keep;
      stored_last <= last;
      stored_row <= finish[1] ? chunk_row[31:16] : chunk_row[15:0];
      stored_match <= finish[1] ? chunk_match[1] : chunk_match[0];
      stored_error <= finish[1] ? chunk_error[1] : chunk_error[0];
    end

    assign slot_keep[i] = stored_keep;
    assign slot_last[i] = stored_last;
    assign slot_row[i] = stored_row;
    assign slot_match[i] = stored_match;
    assign slot_error[i] = stored_error;
  end

  // Hand the oldest finished slot to the output register
  logic [15:0] head_keep;

  assign load = slot_complete[head] && (!rec_out_valid || rec_out_ready) && !port_rst;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      head_keep[j] = 5'(j) < slot_keep[head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_complete <= '0;
      head <= '0;
    end else begin
      slot_complete <= (slot_complete | slot_finish) & ~(Slots'(load) << head);
      if (load) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      rec_out_valid <= 1'b0;
    end else begin
      rec_out_valid <= load || (rec_out_valid && !rec_out_ready);
    end
  end

  // Clear the bytes past the keep mask
  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < 16; j++) begin
        rec_out_data[8*j +: 8] <= head_keep[j] ? slot_data[head][8*j +: 8] : 8'd0;
      end
      rec_out_keep <= head_keep;
      rec_out_row <= slot_row[head];
    end
  end

  // Reset the beat flags, so that they are never unknown at the port
  always_ff @(posedge clk) begin
    if (port_rst) begin
      rec_out_last <= 1'b0;
      rec_out_match <= 1'b0;
      rec_out_error <= 1'b0;
    end else if (load) begin
      rec_out_last <= slot_last[head];
      rec_out_match <= slot_match[head];
      rec_out_error <= slot_error[head];
    end
  end

  // Count records at their last beat
  logic sent_last;

  assign sent_last = rec_out_valid && rec_out_ready && rec_out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
      count_out <= 1'b0;
      count_match <= 1'b0;
      count_error <= 1'b0;
    end else begin
      slot_free <= load;
      count_out <= sent_last;
      count_match <= sent_last && rec_out_match;
      count_error <= sent_last && rec_out_error;
    end
  end

  assign busy = (slot_complete != '0) || rec_out_valid;

  // Check that a finished slot is never written again before it is sent
  always_ff @(posedge clk) begin
    if (!rst) begin
      slot_write_free: assert ((slot_finish & slot_complete) == '0);
    end
  end

endmodule
