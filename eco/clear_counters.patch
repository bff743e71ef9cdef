--- a/model/rxe_model.py
+++ b/model/rxe_model.py
@@ -27,6 +27,10 @@
 
 COUNTER_NAMES = ("RECORDS_IN", "RECORDS_OUT", "MATCHES", "PARITY_ERRORS",
                  "TRUNCATED", "BAD_KEEP")
+COUNTER_BASE = 0x040
+
+OKAY = 0
+SLVERR = 2
 
 
 def parity(value):
@@ -288,12 +292,37 @@
     counters: dict
 
 
-def run(tables, beats):
+# Counters
+
+def counter_write(counters, address, strobe, core_reset=False):
+    """Answer a write to a counter, which clears it from release 1.4 on.
+
+    A write during the core reset is refused before the strobes are looked
+    at. Any strobe clears all 32 bits, and the data is not used.
+    """
+    name = COUNTER_NAMES[(address - COUNTER_BASE) >> 2]
+    if core_reset:
+        return SLVERR
+    if strobe & 0xF:
+        counters[name] = 0
+    return OKAY
+
+
+def run(tables, beats, clears=None):
+    """Run the records in order.
+
+    clears maps a record index to the counters that are cleared before that
+    record is counted, as a write to each of them between records does.
+    """
     records = collect_records(beats)
     spans = []
     outputs = []
     counters = dict.fromkeys(COUNTER_NAMES, 0)
-    for record in records:
+    clears = clears or {}
+    for index, record in enumerate(records):
+        for name in clears.get(index, ()):
+            address = COUNTER_BASE + 4 * COUNTER_NAMES.index(name)
+            counter_write(counters, address, 0xF)
         span = span_of(tables, record.data)
         spans.append(span)
         out = substitute(tables, record.data, span)
--- a/rtl/rxe_csr.sv
+++ b/rtl/rxe_csr.sv
@@ -99,6 +99,7 @@
 
   // Write decode
   logic        write_data_word;
+  logic        write_counter;
   logic        write_read_only;
   logic        write_mapped;
   logic [1:0]  command_code;
@@ -108,6 +109,11 @@
   logic [31:0] read_value;
   logic        read_error;
 
+  // Counter clear
+  logic [5:0]  clear_request;
+  logic        clear_taken;
+  logic [5:0]  counter_clear;
+
   // See the core reset through one register of this domain
   always_ff @(posedge axil_aclk) begin
     core_in_reset <= core_reset_clean | core_reset;
@@ -184,8 +190,9 @@
   // Decode the write
   assign write_start     = aw_full && w_full && !s_axil_bvalid && !command_wait;
   assign write_data_word = aw_addr[9:3] == 7'h01;
-  assign write_read_only = aw_addr == ADDR_ID || aw_addr == ADDR_STATUS || (aw_addr >= 10'h010 && aw_addr <= 10'h015);
-  assign write_mapped    = aw_addr == ADDR_CONTROL || aw_addr == ADDR_TABLE_SELECT || aw_addr == ADDR_TABLE_ROW || write_data_word;
+  assign write_counter   = aw_addr >= 10'h010 && aw_addr <= 10'h015;
+  assign write_read_only = aw_addr == ADDR_ID || aw_addr == ADDR_STATUS;
+  assign write_mapped    = aw_addr == ADDR_CONTROL || aw_addr == ADDR_TABLE_SELECT || aw_addr == ADDR_TABLE_ROW || write_data_word || write_counter;
   assign command_code    = w_strb[0] ? w_data[1:0] : 2'd0;
   assign command_refused = enable || !core_idle || core_in_reset || table_busy || command_code == 2'd0 || command_code == 2'd3;
 
@@ -201,7 +208,7 @@
         end
       end else begin
         s_axil_bvalid <= 1'b1;
-        if (write_mapped && !write_read_only)
+        if (write_mapped && !write_read_only && !(write_counter && core_in_reset))
           s_axil_bresp <= OKAY;
         else
           s_axil_bresp <= SLVERR;
@@ -311,6 +318,19 @@
     end
   end
 
+  // Request a counter clear for one cycle of this domain
+  always_ff @(posedge axil_aclk) begin
+    for (int n = 0; n < 6; n++)
+      clear_request[n] <= write_start && write_counter && aw_addr[2:0] == n[2:0] && w_strb != 4'b0 && !core_in_reset;
+  end
+
+  // Clear in the first core cycle of the request alone
+  always_ff @(posedge clk) begin
+    clear_taken <= clear_request != 6'b0;
+  end
+
+  assign counter_clear = clear_taken ? 6'b0 : clear_request;
+
   // Count events of the core
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -320,7 +340,9 @@
     end else begin
       pulse <= {count_bad_keep, count_truncated, count_error, count_match, count_out, count_in};
       for (int n = 0; n < 6; n++) begin
