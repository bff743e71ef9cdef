// Table command sequencer

module rxe_table_sequencer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         core_reset,

  input  logic         command_request,
  input  logic         command_write,
  input  logic [1:0]   command_table,
  input  logic [3:0]   command_lane,
  input  logic [7:0]   command_row,
  input  logic [255:0] command_data,
  output logic         busy,
  output logic         done,
  output logic [255:0] row_data,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,

  output logic         tpl_en,
  output logic         tpl_write,
  output logic [5:0]   tpl_row,
  output logic [255:0] tpl_wdata,
  input  logic [255:0] tpl_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    STAGE_SEND,
    STAGE_WAIT,
    TABLE_SEND,
    TABLE_WAIT,
    TEMPLATE_WAIT,
    TEMPLATE_READ,
    FINISHED
  } state_t;

  state_t      state;
  logic        done_held;
  logic        write;
  logic [1:0]  table_index;
  logic [3:0]  lane;
  logic [7:0]  row;
  logic [3:0]  targets;
  logic [3:0]  answered;
  logic [2:0]  word;
  logic        all_answered;
  logic [31:0] read_word;

  // Collect one answer from each target partition
  assign all_answered = ((answered | cfg_rvalid) & targets) == targets;

  // Select the answer of the partition that holds the lane
  always_comb begin
    case (lane[3:2])
      2'd0:    read_word = cfg_rdata[31:0];
      2'd1:    read_word = cfg_rdata[63:32];
      2'd2:    read_word = cfg_rdata[95:64];
      default: read_word = cfg_rdata[127:96];
    endcase
  end

  // Step through the command
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state     <= IDLE;
      busy      <= 1'b0;
      done      <= 1'b0;
      cfg_valid <= 4'b0;
      tpl_en    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_request) begin
            busy <= 1'b1;
            word <= 3'd0;
            if (command_table == 2'd3) begin
              tpl_en <= 1'b1;
              state  <= TEMPLATE_WAIT;
            end else if (command_write) begin
              state <= STAGE_SEND;
            end else begin
              state <= TABLE_SEND;
            end
          end
        end

        STAGE_SEND: begin
          cfg_valid <= targets;
          state     <= STAGE_WAIT;
        end

        STAGE_WAIT: begin
          cfg_valid <= 4'b0;
          if (all_answered) begin
            word <= word + 3'd1;
            if (word != 3'd7)
              state <= STAGE_SEND;
            else if (write)
              state <= TABLE_SEND;
            else begin
              done  <= 1'b1;
              state <= FINISHED;
            end
          end
        end

        TABLE_SEND: begin
          cfg_valid <= targets;
          state     <= TABLE_WAIT;
        end

        TABLE_WAIT: begin
          cfg_valid <= 4'b0;
          if (all_answered) begin
            if (write) begin
              done  <= 1'b1;
              state <= FINISHED;
            end else
              state <= STAGE_SEND;
          end
        end

        TEMPLATE_WAIT: begin
          tpl_en <= 1'b0;
          if (write) begin
            done  <= 1'b1;
            state <= FINISHED;
          end else
            state <= TEMPLATE_READ;
        end

        TEMPLATE_READ: begin
          done  <= 1'b1;
          state <= FINISHED;
        end

        // Hold done for two core cycles at least, so that the AXI4-Lite
        // side sees it even when its request was cleared by its own reset
        default: begin
          if (done_held && !command_request) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Age done
  always_ff @(posedge clk) begin
    if (core_reset)
      done_held <= 1'b0;
    else
      done_held <= done;
  end

  // Copy the command in one transfer
  logic command_take;
  logic command_clk;

  assign command_take = state == IDLE && command_request;

  rxe_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write       <= command_write;
    table_index <= command_table;
    lane        <= command_lane;
    row         <= command_row;
    if (command_write)
      targets <= 4'b1111;
    else
      targets <= 4'b0001 << command_lane[3:2];
  end

  // Load the row, then the words read back, one clock gate a word
  logic word_answered;

  assign word_answered = state == STAGE_WAIT && !write && all_answered;

  for (genvar w = 0; w < 8; w++) begin : g_row_word
    logic        word_clk;
    logic [31:0] stored;

    rxe_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (command_take || (word_answered && word == 3'(w)) || state == TEMPLATE_READ),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (command_take)
        stored <= command_data[32*w +: 32];
      else if (state == TEMPLATE_READ)
        stored <= tpl_rdata[32*w +: 32];
      else
        stored <= read_word;
    end

    assign row_data[32*w +: 32] = stored;
  end

  // Track answers
  always_ff @(posedge clk) begin
    if (state == STAGE_SEND || state == TABLE_SEND)
      answered <= 4'b0;
    else
      answered <= answered | cfg_rvalid;
  end

  // Drive a staging word or the table command
  logic transfer_clk;

  rxe_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (state == STAGE_SEND || state == TABLE_SEND),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    cfg_write <= write;
    if (state == STAGE_SEND) begin
      cfg_addr  <= {13'b0, word};
      cfg_wdata <= row_data[32*word +: 32];
    end else begin
      cfg_addr  <= {3'b001, table_index, 1'b0, lane[1:0], row};
      cfg_wdata <= 32'b0;
    end
  end

  // Address the template store
  assign tpl_write = write;
  assign tpl_row   = row[5:0];
  assign tpl_wdata = row_data;

  // Answers come only to a transfer that was sent
  assert property (@(posedge clk) disable iff (core_reset)
    cfg_rvalid != 4'b0 |-> (state == STAGE_WAIT || state == TABLE_WAIT) && (cfg_rvalid & ~targets) == 4'b0);

  // The AXI4-Lite side drops a request cut by a core reset before the core is
  // released, so the sequencer never restarts a stale command
  assert property (@(posedge clk)
    $fell(core_reset) |-> !command_request);

endmodule
