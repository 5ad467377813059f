--- a/rtl/pgd_front.sv
+++ b/rtl/pgd_front.sv
@@ -24,7 +24,9 @@
   output logic [PATHS-1:0]      correct,
   output logic [PATHS-1:0]      loss,
   output logic [PATHS-1:0][1:0] gfp_state,
-  output logic [PATHS-1:0]      pos_in_frame
+  output logic [PATHS-1:0]      pos_in_frame,
+  output logic [PATHS-1:0]      csf_set,
+  output logic [PATHS-1:0]      csf_clear
 );
 
   lane_word_t  lane_word;
@@ -72,7 +74,9 @@
     .word_in      (plain_word),
     .cfg_restart  (cfg_restart),
     .hunt_word    (hunt_word),
-    .pos_in_frame (pos_in_frame)
+    .pos_in_frame (pos_in_frame),
+    .csf_set      (csf_set),
+    .csf_clear    (csf_clear)
   );
 
 endmodule
--- a/rtl/pgd_hunt.sv
+++ b/rtl/pgd_hunt.sv
@@ -11,7 +11,9 @@
   input  logic [PATHS-1:0] cfg_restart,
 
   output hunt_word_t       hunt_word,
-  output logic [PATHS-1:0] pos_in_frame
+  output logic [PATHS-1:0] pos_in_frame,
+  output logic [PATHS-1:0] csf_set,
+  output logic [PATHS-1:0] csf_clear
 );
 
   localparam logic [13:0] LAST_BYTE = 14'(MAX_FRAME);   // a frame's last byte before OVERSIZE
@@ -83,6 +85,7 @@
   logic [3:0]       check_client;
   logic [3:0]       check_management;
   logic [3:0]       check_pfi;
+  logic [1:0]       check_fail;
   logic             type_client;
   logic             type_management;
   logic             type_pfi;
@@ -459,6 +462,49 @@
     end
   end
 
+  // CLIENT SIGNAL FAIL
+  // The header's kind is read a cycle later from the path's state and the hunt word, so that
+  // nothing joins the per-path loop: a good management header leaves the path dropping with no
+  // drop event, a client data header leaves it not dropping. The header's end is registered, and
+  // so is the UPI test at the two positions whose UPI lies in the path's history. At the other
+  // two the UPI is a byte of the word, which the hunt word holds as it came on a GFP path.
+  localparam int PATH_SEL = $clog2(PATHS);
+
+  logic [3:0] type_end_q;
+  logic [1:0] check_fail_q;
+  logic [3:0] type_fail_at;
+  logic       type_seen;
+  logic       type_fail;
+
+  assign check_fail[0] = window[47:40] == 8'h01 || window[47:40] == 8'h02;
+  assign check_fail[1] = window[39:32] == 8'h01 || window[39:32] == 8'h02;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      type_end_q   <= '0;
+      check_fail_q <= '0;
+    end else begin
+      type_end_q   <= type_end;
+      check_fail_q <= check_fail;
+    end
+  end
+
+  assign type_fail_at[1:0] = check_fail_q;
+  assign type_fail_at[2]   = hunt_word.data[31:24] == 8'h01 || hunt_word.data[31:24] == 8'h02;
+  assign type_fail_at[3]   = hunt_word.data[23:16] == 8'h01 || hunt_word.data[23:16] == 8'h02;
+
+  assign type_seen = hunt_word.valid && hunt_word.gfp && type_end_q != '0;
+  assign type_fail = hunt_word.valid && hunt_word.gfp && (type_end_q & type_fail_at) != '0;
+
+  // Tags of PATHS or more never arrive as valid words, so the low bits name the path.
+  for (genvar p = 0; p < PATHS; p++) begin : g_csf
+    logic mine;
+
+    assign mine         = hunt_word.path[PATH_SEL-1:0] == PATH_SEL'(p);
+    assign csf_set[p]   = type_fail && mine && state[p].dropping && !hunt_word.drop;
+    assign csf_clear[p] = type_seen && mine && !state[p].dropping;
+  end
+
   // INVARIANTS
   // The hunt word resets to an invalid word, so these need no reset condition.
   a_tail_kept : assert property (@(posedge core_clk)
--- a/rtl/pgd_slice.sv
+++ b/rtl/pgd_slice.sv
@@ -47,6 +47,8 @@
   logic [PATHS-1:0]      loss;
   logic [PATHS-1:0][1:0] gfp_state;
   logic [PATHS-1:0]      pos_in_frame;
+  logic [PATHS-1:0]      csf_set;
+  logic [PATHS-1:0]      csf_clear;
 
   logic                  ev0_valid;
   logic [2:0]            ev0_path;
@@ -80,7 +82,9 @@
     .correct      (correct),
     .loss         (loss),
     .gfp_state    (gfp_state),
-    .pos_in_frame (pos_in_frame)
+    .pos_in_frame (pos_in_frame),
+    .csf_set      (csf_set),
+    .csf_clear    (csf_clear)
   );
 
   // STAGES 5 TO 7, FRAME BUFFER AND LINE STREAM
@@ -122,6 +126,8 @@
     .cfg_restart  (cfg_restart),
     .gfp_state    (gfp_state),
     .pos_in_frame (pos_in_frame),
+    .csf_set      (csf_set),
+    .csf_clear    (csf_clear),
     .badtag       (badtag),
     .correct      (correct),
     .loss         (loss),
--- a/rtl/pgd_slice_regs.sv
+++ b/rtl/pgd_slice_regs.sv
@@ -24,6 +24,8 @@
   // PATH STATUS
   input  logic [PATHS-1:0][1:0] gfp_state,
   input  logic [PATHS-1:0]      pos_in_frame,
+  input  logic [PATHS-1:0]      csf_set,
+  input  logic [PATHS-1:0]      csf_clear,
 
   // EVENTS
   input  logic                  badtag,
@@ -142,6 +144,27 @@
     assign cfg_scramble[p] = cfg[p][2];
   end
 
+  // CLIENT SIGNAL FAIL
+  // A loss reaches here a cycle ahead of a type header of the same word, so a loss from the
+  // path's next word meets a set at the same edge and wins, as the byte order asks. A set needs
+  // the path in SYNC (the only state with bit 1 set), because words that stages 2 and 3 marked
+  // before a CFG write reach the hunt after its restart.
+  logic [PATHS-1:0] csf;
+
+  for (genvar p = 0; p < PATHS; p++) begin : g_csf
+    always_ff @(posedge core_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        csf[p] <= 1'b0;
+      end else if (cfg_restart[p] || loss_q[p]) begin
+        csf[p] <= 1'b0;
+      end else if (csf_set[p] && gfp_state[p][1]) begin
+        csf[p] <= 1'b1;
+      end else if (csf_clear[p]) begin
+        csf[p] <= 1'b0;
+      end
+    end
+  end
+
   // COUNTERS
   // Index 0 is BADTAG, then CORRECT, LOSS and DISCARD by path and reason.
   localparam int COUNTERS    = 1 + 2 * PATHS + PATHS * REASONS;
@@ -225,7 +248,7 @@
         read_value = {13'd0, cfg[p]};
       end
       if (request_addr == SREG_STATUS + 8'(p)) begin
-        read_value = {13'd0, pos_in_frame[p], gfp_state[p]};
+        read_value = {12'd0, csf[p], pos_in_frame[p], gfp_state[p]};
       end
     end
     for (int c = 0; c < COUNTERS; c++) begin
