// Substitution beat packer and output stage

module rxe_subst_pack #(
  parameter int SlotBits = 3
) (
  input  logic                  clk,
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
  input  logic [15:0]           chunk_row,
  input  logic                  chunk_match,
  input  logic                  chunk_error,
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

  // Write the chunk bytes and finish the slots they fill
  for (genvar i = 0; i < Slots; i++) begin : g_slot
    logic [1:0]  hit_low;
    logic [1:0]  hit_high;
    logic [1:0]  finish;
    logic [15:0] write_a;
    logic [15:0] write_b;
    logic [4:0]  keep;
    logic        last;

    for (genvar c = 0; c < 2; c++) begin : g_chunk
      logic [SlotBits-1:0] slot;

      assign slot = chunk_slot[SlotBits*c +: SlotBits];
      assign hit_low[c] = chunk_valid[c] && (slot == SlotBits'(i));
      assign hit_high[c] = chunk_valid[c] && (SlotBits'(slot + 1'b1) == SlotBits'(i));
      assign finish[c] = (hit_low[c] && chunk_fill_low[c]) || (hit_high[c] && chunk_fill_high[c]);
    end

    assign write_a = ({16{hit_low[0]}} & chunk_low[15:0]) | ({16{hit_high[0]}} & chunk_high[15:0]);
    assign write_b = ({16{hit_low[1]}} & chunk_low[31:16]) | ({16{hit_high[1]}} & chunk_high[31:16]);
    assign slot_finish[i] = |finish;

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

    always_ff @(posedge clk) begin
      for (int j = 0; j < 16; j++) begin
        if (write_a[j]) begin
          slot_data[i][8*j +: 8] <= chunk_data[8*j +: 8];
        end else if (write_b[j]) begin
          slot_data[i][8*j +: 8] <= chunk_data[128+8*j +: 8];
        end
      end
      if (slot_finish[i]) begin
        slot_keep[i] <= keep;
        slot_last[i] <= last;
        slot_row[i] <= chunk_row;
        slot_match[i] <= chunk_match;
        slot_error[i] <= chunk_error;
      end
    end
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
