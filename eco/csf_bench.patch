diff --git a/model/pgd_model.py b/model/pgd_model.py
index ec7b4f0..7f0a3c1 100644
--- a/model/pgd_model.py
+++ b/model/pgd_model.py
@@ -30,6 +30,12 @@ CFG_RESET = CFG_ENABLE | CFG_SCRAMBLE
 
 HUNT, PRESYNC, SYNC = 0, 1, 2
 
+PSTATUS_CSF = 8
+PTI_DATA, PTI_MANAGEMENT = 0, 4
+CSF_UPIS = (0x01, 0x02)           # loss of client signal, loss of character synchronization
+CSF_TYPE_DELAY = 4                # edges from the type header's last word to the bit
+CSF_LOSS_DELAY = 3                # edges from the failing core header's last word to the clear
+
 
 # CRCS
 
@@ -323,9 +329,14 @@ class GfpPath:
         self.client = None             # client bytes of a data frame
         self.pfi = 0
         self.dropping = False
+        self.csf = False
 
     def status(self):
-        return self.state
+        return self.state | (PSTATUS_CSF if self.csf else 0)
+
+    def set_csf(self, value, end, delay, sink):
+        self.csf = value
+        sink.csf_event(self.lane, self.path, end, value, delay)
 
     def in_progress(self):
         return self.remaining > 0 and self.client is not None and not self.dropping
@@ -362,6 +373,7 @@ class GfpPath:
         else:
             if self.state == SYNC:
                 self.counts[1] += 1
