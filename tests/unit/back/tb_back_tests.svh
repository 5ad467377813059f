// Test cases of the back end testbench.

  // MIXED TRAFFIC
  task automatic t_basic();
    start_test();
    gap_percent = 20;
    schedule = RANDOM_PATH;
    for (int i = 0; i < 400; i++) begin
      int p;
      p = i % PATHS;
      add(p, 8 + $urandom_range(250), p >= PATHS / 2, 1'b1, 1'b1, CLOSE_END);
    end
    wait_source(200000);
    drain(20000);
    finish_test("basic");
  endtask

  // FCS CHECKS
  task automatic t_fcs();
    start_test();
    gap_percent = 10;
    schedule = RANDOM_PATH;
    for (int i = 0; i < 600; i++) begin
      int p;
      bit gfp;
      bit has_fcs;
      p = i % PATHS;
      gfp = p >= PATHS / 2;
      has_fcs = !gfp || (i % 3 != 0);
      add(p, 8 + $urandom_range(100), gfp, has_fcs, $urandom_range(1) == 1, CLOSE_END);
    end
    wait_source(200000);
    drain(20000);
    reconcile();
    if (count_reason[R_FCS] == 0 || count_delivered == 0) begin
      $display("FAIL fcs: %0d FCS discards, %0d deliveries", count_reason[R_FCS], count_delivered);
      failures++;
    end
    report("fcs");
  endtask

  // FRAME ENDS LINED UP ON EVERY PATH
  // Every path carries the same lengths in round robin with no gaps, so the closing words of the
  // paths come in consecutive cycles, and the lengths step through every line and byte offset.
  task automatic t_aligned(bit gfp);
    start_test();
    for (int length = 64; length < 64 + 64; length++) begin
      for (int p = 0; p < PATHS; p++) begin
        add(p, length, gfp, 1'b1, 1'b1, CLOSE_END);
      end
    end
    wait_source(200000);
    drain(20000);
    finish_test(gfp ? "aligned_ends_gfp" : "aligned_ends_pos");
  endtask

  // SHARED FLAGS
  // One path on every cycle, so the per-path state is read back in the cycle after its write.
  task automatic t_shared();
    start_test();
    schedule = ONE_PATH;
    turn = 1;
    for (int i = 0; i < 500; i++) begin
      add(1, 8 + (i % 61), 1'b0, 1'b1, (i % 7) != 3, CLOSE_END);
    end
    wait_source(200000);
    drain(20000);
    finish_test("shared_flags_back_to_back");
  endtask

  // LENGTHS ROUND THE REGION, OUTPUT FLOWING
  // A gap now and then moves the frame against the word grid. With the output flowing, the
  // read-ahead frees the region's first line in time, so no frame may be truncated.
  task automatic t_lengths_flowing(bit gfp);
    start_test();
    pop_percent = 100;
    gap_percent = 10;
    for (int length = REGION_BYTES - 4; length <= REGION_BYTES + 20; length += PATHS) begin
      for (int p = 0; p < PATHS; p++) begin
        add(p, length + p, gfp, 1'b1, 1'b1, CLOSE_END);
      end
      wait_source(100000);
      drain(20000);
    end
    finish_test(gfp ? "lengths_flowing_gfp" : "lengths_flowing_pos");
  endtask

  // LONG FRAMES ON ONE PATH AT FULL RATE
  // One path takes a word in every cycle. Frames longer than the region, and the frame behind one
  // that fills the region exactly, must pass whole while the output flows.
  task automatic t_long(bit gfp);
    start_test();
    schedule = ONE_PATH;
    turn = 0;
    pop_percent = 100;
    for (int length = REGION_BYTES - 2; length <= REGION_BYTES + 40; length++) begin
      add(0, length, gfp, 1'b1, 1'b1, CLOSE_END);
    end
    add(0, REGION_BYTES, gfp, 1'b1, 1'b1, CLOSE_END);
    add(0, 40, gfp, 1'b1, 1'b1, CLOSE_END);
    add(0, 3000, gfp, 1'b1, 1'b1, CLOSE_END);
    add(0, 3000, gfp, 1'b1, 1'b0, CLOSE_END);
    add(0, 6000, gfp, 1'b1, 1'b1, CLOSE_END);
    add(0, REGION_BYTES, gfp, 1'b1, 1'b1, CLOSE_END);
    add(0, REGION_BYTES + 1, gfp, 1'b1, 1'b1, CLOSE_END);
    wait_source(200000);
    drain(20000);
    finish_test(gfp ? "long_full_rate_gfp" : "long_full_rate_pos");
  endtask

  // LENGTHS ROUND THE REGION, OUTPUT STALLED
  // Eight one-line frames of another path take every credit first. The read-ahead needs no
  // credit, so a frame longer than its region still finds its first line free, fills it, and is
  // truncated only when it needs the region's second line, at the region plus one line.
  task automatic t_lengths_stalled(bit gfp);
    int longer;
    start_test();
    allow_truncate = 1'b1;
    longer = 0;
    for (int length = REGION_BYTES - 4; length <= REGION_BYTES + 20; length++) begin
      stall = 1'b1;
      for (int i = 0; i < CREDITS; i++) begin
        add(1, 20, gfp, 1'b1, 1'b1, CLOSE_END);
      end
      wait_source(10000);
      add(0, length, gfp, 1'b1, 1'b1, CLOSE_END);
      wait_source(100000);
      repeat (20) @(posedge clk);
      stall = 1'b0;
      drain(20000);
      longer += length > REGION_BYTES + 16 ? 1 : 0;
    end
    reconcile();
    foreach (delivered[0][i]) begin
      if (expected[0][i].data.size() > REGION_BYTES + 16 && delivered[0][i].data.size() != REGION_BYTES + 16) begin
        $display("FAIL stalled: frame of %0d bytes delivered %0d", expected[0][i].data.size(), delivered[0][i].data.size());
        failures++;
      end
    end
    if (count_reason[R_TRUNCATED] != longer) begin
      $display("FAIL stalled: %0d truncations for %0d long frames", count_reason[R_TRUNCATED], longer);
      failures++;
    end
    report(gfp ? "lengths_stalled_gfp" : "lengths_stalled_pos");
  endtask

  // DESCRIPTOR QUEUE FILLS UNDER BACKPRESSURE
  task automatic t_queue(int length, int frames, int expect_delivered);
    start_test();
    allow_queue = 1'b1;
    stall = 1'b1;
    idle_percent = 50;
    for (int i = 0; i < frames; i++) begin
      add(2, length, 1'b0, 1'b1, 1'b1, CLOSE_END);
    end
    wait_source(100000);
    repeat (20) @(posedge clk);
    stall = 1'b0;
    drain(20000);
    reconcile();
    if (count_delivered != expect_delivered || count_reason[R_QUEUE] != frames - expect_delivered) begin
      $display("FAIL queue: %0d delivered and %0d QUEUE, expected %0d and %0d", count_delivered,
               count_reason[R_QUEUE], expect_delivered, frames - expect_delivered);
      failures++;
    end
    report($sformatf("queue_fill_%0d_byte_frames", length));
  endtask

  // REGION FULL UNDER BACKPRESSURE
  // 300-byte frames take 19 lines. The credits read 8 lines of the first, so seven frames fit.
  task automatic t_region();
    start_test();
    allow_region = 1'b1;
    stall = 1'b1;
    idle_percent = 30;
    for (int i = 0; i < 10; i++) begin
      add(3, 300, 1'b1, 1'b1, 1'b1, CLOSE_END);
    end
    wait_source(100000);
    repeat (20) @(posedge clk);
    stall = 1'b0;
    drain(20000);
    reconcile();
    if (count_delivered != 7 || count_reason[R_REGION] != 3) begin
      $display("FAIL region: %0d delivered and %0d REGION, expected 7 and 3", count_delivered, count_reason[R_REGION]);
      failures++;
    end
    report("region_full");
  endtask

  // RESTARTS
  task automatic t_restart(bit with_word);
    Frame f;
    start_test();
    restart_with_word = with_word;
    allow_truncate = 1'b1;
    gap_percent = 10;
    schedule = RANDOM_PATH;
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PATHS; p++) begin
        f = make_frame(p, 40 + $urandom_range(200), p == 3, 1'b1, 1'b1, CLOSE_END);
        f.restart_after = 1 + $urandom_range(30);
        queue_frame(f);
        add(p, 30 + $urandom_range(100), p == 3, 1'b1, 1'b1, CLOSE_END);
      end
    end
    f = make_frame(1, 3000, 1'b0, 1'b1, 1'b1, CLOSE_END);
    f.restart_after = 2500 + $urandom_range(3);
    queue_frame(f);
    add(1, 100, 1'b0, 1'b1, 1'b1, CLOSE_END);
    wait_source(200000);
    extra_restart = 4'b0100;
    drain(40000);
    reconcile();
    if (count_reason[R_ABORT] == 0) begin
      $display("FAIL restart: no ABORT counted");
      failures++;
    end
    report(with_word ? "restart_with_word" : "restart_after_word");
    restart_with_word = 1'b0;
  endtask

  // RESTARTS ROUND THE REGION AT FULL RATE
  // A restart just before or just after the word that takes the frame past its region: the frame
  // is discarded before it and cuts through after it, whatever the read side began early.
  task automatic t_restart_region(bit with_word);
    Frame f;
    start_test();
    restart_with_word = with_word;
    schedule = ONE_PATH;
    turn = 2;
    for (int point = REGION_BYTES - 8; point <= REGION_BYTES + 12; point++) begin
      f = make_frame(2, REGION_BYTES + 200, 1'b0, 1'b1, 1'b1, CLOSE_END);
      f.restart_after = point;
      queue_frame(f);
      add(2, 40, 1'b0, 1'b1, 1'b1, CLOSE_END);
    end
    wait_source(200000);
    drain(40000);
    reconcile();
    if (count_reason[R_ABORT] == 0 || count_full_through == 0) begin
      $display("FAIL restart round the region: %0d ABORT, %0d cut through", count_reason[R_ABORT], count_full_through);
      failures++;
    end
    report(with_word ? "restart_region_with_word" : "restart_region_after_word");
    restart_with_word = 1'b0;
  endtask

  // RESTARTS ROUND THE REGION BEFORE AN IDLE GAP
  // As above, but the source then stays idle for a while, and its idle cycles keep the last
  // word's fields with the valid bit clear, as the hunt stage's gated register does. The word
  // that took the frame past its region then stays on the hunt word through the gap, and only
  // its valid bit keeps it from marking the restarted path again. A short frame follows.
  task automatic t_restart_region_idle();
    Frame f;
    start_test();
    schedule = ONE_PATH;
    turn = 2;
    hold_idle = 1'b1;
    for (int point = REGION_BYTES - 8; point <= REGION_BYTES + 12; point++) begin
      f = make_frame(2, REGION_BYTES + 200, 1'b0, 1'b1, 1'b1, CLOSE_END);
      f.restart_after = point;
      queue_frame(f);
      wait_source(100000);
      repeat (300) @(posedge clk);
      add(2, 40, 1'b0, 1'b1, 1'b1, CLOSE_END);
      wait_source(100000);
    end
    drain(40000);
    reconcile();
    if (count_reason[R_ABORT] == 0) begin
      $display("FAIL restart round the region before an idle gap: no ABORT counted");
      failures++;
    end
    report("restart_region_idle");
  endtask

  // CLOSE KINDS AND SHORT FRAMES
  task automatic t_kinds();
    start_test();
    allow_truncate = 1'b1;
    gap_percent = 5;
    for (int i = 0; i < 40; i++) begin
      add(0, 20 + $urandom_range(60), 1'b0, 1'b1, 1'b1, CLOSE_ABORT);
      add(1, 5, 1'b0, 1'b1, 1'b1, CLOSE_RUNT);
      add(2, i % 5, 1'b1, 1'b1, 1'b1, CLOSE_END);
      add(3, 12 + i, 1'b1, 1'b0, 1'b1, CLOSE_END);
    end
    add(0, MAX_FRAME, 1'b0, 1'b0, 1'b1, CLOSE_OVERSIZE);
    add(1, 4000, 1'b0, 1'b1, 1'b1, CLOSE_ABORT);
    add(2, 5000, 1'b1, 1'b1, 1'b0, CLOSE_END);
    add(3, 6000, 1'b1, 1'b0, 1'b1, CLOSE_END);
    wait_source(400000);
    drain(40000);
    finish_test("close_kinds");
  endtask

  // RANDOM TRAFFIC WITH BACKPRESSURE
  task automatic t_random(int frames);
    start_test();
    allow_region = 1'b1;
    allow_queue = 1'b1;
    allow_truncate = 1'b1;
    gap_percent = 15;
    schedule = RANDOM_PATH;
    idle_percent = 10;
    for (int i = 0; i < frames; i++) begin
      Frame   f;
      int     p;
      int     length;
      close_t kind;
      p = $urandom_range(PATHS - 1);
      length = ($urandom_range(20) == 0) ? REGION_BYTES - 64 + $urandom_range(400) : 8 + $urandom_range(300);
      kind = ($urandom_range(30) == 0) ? CLOSE_ABORT : CLOSE_END;
      f = make_frame(p, length, p == 0 || p == 3, (p != 3) || ($urandom_range(1) == 1), $urandom_range(15) != 0, kind);
      if ($urandom_range(60) == 0 && length > 2) begin
        f.restart_after = 1 + $urandom_range(length - 2);
      end
      queue_frame(f);
    end
    while (!source_idle()) begin
      pop_percent = 20 + $urandom_range(80);
      stall = $urandom_range(5) == 0;
      repeat (50 + $urandom_range(400)) @(posedge clk);
    end
    stall = 1'b0;
    pop_percent = 100;
    drain(100000);
    finish_test("random");
  endtask

  function automatic bit selected(string name);
    string only;
    if (!$value$plusargs("test=%s", only)) begin
      return 1'b1;
    end
    return only == name;
  endfunction

  initial begin
    hunt_word = '0;
    cfg_restart = '0;
    line_credit = 1'b0;
    if (selected("basic")) t_basic();
    if (selected("fcs")) t_fcs();
    if (selected("aligned")) t_aligned(1'b0);
    if (selected("aligned")) t_aligned(1'b1);
    if (selected("shared")) t_shared();
    if (selected("lengths_flowing")) t_lengths_flowing(1'b0);
    if (selected("lengths_flowing")) t_lengths_flowing(1'b1);
    if (selected("long")) t_long(1'b0);
    if (selected("long")) t_long(1'b1);
    if (selected("lengths_stalled")) t_lengths_stalled(1'b0);
    if (selected("lengths_stalled")) t_lengths_stalled(1'b1);
    if (selected("queue")) t_queue(20, 40, 24);
    if (selected("queue")) t_queue(48, 30, 18);
    if (selected("region")) t_region();
    if (selected("restart")) t_restart(1'b0);
    if (selected("restart")) t_restart(1'b1);
    if (selected("restart_region")) t_restart_region(1'b0);
    if (selected("restart_region")) t_restart_region(1'b1);
    if (selected("restart_region_idle")) t_restart_region_idle();
    if (selected("kinds")) t_kinds();
    if (selected("random")) t_random(3000);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "back end unit tests failed");
    end
    $finish;
  end
