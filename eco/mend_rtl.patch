--- a/rtl/pgd_ahb_slave.sv
+++ b/rtl/pgd_ahb_slave.sv
@@ -39,9 +39,11 @@
   logic core_in_reset;
   logic acknowledged;
 
+  // The core reset's synchronizer is kept off the fabric reset, since hclk runs while hresetn
+  // is low. Cleared by it, the synchronizer read a held core as out of reset for two edges.
   pgd_sync u_core_reset_sync (
     .clk   (hclk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (!core_rst_n),
     .q     (core_in_reset)
   );
--- a/rtl/pgd_counters.sv
+++ b/rtl/pgd_counters.sv
@@ -14,10 +14,6 @@
   input  logic [4:0]   pkt_bytes,
   input  logic         pkt_error,
 
-  // MERGE
-  input  logic         eop_taken,
-  output logic         events_full,
-
   // REGISTER READ
   input  logic         read_request,                  // one-cycle pulse
   input  logic [7:0]   read_addr,                     // {2'b00, path, errored}
@@ -27,8 +23,11 @@
 );
 
   localparam int OUT_PATHS = SLICES * 8;
-  localparam int QUEUE     = 4;
   localparam int COUNTERS  = OUT_PATHS * 2;
+  localparam int COUNTED   = SLICES * PATHS * 2;      // counters of the paths that exist
+  localparam int INDEX_W   = $clog2(COUNTED);
+  localparam int FRAMES_W  = 7;
+  localparam int GATHER_W  = LEN_W + 2;
 
   // BEAT CAPTURE
   // pkt_ready may only feed flops, so the taken beat is registered first.
@@ -117,92 +116,158 @@
     assign length[n] = stored;
   end
 
