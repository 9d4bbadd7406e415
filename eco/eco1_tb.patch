--- a/tb/mendoza_ace_tb.sv
+++ b/tb/mendoza_ace_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] ADDR_SEQUENCE = 12'h010;
   localparam logic [11:0] ADDR_ESTIMATE_01 = 12'h014;
   localparam logic [11:0] ADDR_ESTIMATE_23 = 12'h018;
+  localparam logic [11:0] ADDR_CONFIGURATION = 12'h01C;
   localparam logic [11:0] ADDR_READOUT = 12'h020;
   localparam logic [11:0] ADDR_PROFILE = 12'h040;
   localparam logic [31:0] CONTROL_MASK = 32'h0000FF71;
@@ -617,7 +618,7 @@
   endfunction
 
   function automatic bit is_mapped(bit [11:0] address);
-    if (address <= 12'h018) return 1'b1;
+    if (address <= ADDR_CONFIGURATION) return 1'b1;
     if (address >= 12'h020 && address <= 12'h02C) return 1'b1;
     if (address >= 12'h040 && address <= 12'h07C) return int'(address[3:2]) < lags_file;
     return 1'b0;
@@ -676,7 +677,10 @@
   endfunction
 
   function automatic string op_text(int d);
-    return $sformatf("%s 0x%03h size %0d", ops[d].write ? "write" : "read", ops[d].address, ops[d].size);
+    string text;
+    text = $sformatf("%s 0x%03h size %0d", ops[d].write ? "write" : "read", ops[d].address, ops[d].size);
+    if (ops[d].address[11:2] == ADDR_CONFIGURATION[11:2]) text = {text, " (CONFIGURATION)"};
+    return text;
   endfunction
 
   // judges one cycle of this slave's data phase and returns the bus ready
@@ -868,6 +872,11 @@
   realtime hreset_assert_time = 0.0;
   int commits_total = 0;
 
+  // revision 1.2, a window depth of 256 segments, five antennas and the lags of the vectors
+  function automatic bit [31:0] configuration_value();
+    return {4'd1, 4'd2, 4'd0, 12'd256, 4'd5, 4'(lags_file)};
+  endfunction
+
   function automatic void set_logged();
     sv_known0 = 1'b0;
     wf_known = 1'b0;
@@ -976,6 +985,10 @@
       check_sequence(value, h);
       return;
     end
+    if (address == ADDR_CONFIGURATION) begin
+      if (value != configuration_value()) fail($sformatf("CONFIGURATION %h, expected %h", value, configuration_value()));
+      return;
+    end
     case (address)
       ADDR_CONTROL: expected = reg_control;
       ADDR_DELAY: expected = reg_delay;
@@ -1107,6 +1120,7 @@
     static task automatic read_result_words(input reader_mode_t mode);
       bus_lock();
       op_read(ADDR_ESTIMATE_01);
+      op_read(ADDR_CONFIGURATION);
       op_read(ADDR_ESTIMATE_23);
       if (mode == READER_FULL) begin
         for (int b = 0; b < 4; b++) op_read(ADDR_READOUT + 12'(4 * b));
@@ -1126,6 +1140,7 @@
       int size_before;
       words.push_back(ADDR_ESTIMATE_01);
       words.push_back(ADDR_ESTIMATE_23);
+      words.push_back(ADDR_CONFIGURATION);
       for (int b = 0; b < 4; b++) words.push_back(ADDR_READOUT + 12'(4 * b));
       for (int b = 0; b < 4; b++)
         for (int j = 0; j < lags_file; j++) words.push_back(ADDR_PROFILE + 12'(16 * b + 4 * j));
@@ -1199,6 +1214,7 @@
       rst_n = 1'b1;
       drv_garbage_left = DROP_EDGES - 1;
       op_read(ADDR_STATUS);
+      op_read(ADDR_CONFIGURATION);
       op_write(ADDR_CONTROL, reg_control ^ 32'h0000_0100);
       op_read(ADDR_CONTROL);
       op_read(ADDR_STATUS);
@@ -1224,25 +1240,34 @@
       bit [31:0] value;
       clear_queue();
       value = $urandom;
-      case (variant % 3)
+      case (variant % 4)
         0: begin
           op_write(ADDR_CONTROL, value);
           op_read(ADDR_CONTROL);
           op_read(ADDR_DELAY);
+          op_read(ADDR_CONFIGURATION);
         end
         1: begin
           op_read(ADDR_STATUS);
+          op_read(ADDR_CONFIGURATION);
           op_write(ADDR_DELAY, value);
           op_read(ADDR_DELAY);
           op_read(ADDR_SEQUENCE);
         end
-        default: begin
+        2: begin
           op_read(ADDR_CONTROL);
           op_write(ADDR_CONTROL, value);
           op_write(ADDR_DELAY, ~value);
           op_read(ADDR_CONTROL);
           op_read(ADDR_DELAY);
         end
+        default: begin
+          op_read(ADDR_CONFIGURATION);
+          op_write(ADDR_CONFIGURATION, value);
+          op_read(ADDR_CONFIGURATION);
+          op_read(ADDR_CONTROL);
+          op_read(ADDR_STATUS);
+        end
       endcase
       release_hreset_on_drive = 1'b1;
       ahb_run();
@@ -1269,6 +1294,7 @@
       drv_garbage_left = DROP_EDGES - 1;
       clear_queue();
       op_read(ADDR_STATUS);
+      op_read(ADDR_CONFIGURATION);
       release_hreset_on_drive = 1'b1;
       ahb_run();
       bus_unlock();
@@ -1314,6 +1340,7 @@
       op_read(ADDR_CONTROL);
       op_read(ADDR_DELAY);
       op_read(ADDR_ESTIMATE_01);
+      op_read(ADDR_CONFIGURATION);
       release_hreset_on_drive = 1'b1;
       ahb_run();
       bus_unlock();
@@ -1643,6 +1670,7 @@
       op_write(ADDR_DELAY, nxt.delay);
       op_write(ADDR_COMMIT, 32'h1);
       op_read(ADDR_STATUS);
+      op_read(ADDR_CONFIGURATION);
       op_write(ADDR_CONTROL, other.control);
       op_read(ADDR_STATUS, 8);
       ahb_run();
@@ -1752,8 +1780,10 @@
         wait (st_got >= 2 || st_aborted);
         repeat (40) @(negedge clk);
         fabric_reset_pulse(5, 2);
+        repeat (20) @(negedge clk);
+        fabric_reset_pulse(2 + parity, 3);
         wait_stream_done();
-        $display("ahb_hresetn after %0d commits: %s bit-exact through three fabric resets", commits_total, cur.name);
+        $display("ahb_hresetn after %0d commits: %s bit-exact through four fabric resets", commits_total, cur.name);
       end
 
       // a compute reset after a fabric reset takes the last commit, not the register defaults
@@ -1918,6 +1948,7 @@
         drv_garbage_left = clk ? DROP_EDGES : DROP_EDGES - 1;
         op_read(ADDR_STATUS);
         op_read(ADDR_SEQUENCE);
+        op_read(ADDR_CONFIGURATION);
         op_read(ADDR_STATUS);
         ahb_run();
         bus_unlock();
@@ -2235,7 +2266,7 @@
         op_read(ADDR_STATUS);
       end
       foreach (patterns[i]) begin
-        op_write(12'h01C, patterns[i]);
+        op_read(12'h030 + 12'(4 * (i % 4)));
         op_write(12'h030 + 12'(4 * (i % 4)), patterns[i]);
         op_read(12'h080 + 12'(4 * i));
         op_read(12'h0C0 + 12'(4 * i), 1);
@@ -2253,6 +2284,51 @@
       ahb_run();
       bus_unlock();
 
+      // CONFIGURATION takes only aligned 32-bit accesses
+      bus_lock();
+      for (int s = 0; s < 8; s++) begin
+        if (s == 2) continue;
+        op_read(ADDR_CONFIGURATION, 0, 3'(s));
+        op_write(ADDR_CONFIGURATION, patterns[s], 0, 3'(s));
+        op_read(ADDR_CONFIGURATION);
+      end
+      for (int m = 1; m < 4; m++) begin
+        op_read(ADDR_CONFIGURATION + 12'(m));
+        op_write(ADDR_CONFIGURATION + 12'(m), 32'hFFFF_FFFF);
+        op_read(ADDR_CONFIGURATION + 12'(m), 0, 3'd0);
+        op_write(ADDR_CONFIGURATION + 12'(m), 32'hFFFF_FFFF, 0, 3'd0);
+        op_read(ADDR_CONFIGURATION + 12'(m), 0, 3'd1);
+        op_write(ADDR_CONFIGURATION + 12'(m), 32'hFFFF_FFFF, 0, 3'd1);
+        op_read(ADDR_CONFIGURATION);
+      end
+      op_read(ADDR_CONTROL);
+      op_read(ADDR_DELAY);
+      op_read(ADDR_STATUS);
+      ahb_run();
+      bus_unlock();
+
+      // writes to CONFIGURATION are ignored
+      // Each write is followed by reads of every register that a decode fault could let it reach. No
+      // commit has been written in this run, so STATUS.UNCOMMITTED shows a write taken by COMMIT.
+      bus_lock();
+      foreach (patterns[i]) begin
+        op_write(ADDR_CONTROL, patterns[(i + 3) % 8]);
+        op_write(ADDR_DELAY, ~patterns[(i + 5) % 8]);
+        op_write(ADDR_CONFIGURATION, patterns[i] | 32'h1, $urandom_range(0, 1));
+        op_read(ADDR_CONFIGURATION);
+        op_read(ADDR_CONTROL);
+        op_read(ADDR_DELAY);
+        op_read(ADDR_STATUS);
+        op_write(ADDR_CONFIGURATION, patterns[i]);
+        op_write(ADDR_CONFIGURATION, ~patterns[i]);
+        op_read(ADDR_COMMIT);
+        op_read(ADDR_CONFIGURATION);
+      end
+      op_read(ADDR_SEQUENCE);
+      op_read(ADDR_STATUS);
+      ahb_run();
+      bus_unlock();
+
       // IDLE and BUSY transfers carry no access
       bus_lock();
       op_idle(1'b0, 1'b1, ADDR_CONTROL, $urandom);
