// Substitution record setup

module rxe_subst_setup (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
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
  output logic         tpl_read,
  output logic [5:0]   tpl_read_row,
  input  logic         tpl_taken,
  input  logic [5:0]   tpl_taken_row,
  input  logic [87:0]  tpl_items,
  input  logic [1:0]   rec_take,
  output logic [1:0]   rec_valid,
  output logic [431:0] rec_data,
  output logic         busy
);

  // Span entry: {tags, length, template, error, match, buf}
  localparam int EntryBits = 167;

  // Segment: {pool, word_first[3:0], word_last[3:0], byte_first[3:0], byte_end[4:0]}
  localparam int SegBits = 18;

  // Record: {template, error, match, row, bank, buf, count, segments}
  localparam int RecBits = 216;

  logic                 go;
  logic [2:0]           held_valid;
  logic                 items_missing;
  logic                 pop;
  logic                 span_accept;
  logic [EntryBits-1:0] span_pick;
  logic [1:0]           queue_valid;
  logic [EntryBits-1:0] queue_entry0;
  logic [EntryBits-1:0] queue_entry1;
  logic [1:0]           queue_valid_next;
  logic [EntryBits-1:0] queue_entry0_next;
  logic [EntryBits-1:0] queue_entry1_next;
  logic [1:0]           grant_pointer;
  logic [3:0]           grant_candidates;
  logic [3:0]           grant_next;

  // Select the granted report
  always_comb begin
    span_pick = '0;
    for (int p = 0; p < 4; p++) begin
      if (span_ready[p]) begin
        span_pick = span_pick | {span_tags[144*p +: 144], span_length[9*p +: 9], span_template[6*p +: 6], span_error[p], span_match[p], span_buf[6*p +: 6]};
      end
    end
  end

  assign span_accept = |(span_valid & span_ready);
  assign go = !held_valid[2] && !items_missing;
  assign pop = queue_valid[0] && go;

  // Update the report queue
  always_comb begin
    queue_valid_next = queue_valid;
    queue_entry0_next = queue_entry0;
    queue_entry1_next = queue_entry1;
    if (pop) begin
      queue_valid_next = {1'b0, queue_valid[1]};
      queue_entry0_next = queue_entry1;
    end
    if (span_accept) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_entry0_next = span_pick;
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_entry1_next = span_pick;
      end
    end
  end

  // Grant the next partition in turn after the last one granted.
  // A report accepted this cycle is skipped, because its valid is seen one
  // cycle late.
  assign grant_candidates = span_valid & ~span_ready;

  always_comb begin
    grant_next = '0;
    for (int k = 4; k >= 1; k--) begin
      if (grant_candidates[2'(grant_pointer + 2'(k))]) begin
        grant_next = 4'b0001 << 2'(grant_pointer + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      span_ready <= '0;
      grant_pointer <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      span_ready <= queue_valid_next[1] ? 4'b0000 : grant_next;
      if (span_accept) begin
        grant_pointer <= {span_ready[3] | span_ready[2], span_ready[3] | span_ready[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_entry0 <= queue_entry0_next;
    queue_entry1 <= queue_entry1_next;
  end

  // Stage 1: info lookup, template read and group bounds
  logic                 s1_valid;
  logic [EntryBits-1:0] s1_entry;
  logic [5:0]           s1_buf;
  logic                 s1_match;
  logic                 s1_error;
  logic [5:0]           s1_template;
  logic [8:0]           s1_length;
  logic [143:0]         s1_tags;
  logic [7:0]           s1_length_less;

  assign s1_buf = s1_entry[5:0];
  assign s1_match = s1_entry[6];
  assign s1_error = s1_entry[7];
  assign s1_template = s1_entry[13:8];
  assign s1_length = s1_entry[22:14];
  assign s1_tags = s1_entry[166:23];
  assign s1_length_less = 8'(s1_length - 9'd1);
  assign info_buf = s1_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (go) begin
      s1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      s1_entry <= queue_entry0;
    end
  end

  // Compute each group's validity and word range
  logic [7:0]         group_valid;
  logic [7:0]         group_filled;
  logic [SegBits-1:0] group_segment [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [8:0] tag_start;
    logic [8:0] tag_end;
    logic [7:0] tag_end_less;

    assign tag_start = s1_tags[18*g +: 9];
    assign tag_end = s1_tags[18*g+9 +: 9];
    assign tag_end_less = 8'(tag_end - 9'd1);
    assign group_valid[g] = (tag_start != 9'd511) && (tag_end != 9'd511) && (tag_start <= tag_end) && (tag_end <= s1_length);
    assign group_filled[g] = group_valid[g] && (tag_start != tag_end);
    assign group_segment[g] = {1'b0, tag_start[7:4], tag_end_less[7:4], tag_start[3:0], {1'b0, tag_end_less[3:0]} + 5'd1};
  end

  // Head and tail around group 0
  logic               s1_changed;
  logic [8:0]         head_end;
  logic [7:0]         head_end_less;
  logic               head_filled;
  logic [SegBits-1:0] head_segment;
  logic [8:0]         tail_start;
  logic               tail_filled;
  logic [SegBits-1:0] tail_segment;

  assign s1_changed = s1_match && !s1_error && group_valid[0];
  assign head_end = s1_changed ? s1_tags[8:0] : s1_length;
  assign head_end_less = s1_changed ? 8'(s1_tags[8:0] - 9'd1) : s1_length_less;
  assign head_filled = head_end != 9'd0;
  assign head_segment = {1'b0, 4'd0, head_end_less[7:4], 4'd0, {1'b0, head_end_less[3:0]} + 5'd1};
  assign tail_start = s1_tags[17:9];
  assign tail_filled = s1_changed && (tail_start != s1_length);
  assign tail_segment = {1'b0, tail_start[7:4], s1_length_less[7:4], tail_start[3:0], {1'b0, s1_length_less[3:0]} + 5'd1};

  // Stage 2: template items
  logic               s2_valid;
  logic [5:0]         s2_buf;
  logic [15:0]        s2_row;
  logic [1:0]         s2_bank;
  logic               s2_match;
  logic               s2_error;
  logic               s2_changed;
  logic [5:0]         s2_template;
  logic [7:0]         s2_group_filled;
  logic [SegBits-1:0] s2_group_segment [8];
  logic               s2_head_filled;
  logic [SegBits-1:0] s2_head_segment;
  logic               s2_tail_filled;
  logic [SegBits-1:0] s2_tail_segment;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (go) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s2_buf <= s1_buf;
      s2_row <= info_row;
      s2_bank <= info_bank;
      s2_match <= s1_match;
      s2_error <= s1_error;
      s2_changed <= s1_changed;
      s2_template <= s1_template;
      s2_group_filled <= group_filled;
      s2_group_segment <= group_segment;
      s2_head_filled <= head_filled;
      s2_head_segment <= head_segment;
      s2_tail_filled <= s1_changed && tail_filled;
      s2_tail_segment <= tail_segment;
    end
  end

  // Read the template for a record in stage 1, or read it again for a record
  // held in stage 2, because the macro output does not last past one cycle.
  assign tpl_read = go ? (s1_valid && s1_match) : (s2_valid && s2_match);
  assign tpl_read_row = go ? s1_template : s2_template;

  // Hold stage 2 for a cycle when the scheduler took the template port for
  // another row, because its items then did not arrive
  always_ff @(posedge clk) begin
    if (rst) begin
      items_missing <= 1'b0;
    end else begin
      items_missing <= tpl_read && tpl_taken && (tpl_taken_row != tpl_read_row);
    end
  end

  // Expand the items up to the first end item
  logic [7:0]         item_filled;
  logic [SegBits-1:0] item_segment [8];
  logic [7:0]         item_running;

  for (genvar k = 0; k < 8; k++) begin : g_item
    logic [1:0] kind;
    logic [3:0] start;
    logic [4:0] length;
    logic [5:0] reach;
    logic [4:0] literal_end;

    assign kind = tpl_items[11*k+10 -: 2];
    assign length = tpl_items[11*k+8 -: 5];
    assign start = tpl_items[11*k+3 -: 4];
    assign reach = {2'b00, start} + {1'b0, length};
    assign literal_end = (reach > 6'd16) ? 5'd16 : reach[4:0];
    assign item_running[k] = (kind == 2'd1) || (kind == 2'd2);

    always_comb begin
      if (kind == 2'd1) begin
        item_filled[k] = s2_changed && (&item_running[k:0]) && (length != 5'd0);
        item_segment[k] = {1'b1, 4'd0, 4'd0, start, literal_end};
      end else begin
        item_filled[k] = s2_changed && (&item_running[k:0]) && s2_group_filled[start[2:0]];
        item_segment[k] = s2_group_segment[start[2:0]];
      end
    end
  end

  // Stage 3: compaction
  logic               s3_valid;
  logic [5:0]         s3_buf;
  logic [15:0]        s3_row;
  logic [1:0]         s3_bank;
  logic               s3_match;
  logic               s3_error;
  logic [5:0]         s3_template;
  logic [9:0]         s3_filled;
  logic [SegBits-1:0] s3_segment [10];

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (go) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s3_buf <= s2_buf;
      s3_row <= s2_row;
      s3_bank <= s2_bank;
      s3_match <= s2_match;
      s3_error <= s2_error;
      s3_template <= s2_template;
      s3_filled <= {s2_tail_filled, item_filled, s2_head_filled};
      s3_segment[0] <= s2_head_segment;
      s3_segment[9] <= s2_tail_segment;
      for (int k = 0; k < 8; k++) begin
        s3_segment[k+1] <= item_segment[k];
      end
    end
  end

  // Move every filled segment to its rank among the filled ones
  logic [3:0]         rank [10];
  logic [3:0]         packed_count;
  logic [SegBits*10-1:0] packed_segments;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rank[i] = 4'd0;
      for (int k = 0; k < i; k++) begin
        rank[i] = rank[i] + {3'd0, s3_filled[k]};
      end
    end
    packed_count = rank[9] + {3'd0, s3_filled[9]};
  end

  always_comb begin
    packed_segments = '0;
    for (int j = 0; j < 10; j++) begin
      for (int i = j; i < 10; i++) begin
        if (s3_filled[i] && (rank[i] == 4'(j))) begin
          packed_segments[SegBits*j +: SegBits] = packed_segments[SegBits*j +: SegBits] | s3_segment[i];
        end
      end
    end
  end

  // Three-entry record queue ahead of the scheduler, which takes up to two
  // records a cycle. Each entry loads through a clock gate, so the late take
  // only selects the entry's source.
  logic               push;
  logic [RecBits-1:0] s3_record;
  logic [2:0]         kept;
  logic [2:0]         held_valid_next;
  logic [2:0]         arrive;
  logic [RecBits-1:0] held [3];

  assign push = go && s3_valid;
  assign s3_record = {s3_template, s3_error, s3_match, s3_row, s3_bank, s3_buf, packed_count, packed_segments};

  // Drop the taken records, then append the new one
  always_comb begin
    if (rec_take[1]) begin
      kept = {2'b00, held_valid[2]};
    end else if (rec_take[0]) begin
      kept = {1'b0, held_valid[2:1]};
    end else begin
      kept = held_valid;
    end
    arrive = '0;
    if (push) begin
      if (!kept[0]) begin
        arrive[0] = 1'b1;
      end else if (!kept[1]) begin
        arrive[1] = 1'b1;
      end else begin
        arrive[2] = 1'b1;
      end
    end
    held_valid_next = kept | arrive;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_held
    logic               shift;
    logic               held_clk;
    logic [RecBits-1:0] source;
    logic [RecBits-1:0] stored;

    assign shift = rec_take[0] && kept[k];

    if (k == 0) begin : g_first
      assign source = shift ? (rec_take[1] ? held[2] : held[1]) : s3_record;
    end else if (k == 1) begin : g_second
      assign source = shift ? held[2] : s3_record;
    end else begin : g_third
      assign source = s3_record;
    end

    rxe_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (shift || arrive[k]),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      stored <= source;
    end

    assign held[k] = stored;
  end

  assign rec_valid = held_valid[1:0];
  assign rec_data = {held[1], held[0]};
  assign busy = (queue_valid != 2'b00) || s1_valid || s2_valid || s3_valid || (held_valid != 3'b000);

  // Check queue bounds
  always_ff @(posedge clk) begin
    if (!rst) begin
      span_queue_room: assert (!(span_accept && queue_valid[1] && !pop));
      record_take_valid: assert (!(rec_take[0] && !held_valid[0]));
      second_take_valid: assert (!(rec_take[1] && !(rec_take[0] && held_valid[1])));
    end
  end

endmodule
