// Record input distributor

module rxe_distributor (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         enable,
  input  logic         rec_in_valid,
  output logic         rec_in_ready,
  input  logic [127:0] rec_in_data,
  input  logic [15:0]  rec_in_keep,
  input  logic         rec_in_last,
  input  logic [15:0]  rec_in_row,
  input  logic [3:0]   sub_plan_mask,
  output logic         wr_en,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,
  output logic [3:0]   wr_plan_mask,
  output logic [3:0]   wr_claim_mask,
  output logic         new_valid,
  output logic [5:0]   new_buf,
  output logic [1:0]   new_bank,
  output logic [5:0]   cur_buf,
  output logic [4:0]   cur_words,
  output logic         cur_final,
  output logic [4:0]   cur_last_count,
  input  logic [5:0]   info_buf,
  output logic [15:0]  info_row,
  output logic [1:0]   info_bank,
  input  logic [1:0]   free_valid,
  input  logic [11:0]  free_buf,
  output logic         count_in,
  output logic         count_truncated,
  output logic         count_bad_keep,
  output logic         idle
);

  localparam int ClaimSlots = 8;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  row;
    logic [4:0]   count;
    logic         bad;
    logic         last;
  } beat_t;

  // Input registers
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic [15:0]  in_row;
  logic         port_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      port_first <= 1'b1;
    end else begin
      in_valid <= rec_in_valid && rec_in_ready;
      if (rec_in_valid && rec_in_ready)
        port_first <= rec_in_last;
    end
  end

  // Capture every cycle, because the beat is used only with in_valid
  always_ff @(posedge clk) begin
    in_data  <= rec_in_data;
    in_keep  <= rec_in_keep;
    in_last  <= rec_in_last;
    in_row   <= rec_in_row;
    in_first <= port_first;
  end

  // Count the bytes of the captured beat
  logic [4:0] keep_count;
  logic       keep_contiguous;
  beat_t      in_beat;

  always_comb begin
    keep_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i])
        keep_count = 5'(i + 1);
    end
  end

  assign keep_contiguous = &(in_keep[14:0] | ~in_keep[15:1]);

  always_comb begin
    in_beat.data  = in_data;
    in_beat.row   = in_row;
    in_beat.count = in_last ? keep_count : 5'd16;
    in_beat.bad   = in_last ? !keep_contiguous : in_keep != 16'hffff;
    in_beat.last  = in_last;
  end

  // Skid buffer
  beat_t      skid [2];
  logic [1:0] skid_count;
  beat_t      head;
  logic       head_valid;
  logic       take;
  logic       skid_pop;
  logic       skid_push;
  logic       skid_index;

  assign head       = (skid_count != 2'd0) ? skid[0] : in_beat;
  assign head_valid = skid_count != 2'd0 || in_valid;
  assign skid_pop   = take && skid_count != 2'd0;
  assign skid_push  = in_valid && !(take && skid_count == 2'd0);
  assign skid_index = skid_count[1] || (skid_count[0] && !skid_pop);

  always_ff @(posedge clk) begin
    if (rst)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count - 2'(skid_pop) + 2'(skid_push);
  end

  // Load each skid entry through a clock gate. Entry 0 takes the beat when
  // it is pushed there, else entry 1 when it moves up.
  logic [1:0] skid_load;

  assign skid_load[0] = skid_pop || (skid_push && !skid_index);
  assign skid_load[1] = skid_push && skid_index;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic  entry_clk;
    beat_t stored;

    rxe_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (e == 0) begin : g_first
      always_ff @(posedge entry_clk) begin
        if (skid_push && !skid_index)
          stored <= in_beat;
        else
          stored <= skid[1];
      end
    end else begin : g_second
      always_ff @(posedge entry_clk) begin
        stored <= in_beat;
      end
    end

    assign skid[e] = stored;
  end

  // Free buffer slots
  logic [63:0] free_map;
  logic [63:0] free_lowest;
  logic [5:0]  free_lowest_index;
  logic        cand_valid;
  logic [5:0]  cand_buf;
  logic        cand_load;
  logic        alloc;
  logic [6:0]  unreserved;
  logic [6:0]  unreserved_next;

  always_comb begin
    logic [63:0] below;
    below = free_map;
    for (int step = 1; step < 64; step = step * 2)
      below = below | (below << step);
    free_lowest = free_map & ~(below << 1);
    free_lowest_index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (free_lowest[i])
        free_lowest_index = free_lowest_index | 6'(i);
    end
  end

  assign cand_load = (!cand_valid || alloc) && free_map != 64'd0;

  // Decode the returned slots
  logic [63:0] free_set;

  always_comb begin
    for (int i = 0; i < 64; i++)
      free_set[i] = (free_valid[0] && free_buf[5:0] == 6'(i)) || (free_valid[1] && free_buf[11:6] == 6'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map   <= '1;
      cand_valid <= 1'b0;
      cand_buf   <= 6'd0;
    end else begin
      if (cand_load) begin
        free_map   <= (free_map & ~free_lowest) | free_set;
        cand_valid <= 1'b1;
        cand_buf   <= free_lowest_index;
      end else begin
        free_map <= free_map | free_set;
        if (alloc)
          cand_valid <= 1'b0;
      end
    end
  end

  // Slots neither allocated nor held for a captured first beat
  assign unreserved_next = unreserved - 7'(in_valid && in_first) + 7'(free_valid[0]) + 7'(free_valid[1]);

  always_ff @(posedge clk) begin
    if (rst)
      unreserved <= 7'd64;
    else
      unreserved <= unreserved_next;
  end

  // Record state
  logic       in_record;
  logic [5:0] rec_buf;
  logic [8:0] length;
  logic [4:0] words;
  logic       rec_bad;
  logic       rec_trunc;
  logic [1:0] next_bank;
  logic       head_writes;
  logic       head_trunc;
  logic [5:0] write_buf;
  logic [8:0] length_next;
  logic [4:0] words_next;
  logic       final_next;

  assign head_writes = head.count != 5'd0 && !length[8];
  assign head_trunc  = head.count != 5'd0 && length[8];
  assign write_buf   = in_record ? rec_buf : cand_buf;
  assign take        = head_valid && (in_record || cand_valid) && !(head_writes && sub_plan_mask[next_bank]);
  assign alloc       = take && !in_record;
  assign length_next = head_writes ? length + 9'(head.count) : length;
  assign words_next  = words + 5'(head_writes);
  assign final_next  = head.last || length_next[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_record <= 1'b0;
      length    <= 9'd0;
      words     <= 5'd0;
      rec_bad   <= 1'b0;
      rec_trunc <= 1'b0;
      next_bank <= 2'd0;
    end else if (take) begin
      in_record <= !head.last;
      length    <= head.last ? 9'd0 : length_next;
      words     <= head.last ? 5'd0 : words_next;
      rec_bad   <= !head.last && (rec_bad || head.bad);
      rec_trunc <= !head.last && (rec_trunc || head_trunc);
      next_bank <= next_bank + 2'(head_writes);
    end
  end

  always_ff @(posedge clk) begin
    if (take && !in_record)
      rec_buf <= cand_buf;
  end

  // Buffer write, registered a cycle ahead of the bank access
  always_ff @(posedge clk) begin
    if (rst)
      wr_en <= 1'b0;
    else
      wr_en <= take && head_writes;
  end

  always_ff @(posedge clk) begin
    wr_bank <= next_bank;
    wr_row  <= {write_buf, length[7:6]};
    wr_data <= head.data;
  end

  // A beat that waits for a slot or for its bank holds the bank in the plan
  // as well, so that the feed can take the free banks without seeing the
  // beat's byte count.
  assign wr_plan_mask = (head_valid && (in_record || cand_valid)) ? 4'b0001 << next_bank : 4'b0000;

  // Claim the bank of the write two cycles ahead while enough buffer slots
  // are free, so that the substitution unit leaves it alone. A beat taken
  // now moves the write to the bank after next_bank. The claim assumes that
  // the beats keep coming, and a wrong guess only costs a cycle of either
  // side, because the write still checks the substitution plan.
  logic write_first;

  always_ff @(posedge clk) begin
    if (rst)
      write_first <= 1'b0;
    else
      write_first <= unreserved_next >= 7'(ClaimSlots);
  end

  assign wr_claim_mask = (write_first && head_valid && (in_record || cand_valid))
                       ? 4'b0001 << 2'(next_bank + 2'd1)
                       : 4'b0000;

  // New record and progress of the arriving record
  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid      <= 1'b0;
      cur_words      <= 5'd0;
      cur_final      <= 1'b1;
      cur_last_count <= 5'd0;
    end else begin
      new_valid <= alloc;
      if (take) begin
        cur_words      <= final_next ? words_next : words_next - 5'd1;
        cur_final      <= final_next;
        cur_last_count <= (words_next == 5'd0) ? 5'd0 : {length_next[3:0] == 4'd0, length_next[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      new_buf  <= cand_buf;
      new_bank <= next_bank;
      cur_buf  <= cand_buf;
    end
  end

  // Row index and start bank of every buffer slot. The write is registered
  // and lands a cycle after the allocation, long before the slot's record is
  // reported, so that each entry's clock gate sees an enable straight from
  // registers. The gate stands in for the hold multiplexer of every bit.
  logic        info_write;
  logic [5:0]  info_write_buf;
  logic [15:0] info_write_row;
  logic [1:0]  info_write_bank;
  logic [15:0] slot_row  [64];
  logic [1:0]  slot_bank [64];

  always_ff @(posedge clk) begin
    if (rst)
      info_write <= 1'b0;
    else
      info_write <= alloc;
  end

  always_ff @(posedge clk) begin
    info_write_buf  <= cand_buf;
    info_write_row  <= head.row;
    info_write_bank <= next_bank;
  end

  for (genvar i = 0; i < 64; i++) begin : gen_info
    logic        entry_clk;
    logic [15:0] stored_row;
    logic [1:0]  stored_bank;

    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (info_write && info_write_buf == 6'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_row  <= info_write_row;
      stored_bank <= info_write_bank;
    end

    assign slot_row[i]  = stored_row;
    assign slot_bank[i] = stored_bank;
  end

  assign info_row  = slot_row[info_buf];
  assign info_bank = slot_bank[info_buf];

  // Counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      count_in        <= 1'b0;
      count_truncated <= 1'b0;
      count_bad_keep  <= 1'b0;
    end else begin
      count_in        <= alloc;
      count_truncated <= take && head.last && (rec_trunc || head_trunc);
      count_bad_keep  <= take && head.last && (rec_bad || head.bad);
    end
  end

  // Input ready, opened a cycle ahead for the worst case of the beat that
  // may arrive in this cycle: it takes a skid entry and may be a last beat,
  // so that the next one may start a record.
  logic       ready_next;
  logic [2:0] backlog;
  logic       maybe_first;
  logic       slot_ok;

  assign backlog     = 3'(skid_count) + 3'(in_valid) - 3'(take) + 3'(rec_in_ready);
  assign maybe_first = rec_in_ready || port_first;
  assign slot_ok     = enable && unreserved_next > 7'(rec_in_ready && port_first);
  assign ready_next  = backlog <= 3'd1 && (!maybe_first || slot_ok);

  always_ff @(posedge clk) begin
    if (port_rst || rst)
      rec_in_ready <= 1'b0;
    else
      rec_in_ready <= ready_next;
  end

  // Idle when no slot is held and no beat is on its way
  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b1;
    else
      idle <= unreserved == 7'd64 && !in_valid && skid_count == 2'd0 && !in_record && port_first;
  end

  // Check the slot accounting
  slot_returned_once : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_valid[0] |-> !free_map[free_buf[5:0]] && !(cand_valid && cand_buf == free_buf[5:0]));

  second_slot_returned_once : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_valid[1] |-> !free_map[free_buf[11:6]] && !(cand_valid && cand_buf == free_buf[11:6])
                      && !(free_valid[0] && free_buf[5:0] == free_buf[11:6]));

  skid_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(skid_count == 2'd2 && skid_push && !skid_pop));

  slot_count_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    unreserved_next <= 7'd64);

endmodule
