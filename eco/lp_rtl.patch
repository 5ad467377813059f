--- a/rtl/pgd_fbm.sv
+++ b/rtl/pgd_fbm.sv
@@ -492,18 +492,36 @@
     logic             low_hit;
     logic             high_hit;
     logic [REGION_W-1:0] line;
+    logic             write_next;
+    logic             write_clk;
 
-    assign low_hit  = in_stripe == 2'(k);
-    assign high_hit = in_stripe + 2'd1 == 2'(k);
-    assign line     = low_hit ? line_low[REGION_W-1:0] : line_high[REGION_W-1:0];
+    assign low_hit    = in_stripe == 2'(k);
+    assign high_hit   = in_stripe + 2'd1 == 2'(k);
+    assign line       = low_hit ? line_low[REGION_W-1:0] : line_high[REGION_W-1:0];
+    assign write_next = (low_hit && write_low_ok) || (high_hit && write_high_ok);
+
+    // The SRAM takes the address and data only in a write cycle, so they load only for a write.
+    // They took 1.03 mW loading every cycle in release 2.0.
+    pgd_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (write_next),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk)
+    );
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        ram_write[k]      <= 1'b0;
+        ram_write[k] <= 1'b0;
+      end else begin
+        ram_write[k] <= write_next;
+      end
+    end
+
+    always_ff @(posedge write_clk or negedge rst_n) begin
+      if (!rst_n) begin
         ram_write_addr[k] <= '0;
         ram_write_data[k] <= '0;
       end else begin
-        ram_write[k]      <= (low_hit && write_low_ok) || (high_hit && write_high_ok);
         ram_write_addr[k] <= {in_path, line};
         ram_write_data[k] <= low_hit ? in_window[63:32] : in_window[31:0];
       end
--- a/rtl/pgd_line_read.sv
+++ b/rtl/pgd_line_read.sv
@@ -247,13 +247,40 @@
   logic                 capture_eop;
   logic [4:0]           capture_bytes;
   logic                 capture_error;
+  logic                 capture_load;
+  logic                 capture_clk;
+
+  // DOUT changes only after a read, so the data flops load only in the cycle after one, and
+  // once after reset, as they did when they loaded every cycle. They took 0.67 mW loading every
+  // cycle in release 2.0. The load flop resets to 1 for that first load.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      capture_load <= 1'b1;
+    end else begin
+      capture_load <= ram_read;
+    end
+  end
+
+  pgd_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture_load),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      capture_data <= '0;
+    end else begin
+      capture_data <= ram_data;
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       capture_valid <= 1'b0;
       capture_ahead <= 1'b0;
       capture_hold  <= 1'b0;
-      capture_data  <= '0;
       capture_path  <= '0;
       capture_sop   <= 1'b0;
       capture_eop   <= 1'b0;
@@ -263,7 +290,6 @@
       capture_valid <= fetch_valid;
       capture_ahead <= fetch_ahead;
       capture_hold  <= fetch_hold;
-      capture_data  <= ram_data;
       capture_path  <= fetch_path;
       capture_sop   <= fetch_sop;
       capture_eop   <= fetch_eop;
@@ -297,10 +323,38 @@
   end
 
   // LINE OUTPUTS
+  // The line data load only where their input can differ from them: for a holding line, in the
+  // cycle after one, and in the cycle after the capture flops loaded. Elsewhere their input is
+  // the capture data that they already hold. They took 0.63 mW loading every cycle in release 2.0.
+  logic line_follow;
+  logic line_clk;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_follow <= 1'b0;
+    end else begin
+      line_follow <= capture_hold || capture_load;
+    end
+  end
+
+  pgd_clock_gate u_line_gate (
+    .clk         (clk),
+    .enable      (capture_hold || line_follow),
+    .test_enable (scan_en),
+    .gated_clk   (line_clk)
+  );
+
+  always_ff @(posedge line_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_data <= '0;
+    end else begin
+      line_data <= capture_hold ? hold_data[capture_path] : capture_data;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       line_valid <= 1'b0;
-      line_data  <= '0;
       line_path  <= '0;
       line_sop   <= 1'b0;
       line_eop   <= 1'b0;
@@ -308,7 +362,6 @@
       line_error <= 1'b0;
     end else begin
       line_valid <= capture_valid;
-      line_data  <= capture_hold ? hold_data[capture_path] : capture_data;
       line_path  <= 3'(capture_path);
       line_sop   <= capture_sop;
       line_eop   <= capture_eop;
