// Unit test of the top around stand-in slices: merge, output, counters, AHB-Lite registers and resets.
`timescale 1ns/1ps
module tb_top;
  import pgd_pkg::*;

  localparam real CORE_PERIOD = 8.573;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b1;
  logic [3:0][31:0] lane_data = '0;
  logic [3:0][2:0]  lane_path = '0;
  logic [3:0]       lane_valid = '0;
  logic          pkt_valid;
  logic [127:0]  pkt_data;
  logic [4:0]    pkt_path;
  logic          pkt_sop;
  logic          pkt_eop;
  logic [4:0]    pkt_bytes;
  logic          pkt_error;
  logic          pkt_ready = 1'b1;
  logic          hsel = 1'b0;
  logic [15:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'b010;
  logic [31:0]   hwdata = '0;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;
  logic [21:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #5.0 hclk = !hclk;

  pgd_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_data  (lane_data[0]),
    .lane0_path  (lane_path[0]),
    .lane0_valid (lane_valid[0]),
    .lane1_data  (lane_data[1]),
    .lane1_path  (lane_path[1]),
    .lane1_valid (lane_valid[1]),
    .lane2_data  (lane_data[2]),
    .lane2_path  (lane_path[2]),
    .lane2_valid (lane_valid[2]),
    .lane3_data  (lane_data[3]),
    .lane3_path  (lane_path[3]),
    .lane3_valid (lane_valid[3]),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_path    (pkt_path),
    .pkt_sop     (pkt_sop),
    .pkt_eop     (pkt_eop),
    .pkt_bytes   (pkt_bytes),
    .pkt_error   (pkt_error),
    .pkt_ready   (pkt_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int passes = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passes++;
    else begin
      errors++;
      $display("%0t: FAILED %s", $time, what);
    end
  endtask

  // AHB-LITE MASTER
  // Signals change 1 ns after a rising hclk edge and are looked at there, so a
  // value seen belongs to the cycle that follows the edge.
  task automatic ahb(input bit write, input logic [15:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output int waits);
    @(posedge hclk);
    #1;
    while (!hreadyout) begin
      @(posedge hclk);
      #1;
    end
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    waits  = 0;
    while (!hreadyout) begin
      waits++;
      @(posedge hclk);
      #1;
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] rdata, output bit error, output int waits);
    ahb(1'b0, addr, 3'b010, 32'd0, rdata, error, waits);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata, output bit error, output int waits);
    logic [31:0] rdata;
    ahb(1'b1, addr, 3'b010, wdata, rdata, error, waits);
    check(rdata == 0, "hrdata is zero on a write");
  endtask

  // An ERROR response is two cycles: hreadyout low with hresp high, then both high.
  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    ahb(write, addr, size, 32'h1234_5678, rdata, error, waits);
    check(error && waits == 1 && rdata == 0, $sformatf("%s gets a two-cycle ERROR (error %0d, waits %0d)", what, error, waits));
  endtask

  // LANE COMMANDS AND THE SCOREBOARD
  typedef struct {
    int  length;
    bit  error;
    int  tag;
    int  number;
  } frame_t;

  frame_t expected [32][$];
  int     numbers [32];
  longint good_frames [32];
  longint bad_frames [32];
  longint good_bytes [32];
  longint bad_bytes [32];
  real    good_times [32][$];                           // EOP times of good frames, for polling bounds

  task automatic send(input int slice, input int path, input int length, input bit error);
    frame_t f;
    f.length = length;
    f.error  = error;
    f.tag    = slice;
    f.number = numbers[slice * 8 + path];
    numbers[slice * 8 + path]++;
    expected[slice * 8 + path].push_back(f);
    lane_valid[slice] = 1'b1;
    lane_path[slice]  = 3'(path);
    lane_data[slice]  = {2'b00, 2'(slice), 13'd0, error, 14'(length)};
  endtask

  task automatic lanes_idle;
    lane_valid = '0;
  endtask

  // Lane commands go in at the falling core edge. Each cycle every lane gets one.
  task automatic fill(input int cycles, input int min_len, input int max_len, input int error_pct);
    for (int c = 0; c < cycles; c++) begin
      @(negedge core_clk);
      for (int k = 0; k < 4; k++) begin
        send(k, $urandom_range(7), $urandom_range(min_len, max_len), $urandom_range(99) < error_pct);
      end
    end
    @(negedge core_clk);
    lanes_idle();
  endtask

  // OUTPUT MONITOR
  int          beat_in_frame [32];
  logic        held_valid;
  logic [144:0] held_beat;
  longint      beats_total;
  int          frames_total;
  bit          monitor_on = 1'b1;

  always @(posedge core_clk) begin
    if (monitor_on && dut.core_reset_n) begin
      // a stalled beat holds its value
      if (held_valid) begin
        check(pkt_valid && {pkt_data, pkt_path, pkt_sop, pkt_eop, pkt_bytes, pkt_error} == held_beat, "stalled beat holds");
      end
      held_valid = pkt_valid && !pkt_ready;
      held_beat  = {pkt_data, pkt_path, pkt_sop, pkt_eop, pkt_bytes, pkt_error};
      if (pkt_valid && pkt_ready) begin
        automatic int p = pkt_path;
        automatic int line = beat_in_frame[p];
        beats_total++;
        if (expected[p].size() == 0) begin
          check(0, $sformatf("beat of path %0d with no frame expected", p));
        end else begin
          automatic frame_t f = expected[p][0];
          automatic int lines = (f.length + 15) / 16;
          automatic logic [31:0] label = {2'(f.tag), 3'(p % 8), 11'(f.number), 16'(line)};
          automatic bit last = (line == lines - 1);
          if (!(pkt_sop == (line == 0) && pkt_eop == last && pkt_error == (last && f.error)
                && pkt_bytes == (last ? 5'(f.length - 16 * (lines - 1)) : 5'd16)
                && pkt_data == {label, {3{label ^ 32'h0000FFFF}}})) begin
            check(0, $sformatf("beat %0d of frame %0d of path %0d: sop %b eop %b bytes %0d error %b label %h",
                               line, f.number, p, pkt_sop, pkt_eop, pkt_bytes, pkt_error, pkt_data[127:96]));
          end
          if (last) begin
            void'(expected[p].pop_front());
            beat_in_frame[p] = 0;
            frames_total++;
            if (f.error) begin
              bad_frames[p]++;
              bad_bytes[p] += f.length;
            end else begin
              good_frames[p]++;
              good_bytes[p] += f.length;
              good_times[p].push_back($realtime);
            end
          end else begin
            beat_in_frame[p] = line + 1;
          end
        end
      end
    end
  end

  // MERGE RULES
  // A grant is 1 to 4 beats of one slice, across EOPs and changes of path. It
  // ends early only when the slice's FIFO runs empty, and the next grant
  // follows in the next cycle when another FIFO holds a line. With every FIFO
  // holding lines, the next grant goes to the next slice.
  int grants = 0;
  int grants_full = 0;
  int grants_across_eop = 0;
  int grants_across_path = 0;
  int rotations_checked = 0;
  int merge_beats;
  int grant_eops;
  int grant_slice;
  logic [4:0] grant_path;
  bit grant_paths_differ;
  bit grant_crossed_eop;
  bit expect_grant = 1'b0;
  int slice_beats [4];
  longint shared_beats = 0;
  bit     share_on = 1'b0;

  always @(posedge core_clk) begin
    if (expect_grant) begin
      check(dut.u_merge.granted, "the next grant follows the last beat with no gap");
      expect_grant = 1'b0;
    end
    if (dut.core_reset_n && dut.u_merge.take) begin
      automatic int slice = dut.u_merge.out_path[4:3];
      if (merge_beats == 0) begin
        grant_slice = slice;
        grant_path = dut.u_merge.out_path;
        grant_eops = 0;
        grant_paths_differ = 1'b0;
        grant_crossed_eop = 1'b0;
        grants++;
      end
      check(slice == grant_slice, "a grant keeps one slice");
      if (dut.u_merge.out_path != grant_path) grant_paths_differ = 1'b1;
      if (grant_eops > 0) grant_crossed_eop = 1'b1;
      if (dut.u_merge.out_eop) grant_eops++;
      merge_beats++;
      check(merge_beats <= BURST, "a grant has at most four beats");
      if (share_on && dut.u_merge.head_valid == 4'hF) begin
        slice_beats[slice]++;
        shared_beats++;
      end
      if (dut.u_merge.grant_end) begin
        check(merge_beats == BURST || dut.u_merge.head_last[slice],
              $sformatf("a grant of %0d beats ends early only when its FIFO runs empty", merge_beats));
        if (merge_beats == BURST) grants_full++;
        if (grant_paths_differ) grants_across_path++;
        if (grant_crossed_eop) grants_across_eop++;
        if (dut.u_merge.head_valid == 4'hF && dut.u_merge.head_last == 4'h0) begin
          check(dut.u_merge.choice == dut.u_merge.grant + 2'd1, "round robin moves to the next slice");
          rotations_checked++;
        end
        expect_grant = ((dut.u_merge.head_valid & ~(4'b1 << slice)) != 0) || !dut.u_merge.head_last[slice];
        merge_beats = 0;
      end
    end
    if (!dut.core_reset_n) begin
      merge_beats = 0;
      expect_grant = 1'b0;
    end
  end

  // THROUGHPUT
  // Counted while pkt_ready is high and every slice FIFO holds a line.
  longint window_cycles = 0;
  longint window_beats = 0;
  bit     measure = 1'b0;

  always @(posedge core_clk) begin
    if (measure && pkt_ready && dut.head_valid == 4'hF) begin
      window_cycles++;
      if (pkt_valid) window_beats++;
    end
  end

  // REGISTER TASKS
  function automatic logic [15:0] counter_addr(input int path, input int kind);
    return 16'h2000 + 16'(16 * path + 4 * kind);
  endfunction

  task automatic check_counters(input string when);
    logic [31:0] value;
    bit          error;
    int          waits;
    int          wrong = 0;
    for (int p = 0; p < 32; p++) begin
      ahb_read(counter_addr(p, 0), value, error, waits);
      if (error || value != 32'(good_frames[p])) wrong++;
      ahb_read(counter_addr(p, 1), value, error, waits);
      if (error || value != 32'(bad_frames[p])) wrong++;
      ahb_read(counter_addr(p, 2), value, error, waits);
      if (error || value != 32'(good_bytes[p])) wrong++;
      ahb_read(counter_addr(p, 3), value, error, waits);
      if (error || value != 32'(bad_bytes[p])) wrong++;
    end
    check(wrong == 0, $sformatf("all 128 output counters exact %s (%0d wrong)", when, wrong));
  endtask

  task automatic drain(input int limit);
    int left;
    int c = 0;
    do begin
      @(posedge core_clk);
      left = 0;
      for (int p = 0; p < 32; p++) left += expected[p].size();
      c++;
    end while (left != 0 && c < limit);
    check(left == 0, $sformatf("every frame delivered (%0d left)", left));
    repeat (20) @(posedge core_clk);
  endtask

  task automatic clear_scoreboard;
    for (int p = 0; p < 32; p++) begin
      expected[p].delete();
      good_times[p].delete();
      numbers[p] = 0;
      beat_in_frame[p] = 0;
      good_frames[p] = 0;
      bad_frames[p] = 0;
      good_bytes[p] = 0;
      bad_bytes[p] = 0;
    end
  endtask

  // SHORT FRAMES BEHIND LONG ONES
  // Slices 0 to 2 send frames of 15 lines and slice 3 frames of 2 lines on
  // every path. Each grant of slice 3 then spans two frames, and slice 3
  // must still get a quarter of the beats while every FIFO holds a line.
  task automatic short_frames_behind_long;
    int full_before = grants_full;
    int across_eop_before = grants_across_eop;
    int across_path_before = grants_across_path;
    for (int k = 0; k < 4; k++) slice_beats[k] = 0;
    shared_beats = 0;
    share_on = 1'b1;
    for (int c = 0; c < 400; c++) begin
      @(negedge core_clk);
      for (int k = 0; k < 3; k++) begin
        if (c % 10 == 0) send(k, $urandom_range(7), $urandom_range(225, 240), 0);
        else lane_valid[k] = 1'b0;
      end
      send(3, $urandom_range(7), $urandom_range(17, 32), $urandom_range(99) < 10);
    end
    @(negedge core_clk);
    lanes_idle();
    drain(20000);
    share_on = 1'b0;
    $display("short frames behind long ones: %0d beats with every FIFO busy, by slice %0d %0d %0d %0d",
             shared_beats, slice_beats[0], slice_beats[1], slice_beats[2], slice_beats[3]);
    $display("grants: %0d of four beats, %0d across an EOP, %0d across a change of path",
             grants_full - full_before, grants_across_eop - across_eop_before, grants_across_path - across_path_before);
    check(shared_beats > 1000, "every FIFO busy for over 1000 beats");
    for (int k = 0; k < 4; k++) begin
      check(real'(slice_beats[k]) >= 0.24 * real'(shared_beats),
            $sformatf("slice %0d gets its quarter of the beats (%0d of %0d)", k, slice_beats[k], shared_beats));
    end
    check(grants_across_eop - across_eop_before > 100, "grants of slice 3 run across EOPs");
    check(grants_across_path - across_path_before > 100, "grants of slice 3 run across changes of path");
    check(grants_full - full_before > 100, "grants of four beats");
    check_counters("after short frames behind long ones");
  endtask

  // FIRST CYCLES AFTER A CORE RESET
  task automatic first_frame_after_reset;
    repeat (3) @(negedge core_clk);
    send(1, 2, 40, 0);
    @(negedge core_clk);
    lanes_idle();
  endtask

  task automatic first_beat_after_reset(input real release_time);
    int gap_cycles;
    while (!pkt_valid) @(posedge core_clk);
    gap_cycles = int'(($realtime - release_time) / CORE_PERIOD);
    $display("first beat %0d cycles after core reset", gap_cycles);
    check(gap_cycles < 20, $sformatf("first beat %0d cycles after core reset", gap_cycles));
  endtask

  // The first access after release still sees STATUS[0] and gets ERROR.
  task automatic first_accesses_after_reset;
    logic [31:0] value;
    bit          error;
    int          waits;
    expect_error(0, 16'h0100, 3'b010, "core read in the first hclk cycle after core reset");
    do ahb_read(16'h0004, value, error, waits); while (value[0]);
    check(value == 32'h0000_0042, $sformatf("STATUS[1] set as STATUS[0] clears (%h)", value));
    ahb_read(16'h0104, value, error, waits);
    $display("first core access after core reset: %0d wait states", waits);
    check(value == 1 && !error && waits <= 10, $sformatf("first core access after reset, OKAY with no wait for the counters (%0d waits)", waits));
    check_counters("right after core reset");
  endtask

  // TESTS
  logic [31:0] value;
  bit          error;
  int          waits;
  int          core_waits;
  int          fabric_waits;

  initial begin
    #2ms;
    $display("FAIL tb_top: time-out");
    $finish;
  end

  initial begin
    clear_scoreboard();
    beats_total = 0;
    frames_total = 0;
    merge_beats = 0;
    held_valid = 0;

    // RESET BOTH DOMAINS
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #50;
    @(posedge core_clk);
    #2 core_rst_n = 1'b1;

    // Transfers at the first two hclk edges after hresetn rises are ignored.
    @(posedge hclk);
    #2 hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0008;
    hwrite = 1'b1;
    hwdata = 32'hBAD0_0001;
    @(posedge hclk);
    #1 check(hreadyout && !hresp, "no response to a transfer at the first edge after fabric reset");
    hwdata = 32'hBAD0_0002;
    @(posedge hclk);
    #1 check(hreadyout && !hresp, "no response to a transfer at the second edge");
    // the transfer at the third edge is answered: a read of ID
    hwrite = 1'b0;
    haddr = 16'h0000;
    hwdata = 32'hBAD0_0003;
    @(posedge hclk);
    #1 check(hreadyout && hrdata == 32'h5047_0100, "transfer at the third edge after fabric reset is answered");
    hsel = 1'b0;
    htrans = 2'b00;
    ahb_read(16'h0008, value, error, waits);
    check(value == 0 && !error, "transfers at the first two edges had no effect");

    // FABRIC REGISTERS
    ahb_read(16'h0000, value, error, fabric_waits);
    check(value == 32'h5047_0100 && !error && fabric_waits == 0, "ID with no wait state");
    do ahb_read(16'h0004, value, error, waits); while (value[1] == 0);
    check(value == 32'h0000_0042, $sformatf("STATUS ready, PATHS (%h)", value));
    ahb_write(16'h0008, 32'hCAFE_F00D, error, waits);
    check(!error && waits == 0, "SCRATCH write with no wait state");
    ahb_read(16'h0008, value, error, waits);
    check(value == 32'hCAFE_F00D && waits == 0, "SCRATCH read back");
    ahb_read(16'h00FC, value, error, waits);
    check(value == 0 && !error, "unmapped fabric address reads zero");

    // back-to-back write and read of SCRATCH
    @(posedge hclk);
    #1 hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0008;
    hwrite = 1'b1;
    @(posedge hclk);
    #1 hwdata = 32'h0BAD_CAFE;
    hwrite = 1'b0;
    @(posedge hclk);
    #1 hsel = 1'b0;
    htrans = 2'b00;
    check(hreadyout && hrdata == 32'h0BAD_CAFE, "read of SCRATCH right behind its write returns the new data");

    // IDLE and BUSY get OKAY with no wait
    @(posedge hclk);
    #1 hsel = 1'b1;
    htrans = 2'b01;
    haddr = 16'h0100;
    @(posedge hclk);
    #1 htrans = 2'b00;
    @(posedge hclk);
    #1 hsel = 1'b0;
    check(hreadyout && !hresp, "BUSY and IDLE get OKAY with no wait");

    // ERROR cases
    expect_error(0, 16'h0000, 3'b000, "byte read of ID");
    expect_error(1, 16'h0008, 3'b001, "halfword write of SCRATCH");
    expect_error(0, 16'h0002, 3'b010, "misaligned read");
    expect_error(0, 16'h0000, 3'b011, "doubleword read");
    expect_error(0, 16'h0101, 3'b010, "misaligned core read");
    expect_error(1, 16'h1000, 3'b000, "byte write of a slice register");
    ahb_read(16'h0008, value, error, waits);
    check(value == 32'h0BAD_CAFE, "errored write left SCRATCH alone");

    // CORE REGISTERS
    ahb_read(16'h0104, value, error, core_waits);
    check(value == 1 && !error, "CORE_STATUS reads counters ready");
    ahb_write(16'h0100, 32'h1357_9BDF, error, waits);
    ahb_read(16'h0100, value, error, waits);
    check(value == 32'h1357_9BDF && !error, "CORE_SCRATCH read back");
    ahb_read(16'h0F00, value, error, waits);
    check(value == 0 && !error, "unmapped core address reads zero");
    for (int s = 0; s < 4; s++) begin
      ahb_read(16'h1000 + 16'(16'h400 * s), value, error, waits);
      check(value == 32'(PATHS), $sformatf("slice %0d INFO (%h)", s, value));
      ahb_read(16'h1000 + 16'(16'h400 * s) + 16'h20, value, error, waits);
      check(value == 32'h5, $sformatf("slice %0d CFG[0] reset value (%h)", s, value));
      ahb_write(16'h1000 + 16'(16'h400 * s) + 16'h24, 32'hFFFF_0002 + s, error, waits);
      ahb_read(16'h1000 + 16'(16'h400 * s) + 16'h24, value, error, waits);
      check(value == 32'h2 + s, $sformatf("slice %0d CFG[1] written (%h)", s, value));
    end
    // a discard event in slice 2, path 3, reason 4 counts in DISCARD[3][4]
    @(negedge core_clk);
    lane_valid[2] = 1'b1;
    lane_path[2] = 3'd3;
    lane_data[2] = 32'h8000_0004;
    @(negedge core_clk);
    lanes_idle();
    ahb_read(16'h1000 + 16'h800 + 16'(4 * (8'h40 + 3 * 8 + 4)), value, error, waits);
    check(value == 1, $sformatf("slice DISCARD counter through the window (%h)", value));
    ahb_write(16'h1000 + 16'h800 + 16'(4 * (8'h40 + 3 * 8 + 4)), 0, error, waits);
    ahb_read(16'h1000 + 16'h800 + 16'(4 * (8'h40 + 3 * 8 + 4)), value, error, waits);
    check(value == 0, "slice counter cleared by a write");
    ahb_write(counter_addr(3, 0), 32'h55, error, waits);
    ahb_read(counter_addr(3, 0), value, error, waits);
    check(value == 0 && !error, "writes to output counters are ignored");
    $display("wait states: fabric register %0d hclk, core register %0d hclk", fabric_waits, core_waits);

    // THROUGHPUT, BURSTS AND ROUND ROBIN
    fill(200, 17, 200, 10);
    measure = 1'b1;
    fill(400, 17, 200, 10);
    repeat (2000) @(posedge core_clk);
    measure = 1'b0;
    drain(20000);
    $display("throughput: %0d beats in %0d cycles = %f beats per cycle, %0d grants, %0d rotations checked",
             window_beats, window_cycles, real'(window_beats) / real'(window_cycles), grants, rotations_checked);
    check(window_cycles > 1000 && real'(window_beats) / real'(window_cycles) >= 0.99, "output throughput at least 0.99 beats per cycle");
    check(rotations_checked > 100, "round robin seen with every FIFO busy");
    check_counters("after the throughput run");

    short_frames_behind_long();

    // pkt_ready stalls
    fork
      fill(300, 1, 100, 20);
      begin
        repeat (6000) begin
          @(negedge core_clk);
          pkt_ready = ($urandom_range(99) < 60);
        end
        pkt_ready = 1'b1;
      end
    join
    drain(20000);
    check_counters("after pkt_ready stalls");

    // POLLING DURING ONE-LINE FRAMES
    begin
      int polls = 0;
      int bad = 0;
      fork
        begin
          for (int c = 0; c < 4000; c++) begin
            @(negedge core_clk);
            for (int k = 0; k < 4; k++) send(k, (c + k) % 2, $urandom_range(1, 16), 0);
          end
          @(negedge core_clk);
          lanes_idle();
        end
        begin
          repeat (300) begin
            automatic real start = $realtime;
            automatic int path = 8 * $urandom_range(3) + $urandom_range(1);
            automatic int low = 0;
            automatic int high = 0;
            ahb_read(counter_addr(path, 0), value, error, waits);
            foreach (good_times[path][i]) begin
              if (good_times[path][i] <= start - 12 * CORE_PERIOD) low++;
              if (good_times[path][i] <= $realtime) high++;
            end
            polls++;
            if (error || value < low || value > high) begin
              bad++;
              if (bad < 5) $display("poll of path %0d: %0d, expected %0d to %0d", path, value, low, high);
            end
          end
        end
      join
      drain(40000);
      check(bad == 0, $sformatf("%0d polls during one-line frames within bounds", polls));
      check_counters("after polling");
    end

    // CORE RESET IN MID-TRAFFIC
    begin
      real release_time;
      fork
        fill(100, 17, 300, 10);
        begin
          repeat (150) @(posedge core_clk);
          #1 core_rst_n = 1'b0;
        end
      join
      // access to a core register while the fabric sees the core in reset
      repeat (5) @(posedge hclk);
      ahb_read(16'h0004, value, error, waits);
      check(value[1:0] == 2'b01, $sformatf("STATUS shows the core in reset (%h)", value));
      expect_error(0, 16'h0100, 3'b010, "core read during core reset");
      expect_error(1, 16'h0100, 3'b010, "core write during core reset");
      clear_scoreboard();
      monitor_on = 1'b1;
      @(posedge hclk);
      #2 core_rst_n = 1'b1;
      release_time = $realtime;
      // The RAMs still hold the counts from before the reset. A frame sent on
      // the first lane word taken is delivered at once, and every counter
      // reads zero, or that one frame, from the first access on.
      fork
        first_frame_after_reset();
        first_beat_after_reset(release_time);
        first_accesses_after_reset();
      join
      fill(50, 1, 100, 10);
      drain(20000);
      ahb_read(16'h0100, value, error, waits);
      check(value == 0, "CORE_SCRATCH cleared by core reset");
      ahb_read(16'h0008, value, error, waits);
      check(value == 32'h0BAD_CAFE, "SCRATCH kept through core reset");
      check_counters("after core reset");
    end

    // CORE RESET DURING A CORE ACCESS
    for (int d = 0; d < 12; d++) begin
      fork
        ahb_read(16'h0104, value, error, waits);
        begin
          repeat (d) @(posedge hclk);
          #3 core_rst_n = 1'b0;
        end
      join
      check(error ? value == 0 : value == 1, $sformatf("core reset %0d cycles into an access: OKAY with data or ERROR", d));
      #30 core_rst_n = 1'b1;
      do ahb_read(16'h0004, value, error, waits); while (value[1:0] != 2'b10);
    end
    clear_scoreboard();
    ahb_write(16'h1000 + 16'h24, 32'h2, error, waits);

    // FABRIC RESET DURING A CORE ACCESS
    ahb_write(16'h0100, 32'h0000_0000, error, waits);
    for (int d = 0; d < 14; d++) begin
      fork
        begin
          @(posedge hclk);
          #1 hsel = 1'b1;
          htrans = 2'b10;
          haddr = 16'h0100;
          hwrite = 1'b1;
          @(posedge hclk);
          #1 hsel = 1'b0;
          htrans = 2'b00;
          hwdata = 32'h0000_1000 + d;
        end
        begin
          repeat (d + 1) @(posedge hclk);
          #3 hresetn = 1'b0;
        end
      join
      repeat (1 + d % 3) @(posedge hclk);
      #2 hresetn = 1'b1;
      // the master's first address phase lands on the third edge after reset
      @(posedge hclk);
      ahb_read(16'h0100, value, error, waits);
      check(!error && (value == 32'h0000_1000 + d || value == (d == 0 ? 0 : 32'h0000_0FFF + d)),
            $sformatf("fabric reset %0d cycles into a write: the first access after it sees the write once or not at all (%h, %0d waits)", d, value, waits));
      ahb_write(16'h0100, 32'h0000_1000 + d, error, waits);
      ahb_read(16'h0100, value, error, waits);
      check(!error && value == 32'h0000_1000 + d, "core register access after a fabric reset");
      ahb_read(16'h0008, value, error, waits);
      check(value == 0, "SCRATCH cleared by fabric reset");
    end

    // A fabric reset that cuts off a slow read: the core may still acknowledge
    // it, and the first access after the reset must not take that acknowledge.
    for (int d = 0; d < 16; d++) begin
      fork
        begin
          @(posedge hclk);
          #1 hsel = 1'b1;
          htrans = 2'b10;
          haddr = 16'h1400;
          hwrite = 1'b0;
          @(posedge hclk);
          #1 hsel = 1'b0;
          htrans = 2'b00;
        end
        begin
          repeat (d + 1) @(posedge hclk);
          #3 hresetn = 1'b0;
        end
      join
      @(posedge hclk);
      #2 hresetn = 1'b1;
      @(posedge hclk);
      ahb_read(16'h0100, value, error, waits);
      check(!error && value == 32'h0000_100D, $sformatf("fabric reset %0d cycles into a slice read: the next read is not answered by it (%h, %0d waits)", d, value, waits));
    end

    // traffic keeps running across a fabric reset
    fork
      fill(100, 1, 200, 10);
      begin
        repeat (30) @(posedge hclk);
        #1 hresetn = 1'b0;
        repeat (20) @(posedge hclk);
        #1 hresetn = 1'b1;
      end
    join
    drain(20000);
    check_counters("after traffic across a fabric reset");
    ahb_read(16'h1000 + 16'h24, value, error, waits);
    check(value == 32'h2, "slice configuration kept through fabric reset");

    $display("top: %0d checks passed, %0d failed, %0d beats, %0d frames", passes, errors, beats_total, frames_total);
    if (errors == 0) $display("PASS tb_top");
    else $display("FAIL tb_top");
    $finish;
  end

endmodule
