diff --git a/tb/xtc_model_pkg.sv b/tb/xtc_model_pkg.sv
index 6af469d..71bb093 100644
--- a/tb/xtc_model_pkg.sv
+++ b/tb/xtc_model_pkg.sv
@@ -572,7 +572,7 @@ package xtc_model_pkg;
       result.any = 0;
       if (target == 4'h0) begin
         case (offset)
-          16'h0000: result.values.push_back(32'h5854_4301);
+          16'h0000: result.values.push_back(32'h5854_4302);
           16'h0004: result.values.push_back({30'd0, adapt_en, vector_en});
           16'h000C: result.values.push_back(32'd0);
           16'h0010: result.values.push_back(mu);
diff --git a/tb/xtc_tb_tests.svh b/tb/xtc_tb_tests.svh
index 2b83f92..5e7ce2b 100644
--- a/tb/xtc_tb_tests.svh
+++ b/tb/xtc_tb_tests.svh
@@ -430,7 +430,7 @@
     released = cyc;
     plan_beat(released + 3, 1, random_tone());
     void'(plan_symbol(released + 5, 20, 2, 0));
-    read_expect(ID, 32'h5854_4301);
+    read_expect(ID, 32'h5854_4302);
     wait_clear(released);
     drain();
     read_check(coef_address(5, 1, 2));
@@ -448,7 +448,7 @@
       end
     join
     if (done) fail("write answered across axi_rst_n");
-    read_expect(ID, 32'h5854_4301);
+    read_expect(ID, 32'h5854_4302);
     wait_clear(released);
     read_expect(coef_address(9, 3, 4), word);
     model.write_done(coef_address(9, 3, 4), word, 4'hF, last_serial, 2'b00, cyc);
@@ -501,7 +501,7 @@
       released = cyc;
       if (!done)
         fail($sformatf("read of %h lost across rst_n", address));
-      else if (resp == 2'b10 ? data != 0 : (resp != 2'b00 || data != (address == ID ? 32'h5854_4301 : 0)))
+      else if (resp == 2'b10 ? data != 0 : (resp != 2'b00 || data != (address == ID ? 32'h5854_4302 : 0)))
         fail($sformatf("read of %h across rst_n gave %h (response %0d)", address, data, resp));
       else if (offset < 0 && resp != 2'b10)
         fail("read waiting behind the clear was answered across rst_n");
