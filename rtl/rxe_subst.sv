// Substitution unit

module rxe_subst (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         port_rst,
  input  logic [3:0]   span_valid,
  output logic [3:0]   span_ready,
  input  logic [23:0]  span_buf,
  input  logic [3:0]   span_match,
  input  logic [3:0]   span_error,
  input  logic [23:0]  span_template,
  input  logic [35:0]  span_length,
  input  logic [575:0] span_tags,
  output logic [5:0]   info_buf,
  input  logic [15:0]  info_row,
  input  logic [1:0]   info_bank,
  output logic [1:0]   sub_en,
  output logic [1:0]   sub_bank0,
  output logic [7:0]   sub_row0,
  output logic [1:0]   sub_bank1,
  output logic [7:0]   sub_row1,
  output logic [3:0]   sub_plan_mask,
  input  logic [3:0]   wr_claim_mask,
  input  logic [511:0] bank_rdata,
  output logic [1:0]   free_valid,
  output logic [11:0]  free_buf,
  output logic         rec_out_valid,
  input  logic         rec_out_ready,
  output logic [127:0] rec_out_data,
  output logic [15:0]  rec_out_keep,
  output logic         rec_out_last,
  output logic [15:0]  rec_out_row,
  output logic         rec_out_match,
  output logic         rec_out_error,
  input  logic         tpl_en,
  input  logic         tpl_write,
  input  logic [5:0]   tpl_row,
  input  logic [255:0] tpl_wdata,
  output logic [255:0] tpl_rdata,
  output logic         count_out,
  output logic         count_match,
  output logic         count_error,
  output logic         idle
);

  localparam int SlotBits = 4;
  localparam int Slots = 1 << SlotBits;
  localparam int PosBits = SlotBits + 4;

  // Template store, read by the setup for the items and by the scheduler for
  // the literal pool, the scheduler first
  logic         setup_tpl_read;
  logic [5:0]   setup_tpl_row;
  logic         pool_read;
  logic [5:0]   cur_template;
  logic [5:0]   view_template;
  logic [87:0]  tpl_items;

  logic         tpl_ce;
  logic         tpl_clock_enable;

  assign tpl_ce = tpl_en || setup_tpl_read || pool_read;
  assign tpl_clock_enable = tpl_ce;

  rxe_sram_64x256 u_template (
    .clk          (clk),
    .clock_enable (tpl_clock_enable),
    .test_enable  (test_enable),
    .ce           (tpl_ce),
    .we           (tpl_en && tpl_write),
    .addr         (tpl_en ? tpl_row : (pool_read ? view_template : setup_tpl_row)),
    .wdata        (tpl_wdata),
    .rdata        (tpl_rdata)
  );

  template_clocked : assert property (@(posedge clk) tpl_ce |-> tpl_clock_enable);

  // Keep KIND, LENGTH and START of each item
  for (genvar k = 0; k < 8; k++) begin : g_item
    assign tpl_items[11*k +: 11] = {tpl_rdata[128+16*k+14 +: 2], tpl_rdata[128+16*k+4 +: 5], tpl_rdata[128+16*k +: 4]};
  end

  // Record setup
  logic [1:0]   rec_valid;
  logic [1:0]   rec_take;
  logic [431:0] rec_data;
  logic         setup_busy;

  rxe_subst_setup u_setup (
    .clk           (clk),
    .test_enable   (test_enable),
    .rst           (rst),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_buf      (span_buf),
    .span_match    (span_match),
    .span_error    (span_error),
    .span_template (span_template),
    .span_length   (span_length),
    .span_tags     (span_tags),
    .info_buf      (info_buf),
    .info_row      (info_row),
    .info_bank     (info_bank),
    .tpl_read      (setup_tpl_read),
    .tpl_read_row  (setup_tpl_row),
    .tpl_taken     (pool_read),
    .tpl_taken_row (view_template),
    .tpl_items     (tpl_items),
    .rec_take      (rec_take),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .busy          (setup_busy)
  );

  // Scheduler state
  logic              cur_valid;
  logic [179:0]      cur_segments;
  logic [3:0]        cur_count;
  logic [3:0]        cur_word;
  logic [5:0]        cur_buf;
  logic [1:0]        cur_bank;
  logic [15:0]       cur_row;
  logic              cur_match;
  logic              cur_error;
  logic [SlotBits:0] credit;
  logic [1:0]        refund;
  logic              slot_free;

  // Work on the current record, or on the head of the record queue when
  // there is none, so that a queued record costs no load cycle
  logic         queued;
  logic         view_valid;
  logic [3:0]   view_word;
  logic [5:0]   view_buf;
  logic [1:0]   view_bank;
  logic [15:0]  view_row;
  logic         view_match;
  logic         view_error;

  assign queued = !cur_valid;
  assign view_valid = cur_valid || rec_valid[0];
  assign view_word = cur_valid ? cur_word : rec_data[16:13];
  assign view_buf = cur_valid ? cur_buf : rec_data[189:184];
  assign view_bank = cur_valid ? cur_bank : rec_data[191:190];
  assign view_row = cur_valid ? cur_row : rec_data[207:192];
  assign view_match = cur_valid ? cur_match : rec_data[208];
  assign view_error = cur_valid ? cur_error : rec_data[209];
  assign view_template = cur_valid ? cur_template : rec_data[215:210];

  // Fields of the first two segments
  logic       seg0_pool;
  logic [3:0] seg0_byte_first;
  logic [4:0] seg0_byte_end;
  logic [1:0] seg1_row;
  logic [3:0] seg1_byte_first;
  logic [4:0] seg1_byte_end;

  assign seg0_pool = cur_valid ? cur_segments[17] : rec_data[17];
  assign seg0_byte_first = cur_valid ? cur_segments[8:5] : rec_data[8:5];
  assign seg0_byte_end = cur_valid ? cur_segments[4:0] : rec_data[4:0];
  assign seg1_row = cur_valid ? cur_segments[34:33] : rec_data[34:33];
  assign seg1_byte_first = cur_valid ? cur_segments[26:23] : rec_data[26:23];
  assign seg1_byte_end = cur_valid ? cur_segments[22:18] : rec_data[22:18];

  // Partner for a last chunk A: the head of the queue behind the current
  // record, or the second entry behind a head that gives A. Its flags are
  // found for both entries and picked by cur_valid.
  logic [215:0] partner;
  logic         partner_valid;
  logic         next_pool;
  logic [3:0]   next_first;
  logic [3:0]   next_byte_first;
  logic [4:0]   next_byte_end;
  logic [3:0]   next_count;
  logic [5:0]   next_buf;
  logic [1:0]   next_bank;
  logic         next_empty;
  logic         next_single;
  logic         next_final;
  logic [1:0]   entry_pool;
  logic [1:0]   entry_empty;
  logic [1:0]   entry_single;
  logic [1:0]   entry_final;
  logic [1:0]   entry_bank [2];

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [3:0] first;
    logic [3:0] last;
    logic [3:0] count;

    assign first = rec_data[216*k+13 +: 4];
    assign last = rec_data[216*k+9 +: 4];
    assign count = rec_data[216*k+180 +: 4];
    assign entry_pool[k] = rec_data[216*k+17];
    assign entry_empty[k] = count == 4'd0;
    assign entry_single[k] = first == last;
    assign entry_final[k] = (first == last) && (count == 4'd1);
    assign entry_bank[k] = first[1:0] + rec_data[216*k+190 +: 2];
  end

  assign partner = cur_valid ? rec_data[215:0] : rec_data[431:216];
  assign partner_valid = cur_valid ? rec_valid[0] : rec_valid[1];
  assign next_pool = entry_pool[queued];
  assign next_empty = entry_empty[queued];
  assign next_single = entry_single[queued];
  assign next_final = entry_final[queued];
  assign next_bank = entry_bank[queued];
  assign next_first = partner[16:13];
  assign next_byte_first = partner[8:5];
  assign next_byte_end = partner[4:0];
  assign next_count = partner[183:180];
  assign next_buf = partner[189:184];

  // Judge the chunks of the current and of the queued record side by side,
  // and pick one set of results by cur_valid, which keeps the choice of
  // record off the longest path
  logic [1:0] source_empty;
  logic [1:0] source_first;
  logic [1:0] source_ends;
  logic [1:0] source_ends_next;
  logic [1:0] source_final;
  logic [1:0] source_seg1_single;
  logic [1:0] source_same_word;
  logic [1:0] source_clash;
  logic [1:0] source_pool_a;
  logic [1:0] source_pool_b;
  logic [1:0] source_count_one;
  logic [1:0] source_count_two;
  logic [1:0] source_bank_a [2];
  logic [1:0] source_bank_b [2];

  for (genvar k = 0; k < 2; k++) begin : g_source
    logic [3:0]  count;
    logic [3:0]  word;
    logic [1:0]  bank;
    logic        pool;
    logic [3:0]  first;
    logic [3:0]  last;
    logic        second_pool;
    logic [3:0]  second_first;
    logic [3:0]  second_last;
    logic [1:0]  b_word;

    assign count = (k == 0) ? cur_count : rec_data[183:180];
    assign word = (k == 0) ? cur_word : rec_data[16:13];
    assign bank = (k == 0) ? cur_bank : rec_data[191:190];
    assign {pool, first, last} = (k == 0) ? cur_segments[17:9] : rec_data[17:9];
    assign {second_pool, second_first, second_last} = (k == 0) ? cur_segments[35:27] : rec_data[35:27];

    assign source_empty[k] = count == 4'd0;
    assign source_first[k] = word == first;
    assign source_ends[k] = word == last;
    assign source_ends_next[k] = 4'(word + 4'd1) == last;
    assign source_final[k] = (word == last) && (count == 4'd1);
    assign source_seg1_single[k] = second_first == second_last;
    assign source_pool_a[k] = pool && (count != 4'd0);
    assign source_pool_b[k] = (word == last) && (count > 4'd1) && second_pool;
    assign source_same_word[k] = (word == last) && (count > 4'd1) && !pool && !second_pool && (word == second_first);
    assign source_clash[k] = (word == last) && !pool && !second_pool && (word[1:0] == second_first[1:0]) && (word != second_first);
    assign source_count_one[k] = count == 4'd1;
    assign source_count_two[k] = count == 4'd2;
    assign b_word = (word == last) ? second_first[1:0] : 2'(word[1:0] + 2'd1);
    assign source_bank_a[k] = word[1:0] + bank;
    assign source_bank_b[k] = b_word + bank;
  end

  // Choose up to two chunks, the second from the queued record when the
  // first is the last of its own
  logic       empty_record;
  logic       first_a;
  logic       ends_a;
  logic       ends_next;
  logic       final_a;
  logic       seg1_single;
  logic       same_word;
  logic       clash;
  logic       b_exists;
  logic       pair;
  logic       take_a;
  logic       take_b;
  logic       take_next;
  logic       within_b;
  logic       done;
  logic       last_a;
  logic       last_b;
  logic [1:0] row_plus1;
  logic [1:0] b_row;
  logic [5:0] b_buf;
  logic       b_pool;
  logic [3:0] a_offset;
  logic [4:0] a_end;
  logic [3:0] b_offset;
  logic [4:0] b_end;
  logic       needs_read_a;
  logic       needs_read_b;
  logic       read_a;
  logic       read_b;
  logic [1:0] bank_a;
  logic [1:0] bank_b;

  assign empty_record = source_empty[queued];
  assign first_a = source_first[queued];
  assign ends_a = source_ends[queued];
  assign ends_next = source_ends_next[queued];
  assign final_a = source_final[queued];
  assign seg1_single = source_seg1_single[queued];
  assign same_word = source_same_word[queued];
  assign clash = source_clash[queued];
  assign b_pool = source_pool_b[queued];
  assign needs_read_a = !empty_record && !source_pool_a[queued];
  assign needs_read_b = final_a || (!b_pool && !same_word);
  assign bank_a = source_bank_a[queued];
  assign bank_b = final_a ? next_bank : source_bank_b[queued];
  assign b_exists = !empty_record && !final_a;

  // Pair only with a record that has a buffer chunk first, on another bank
  assign pair = final_a && partner_valid && !next_empty && !next_pool && !(needs_read_a && (bank_a == next_bank));

  // Leave the bank claimed by the input write alone
  assign take_a = view_valid && (credit != '0) && !(needs_read_a && wr_claim_mask[bank_a]);
  assign take_b = take_a && (credit > (SlotBits+1)'(1)) && ((b_exists && !clash) || pair) && !(needs_read_b && wr_claim_mask[bank_b]);
  assign take_next = take_b && final_a;
  assign within_b = take_b && !final_a;

  // Segments used up by A alone and by A and B together
  logic [1:0] used_a;
  logic [1:0] used_ab;
  logic       done_a;
  logic       done_ab;

  assign used_a = (ends_a && !empty_record) ? 2'd1 : 2'd0;
  assign used_ab = ends_a ? (seg1_single ? 2'd2 : 2'd1) : (ends_next ? 2'd1 : 2'd0);
  assign done_a = empty_record || final_a;
  assign done_ab = ends_a ? (seg1_single && source_count_two[queued]) : (ends_next && source_count_one[queued]);
  assign done = take_a && (within_b ? done_ab : done_a);
  assign last_a = done && !within_b;
  assign last_b = within_b ? done : (take_next && next_final);
  assign rec_take = {take_next && !cur_valid, (take_a && !cur_valid) || take_next};

  assign row_plus1 = view_word[3:2] + {1'b0, view_word[1:0] == 2'd3};
  assign a_offset = (first_a && !empty_record) ? seg0_byte_first : 4'd0;
  assign a_end = empty_record ? 5'd0 : (ends_a ? seg0_byte_end : 5'd16);
  assign b_row = final_a ? next_first[3:2] : (ends_a ? seg1_row : row_plus1);
  assign b_buf = final_a ? next_buf : view_buf;
  assign b_offset = final_a ? next_byte_first : (ends_a ? seg1_byte_first : 4'd0);

  always_comb begin
    if (final_a) begin
      b_end = next_single ? next_byte_end : 5'd16;
    end else if (ends_a) begin
      b_end = seg1_single ? seg1_byte_end : 5'd16;
    end else begin
      b_end = ends_next ? seg0_byte_end : 5'd16;
    end
  end

  assign read_a = take_a && needs_read_a;
  assign pool_read = view_valid && (source_pool_a[queued] || b_pool);
  assign read_b = take_b && needs_read_b;

  // Advance the record state, with and without B. After a last chunk A the
  // partner's state is advanced instead, since the partner becomes current
  // when it gives B.
  logic [1:0]   used_alone;
  logic [1:0]   used;
  logic [179:0] source_segments;
  logic [3:0]   source_count;
  logic [3:0]   source_word;
  logic [3:0]   count_alone;
  logic [3:0]   count_ab;
  logic [3:0]   word_alone;
  logic [3:0]   word_ab;

  assign used_alone = final_a ? {1'b0, next_single} : used_a;
  assign used = within_b ? used_ab : used_alone;
  assign source_segments = final_a ? partner[179:0] : (cur_valid ? cur_segments : rec_data[179:0]);
  assign source_count = final_a ? next_count : (cur_valid ? cur_count : rec_data[183:180]);
  assign source_word = final_a ? next_first : view_word;
  assign count_alone = source_count - {2'b00, used_alone};
  assign count_ab = source_count - {2'b00, used_ab};
  assign word_alone = used_alone[0] ? source_segments[34:31] : source_word + 4'd1;

  always_comb begin
    if (used_ab == 2'd2) begin
      word_ab = source_segments[52:49];
    end else if (used_ab == 2'd1) begin
      word_ab = source_segments[34:31] + {3'd0, ends_a};
    end else begin
      word_ab = source_word + 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (take_next) begin
      cur_valid <= !next_final;
    end else if (take_a) begin
      cur_valid <= !done;
    end
  end

  // Load the record state through a clock gate that opens when A is taken,
  // which takes the hold path off the late choice of B
  logic cur_clk;

  rxe_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (take_a),
    .test_enable (test_enable),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_segments <= source_segments >> (18 * used);
    cur_count <= within_b ? count_ab : count_alone;
    cur_word <= within_b ? word_ab : word_alone;
    cur_buf <= final_a ? partner[189:184] : view_buf;
    cur_bank <= final_a ? partner[191:190] : view_bank;
    cur_row <= final_a ? partner[207:192] : view_row;
    cur_match <= final_a ? partner[208] : view_match;
    cur_error <= final_a ? partner[209] : view_error;
    cur_template <= final_a ? partner[215:210] : view_template;
  end

  // Charge one slot for every chunk and take back those that open none
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= (SlotBits+1)'(Slots);
    end else begin
      credit <= credit - (SlotBits+1)'(take_a) - (SlotBits+1)'(take_b) + (SlotBits+1)'(refund) + (SlotBits+1)'(slot_free);
    end
  end

  // Plan stage: publish the banks of the reads of the next cycle
  logic [1:0]   plan_valid;
  logic         plan_empty;
  logic         plan_pair;
  logic         plan_round;
  logic [1:0]   plan_last;
  logic [1:0]   plan_pool;
  logic [3:0]   plan_offset_a;
  logic [4:0]   plan_size_a;
  logic [3:0]   plan_offset_b;
  logic [4:0]   plan_size_b;
  logic [1:0]   plan_bank_a;
  logic [1:0]   plan_bank_b;
  logic [1:0]   plan_read;
  logic [7:0]   plan_address_a;
  logic [7:0]   plan_address_b;
  logic [11:0]  plan_buf;
  logic [31:0]  plan_row;
  logic [1:0]   plan_match;
  logic [1:0]   plan_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= '0;
      plan_read <= '0;
      sub_plan_mask <= '0;
    end else begin
      plan_valid <= {take_b, take_a};
      plan_read <= {read_b, read_a};
      sub_plan_mask <= ({4{read_a}} & (4'b0001 << bank_a)) | ({4{read_b}} & (4'b0001 << bank_b));
    end
  end

  always_ff @(posedge clk) begin
    plan_empty <= empty_record;
    plan_pair <= final_a;
    plan_round <= take_b ? last_b : last_a;
    plan_last <= {last_b, last_a};
    plan_pool <= {b_pool, seg0_pool && !empty_record};
    plan_offset_a <= a_offset;
    plan_size_a <= a_end - {1'b0, a_offset};
    plan_offset_b <= b_offset;
    plan_size_b <= b_end - {1'b0, b_offset};
    plan_bank_a <= bank_a;
    plan_bank_b <= bank_b;
    plan_address_a <= {view_buf, view_word[3:2]};
    plan_address_b <= {b_buf, b_row};
    plan_buf <= {b_buf, view_buf};
    plan_row <= {final_a ? partner[207:192] : view_row, view_row};
    plan_match <= {final_a ? partner[208] : view_match, view_match};
    plan_error <= {final_a ? partner[209] : view_error, view_error};
  end

  // Place the chunks in the output slots
  logic [PosBits-1:0] write_pos;
  logic [PosBits-1:0] after_a;
  logic [PosBits-1:0] after_b;
  logic [PosBits-1:0] rounded;
  logic [PosBits-1:0] after_pair;
  logic [PosBits-1:0] rounded_pair;
  logic [PosBits-1:0] write_pos_next;
  logic [SlotBits-1:0] slot_pair;
  logic [SlotBits-1:0] slot_b;
  logic [4:0]         size_b;
  logic [3:0]         place_a;
  logic [3:0]         place_b;
  logic [4:0]         reach_a;
  logic [4:0]         reach_b;
  logic               last_plan_a;
  logic               last_plan_b;
  logic               opens_a;
  logic               opens_b;

  assign size_b = plan_valid[1] ? plan_size_b : 5'd0;
  assign place_a = write_pos[3:0];
  assign reach_a = {1'b0, place_a} + plan_size_a;
  assign after_a = write_pos + PosBits'(plan_size_a);
  assign after_b = write_pos + PosBits'(plan_size_a) + PosBits'(size_b);
  assign rounded = (write_pos + PosBits'(plan_size_a) + PosBits'(size_b) + PosBits'(15)) & ~PosBits'(15);

  // A chunk of the next record starts on the beat after the last one of the
  // current record
  assign slot_pair = write_pos[PosBits-1:4] + ((reach_a > 5'd16) ? SlotBits'(2) : SlotBits'(1));
  assign after_pair = {slot_pair, 4'd0} + PosBits'(size_b);
  assign rounded_pair = {SlotBits'(slot_pair + 1'b1), 4'd0};
  assign slot_b = plan_pair ? slot_pair : after_a[PosBits-1:4];
  assign place_b = plan_pair ? 4'd0 : after_a[3:0];
  assign reach_b = {1'b0, place_b} + size_b;
  assign last_plan_a = plan_last[0];
  assign last_plan_b = plan_last[1] && plan_valid[1];
  assign opens_a = (place_a == 4'd0) || (reach_a > 5'd16);
  assign opens_b = (place_b == 4'd0) || (reach_b > 5'd16);

  always_comb begin
    write_pos_next = write_pos;
    if (plan_valid[0]) begin
      if (plan_empty) begin
        write_pos_next = write_pos + PosBits'(16);
      end else if (plan_pair && plan_valid[1]) begin
        write_pos_next = plan_last[1] ? rounded_pair : after_pair;
      end else if (plan_round) begin
        write_pos_next = rounded;
      end else begin
        write_pos_next = after_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pos <= '0;
      refund <= '0;
    end else begin
      write_pos <= write_pos_next;
      refund <= 2'(plan_valid[0] && !opens_a) + 2'(plan_valid[1] && !opens_b);
    end
  end

  // Issue stage: the reads reach the banks
  logic [1:0]          issue_valid;
  logic [1:0]          issue_pool;
  logic [1:0]          issue_bank_a;
  logic [1:0]          issue_bank_b;
  logic [3:0]          issue_rotate_a;
  logic [3:0]          issue_rotate_b;
  logic [3:0]          issue_place_a;
  logic [3:0]          issue_place_b;
  logic [4:0]          issue_reach_a;
  logic [4:0]          issue_reach_b;
  logic [2*SlotBits-1:0] issue_slot;
  logic [1:0]          issue_fill_low;
  logic [1:0]          issue_fill_high;
  logic [9:0]          issue_keep_low;
  logic [9:0]          issue_keep_high;
  logic [1:0]          issue_last_low;
  logic [1:0]          issue_last_high;
  logic [31:0]         issue_row;
  logic [1:0]          issue_match;
  logic [1:0]          issue_error;
  logic [127:0]        issue_literal;

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_en <= '0;
      issue_valid <= '0;
      free_valid <= '0;
    end else begin
      sub_en <= plan_read;
      issue_valid <= plan_valid;
      free_valid <= {last_plan_b, plan_valid[0] && last_plan_a};
    end
  end

  always_ff @(posedge clk) begin
    sub_bank0 <= plan_bank_a;
    sub_row0 <= plan_address_a;
    sub_bank1 <= plan_bank_b;
    sub_row1 <= plan_address_b;
    free_buf <= plan_buf;
    issue_pool <= plan_pool;
    issue_bank_a <= plan_bank_a;
    issue_bank_b <= plan_bank_b;
    issue_rotate_a <= plan_offset_a - place_a;
    issue_rotate_b <= plan_offset_b - place_b;
    issue_place_a <= place_a;
    issue_place_b <= place_b;
    issue_reach_a <= reach_a;
    issue_reach_b <= reach_b;
    issue_slot <= {slot_b, write_pos[PosBits-1:4]};
    issue_fill_low <= {(reach_b >= 5'd16) || last_plan_b, (reach_a >= 5'd16) || last_plan_a};
    issue_fill_high <= {last_plan_b && (reach_b > 5'd16), last_plan_a && (reach_a > 5'd16)};
    issue_keep_low[4:0] <= (last_plan_a && (reach_a <= 5'd16)) ? reach_a : 5'd16;
    issue_keep_low[9:5] <= (last_plan_b && (reach_b <= 5'd16)) ? reach_b : 5'd16;
    issue_keep_high <= {reach_b - 5'd16, reach_a - 5'd16};
    issue_last_low <= {last_plan_b && (reach_b <= 5'd16), last_plan_a && (reach_a <= 5'd16)};
    issue_last_high <= {last_plan_b && (reach_b > 5'd16), last_plan_a && (reach_a > 5'd16)};
    issue_row <= plan_row;
    issue_match <= plan_match;
    issue_error <= plan_error;
    issue_literal <= tpl_rdata[127:0];
  end

  // Byte lanes of each chunk in its first and second slot
  logic [15:0] issue_low_a;
  logic [15:0] issue_low_b;
  logic [15:0] issue_high_a;
  logic [15:0] issue_high_b;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      issue_low_a[j] = (4'(j) >= issue_place_a) && (5'(j) < issue_reach_a);
      issue_low_b[j] = (4'(j) >= issue_place_b) && (5'(j) < issue_reach_b);
      issue_high_a[j] = 5'(j + 16) < issue_reach_a;
      issue_high_b[j] = 5'(j + 16) < issue_reach_b;
    end
  end

  // Align stage: the bank data arrives
  logic [1:0]            align_valid;
  logic [1:0]            align_pool;
  logic [1:0]            align_bank_a;
  logic [1:0]            align_bank_b;
  logic [3:0]            align_rotate_a;
  logic [3:0]            align_rotate_b;
  logic [31:0]           align_low;
  logic [31:0]           align_high;
  logic [2*SlotBits-1:0] align_slot;
  logic [1:0]            align_fill_low;
  logic [1:0]            align_fill_high;
  logic [9:0]            align_keep_low;
  logic [9:0]            align_keep_high;
  logic [1:0]            align_last_low;
  logic [1:0]            align_last_high;
  logic [31:0]           align_row;
  logic [1:0]            align_match;
  logic [1:0]            align_error;
  logic [127:0]          align_literal;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= '0;
    end else begin
      align_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_pool <= issue_pool;
    align_bank_a <= issue_bank_a;
    align_bank_b <= issue_bank_b;
    align_rotate_a <= issue_rotate_a;
    align_rotate_b <= issue_rotate_b;
    align_low <= {issue_low_b, issue_low_a};
    align_high <= {issue_high_b, issue_high_a};
    align_slot <= issue_slot;
    align_fill_low <= issue_fill_low;
    align_fill_high <= issue_fill_high;
    align_keep_low <= issue_keep_low;
    align_keep_high <= issue_keep_high;
    align_last_low <= issue_last_low;
    align_last_high <= issue_last_high;
    align_row <= issue_row;
    align_match <= issue_match;
    align_error <= issue_error;
    align_literal <= issue_literal;
  end

  // Rotate each source word to its output lanes
  logic [127:0] source_a;
  logic [127:0] source_b;
  logic [127:0] rotated_a;
  logic [127:0] rotated_b;

  assign source_a = align_pool[0] ? align_literal : bank_rdata[128*align_bank_a +: 128];
  assign source_b = align_pool[1] ? align_literal : bank_rdata[128*align_bank_b +: 128];

  rxe_subst_rotate u_rotate_a (
    .word    (source_a),
    .amount  (align_rotate_a),
    .rotated (rotated_a)
  );

  rxe_subst_rotate u_rotate_b (
    .word    (source_b),
    .amount  (align_rotate_b),
    .rotated (rotated_b)
  );

  // Chunk stage: the rotated chunks wait for the packer
  logic [1:0]            chunk_valid;
  logic [255:0]          chunk_data;
  logic [31:0]           chunk_low;
  logic [31:0]           chunk_high;
  logic [2*SlotBits-1:0] chunk_slot;
  logic [1:0]            chunk_fill_low;
  logic [1:0]            chunk_fill_high;
  logic [9:0]            chunk_keep_low;
  logic [9:0]            chunk_keep_high;
  logic [1:0]            chunk_last_low;
  logic [1:0]            chunk_last_high;
  logic [31:0]           chunk_row;
  logic [1:0]            chunk_match;
  logic [1:0]            chunk_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= '0;
    end else begin
      chunk_valid <= align_valid;
    end
  end

  // Load the fields of chunk A and of chunk B through a clock gate each,
  // open when that chunk is valid, because the packer reads no field of an
  // invalid chunk
  logic [255:0] rotated;

  assign rotated = {rotated_b, rotated_a};

  for (genvar c = 0; c < 2; c++) begin : g_chunk
    logic                chunk_clk;
    logic [127:0]        stored_data;
    logic [15:0]         stored_low;
    logic [15:0]         stored_high;
    logic [SlotBits-1:0] stored_slot;
    logic                stored_fill_low;
    logic                stored_fill_high;
    logic [4:0]          stored_keep_low;
    logic [4:0]          stored_keep_high;
    logic                stored_last_low;
    logic                stored_last_high;
    logic [15:0]         stored_row;
    logic                stored_match;
    logic                stored_error;

    rxe_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (align_valid[c]),
      .test_enable (test_enable),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      stored_data <= rotated[128*c +: 128];
      stored_low <= align_low[16*c +: 16];
      stored_high <= align_high[16*c +: 16];
      stored_slot <= align_slot[SlotBits*c +: SlotBits];
      stored_fill_low <= align_fill_low[c];
      stored_fill_high <= align_fill_high[c];
      stored_keep_low <= align_keep_low[5*c +: 5];
      stored_keep_high <= align_keep_high[5*c +: 5];
      stored_last_low <= align_last_low[c];
      stored_last_high <= align_last_high[c];
      stored_row <= align_row[16*c +: 16];
      stored_match <= align_match[c];
      stored_error <= align_error[c];
    end

    assign chunk_data[128*c +: 128] = stored_data;
    assign chunk_low[16*c +: 16] = stored_low;
    assign chunk_high[16*c +: 16] = stored_high;
    assign chunk_slot[SlotBits*c +: SlotBits] = stored_slot;
    assign chunk_fill_low[c] = stored_fill_low;
    assign chunk_fill_high[c] = stored_fill_high;
    assign chunk_keep_low[5*c +: 5] = stored_keep_low;
    assign chunk_keep_high[5*c +: 5] = stored_keep_high;
    assign chunk_last_low[c] = stored_last_low;
    assign chunk_last_high[c] = stored_last_high;
    assign chunk_row[16*c +: 16] = stored_row;
    assign chunk_match[c] = stored_match;
    assign chunk_error[c] = stored_error;
  end

  // Packer and output skid
  logic pack_busy;

  rxe_subst_pack #(
    .SlotBits (SlotBits)
  ) u_pack (
    .clk             (clk),
    .test_enable     (test_enable),
    .rst             (rst),
    .port_rst        (port_rst),
    .chunk_valid     (chunk_valid),
    .chunk_data      (chunk_data),
    .chunk_low       (chunk_low),
    .chunk_high      (chunk_high),
    .chunk_slot      (chunk_slot),
    .chunk_fill_low  (chunk_fill_low),
    .chunk_fill_high (chunk_fill_high),
    .chunk_keep_low  (chunk_keep_low),
    .chunk_keep_high (chunk_keep_high),
    .chunk_last_low  (chunk_last_low),
    .chunk_last_high (chunk_last_high),
    .chunk_row       (chunk_row),
    .chunk_match     (chunk_match),
    .chunk_error     (chunk_error),
    .rec_out_valid   (rec_out_valid),
    .rec_out_ready   (rec_out_ready),
    .rec_out_data    (rec_out_data),
    .rec_out_keep    (rec_out_keep),
    .rec_out_last    (rec_out_last),
    .rec_out_row     (rec_out_row),
    .rec_out_match   (rec_out_match),
    .rec_out_error   (rec_out_error),
    .slot_free       (slot_free),
    .count_out       (count_out),
    .count_match     (count_match),
    .count_error     (count_error),
    .busy            (pack_busy)
  );

  // Report idle when no record is queued or in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !(setup_busy || cur_valid || (span_valid != 4'd0) || (plan_valid != 2'd0) || (issue_valid != 2'd0) || (align_valid != 2'd0) || (chunk_valid != 2'd0) || pack_busy);
    end
  end

  // Check the bank plan and the template port
  always_ff @(posedge clk) begin
    if (!rst) begin
      read_banks_differ: assert (!(read_a && read_b && (bank_a == bank_b)));
      template_port_free: assert (!(tpl_en && (setup_tpl_read || pool_read)));
      credit_bound: assert (credit <= (SlotBits+1)'(Slots));
    end
  end

endmodule
