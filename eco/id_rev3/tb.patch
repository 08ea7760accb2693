diff --git a/tb/xtc_model_pkg.sv b/tb/xtc_model_pkg.sv
index 71bb093..149e210 100644
--- a/tb/xtc_model_pkg.sv
+++ b/tb/xtc_model_pkg.sv
@@ -106,10 +106,11 @@ package xtc_model_pkg;
     int     symbol;
   } expect_t;
 
-  // Outcome of a register access
+  // Outcome of a register access. Only the bits set in care are compared.
   typedef struct {
     bit [1:0]  resp;
     bit        any;
+    bit [31:0] care;
     bit [31:0] values[$];
   } read_t;
 
@@ -138,6 +139,9 @@ package xtc_model_pkg;
     int capture_skip[4];
     int capture_replace[4];
 
+    // PSTATUS bit 5, error beats dropped
+    bit drop_seen[4];
+
     // Tone schedule
     longint last_valid;
     int tone_index;
@@ -229,6 +233,7 @@ package xtc_model_pkg;
         err_overflow[p] = 0;
         capture_skip[p] = 0;
         capture_replace[p] = 0;
+        drop_seen[p] = 0;
         last_start[p] = -1000;
         slot_admits[p].delete();
         clear_until[p] = released + CLEAR_DEADLINE;
@@ -455,6 +460,7 @@ package xtc_model_pkg;
       part = group & 3;
       if (!fresh[group]) begin
         err_stale[part] = count_up(err_stale[part]);
+        drop_seen[part] = 1;
         return -1;
       end
       if (overflow_mode) return group;
@@ -570,9 +576,10 @@ package xtc_model_pkg;
       bit [15:0] offset = {address[15:2], 2'b00};
       result.resp = 2'b00;
       result.any = 0;
+      result.care = '1;
       if (target == 4'h0) begin
         case (offset)
-          16'h0000: result.values.push_back(32'h5854_4302);
+          16'h0000: result.values.push_back(32'h5854_4303);
           16'h0004: result.values.push_back({30'd0, adapt_en, vector_en});
           16'h000C: result.values.push_back(32'd0);
           16'h0010: result.values.push_back(mu);
@@ -606,7 +613,11 @@ package xtc_model_pkg;
           else result.values.push_back(capture[group][64 * k + 32 * offset[2] +: 32]);
         end else begin
           case (offset)
-            16'hC000: result.any = 1;
+            // Bits 4:0 follow the traffic, so only bit 5 and the zeros above it are predicted
+            16'hC000: begin
+              result.care = 32'hFFFF_FFE0;
+              result.values.push_back({26'd0, drop_seen[part], 5'd0});
+            end
             16'hC004: result.values.push_back(err_stale[part]);
             16'hC008: result.values.push_back(err_overflow[part]);
             16'hC00C: result.values.push_back(capture_skip[part]);