+                self.set_csf(False, end, CSF_LOSS_DELAY, sink)
             self.state = HUNT
             self.hunt_from = (byte_index // 4 + 1) * 4
             return
@@ -400,11 +412,14 @@ class GfpPath:
         pti = head[0] >> 5
         self.pfi = (head[0] >> 4) & 1
         exi = head[0] & 0xF
-        if crc16(head[:2]) != (head[2] << 8 | head[3]) or exi != 0 or pti not in (0, 4):
+        if crc16(head[:2]) != (head[2] << 8 | head[3]) or exi != 0 or pti not in (PTI_DATA, PTI_MANAGEMENT):
             sink.discard(self.lane, self.path, R_HEADER, end)
             return
-        if pti == 0:
+        if pti == PTI_DATA:
             self.client = []
+            self.set_csf(False, end, CSF_TYPE_DELAY, sink)
+        elif head[1] in CSF_UPIS:
+            self.set_csf(True, end, CSF_TYPE_DELAY, sink)
 
     def finish(self, end, sink):
         client = self.client
@@ -483,6 +498,7 @@ class Receiver:
         self.gfp_counts = [[[0, 0] for _ in range(PATHS)] for _ in range(LANES)]
         self.hold = False
         self.lone = None
+        self.csf_log = []             # (lane, path, record index, new value, delay in edges)
         self.reset_state()
 
     def reset_state(self):
@@ -566,6 +582,9 @@ class Receiver:
     def discard(self, lane, path, reason, end):
         self.discards[lane][path][reason] += 1
 
+    def csf_event(self, lane, path, end, value, delay):
+        self.csf_log.append((lane, path, end, value, delay))
+
     def close(self, frame):
         lane, path = frame.lane, frame.path
         stored = len(frame.stored)
diff --git a/model/test_model.py b/model/test_model.py
index d95752a..1e9dd52 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,7 +6,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from pgd_model import (  # noqa: E402
     CFG_ENABLE, CFG_GFP, CFG_SCRAMBLE, CORE_HEADER_MASK, Descrambler, ESCAPE, Expected, FCS_RESIDUE,
-    FLAG, GfpSender, HUNT, PFCS_RESIDUE, PosSender, PRESYNC, R_ABORT, R_FCS, R_HEADER, R_OVERSIZE,
+    FLAG, GfpSender, HUNT, PSTATUS_CSF, PFCS_RESIDUE, PosSender, PRESYNC, R_ABORT, R_FCS, R_HEADER, R_OVERSIZE,
     R_QUEUE, R_REGION, R_RUNT, Receiver, Scrambler, SINGLE_ERRORS, SYNC, core_header, crc16,
     fcs32, fcs32_bytes, header_syndrome, pfcs32, pfcs32_bytes, word_bytes,
 )
@@ -155,7 +155,7 @@ check("gfp header discards", receiver.discards[0][0][R_HEADER] == 4)
 check("gfp fcs discard", receiver.discards[0][0][R_FCS] == 1)
 check("gfp runts", receiver.discards[0][0][R_RUNT] == 2)
 check("gfp corrections", receiver.counts(0, 0) == (2, 0))
-check("gfp in sync", receiver.status(0, 0) == SYNC)
+check("gfp in sync", receiver.status(0, 0) & 3 == SYNC)
 
 # loss of sync, then a decoy header that ends in the failed header's word must be skipped
 receiver = Receiver()
@@ -408,5 +408,111 @@ sender.pad_to_word()
 feed(receiver, 2, 1, sender.line)
 check("gfp scrambled payloads", [item.data for item in delivered(receiver, 2, 1)] == [[6] * 30] * 2)
 
+# CLIENT SIGNAL FAIL
+def synced(lane=0, path=0, cfg=CFG_ENABLE | CFG_GFP):
+    receiver = Receiver()
+    receiver.write_cfg(lane, path, cfg)
+    sender = GfpSender(scramble=bool(cfg & CFG_SCRAMBLE))
+    sender.idle()
+    sender.idle()
+    return receiver, sender
+
+
+def management(sender, upi, pfi=0, exi=0, bad_thec=False, size=4):
+    sender.frame([random.randrange(256) for _ in range(size)], pfi=pfi, pti=4, exi=exi, upi=upi, bad_thec=bad_thec)
+
+
+def run(receiver, sender, lane=0, path=0):
+    sender.raw([random.randrange(256) for _ in range((-len(sender.line)) % 4)])
+    feed(receiver, lane, path, sender.line)
+    return receiver.status(lane, path)
+
+
+for upi in (0x01, 0x02):
+    for pfi in (0, 1):
+        for scramble in (0, CFG_SCRAMBLE):
+            receiver, sender = synced(cfg=CFG_ENABLE | CFG_GFP | scramble)
+            management(sender, upi, pfi)
+            sender.idle()
+            check("csf set by upi %d pfi %d scramble %d" % (upi, pfi, scramble),
+                  run(receiver, sender) == SYNC | PSTATUS_CSF and receiver.discards[0][0] == [0] * 8)
+
+for upi in (0x00, 0x03, 0x04, 0x80, 0xFE, 0xFF):
+    receiver, sender = synced()
+    management(sender, upi)
+    sender.idle()
+    check("csf left clear by upi %02x" % upi, run(receiver, sender) == SYNC)
+
+# bad tHEC, EXI other than 0 and PTI other than 000 and 100 neither set nor clear
+for label, options in (("bad thec", {"bad_thec": True}), ("exi", {"exi": 1}), ("exi 15", {"exi": 15})):
+    receiver, sender = synced()
+    management(sender, 0x01, **options)
+    sender.idle()
+    check("csf left clear by %s" % label, run(receiver, sender) == SYNC
+          and receiver.discards[0][0][R_HEADER] == 1)
+    receiver, sender = synced()
+    management(sender, 0x02)
+    sender.frame([1] * 12, pti=0, **options)
+    check("csf left set by a data frame with %s" % label, run(receiver, sender) == SYNC | PSTATUS_CSF)
+receiver, sender = synced()
+management(sender, 0x01)
+sender.frame([1] * 12, pti=2)
+sender.control(3)
+sender.idle(flip=(5,))
+management(sender, 0x00)
+check("csf left set by other frames", run(receiver, sender) == SYNC | PSTATUS_CSF
+      and receiver.counts(0, 0) == (1, 0))
+
+# the area after a header accepted in HUNT is skipped
+receiver = Receiver()
+receiver.write_cfg(0, 0, CFG_ENABLE | CFG_GFP)
+sender = GfpSender(scramble=False)
+management(sender, 0x01, size=8)
+sender.idle()
+check("csf left clear by a skipped area", run(receiver, sender) == SYNC)
+
+# clears: a client data header whatever its frame, a loss, a configuration write, a core reset
+for label, data in (("good", {}), ("bad pfcs", {"bad_pfcs": True}), ("runt", {"client": []})):
+    receiver, sender = synced()
+    management(sender, 0x01)
+    sender.frame(data.get("client", [7] * 20), pfi=1, bad_pfcs=data.get("bad_pfcs", False))
+    check("csf cleared by a client data header, %s frame" % label, run(receiver, sender) == SYNC)
+receiver, sender = synced()
+management(sender, 0x02)
+sender.header(20, flip=(1, 9))
+check("csf cleared by a loss", run(receiver, sender) == HUNT and receiver.counts(0, 0) == (0, 1))
+log = receiver.csf_log
+check("csf events of a loss", [(value, delay) for _, _, _, value, delay in log] == [(True, 4), (False, 3)])
+receiver, sender = synced(lane=2, path=3)
+management(sender, 0x01)
+run(receiver, sender, 2, 3)
+receiver.write_cfg(2, 3, CFG_ENABLE | CFG_GFP)
+check("csf cleared by a configuration write", receiver.status(2, 3) == HUNT)
+receiver, sender = synced(lane=3, path=1)
+management(sender, 0x01)
+before = run(receiver, sender, 3, 1)
+receiver.core_reset()
+check("csf cleared by a core reset", before == SYNC | PSTATUS_CSF and receiver.status(3, 1) == 0)
+
+# a POS path never sets it, even on the bytes of a management frame
+receiver = Receiver()
+receiver.write_cfg(1, 1, CFG_ENABLE)
+sender = GfpSender(scramble=False)
+sender.idle()
+sender.idle()
+management(sender, 0x01)
+sender.pad_to_word()
+feed(receiver, 1, 1, sender.line)
+check("csf never on pos", receiver.status(1, 1) & PSTATUS_CSF == 0 and receiver.csf_log == [])
+
+# the event index is the record of the type header's last byte
+receiver, sender = synced()
+sender.control(1)
+management(sender, 0x01, size=0)
+ends = (len(sender.line) - 1) // 4
+sender.raw([0] * ((-len(sender.line)) % 4))
+feed(receiver, 0, 0, sender.line)
+check("csf event record", receiver.csf_log == [(0, 0, ends, True, 4)])
+
 print("%d passed, %d failed" % (results["passed"], results["failed"]))
 sys.exit(1 if results["failed"] else 0)
diff --git a/tb/pgd_tb.sv b/tb/pgd_tb.sv
index 70ed8a5..b311635 100644
--- a/tb/pgd_tb.sv
+++ b/tb/pgd_tb.sv
@@ -24,7 +24,12 @@ module pgd_tb;
   localparam int OP_WAIT     = 6;
   localparam int OP_WINDOW   = 16;
   localparam int OP_STEADY   = 17;
+  localparam int OP_CSF_BASE  = 18;
+  localparam int OP_CSF_EVENT = 19;
+  localparam int OP_CSF_READ  = 20;
+  localparam int OP_CSF_WRITE = 21;
   localparam int OP_RATE     = 22;
+  localparam int TIMED        = 128;          // segment flag of records run while the lanes play
   localparam int OP_END      = 255;
 
   localparam int KIND_NORMAL   = 0;
@@ -37,6 +42,7 @@ module pgd_tb;
   localparam int R_TRUNCATED  = 6;
 
   localparam int OFFER_CYCLES = 17;          // last byte to first beat, idle output
+  localparam int CSF_EVENTS   = 64;
 
   // CLOCKS AND RESETS
   real   core_period;
@@ -120,6 +126,7 @@ module pgd_tb;
 
   // RESULTS
   string test;
+  string cases;                     // +cases=FOLDER of the generated cases, tests/cases by default
   int    errors;
   logic  trace;                     // +trace prints every beat
   int    failure_limit;             // +failures=N stops the run after N failures
@@ -148,9 +155,9 @@ module pgd_tb;
   task automatic load_files();
     int position;
     int frame_path;
-    $readmemh($sformatf("tests/cases/%s.lanes.hex", test), lane_memory);
-    $readmemh($sformatf("tests/cases/%s.expect.hex", test), expect_memory);
-    $readmemh($sformatf("tests/cases/%s.checks.hex", test), check_memory);
+    $readmemh($sformatf("%s/%s.lanes.hex", cases, test), lane_memory);
+    $readmemh($sformatf("%s/%s.expect.hex", cases, test), expect_memory);
+    $readmemh($sformatf("%s/%s.checks.hex", cases, test), check_memory);
     for (int path = 0; path < OUT_PATHS; path++) begin
       first_frame[path] = 0;
       end_frame[path] = 0;
@@ -1176,6 +1183,16 @@ module pgd_tb;
           if (data !== 32'(expected))
             fail($sformatf("slice %0d register %02x reads %0d, expected %0d", lane, register, data, expected));
         end
+        OP_CSF_BASE: csf_base_value(address, value[0]);
+        OP_CSF_EVENT: csf_add_event(address, int'(value), mask[0], int'(mask[15:8]));
+        OP_CSF_READ: begin
+          csf_wait(int'(mask[31:12]), int'(mask[11:0]));
+          csf_timed_read(address);
+        end
+        OP_CSF_WRITE: begin
+          csf_wait(int'(mask[31:12]), int'(mask[11:0]));
+          csf_timed_write(address, value);
+        end
         OP_WINDOW: measure_window(record_cycle[int'(value)] + 24, int'(mask));
         OP_STEADY: check_steady(ready_rise, int'(value));
         OP_RATE: measure_rate(int'(value));
@@ -1498,7 +1515,8 @@ module pgd_tb;
 
   // Releases core_rst_n just after a rising hclk edge, with a core register read presented
   // for the first hclk edge after the release, and lane words for the first two core edges.
-  task automatic release_core_reset(input logic play_ignored, output real release_time);
+  task automatic release_core_reset(input logic play_ignored, output real release_time,
+                                    input logic [15:0] first_address = 16'h0100);
     real next_core;
     logic [31:0] data;
     logic error;
@@ -1526,7 +1544,7 @@ module pgd_tb;
     release_time = $realtime;
     hsel = 1'b1;
     htrans = 2'b10;
-    haddr = 16'h0100;
+    haddr = first_address;
     hwrite = 1'b0;
     hsize = 3'd2;
     @(posedge hclk);
@@ -2288,6 +2306,241 @@ module pgd_tb;
     run_segment(2);
   endtask
 
+  // CLIENT SIGNAL FAIL
+  // The model gives each path's bit at the start of a segment and every set and clear in it, as
+  // the lane record of the word that holds the header's last byte and the edges until the bit
+  // changes: 4 for a type header, 3 for a failing core header. A read may return the value after
+  // every change that took effect by its address phase, or after any later change whose word was
+  // sampled at the lane by its completion.
+  logic csf_base [4][PATHS];
+  int   csf_count [4][PATHS];
+  int   csf_record [4][PATHS][CSF_EVENTS];
+  logic csf_value [4][PATHS][CSF_EVENTS];
+  int   csf_delay [4][PATHS][CSF_EVENTS];
+  int   csf_reads;
+  int   csf_read_lane [CSF_EVENTS];   // reads of the segment, weighed once its words have all been sampled
+  int   csf_read_path [CSF_EVENTS];
+  real  csf_read_address [CSF_EVENTS];
+  real  csf_read_done [CSF_EVENTS];
+  int   csf_segment_reads;
+  int   csf_close_seen [2];         // reads within a cycle after a change took effect, type header and loss
+  int   csf_close_missed [2];       // reads completed within a cycle before a changing word was sampled
+  int   csf_writes;
+  int   csf_write_meets;            // CFG writes whose access spans the set edge
+  int   csf_write_kept;             // of those, the bit read set afterwards
+
+  function automatic int slice_lane(input logic [15:0] address);
+    return (int'(address) - 'h1000) >> 10;
+  endfunction
+
+  function automatic int slice_path(input logic [15:0] address);
+    return (int'(address) >> 2) & 7;
+  endfunction
+
+  task automatic csf_base_value(input logic [15:0] address, input logic value);
+    csf_base[slice_lane(address)][slice_path(address)] = value;
+    csf_count[slice_lane(address)][slice_path(address)] = 0;
+  endtask
+
+  task automatic csf_add_event(input logic [15:0] address, input int record, input logic value, input int delay);
+    int lane;
+    int path;
+    lane = slice_lane(address);
+    path = slice_path(address);
+    if (csf_count[lane][path] >= CSF_EVENTS) begin
+      fail("too many client signal fail events in a segment");
+      return;
+    end
+    csf_record[lane][path][csf_count[lane][path]] = record;
+    csf_value[lane][path][csf_count[lane][path]] = value;
+    csf_delay[lane][path][csf_count[lane][path]] = delay;
+    csf_count[lane][path]++;
+  endtask
+
+  // The edge that samples a record is known once the record is driven, two edges ahead.
+  function automatic real edge_at(input int edge_number);
+    return edge_time[cycle % LOG_CYCLES] + real'(edge_number - cycle) * core_period;
+  endfunction
+
+  function automatic logic csf_sampled(input int record);
+    return record_cycle[record] != 0 && record_cycle[record] <= cycle;
+  endfunction
+
+  // Waits so that the next access has its address phase at the first hclk edge at or after the
+  // given number of core cycles past the anchor record's edge.
+  task automatic csf_wait(input int anchor, input int offset);
+    real target;
+    wait (record_cycle[anchor] != 0);
+    target = edge_at(record_cycle[anchor] + offset);
+    @(posedge hclk);
+    while ($realtime + 2.0 * fabric_period < target)
+      @(posedge hclk);
+  endtask
+
+  function automatic logic csf_allowed(input int lane, input int path, input logic value, input real address_time,
+                                       input real done_time);
+    logic current;
+    logic seen;
+    real sampled;
+    current = csf_base[lane][path];
+    seen = 1'b0;
+    for (int index = 0; index < csf_count[lane][path]; index++) begin
+      if (!csf_sampled(csf_record[lane][path][index]))
+        break;
+      sampled = edge_time[record_cycle[csf_record[lane][path][index]] % LOG_CYCLES];
+      if (sampled + real'(csf_delay[lane][path][index]) * core_period <= address_time)
+        current = csf_value[lane][path][index];
+      else if (sampled <= done_time)
+        seen |= csf_value[lane][path][index] == value;
+      else
+        break;
+    end
+    return seen || current == value;
+  endfunction
+
+  // reads that fall within a cycle of either bound of a change
+  task automatic csf_close_reads(input int lane, input int path, input real address_time, input real done_time);
+    logic previous;
+    real sampled;
+    real effect;
+    int kind;
+    previous = csf_base[lane][path];
+    for (int index = 0; index < csf_count[lane][path]; index++) begin
+      if (!csf_sampled(csf_record[lane][path][index]))
+        break;
+      sampled = edge_time[record_cycle[csf_record[lane][path][index]] % LOG_CYCLES];
+      effect = sampled + real'(csf_delay[lane][path][index]) * core_period;
+      kind = csf_delay[lane][path][index] == 4 ? 0 : 1;
+      if (trace)
+        $display("  change %0d of lane %0d path %0d: word sampled at %0.3f ns, takes effect at %0.3f ns", index, lane,
+                 path, sampled, effect);
+      if (csf_value[lane][path][index] != previous) begin
+        if (address_time >= effect && address_time < effect + core_period)
+          csf_close_seen[kind]++;
+        if (sampled > done_time && sampled <= done_time + core_period)
+          csf_close_missed[kind]++;
+      end
+      previous = csf_value[lane][path][index];
+    end
+  endtask
+
+  task automatic csf_timed_read(input logic [15:0] address);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    int lane;
+    int path;
+    real address_time;
+    real done_time;
+    lane = slice_lane(address);
+    path = slice_path(address);
+    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error, waits, address_time, done_time);
+    csf_reads++;
+    if (trace)
+      $display("PSTATUS read lane %0d path %0d: %08x, address phase %0.3f ns, done %0.3f ns", lane, path, data,
+               address_time, done_time);
+    if (error || data[31:4] !== 28'd0)
+      fail($sformatf("PSTATUS of lane %0d path %0d reads %08x, error %b", lane, path, data, error));
+    else if (!csf_allowed(lane, path, data[3], address_time, done_time))
+      fail($sformatf("PSTATUS[3] of lane %0d path %0d reads %0d, address phase at %0.3f ns, done at %0.3f ns", lane,
+                     path, data[3], address_time, done_time));
+    if (csf_segment_reads < CSF_EVENTS) begin
+      csf_read_lane[csf_segment_reads] = lane;
+      csf_read_path[csf_segment_reads] = path;
+      csf_read_address[csf_segment_reads] = address_time;
+      csf_read_done[csf_segment_reads] = done_time;
+      csf_segment_reads++;
+    end
+  endtask
+
+  // A CFG write clears the bit before it completes, so a set that took effect by its address phase
+  // is gone. A set whose edge falls within the access, or whose word the restart may take under
+  // either configuration, may be read either way. The path is out of SYNC after the write.
+  task automatic csf_timed_write(input logic [15:0] address, input logic [31:0] value);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    int lane;
+    int path;
+    int last;
+    real address_time;
+    real done_time;
+    real effect;
+    lane = slice_lane(address);
+    path = slice_path(address);
+    ahb_transfer(1'b1, address, 3'd2, value, data, error, waits, address_time, done_time);
+    if (error)
+      fail($sformatf("ERROR on a CFG write of lane %0d path %0d", lane, path));
+    ahb_read(16'(address + 16'h20), data);
+    csf_writes++;
+    last = -1;
+    for (int index = 0; index < csf_count[lane][path]; index++)
+      if (csf_value[lane][path][index] && csf_sampled(csf_record[lane][path][index]))
+        last = index;
+    effect = last < 0 ? 0.0 : edge_time[record_cycle[csf_record[lane][path][last]] % LOG_CYCLES] + 4.0 * core_period;
+    if (trace || (last >= 0 && effect > address_time && effect <= done_time))
+      $display("CFG write of lane %0d path %0d from %0.3f to %0.3f ns, set edge at %0.3f ns: PSTATUS %08x", lane, path,
+               address_time, done_time, effect, data);
+    if (data[1:0] == 2'd2 || data[31:4] !== 28'd0)
+      fail($sformatf("PSTATUS of lane %0d path %0d reads %08x after a CFG write", lane, path, data));
+    if (last >= 0 && effect <= address_time && data[3])
+      fail($sformatf("PSTATUS[3] of lane %0d path %0d set after a CFG write that began %0.3f ns after the set", lane,
+                     path, address_time - effect));
+    if (last >= 0 && effect > address_time && effect <= done_time) begin
+      csf_write_meets++;
+      if (data[3])
+        csf_write_kept++;
+    end
+  endtask
+
+  task automatic run_csf();
+    real release_time;
+    logic [31:0] data;
+    csf_reads = 0;
+    csf_segment_reads = 0;
+    csf_writes = 0;
+    csf_write_meets = 0;
+    csf_write_kept = 0;
+    for (int kind = 0; kind < 2; kind++) begin
+      csf_close_seen[kind] = 0;
+      csf_close_missed[kind] = 0;
+    end
+    for (int segment = 0; segment <= 10; segment++) begin
+      if (segment == 10) begin
+        // every GFP path is set here: the access in the first hclk cycle after the release gets
+        // ERROR, and the first that completes reads the bit clear
+        assert_core_reset(10);
+        lane_junk = 1'b1;
+        repeat (20) @(posedge core_clk);
+        release_core_reset(1'b0, release_time, 16'h1000 + 4 * 'h10);
+        data = 32'h1;
+        while (data[0])
+          ahb_read(16'h0004, data);
+        check_read(16'h1000 + 4 * 'h10, 32'd0, 32'hFFFF_FFF8);
+        for (int lane = 0; lane < 4; lane++)
+          for (int path = 0; path < PATHS; path++)
+            check_read(16'(16'h1000 + 16'h400 * lane + 4 * ('h10 + path)), 32'd0, 32'hFFFF_FFF8);
+      end
+      fork
+        play_segment();
+        run_checks(TIMED | segment);
+      join
+      drain(segment);
+      for (int read = 0; read < csf_segment_reads; read++)
+        csf_close_reads(csf_read_lane[read], csf_read_path[read], csf_read_address[read], csf_read_done[read]);
+      csf_segment_reads = 0;
+      run_checks(segment);
+    end
+    $display("client signal fail: %0d timed reads; within a cycle after the change, %0d type header and %0d loss; within a cycle before the word, %0d and %0d",
+             csf_reads, csf_close_seen[0], csf_close_seen[1], csf_close_missed[0], csf_close_missed[1]);
+    $display("client signal fail: %0d CFG writes, %0d spanning the set edge, %0d of those left it set", csf_writes,
+             csf_write_meets, csf_write_kept);
+    if (csf_close_seen[0] == 0 || csf_close_seen[1] == 0 || csf_close_missed[0] == 0 || csf_close_missed[1] == 0)
+      fail("no timed read within a cycle of a bound of the client signal fail latency");
+    if (csf_write_meets == 0)
+      fail("no CFG write spanned a set edge");
+  endtask
+
   // MAIN
   string tests;                     // +test=NAME, or names separated by commas, each run in turn
 
@@ -2366,6 +2619,7 @@ module pgd_tb;
       "reset_sweep": run_reset_sweep();
       "long_pairs": run_generic(18);
       "restarts": run_paused(16);
+      "csf": run_csf();
       "region_fill": run_generic(16);
       "counter_rate": run_counter_rate();
       "counter_load": run_counter_load();
@@ -2400,6 +2654,8 @@ module pgd_tb;
       distance_seen[index] = 1'b0;
     for (int index = 0; index < 16; index++)
       read_distance_seen[index] = 1'b0;
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
     if (!$value$plusargs("test=%s", tests))
       tests = "workload";
     trace = $test$plusargs("trace");
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 8dca1f6..2bbce24 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -9,8 +9,9 @@ sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
 
 from pgd_model import (  # noqa: E402
     CFG_ENABLE, CFG_GFP, CFG_RESET, CFG_SCRAMBLE, CORE_HEADER_MASK, ESCAPE, Expected, FLAG,
-    GfpSender, LANES, LINE_BYTES, MAX_FRAME, PATHS, PosPath, PosSender, QUEUE_DEPTH, R_ABORT, R_FCS, R_OVERSIZE,
-    R_RUNT, REGION_BYTES, REGION_LINES, Receiver, SYNC, core_header, fcs32_bytes, lines_of, word_bytes,
+    GfpSender, LANES, LINE_BYTES, MAX_FRAME, PATHS, PosPath, PosSender, PSTATUS_CSF, PTI_MANAGEMENT, QUEUE_DEPTH,
+    R_ABORT, R_FCS, R_OVERSIZE, R_RUNT, REGION_BYTES, REGION_LINES, Receiver, SYNC, core_header, fcs32_bytes,
+    lines_of, word_bytes,
 )
 
 COMMAND = "python3 tests/cases/generate.py"
@@ -21,6 +22,10 @@ OP_READ, OP_WRITE, OP_DISCARD, OP_OUTCOUNT, OP_ERROR, OP_WAIT = 1, 2, 3, 4, 5, 6
 OP_WINDOW, OP_STEADY = 0x10, 0x11
 OP_RATE = 0x16
 
+# client signal fail timeline and accesses timed against it, run while the segment plays
+OP_CSF_BASE, OP_CSF_EVENT, OP_CSF_READ, OP_CSF_WRITE = 0x12, 0x13, 0x14, 0x15
+TIMED = 0x80                      # segment flag of the records run while the lanes play
+
 # one-line frames of each path in the burst whose output counters are only written
 STEADY_FRAMES = 12
 
@@ -1526,12 +1531,432 @@ def case_reset_held():
     case.check(OP_READ, 0x0004, 0x00000042)
     return case
 
+# CLIENT SIGNAL FAIL
+
+CSF_COMBOS = ((0x01, 0), (0x01, 1), (0x02, 0), (0x02, 1))
+CSF_IDLE_UPIS = (0x00, 0x03, 0x04, 0x80, 0xFE, 0xFF)
+CSF_GAP = 40                      # cycles after a timed event before the path's next one
+CSF_SWEEP = range(-6, 9)          # CFG write address phase, cycles after the set's last word
+CSF_LEAD = 16                     # idle cycles that open a timed segment, room for reads before its first event
+
+
+def pos_path(lane):
+    return (lane + 1) % PATHS
+
+
+def align_gfp(sender):
+    """Brings the path's bytes to a word boundary with a control frame, never a management frame."""
+    shift = (-len(sender.line)) % 4
+    if shift:
+        sender.control(shift)
+
+
+def shift_for(sender, ahead, offset):
+    """A control frame so that a byte ahead bytes on falls at offset of its word."""
+    shift = (offset - (len(sender.line) + ahead)) % 4
+    if shift:
+        sender.control(shift)
+
+
+def management(sender, upi, pfi=0, size=0, **options):
+    sender.frame(rand_bytes(size), pfi=pfi, pti=PTI_MANAGEMENT, upi=upi, **options)
+
+
+def gfp_bytes_in_pos(sender):
+    """A POS frame whose payload holds a GFP idle and a management frame with UPI 0x01."""
+    fake = GfpSender(scramble=False)
+    fake.idle()
+    management(fake, 0x01, size=4)
+    sender.frame(fake.line + rand_bytes(random.randint(4, 30)))
+
+
+class CsfCase(Case):
+    """Builds lanes word by word, so that the words of a path and the cycles between them are known."""
+
+    def __init__(self, name, seed):
+        super().__init__(name, seed)
+        self.filler = [deque() for _ in range(LANES)]
+        self.timed = []
+
+    def filler_word(self, lane):
+        if not self.filler[lane]:
+            sender = self.sender(lane, pos_path(lane))
+            for _ in range(3):
+                sender.frame(rand_bytes(random.randint(8, 40)))
+                gfp_bytes_in_pos(sender)
+            self.filler[lane].extend(self.words(lane, pos_path(lane)))
+        return (pos_path(lane), self.filler[lane].popleft())
+
+    def gfp_words(self, lane, path):
+        sender = self.sender(lane, path)
+        if len(sender.line) % 4:
+            raise ValueError("%s: lane %d path %d left off a word boundary" % (self.name, lane, path))
+        return self.words(lane, path)
+
+    def step(self, lane, path, mode, gap=CSF_GAP, others=0.5):
+        """Plays one path's pending words, alone in consecutive cycles or with a filler word after
+        each, with filler on the other lanes, then gap cycles of filler alone."""
+        words = self.gfp_words(lane, path)
+        slots = [[] for _ in range(LANES)]
+        for word in words:
+            slots[lane].append((path, word))
+            if mode == "mixed":
+                slots[lane].append(self.filler_word(lane))
+        length = len(slots[lane])
+        for cycle in range(gap):
+            slots[lane].append(self.filler_word(lane) if random.random() < others else None)
+        for other in range(LANES):
+            if other != lane:
+                slots[other] = [self.filler_word(other) if random.random() < others else None
+                                for _ in range(length + gap)]
+        start = len(self.records)
+        self.play(slots)
+        return start
+
+    def step_filler(self, cycles, others=0.5):
+        self.play([[self.filler_word(lane) if random.random() < others else None for _ in range(cycles)]
+                   for lane in range(LANES)])
+
+    def flush_filler(self):
+        slots = [list((pos_path(lane), word) for word in self.filler[lane]) for lane in range(LANES)]
+        for lane in range(LANES):
+            self.filler[lane].clear()
+        self.play(slots)
+
+    # timed accesses
+
+    def segment_anchor(self):
+        for index in range(len(self.records) - 1, -1, -1):
+            if self.records[index][0] == REC_SEGMENT:
+                return index + 1
+        return 0
+
+    def timed_check(self, op, address, value=0, anchor=0, offset=0):
+        if not 0 <= offset < 4096:
+            raise ValueError("%s: timed offset %d" % (self.name, offset))
+        self.checks.append((op, TIMED | self.segment, address, value & 0xFFFFFFFF, (anchor << 12) | offset))
+
+    def timeline(self, paths, base, reads=(), writes=()):
+        """The segment's events of the given paths, then reads and CFG writes at cycle offsets from events."""
+        anchor = self.segment_anchor()
+        cycles = self.record_cycles()
+        for lane, path in paths:
+            self.timed_check(OP_CSF_BASE, slice_address(lane, 0x10 + path), int(base[(lane, path)]))
+        for lane, path, end, value, delay in self.model.csf_log:
+            if (lane, path) in paths and end >= anchor:
+                self.checks.append((OP_CSF_EVENT, TIMED | self.segment, slice_address(lane, 0x10 + path), end,
+                                    int(value) | delay << 8))
+        accesses = [(cycles[end] - cycles[anchor] + offset, OP_CSF_READ, slice_address(lane, 0x10 + path), 0)
+                    for lane, path, end, offset in reads]
+        accesses += [(cycles[end] - cycles[anchor] + offset, OP_CSF_WRITE, slice_address(lane, 0x08 + path), value)
+                     for lane, path, end, offset, value in writes]
+        for offset, op, address, value in sorted(accesses):
+            self.timed_check(op, address, value, anchor, offset)
+
+    def status_checks(self):
+        for lane in range(LANES):
+            for path in range(PATHS):
+                if self.model.cfg[lane][path] & CFG_ENABLE:
+                    self.status_check(lane, path)
+
+    def status_check(self, lane, path):
+        cfg = self.model.cfg[lane][path]
+        mask = (0x3 if cfg & CFG_GFP else 0x4) | PSTATUS_CSF | 0xFFFF0000
+        self.check(OP_READ, slice_address(lane, 0x10 + path), self.model.status(lane, path), mask)
+
+    def csf(self, lane, path):
+        return bool(self.model.status(lane, path) & PSTATUS_CSF)
+
+
+def csf_events(case, start, value):
+    return [(lane, path, end) for lane, path, end, new, _ in case.model.csf_log if end >= start and new == value]
+
+
+def case_csf():
+    case = CsfCase("csf", 29)
+    gfp = [(lane, path) for lane in range(LANES) for path in range(PATHS) if path != pos_path(lane)]
+    for lane, path in gfp:
+        case.write_cfg(lane, path, GFP_SCRAMBLED if (lane + path) % 2 else GFP_PLAIN)
+    for lane in range(LANES):
+        case.write_cfg(lane, pos_path(lane), POS_PLAIN if lane % 2 else POS_SCRAMBLED)
+    case.settle()
+    case.next_segment()
+
+    # delineation on every GFP path and POS frames that carry GFP headers
+    for lane, path in gfp:
+        sender = case.sender(lane, path)
+        sender.raw(rand_bytes(4 * lane + path))
+        sender.idle()
+        sender.idle()
+        sender.frame(rand_bytes(20))
+        align_gfp(sender)
+    for lane in range(LANES):
+        sender = case.sender(lane, pos_path(lane))
+        sender.flags(2)
+        for _ in range(4):
+            gfp_bytes_in_pos(sender)
+    case.lane_traffic(valid=0.7)
+    case.idle(40)
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # a set on each GFP path in turn, each setting UPI with PFI 0 and 1, the type header ending at
+    # every offset, alone or with a filler word after each of its words
+    base = {key: case.csf(*key) for key in gfp}
+    case.idle(CSF_LEAD)
+    start = len(case.records)
+    modes = []
+    for index, (lane, path) in enumerate(gfp):
+        upi, pfi = CSF_COMBOS[index % 4]
+        offset = (index + index // 4) % 4
+        mode = "alone" if index % 3 == 0 else "mixed"
+        sender = case.sender(lane, path)
+        shift_for(sender, 7, offset)
+        management(sender, upi, pfi, size=(-(len(sender.line) + 8)) % 4 + 4 * random.randint(0, 3))
+        case.step(lane, path, mode)
+        modes.append((offset, mode))
+    case.flush_filler()
+    sets = csf_events(case, start, True)
+    if len(sets) != len(gfp) or not all(case.csf(*key) for key in gfp):
+        raise ValueError("csf: %d sets of %d paths" % (len(sets), len(gfp)))
+    reads = []
+    for number, (lane, path, end) in enumerate(sets):
+        reads.append((lane, path, end, 3 if number % 3 == 2 else 4))
+        reads.append((lane, path, end, -12 - number % 2))
+    case.timeline(gfp, base, reads)
+    case.idle(40)
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # frames that leave a set bit set, on every GFP path together
+    for lane, path in gfp:
+        sender = case.sender(lane, path)
+        for pick in random.sample(range(9), 9):
+            if pick == 0:
+                sender.frame(rand_bytes(12), bad_thec=True)
+            elif pick == 1:
+                sender.frame(rand_bytes(12), exi=random.randint(1, 15))
+            elif pick == 2:
+                sender.frame(rand_bytes(12), pti=random.choice((1, 2, 3, 5, 6, 7)))
+            elif pick == 3:
+                sender.control(random.randint(1, 3))
+            elif pick == 4:
+                sender.idle(flip=(random.randrange(32),))
+            elif pick == 5:
+                management(sender, random.choice(CSF_IDLE_UPIS), size=random.randint(0, 12))
+            elif pick == 6:
+                management(sender, random.choice((1, 2)), pfi=1, size=random.randint(0, 12))
+            elif pick == 7:
+                sender.frame(rand_bytes(12), bad_thec=True, pti=PTI_MANAGEMENT, upi=0x00)
+            else:
+                sender.idle()
+        align_gfp(sender)
+    case.lane_traffic(valid=0.8)
+    case.idle(40)
+    if not all(case.csf(*key) for key in gfp):
+        raise ValueError("csf: a bit was cleared by a frame that must leave it")
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # clears by client data type headers, good, failing the pFCS and runt, at every offset
+    base = {key: case.csf(*key) for key in gfp}
+    case.idle(CSF_LEAD)
+    start = len(case.records)
+    for index, (lane, path) in enumerate(gfp):
+        offset = (index + 2 * (index // 4)) % 4
+        mode = "mixed" if index % 3 == 0 else "alone"
+        sender = case.sender(lane, path)
+        shift_for(sender, 7, offset)
+        kind = index % 3
+        pfi = 1 if kind else index % 2
+        client = [] if kind == 2 else rand_bytes(random.randint(5, 30))
+        sender.frame(client, pfi=pfi, bad_pfcs=kind == 1)
+        align_gfp(sender)
+        case.step(lane, path, mode)
+        modes.append((offset, mode))
+    case.flush_filler()
+    clears = csf_events(case, start, False)
+    if len(clears) != len(gfp) or any(case.csf(*key) for key in gfp):
+        raise ValueError("csf: %d clears of %d paths" % (len(clears), len(gfp)))
+    if {(offset, mode) for offset in range(4) for mode in ("alone", "mixed")} - set(modes):
+        raise ValueError("csf: type header offsets and modes %s" % sorted(set(modes)))
+    reads = []
+    for number, (lane, path, end) in enumerate(clears):
+        reads.append((lane, path, end, 3 if number % 3 == 0 else 4))
+        reads.append((lane, path, end, -12 - (number + 1) % 2))
+    case.timeline(gfp, base, reads)
+    case.idle(40)
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # frames that leave a clear bit clear: other UPIs, bad tHEC, EXI other than 0
+    for lane, path in gfp:
+        sender = case.sender(lane, path)
+        upis = list(CSF_IDLE_UPIS)
+        random.shuffle(upis)
+        for upi in upis:
+            management(sender, upi, pfi=random.randint(0, 1), size=random.randint(0, 12))
+        management(sender, 0x01, bad_thec=True, size=4)
+        management(sender, 0x02, pfi=1, bad_thec=True, size=4)
+        management(sender, 0x01, exi=random.randint(1, 15), size=4)
+        management(sender, 0x02, pfi=1, exi=random.randint(1, 15), size=4)
+        align_gfp(sender)
+    case.lane_traffic(valid=0.8)
+    case.idle(40)
+    if any(case.csf(*key) for key in gfp):
+        raise ValueError("csf: a bit was set by a frame that must leave it")
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # set everywhere, then a loss of sync on each path in turn, each hunt finding a management
+    # frame with UPI 0x01 whose payload area is skipped
+    base = {key: case.csf(*key) for key in gfp}
+    for lane, path in gfp:
+        sender = case.sender(lane, path)
+        management(sender, random.choice((1, 2)), size=(-(len(sender.line) + 8)) % 4)
+    case.lane_traffic(valid=0.8)
+    case.idle(CSF_GAP)
+    start = len(case.records)
+    for index, (lane, path) in enumerate(gfp):
+        sender = case.sender(lane, path)
+        sender.header(random.randint(20, 60), flip=random.sample(range(32), 2))
+        sender.raw(rand_bytes(4 - len(sender.line) % 4))
+        management(sender, 0x01, size=(-(len(sender.line) + 8)) % 4)
+        sender.idle()
+        sender.idle()
+        case.step(lane, path, "alone" if index % 2 else "mixed")
+    case.flush_filler()
+    losses = csf_events(case, start, False)
+    if len(losses) != len(gfp) or any(case.csf(*key) for key in gfp) or any(
+            case.model.status(*key) & 3 != SYNC for key in gfp):
+        raise ValueError("csf: losses %s" % losses)
+    reads = []
+    for number, (lane, path, end) in enumerate(losses):
+        reads.append((lane, path, end, 2 if number % 3 == 2 else 3))
+        reads.append((lane, path, end, -12 - number % 2))
+    case.timeline(gfp, base, reads)
+    case.idle(40)
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # set and cleared at one edge: the failing core header in the path's very next word, at every
+    # offset, and twice with a filler word between, which clears a cycle after the set, while the
+    # other paths are set for the CFG writes below
+    lost = gfp[::2]
+    for lane, path in gfp[1::2]:
+        sender = case.sender(lane, path)
+        management(sender, 0x02, size=(-(len(sender.line) + 8)) % 4)
+    case.lane_traffic(valid=0.8)
+    case.idle(CSF_GAP)
+    for index, (lane, path) in enumerate(lost):
+        sender = case.sender(lane, path)
+        offset = index % 4
+        shift_for(sender, 7, offset)
+        management(sender, 0x02 if index % 2 else 0x01)
+        sender.header(random.randint(20, 60), flip=random.sample(range(32), 2))
+        case_words_hunt(sender)
+        case.step(lane, path, "alone" if index < 4 else "mixed")
+    case.flush_filler()
+    cycles = case.record_cycles()
+    distances = []
+    for key in lost:
+        events = [(end, value) for lane, path, end, value, _ in case.model.csf_log if (lane, path) == key]
+        (set_end, set_value), (loss_end, loss_value) = events[-2:]
+        distances.append(cycles[loss_end] - cycles[set_end])
+        if not set_value or loss_value or case.csf(*key):
+            raise ValueError("csf: a set met by a loss on lane %d path %d" % key)
+    if distances[:4] != [1] * 4 or min(distances[4:]) < 2:
+        raise ValueError("csf: loss one cycle after its set %s" % distances)
+    case.idle(40)
+    case.status_checks()
+    case.expect_counters()
+    # CFG writes clear the bit of half the paths still set, and the first read after each sees it
+    for lane, path in gfp[1::2][:3]:
+        case.write_cfg(lane, path, case.model.cfg[lane][path])
+        case.status_check(lane, path)
+    case.next_segment()
+
+    # CFG writes swept across the set edge of a management frame that is the path's last word
+    # A write that meets the path's last words may restart it before them, so the steps carry no
+    # frame that a restart could abort.
+    lane, path = gfp[4]
+    base = {(lane, path): case.csf(lane, path)}
+    case.idle(CSF_LEAD)
+    writes = []
+    for offset in CSF_SWEEP:
+        sender = case.sender(lane, path)
+        sender.idle()
+        sender.idle()
+        management(sender, 0x01)
+        case.step(lane, path, "alone", gap=4)
+        end = case.model.csf_log[-1][2]
+        case.model.write_cfg(lane, path, case.model.cfg[lane][path], len(case.records) - 1)
+        case.senders.pop((lane, path))
+        writes.append((lane, path, end, offset, case.model.cfg[lane][path]))
+        case.step_filler(60)
+    case.flush_filler()
+    case.timeline([(lane, path)], base, writes=writes)
+    case.idle(40)
+    case.write_cfg(lane, path, case.model.cfg[lane][path])
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # set bits on every GFP path before the core reset
+    for lane, path in gfp:
+        sender = case.sender(lane, path)
+        if case.model.status(lane, path) & 3 != SYNC:
+            sender.idle()
+            sender.idle()
+        management(sender, random.choice((1, 2)), size=(-(len(sender.line) + 8)) % 4)
+    case.lane_traffic(valid=0.8)
+    case.idle(40)
+    if not all(case.csf(*key) for key in gfp):
+        raise ValueError("csf: not every bit set before the core reset")
+    case.status_checks()
+    case.expect_counters()
+    case.next_segment()
+
+    # after the core reset every path is POS again, and GFP paths must sync before any set
+    case.model.core_reset()
+    logged = len(case.model.csf_log)
+    case.senders = {}
+    case.filler = [deque() for _ in range(LANES)]
+    for lane in range(LANES):
+        for path in range(PATHS):
+            sender = case.sender(lane, path)
+            sender.flags()
+            gfp_bytes_in_pos(sender)
+            sender.frame(rand_bytes(20))
+    case.lane_traffic(valid=0.7)
+    case.idle(40)
+    case.status_checks()
+    case.expect_counters(everything=True)
+    case.check_flow(0.9)
+    if case.model.csf_log[logged:] or any(case.model.status(lane, path) & PSTATUS_CSF
+                                        for lane in range(LANES) for path in range(PATHS)):
+        raise ValueError("csf: a bit set after the core reset")
+    return case
+
+
+def case_words_hunt(sender):
+    """Hunting material up to a word boundary, then two idles to regain SYNC."""
+    sender.raw(rand_bytes(4 + (-len(sender.line)) % 4))
+    sender.idle()
+    sender.idle()
+
 
 BUILDERS = [case_workload, case_pos, case_gfp, case_commit, case_cutthrough, case_counters,
             case_core_reset, case_fabric_reset, case_queue, case_regs, case_stall,
             case_release, case_fairness, case_reset_sweep, case_long_frames, case_reset_short,
             case_long_pairs, case_restarts, case_region_fill, case_counter_rate, case_counter_load,
-            case_reset_held]
+            case_reset_held, case_csf]
 
 if __name__ == "__main__":
     wanted = sys.argv[1:]
