--- a/rtl/pgd_back.sv
+++ b/rtl/pgd_back.sv
@@ -47,6 +47,7 @@
   pgd_compact u_compact (
     .clk              (core_clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .hunt_word        (hunt_word),
     .restart          (cfg_restart),
     .out_valid        (s5_valid),
--- a/rtl/pgd_compact.sv
+++ b/rtl/pgd_compact.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   input  hunt_word_t           hunt_word,
   input  logic [PATHS-1:0]     restart,
@@ -73,31 +74,48 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid        <= 1'b0;
-      out_path         <= '0;
-      out_data         <= '0;
-      out_count        <= '0;
-      out_tail         <= '0;
       out_close        <= 1'b0;
-      out_kind         <= CLOSE_END;
-      out_has_fcs      <= 1'b0;
-      out_gfp          <= 1'b0;
       out_restart      <= 1'b0;
       out_restart_path <= '0;
     end else begin
       out_valid        <= hunt_word.valid;
-      out_path         <= hunt_word.path[PATH_BITS-1:0];
-      out_data         <= packed_data;
-      out_count        <= kept;
-      out_tail         <= tail_count;
       out_close        <= hunt_word.valid && hunt_word.close;
-      out_kind         <= hunt_word.kind;
-      out_has_fcs      <= hunt_word.has_fcs;
-      out_gfp          <= hunt_word.gfp;
       out_restart      <= |restart;
       out_restart_path <= restart_path;
     end
   end
 
+  // The word's fields load only with a valid word, since stage 6 reads them only with one.
+  // They took 0.37 mW loading every cycle in release 2.0 (run R027).
+  logic stage_clk;
+
+  pgd_clock_gate u_stage_gate (
+    .clk         (clk),
+    .enable      (hunt_word.valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_path    <= '0;
+      out_data    <= '0;
+      out_count   <= '0;
+      out_tail    <= '0;
+      out_kind    <= CLOSE_END;
+      out_has_fcs <= 1'b0;
+      out_gfp     <= 1'b0;
+    end else begin
+      out_path    <= hunt_word.path[PATH_BITS-1:0];
+      out_data    <= packed_data;
+      out_count   <= kept;
+      out_tail    <= tail_count;
+      out_kind    <= hunt_word.kind;
+      out_has_fcs <= hunt_word.has_fcs;
+      out_gfp     <= hunt_word.gfp;
+    end
+  end
+
   // INPUT RULES
   // Tail bytes are kept bytes, and they come before the bytes of the next frame.
   tail_is_kept: assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/pgd_counters.sv
+++ b/rtl/pgd_counters.sv
@@ -41,12 +41,30 @@
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       beat_valid <= 1'b0;
+    end else begin
+      beat_valid <= pkt_valid && pkt_ready;
+    end
+  end
+
+  // The beat's fields and the length picked for it are read only with a taken beat, so they
+  // load only with pkt_valid, which pkt_ready cannot join ahead of a clock gate. They took
+  // 0.13 mW loading every cycle in release 2.0 (run R027).
+  logic beat_clk;
+
+  pgd_clock_gate u_beat_gate (
+    .clk         (core_clk),
+    .enable      (pkt_valid),
+    .test_enable (scan_en),
+    .gated_clk   (beat_clk)
+  );
+
+  always_ff @(posedge beat_clk or negedge rst_n) begin
+    if (!rst_n) begin
       beat_path  <= '0;
       beat_eop   <= 1'b0;
       beat_bytes <= '0;
       beat_error <= 1'b0;
     end else begin
-      beat_valid <= pkt_valid && pkt_ready;
       beat_path  <= pkt_path;
       beat_eop   <= pkt_eop;
       beat_bytes <= pkt_bytes;
@@ -62,7 +80,7 @@
   logic [LEN_W-1:0]                prior;
   logic [LEN_W-1:0]                total;
 
-  always_ff @(posedge core_clk or negedge rst_n) begin
+  always_ff @(posedge beat_clk or negedge rst_n) begin
     if (!rst_n) begin
       prior <= '0;
     end else if (beat_valid && (beat_path == pkt_path)) begin
@@ -131,11 +149,22 @@
     end
   end
 
+  // Each entry loads only with a push into it. The entries took 0.41 mW loading every cycle in
+  // release 2.0 (run R027).
   for (genvar i = 0; i < QUEUE; i++) begin : g_queue
-    always_ff @(posedge core_clk or negedge rst_n) begin
+    logic entry_clk;
+
+    pgd_clock_gate u_gate (
+      .clk         (core_clk),
+      .enable      (push && (queue_tail == 2'(i))),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge rst_n) begin
       if (!rst_n) begin
         queue[i] <= '0;
-      end else if (push && (queue_tail == 2'(i))) begin
+      end else begin
         queue[i] <= '{path: beat_path, error: beat_error, bytes: total};
       end
     end
@@ -183,13 +212,22 @@
   // The RAMs are not cleared after a core reset. A counter whose flag is
   // clear reads zero, and its first write sets the flag. The flag is sampled
   // with the RAM read, so it covers exactly the writes that the read sees,
-  // and the later ones are forwarded below.
+  // and the later ones are forwarded below. The flags change only with a write, so they are
+  // clocked only then. They took 0.33 mW loading every cycle in release 2.0 (run R027).
   logic [COUNTERS-1:0] written;
+  logic                written_clk;
 
-  always_ff @(posedge core_clk or negedge rst_n) begin
+  pgd_clock_gate u_written_gate (
+    .clk         (core_clk),
+    .enable      (write_valid),
+    .test_enable (scan_en),
+    .gated_clk   (written_clk)
+  );
+
+  always_ff @(posedge written_clk or negedge rst_n) begin
     if (!rst_n) begin
       written <= '0;
-    end else if (write_valid) begin
+    end else begin
       written[write_addr[5:0]] <= 1'b1;
     end
   end
@@ -204,15 +242,32 @@
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_stage         <= 1'b0;
-      read_stage_event   <= 1'b0;
+      read_stage       <= 1'b0;
+      read_stage_event <= 1'b0;
+    end else begin
+      read_stage       <= issue;
+      read_stage_event <= issue_event;
+    end
+  end
+
+  // The stage's fields are read only with a valid stage, so they load only with an issue. They
+  // took 0.12 mW loading every cycle in release 2.0 (run R027).
+  logic read_stage_clk;
+
+  pgd_clock_gate u_read_stage_gate (
+    .clk         (core_clk),
+    .enable      (issue),
+    .test_enable (scan_en),
+    .gated_clk   (read_stage_clk)
+  );
+
+  always_ff @(posedge read_stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
       read_stage_addr    <= '0;
       read_stage_length  <= '0;
       read_stage_bytes   <= 1'b0;
       read_stage_written <= 1'b0;
     end else begin
-      read_stage         <= issue;
-      read_stage_event   <= issue_event;
       read_stage_addr    <= issue_addr;
       read_stage_length  <= head_event.bytes;
       read_stage_bytes   <= read_bytes;
@@ -272,23 +327,40 @@
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      add_stage         <= 1'b0;
-      add_stage_event   <= 1'b0;
+      add_stage       <= 1'b0;
+      add_stage_event <= 1'b0;
+      hit_pending     <= 1'b0;
+      hit_older       <= 1'b0;
+      hit_oldest      <= 1'b0;
+    end else begin
+      hit_pending     <= add_stage_event && (add_stage_addr == read_stage_addr);
+      hit_older       <= write_valid && (write_addr == read_stage_addr);
+      hit_oldest      <= older_valid && (older_addr == read_stage_addr);
+      add_stage       <= read_stage;
+      add_stage_event <= read_stage_event;
+    end
+  end
+
+  // The stage's fields and the read data are read only with a valid stage, so they load only
+  // behind a valid read stage. They took 0.45 mW loading every cycle in release 2.0 (run R027).
+  logic add_stage_clk;
+
+  pgd_clock_gate u_add_stage_gate (
+    .clk         (core_clk),
+    .enable      (read_stage),
+    .test_enable (scan_en),
+    .gated_clk   (add_stage_clk)
+  );
+
+  always_ff @(posedge add_stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
       add_stage_addr    <= '0;
       add_stage_length  <= '0;
       add_stage_bytes   <= 1'b0;
       add_stage_written <= 1'b0;
       frames_read       <= '0;
       bytes_read        <= '0;
-      hit_pending       <= 1'b0;
-      hit_older         <= 1'b0;
-      hit_oldest        <= 1'b0;
-    end else begin
-      hit_pending       <= add_stage_event && (add_stage_addr == read_stage_addr);
-      hit_older         <= write_valid && (write_addr == read_stage_addr);
-      hit_oldest        <= older_valid && (older_addr == read_stage_addr);
-      add_stage         <= read_stage;
-      add_stage_event   <= read_stage_event;
+    end else begin
       add_stage_addr    <= read_stage_addr;
       add_stage_length  <= read_stage_length;
       add_stage_bytes   <= read_stage_bytes;
@@ -299,19 +371,50 @@
   end
 
   // WRITE HISTORY
+  // An entry is read only where its write was valid, so each loads only behind a valid write.
+  // They took 0.71 mW loading every cycle in release 2.0 (run R027).
+  logic older_clk;
+  logic oldest_clk;
+
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      older_valid   <= 1'b0;
-      older_addr    <= '0;
-      older_frames  <= '0;
-      older_bytes   <= '0;
+      older_valid <= 1'b0;
+    end else begin
+      older_valid <= write_valid;
+    end
+  end
+
+  pgd_clock_gate u_older_gate (
+    .clk         (core_clk),
+    .enable      (write_valid),
+    .test_enable (scan_en),
+    .gated_clk   (older_clk)
+  );
+
+  always_ff @(posedge older_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      older_addr   <= '0;
+      older_frames <= '0;
+      older_bytes  <= '0;
+    end else begin
+      older_addr   <= write_addr;
+      older_frames <= write_frames;
+      older_bytes  <= write_bytes;
+    end
+  end
+
+  pgd_clock_gate u_oldest_gate (
+    .clk         (core_clk),
+    .enable      (older_valid),
+    .test_enable (scan_en),
+    .gated_clk   (oldest_clk)
+  );
+
+  always_ff @(posedge oldest_clk or negedge rst_n) begin
+    if (!rst_n) begin
       oldest_frames <= '0;
       oldest_bytes  <= '0;
     end else begin
-      older_valid   <= write_valid;
-      older_addr    <= write_addr;
-      older_frames  <= write_frames;
-      older_bytes   <= write_bytes;
       oldest_frames <= older_frames;
       oldest_bytes  <= older_bytes;
     end
@@ -346,19 +449,34 @@
   assign read_data  = add_stage_bytes ? bytes_now : frames_now;
 
   // WRITE STAGE
+  // The write loads only with an event, as before, now through a clock gate. It took 0.37 mW
+  // loading every cycle in release 2.0 (run R027).
+  logic write_clk;
+
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_valid  <= 1'b0;
+      write_valid <= 1'b0;
+    end else begin
+      write_valid <= add_stage_event;
+    end
+  end
+
+  pgd_clock_gate u_write_gate (
+    .clk         (core_clk),
+    .enable      (add_stage_event),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk or negedge rst_n) begin
+    if (!rst_n) begin
       write_addr   <= '0;
       write_frames <= '0;
       write_bytes  <= '0;
     end else begin
-      write_valid <= add_stage_event;
-      if (add_stage_event) begin
-        write_addr   <= add_stage_addr;
-        write_frames <= frames_now + 32'd1;
-        write_bytes  <= bytes_now + 32'(add_stage_length);
-      end
+      write_addr   <= add_stage_addr;
+      write_frames <= frames_now + 32'd1;
+      write_bytes  <= bytes_now + 32'(add_stage_length);
     end
   end
 
--- a/rtl/pgd_delineate.sv
+++ b/rtl/pgd_delineate.sv
@@ -199,11 +199,37 @@
   // STAGE REGISTER
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      word_out <= '0;
-      correct  <= '0;
-      loss     <= '0;
+      word_out.valid <= 1'b0;
+      correct        <= '0;
+      loss           <= '0;
+    end else begin
+      word_out.valid <= word_in.valid;
+      correct        <= word_in.valid && path_gfp && corrected ? path_hot : '0;
+      loss           <= word_in.valid && path_gfp && lost ? path_hot : '0;
+    end
+  end
+
+  // The word's fields load only with a valid word, since no later stage reads them without
+  // one. The stage register took 0.46 mW loading every cycle in release 2.0 (run R027).
+  logic stage_clk;
+
+  pgd_clock_gate u_stage_gate (
+    .clk         (core_clk),
+    .enable      (word_in.valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_out.path    <= '0;
+      word_out.data    <= '0;
+      word_out.gfp     <= 1'b0;
+      word_out.advance <= '0;
+      word_out.used    <= '0;
+      word_out.first   <= '0;
+      word_out.last    <= '0;
     end else begin
-      word_out.valid   <= word_in.valid;
       word_out.path    <= word_in.path;
       word_out.data    <= word_in.data;
       word_out.gfp     <= path_gfp;
@@ -211,8 +237,6 @@
       word_out.used    <= path_gfp ? reversed(used) : 4'hF;
       word_out.first   <= path_gfp ? reversed(first) : 4'h0;
       word_out.last    <= path_gfp ? reversed(last) : 4'h0;
-      correct          <= word_in.valid && path_gfp && corrected ? path_hot : '0;
-      loss             <= word_in.valid && path_gfp && lost ? path_hot : '0;
     end
   end
 
--- a/rtl/pgd_descramble.sv
+++ b/rtl/pgd_descramble.sv
@@ -87,9 +87,32 @@
   // STAGE REGISTER
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      word_out <= '0;
+      word_out.valid <= 1'b0;
     end else begin
       word_out.valid <= word_in.valid;
+    end
+  end
+
+  // The word's fields load only with a valid word, since no later stage reads them without
+  // one. The stage register took 0.44 mW loading every cycle in release 2.0 (run R027).
+  logic stage_clk;
+
+  pgd_clock_gate u_stage_gate (
+    .clk         (core_clk),
+    .enable      (word_in.valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_out.path  <= '0;
+      word_out.data  <= '0;
+      word_out.gfp   <= 1'b0;
+      word_out.used  <= '0;
+      word_out.first <= '0;
+      word_out.last  <= '0;
+    end else begin
       word_out.path  <= word_in.path;
       word_out.data  <= path_scramble ? plain : word_in.data;
       word_out.gfp   <= word_in.gfp;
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
+    // They took 1.03 mW loading every cycle in release 2.0 (run R027).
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
--- a/rtl/pgd_front.sv
+++ b/rtl/pgd_front.sv
@@ -36,6 +36,7 @@
   pgd_lane_in u_lane_in (
     .core_clk   (core_clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .lane_data  (lane_data),
     .lane_path  (lane_path),
     .lane_valid (lane_valid),
--- a/rtl/pgd_gather.sv
+++ b/rtl/pgd_gather.sv
@@ -242,40 +242,26 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid        <= 1'b0;
-      out_path         <= '0;
-      out_window       <= '0;
-      out_stripe       <= '0;
       out_write_low    <= 1'b0;
       out_write_high   <= 1'b0;
       out_step         <= 1'b0;
-      out_fill         <= '0;
       out_arrive       <= 1'b0;
       out_arrive_next  <= 1'b0;
       out_bytes        <= 1'b0;
       out_close        <= 1'b0;
-      out_kind         <= CLOSE_END;
-      out_has_fcs      <= 1'b0;
-      out_fcs_ok       <= 1'b0;
       out_next_bytes   <= 1'b0;
       out_restart      <= 1'b0;
       out_restart_path <= '0;
       out_restart_stripes <= '0;
     end else begin
       out_valid        <= in_valid;
-      out_path         <= in_path;
-      out_window       <= window;
-      out_stripe       <= fill[3:2];
       out_write_low    <= in_valid && (total[2] || (in_close && total != 3'd0));
       out_write_high   <= in_valid && in_close && total > 3'd4;
       out_step         <= in_valid && fill[3:2] == 2'd3 && total[2];
-      out_fill         <= fill_after;
       out_arrive       <= in_valid && fill == 4'd0 && open_count != 3'd0;
       out_arrive_next  <= in_valid && fill[3:2] == 2'd3 && total > 3'd4;
       out_bytes        <= in_valid && open_count != 3'd0;
       out_close        <= in_valid && in_close;
-      out_kind         <= in_kind;
-      out_has_fcs      <= in_has_fcs;
-      out_fcs_ok       <= fcs_ok;
       out_next_bytes   <= in_valid && in_close && next_count != 3'd0;
       out_restart      <= in_restart;
       out_restart_path <= in_restart_path;
@@ -283,6 +269,37 @@
     end
   end
 
+  // The word's fields load only with a valid word, since stage 7 reads them only with one.
+  // They took 0.54 mW loading every cycle in release 2.0 (run R027).
+  logic stage_clk;
+
+  pgd_clock_gate u_stage_gate (
+    .clk         (clk),
+    .enable      (in_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_path    <= '0;
+      out_window  <= '0;
+      out_stripe  <= '0;
+      out_fill    <= '0;
+      out_kind    <= CLOSE_END;
+      out_has_fcs <= 1'b0;
+      out_fcs_ok  <= 1'b0;
+    end else begin
+      out_path    <= in_path;
+      out_window  <= window;
+      out_stripe  <= fill[3:2];
+      out_fill    <= fill_after;
+      out_kind    <= in_kind;
+      out_has_fcs <= in_has_fcs;
+      out_fcs_ok  <= fcs_ok;
+    end
+  end
+
   // A close word holds at most three bytes of the next frame, so they never fill a stripe.
   next_frame_short: assert property (@(posedge clk) disable iff (!rst_n)
     in_valid && in_close |-> next_count < 3'd4);
--- a/rtl/pgd_hunt.sv
+++ b/rtl/pgd_hunt.sv
@@ -443,9 +443,39 @@
   // STAGE REGISTER
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      hunt_word <= '0;
+      hunt_word.valid <= 1'b0;
+    end else begin
+      hunt_word.valid <= word_in.valid;
+    end
+  end
+
+  // The word's fields load only with a valid word, since nothing reads them without one. The
+  // stage register took 0.46 mW loading every cycle in release 2.0 (run R027).
+  logic stage_clk;
+
+  pgd_clock_gate u_stage_gate (
+    .clk         (core_clk),
+    .enable      (word_in.valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hunt_word.path          <= '0;
+      hunt_word.data          <= '0;
+      hunt_word.keep          <= '0;
+      hunt_word.tail          <= '0;
+      hunt_word.close         <= 1'b0;
+      hunt_word.kind          <= CLOSE_END;
+      hunt_word.has_fcs       <= 1'b0;
+      hunt_word.gfp           <= 1'b0;
+      hunt_word.drop          <= 1'b0;
+      hunt_word.drop_reason   <= R_FCS;
+      hunt_word.drop_second   <= 1'b0;
+      hunt_word.second_reason <= R_FCS;
+      hunt_word.past_region   <= 1'b0;
     end else begin
-      hunt_word.valid         <= word_in.valid;
       hunt_word.path          <= word_in.path;
       hunt_word.data          <= word_in.gfp ? word_in.data : value;
       hunt_word.keep          <= reversed(word_in.gfp ? gfp_keep : pos_keep);
--- a/rtl/pgd_lane_in.sv
+++ b/rtl/pgd_lane_in.sv
@@ -5,6 +5,7 @@
 (
   input  logic              core_clk,
   input  logic              rst_n,
+  input  logic              scan_en,
 
   input  logic [31:0]       lane_data,
   input  logic [PATH_W-1:0] lane_path,
@@ -24,16 +25,33 @@
   // LANE REGISTER
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      data_q  <= '0;
-      path_q  <= '0;
       valid_q <= 1'b0;
     end else begin
-      data_q  <= lane_data;
-      path_q  <= lane_path;
       valid_q <= lane_valid;
     end
   end
 
+  // The data and tag load only with a valid word, since nothing reads them without one. They
+  // took 0.34 mW loading every cycle in release 2.0 (run R027).
+  logic lane_clk;
+
+  pgd_clock_gate u_gate (
+    .clk         (core_clk),
+    .enable      (lane_valid),
+    .test_enable (scan_en),
+    .gated_clk   (lane_clk)
+  );
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      data_q <= '0;
+      path_q <= '0;
+    end else begin
+      data_q <= lane_data;
+      path_q <= lane_path;
+    end
+  end
+
   // PATH CHECK
   assign known  = int'(path_q) < PATHS;
   assign badtag = valid_q && !known;
--- a/rtl/pgd_line_fifo.sv
+++ b/rtl/pgd_line_fifo.sv
@@ -62,11 +62,21 @@
   end
 
   // POINTERS
+  // The pointers and count change only with a line in or a pop. They took 0.06 mW loading every
+  // cycle in each FIFO in release 2.0 (run R027).
   logic [PTR_W-1:0] write_ptr;
   logic [PTR_W-1:0] read_ptr;
   logic [PTR_W:0]   count;
+  logic             pointer_clk;
 
-  always_ff @(posedge core_clk or negedge rst_n) begin
+  pgd_clock_gate u_pointer_gate (
+    .clk         (core_clk),
+    .enable      (in_valid || pop),
+    .test_enable (scan_en),
+    .gated_clk   (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_ptr <= '0;
       read_ptr  <= '0;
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
+  // cycle in release 2.0 (run R027). The load flop resets to 1 for that first load.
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
@@ -297,10 +323,39 @@
   end
 
   // LINE OUTPUTS
+  // The line data load only where their input can differ from them: for a holding line, in the
+  // cycle after one, and in the cycle after the capture flops loaded. Elsewhere their input is
+  // the capture data that they already hold. They took 0.63 mW loading every cycle in release
+  // 2.0 (run R027).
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
@@ -308,7 +363,6 @@
       line_error <= 1'b0;
     end else begin
       line_valid <= capture_valid;
-      line_data  <= capture_hold ? hold_data[capture_path] : capture_data;
       line_path  <= 3'(capture_path);
       line_sop   <= capture_sop;
       line_eop   <= capture_eop;
--- a/rtl/pgd_slice_regs.sv
+++ b/rtl/pgd_slice_regs.sv
@@ -97,20 +97,37 @@
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      badtag_q        <= 1'b0;
-      correct_q       <= '0;
-      loss_q          <= '0;
-      event_valid     <= '0;
+      badtag_q    <= 1'b0;
+      correct_q   <= '0;
+      loss_q      <= '0;
+      event_valid <= '0;
+    end else begin
+      badtag_q    <= badtag;
+      correct_q   <= correct;
+      loss_q      <= loss;
+      event_valid <= {ev1_valid, ev0_valid, evs_valid, evh_valid};
+    end
+  end
+
+  // An event's path and reason are read only with its valid bit, so they load only with an
+  // event. They took 0.15 mW loading every cycle in release 2.0 (run R027).
+  logic event_clk;
+
+  pgd_clock_gate u_event_gate (
+    .clk         (core_clk),
+    .enable      (evh_valid || evs_valid || ev0_valid || ev1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (event_clk)
+  );
+
+  always_ff @(posedge event_clk or negedge rst_n) begin
+    if (!rst_n) begin
       event_path      <= '0;
       event_reason[0] <= R_FCS;
       event_reason[1] <= R_FCS;
       event_reason[2] <= R_FCS;
       event_reason[3] <= R_FCS;
     end else begin
-      badtag_q        <= badtag;
-      correct_q       <= correct;
-      loss_q          <= loss;
-      event_valid     <= {ev1_valid, ev0_valid, evs_valid, evh_valid};
       event_path      <= {ev1_path, ev0_path, evs_path, evh_path};
       event_reason[0] <= evh_reason;
       event_reason[1] <= evs_reason;