-  // EVENT QUEUE
-  typedef struct packed {
-    logic [4:0]       path;
-    logic             error;
-    logic [LEN_W-1:0] bytes;
-  } event_t;
-
-  event_t             queue [QUEUE];
-  logic [1:0]         queue_head;
-  logic [1:0]         queue_tail;
-  logic [2:0]         queue_count;
+  // COUNTER NUMBERING
+  // Only the paths that exist gather frames, so a counter's address {path, errored} maps to a
+  // dense index.
+  function automatic logic [INDEX_W-1:0] counter_index(input logic [4:0] path, input logic errored);
+    return INDEX_W'((32'(path[4:3]) * PATHS + 32'(path[2:0])) * 2 + 32'(errored));
+  endfunction
+
+  function automatic logic [7:0] counter_address(input logic [INDEX_W-1:0] index);
+    int unsigned pair;
+    pair = 32'(index) / 2;
+    return {2'b00, 2'(pair / PATHS), 3'(pair % PATHS), index[0]};
+  endfunction
+
+  // EVENT STAGE
   logic               push;
-  logic               issue_event;
+  logic               event_valid;
+  logic [INDEX_W-1:0] event_index;
+  logic [LEN_W-1:0]   event_bytes;
+  logic               event_clk;
 
   assign push = beat_valid && beat_eop;
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      queue_head  <= '0;
-      queue_tail  <= '0;
-      queue_count <= '0;
+      event_valid <= 1'b0;
     end else begin
-      if (push) begin
-        queue_tail <= queue_tail + 1'b1;
-      end
-      if (issue_event) begin
-        queue_head <= queue_head + 1'b1;
-      end
-      queue_count <= queue_count + 3'(push) - 3'(issue_event);
+      event_valid <= push;
     end
   end
 
-  // Each entry loads only with a push into it. The entries took 0.41 mW loading every cycle in
-  // release 2.0 (run R027).
-  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
-    logic entry_clk;
+  pgd_clock_gate u_event_gate (
+    .clk         (core_clk),
+    .enable      (push),
+    .test_enable (scan_en),
+    .gated_clk   (event_clk)
+  );
+
+  always_ff @(posedge event_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_index <= '0;
+      event_bytes <= '0;
+    end else begin
+      event_index <= counter_index(beat_path, beat_error);
+      event_bytes <= total;
+    end
+  end
+
+  // GATHERED FRAMES
+  // Each counter gathers its frames and their bytes, and one read-modify-write adds all of them
+  // into the RAMs, so EOP beats in every cycle still leave port A slots for register reads. A
+  // counter waits at most COUNTED slots and the reads among them, about 40 cycles, so it gathers
+  // at most about 40 frames.
+  logic                issue;
+  logic                issue_counted;
+  logic [INDEX_W-1:0]  issue_index;
+  logic                event_taken;
+  logic [FRAMES_W-1:0] gathered_frames [COUNTED];
+  logic [GATHER_W-1:0] gathered_bytes  [COUNTED];
+  logic [COUNTED-1:0]  gathered;
+  logic [COUNTED-1:0]  taken;
+  logic [FRAMES_W-1:0] sum_frames;
+  logic [GATHER_W-1:0] sum_bytes;
+
+  assign event_taken = issue && issue_counted && (issue_index == event_index);
+  assign sum_frames  = (event_taken ? '0 : gathered_frames[event_index]) + 1'b1;
+  assign sum_bytes   = (event_taken ? '0 : gathered_bytes[event_index]) + GATHER_W'(event_bytes);
+
+  for (genvar c = 0; c < COUNTED; c++) begin : g_gather
+    logic add_here;
+    logic gather_clk;
+
+    assign add_here = event_valid && (event_index == INDEX_W'(c));
+    assign taken[c] = issue && issue_counted && (issue_index == INDEX_W'(c));
 
     pgd_clock_gate u_gate (
       .clk         (core_clk),
-      .enable      (push && (queue_tail == 2'(i))),
+      .enable      (add_here || taken[c]),
       .test_enable (scan_en),
-      .gated_clk   (entry_clk)
+      .gated_clk   (gather_clk)
     );
 
-    always_ff @(posedge entry_clk or negedge rst_n) begin
+    always_ff @(posedge gather_clk or negedge rst_n) begin
       if (!rst_n) begin
-        queue[i] <= '0;
+        gathered_frames[c] <= '0;
+        gathered_bytes[c]  <= '0;
+      end else if (add_here) begin
+        gathered_frames[c] <= sum_frames;
+        gathered_bytes[c]  <= sum_bytes;
       end else begin
-        queue[i] <= '{path: beat_path, error: beat_error, bytes: total};
+        gathered_frames[c] <= '0;
+        gathered_bytes[c]  <= '0;
       end
     end
+
+    assign gathered[c] = gathered_frames[c] != '0;
   end
 
-  // An EOP beat is outstanding from the merge's take until its event leaves the
-  // queue. Holding the merge at four outstanding keeps the queue from overflowing
-  // even when every outstanding event has reached it.
-  logic [2:0] outstanding;
-  logic [2:0] outstanding_next;
+  // NEXT COUNTER TO ADD
+  // Counters with gathered frames are visited in turn. The choice is made a cycle ahead, and it
+  // leaves out the counter that this cycle takes, so the chosen counter still holds frames when
+  // its slot comes.
+  logic               flush_valid;
+  logic [INDEX_W-1:0] flush_index;
+  logic [INDEX_W-1:0] visited;
+  logic [COUNTED-1:0] candidates;
+  logic               found;
+  logic [INDEX_W-1:0] choice;
+  logic               issue_flush;
 
-  assign outstanding_next = outstanding + 3'(eop_taken) - 3'(issue_event);
+  assign candidates = gathered & ~taken;
+
+  always_comb begin
+    found  = 1'b0;
+    choice = visited;
+    for (int i = 1; i <= COUNTED; i++) begin
+      if (!found && candidates[(32'(visited) + i) % COUNTED]) begin
+        found  = 1'b1;
+        choice = INDEX_W'((32'(visited) + i) % COUNTED);
+      end
+    end
+  end
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      outstanding <= '0;
-      events_full <= 1'b0;
-    end else begin
-      outstanding <= outstanding_next;
-      events_full <= (outstanding_next == 3'(QUEUE));
+      flush_valid <= 1'b0;
+      flush_index <= '0;
+      visited     <= '0;
+    end else begin
+      flush_valid <= found;
+      flush_index <= choice;
+      if (issue_flush) begin
+        visited <= flush_index;
+      end
     end
   end
 
   // PORT A ISSUE
-  // A register read takes the slot ahead of a queued event.
+  // A register read takes the slot ahead of the next counter to add. It adds its own counter's
+  // gathered frames and writes the sum back like any visit, so it returns the count at that
+  // instant.
   logic        write_valid;
   logic [7:0]  write_addr;
   logic [31:0] write_frames;
   logic [31:0] write_bytes;
-  logic        issue;
   logic [7:0]  issue_addr;
   logic        ram_read;
-  event_t      head_event;
 
-  assign head_event  = queue[queue_head];
-  assign issue_event = !read_request && (queue_count != '0);
-  assign issue       = read_request || issue_event;
-  assign issue_addr  = read_request ? read_addr : {2'b00, head_event.path, head_event.error};
+  assign issue_flush   = flush_valid && !read_request;
+  assign issue         = read_request || issue_flush;
+  assign issue_addr    = read_request ? read_addr : counter_address(flush_index);
+  assign issue_index   = read_request ? counter_index(read_addr[5:1], read_addr[0]) : flush_index;
+  assign issue_counted = !read_request || (32'(read_addr[3:1]) < PATHS);
 
   // Port A never reads the address that port B writes at the same edge. The
   // value then comes from the write history below.
@@ -233,27 +298,25 @@
   end
 
   // READ STAGE
-  logic             read_stage;
-  logic             read_stage_event;
-  logic [7:0]       read_stage_addr;
-  logic [LEN_W-1:0] read_stage_length;
-  logic             read_stage_bytes;
-  logic             read_stage_written;
+  logic                read_stage;
+  logic                read_stage_read;
+  logic [7:0]          read_stage_addr;
+  logic [FRAMES_W-1:0] read_stage_frames;
+  logic [GATHER_W-1:0] read_stage_gathered;
+  logic                read_stage_bytes;
+  logic                read_stage_written;
+  logic                read_stage_clk;
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_stage       <= 1'b0;
-      read_stage_event <= 1'b0;
+      read_stage      <= 1'b0;
+      read_stage_read <= 1'b0;
     end else begin
-      read_stage       <= issue;
-      read_stage_event <= issue_event;
+      read_stage      <= issue;
+      read_stage_read <= read_request;
     end
   end
 
-  // The stage's fields are read only with a valid stage, so they load only with an issue. They
-  // took 0.12 mW loading every cycle in release 2.0 (run R027).
-  logic read_stage_clk;
-
   pgd_clock_gate u_read_stage_gate (
     .clk         (core_clk),
     .enable      (issue),
@@ -263,15 +326,17 @@
 
   always_ff @(posedge read_stage_clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_stage_addr    <= '0;
-      read_stage_length  <= '0;
-      read_stage_bytes   <= 1'b0;
-      read_stage_written <= 1'b0;
-    end else begin
-      read_stage_addr    <= issue_addr;
-      read_stage_length  <= head_event.bytes;
-      read_stage_bytes   <= read_bytes;
-      read_stage_written <= written[issue_addr[5:0]];
+      read_stage_addr     <= '0;
+      read_stage_frames   <= '0;
+      read_stage_gathered <= '0;
+      read_stage_bytes    <= 1'b0;
+      read_stage_written  <= 1'b0;
+    end else begin
+      read_stage_addr     <= issue_addr;
+      read_stage_frames   <= issue_counted ? gathered_frames[issue_index] : '0;
+      read_stage_gathered <= issue_counted ? gathered_bytes[issue_index] : '0;
+      read_stage_bytes    <= read_bytes;
+      read_stage_written  <= written[issue_addr[5:0]];
     end
   end
 
@@ -302,17 +367,18 @@
   // ADD STAGE
   // DOUT goes straight into flops, since the RAM's clock to DOUT leaves little
   // of the cycle.
-  logic             hit_pending;
-  logic             hit_older;
-  logic             hit_oldest;
-  logic             add_stage;
-  logic             add_stage_event;
-  logic [7:0]       add_stage_addr;
-  logic [LEN_W-1:0] add_stage_length;
-  logic             add_stage_bytes;
-  logic             add_stage_written;
-  logic [31:0]      frames_read;
-  logic [31:0]      bytes_read;
+  logic                hit_pending;
+  logic                hit_older;
+  logic                hit_oldest;
+  logic                add_stage;
+  logic                add_stage_read;
+  logic [7:0]          add_stage_addr;
+  logic [FRAMES_W-1:0] add_stage_frames;
+  logic [GATHER_W-1:0] add_stage_gathered;
+  logic                add_stage_bytes;
+  logic                add_stage_written;
+  logic [31:0]         frames_read;
+  logic [31:0]         bytes_read;
 
   // WRITES THE ADD STAGE MUST SEE
   // A read at edge i misses the writes at edges i, i+1 and i+2. In the add
@@ -327,17 +393,17 @@
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      add_stage       <= 1'b0;
-      add_stage_event <= 1'b0;
-      hit_pending     <= 1'b0;
-      hit_older       <= 1'b0;
-      hit_oldest      <= 1'b0;
-    end else begin
-      hit_pending     <= add_stage_event && (add_stage_addr == read_stage_addr);
-      hit_older       <= write_valid && (write_addr == read_stage_addr);
-      hit_oldest      <= older_valid && (older_addr == read_stage_addr);
-      add_stage       <= read_stage;
-      add_stage_event <= read_stage_event;
+      add_stage      <= 1'b0;
+      add_stage_read <= 1'b0;
+      hit_pending    <= 1'b0;
+      hit_older      <= 1'b0;
+      hit_oldest     <= 1'b0;
+    end else begin
+      hit_pending    <= add_stage && (add_stage_addr == read_stage_addr);
+      hit_older      <= write_valid && (write_addr == read_stage_addr);
+      hit_oldest     <= older_valid && (older_addr == read_stage_addr);
+      add_stage      <= read_stage;
+      add_stage_read <= read_stage_read;
     end
   end
 
@@ -354,19 +420,21 @@
 
   always_ff @(posedge add_stage_clk or negedge rst_n) begin
     if (!rst_n) begin
-      add_stage_addr    <= '0;
-      add_stage_length  <= '0;
-      add_stage_bytes   <= 1'b0;
-      add_stage_written <= 1'b0;
-      frames_read       <= '0;
-      bytes_read        <= '0;
-    end else begin
-      add_stage_addr    <= read_stage_addr;
-      add_stage_length  <= read_stage_length;
-      add_stage_bytes   <= read_stage_bytes;
-      add_stage_written <= read_stage_written;
-      frames_read       <= frames_dout;
-      bytes_read        <= bytes_dout;
+      add_stage_addr     <= '0;
+      add_stage_frames   <= '0;
+      add_stage_gathered <= '0;
+      add_stage_bytes    <= 1'b0;
+      add_stage_written  <= 1'b0;
+      frames_read        <= '0;
+      bytes_read         <= '0;
+    end else begin
+      add_stage_addr     <= read_stage_addr;
+      add_stage_frames   <= read_stage_frames;
+      add_stage_gathered <= read_stage_gathered;
+      add_stage_bytes    <= read_stage_bytes;
+      add_stage_written  <= read_stage_written;
+      frames_read        <= frames_dout;
+      bytes_read         <= bytes_dout;
     end
   end
 
@@ -445,25 +513,32 @@
     end
   end
 
-  assign read_valid = add_stage && !add_stage_event;
-  assign read_data  = add_stage_bytes ? bytes_now : frames_now;
+  // SUMS
+  // A register read returns the sum that its write-back carries.
+  logic [31:0] frames_sum;
+  logic [31:0] bytes_sum;
+
+  assign frames_sum = frames_now + 32'(add_stage_frames);
+  assign bytes_sum  = bytes_now + 32'(add_stage_gathered);
+  assign read_valid = add_stage && add_stage_read;
+  assign read_data  = add_stage_bytes ? bytes_sum : frames_sum;
 
   // WRITE STAGE
-  // The write loads only with an event, as before, now through a clock gate. It took 0.37 mW
-  // loading every cycle in release 2.0 (run R027).
+  // Every visit writes its sum back, a register read's too, so the history above sees every
+  // write in issue order.
   logic write_clk;
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_valid <= 1'b0;
     end else begin
-      write_valid <= add_stage_event;
+      write_valid <= add_stage;
     end
   end
 
   pgd_clock_gate u_write_gate (
     .clk         (core_clk),
-    .enable      (add_stage_event),
+    .enable      (add_stage),
     .test_enable (scan_en),
     .gated_clk   (write_clk)
   );
@@ -475,17 +550,21 @@
       write_bytes  <= '0;
     end else begin
       write_addr   <= add_stage_addr;
-      write_frames <= frames_now + 32'd1;
-      write_bytes  <= bytes_now + 32'(add_stage_length);
+      write_frames <= frames_sum;
+      write_bytes  <= bytes_sum;
     end
   end
 
   // CHECKS
-  assert property (@(posedge core_clk) !(push && !issue_event && (queue_count == 3'(QUEUE))))
-    else $error("counter event queue overflow");
+  assert property (@(posedge core_clk) !(event_valid && !event_taken && (gathered_frames[event_index] == '1)))
+    else $error("gathered frame count overflow");
+  assert property (@(posedge core_clk) !(event_valid && (sum_bytes < GATHER_W'(event_bytes))))
+    else $error("gathered byte count overflow");
   assert property (@(posedge core_clk) !(issue && (issue_addr[7:6] != 2'b00)))
     else $error("counter address beyond the valid flags");
   assert property (@(posedge core_clk) !(beat_valid && (total < LEN_W'(beat_bytes))))
     else $error("frame longer than the length accumulator");
+  assert property (@(posedge core_clk) !(issue_flush && !gathered[flush_index]))
+    else $error("counter visited with nothing gathered");
 
 endmodule
--- a/rtl/pgd_fbm.sv
+++ b/rtl/pgd_fbm.sv
@@ -410,8 +410,10 @@
 
   // READ-AHEAD
   // An open frame alone in its region has its first line read into the holding line once it has
-  // filled 127 lines. Its first byte past the region can need that line in the cycle in which the
-  // frame learns that it cuts through, so the line must already be free then.
+  // filled 126 lines. Its first byte past the region can need that line in the cycle in which the
+  // frame learns that it cuts through, so the line must already be free then. A frame can also
+  // complete its 127th line in the word that closes it, and the next frame's first stripe then
+  // falls in that line one word later, so the read-ahead starts a line early.
   logic [PATHS-1:0] want;
 
   for (genvar p = 0; p < PATHS; p++) begin : gen_want
@@ -419,7 +421,7 @@
     logic             near;
 
     assign length  = wr_q[p] - start_q[p];
-    assign near    = length == PTR_W'(REGION - 1) || length == PTR_W'(REGION);
+    assign near    = length == PTR_W'(REGION - 2) || length == PTR_W'(REGION - 1) || length == PTR_W'(REGION);
     assign want[p] = near && busy_q[p] && !dead_q[p] && !through_q[p] && !sure_q[p] && !held[p]
                      && start_q[p] == read_line[p];
   end
--- a/rtl/pgd_merge.sv
+++ b/rtl/pgd_merge.sv
@@ -16,10 +16,6 @@
   input  logic [SLICES-1:0]                 head_error,
   output logic [SLICES-1:0]                 pop,
 
-  // COUNTER ENGINE
-  input  logic                              events_full,
-  output logic                              eop_taken,
-
   // OUTPUT
   input  logic                              out_ready,
   output logic                              out_valid,
@@ -43,10 +39,8 @@
   // beat, or early when the granted FIFO runs empty.
   logic take;
   logic grant_end;
-  logic hold;
 
-  assign hold      = head_eop[grant] && events_full;
-  assign take      = granted && out_ready && !hold;
+  assign take      = granted && out_ready;
   assign grant_end = head_last[grant] || (beats == 2'(BURST - 1));
 
   always_comb begin
@@ -54,8 +48,6 @@
     pop[grant] = take;
   end
 
-  assign eop_taken = take && head_eop[grant];
-
   assign out_valid = take;
   assign out_data  = head_data[grant];
   assign out_path  = {grant, head_path[grant]};
--- a/rtl/pgd_top.sv
+++ b/rtl/pgd_top.sv
@@ -235,8 +235,6 @@
   end
 
   // MERGE
-  logic          events_full;
-  logic          eop_taken;
   logic          merge_valid;
   logic [127:0]  merge_data;
   logic [4:0]    merge_path;
@@ -258,8 +256,6 @@
     .head_bytes  (head_bytes),
     .head_error  (head_error),
     .pop         (pop),
-    .events_full (events_full),
-    .eop_taken   (eop_taken),
     .out_ready   (merge_ready),
     .out_valid   (merge_valid),
     .out_data    (merge_data),
@@ -310,8 +306,6 @@
     .pkt_eop      (pkt_eop),
     .pkt_bytes    (pkt_bytes),
     .pkt_error    (pkt_error),
-    .eop_taken    (eop_taken),
-    .events_full  (events_full),
     .read_request (counter_read),
     .read_addr    (counter_addr),
     .read_bytes   (counter_bytes),
