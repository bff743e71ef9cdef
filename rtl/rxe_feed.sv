// Lane slot feed

module rxe_feed (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         new_valid,
  input  logic [5:0]   new_buf,
  input  logic [1:0]   new_bank,
  input  logic [5:0]   cur_buf,
  input  logic [4:0]   cur_words,
  input  logic         cur_final,
  input  logic [4:0]   cur_last_count,
  input  logic [3:0]   sub_plan_mask,
  input  logic [3:0]   wr_plan_mask,
  output logic         fd_en,
  output logic [1:0]   fd_bank,
  output logic [7:0]   fd_row,
  input  logic [511:0] bank_rdata,
  output logic [3:0]   feed_valid,
  output logic [1:0]   feed_lane,
  output logic         feed_slot,
  output logic         feed_first,
  output logic         feed_last,
  output logic [4:0]   feed_count,
  output logic [5:0]   feed_buf,
  output logic [127:0] feed_data,
  input  logic [31:0]  feed_credit
);

  // Lane slot i is partition i[4:3], lane i[2:1], record slot i[0]
  localparam int SLOTS = 32;

  // The queue never holds more than 32 records. It can only grow while no
  // lane slot is free, and then the 32 busy lane slots and the queue share
  // the 64 buffer slots.
  localparam int QUEUE_DEPTH = 32;

  function automatic logic [SLOTS-1:0] prefix_or(input logic [SLOTS-1:0] value);
    logic [SLOTS-1:0] result;
    result = value;
    for (int step = 1; step < SLOTS; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  // Records waiting for a lane slot, oldest at the head
  logic [5:0] queue_buf         [QUEUE_DEPTH];
  logic [1:0] queue_bank        [QUEUE_DEPTH];
  logic [4:0] queue_words       [QUEUE_DEPTH];
  logic       queue_final       [QUEUE_DEPTH];
  logic [4:0] queue_last_count  [QUEUE_DEPTH];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [4:0] queue_newest;
  logic [5:0] queue_count;
  logic       queue_current;

  // Lane slot state
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_current;
  logic [SLOTS-1:0] slot_final;
  logic [SLOTS-1:0] slot_request;
  logic [SLOTS-1:0] slot_urgent;
  logic [SLOTS-1:0] slot_empty;
  logic [5:0]       slot_buf        [SLOTS];
  logic [1:0]       slot_bank       [SLOTS];
  logic [4:0]       slot_word       [SLOTS];
  logic [1:0]       slot_credits    [SLOTS];
  logic [4:0]       slot_words      [SLOTS];
  logic [4:0]       slot_last_count [SLOTS];
  logic [SLOTS-1:0] credit_in;

  // Register the returned credits
  always_ff @(posedge clk) begin
    if (rst)
      credit_in <= '0;
    else
      credit_in <= feed_credit;
  end

  // Pick one lane slot: a word on a free bank, fewer words buffered first,
  // then round robin from the last grant
  logic [3:0]       bank_free;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] urgent_candidate;
  logic [SLOTS-1:0] choice;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] upper_prefix;
  logic [SLOTS-1:0] choice_prefix;
  logic [SLOTS-1:0] grant;
  logic [SLOTS-1:0] rr_mask;
  logic             use_upper;

  assign bank_free = ~(sub_plan_mask | wr_plan_mask);

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      candidate[i] = slot_request[i] && (slot_empty[i] || bank_free[slot_bank[i]]);
  end

  assign urgent_candidate = candidate & slot_urgent;
  assign choice           = (urgent_candidate != '0) ? urgent_candidate : candidate;
  assign upper            = choice & rr_mask;
  assign upper_prefix     = prefix_or(upper);
  assign choice_prefix    = prefix_or(choice);
  assign use_upper        = upper_prefix[SLOTS-1];
  assign grant            = use_upper ? upper & ~(upper_prefix << 1) : choice & ~(choice_prefix << 1);

  always_ff @(posedge clk) begin
    if (rst)
      rr_mask <= '0;
    else if (choice != '0)
      rr_mask <= use_upper ? upper_prefix << 1 : choice_prefix << 1;
  end

  // Transfer of each lane slot if granted
  logic [SLOTS-1:0] slot_last;
  logic [4:0]       slot_count [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_last[i]  = slot_final[i] && 6'(slot_word[i]) + 6'd1 >= 6'(slot_words[i]);
      slot_count[i] = slot_last[i] ? slot_last_count[i] : 5'd16;
    end
  end

  // Select the granted transfer
  logic       grant_valid;
  logic [4:0] grant_index;
  logic [1:0] grant_bank;
  logic [7:0] grant_row;
  logic       grant_read;
  logic       grant_first;
  logic       grant_last;
  logic [4:0] grant_count;
  logic [5:0] grant_buf;

  always_comb begin
    grant_valid = grant != '0;
    grant_index = 5'd0;
    grant_bank  = 2'd0;
    grant_row   = 8'd0;
    grant_read  = 1'b0;
    grant_first = 1'b0;
    grant_last  = 1'b0;
    grant_count = 5'd0;
    grant_buf   = 6'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 5'(i);
        grant_bank  = grant_bank | slot_bank[i];
        grant_row   = grant_row | {slot_buf[i], slot_word[i][3:2]};
        grant_read  = grant_read | !slot_empty[i];
        grant_first = grant_first | (slot_word[i] == 5'd0);
        grant_last  = grant_last | slot_last[i];
        grant_count = grant_count | slot_count[i];
        grant_buf   = grant_buf | slot_buf[i];
      end
    end
  end

  // Bank read, registered a cycle ahead of the access
  always_ff @(posedge clk) begin
    if (rst)
      fd_en <= 1'b0;
    else
      fd_en <= grant_valid && grant_read;
  end

  always_ff @(posedge clk) begin
    if (grant_valid && grant_read) begin
      fd_bank <= grant_bank;
      fd_row  <= grant_row;
    end
  end

  // Assign the oldest waiting record to a free lane slot. A slot that has
  // just been sent its last word still holds that word, so an empty lane
  // is preferred, then an empty slot, then any free slot, spreading over
  // partitions, then lanes.
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_idle;
  logic [SLOTS-1:0] lane_idle;
  logic [SLOTS-1:0] order_free;
  logic [SLOTS-1:0] order_slot_idle;
  logic [SLOTS-1:0] order_lane_idle;
  logic [SLOTS-1:0] order_pick;
  logic [SLOTS-1:0] order_vector;
  logic [SLOTS-1:0] assign_slot;
  logic             assign_valid;
  logic             assign_current;

  function automatic int order_slot(input int position);
    return 8 * (position % 4) + 2 * ((position / 4) % 4) + position / 16;
  endfunction

  assign slot_free = ~slot_busy;
  assign slot_idle = slot_free & slot_urgent;

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      lane_idle[i] = slot_idle[i] && slot_idle[i ^ 1];
    for (int k = 0; k < SLOTS; k++) begin
      order_free[k]      = slot_free[order_slot(k)];
      order_slot_idle[k] = slot_idle[order_slot(k)];
      order_lane_idle[k] = lane_idle[order_slot(k)];
    end
  end

  assign assign_valid   = queue_count != 6'd0 && slot_free != '0;
  assign assign_current = assign_valid && queue_current && queue_count == 6'd1 && !new_valid;
  assign order_pick     = order_vector & ~(prefix_or(order_vector) << 1);

  always_comb begin
    if (order_lane_idle != '0)
      order_vector = order_lane_idle;
    else if (order_slot_idle != '0)
      order_vector = order_slot_idle;
    else
      order_vector = order_free;
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      assign_slot[order_slot(k)] = assign_valid && order_pick[k];
  end

  // Record taken into a lane slot, with the arriving record's progress
  // taken directly from the distributor
  logic [4:0] assign_words;
  logic       assign_final;
  logic [4:0] assign_last_count;

  assign assign_words      = assign_current ? cur_words : queue_words[queue_head];
  assign assign_final      = assign_current ? cur_final : queue_final[queue_head];
  assign assign_last_count = assign_current ? cur_last_count : queue_last_count[queue_head];

  // Queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head    <= 5'd0;
      queue_tail    <= 5'd0;
      queue_newest  <= 5'd0;
      queue_count   <= 6'd0;
      queue_current <= 1'b0;
    end else begin
      if (assign_valid)
        queue_head <= queue_head + 5'd1;
      if (new_valid) begin
        queue_tail   <= queue_tail + 5'd1;
        queue_newest <= queue_tail;
      end
      queue_count <= queue_count + 6'(new_valid) - 6'(assign_valid);
      if (new_valid)
        queue_current <= 1'b1;
      else if (assign_current)
        queue_current <= 1'b0;
    end
  end

  // Load each queue entry through two clock gates: one for the record's
  // slot and bank when it joins, one for its progress while it arrives
  for (genvar n = 0; n < QUEUE_DEPTH; n++) begin : g_queue
    logic joins;
    logic place_clk;
    logic progress_clk;

    assign joins = new_valid && queue_tail == 5'(n);

    rxe_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (joins),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    rxe_clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (joins || (queue_current && !new_valid && queue_newest == 5'(n))),
      .test_enable (test_enable),
      .gated_clk   (progress_clk)
    );

    logic [5:0] stored_buf;
    logic [1:0] stored_bank;
    logic [4:0] stored_words;
    logic       stored_final;
    logic [4:0] stored_last_count;

    always_ff @(posedge place_clk) begin
      stored_buf  <= new_buf;
      stored_bank <= new_bank;
    end

    always_ff @(posedge progress_clk) begin
      stored_words      <= cur_words;
      stored_final      <= cur_final;
      stored_last_count <= cur_last_count;
    end

    assign queue_buf[n]        = stored_buf;
    assign queue_bank[n]       = stored_bank;
    assign queue_words[n]      = stored_words;
    assign queue_final[n]      = stored_final;
    assign queue_last_count[n] = stored_last_count;
  end

  // Next state of every lane slot. The request for the next cycle is worked
  // out for both outcomes of the pick and chosen by the grant at the end.
  logic [4:0]       words_next      [SLOTS];
  logic             final_next      [SLOTS];
  logic [4:0]       last_count_next [SLOTS];
  logic [1:0]       credits_kept    [SLOTS];
  logic [1:0]       credits_spent   [SLOTS];
  logic [SLOTS-1:0] request_kept;
  logic [SLOTS-1:0] request_spent;
  logic [SLOTS-1:0] request_assigned;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (assign_slot[i]) begin
        words_next[i]      = assign_words;
        final_next[i]      = assign_final;
        last_count_next[i] = assign_last_count;
      end else if (slot_current[i] && !new_valid) begin
        words_next[i]      = cur_words;
        final_next[i]      = cur_final;
        last_count_next[i] = cur_last_count;
      end else begin
        words_next[i]      = slot_words[i];
        final_next[i]      = slot_final[i];
        last_count_next[i] = slot_last_count[i];
      end
      credits_kept[i]     = slot_credits[i] + 2'(credit_in[i]);
      credits_spent[i]    = slot_credits[i] - 2'd1 + 2'(credit_in[i]);
      request_assigned[i] = credits_kept[i] != 2'd0 && (words_next[i] != 5'd0 || final_next[i]);
      request_kept[i]     = slot_busy[i] && credits_kept[i] != 2'd0
                            && (slot_word[i] < words_next[i] || (final_next[i] && words_next[i] == 5'd0));
      request_spent[i]    = !slot_last[i] && credits_spent[i] != 2'd0 && slot_word[i] + 5'd1 < words_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy    <= '0;
      slot_current <= '0;
      slot_request <= '0;
      slot_urgent  <= '1;
      for (int i = 0; i < SLOTS; i++)
        slot_credits[i] <= 2'd2;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_credits[i] <= grant[i] ? credits_spent[i] : credits_kept[i];
        slot_urgent[i]  <= (grant[i] ? credits_spent[i] : credits_kept[i]) == 2'd2;
        if (assign_slot[i])
          slot_request[i] <= request_assigned[i];
        else if (grant[i])
          slot_request[i] <= request_spent[i];
        else
          slot_request[i] <= request_kept[i];
        if (assign_slot[i])
          slot_busy[i] <= 1'b1;
        else if (grant[i] && slot_last[i])
          slot_busy[i] <= 1'b0;
        if (assign_slot[i])
          slot_current[i] <= assign_current;
        else if (new_valid)
          slot_current[i] <= 1'b0;
      end
    end
  end

  // Load each lane slot's record fields through a clock gate that opens
  // when it is assigned or takes the arriving record's progress, and its
  // position through one that opens when it is assigned or granted
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic progress_clk;
    logic step_clk;

    rxe_clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (assign_slot[i] || (slot_current[i] && !new_valid)),
      .test_enable (test_enable),
      .gated_clk   (progress_clk)
    );

    rxe_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (assign_slot[i] || grant[i]),
      .test_enable (test_enable),
      .gated_clk   (step_clk)
    );

    logic [4:0] stored_words;
    logic       stored_final;
    logic [4:0] stored_last_count;
    logic       stored_empty;
    logic [5:0] stored_buf;
    logic [1:0] stored_bank;
    logic [4:0] stored_word;

    always_ff @(posedge progress_clk) begin
      stored_words      <= words_next[i];
      stored_final      <= final_next[i];
      stored_last_count <= last_count_next[i];
      stored_empty      <= final_next[i] && words_next[i] == 5'd0;
    end

    always_ff @(posedge step_clk) begin
      if (assign_slot[i]) begin
        stored_buf  <= queue_buf[queue_head];
        stored_bank <= queue_bank[queue_head];
        stored_word <= 5'd0;
      end else begin
        stored_bank <= stored_bank + 2'd1;
        stored_word <= stored_word + 5'd1;
      end
    end

    assign slot_words[i]      = stored_words;
    assign slot_final[i]      = stored_final;
    assign slot_last_count[i] = stored_last_count;
    assign slot_empty[i]      = stored_empty;
    assign slot_buf[i]        = stored_buf;
    assign slot_bank[i]       = stored_bank;
    assign slot_word[i]       = stored_word;
  end

  // Transfer pipeline: bank access, then bank data, then the feed bus
  logic       read_valid;
  logic [4:0] read_index;
  logic       read_bank_used;
  logic [1:0] read_bank;
  logic       read_first;
  logic       read_last;
  logic [4:0] read_count;
  logic [5:0] read_buf;
  logic       data_valid;
  logic [4:0] data_index;
  logic       data_bank_used;
  logic [1:0] data_bank;
  logic       data_first;
  logic       data_last;
  logic [4:0] data_count;
  logic [5:0] data_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      feed_valid <= 4'd0;
    end else begin
      read_valid <= grant_valid;
      data_valid <= read_valid;
      feed_valid <= data_valid ? 4'b0001 << data_index[4:3] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      read_index     <= grant_index;
      read_bank_used <= grant_read;
      read_bank      <= grant_bank;
      read_first     <= grant_first;
      read_last      <= grant_last;
      read_count     <= grant_count;
      read_buf       <= grant_buf;
    end
    if (read_valid) begin
      data_index     <= read_index;
      data_bank_used <= read_bank_used;
      data_bank      <= read_bank;
      data_first     <= read_first;
      data_last      <= read_last;
      data_count     <= read_count;
      data_buf       <= read_buf;
    end
    if (data_valid) begin
      feed_lane  <= data_index[2:1];
      feed_slot  <= data_index[0];
      feed_first <= data_first;
      feed_last  <= data_last;
      feed_count <= data_count;
      feed_buf   <= data_buf;
    end
    if (data_valid && data_bank_used)
      feed_data <= bank_rdata[128 * data_bank +: 128];
  end

  // Check the credits and the queue
  for (genvar i = 0; i < SLOTS; i++) begin : gen_check
    credit_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(credit_in[i] && slot_credits[i] == 2'd2 && !grant[i]));
    current_matches : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      slot_current[i] && slot_busy[i] && !new_valid |-> slot_buf[i] == cur_buf);
  end

  queue_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(new_valid && !assign_valid && queue_count == 6'(QUEUE_DEPTH)));

endmodule