@@ -619,6 +630,7 @@ package xtc_model_pkg;
       end
       if (result.resp != 2'b00) begin
         result.any = 0;
+        result.care = '1;
         result.values.delete();
         result.values.push_back(32'd0);
       end
@@ -661,8 +673,14 @@ package xtc_model_pkg;
           return 2'b00;
         end
         case (offset)
-          16'hC004: if (apply) err_stale[part] = 0;
-          16'hC008: if (apply) err_overflow[part] = 0;
+          16'hC004: if (apply) begin
+            err_stale[part] = 0;
+            drop_seen[part] = 0;
+          end
+          16'hC008: if (apply) begin
+            err_overflow[part] = 0;
+            drop_seen[part] = 0;
+          end
           16'hC00C: if (apply) capture_skip[part] = 0;
           16'hC010: if (apply) capture_replace[part] = 0;
           default: return 2'b10;
diff --git a/tb/xtc_tb.sv b/tb/xtc_tb.sv
index b4a9242..2d013a8 100644
--- a/tb/xtc_tb.sv
+++ b/tb/xtc_tb.sv
@@ -655,8 +655,10 @@ module xtc_tb;
       return;
     end
     if (expected.any) return;
-    foreach (expected.values[k]) if (expected.values[k] == data) found = 1;
-    if (!found) fail($sformatf("read of %h gave %h, expected %h", address, data, expected.values[0]));
+    foreach (expected.values[k]) if (((expected.values[k] ^ data) & expected.care) == 0) found = 1;
+    if (!found)
+      fail($sformatf("read of %h gave %h, expected %h%s", address, data, expected.values[0],
+                     expected.care == '1 ? "" : $sformatf(" in bits %h", expected.care)));
     else if (expected.values.size() > 1 && address[19:16] >= 4 && address[15:0] < 16'h8000)
       settle_from_read(address, data);
   endfunction
@@ -793,11 +795,12 @@ module xtc_tb;
       read_check(part_address(p, ERR_OVERFLOW));
       read_check(part_address(p, CAPTURE_SKIP));
       read_check(part_address(p, CAPTURE_REPLACE));
+      read_check(part_address(p, PSTATUS));
     end
   endtask
 
   task automatic check_idle_partitions();
-    for (int p = 0; p < 4; p++) read_expect(part_address(p, PSTATUS), 0);
+    for (int p = 0; p < 4; p++) read_expect(part_address(p, PSTATUS), {26'd0, model.drop_seen[p], 5'd0});
     read_expect(STATUS, 0);
   endtask
 
diff --git a/tb/xtc_tb_tests.svh b/tb/xtc_tb_tests.svh
index 5e7ce2b..7cf74c9 100644
--- a/tb/xtc_tb_tests.svh
+++ b/tb/xtc_tb_tests.svh
@@ -430,7 +430,7 @@
     released = cyc;
     plan_beat(released + 3, 1, random_tone());
     void'(plan_symbol(released + 5, 20, 2, 0));
-    read_expect(ID, 32'h5854_4302);
+    read_expect(ID, 32'h5854_4303);
     wait_clear(released);
     drain();
     read_check(coef_address(5, 1, 2));
@@ -448,7 +448,7 @@
       end
     join
     if (done) fail("write answered across axi_rst_n");
-    read_expect(ID, 32'h5854_4302);
+    read_expect(ID, 32'h5854_4303);
     wait_clear(released);
     read_expect(coef_address(9, 3, 4), word);
     model.write_done(coef_address(9, 3, 4), word, 4'hF, last_serial, 2'b00, cyc);
@@ -501,7 +501,7 @@
       released = cyc;
       if (!done)
         fail($sformatf("read of %h lost across rst_n", address));
-      else if (resp == 2'b10 ? data != 0 : (resp != 2'b00 || data != (address == ID ? 32'h5854_4302 : 0)))
+      else if (resp == 2'b10 ? data != 0 : (resp != 2'b00 || data != (address == ID ? 32'h5854_4303 : 0)))
         fail($sformatf("read of %h across rst_n gave %h (response %0d)", address, data, resp));
       else if (offset < 0 && resp != 2'b10)
         fail("read waiting behind the clear was answered across rst_n");
@@ -815,6 +815,8 @@
     bit [31:0] seen;
     bit [31:0] overflow;
     bit [31:0] stale;
+    bit [31:0] status;
+    int overflowed;
     start_up();
     write_reg(SYNC_PERIOD, 3);
     write_reg(SYNC_PHASE, 1);
@@ -893,6 +895,12 @@
 
     // Beats every 2 cycles: each group is either updated or dropped whole
     write_reg(CTRL, 3);
+    // Counters cleared first, so that PSTATUS bit 5 shows the overflows alone
+    for (int p = 0; p < 4; p++) begin
+      write_reg(part_address(p, ERR_STALE), 32'h0);
+      write_reg(part_address(p, ERR_OVERFLOW), 32'h0);
+      read_check(part_address(p, PSTATUS));
+    end
     first = cyc + 12;
     void'(plan_symbol(first, 2048, 2, 1));
     wait_edge(first + 4096);
@@ -939,9 +947,29 @@
       if (updated[p] + overflow - model.err_overflow[p] != beats[p] || stale != model.err_stale[p])
         fail($sformatf("partition %0d: %0d updated, %0d overflowed and %0d stale of %0d fresh beats",
                        p, updated[p], overflow - model.err_overflow[p], stale - model.err_stale[p], beats[p]));
+      if (overflow != model.err_overflow[p]) model.drop_seen[p] = 1;
       model.err_overflow[p] = overflow;
     end
 
+    // Bit 5 after the overflows, and after a write to ERR_STALE
+    overflowed = 0;
+    for (int p = 0; p < 4; p++) begin
+      read_word(part_address(p, PSTATUS), status);
+      if (status[5] != model.drop_seen[p])
+        fail($sformatf("PSTATUS of partition %0d reads %h after %0d overflows and %0d stale beats", p, status,
+                       model.err_overflow[p], model.err_stale[p]));
+      if (model.err_overflow[p] == 0) continue;
+      overflowed++;
+      $display("errors: partition %0d counted %0d overflows", p, model.err_overflow[p]);
+      write_reg(part_address(p, ERR_STALE), 32'h0);
+      read_word(part_address(p, PSTATUS), status);
+      read_word(part_address(p, ERR_OVERFLOW), overflow);
+      if (status[5] || overflow != model.err_overflow[p])
+        fail($sformatf("partition %0d after a write to ERR_STALE: PSTATUS %h, ERR_OVERFLOW %0d, expected %0d",
+                       p, status, overflow, model.err_overflow[p]));
+    end
+    if (overflowed == 0) fail("no error beat overflowed, so bit 5 was not checked against ERR_OVERFLOW");
+
     // The next sync symbol replaces the samples still waiting for a beat
     first = cyc + 12;
     void'(plan_symbol(first, 2048, 2, 1));
@@ -1277,6 +1305,119 @@
     if (seen_one < 0) fail("no drop counted after a clearing write");
     write_read_together(DROP_WAIT, 32'h0);
     check_counters();
+
+    check_drop_bit();
+  endtask
+
+  // A short sync symbol to point the next error beat at group 0, then a
+  // rising axi_clk edge to give every transfer that follows the same phase.
+  // With ADAPT_EN clear nothing is captured, and every beat is stale.
+  task automatic arm_errors();
+    void'(plan_symbol(cyc + 12, 4, 2, 1));
+    drain();
+    @(posedge axi_clk);
+    @(negedge clk);
+  endtask
+
+  task automatic read_word(input bit [19:0] address, output bit [31:0] data);
+    bit [1:0] resp;
+    bit done;
+    axi_read(address, data, resp, done);
+    if (!done || resp != 2'b00) fail($sformatf("read of %h answered %0d (done %0d)", address, resp, done));
+  endtask
+
+  // PSTATUS bit 5 against clearing writes, polls, CLEAR and rst_n. No beat
+  // overflows here, and bit 5 must read 1 exactly when ERR_STALE is not zero.
+  task automatic check_drop_bit();
+    bit [31:0] status;
+    bit [31:0] count;
+    bit [31:0] polls[3];
+    bit [1:0] resp;
+    bit done;
+    longint started;
+    int kept_at = -1;
+    int missed_at = -1;
+    write_reg(CTRL, 1);
+
+    // A stale beat at every cycle around a clearing write to ERR_STALE. A
+    // beat before the clearing cycle is cleared with the count, and the
+    // first one kept is the one in the clearing cycle.
+    for (int offset = 0; offset < 20; offset++) begin
+      arm_errors();
+      started = cyc;
+      void'(plan_errors(started + offset + 2, 1, 8));
+      axi_write(part_address(0, ERR_STALE), 32'h0, 4'hF, resp, done);
+      if (!done || resp != 2'b00) fail($sformatf("write to ERR_STALE answered %0d (done %0d)", resp, done));
+      drain();
+      read_word(part_address(0, ERR_STALE), count);
+      read_word(part_address(0, PSTATUS), status);
+      if (count > 1 || status[5] != (count != 0))
+        fail($sformatf("stale beat %0d cycles after a write to ERR_STALE began: ERR_STALE %0d, PSTATUS %h",
+                       offset + 2, count, status));
+      if (count == 1 && kept_at < 0) kept_at = offset;
+      if (count == 0 && kept_at >= 0) fail("ERR_STALE lost a stale beat after its clearing write");
+      // The model applies the write at its response, after the clearing
+      // cycle, and takes the checked values instead
+      model.err_stale[0] = count;
+      model.drop_seen[0] = (count != 0);
+    end
+    if (kept_at <= 0) fail("no stale beat met the clearing cycle of ERR_STALE");
+    else $display("registers: the stale beat %0d cycles after the write began is the first one kept", kept_at + 2);
+
+    // A stale beat at every cycle around a poll of PSTATUS. The poll in
+    // flight sees only the early beats, and the two polls after the beat
+    // and the counter read between them leave the bit set.
+    for (int offset = 0; offset < 16; offset++) begin
+      write_reg(part_address(0, ERR_STALE), 32'h0);
+      arm_errors();
+      started = cyc;
+      void'(plan_errors(started + offset + 2, 1, 8));
+      read_word(part_address(0, PSTATUS), polls[0]);
+      drain();
+      read_word(part_address(0, PSTATUS), polls[1]);
+      read_word(part_address(0, ERR_STALE), count);
+      read_word(part_address(0, PSTATUS), polls[2]);
+      if (!polls[1][5] || !polls[2][5] || count != 1)
+        fail($sformatf("stale beat %0d cycles after a poll of PSTATUS began: polls read %h, %h and %h, ERR_STALE %0d",
+                       offset + 2, polls[0], polls[1], polls[2], count));
+      if (!polls[0][5] && missed_at < 0) missed_at = offset;
+      if (polls[0][5] && missed_at >= 0)
+        fail($sformatf("poll of PSTATUS saw bit 5 set for a stale beat %0d cycles after it began", offset + 2));
+    end
+    if (missed_at <= 0) fail("no stale beat came between two polls of PSTATUS");
+    else $display("registers: the stale beat %0d cycles after a poll began is the first one it misses", missed_at + 2);
+
+    // A write to ERR_OVERFLOW clears the bit and leaves ERR_STALE
+    write_reg(part_address(0, ERR_OVERFLOW), 32'h0);
+    read_word(part_address(0, PSTATUS), status);
+    read_word(part_address(0, ERR_STALE), count);
+    if (status[5] || count != 1)
+      fail($sformatf("after a write to ERR_OVERFLOW: PSTATUS %h, ERR_STALE %0d", status, count));
+
+    // A stale beat in every partition, then CLEAR
+    arm_errors();
+    void'(plan_errors(cyc + 12, 4, 8));
+    drain();
+    started = cyc;
+    write_reg(CLEAR, 1);
+    for (int p = 0; p < 4; p++) begin
+      read_word(part_address(p, PSTATUS), status);
+      if (status != 32'h21) fail($sformatf("PSTATUS of partition %0d reads %h while CLEAR runs", p, status));
+    end
+    wait_clear(started);
+    for (int p = 0; p < 4; p++) read_expect(part_address(p, PSTATUS), 32'h20);
+    check_counters();
+
+    // rst_n clears the bit
+    reset_domains(1, 0, 8, 0);
+    started = cyc;
+    for (int p = 0; p < 4; p++) begin
+      read_word(part_address(p, PSTATUS), status);
+      if (status != 32'h1) fail($sformatf("PSTATUS of partition %0d reads %h after rst_n", p, status));
+    end
+    wait_clear(started);
+    check_idle_partitions();
+    check_counters();
   endtask
 
   // Short run for the four-state simulation
