// Scanning lane with two interleaved record slots

module rxe_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_slot,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_count,
  input  logic [5:0]   in_buf,
  input  logic [127:0] in_data,
  output logic [1:0]   credit,
  output logic [1:0]   done_valid,
  output logic [11:0]  done_state,
  output logic [287:0] done_tags,
  output logic [17:0]  done_length,
  output logic [1:0]   done_error,
  output logic [11:0]  done_buf,
  output logic [1:0]   done_last_read,
  input  logic [1:0]   done_take,
  input  logic         tbl_en,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_select,
  input  logic [7:0]   tbl_row,
  input  logic [127:0] tbl_wdata,
  output logic [127:0] tbl_rdata,
  output logic         active,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Input word buffers, two words for each slot
  logic [0:1][127:0] word_data   [2];
  logic [0:1]        word_marker [2];
  logic [0:1][3:0]   word_final  [2];
  logic [0:1]        word_first  [2];
  logic [0:1]        word_last   [2];
  logic [0:1][5:0]   word_buf    [2];
  logic [1:0]   word_valid [2];
  logic [1:0]   word_head;
  logic [1:0]   word_tail;

  // Slot state
  logic         phase;
  logic [8:0]   position [2];
  logic [1:0]   done_busy;
  logic [8:0]   pending_length [2];
  logic [5:0]   pending_buf [2];
  logic [5:0]   state [2];
  logic [1:0]   error_sum;
  logic [1:0]   done_flag;
  logic [5:0]   done_state_q [2];
  logic [1:0]   done_error_q;

  // Stage F
  logic [1:0]   slot_marker;
  logic [1:0]   slot_word_end;
  logic [1:0]   slot_record_end;
  logic [1:0]   slot_ready;
  logic [7:0]   slot_byte [2];
  logic         f_slot;
  logic         f_head;
  logic [8:0]   f_position;
  logic [7:0]   f_byte;
  logic         f_marker;
  logic         f_first;
  logic         f_word_end;
  logic         f_record_end;
  logic         f_issue;
  logic         f_class_read;

  // Stage C
  logic         c_valid;
  logic         c_slot;
  logic         c_marker;
  logic         c_first;
  logic         c_last;
  logic [7:0]   c_position;
  logic [1:0]   c_field;
  logic [20:0]  class_rdata;
  logic [4:0]   c_class_field;

  // Stage T
  logic         t_valid;
  logic         t_slot;
  logic         t_marker;
  logic         t_first;
  logic         t_last;
  logic [7:0]   t_position;
  logic [3:0]   t_class;
  logic         t_error;
  logic         t_trans_read;
  logic [5:0]   t_state;

  // Stage N
  logic         n_valid;
  logic         n_slot;
  logic         n_marker;
  logic         n_first;
  logic         n_last;
  logic [7:0]   n_position;
  logic [1:0]   n_entry_select;
  logic         n_error;
  logic [127:0] trans_rdata;
  logic [25:0]  n_entry;
  logic [3:0]   n_entry_parity;
  logic [5:0]   n_next_state;

  // Stage A
  logic         a_valid;
  logic         a_slot;
  logic         a_first;
  logic         a_last;
  logic [7:0]   a_position;
  logic [19:0]  a_ops;
  logic [5:0]   a_state;
  logic         a_error;
  logic         a_error_sum;

  // Table access
  logic         tbl_active;
  logic         tbl_write_q;
  logic [1:0]   tbl_select_q;
  logic [7:0]   tbl_row_q;
  logic         tbl_read_class;
  logic         tbl_row_out;
  logic         tbl_class_out;
  logic         class_ce;
  logic         class_we;
  logic [5:0]   class_addr;
  logic         class_clock_enable;
  logic         trans_ce;
  logic         trans_we;
  logic [7:0]   trans_addr;
  logic         trans_clock_enable;

  // Clock gates
  logic         test_enable;
  logic [1:0]   word_load [2];
  logic [1:0]   pending_load;

  // Slots take alternate cycles
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign test_enable = scan_en || test_mode;

  // Store each transfer at the tail of its slot's buffer, each word behind its
  // own gate. The registers sit in the slot's block, so that no array is
  // written on two clocks.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [0:1][127:0] data;
    logic [0:1]        marker;
    logic [0:1][3:0]   final_index;
    logic [0:1]        first;
    logic [0:1]        last;
    logic [0:1][5:0]   buffer;

    assign word_data[s]   = data;
    assign word_marker[s] = marker;
    assign word_final[s]  = final_index;
    assign word_first[s]  = first;
    assign word_last[s]   = last;
    assign word_buf[s]    = buffer;

    for (genvar w = 0; w < 2; w++) begin : g_word
      logic word_clk;

      assign word_load[s][w] = in_valid && in_slot == 1'(s) && word_tail[s] == 1'(w);

      rxe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load[s][w]),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data[w]        <= in_data;
        marker[w]      <= in_count == 5'd0;
        final_index[w] <= in_count[4] ? 4'd15 : in_count[3:0] - 4'd1;
        first[w]       <= in_first;
        last[w]        <= in_last;
        buffer[w]      <= in_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid[0] <= 2'b00;
      word_valid[1] <= 2'b00;
      word_head     <= 2'b00;
      word_tail     <= 2'b00;
    end else begin
      if (in_valid) begin
        word_valid[in_slot][word_tail[in_slot]] <= 1'b1;
        word_tail[in_slot] <= ~word_tail[in_slot];
      end
      if (f_issue && f_word_end) begin
        word_valid[f_slot][f_head] <= 1'b0;
        word_head[f_slot] <= ~f_head;
      end
    end
  end

  // Decide for both slots at once, so that the turn only picks the result
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_byte[s]       = word_data[s][word_head[s]][8*position[s][3:0] +: 8];
      slot_marker[s]     = word_marker[s][word_head[s]];
      slot_word_end[s]   = slot_marker[s] || position[s][3:0] == word_final[s][word_head[s]];
      slot_record_end[s] = word_last[s][word_head[s]] && slot_word_end[s];
      // Hold a record's end while its done copy is full or being filled
      slot_ready[s]      = word_valid[s][word_head[s]] && !(slot_record_end[s] && done_busy[s]);
    end
  end

  // Select the next byte of the slot whose turn it is
  assign f_slot       = phase;
  assign f_head       = word_head[f_slot];
  assign f_position   = position[f_slot];
  assign f_byte       = slot_byte[f_slot];
  assign f_marker     = slot_marker[f_slot];
  assign f_first      = word_first[f_slot][f_head] && f_position[3:0] == 4'd0;
  assign f_word_end   = slot_word_end[f_slot];
  assign f_record_end = slot_record_end[f_slot];
  assign f_issue      = slot_ready[f_slot];
  assign f_class_read = f_issue && !f_marker;

  always_comb begin
    credit = 2'b00;
    credit[f_slot] = f_issue && f_word_end;
  end

  // Count the record's bytes and keep its length and buffer slot for the done copy
  always_ff @(posedge clk) begin
    if (rst) begin
      position[0] <= 9'd0;
      position[1] <= 9'd0;
      done_busy   <= 2'b00;
    end else begin
      if (f_issue) begin
        if (f_record_end)
          position[f_slot] <= 9'd0;
        else
          position[f_slot] <= f_position + 9'd1;
      end
      if (f_issue && f_record_end)
        done_busy[f_slot] <= 1'b1;
      for (int s = 0; s < 2; s++)
        if (done_take[s])
          done_busy[s] <= 1'b0;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_pending
    logic       pending_clk;
    logic [8:0] length;
    logic [5:0] buffer;

    assign pending_load[s] = f_issue && f_record_end && f_slot == 1'(s);

    rxe_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_load[s]),
      .test_enable (test_enable),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      length <= f_marker ? f_position : f_position + 9'd1;
      buffer <= word_buf[s][f_head];
    end

    assign pending_length[s] = length;
    assign pending_buf[s]    = buffer;
  end

  // Stage F to C
  always_ff @(posedge clk) begin
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= f_issue;
  end

  always_ff @(posedge clk) begin
    c_slot     <= f_slot;
    c_marker   <= f_marker;
    c_first    <= f_first;
    c_last     <= f_record_end;
    c_position <= f_position[7:0];
    c_field    <= f_byte[1:0];
  end

  // Class map
  assign tbl_read_class = tbl_active && tbl_select_q == 2'd0;
  assign class_ce   = tbl_read_class || f_class_read;
  assign class_we   = tbl_read_class && tbl_write_q;
  assign class_addr = tbl_active ? tbl_row_q[5:0] : f_byte[7:2];
  assign class_clock_enable = class_ce;

  rxe_sram_64x21 u_class (
    .clk          (clk),
    .clock_enable (class_clock_enable),
    .test_enable  (test_enable),
    .ce           (class_ce),
    .we           (class_we),
    .addr         (class_addr),
    .wdata        (tbl_wdata[20:0]),
    .rdata        (class_rdata)
  );

  // Stage C to T
  assign c_class_field = class_rdata[5*c_field +: 5];

  always_ff @(posedge clk) begin
    if (rst)
      t_valid <= 1'b0;
    else
      t_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    t_slot     <= c_slot;
    t_marker   <= c_marker;
    t_first    <= c_first;
    t_last     <= c_last;
    t_position <= c_position;
    t_class    <= c_class_field[3:0];
    t_error    <= !c_marker && ^c_class_field;
  end

  // Transition table, read at the slot's state
  assign t_trans_read = t_valid && !t_marker;
  assign t_state      = t_first ? 6'd0 : state[t_slot];
  assign trans_ce     = (tbl_active && tbl_select_q == 2'd1) || t_trans_read;
  assign trans_we     = tbl_active && tbl_select_q == 2'd1 && tbl_write_q;
  assign trans_addr   = tbl_active ? tbl_row_q : {t_state, t_class[3:2]};

  // Open the table's clock while stage T holds a byte or a table access to this
  // macro is under way, both straight from registers. The gate's enable must
  // settle earlier than the macro's own ce_in, by the gate's delay.
  assign trans_clock_enable = t_valid || (tbl_active && tbl_select_q == 2'd1);

  rxe_sram_256x128 u_trans (
    .clk          (clk),
    .clock_enable (trans_clock_enable),
    .test_enable  (test_enable),
    .ce           (trans_ce),
    .we           (trans_we),
    .addr         (trans_addr),
    .wdata        (tbl_wdata),
    .rdata        (trans_rdata)
  );

  always_comb begin
    done_last_read = 2'b00;
    done_last_read[t_slot] = t_valid && t_last;
  end

  // Stage T to N
  always_ff @(posedge clk) begin
    if (rst)
      n_valid <= 1'b0;
    else
      n_valid <= t_valid;
  end

  always_ff @(posedge clk) begin
    n_slot         <= t_slot;
    n_marker       <= t_marker;
    n_first        <= t_first;
    n_last         <= t_last;
    n_position     <= t_position;
    n_entry_select <= t_class[1:0];
    n_error        <= t_error;
  end

  // Select the entry and close the state loop
  assign n_entry = trans_rdata[32*n_entry_select +: 26];

  // Check each entry's parity at the table output, ahead of the select
  always_comb begin
    for (int e = 0; e < 4; e++)
      n_entry_parity[e] = ^trans_rdata[32*e +: 32];
  end

  always_comb begin
    if (!n_marker)
      n_next_state = n_entry[5:0];
    else if (n_first)
      n_next_state = 6'd0;
    else
      n_next_state = state[n_slot];
  end

  always_ff @(posedge clk) begin
    if (n_valid)
      state[n_slot] <= n_next_state;
  end

  // Stage N to A
  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= n_valid;
  end

  always_ff @(posedge clk) begin
    a_slot     <= n_slot;
    a_first    <= n_first;
    a_last     <= n_last;
    a_position <= n_position;
    a_ops      <= n_marker ? 20'd0 : n_entry[25:6];
    a_state    <= n_next_state;
    a_error    <= n_error || (!n_marker && n_entry_parity[n_entry_select]);
  end

  // Apply the tag operations
  rxe_tag_file u_tags (
    .clk            (clk),
    .test_enable    (test_enable),
    .apply_valid    (a_valid),
    .apply_slot     (a_slot),
    .apply_first    (a_first),
    .apply_last     (a_last),
    .apply_position (a_position),
    .apply_ops      (a_ops),
    .done_tags      (done_tags)
  );

  // Accumulate parity errors over the record
  assign a_error_sum = a_error || (!a_first && error_sum[a_slot]);

  always_ff @(posedge clk) begin
    if (a_valid)
      error_sum[a_slot] <= a_error_sum;
  end

  // Fill the done copy after the last byte or end marker
  always_ff @(posedge clk) begin
    if (rst) begin
      done_flag <= 2'b00;
    end else begin
      if (a_valid && a_last)
        done_flag[a_slot] <= 1'b1;
      for (int s = 0; s < 2; s++)
        if (done_take[s])
          done_flag[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_last) begin
      done_state_q[a_slot] <= a_state;
      done_error_q[a_slot] <= a_error_sum;
    end
  end

  assign done_valid  = done_flag;
  assign done_state  = {done_state_q[1], done_state_q[0]};
  assign done_error  = done_error_q;
  assign done_length = {pending_length[1], pending_length[0]};
  assign done_buf    = {pending_buf[1], pending_buf[0]};

  assign active = (|word_valid[0]) || (|word_valid[1])
               || c_valid || t_valid || n_valid || a_valid
               || (|done_busy);

  // Register table accesses and return the row two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_active  <= 1'b0;
      tbl_row_out <= 1'b0;
    end else begin
      tbl_active  <= tbl_en;
      tbl_row_out <= tbl_active && !tbl_write_q;
    end
  end

  always_ff @(posedge clk) begin
    tbl_write_q  <= tbl_write;
    tbl_select_q <= tbl_select;
    tbl_row_q    <= tbl_row;
  end

  always_ff @(posedge clk) begin
    tbl_class_out <= tbl_select_q == 2'd0;
  end

  // Drive the row only in its own cycle, so that a pair can OR its lanes' rows
  always_comb begin
    if (!tbl_row_out)
      tbl_rdata = '0;
    else if (tbl_class_out)
      tbl_rdata = {107'd0, class_rdata};
    else
      tbl_rdata = trans_rdata;
  end

  // Check that each table's clock is open in every access cycle
  class_clock_open : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    class_ce |-> class_clock_enable
  );

  trans_clock_open : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    trans_ce |-> trans_clock_enable
  );

  // Check that the sender respects the credits
  transfer_with_credit : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    in_valid |-> !word_valid[in_slot][word_tail[in_slot]]
  );

endmodule