-        if (pulse[n])
+        if (counter_clear[n])
+          counter[n] <= {31'b0, pulse[n]};
+        else if (pulse[n])
           counter[n] <= counter[n] + 32'd1;
       end
     end
--- a/tb/rxe_top_tb.sv
+++ b/tb/rxe_top_tb.sv
@@ -36,6 +36,7 @@
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_RANDOM = 1;
   localparam int SINK_LOW    = 2;
+  localparam int SINK_TIMED  = 3;
 
   // Clocks and resets
   real    period_ns = 1.25;
@@ -204,6 +205,7 @@
   bit  src_forbid_first = 1'b0;
   int  src_stop = -1;
   int  src_first_beats = 0;
+  longint src_take_cycle = 0;
   bit  command_issued = 1'b0;
 
   // Progress of each record
@@ -213,6 +215,7 @@
   bit           rec_counted [$];
   longint       rec_first_cycle [$];
   longint       rec_last_cycle [$];
+  longint       rec_sent_cycle [$];
   int           records_received = 0;
 
   function automatic int keep_width(input logic [15:0] keep);
@@ -284,6 +287,7 @@
     rec_counted.delete();
     rec_first_cycle.delete();
     rec_last_cycle.delete();
+    rec_sent_cycle.delete();
     records_received = 0;
 
     // Read table rows
@@ -372,6 +376,7 @@
       rec_counted.push_back(1'b0);
       rec_first_cycle.push_back(0);
       rec_last_cycle.push_back(0);
+      rec_sent_cycle.push_back(0);
     end
 
     // Count the records by the malformed-input rules and compare with the case's own count
@@ -437,6 +442,7 @@
         end
         src_pos++;
         src_fire = 1'b0;
+        src_take_cycle = cycle;
       end
 
       // Drop the rest of a record cut by the core reset
@@ -469,6 +475,7 @@
   // Record sink and scoreboard
   int           sink_mode = SINK_ALWAYS;
   int           sink_ready_pct = 100;
+  longint       sink_release_cycle = -1;
   bit           sink_abandon = 1'b0;
   bit           stream_checks = 1'b0;
   bit           open_record = 1'b0;
@@ -537,6 +544,7 @@
 
     // Close the record at its last beat
     if (rec_out_last) begin
+      rec_sent_cycle[open_index] = cycle;
       rec_received[open_index] = 1'b1;
       records_received++;
       open_record = 1'b0;
@@ -569,6 +577,7 @@
       case (sink_mode)
         SINK_ALWAYS: ready = 1'b1;
         SINK_RANDOM: ready = $urandom_range(99) < sink_ready_pct;
+        SINK_TIMED:  ready = cycle == sink_release_cycle;
         default:     ready = 1'b0;
       endcase
       rec_out_ready = ready;
@@ -1057,10 +1066,13 @@
   endtask
 
   task automatic test_lengths();
+    logic [3:0] strobes [COUNTER_COUNT] = '{4'b0001, 4'b0010, 4'b0100, 4'b1111, 4'b1000, 4'b0110};
     run_case("lengths", 20, SINK_RANDOM, 90);
     run_case("malformed", 20, SINK_RANDOM, 90);
     run_paused("lengths");
     run_paused("malformed");
+    clear_each_idle(strobes);
+    run_case_cleared("malformed", 20, 90, -1);
   endtask
 
   // Hold the source before one beat of the current record for a number of cycles
@@ -1135,7 +1147,10 @@
   endtask
 
   task automatic test_parity();
+    logic [3:0] strobes [COUNTER_COUNT] = '{4'b1000, 4'b0100, 4'b0010, 4'b0001, 4'b1111, 4'b1010};
     run_case("parity", 0, SINK_ALWAYS, 100);
+    clear_each_idle(strobes);
+    run_case_cleared("parity", 0, 80, 3);
   endtask
 
   task automatic test_throughput(input string name, input string figure, input real floor);
@@ -1199,6 +1214,7 @@
     int           transition_row;
     longint       release_cycle;
     bit           served;
+    logic [3:0]   reset_strobes [COUNTER_COUNT] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
 
     for (int c = 0; c < COUNTER_COUNT; c++)
       zero[c] = '0;
@@ -1251,6 +1267,8 @@
     read_check(ADDR_CONTROL, 32'h1, 32'h1);
     read_check(ADDR_STATUS, 32'h2, 32'h2);
     read_expect(ADDR_COUNTERS, SLVERR, data);
+    foreach (reset_strobes[c])
+      write_expect(ADDR_COUNTERS + 12'(4 * c), 32'hffff_ffff, SLVERR, reset_strobes[c]);
     set_enable(1'b0);
     write_expect(ADDR_TABLE_COMMAND, COMMAND_WRITE, SLVERR);
     set_enable(1'b1);
@@ -1359,6 +1377,10 @@
     if (check_data !== row_data)
       fail($sformatf("transition row %0d does not read back after the commands cut by rst_n", transition_row));
     check_counters(zero, zero);
+
+    // Counter writes at the edges of CORE_RESET
+    core_reset_sweep(1'b1);
+    core_reset_sweep(1'b0);
   endtask
 
   // AXI4-Lite reset in mid-traffic, then during a table write
@@ -1516,6 +1538,7 @@
     if (after !== old_rows[2])
       fail($sformatf("transition row %0d changed during the AXI4-Lite reset", rows[2]));
     check_counters(counters, zero);
+    axil_reset_clears();
   endtask
 
   // Register map, access rules and table readback
@@ -1593,11 +1616,11 @@
     write_expect(ADDR_ID, 32'h0, SLVERR);
     write_expect(ADDR_STATUS, 32'hffff_ffff, SLVERR);
     for (int c = 0; c < COUNTER_COUNT; c++)
-      write_expect(ADDR_COUNTERS + 12'(4 * c), 32'h1234_5678, SLVERR);
+      write_expect(ADDR_COUNTERS + 12'(4 * c), 32'h1234_5678, OKAY);
     read_check(ADDR_ID, ID_VALUE);
     for (int c = 0; c < COUNTER_COUNT; c++)
       read_check(ADDR_COUNTERS + 12'(4 * c), 32'h0);
-    say("SLVERR on unmapped and read-only addresses checked");
+    say("SLVERR on unmapped and read-only addresses, OKAY on counters checked");
 
     // Readback of every table, in several lanes. Templates have one store, so
     // their lane field is taken to be ignored.
@@ -1733,6 +1756,627 @@
     for (int c = 0; c < COUNTER_COUNT; c++)
       zero[c] = '0;
     check_counters(counters, zero);
+    test_clears_idle();
+  endtask
+
+  // Counter clears
+
+  localparam int NO_RELEASE = 99;
+
+  // Wait for the first core cycle of a write offer, with a read offer in the
+  // same cycle when read_lag is 0, or in the next one when it is 1
+  task automatic wait_offer(input int read_lag, input longint from_cycle);
+    int waited = 0;
+    forever begin
+      @(negedge clk);
+      if (axil_aclk === 1'b1 && cycle >= from_cycle && s_axil_awready === 1'b1 && s_axil_wready === 1'b1 &&
+          (read_lag != 0 || s_axil_arready === 1'b1) && (read_lag != 1 || s_axil_arready === 1'b0))
+        break;
+      waited++;
+      if (waited > 200)
+        fail("no write offer comes while the channels are free");
+    end
+  endtask
+
+  // Move the read offers to the write offers (lag 0) or between them (lag 1).
+  // The read channel offers again two cycles after its response is taken, so
+  // a read of ID whose response is taken one cycle later moves its phase.
+  task automatic align_read(input int read_lag);
+    bit write_offer [2];
+    bit read_offer [2];
+    int delay;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      for (int t = 0; t < 2; t++) begin
+        axil_tick();
+        write_offer[t] = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
+        read_offer[t] = s_axil_arready === 1'b1;
+      end
+      if ((write_offer[0] || write_offer[1]) && (read_offer[0] || read_offer[1]) &&
+          ((write_offer[0] && read_offer[0] || write_offer[1] && read_offer[1]) == (read_lag == 0)))
+        return;
+
+      // Read ID and take the response after a delay of attempt ticks
+      s_axil_araddr = ADDR_ID;
+      do begin
+        axil_tick();
+        s_axil_arvalid = 1'b1;
+      end while (s_axil_arready !== 1'b1);
+      axil_tick();
+      s_axil_arvalid = 1'b0;
+      while (s_axil_rvalid !== 1'b1)
+        axil_tick();
+      for (delay = 0; delay < attempt; delay++)
+        axil_tick();
+      s_axil_rready = 1'b1;
+      axil_tick();
+      s_axil_rready = 1'b0;
+    end
+    fail($sformatf("read offers cannot be placed at lag %0d to the write offers", read_lag));
+  endtask
+
+  // Write at a known offer, with a read at read_lag cycles (-1 for none). The
+  // write's transfers are in core cycles taken-1 and taken; its response
+  // must rise two AXI4-Lite cycles later, at the start of core cycle taken+3,
+  // where the clear acts. With release_delta in -1 to 1 the sink takes a held
+  // beat so that its count falls release_delta core cycles after the clear.
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
+                             input int read_lag, input logic [11:0] read_address, input int release_delta,
+                             input longint from_cycle,
+                             output logic [1:0] resp, output logic [31:0] read_data, output logic [1:0] read_resp,
+                             output longint taken);
+    if (read_lag >= 0)
+      align_read(read_lag);
+    wait_offer(read_lag, from_cycle);
+    taken = cycle + 1;
+    if (release_delta != NO_RELEASE)
+      sink_release_cycle = taken + 1 + release_delta;
+
+    // Offer address, data and read together
+    @(negedge clk);
+    s_axil_awaddr = address;
+    s_axil_awprot = 3'($urandom_range(7));
+    s_axil_wdata = data;
+    s_axil_wstrb = strb;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    if (read_lag == 0) begin
+      s_axil_araddr = read_address;
+      s_axil_arvalid = 1'b1;
+    end
+    write_taken_cycle = cycle;
+
+    // Check that every transfer was taken, and offer a lagging read
+    axil_tick();
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    if (read_lag == 1) begin
+      if (s_axil_arready !== 1'b1)
+        fail("the read offer is not one cycle after the write offer");
+      s_axil_araddr = read_address;
+      s_axil_arvalid = 1'b1;
+    end
+    if (s_axil_bvalid !== 1'b0)
+      fail($sformatf("write to %h answered one cycle after its transfers", address));
+    @(negedge clk);
+    if (s_axil_bvalid !== 1'b1)
+      fail($sformatf("write to %h not answered two cycles after its transfers", address));
+    axil_tick();
+    s_axil_arvalid = 1'b0;
+
+    // Take both responses
+    resp = s_axil_bresp;
+    s_axil_bready = 1'b1;
+    axil_tick();
+    s_axil_bready = 1'b0;
+    read_data = '0;
+    read_resp = OKAY;
+    if (read_lag >= 0) begin
+      while (s_axil_rvalid !== 1'b1)
+        axil_tick();
+      read_data = s_axil_rdata;
+      read_resp = s_axil_rresp;
+      s_axil_rready = 1'b1;
+      axil_tick();
+      s_axil_rready = 1'b0;
+    end
+  endtask
+
+  task automatic clear_expect(input int counter, input logic [3:0] strb, input logic [1:0] expected);
+    logic [1:0] resp;
+    logic [31:0] read_data;
+    logic [1:0] read_resp;
+    longint taken;
+    timed_write(ADDR_COUNTERS + 12'(4 * counter), $urandom, strb, -1, ADDR_ID, NO_RELEASE, 0,
+                resp, read_data, read_resp, taken);
+    if (resp !== expected)
+      fail($sformatf("write to %s with strobes %b answered %b, expected %b", COUNTER_NAME[counter], strb, resp, expected));
+  endtask
+
+  function automatic logic [31:0] record_count_of(input int record, input int counter);
+    case (counter)
+      0, 1:    return 1;
+      2:       return 32'(out_match[exp_first[record]]);
+      3:       return 32'(out_error[exp_first[record]]);
+      4:       return 32'(rec_truncated[record]);
+      default: return 32'(rec_bad_keep[record]);
+    endcase
+  endfunction
+
+  task automatic expect_counters(input logic [31:0] expected [COUNTER_COUNT], input string what);
+    logic [31:0] counters [COUNTER_COUNT];
+    read_counters(counters);
+    for (int c = 0; c < COUNTER_COUNT; c++)
+      if (counters[c] !== expected[c])
+        fail($sformatf("%s reads %0d after %s, expected %0d", COUNTER_NAME[c], counters[c], what, expected[c]));
+  endtask
+
+  // Send one record on an idle block and wait for it to leave
+  task automatic send_record(input int record);
+    src_gap_pct = 0;
+    src_pos = rec_first[record];
+    src_limit = record + 1;
+    wait_records(5000);
+    wait_status(STATUS_IDLE, 1'b1, 200, "IDLE");
+  endtask
+
+  // First record from first on that leaves in one beat and adds to counter
+  function automatic int single_beat_record(input int first, input int counter);
+    for (int r = first; r < record_count; r++)
+      if (rec_state[r] == 0 && exp_beat_count[r] == 1 && record_count_of(r, counter) == 1)
+        return r;
+    return -1;
+  endfunction
+
+  // Clear each counter on an idle block with its own strobes, and check that
+  // the others keep their values
+  task automatic clear_each_idle(input logic [3:0] strobes [COUNTER_COUNT]);
+    logic [31:0] expected [COUNTER_COUNT];
+    read_counters(expected);
+    for (int c = 0; c < COUNTER_COUNT; c++) begin
+      clear_expect(c, 4'b0000, OKAY);
+      expect_counters(expected, $sformatf("a write to %s with no strobe", COUNTER_NAME[c]));
+      clear_expect(c, strobes[c], OKAY);
+      say($sformatf("%s cleared from %0d with strobes %b", COUNTER_NAME[c], expected[c], strobes[c]));
+      expected[c] = '0;
+      expect_counters(expected, $sformatf("a clear of %s with strobes %b", COUNTER_NAME[c], strobes[c]));
+    end
+  endtask
+
+  // Hold a one-beat record at the output and take it so that its count falls
+  // delta core cycles after the clear of counter. The other counters must
+  // count the record as usual.
+  task automatic held_clear(input int record, input int counter, input int delta);
+    logic [31:0] expected [COUNTER_COUNT];
+    logic [1:0]  resp;
+    logic [31:0] read_data;
+    logic [1:0]  read_resp;
+    longint      taken;
+    int          waited = 0;
+
+    read_counters(expected);
+    for (int c = 0; c < COUNTER_COUNT; c++)
+      expected[c] += record_count_of(record, c);
+    if (delta < 0)
+      expected[counter] = '0;
+    else
+      expected[counter] = 32'd1;
+
+    // Send the record and let it wait at the output
+    sink_release_cycle = -1;
+    sink_mode = SINK_TIMED;
+    src_gap_pct = 0;
+    src_pos = rec_first[record];
+    src_limit = record + 1;
+    while (rec_out_valid !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 2000)
+        fail($sformatf("row %h never reaches the output", in_row[rec_first[record]]));
+    end
+    wait_cycles(4);
+
+    // Clear, and take the beat against it
+    timed_write(ADDR_COUNTERS + 12'(4 * counter), 32'hffff_ffff, 4'b1111, -1, ADDR_ID, delta, 0,
+                resp, read_data, read_resp, taken);
+    if (resp !== OKAY)
+      fail($sformatf("clear of %s answered %b", COUNTER_NAME[counter], resp));
+    wait_records(200);
+    if (rec_sent_cycle[record] != sink_release_cycle)
+      fail($sformatf("row %h left in core cycle %0d, not %0d", in_row[rec_first[record]],
+                     rec_sent_cycle[record], sink_release_cycle));
+    sink_mode = SINK_ALWAYS;
+    wait_cycles(8);
+    expect_counters(expected, $sformatf("a clear of %s with a count %0d core cycles after it", COUNTER_NAME[counter], delta));
+    say($sformatf("%s cleared with a count of row %h %0d core cycles after the clear reads %0d", COUNTER_NAME[counter],
+                  in_row[rec_first[record]], delta, expected[counter]));
+  endtask
+
+  // Clears at the count of a held record: one cycle ahead, in the same core
+  // cycle and one cycle behind. Returns the index after the last record used.
+  task automatic held_clears(input int first, input int counter, input int other, output int next_record);
+    int record = first - 1;
+    for (int delta = -1; delta <= 1; delta++) begin
+      record = single_beat_record(record + 1, counter);
+      if (record < 0)
+        fail($sformatf("case %s has too few one-beat records for %s", case_name, COUNTER_NAME[counter]));
+      held_clear(record, counter, delta);
+    end
+    if (other >= 0) begin
+      record = single_beat_record(record + 1, other);
+      if (record < 0 || record_count_of(record, counter) == 0)
+        fail($sformatf("case %s has no one-beat record for %s and %s", case_name, COUNTER_NAME[counter], COUNTER_NAME[other]));
+      held_clear(record, other, 0);
+    end
+    next_record = record + 1;
+  endtask
+
+  // Clear a counter with a read of it taken read_lag cycles after the write
+  task automatic clear_with_read(input int counter, input int read_lag, input logic [31:0] expected);
+    logic [1:0]  resp;
+    logic [31:0] read_data;
+    logic [1:0]  read_resp;
+    longint      taken;
+    timed_write(ADDR_COUNTERS + 12'(4 * counter), $urandom, 4'b0001, read_lag, ADDR_COUNTERS + 12'(4 * counter),
+                NO_RELEASE, 0, resp, read_data, read_resp, taken);
+    if (resp !== OKAY || read_resp !== OKAY)
+      fail($sformatf("clear of %s with a read answered %b and %b", COUNTER_NAME[counter], resp, read_resp));
+    if (read_data !== expected)
+      fail($sformatf("%s read taken %0d cycles after its clear returns %0d, expected %0d",
+                     COUNTER_NAME[counter], read_lag, read_data, expected));
+    say($sformatf("%s read taken %0d cycles after its clear returns %0d", COUNTER_NAME[counter], read_lag, read_data));
+  endtask
+
+  // Clears on an idle block: strobes, data, read with the clear, and held
+  // records counted against the clear
+  task automatic test_clears_idle();
+    logic [31:0] expected [COUNTER_COUNT];
+    logic [3:0]  strobes [6] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111};
+    int          record;
+    int          counter;
+
+    set_enable(1'b1);
+    sink_mode = SINK_ALWAYS;
+    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
+    record = 0;
+    foreach (strobes[i]) begin
+      record = single_beat_record(record, 2);
+      if (record < 0)
+        fail($sformatf("case %s has too few one-beat matched records", case_name));
+      send_record(record);
+      counter = i % 3;
+      read_counters(expected);
+      if (expected[counter] == '0)
+        fail($sformatf("%s is 0 before its clear", COUNTER_NAME[counter]));
+      clear_expect(counter, strobes[i], OKAY);
+      if (strobes[i] != 4'b0000)
+        expected[counter] = '0;
+      expect_counters(expected, $sformatf("a write to %s with strobes %b", COUNTER_NAME[counter], strobes[i]));
+    end
+    say("single strobes, all strobes and no strobe checked");
+
+    // Read in the cycle of the clear, then one cycle later
+    read_counters(expected);
+    clear_with_read(0, 0, expected[0]);
+    read_check(ADDR_COUNTERS, 32'h0);
+    send_record(single_beat_record(record + 1, 0));
+    clear_with_read(0, 1, 32'h0);
+    read_check(ADDR_COUNTERS, 32'h0);
+
+    // Counts against the clear of RECORDS_OUT, then RECORDS_OUT counting in
+    // the core cycle of a clear of MATCHES
+    held_clears(record + 1, 1, 2, record);
+  endtask
+
+  // Records whose first beat was taken and that have not left
+  function automatic int records_in_block();
+    int count = 0;
+    for (int r = 0; r < record_count; r++)
+      if (rec_state[r] != 0 && !rec_received[r])
+        count++;
+    return count;
+  endfunction
+
+  // Send a case and clear every counter in mid-traffic, each with a read in
+  // the cycle of its clear. The input pauses inside a record, so the input
+  // counters have no count near their clears, while records still leave: a
+  // record whose last beat moves in core cycle c counts the output counters
+  // in c+2.
+  task automatic run_case_cleared(input string name, input int gap_pct, input int ready_pct, input int held_counter);
+    logic [31:0] base [COUNTER_COUNT];
+    logic [31:0] counts_before [COUNTER_COUNT];
+    logic [31:0] counts_after [COUNTER_COUNT];
+    logic [31:0] counters [COUNTER_COUNT];
+    logic [31:0] read_value [COUNTER_COUNT];
+    longint      clear_cycle [COUNTER_COUNT];
+    int          entered [$];
+    int          order [COUNTER_COUNT] = '{1, 2, 3, 0, 4, 5};
+    logic [1:0]  resp;
+    logic [1:0]  read_resp;
+    longint      taken;
+    longint      count_cycle;
+    int          first;
+    int          pause;
+    int          near;
+    int          waited;
+    int          in_flight;
+    int          c;
+    bit          reuse;
+
+    // Keep the tables of the case that was run last
+    reuse = name == case_name;
+    load_case(name);
+    if (reuse)
+      set_enable(1'b1);
+    else
+      program_tables();
+    first = 0;
+    if (held_counter >= 0)
+      held_clears(0, held_counter, -1, first);
+    read_counters(base);
+    for (int r = 0; r < record_count; r++)
+      entered.push_back(0);
+
+    // Stop the source before the second beat of a record half way in
+    pause = -1;
+    for (int r = first + (record_count - first) / 2; r < record_count && pause < 0; r++)
+      if (rec_beat_count[r] > 2)
+        pause = r;
+    if (pause < 0)
+      fail($sformatf("case %s has no record of three beats to pause in", name));
+    src_stop = rec_first[pause] + 1;
+    src_gap_pct = gap_pct;
+    sink_mode = SINK_RANDOM;
+    sink_ready_pct = ready_pct;
+    src_pos = rec_first[first];
+    src_limit = record_count;
+    waited = 0;
+    while (!(src_pos == src_stop && !rec_in_valid)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000)
+        fail($sformatf("input beat %0d is not reached", src_stop));
+    end
+    in_flight = records_in_block();
+    while (records_in_block() > in_flight / 2) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000)
+        fail($sformatf("records of case %s do not leave while the input pauses", name));
+    end
+    say($sformatf("input paused inside row %h, %0d records out, %0d in the block",
+                  in_row[rec_first[pause]], records_received, records_in_block()));
+
+    // Clear the output counters while records leave, then the input counters
+    // once their last count is well past
+    foreach (order[i]) begin
+      c = order[i];
+      if (c == 0)
+        while (cycle < src_take_cycle + 32)
+          @(negedge clk);
+      for (int r = 0; r < record_count; r++)
+        if (c == 0 ? rec_state[r] != 0 : rec_state[r] == 2)
+          entered[r] = entered[r] | (1 << c);
+      timed_write(ADDR_COUNTERS + 12'(4 * c), $urandom, 4'($urandom_range(15, 1)), 0, ADDR_COUNTERS + 12'(4 * c),
+                  NO_RELEASE, 0, resp, read_value[c], read_resp, taken);
+      if (resp !== OKAY || read_resp !== OKAY)
+        fail($sformatf("clear of %s in mid-traffic answered %b, its read %b", COUNTER_NAME[c], resp, read_resp));
+      clear_cycle[c] = taken + 3;
+    end
+    src_stop = -1;
+    wait_records(50000);
+    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
+    wait_cycles(8);
+    read_counters(counters);
+
+    // Split each counter's counts at its clear
+    for (c = 0; c < COUNTER_COUNT; c++) begin
+      counts_before[c] = base[c];
+      counts_after[c] = '0;
+      near = 0;
+      for (int r = first; r < record_count; r++) begin
+        if (!rec_counted[r] || record_count_of(r, c) == 0)
+          continue;
+        if (c == 0 || c >= 4) begin
+          if (((entered[r] >> c) & 1) != 0)
+            counts_before[c]++;
+          else
+            counts_after[c]++;
+        end else begin
+          count_cycle = rec_sent_cycle[r] + 2;
+          if (count_cycle <= clear_cycle[c] - 2)
+            counts_before[c]++;
+          else if (count_cycle >= clear_cycle[c])
+            counts_after[c]++;
+          if (count_cycle >= clear_cycle[c] - 8 && count_cycle <= clear_cycle[c] + 8)
+            near++;
+        end
+      end
+      if (read_value[c] !== counts_before[c])
+        fail($sformatf("%s read in the cycle of its clear returns %0d, expected %0d", COUNTER_NAME[c], read_value[c], counts_before[c]));
+      if (counters[c] !== counts_after[c])
+        fail($sformatf("%s counts %0d after its clear in mid-traffic, expected %0d", COUNTER_NAME[c], counters[c], counts_after[c]));
+      say($sformatf("%s cleared in core cycle %0d: %0d before, %0d after, %0d counts within 8 cycles",
+                    COUNTER_NAME[c], clear_cycle[c], counts_before[c] - base[c], counts_after[c], near));
+    end
+    say($sformatf("case %s: %0d records checked with clears in mid-traffic", name, records_received));
+  endtask
+
+  // Write a counter with a STATUS read in one cycle while rst_n moves one core
+  // cycle at a time across it. The write must be refused exactly when the read
+  // sees CORE_RESET, and the sweep must cross the edge of CORE_RESET, so that
+  // one write sees its first cycle at 1 (falls is 0) or at 0 (falls is 1).
+  task automatic core_reset_sweep(input bit falls);
+    localparam int STEPS = 12;
+    logic [1:0]  resp;
+    logic [31:0] status;
+    logic [1:0]  status_resp;
+    longint      taken;
+    longint      anchor;
+    int          counter;
+    bit          seen [STEPS];
+    int          edge_step;
+
+    for (int step = 0; step < STEPS; step++) begin
+      counter = step % COUNTER_COUNT;
+      if (!falls) begin
+        rst_n = 1'b0;
+        wait_status(STATUS_CORE_RESET, 1'b1, 20, "CORE_RESET to rise");
+        wait_cycles(8);
+      end
+      align_read(0);
+      wait_offer(0, 0);
+      anchor = cycle;
+      fork
+        begin
+          wait_cycles(step);
+          rst_n = !falls;
+        end
+        timed_write(ADDR_COUNTERS + 12'(4 * counter), $urandom, 4'b1111, 0, ADDR_STATUS, NO_RELEASE,
+                    anchor + (falls ? 8 : 12), resp, status, status_resp, taken);
+      join
+      if (status_resp !== OKAY)
+        fail($sformatf("STATUS read with a counter write answered %b", status_resp));
+      seen[step] = status[STATUS_CORE_RESET];
+      if (resp !== (seen[step] ? SLVERR : OKAY))
+        fail($sformatf("write to %s answered %b while STATUS read with it gives CORE_RESET %b",
+                       COUNTER_NAME[counter], resp, seen[step]));
+      if (falls) begin
+        wait_cycles(16);
+        rst_n = 1'b1;
+      end
+      wait_status(STATUS_CORE_RESET, 1'b0, 40, "CORE_RESET to clear");
+    end
+
+    // The sweep must hold one change of CORE_RESET, and only one
+    edge_step = -1;
+    for (int step = 1; step < STEPS; step++)
+      if (seen[step] != seen[step - 1]) begin
+        if (edge_step >= 0 || seen[step] != !falls)
+          fail($sformatf("CORE_RESET seen by the writes of the sweep is not one step: %p", seen));
+        edge_step = step;
+      end
+    if (edge_step < 0)
+      fail($sformatf("the sweep never crosses the %s of CORE_RESET", falls ? "rise" : "fall"));
+    say($sformatf("counter writes across the %s of CORE_RESET: %s up to step %0d, %s after",
+                  falls ? "rise" : "fall", falls ? "SLVERR" : "OKAY", edge_step - 1, falls ? "OKAY" : "SLVERR"));
+    for (int c = 0; c < COUNTER_COUNT; c++)
+      read_check(ADDR_COUNTERS + 12'(4 * c), 32'h0);
+  endtask
+
+  // Counter writes against the AXI4-Lite reset on an idle block. A write
+  // offered during the reset is not taken and clears nothing. One held across
+  // its end is served when the port opens. One whose transfers are taken at
+  // the first or second edge after axil_aresetn falls clears its counter, and
+  // its response is lost.
+  task automatic axil_reset_clears();
+    logic [31:0] expected [COUNTER_COUNT];
+    int          hold;
+
+    wait_status(STATUS_IDLE, 1'b1, 2000, "IDLE");
+    read_counters(expected);
+    for (int c = 0; c < 4; c++)
+      if (expected[c] == '0 && c != 3)
+        fail($sformatf("%s is 0 before the AXI4-Lite reset", COUNTER_NAME[c]));
+
+    // Offered during the reset and withdrawn before it ends
+    axil_tick();
+    axil_aresetn = 1'b0;
+    axil_restart = 1'b1;
+    repeat (2)
+      axil_tick();
+    axil_ready_check = 1'b1;
+    s_axil_awaddr = ADDR_COUNTERS;
+    s_axil_wdata = 32'hffff_ffff;
+    s_axil_wstrb = 4'b1111;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    repeat (6) begin
+      axil_tick();
+      if (s_axil_bvalid !== 1'b0)
+        fail("write response during the AXI4-Lite reset");
+    end
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    axil_tick();
+    axil_ready_check = 1'b0;
+    axil_aresetn = 1'b1;
+    repeat (4)
+      axil_tick();
+    expect_counters(expected, "a counter write offered during the AXI4-Lite reset");
+    say("counter write offered during the AXI4-Lite reset is not taken");
+
+    // Held across the end of the reset
+    axil_tick();
+    axil_aresetn = 1'b0;
+    axil_restart = 1'b1;
+    fork
+      begin
+        repeat (2)
+          axil_tick();
+        axil_ready_check = 1'b1;
+        repeat (6)
+          axil_tick();
+        axil_ready_check = 1'b0;
+        axil_aresetn = 1'b1;
+      end
+      begin
+        axil_tick();
+        write_expect(ADDR_COUNTERS + 12'h4, 32'h0, OKAY, 4'b0010);
+      end
+    join
+    expected[1] = '0;
+    expect_counters(expected, "a clear of RECORDS_OUT held across the AXI4-Lite reset");
+    say("clear of RECORDS_OUT held across the AXI4-Lite reset is served after it");
+
+    // Taken at the first, then at the second edge after axil_aresetn falls:
+    // the reset falls in the cycle of the offer, or in the cycle before it
+    for (int c = 2; c <= 3; c++) begin
+      hold = c - 2;
+      do
+        @(negedge clk);
+      while (!(axil_aclk === 1'b1 && (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) == (hold == 0)));
+      if (hold == 1) begin
+        axil_aresetn = 1'b0;
+        axil_tick();
+      end
+      axil_tick();
+      if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
+        fail($sformatf("no write offer %0d cycles after axil_aresetn falls", hold));
+      axil_aresetn = 1'b0;
+      axil_restart = 1'b1;
+      s_axil_awaddr = ADDR_COUNTERS + 12'(4 * c);
+      s_axil_wdata = $urandom;
+      s_axil_wstrb = 4'b1000;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid = 1'b1;
+      axil_tick();
+      s_axil_awvalid = 1'b0;
+      s_axil_wvalid = 1'b0;
+      if (hold == 0) begin
+        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0)
+          fail("write offered again in the cycle after its transfers");
+        axil_tick();
+      end
+      axil_ready_check = 1'b1;
+      repeat (6) begin
+        axil_tick();
+        if (s_axil_bvalid !== 1'b0)
+          fail($sformatf("write response to %s taken at the AXI4-Lite reset", COUNTER_NAME[c]));
+      end
+      axil_ready_check = 1'b0;
+      axil_aresetn = 1'b1;
+      repeat (4) begin
+        axil_tick();
+        if (s_axil_bvalid !== 1'b0)
+          fail($sformatf("write response to %s after the AXI4-Lite reset", COUNTER_NAME[c]));
+      end
+      expected[c] = '0;
+      expect_counters(expected, $sformatf("a clear of %s taken at edge %0d of the AXI4-Lite reset", COUNTER_NAME[c], hold + 1));
+      say($sformatf("clear of %s taken at edge %0d after axil_aresetn falls clears it without a response",
+                    COUNTER_NAME[c], hold + 1));
+    end
+    set_enable(1'b1);
   endtask
 
   // Main sequence
