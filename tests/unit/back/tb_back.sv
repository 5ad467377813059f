// Unit testbench of the slice back end: hunt words in, line stream and discard events checked.
module tb_back;
  import pgd_pkg::*;

  localparam int REGION_BYTES = REGION * 16;
  localparam int FRONT_LATENCY = 4;
  localparam int COMMIT_BOUND = 9;
  localparam int EVENT_DELAY = 4;                    // edges from a hunt word to its discard event

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  hunt_word_t       hunt_word;
  logic [PATHS-1:0] cfg_restart;
  logic             line_valid;
  logic [127:0]     line_data;
  logic [2:0]       line_path;
  logic             line_sop;
  logic             line_eop;
  logic [4:0]       line_bytes;
  logic             line_error;
  logic             line_credit;
  logic             ev0_valid;
  logic [2:0]       ev0_path;
  reason_t          ev0_reason;
  logic             ev1_valid;
  logic [2:0]       ev1_path;
  reason_t          ev1_reason;

  pgd_back dut (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .hunt_word   (hunt_word),
    .cfg_restart (cfg_restart),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_path   (line_path),
    .line_sop    (line_sop),
    .line_eop    (line_eop),
    .line_bytes  (line_bytes),
    .line_error  (line_error),
    .line_credit (line_credit),
    .ev0_valid   (ev0_valid),
    .ev0_path    (ev0_path),
    .ev0_reason  (ev0_reason),
    .ev1_valid   (ev1_valid),
    .ev1_path    (ev1_path),
    .ev1_reason  (ev1_reason)
  );

  // REFERENCE CRCS
  // Written bit by bit from the two standards, apart from the design's byte-wide trees.
  function automatic logic [31:0] crc_reflected(ref byte unsigned bytes[$], input int count);
    logic [31:0] r;
    r = '1;
    for (int i = 0; i < count; i++) begin
      r = r ^ {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++) begin
        r = r[0] ? (r >> 1) ^ 32'hEDB8_8320 : r >> 1;
      end
    end
    return r;
  endfunction

  function automatic logic [31:0] crc_msb_first(ref byte unsigned bytes[$], input int count);
    logic [31:0] r;
    r = '1;
    for (int i = 0; i < count; i++) begin
      r = r ^ {bytes[i], 24'd0};
      for (int b = 0; b < 8; b++) begin
        r = r[31] ? (r << 1) ^ 32'h04C1_1DB7 : r << 1;
      end
    end
    return r;
  endfunction

  // FRAMES
  class Frame;
    int              path;
    int              seq;
    bit              gfp;
    bit              has_fcs;
    bit              fcs_good;
    close_t          kind;
    byte unsigned    data[$];                        // bytes handed to the back end, FCS included
    int              restart_after;                  // restart the path after so many bytes, or -1
    int              sent;                           // bytes handed over so far
    int              end_cycle;                      // cycle of the close word or restart
    bit              restarted;
  endclass

  Frame pending  [PATHS][$];
  Frame expected [PATHS][$];
  int   seq_next [PATHS];

  function automatic Frame make_frame(int path, int length, bit gfp, bit has_fcs, bit fcs_good, close_t kind);
    Frame f;
    int payload;
    logic [31:0] fcs;
    f = new();
    f.path = path;
    f.seq = seq_next[path];
    seq_next[path] = seq_next[path] + 1;
    f.gfp = gfp;
    f.has_fcs = has_fcs;
    f.fcs_good = fcs_good;
    f.kind = kind;
    f.restart_after = -1;
    f.sent = 0;
    f.end_cycle = -1;
    f.restarted = 0;
    payload = (has_fcs && length >= 4) ? length - 4 : length;
    for (int i = 0; i < payload; i++) begin
      if (i == 0) begin
        f.data.push_back(8'(path));
      end else if (i == 1) begin
        f.data.push_back(8'(f.seq >> 8));
      end else if (i == 2) begin
        f.data.push_back(8'(f.seq));
      end else begin
        f.data.push_back(8'($urandom));
      end
    end
    if (has_fcs && length >= 4) begin
      if (gfp) begin
        fcs = ~crc_msb_first(f.data, payload);
        if (!fcs_good) begin
          fcs = fcs ^ 32'h0000_0100;
        end
        f.data.push_back(fcs[31:24]);
        f.data.push_back(fcs[23:16]);
        f.data.push_back(fcs[15:8]);
        f.data.push_back(fcs[7:0]);
      end else begin
        fcs = ~crc_reflected(f.data, payload);
        if (!fcs_good) begin
          fcs = fcs ^ 32'h0001_0000;
        end
        f.data.push_back(fcs[7:0]);
        f.data.push_back(fcs[15:8]);
        f.data.push_back(fcs[23:16]);
        f.data.push_back(fcs[31:24]);
      end
    end
    return f;
  endfunction

  function automatic void queue_frame(Frame f);
    pending[f.path].push_back(f);
  endfunction

  function automatic void add(int path, int length, bit gfp, bit has_fcs, bit fcs_good, close_t kind);
    queue_frame(make_frame(path, length, gfp, has_fcs, fcs_good, kind));
  endfunction

  // WORD SOURCE
  // Each path's frames are cut into hunt words. Slots that the hunt would drop (flags,
  // escapes, headers) carry keep = 0, a frame ends at its flag slot, and a POS frame
  // may start behind the flag in the same word.
  Frame current [PATHS];
  int   gap_percent = 0;
  bit   shared_flags = 1;
  int   failures = 0;
  int   test_failures = 0;

  function automatic bit path_has_work(int p);
    return current[p] != null || pending[p].size() != 0;
  endfunction

  function automatic hunt_word_t build_word(int p);
    hunt_word_t w;
    bit closed;
    Frame first;
    int first_sent;
    w = '0;
    w.valid = 1'b1;
    w.path = 3'(p);
    closed = 1'b0;
    if (current[p] == null && pending[p].size() != 0) begin
      current[p] = pending[p].pop_front();
    end
    first = current[p];
    first_sent = first != null ? first.sent : 0;
    for (int slot = 0; slot < 4; slot++) begin
      Frame f;
      f = current[p];
      if (f == null) begin
        continue;
      end
      if (!closed && f.sent < f.data.size()) begin
        if (f.restart_after >= 0 && f.sent >= f.restart_after) begin
          continue;
        end
        if (32'($urandom_range(99)) < gap_percent) begin
          continue;
        end
        w.data[31 - 8 * slot -: 8] = f.data[f.sent];
        w.keep[3 - slot] = 1'b1;
        w.tail[3 - slot] = 1'b0;
        f.sent = f.sent + 1;
      end else if (!closed) begin
        if (32'($urandom_range(99)) < gap_percent) begin
          continue;
        end
        w.close = 1'b1;
        w.kind = f.kind;
        w.has_fcs = f.has_fcs;
        w.gfp = f.gfp;
        for (int s = 0; s < slot; s++) begin
          w.tail[3 - s] = w.keep[3 - s];
        end
        f.end_cycle = cycle;
        expected[p].push_back(f);
        closed = 1'b1;
        current[p] = null;
        if (!f.gfp && shared_flags && pending[p].size() != 0) begin
          current[p] = pending[p].pop_front();
        end
      end else if (f.sent + 1 < f.data.size() && f.restart_after < 0) begin
        w.data[31 - 8 * slot -: 8] = f.data[f.sent];
        w.keep[3 - slot] = 1'b1;
        f.sent = f.sent + 1;
      end
    end
    if (!closed && current[p] != null) begin
      w.gfp = current[p].gfp;
    end
    // The word that takes the open frame past its region is marked, as stage 4 marks it.
    w.past_region = first != null && first_sent <= REGION_BYTES && first.sent > REGION_BYTES;
    return w;
  endfunction

  // A frame with a restart point is cut there by a restart pulse once its bytes up to the point
  // have been handed over; the hunt would send none of its later bytes.
  function automatic int restart_due();
    for (int p = 0; p < PATHS; p++) begin
      if (current[p] != null) begin
        if (current[p].restart_after >= 0 && current[p].sent >= current[p].restart_after) begin
          return p;
        end
      end
    end
    return -1;
  endfunction

  // SCHEDULER
  typedef enum {ROUND_ROBIN, RANDOM_PATH, ONE_PATH} schedule_t;
  schedule_t schedule = ROUND_ROBIN;
  bit        restart_with_word = 1'b0;
  logic [PATHS-1:0] extra_restart = '0;
  int        idle_percent = 0;
  int        turn = 0;
  bit        source_on = 1'b1;
  bit        hold_idle = 1'b0;

  // With hold_idle an idle cycle keeps the last word's fields and clears only its valid bit, as
  // the hunt stage's gated register does.
  always @(posedge clk) begin
    if (hold_idle) begin
      hunt_word.valid <= 1'b0;
    end else begin
      hunt_word <= '0;
    end
    cfg_restart <= extra_restart;
    extra_restart = '0;
    if (rst_n && source_on) begin
      int due;
      due = restart_due();
      if (due >= 0 && !restart_with_word) begin
        current[due].end_cycle = cycle;
        current[due].restarted = 1'b1;
        expected[due].push_back(current[due]);
        current[due] = null;
        cfg_restart <= PATHS'(1) << due;
      end else if (32'($urandom_range(99)) >= idle_percent) begin
        int p;
        p = -1;
        if (schedule == ROUND_ROBIN) begin
          p = turn;
          turn = (turn + 1) % PATHS;
          if (!path_has_work(p)) begin
            p = -1;
          end
        end else begin
          for (int tries = 0; tries < 8 && p < 0; tries++) begin
            int c;
            c = (schedule == ONE_PATH) ? turn : $urandom_range(PATHS - 1);
            if (path_has_work(c)) begin
              p = c;
            end
          end
        end
        if (p >= 0) begin
          hunt_word <= build_word(p);
          if (restart_with_word && current[p] != null) begin
            if (current[p].restart_after >= 0 && current[p].sent >= current[p].restart_after) begin
              current[p].end_cycle = cycle;
              current[p].restarted = 1'b1;
              expected[p].push_back(current[p]);
              current[p] = null;
              cfg_restart <= PATHS'(1) << p;
            end
          end
        end
      end
    end
  end

  // TOP SIDE OF THE LINE STREAM
  int fifo_level = 0;
  int pop_percent = 100;
  bit stall = 1'b0;

  always @(posedge clk) begin
    int level;
    level = fifo_level + (line_valid ? 1 : 0);
    line_credit <= 1'b0;
    if (rst_n) begin
      if (level > CREDITS) begin
        $display("FAIL cycle %0d: line sent without a credit", cycle);
        failures++;
      end
      if (!stall && level > 0 && 32'($urandom_range(99)) < pop_percent) begin
        level = level - 1;
        line_credit <= 1'b1;
      end
    end
    fifo_level <= level;
  end

  // LINE CHECKS
  class Delivery;
    byte unsigned data[$];
    bit           error;
  endclass

  Delivery      delivered [PATHS][$];
  byte unsigned assembling [PATHS][$];
  bit           in_frame [PATHS];
  int           burst_length = 0;
  int           burst_path = 0;
  int           lines_seen = 0;

  always @(posedge clk) begin
    if (rst_n && line_valid) begin
      int p;
      p = int'(line_path);
      lines_seen++;
      if (p >= PATHS) begin
        $display("FAIL cycle %0d: line path %0d", cycle, p);
        failures++;
        p = 0;
      end
      if (line_bytes == 5'd0 || line_bytes > 5'd16 || (!line_eop && line_bytes != 5'd16)) begin
        $display("FAIL cycle %0d: path %0d line of %0d bytes, eop %0b", cycle, p, line_bytes, line_eop);
        failures++;
      end
      if (line_error && !line_eop) begin
        $display("FAIL cycle %0d: error flag off the EOP line", cycle);
        failures++;
      end
      if (line_sop != !in_frame[p]) begin
        $display("FAIL cycle %0d: path %0d sop %0b in frame %0b", cycle, p, line_sop, in_frame[p]);
        failures++;
      end
      if (burst_length != 0 && p != burst_path) begin
        $display("FAIL cycle %0d: burst of path %0d broken by path %0d", cycle, burst_path, p);
        failures++;
      end
      burst_path = p;
      burst_length = (line_eop || burst_length == BURST - 1) ? 0 : burst_length + 1;
      in_frame[p] = !line_eop;
      for (int i = 0; i < int'(line_bytes) && i < 16; i++) begin
        assembling[p].push_back(line_data[127 - 8 * i -: 8]);
      end
      if (line_eop) begin
        Delivery d;
        d = new();
        d.data = assembling[p];
        d.error = line_error;
        delivered[p].push_back(d);
        assembling[p].delete();
      end
    end
  end

  // DISCARD EVENTS
  typedef struct {
    reason_t reason;
    int      cycle;
  } event_t;

  event_t events [PATHS][$];

  always @(posedge clk) begin
    if (rst_n && ev0_valid) begin
      events[ev0_path].push_back('{ev0_reason, cycle});
    end
    if (rst_n && ev1_valid) begin
      if (ev1_reason != R_ABORT) begin
        $display("FAIL cycle %0d: restart event with reason %s", cycle, ev1_reason.name());
        failures++;
      end
      events[ev1_path].push_back('{ev1_reason, cycle});
    end
  end

  // COMMIT LATENCY
  // Every close that commits must push its descriptor within the bound, counted from the edge
  // that takes its hunt word, with one more edge for the last stripe to reach the SRAM.
  int close_cycles [PATHS][$];
  int worst_commit = 0;

  always @(posedge clk) begin
    if (rst_n && hunt_word.valid && hunt_word.close) begin
      close_cycles[hunt_word.path].push_back(cycle);
    end
    if (rst_n && dut.u_fbm.in_valid && dut.u_fbm.in_close) begin
      int p;
      int latency;
      p = int'(dut.u_fbm.in_path);
      if (close_cycles[p].size() == 0) begin
        $display("FAIL cycle %0d: close settled on path %0d without a hunt word", cycle, p);
        failures++;
      end else begin
        latency = cycle - close_cycles[p].pop_front();
        if (dut.u_fbm.push[p]) begin
          worst_commit = latency > worst_commit ? latency : worst_commit;
        end
        if (FRONT_LATENCY + latency + 1 > COMMIT_BOUND) begin
          $display("FAIL cycle %0d: path %0d committed %0d edges after its hunt word", cycle, p, latency);
          failures++;
        end
      end
    end
  end

  // PORT SEPARATION
  always @(posedge clk) begin
    if (rst_n && dut.u_fbm.ram_read) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.u_fbm.ram_write[k] && dut.u_fbm.ram_write_addr[k] == dut.u_fbm.ram_read_addr) begin
          $display("FAIL cycle %0d: SRAM %0d read and written at line %0d", cycle, k, dut.u_fbm.ram_read_addr);
          failures++;
        end
      end
    end
  end

  // RECONCILIATION
  // Frames of a path are taken in order. A delivery belongs to a frame when it starts with
  // the frame's tag bytes, and an event belongs to it when it comes no later than the frame's
  // close plus the event delay. The outcome must be one that the specification allows.
  int count_delivered;
  int count_full_through;
  int count_reason [REASONS];
  bit allow_region;
  bit allow_queue;
  bit allow_truncate;

  function automatic bit tag_match(Delivery d, Frame f);
    if (d.data.size() < 3) begin
      return 1'b0;
    end
    return d.data[0] == 8'(f.path) && d.data[1] == 8'(f.seq >> 8) && d.data[2] == 8'(f.seq);
  endfunction

  function automatic bit prefix_match(Delivery d, Frame f, int length);
    if (d.data.size() != length || length > f.data.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < length; i++) begin
      if (d.data[i] != f.data[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void fail_frame(Frame f, string why);
    $display("FAIL path %0d frame %0d (%0d bytes, kind %s, fcs %0b/%0b, restart %0b): %s",
             f.path, f.seq, f.data.size(), f.kind.name(), f.has_fcs, f.fcs_good, f.restarted, why);
    failures++;
  endfunction

  function automatic void reconcile();
    for (int p = 0; p < PATHS; p++) begin
      int di;
      int ei;
      di = 0;
      ei = 0;
      foreach (expected[p][n]) begin
        Frame    f;
        Delivery d;
        bit      has_event;
        reason_t reason;
        int      stored;
        int      nominal;
        bit      through;
        f = expected[p][n];
        d = null;
        has_event = 1'b0;
        reason = R_FCS;
        if (di < delivered[p].size() && tag_match(delivered[p][di], f)) begin
          d = delivered[p][di];
          di++;
        end
        if (ei < events[p].size() && events[p][ei].cycle <= f.end_cycle + EVENT_DELAY) begin
          has_event = 1'b1;
          reason = events[p][ei].reason;
          ei++;
        end
        stored = f.restarted ? f.sent : f.data.size();
        through = stored > REGION_BYTES;
        nominal = (f.kind == CLOSE_END && f.has_fcs && !f.restarted) ? stored - 4 : stored;
        if (has_event && reason == R_REGION) begin
          if (!allow_region || d != null) begin
            fail_frame(f, "unexpected REGION discard");
          end
          count_reason[R_REGION]++;
          continue;
        end
        if (has_event && reason == R_QUEUE) begin
          if (!allow_queue || d != null || through) begin
            fail_frame(f, "unexpected QUEUE discard");
          end
          count_reason[R_QUEUE]++;
          continue;
        end
        if (has_event && reason == R_TRUNCATED) begin
          if (!allow_truncate || !through || d == null) begin
            fail_frame(f, "unexpected truncation");
          end else if (!d.error || d.data.size() % 16 != 0 || d.data.size() < REGION_BYTES
                       || !prefix_match(d, f, d.data.size())) begin
            fail_frame(f, $sformatf("truncated to %0d bytes, error %0b", d.data.size(), d.error));
          end
          count_reason[R_TRUNCATED]++;
          continue;
        end
        if (!through) begin
          reason_t want;
          bit      want_event;
          want_event = 1'b1;
          want = R_ABORT;
          if (f.restarted) begin
            want = R_ABORT;
          end else if (f.kind == CLOSE_ABORT) begin
            want = R_ABORT;
          end else if (f.kind == CLOSE_RUNT || nominal <= 0) begin
            want = R_RUNT;
          end else if (f.kind == CLOSE_OVERSIZE) begin
            want = R_OVERSIZE;
          end else if (f.has_fcs && !f.fcs_good) begin
            want = R_FCS;
          end else begin
            want_event = 1'b0;
          end
          if (want_event) begin
            if (!has_event || reason != want || d != null) begin
              fail_frame(f, $sformatf("expected discard %s, event %0b %s, delivered %0b", want.name(), has_event, reason.name(), d != null));
            end else begin
              count_reason[want]++;
            end
          end else begin
            if (has_event || d == null) begin
              fail_frame(f, $sformatf("expected delivery, event %0b %s, delivered %0b", has_event, reason.name(), d != null));
            end else if (d.error || !prefix_match(d, f, nominal)) begin
              fail_frame(f, $sformatf("delivered %0d bytes, error %0b, expected %0d", d.data.size(), d.error, nominal));
            end else begin
              count_delivered++;
            end
          end
        end else begin
          reason_t want;
          bit      want_event;
          int      length;
          want_event = 1'b1;
          want = R_ABORT;
          length = nominal;
          if (f.restarted) begin
            length = 0;
            if (d != null) begin
              length = d.data.size();
            end
          end else if (f.kind == CLOSE_ABORT) begin
            want = R_ABORT;
          end else if (f.kind == CLOSE_OVERSIZE) begin
            want = R_OVERSIZE;
          end else if (f.has_fcs && !f.fcs_good) begin
            want = R_FCS;
          end else begin
            want_event = 1'b0;
          end
          if (d == null) begin
            fail_frame(f, "cut-through frame not delivered");
          end else if (!d.error) begin
            fail_frame(f, "cut-through frame delivered without the error flag");
          end else if (want_event != has_event || (has_event && reason != want)) begin
            fail_frame(f, $sformatf("cut-through event %0b %s, expected %0b %s", has_event, reason.name(), want_event, want.name()));
          end else if (f.restarted && (length % 4 != 0 || length < REGION_BYTES)) begin
            fail_frame(f, $sformatf("restarted cut-through frame delivered %0d bytes", length));
          end else if (!prefix_match(d, f, length)) begin
            fail_frame(f, $sformatf("cut-through frame delivered %0d bytes, expected %0d", d.data.size(), length));
          end else begin
            count_full_through++;
            count_delivered++;
            if (want_event) begin
              count_reason[want]++;
            end
          end
        end
      end
      if (di != delivered[p].size()) begin
        $display("FAIL path %0d: %0d deliveries left over", p, delivered[p].size() - di);
        failures++;
      end
      if (ei != events[p].size()) begin
        $display("FAIL path %0d: %0d events left over, first %s at cycle %0d", p, events[p].size() - ei,
                 events[p][ei].reason.name(), events[p][ei].cycle);
        failures++;
      end
      if (in_frame[p]) begin
        $display("FAIL path %0d: a frame is still open on the line stream", p);
        failures++;
      end
    end
  endfunction

  // TEST CONTROL
  int passed = 0;
  int failed = 0;

  task automatic start_test();
    rst_n = 1'b0;
    source_on = 1'b1;
    for (int p = 0; p < PATHS; p++) begin
      pending[p].delete();
      expected[p].delete();
      delivered[p].delete();
      events[p].delete();
      assembling[p].delete();
      close_cycles[p].delete();
      current[p] = null;
      in_frame[p] = 1'b0;
      seq_next[p] = 0;
    end
    burst_length = 0;
    failures = 0;
    count_delivered = 0;
    count_full_through = 0;
    for (int r = 0; r < REASONS; r++) begin
      count_reason[r] = 0;
    end
    gap_percent = 0;
    shared_flags = 1'b1;
    schedule = ROUND_ROBIN;
    idle_percent = 0;
    hold_idle = 1'b0;
    pop_percent = 100;
    stall = 1'b0;
    allow_region = 1'b0;
    allow_queue = 1'b0;
    allow_truncate = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  function automatic bit source_idle();
    for (int p = 0; p < PATHS; p++) begin
      if (path_has_work(p)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 64; i++) begin
      @(posedge clk);
      quiet = (source_idle() && !line_valid && fifo_level == 0) ? quiet + 1 : 0;
    end
    if (quiet < 64) begin
      $display("FAIL: the stream did not drain in %0d cycles", limit);
      failures++;
    end
  endtask

  task automatic wait_source(int limit);
    for (int i = 0; i < limit && !source_idle(); i++) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic finish_test(string name);
    reconcile();
    report(name);
  endtask

  task automatic report(string name);
    $display("%s %s: delivered %0d (%0d cut through), FCS %0d ABORT %0d RUNT %0d REGION %0d QUEUE %0d TRUNCATED %0d OVERSIZE %0d, worst commit %0d edges",
             failures == 0 ? "PASS" : "FAIL", name, count_delivered, count_full_through,
             count_reason[R_FCS], count_reason[R_ABORT], count_reason[R_RUNT], count_reason[R_REGION],
             count_reason[R_QUEUE], count_reason[R_TRUNCATED], count_reason[R_OVERSIZE], worst_commit);
    if (failures == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // TESTS
  `include "tb_back_tests.svh"

endmodule
