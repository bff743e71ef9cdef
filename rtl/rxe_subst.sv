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
  output logic         free_valid,
  output logic [5:0]   free_buf,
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
  logic [87:0]  tpl_items;

  rxe_sram_64x256 u_template (
    .clk   (clk),
    .ce    (tpl_en || setup_tpl_read || pool_read),
    .we    (tpl_en && tpl_write),
    .addr  (tpl_en ? tpl_row : (pool_read ? cur_template : setup_tpl_row)),
    .wdata (tpl_wdata),
    .rdata (tpl_rdata)
  );

  // Keep KIND, LENGTH and START of each item
  for (genvar k = 0; k < 8; k++) begin : g_item
    assign tpl_items[11*k +: 11] = {tpl_rdata[128+16*k+14 +: 2], tpl_rdata[128+16*k+4 +: 5], tpl_rdata[128+16*k +: 4]};
  end

  // Record setup
  logic         rec_valid;
  logic         rec_take;
  logic [215:0] rec_data;
  logic         setup_busy;

  rxe_subst_setup u_setup (
    .clk           (clk),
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
    .tpl_taken_row (cur_template),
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

  // Fields of the first three segments
  logic       seg0_pool;
  logic [3:0] seg0_first;
  logic [3:0] seg0_last;
  logic [3:0] seg0_byte_first;
  logic [4:0] seg0_byte_end;
  logic       seg1_pool;
  logic [3:0] seg1_first;
  logic [3:0] seg1_last;
  logic [3:0] seg1_byte_first;
  logic [4:0] seg1_byte_end;
  logic [3:0] seg2_first;

  assign {seg0_pool, seg0_first, seg0_last, seg0_byte_first, seg0_byte_end} = cur_segments[17:0];
  assign {seg1_pool, seg1_first, seg1_last, seg1_byte_first, seg1_byte_end} = cur_segments[35:18];
  assign seg2_first = cur_segments[52:49];

  // Choose up to two chunks of the current record
  logic       empty_record;
  logic       first_a;
  logic       ends_a;
  logic       ends_next;
  logic       seg1_single;
  logic       same_word;
  logic       clash;
  logic       b_exists;
  logic       take_a;
  logic       take_b;
  logic       shift_one;
  logic       shift_two;
  logic       done;
  logic [3:0] word_plus1;
  logic [3:0] word_plus2;
  logic [3:0] b_word;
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

  assign word_plus1 = cur_word + 4'd1;
  assign word_plus2 = cur_word + 4'd2;
  assign empty_record = cur_count == 4'd0;
  assign first_a = cur_word == seg0_first;
  assign ends_a = cur_word == seg0_last;
  assign ends_next = word_plus1 == seg0_last;
  assign seg1_single = seg1_first == seg1_last;
  assign same_word = ends_a && !seg0_pool && !seg1_pool && (cur_word == seg1_first);
  assign clash = ends_a && !seg0_pool && !seg1_pool && (cur_word[1:0] == seg1_first[1:0]) && !same_word;
  assign b_exists = !empty_record && (!ends_a || (cur_count > 4'd1));
  // Leave the bank claimed by the input write alone
  assign take_a = cur_valid && (credit != '0) && !(needs_read_a && wr_claim_mask[bank_a]);
  assign take_b = take_a && (credit > (SlotBits+1)'(1)) && b_exists && !clash && !(needs_read_b && wr_claim_mask[bank_b]);
  assign shift_two = take_a && ends_a && take_b && seg1_single;
  assign shift_one = take_a && !empty_record && ((ends_a && !(take_b && seg1_single)) || (!ends_a && take_b && ends_next));
  assign done = take_a && (empty_record || (shift_one && (cur_count == 4'd1)) || (shift_two && (cur_count == 4'd2)));
  assign rec_take = rec_valid && (!cur_valid || done);

  assign a_offset = (first_a && !empty_record) ? seg0_byte_first : 4'd0;
  assign a_end = empty_record ? 5'd0 : (ends_a ? seg0_byte_end : 5'd16);
  assign b_word = ends_a ? seg1_first : word_plus1;
  assign b_pool = ends_a && seg1_pool;
  assign b_offset = ends_a ? seg1_byte_first : 4'd0;
  assign b_end = ends_a ? (seg1_single ? seg1_byte_end : 5'd16) : (ends_next ? seg0_byte_end : 5'd16);

  assign needs_read_a = !empty_record && !seg0_pool;
  assign needs_read_b = !b_pool && !same_word;
  assign read_a = take_a && needs_read_a;
  assign pool_read = cur_valid && !empty_record && (seg0_pool || b_pool);
  assign read_b = take_b && needs_read_b;
  assign bank_a = cur_word[1:0] + cur_bank;
  assign bank_b = b_word[1:0] + cur_bank;

  // Advance through the segments
  logic [179:0] segments_next;
  logic [3:0]   count_next;
  logic [3:0]   word_next;

  always_comb begin
    segments_next = cur_segments;
    count_next = cur_count;
    word_next = cur_word;
    if (shift_two) begin
      segments_next = cur_segments >> 36;
      count_next = cur_count - 4'd2;
      word_next = seg2_first;
    end else if (shift_one) begin
      segments_next = cur_segments >> 18;
      count_next = cur_count - 4'd1;
      word_next = (ends_a && take_b) ? seg1_first + 4'd1 : seg1_first;
    end else if (take_a) begin
      word_next = take_b ? word_plus2 : word_plus1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (rec_take) begin
      cur_valid <= 1'b1;
    end else if (done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_take) begin
      cur_segments <= rec_data[179:0];
      cur_count <= rec_data[183:180];
      cur_word <= rec_data[16:13];
      cur_buf <= rec_data[189:184];
      cur_bank <= rec_data[191:190];
      cur_row <= rec_data[207:192];
      cur_match <= rec_data[208];
      cur_error <= rec_data[209];
      cur_template <= rec_data[215:210];
    end else begin
      cur_segments <= segments_next;
      cur_count <= count_next;
      cur_word <= word_next;
    end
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
  logic         plan_done;
  logic [1:0]   plan_pool;
  logic [3:0]   plan_offset_a;
  logic [4:0]   plan_end_a;
  logic [3:0]   plan_offset_b;
  logic [4:0]   plan_end_b;
  logic [1:0]   plan_bank_a;
  logic [1:0]   plan_bank_b;
  logic [1:0]   plan_read;
  logic [7:0]   plan_address_a;
  logic [7:0]   plan_address_b;
  logic [5:0]   plan_buf;
  logic [15:0]  plan_row;
  logic         plan_match;
  logic         plan_error;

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
    plan_done <= done;
    plan_pool <= {b_pool, seg0_pool && !empty_record};
    plan_offset_a <= a_offset;
    plan_end_a <= a_end;
    plan_offset_b <= b_offset;
    plan_end_b <= b_end;
    plan_bank_a <= bank_a;
    plan_bank_b <= bank_b;
    plan_address_a <= {cur_buf, cur_word[3:2]};
    plan_address_b <= {cur_buf, b_word[3:2]};
    plan_buf <= cur_buf;
    plan_row <= cur_row;
    plan_match <= cur_match;
    plan_error <= cur_error;
  end

  // Place the chunks in the output slots
  logic [PosBits-1:0] write_pos;
  logic [PosBits-1:0] after_a;
  logic [PosBits-1:0] after_b;
  logic [PosBits-1:0] rounded;
  logic [PosBits-1:0] write_pos_next;
  logic [4:0]         size_a;
  logic [4:0]         size_b;
  logic [3:0]         place_a;
  logic [3:0]         place_b;
  logic [4:0]         reach_a;
  logic [4:0]         reach_b;
  logic               last_a;
  logic               last_b;
  logic               opens_a;
  logic               opens_b;

  assign size_a = plan_end_a - {1'b0, plan_offset_a};
  assign size_b = plan_valid[1] ? plan_end_b - {1'b0, plan_offset_b} : 5'd0;
  assign place_a = write_pos[3:0];
  assign reach_a = {1'b0, place_a} + size_a;
  assign after_a = write_pos + PosBits'(size_a);
  assign place_b = after_a[3:0];
  assign reach_b = {1'b0, place_b} + size_b;
  assign after_b = write_pos + PosBits'(size_a) + PosBits'(size_b);
  assign rounded = (write_pos + PosBits'(size_a) + PosBits'(size_b) + PosBits'(15)) & ~PosBits'(15);
  assign last_a = plan_done && !plan_valid[1];
  assign last_b = plan_done && plan_valid[1];
  assign opens_a = (place_a == 4'd0) || (reach_a > 5'd16);
  assign opens_b = (place_b == 4'd0) || (reach_b > 5'd16);

  always_comb begin
    write_pos_next = write_pos;
    if (plan_valid[0]) begin
      if (!plan_done) begin
        write_pos_next = after_b;
      end else if (plan_empty) begin
        write_pos_next = write_pos + PosBits'(16);
      end else begin
        write_pos_next = rounded;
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
  logic [15:0]         issue_row;
  logic                issue_match;
  logic                issue_error;
  logic [127:0]        issue_literal;

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_en <= '0;
      issue_valid <= '0;
      free_valid <= 1'b0;
    end else begin
      sub_en <= plan_read;
      issue_valid <= plan_valid;
      free_valid <= plan_valid[0] && plan_done;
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
    issue_slot <= {after_a[PosBits-1:4], write_pos[PosBits-1:4]};
    issue_fill_low <= {(reach_b >= 5'd16) || last_b, (reach_a >= 5'd16) || last_a};
    issue_fill_high <= {last_b && (reach_b > 5'd16), last_a && (reach_a > 5'd16)};
    issue_keep_low[4:0] <= (last_a && (reach_a <= 5'd16)) ? reach_a : 5'd16;
    issue_keep_low[9:5] <= (last_b && (reach_b <= 5'd16)) ? reach_b : 5'd16;
    issue_keep_high <= {reach_b - 5'd16, reach_a - 5'd16};
    issue_last_low <= {last_b && (reach_b <= 5'd16), last_a && (reach_a <= 5'd16)};
    issue_last_high <= {last_b && (reach_b > 5'd16), last_a && (reach_a > 5'd16)};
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
  logic [15:0]           align_row;
  logic                  align_match;
  logic                  align_error;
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
  logic [15:0]           chunk_row;
  logic                  chunk_match;
  logic                  chunk_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= '0;
    end else begin
      chunk_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_data <= {rotated_b, rotated_a};
    chunk_low <= align_low;
    chunk_high <= align_high;
    chunk_slot <= align_slot;
    chunk_fill_low <= align_fill_low;
    chunk_fill_high <= align_fill_high;
    chunk_keep_low <= align_keep_low;
    chunk_keep_high <= align_keep_high;
    chunk_last_low <= align_last_low;
    chunk_last_high <= align_last_high;
    chunk_row <= align_row;
    chunk_match <= align_match;
    chunk_error <= align_error;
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
      idle <= 1'b0;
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
