// Configuration registers and counters

module rxe_csr (
  input  logic         axil_aclk,
  input  logic         axil_reset_clean,
  input  logic         axil_reset,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  // Byte offsets and protection are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         clk,
  input  logic         test_enable,
  input  logic         core_reset,
  input  logic         core_reset_clean,
  output logic         enable,
  input  logic         core_idle,
  input  logic         count_in,
  input  logic         count_out,
  input  logic         count_match,
  input  logic         count_error,
  input  logic         count_truncated,
  input  logic         count_bad_keep,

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

  localparam logic [31:0] BLOCK_ID = 32'h52584531;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONTROL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_TABLE_SELECT  = 10'h004;
  localparam logic [9:0] ADDR_TABLE_ROW     = 10'h005;
  localparam logic [9:0] ADDR_TABLE_COMMAND = 10'h006;

  // Core side
  logic        core_in_reset;
  logic        table_busy;
  logic        table_done;
  logic [255:0] row_data;
  logic [5:0]  pulse;
  logic [31:0] counter [6];

  // AXI4-Lite channels
  logic        aw_full;
  logic [9:0]  aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [9:0]  ar_addr;
  logic        write_start;
  logic        read_start;

  // Configuration registers
  logic [1:0]  table_index;
  logic [3:0]  table_lane;
  logic [7:0]  table_row;
  logic [31:0] table_data [8];
  logic [255:0] table_data_flat;
  logic        command_wait;
  logic        command_request;
  logic        command_write;

  // Write decode
  logic        write_data_word;
  logic        write_counter;
  logic        write_read_only;
  logic        write_mapped;
  logic [1:0]  command_code;
  logic        command_refused;

  // Read decode
  logic [31:0] read_value;
  logic        read_error;

  // Counter clear
  logic [5:0]  clear_request;
  logic        clear_taken;
  logic [5:0]  counter_clear;

  // See the core reset through one register of this domain
  always_ff @(posedge axil_aclk) begin
    core_in_reset <= core_reset_clean | core_reset;
  end

  // Capture write address. The write channels stay closed while a write
  // response is pending or a table command runs in the core domain, also one
  // that this domain's reset has left running, so that no write takes effect
  // while a row is being written
  always_ff @(posedge axil_aclk) begin
    if (axil_reset_clean)
      s_axil_awready <= 1'b0;
    else
      s_axil_awready <= !s_axil_awready && !aw_full && !s_axil_bvalid && !command_wait && !table_busy;
  end

  always_ff @(posedge axil_aclk) begin
    if (axil_reset)
      aw_full <= 1'b0;
    else if (s_axil_awready)
      aw_full <= s_axil_awvalid;
    else if (write_start)
      aw_full <= 1'b0;
  end

  always_ff @(posedge axil_aclk) begin
    if (s_axil_awready)
      aw_addr <= s_axil_awaddr[11:2];
  end

  // Capture write data
  always_ff @(posedge axil_aclk) begin
    if (axil_reset_clean)
      s_axil_wready <= 1'b0;
    else
      s_axil_wready <= !s_axil_wready && !w_full && !s_axil_bvalid && !command_wait && !table_busy;
  end

  always_ff @(posedge axil_aclk) begin
    if (axil_reset)
      w_full <= 1'b0;
    else if (s_axil_wready)
      w_full <= s_axil_wvalid;
    else if (write_start)
      w_full <= 1'b0;
  end

  always_ff @(posedge axil_aclk) begin
    if (s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // Capture read address
  always_ff @(posedge axil_aclk) begin
    if (axil_reset_clean)
      s_axil_arready <= 1'b0;
    else
      s_axil_arready <= !s_axil_arready && !ar_full && !s_axil_rvalid;
  end

  always_ff @(posedge axil_aclk) begin
    if (axil_reset)
      ar_full <= 1'b0;
    else if (s_axil_arready)
      ar_full <= s_axil_arvalid;
    else if (read_start)
      ar_full <= 1'b0;
  end

  always_ff @(posedge axil_aclk) begin
    if (s_axil_arready)
      ar_addr <= s_axil_araddr[11:2];
  end

  // Decode the write
  assign write_start     = aw_full && w_full && !s_axil_bvalid && !command_wait && !table_busy;
  assign write_data_word = aw_addr[9:3] == 7'h01;
  assign write_counter   = aw_addr >= 10'h010 && aw_addr <= 10'h015;
  assign write_read_only = aw_addr == ADDR_ID || aw_addr == ADDR_STATUS;
  assign write_mapped    = aw_addr == ADDR_CONTROL || aw_addr == ADDR_TABLE_SELECT || aw_addr == ADDR_TABLE_ROW || write_data_word || write_counter;
  assign command_code    = w_strb[0] ? w_data[1:0] : 2'd0;
  assign command_refused = enable || !core_idle || core_in_reset || command_code == 2'd0 || command_code == 2'd3;

  // Answer the write, or start a table command
  always_ff @(posedge axil_aclk) begin
    if (axil_reset_clean) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_start) begin
      if (aw_addr == ADDR_TABLE_COMMAND) begin
        if (command_refused) begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= SLVERR;
        end
      end else begin
        s_axil_bvalid <= 1'b1;
        if (write_mapped && !write_read_only && !(write_counter && core_in_reset))
          s_axil_bresp <= OKAY;
        else
          s_axil_bresp <= SLVERR;
      end
    end else if (command_wait && (core_in_reset || table_done)) begin
      s_axil_bvalid <= 1'b1;
      if (core_in_reset)
        s_axil_bresp <= SLVERR;
      else
        s_axil_bresp <= OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // Table command handshake with the core
  always_ff @(posedge axil_aclk) begin
    if (axil_reset) begin
      command_wait    <= 1'b0;
      command_request <= 1'b0;
    end else if (write_start && aw_addr == ADDR_TABLE_COMMAND && !command_refused) begin
      command_wait    <= 1'b1;
      command_request <= 1'b1;
      command_write   <= command_code == 2'd1;
    end else if (command_wait && (core_in_reset || table_done)) begin
      command_wait    <= 1'b0;
      command_request <= 1'b0;
    end
  end

  // Update configuration registers
  always_ff @(posedge axil_aclk) begin
    if (axil_reset) begin
      enable      <= 1'b0;
      table_index <= 2'd0;
      table_lane  <= 4'd0;
      table_row   <= 8'd0;
    end else if (write_start && w_strb[0]) begin
      if (aw_addr == ADDR_CONTROL)
        enable <= w_data[0];
      if (aw_addr == ADDR_TABLE_SELECT) begin
        table_index <= w_data[1:0];
        table_lane  <= w_data[7:4];
      end
      if (aw_addr == ADDR_TABLE_ROW)
        table_row <= w_data[7:0];
    end
  end

  // Fill the data words from software or from a finished read. Each byte
  // loads through a clock gate that also opens for the reset.
  logic read_finished;

  assign read_finished = command_wait && !core_in_reset && table_done && !command_write;

  for (genvar n = 0; n < 8; n++) begin : g_data_word
    for (genvar b = 0; b < 4; b++) begin : g_data_byte
      logic       data_clk;
      logic [7:0] stored;

      rxe_clock_gate u_data_gate (
        .clk         (axil_aclk),
        .enable      (axil_reset || read_finished
                      || (write_start && write_data_word && aw_addr[2:0] == 3'(n) && w_strb[b])),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        if (axil_reset)
          stored <= 8'b0;
        else if (read_finished)
          stored <= row_data[32*n+8*b +: 8];
        else
          stored <= w_data[8*b +: 8];
      end

      assign table_data[n][8*b +: 8] = stored;
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++)
      table_data_flat[32*n +: 32] = table_data[n];
  end

  // Decode the read
  assign read_start = ar_full && !s_axil_rvalid;

  // Show the reset state from the first read that sees the core reset, since
  // the core's own registers reset a cycle later
  logic status_idle;
  logic status_busy;

  assign status_idle = core_idle || core_in_reset;
  assign status_busy = table_busy && !core_in_reset;

  always_comb begin
    read_value = 32'b0;
    read_error = 1'b0;
    if (ar_addr[9:3] == 7'h01)
      read_value = table_data[ar_addr[2:0]];
    else if (ar_addr >= 10'h010 && ar_addr <= 10'h015) begin
      if (core_in_reset)
        read_error = 1'b1;
      else
        read_value = counter[ar_addr[2:0]];
    end else begin
      case (ar_addr)
        ADDR_ID:            read_value = BLOCK_ID;
        ADDR_CONTROL:       read_value = {31'b0, enable};
        ADDR_STATUS:        read_value = {29'b0, status_busy, core_in_reset, status_idle};
        ADDR_TABLE_SELECT:  read_value = {24'b0, table_lane, 2'b0, table_index};
        ADDR_TABLE_ROW:     read_value = {24'b0, table_row};
        ADDR_TABLE_COMMAND: read_value = 32'b0;
        default:            read_error = 1'b1;
      endcase
    end
  end

  // Answer the read
  always_ff @(posedge axil_aclk) begin
    if (axil_reset_clean) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_start) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata  <= read_value;
      s_axil_rresp  <= read_error ? SLVERR : OKAY;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  // Request a counter clear for one cycle of this domain
  always_ff @(posedge axil_aclk) begin
    for (int n = 0; n < 6; n++)
      clear_request[n] <= write_start && write_counter && aw_addr[2:0] == n[2:0] && w_strb != 4'b0 && !core_in_reset;
  end

  // Clear in the first core cycle of the request alone
  always_ff @(posedge clk) begin
    clear_taken <= clear_request != 6'b0;
  end

  assign counter_clear = clear_taken ? 6'b0 : clear_request;

  // Register the events of the core
  always_ff @(posedge clk) begin
    if (core_reset)
      pulse <= 6'b0;
    else
      pulse <= {count_bad_keep, count_truncated, count_error, count_match, count_out, count_in};
  end

  // Count each event through a clock gate that opens for the event, the
  // clear and the core reset, since a closed gate would keep the count
  // through the reset
  for (genvar n = 0; n < 6; n++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    rxe_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (core_reset || counter_clear[n] || pulse[n]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset)
        count <= 32'b0;
      else if (counter_clear[n])
        count <= {31'b0, pulse[n]};
      else
        count <= count + 32'd1;
    end

    assign counter[n] = count;
  end

  // Table sequencer of the core
  rxe_table_sequencer u_sequencer (
    .clk             (clk),
    .test_enable     (test_enable),
    .core_reset      (core_reset),
    .command_request (command_request),
    .command_write   (command_write),
    .command_table   (table_index),
    .command_lane    (table_lane),
    .command_row     (table_row),
    .command_data    (table_data_flat),
    .busy            (table_busy),
    .done            (table_done),
    .row_data        (row_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .tpl_en          (tpl_en),
    .tpl_write       (tpl_write),
    .tpl_row         (tpl_row),
    .tpl_wdata       (tpl_wdata),
    .tpl_rdata       (tpl_rdata)
  );

endmodule
