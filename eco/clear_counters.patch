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
