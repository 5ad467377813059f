`timescale 1ns / 1ps

module pgd_tb;

  // SIZES AND CODES
  localparam int LANE_RECORDS   = 131072;
  localparam int EXPECT_RECORDS = 262144;
  localparam int CHECK_RECORDS  = 2048;
  localparam int FRAMES         = 131072;
  localparam int HISTORY        = 128;
  localparam int LOG_CYCLES     = 65536;
  localparam int OUT_PATHS      = 32;

  localparam logic [3:0] REC_WORDS   = 4'd0;
  localparam logic [3:0] REC_IDLE    = 4'd1;
  localparam logic [3:0] REC_SEGMENT = 4'd2;
  localparam logic [3:0] REC_END     = 4'd3;

  localparam int OP_READ     = 1;
  localparam int OP_WRITE    = 2;
  localparam int OP_DISCARD  = 3;
  localparam int OP_OUTCOUNT = 4;
  localparam int OP_ERROR    = 5;
  localparam int OP_WAIT     = 6;
  localparam int OP_WINDOW   = 16;
  localparam int OP_STEADY   = 17;
  localparam int OP_RATE     = 22;
  localparam int OP_END      = 255;

  localparam int KIND_NORMAL   = 0;
  localparam int KIND_CUT      = 1;
  localparam int KIND_CUT_HELD = 2;
  localparam int KIND_CUT_WHOLE = 3;         // cut-through on a lane alone with pkt_ready high

  localparam int PATHS        = 4;
  localparam int REGION_BYTES = 2048;
  localparam int R_TRUNCATED  = 6;

  localparam int OFFER_CYCLES = 17;          // last byte to first beat, idle output

  // CLOCKS AND RESETS
  real   core_period;
  real   fabric_period;
  logic  core_clk;
  logic  hclk;
  logic  core_rst_n;
  logic  hresetn;
  logic  test_mode;
  int    cycle;                     // rising core_clk edges so far
  int    fabric_cycle;
  real   last_hclk_rise;

  // DUT PORTS
  logic [31:0]  lane_data [4];
  logic [2:0]   lane_path [4];
  logic         lane_valid [4];
  logic         pkt_valid;
  logic [127:0] pkt_data;
  logic [4:0]   pkt_path;
  logic         pkt_sop;
  logic         pkt_eop;
  logic [4:0]   pkt_bytes;
  logic         pkt_error;
  logic         pkt_ready;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [21:0]  scan_out;
  logic         other_slave;        // another slave holds the bus in its data phase

  assign hready = other_slave ? 1'b0 : hreadyout;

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
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (22'd0),
    .scan_out    (scan_out)
  );

  // RESULTS
  string test;
  int    errors;
  logic  trace;                     // +trace prints every beat
  int    failure_limit;             // +failures=N stops the run after N failures

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s at %0.3f ns, core cycle %0d", test, message, $realtime, cycle);
    if (errors >= failure_limit) begin
      $display("BENCH FAIL %s: too many failures", test);
      $finish;
    end
  endtask

  // DATA FILES
  logic [147:0] lane_memory   [LANE_RECORDS];
  logic [135:0] expect_memory [EXPECT_RECORDS];
  logic [95:0]  check_memory  [CHECK_RECORDS];
  int           record_cycle  [LANE_RECORDS];
  int           lane_pointer;
  int           check_pointer;
  int           frame_position [FRAMES];
  int           frame_total;
  int           first_frame [OUT_PATHS];
  int           end_frame   [OUT_PATHS];

  task automatic load_files();
    int position;
    int frame_path;
    $readmemh($sformatf("tests/cases/%s.lanes.hex", test), lane_memory);
    $readmemh($sformatf("tests/cases/%s.expect.hex", test), expect_memory);
    $readmemh($sformatf("tests/cases/%s.checks.hex", test), check_memory);
    for (int path = 0; path < OUT_PATHS; path++) begin
      first_frame[path] = 0;
      end_frame[path] = 0;
    end
    frame_total = 0;
    position = 0;
    while (expect_memory[position][135:128] != 8'hFF) begin
      if (expect_memory[position][135:128] === 8'h01) begin
        frame_path = int'(expect_memory[position][4:0]);
        if (end_frame[frame_path] == 0 || first_frame[frame_path] == end_frame[frame_path])
          first_frame[frame_path] = frame_total;
        frame_position[frame_total] = position;
        frame_total++;
        end_frame[frame_path] = frame_total;
      end else if (expect_memory[position][135:128] !== 8'h02) begin
        fail($sformatf("bad expect record %0d", position));
        return;
      end
      position++;
      if (position >= EXPECT_RECORDS) begin
        fail("expect file has no end record");
        return;
      end
    end
    for (int path = 0; path < OUT_PATHS; path++)
      if (end_frame[path] == 0)
        first_frame[path] = 0;
    if (lane_memory[0] === 'x || check_memory[0] === 'x)
      fail("data files missing");
  endtask

  // CLOCK GENERATION
  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    cycle = 0;
    fabric_cycle = 0;
    core_period = 8.573;
    fabric_period = 10.0;
    last_hclk_rise = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.573;
    fork
      forever begin
        #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #3.217;
        forever begin
          #(fabric_period / 2.0) hclk = ~hclk;
        end
      end
    join
  end

  real edge_time [LOG_CYCLES];

  always @(posedge core_clk) begin
    edge_time[(cycle + 1) % LOG_CYCLES] = $realtime;
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    last_hclk_rise = $realtime;
  end

  // LANE DRIVER
  // The lanes and pkt_ready change by nonblocking assignment at the rising edge, and so first
  // show at the next edge. A delay after the edge would add a step to every cycle, and each
  // step costs an evaluation of the whole design.
  logic lane_junk;                  // random valid words, sent while the core is in reset

  task automatic drive_idle();
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] <= 1'b0;
      lane_path[lane] <= 3'($urandom);
      lane_data[lane] <= $urandom;
    end
  endtask

  task automatic drive_record(input logic [147:0] record);
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] <= record[36 * lane + 35];
      lane_path[lane] <= record[36 * lane + 32 +: 3];
      lane_data[lane] <= record[36 * lane +: 32];
    end
  endtask

  // Plays lane records up to the next segment mark, one record per core cycle.
  task automatic play_segment_body();
    logic [147:0] record;
    forever begin
      record = lane_memory[lane_pointer];
      if (record[147:144] == REC_SEGMENT) begin
        lane_pointer++;
        break;
      end
      if (record[147:144] == REC_END)
        break;
      if (record[147:144] != REC_WORDS && record[147:144] != REC_IDLE) begin
        fail($sformatf("lane record %0d is not a word", lane_pointer));
        break;
      end
      @(posedge core_clk);
      record_cycle[lane_pointer] = cycle + 2;
      if (record[147:144] == REC_WORDS) begin
        drive_record(record);
      end else begin
        drive_idle();
        for (int count = 1; count < int'(record[31:0]); count++) begin
          @(posedge core_clk);
          drive_idle();
        end
      end
      lane_pointer++;
    end
    @(posedge core_clk);
    drive_idle();
  endtask

  // The long tasks run in one process each, so that the simulator builds their code once.
  logic play_request;

  always begin
    wait (play_request === 1'b1);
    play_segment_body();
    play_request = 1'b0;
  end

  task automatic play_segment();
    play_request = 1'b1;
    wait (play_request === 1'b0);
  endtask

  always @(posedge core_clk) begin
    if (lane_junk) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_valid[lane] <= 1'b1;
        lane_path[lane] <= 3'($urandom);
        lane_data[lane] <= $urandom;
      end
    end
  end

  // PKT_READY DRIVER
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode;
  int ready_run;
  int ready_rise;                   // first edge that samples pkt_ready high after it was low

  always @(posedge core_clk) begin
    if (ready_mode == READY_HIGH && pkt_ready !== 1'b1)
      ready_rise = cycle + 2;
    case (ready_mode)
      READY_HIGH: pkt_ready <= 1'b1;
      READY_LOW: pkt_ready <= 1'b0;
      default: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          pkt_ready <= ($urandom % 100) < 55;
          ready_run = ($urandom % 4 == 0) ? int'($urandom % 30) : 0;
        end
      end
    endcase
  end

  // OUTPUT SCOREBOARD
  logic         monitor_on;
  int           reset_segment;      // frames of earlier segments may be lost to a core reset
  logic         held;
  logic [127:0] held_data;
  logic [4:0]   held_path;
  logic         held_sop;
  logic         held_eop;
  logic [4:0]   held_bytes;
  logic         held_error;
  logic         in_frame   [OUT_PATHS];
  int           next_frame [OUT_PATHS];
  int           delivered  [OUT_PATHS];
  int           frame_beats [OUT_PATHS];
  logic         beat_log [LOG_CYCLES];
  logic [2:0]   slot_log  [LOG_CYCLES];   // lane + 1 of the beat shown after an edge, 0 for none
  logic         ready_log [LOG_CYCLES];   // pkt_ready at the next edge
  logic         new_log   [LOG_CYCLES];   // the beat was first shown after that edge
  int           slot_end_log [LOG_CYCLES];  // cycle of the last byte of the beat's frame
  int           offer_count [4][LOG_CYCLES];
  int           offers [4];               // beats of each lane offered so far
  int           offer_edge;               // edge after which the current beat was first shown
  int           last_take [OUT_PATHS];
  int           beat_number;
  int           run_start;                // first beat after the latest grant boundary of a lane run
  int           take_history [8];
  int           lane_history [8];
  int           turn_checks;              // grant boundaries inside a lane run
  int           turn_pending;             // of those, with a frame of another lane not yet sent
  logic [5:0]   eop_log  [LOG_CYCLES];
  int           beats_taken;
  int           adjust    [4][PATHS][8];
  int           ambiguous [4][PATHS];
  int           latency_max;
  int           gap_misses;               // frames whose later beats were late, the first few reported
  int           last_eop_cycle [OUT_PATHS];
  logic         distance_seen [5];

  // output counters as the bench sees them
  logic [31:0]  tally [OUT_PATHS][4];
  real          history_time  [OUT_PATHS][HISTORY];
  logic [31:0]  history_value [OUT_PATHS][HISTORY][4];
  int           history_count [OUT_PATHS];
  logic [31:0]  history_before [OUT_PATHS][4];

  task automatic clear_scoreboard();
    held = 1'b0;
    beat_number = 0;
    run_start = 0;
    for (int lane = 0; lane < 4; lane++)
      offers[lane] = 0;
    for (int path = 0; path < OUT_PATHS; path++) begin
      in_frame[path] = 1'b0;
      last_take[path] = 0;
      delivered[path] = 0;
      frame_beats[path] = 0;
      history_count[path] = 0;
      last_eop_cycle[path] = -100;
      for (int register = 0; register < 4; register++) begin
        tally[path][register] = 32'd0;
        history_before[path][register] = 32'd0;
      end
    end
  endtask

  function automatic logic [135:0] frame_header(input int path);
    return expect_memory[frame_position[next_frame[path]]];
  endfunction

  // Every pkt_* output comes from a flop: what shows at a falling edge still shows just before
  // the next rising edge.
  logic [141:0] settled;
  logic         settled_seen;

  always @(negedge core_clk) begin
    settled = {pkt_valid, pkt_data, pkt_path, pkt_sop, pkt_eop, pkt_bytes, pkt_error};
    settled_seen = monitor_on && core_rst_n === 1'b1;
    if (monitor_on)
      monitor_output();
  end

  always @(posedge core_clk) begin
    if (settled_seen && monitor_on && core_rst_n === 1'b1
        && settled !== {pkt_valid, pkt_data, pkt_path, pkt_sop, pkt_eop, pkt_bytes, pkt_error})
      fail($sformatf("pkt outputs changed between clock edges: %h now %h", settled, {pkt_valid, pkt_data, pkt_path, pkt_sop, pkt_eop, pkt_bytes, pkt_error}));
  end

  task automatic monitor_output();
    int lane;
    int path;
    logic [135:0] header;
    lane = $isunknown(pkt_path) ? 0 : int'(pkt_path[4:3]);
    path = $isunknown(pkt_path) ? 0 : int'(pkt_path);
    new_log[cycle % LOG_CYCLES] = 1'b0;
    slot_end_log[cycle % LOG_CYCLES] = 0;
    if (pkt_valid === 1'b1 && core_rst_n === 1'b1 && next_frame[path] < end_frame[path]) begin
      header = frame_header(path);
      slot_end_log[cycle % LOG_CYCLES] = record_cycle[int'(header[87:56])];
    end
    if (pkt_valid === 1'b1 && !held && core_rst_n === 1'b1) begin
      offer_edge = cycle;
      offers[lane]++;
      new_log[cycle % LOG_CYCLES] = 1'b1;
    end
    for (int index = 0; index < 4; index++)
      offer_count[index][cycle % LOG_CYCLES] = offers[index];
    slot_log[cycle % LOG_CYCLES] = pkt_valid === 1'b1 && core_rst_n === 1'b1 ? 3'(lane + 1) : 3'd0;
    ready_log[cycle % LOG_CYCLES] = pkt_ready === 1'b1;
    if (core_rst_n !== 1'b1) begin
      if (pkt_valid !== 1'b0)
        fail("pkt_valid high in core reset");
      held = 1'b0;
      return;
    end
    if (held && (pkt_valid !== 1'b1 || pkt_data !== held_data || pkt_path !== held_path || pkt_sop !== held_sop
                 || pkt_eop !== held_eop || pkt_bytes !== held_bytes || pkt_error !== held_error))
      fail("pkt outputs changed while pkt_ready was low");
    if (pkt_valid !== 1'b0 && pkt_valid !== 1'b1)
      fail("pkt_valid unknown");
    beat_log[(cycle + 1) % LOG_CYCLES] = 1'b0;
    eop_log[(cycle + 1) % LOG_CYCLES] = 6'd0;
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1)
      take_beat(cycle + 1);
    held = pkt_valid === 1'b1 && pkt_ready === 1'b0;
    held_data = pkt_data;
    held_path = pkt_path;
    held_sop = pkt_sop;
    held_eop = pkt_eop;
    held_bytes = pkt_bytes;
    held_error = pkt_error;
  endtask

  task automatic take_beat(input int beat_cycle);
    int path;
    int lane;
    int position;
    int bytes;
    int expected_bytes;
    int remaining;
    int total;
    int kind;
    int reason;
    int stored;
    int normal;
    logic [135:0] header;
    logic [127:0] expected;
    path = int'(pkt_path);
    lane = path / 8;
    bytes = int'(pkt_bytes);
    if (trace)
      $display("beat cycle %0d path %0d sop %b eop %b bytes %0d error %b data %h", beat_cycle, path, pkt_sop, pkt_eop,
               bytes, pkt_error, pkt_data);
    beat_log[beat_cycle % LOG_CYCLES] = 1'b1;
    beats_taken++;
    if ($isunknown({pkt_path, pkt_sop, pkt_eop, pkt_bytes, pkt_error})) begin
      fail("pkt control outputs unknown in a beat");
      return;
    end
    if (path % 8 >= PATHS) begin
      fail($sformatf("beat on path %0d, whose tag is not a path", path));
      return;
    end
    if (bytes < 1 || bytes > 16)
      fail($sformatf("pkt_bytes %0d", bytes));
    if (!pkt_eop && bytes != 16)
      fail($sformatf("pkt_bytes %0d without EOP", bytes));
    if (!pkt_eop && pkt_error)
      fail("pkt_error high without EOP");

    check_turns(path, lane, beat_cycle);

    if (!in_frame[path]) begin
      if (!pkt_sop) begin
        fail($sformatf("path %0d beat without SOP", path));
        return;
      end
      if (next_frame[path] >= end_frame[path]) begin
        fail($sformatf("path %0d unexpected frame", path));
        return;
      end
      skip_lost(path, bytes);
      in_frame[path] = 1'b1;
      delivered[path] = 0;
      frame_beats[path] = 0;
    end else if (pkt_sop) begin
      fail($sformatf("path %0d SOP inside a frame", path));
    end
    header = frame_header(path);
    kind = int'(header[17:16]);
    reason = int'(header[23:20]);
    stored = int'(header[39:24]);
    normal = int'(header[55:40]);
    position = frame_position[next_frame[path]] + 1 + delivered[path] / 16;
    frame_beats[path]++;
    if (header[18])
      check_offer(path, lane, header);
    last_take[path] = beat_cycle;

    // frame length and flags
    if (kind == KIND_NORMAL) begin
      remaining = stored - delivered[path];
      expected_bytes = remaining > 16 ? 16 : remaining;
      if (pkt_eop !== (remaining <= 16) || bytes != expected_bytes)
        fail($sformatf("path %0d frame %0d: %0d bytes, EOP %0d, expected %0d bytes, EOP %0d", path,
                       next_frame[path] - first_frame[path], bytes, pkt_eop, expected_bytes, remaining <= 16));
      if (pkt_eop && pkt_error)
        fail($sformatf("path %0d frame %0d: pkt_error on a good frame", path, next_frame[path] - first_frame[path]));
    end else if (kind == KIND_CUT_WHOLE) begin
      remaining = normal - delivered[path];
      expected_bytes = remaining > 16 ? 16 : remaining;
      if (pkt_eop && remaining > 16)
        fail($sformatf("path %0d frame %0d: cut-through frame of %0d bytes stored ended after %0d bytes, expected all %0d",
                       path, next_frame[path] - first_frame[path], stored, delivered[path] + bytes, normal));
      else if (pkt_eop !== (remaining <= 16) || bytes != expected_bytes)
        fail($sformatf("path %0d frame %0d: cut-through beat of %0d bytes, EOP %0d, expected %0d bytes, EOP %0d", path,
                       next_frame[path] - first_frame[path], bytes, pkt_eop, expected_bytes, remaining <= 16));
      if (pkt_eop) begin
        if (!pkt_error)
          fail($sformatf("path %0d cut-through frame without pkt_error", path));
        if (reason != 15)
          adjust[lane][path % 8][reason]++;
        $display("cut-through frame on path %0d: stored %0d, delivered %0d of %0d", path, stored,
                 delivered[path] + bytes, normal);
      end
    end else begin
      if (delivered[path] + bytes > stored)
        fail($sformatf("path %0d cut-through frame longer than stored", path));
      if (pkt_eop) begin
        total = delivered[path] + bytes;
        if (!pkt_error)
          fail($sformatf("path %0d cut-through frame without pkt_error", path));
        if (total % 16 == 0 && total >= REGION_BYTES && total < stored && kind == KIND_CUT && total == normal) begin
          ambiguous[lane][path % 8]++;
        end else if (total % 16 == 0 && total >= REGION_BYTES && total < stored) begin
          adjust[lane][path % 8][R_TRUNCATED]++;
        end else if (kind == KIND_CUT && total == normal) begin
          if (reason != 15)
            adjust[lane][path % 8][reason]++;
        end else begin
          fail($sformatf("path %0d cut-through frame of %0d bytes delivered %0d, allowed %0d or a multiple of 16 from %0d",
                         path, stored, total, kind == KIND_CUT ? normal : -1, REGION_BYTES));
        end
        $display("cut-through frame on path %0d: stored %0d, delivered %0d", path, stored, total);
      end
    end

    // data bytes
    expected = expect_memory[position][127:0];
    for (int index = 0; index < 16; index++)
      if (index < bytes && pkt_data[127 - 8 * index -: 8] !== expected[127 - 8 * index -: 8]) begin
        fail($sformatf("path %0d frame %0d byte %0d: %02x, expected %02x", path, next_frame[path] - first_frame[path],
                       delivered[path] + index, pkt_data[127 - 8 * index -: 8], expected[127 - 8 * index -: 8]));
        break;
      end
    delivered[path] += bytes;

    if (pkt_eop)
      finish_frame(path, header, beat_cycle);
  endtask

  function automatic logic first_line_matches(input int frame, input int bytes);
    logic [127:0] expected;
    expected = expect_memory[frame_position[frame] + 1][127:0];
    for (int index = 0; index < bytes; index++)
      if (pkt_data[127 - 8 * index -: 8] !== expected[127 - 8 * index -: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // A first beat that is not the next frame's but a later one's means that the frames between
  // were lost. They are reported once, and the scoreboard goes on from the frame seen.
  task automatic skip_lost(input int path, input int bytes);
    if (first_line_matches(next_frame[path], bytes))
      return;
    for (int frame = next_frame[path] + 1; frame < end_frame[path]; frame++)
      if (first_line_matches(frame, bytes)) begin
        fail($sformatf("path %0d frames %0d to %0d not delivered (%0d bytes stored in the first), frame %0d came next",
                       path, next_frame[path] - first_frame[path], frame - 1 - first_frame[path],
                       int'(expect_memory[frame_position[next_frame[path]]][39:24]), frame - first_frame[path]));
        next_frame[path] = frame;
        return;
      end
  endtask

  task automatic finish_frame(input int path, input logic [135:0] header, input int beat_cycle);
    int previous;
    logic others;
    // counters
    if (pkt_error) begin
      tally[path][1]++;
      tally[path][3] += delivered[path];
    end else begin
      tally[path][0]++;
      tally[path][2] += delivered[path];
    end
    if (history_count[path] >= HISTORY)
      for (int register = 0; register < 4; register++)
        history_before[path][register] = history_value[path][history_count[path] % HISTORY][register];
    history_time[path][history_count[path] % HISTORY] = $realtime + core_period / 2.0;
    for (int register = 0; register < 4; register++)
      history_value[path][history_count[path] % HISTORY][register] = tally[path][register];
    history_count[path]++;


    // counter event distances of one path with other paths between
    eop_log[beat_cycle % LOG_CYCLES] = 6'(path + 1);
    previous = last_eop_cycle[path];
    if (beat_cycle - previous >= 1 && beat_cycle - previous <= 4) begin
      others = 1'b1;
      for (int past = previous + 1; past < beat_cycle; past++)
        if (eop_log[past % LOG_CYCLES] == 6'd0 || eop_log[past % LOG_CYCLES] == 6'(path + 1))
          others = 1'b0;
      if (others)
        distance_seen[beat_cycle - previous] = 1'b1;
    end
    last_eop_cycle[path] = beat_cycle;

    in_frame[path] = 1'b0;
    next_frame[path]++;
  endtask

  // beats of a lane first offered after edge first and up to edge last
  function automatic int offers_between(input int lane, input int first, input int last);
    if (last <= first || last - first >= LOG_CYCLES)
      return 0;
    return offer_count[lane][last % LOG_CYCLES] - offer_count[lane][first % LOG_CYCLES];
  endfunction

  // READ-OUT LATENCY
  // With an idle output the first beat is offered at most 17 cycles after the last byte, one
  // more for each line of its lane ahead of it, from frames that ended before it. A beat of
  // another lane in that interval is counted the same way, since the output carries one beat
  // a cycle. While pkt_ready is high the later beats may wait only for beats of other lanes,
  // for bursts of the lane's other paths, and for the lane's credit limit: an idle cycle is a
  // miss unless the lane offered 8 lines in the 10 cycles before it.
  task automatic check_offer(input int path, input int lane, input logic [135:0] header);
    int end_cycle;
    int ahead;
    int others;
    int behind;
    int latency;
    int idle;
    int slot;
    logic stalled;
    int frame;
    frame = next_frame[path] - first_frame[path];
    end_cycle = record_cycle[int'(header[87:56])];
    ahead = 0;
    others = 0;
    behind = 0;
    if (pkt_sop) begin
      for (int edge_number = end_cycle + 1; edge_number < offer_edge; edge_number++) begin
        slot = edge_number % LOG_CYCLES;
        if (!new_log[slot])
          continue;
        if (slot_log[slot] != 3'(lane + 1))
          others++;
        else if (slot_end_log[slot] < end_cycle)
          ahead++;
        else
          behind++;
      end
      latency = offer_edge - end_cycle;
      if (trace)
        $display("latency path %0d frame %0d: last byte cycle %0d, first beat offered %0d cycles later after %0d lines ahead, %0d behind and %0d beats of other lanes",
                 path, frame, end_cycle, latency, ahead, behind, others);
      if (ahead + behind + others == 0 && latency > latency_max)
        latency_max = latency;
      if (latency > OFFER_CYCLES + ahead + others)
        fail($sformatf("path %0d frame %0d: first beat offered %0d cycles after its last byte at cycle %0d, bound %0d with %0d lines ahead and %0d beats of other lanes (%0d lines of later frames of its lane before it)",
                       path, frame, latency, end_cycle, OFFER_CYCLES + ahead + others, ahead, others, behind));
    end else begin
      idle = 0;
      stalled = 1'b0;
      for (int edge_number = last_take[path]; edge_number < offer_edge; edge_number++) begin
        slot = edge_number % LOG_CYCLES;
        if (!ready_log[slot])
          stalled = 1'b1;
        if (slot_log[slot] == 3'd0 && offers_between(lane, edge_number - 11, edge_number - 1) < 8)
          idle++;
        else if (slot_log[slot] != 3'(lane + 1))
          others++;
        else if (slot_end_log[slot] < end_cycle)
          ahead++;
        else
          behind++;
      end
      if (!stalled && idle > 0)
        gap_misses++;
      if (!stalled && idle > 0 && gap_misses <= 4)
        fail($sformatf("path %0d frame %0d: beat %0d offered %0d cycles after beat %0d was taken at cycle %0d, with %0d idle cycles, %0d lines of later frames of lane %0d, %0d lines ahead and %0d beats of other lanes between",
                       path, frame, frame_beats[path], offer_edge - last_take[path], frame_beats[path] - 1,
                       last_take[path], idle, behind, lane, ahead, others));
    end
  endtask

  // BURSTS AND ROUND ROBIN
  // A grant passes 1 to 4 beats of one lane, across EOPs and changes of path, so the ports show
  // no grant boundary except that any five beats of one lane in a row hold one. Where a lane
  // follows itself across a boundary, no other lane may have had a line waiting at the merge.
  // The merge may choose the next grant as soon as the last beat of the one before has entered
  // the 2-beat output buffer, so no earlier than when the beat two ahead of that one was taken,
  // less a cycle for a registered grant.
  task automatic check_turns(input int path, input int lane, input int beat_cycle);
    int previous;
    previous = (beat_number + 7) % 8;
    if (beat_number > 0 && lane_history[previous] == lane) begin
      if (beat_number - run_start >= 4) begin
        if (run_start >= 2)
          check_waiting(lane, path, take_history[(run_start + 6) % 8] - 2);
        run_start = beat_number;
      end
    end else begin
      run_start = beat_number;
    end
    take_history[beat_number % 8] = beat_cycle;
    lane_history[beat_number % 8] = lane;
    beat_number++;
  endtask

  // Another lane has certainly had a line at the merge since the grant edge when its oldest
  // frame would have been offered by then with an idle output: 17 cycles after its last byte,
  // one more for each beat of that lane offered since. Lanes with a frame part sent, or with a
  // cut-through frame next, whose lines leave before it ends, are passed over.
  task automatic check_waiting(input int lane, input int path, input int grant);
    int oldest;
    int oldest_path;
    int end_cycle;
    int ahead;
    int out_path;
    logic [135:0] header;
    logic skip;
    logic pending;
    turn_checks++;
    pending = 1'b0;
    for (int other = 0; other < 4; other++) begin
      if (other == lane)
        continue;
      oldest = -1;
      oldest_path = 0;
      skip = 1'b0;
      for (int tag = 0; tag < PATHS; tag++) begin
        out_path = 8 * other + tag;
        if (in_frame[out_path])
          skip = 1'b1;
        if (next_frame[out_path] < end_frame[out_path]) begin
          header = frame_header(out_path);
          if (int'(header[17:16]) != KIND_NORMAL)
            skip = 1'b1;
          end_cycle = record_cycle[int'(header[87:56])];
          if (end_cycle > 0 && (oldest < 0 || end_cycle < oldest)) begin
            oldest = end_cycle;
            oldest_path = out_path;
          end
        end
      end
      if (skip || oldest < 0 || grant - oldest >= LOG_CYCLES)
        continue;
      ahead = offers_between(other, oldest, grant);
      pending = 1'b1;
      if (oldest + OFFER_CYCLES + ahead <= grant)
        fail($sformatf("path %0d of lane %0d followed its own lane across a burst boundary while path %0d had waited since its last byte at cycle %0d (%0d beats of its lane since, grant no earlier than cycle %0d)",
                       path, lane, oldest_path, oldest, ahead, grant));
    end
    if (pending)
      turn_pending++;
  endtask

  // frames of segments up to the given one that have not left
  function automatic int outstanding(input int segment);
    int count;
    count = 0;
    for (int path = 0; path < OUT_PATHS; path++) begin
      if (in_frame[path])
        count++;
      for (int frame = next_frame[path]; frame < end_frame[path]; frame++) begin
        if (int'(expect_memory[frame_position[frame]][15:8]) > segment)
          break;
        count++;
      end
    end
    return count;
  endfunction

  // After its last frame has left, a segment waits long enough for a frame discarded at its end
  // to be counted (9 cycles to commit, and the count's own register) and for the output
  // counters to take the last EOP beat (12 cycles before a read's address phase).
  localparam int SETTLE_CYCLES = 24;

  logic drain_request;
  int   drain_segment;
  int   drain_limit;

  always begin
    wait (drain_request === 1'b1);
    drain_body(drain_segment, drain_limit);
    drain_request = 1'b0;
  end

  task automatic drain(input int segment, input int limit = 20000);
    drain_segment = segment;
    drain_limit = limit;
    drain_request = 1'b1;
    wait (drain_request === 1'b0);
  endtask

  task automatic drain_body(input int segment, input int limit);
    int start;
    start = cycle;
    while (outstanding(segment) > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d frames of segment %0d not delivered", outstanding(segment), segment));
        report_missing(segment);
        return;
      end
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic report_missing(input int segment);
    for (int path = 0; path < OUT_PATHS; path++)
      if (next_frame[path] < end_frame[path] || in_frame[path])
        $display("  path %0d: frame %0d of %0d next, %0d bytes into it", path, next_frame[path] - first_frame[path],
                 end_frame[path] - first_frame[path], delivered[path]);
  endtask

  // A core reset loses every frame of earlier segments that has not left.
  task automatic scoreboard_core_reset(input int segment);
    reset_segment = segment;
    for (int path = 0; path < OUT_PATHS; path++) begin
      in_frame[path] = 1'b0;
      while (next_frame[path] < end_frame[path]
             && int'(expect_memory[frame_position[next_frame[path]]][15:8]) < segment)
        next_frame[path]++;
      history_count[path] = 0;
      for (int register = 0; register < 4; register++) begin
        tally[path][register] = 32'd0;
        history_before[path][register] = 32'd0;
      end
    end
    beat_number = 0;
    held = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      for (int path = 0; path < PATHS; path++) begin
        ambiguous[lane][path] = 0;
        for (int reason = 0; reason < 8; reason++)
          adjust[lane][path][reason] = 0;
      end
  endtask

  // A counter read returns the value at one instant between 12 cycles before its address
  // phase and its completion.
  function automatic logic counter_allowed(input int path, input int register, input logic [31:0] value,
                                           input real address_time, input real done_time);
    real limit;
    int oldest;
    logic [31:0] base;
    limit = address_time - 12.0 * core_period;
    oldest = history_count[path] > HISTORY ? history_count[path] - HISTORY : 0;
    base = history_before[path][register];
    for (int entry = oldest; entry < history_count[path]; entry++) begin
      if (history_time[path][entry % HISTORY] <= limit)
        base = history_value[path][entry % HISTORY][register];
      else if (history_time[path][entry % HISTORY] <= done_time && history_value[path][entry % HISTORY][register] == value)
        return 1'b1;
    end
    if (oldest > 0 && history_time[path][oldest % HISTORY] > limit)
      return 1'b0;
    return value == base;
  endfunction

  // AHB-LITE MASTER
  // The specification puts a core access at about 6 hclk and 4 core_clk cycles, some 9.4 hclk
  // cycles, once the fabric sees the core out of reset, which takes it three hclk edges at most.
  localparam int CORE_WAITS_MIN = 4;
  localparam int CORE_WAITS_MAX = 12;

  logic ahb_active;                 // a data phase is open
  logic ahb_aborted;
  logic fabric_fresh;               // no core access has finished since the last fabric reset
  int   core_resets;
  real  core_release_time;
  int   address_drives;             // address phases driven so far
  real  drive_time;                 // when the latest address phase was driven

  always @(negedge hresetn)
    fabric_fresh = 1'b1;

  always @(negedge core_rst_n)
    core_resets++;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  logic        ahb_request;
  logic        request_write;
  logic [15:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  int          response_waits;
  real         response_address_time;
  real         response_done_time;

  always begin
    wait (ahb_request === 1'b1);
    ahb_transfer_body(request_write, request_address, request_size, request_data, response_data, response_error,
                      response_waits, response_address_time, response_done_time);
    ahb_request = 1'b0;
  end

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output logic error,
                              output int waits, output real address_time, output real done_time);
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = write_data;
    ahb_request = 1'b1;
    wait (ahb_request === 1'b0);
    read_data = response_data;
    error = response_error;
    waits = response_waits;
    address_time = response_address_time;
    done_time = response_done_time;
  endtask

  task automatic ahb_transfer_body(input logic write, input logic [15:0] address, input logic [2:0] size,
                                   input logic [31:0] write_data, output logic [31:0] read_data, output logic error,
                                   output int waits, output real address_time, output real done_time);
    logic ready;
    logic response;
    logic [31:0] data;
    logic error_cycle;
    logic settled;
    int resets;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    drive_time = $realtime;
    address_drives++;
    @(posedge hclk);
    address_time = $realtime;
    settled = core_rst_n === 1'b1 && address_time > core_release_time + 4.0 * fabric_period;
    resets = core_resets;
    ahb_active = 1'b1;
    ahb_aborted = 1'b0;
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    hwdata = write ? write_data : 32'($urandom);
    waits = 0;
    error_cycle = 1'b0;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        ahb_active = 1'b0;
        error = 1'b0;
        read_data = 32'd0;
        done_time = $realtime;
        return;
      end
      if ($isunknown({ready, response}))
        fail($sformatf("hreadyout or hresp unknown, address %04x", address));
      if (error_cycle && !(ready && response))
        fail($sformatf("ERROR response not completed in its second cycle, address %04x", address));
      if (ready && response && !error_cycle)
        fail($sformatf("ERROR response without its first cycle, address %04x", address));
      if (response && data !== 32'd0)
        fail($sformatf("hrdata %08x during an ERROR response, address %04x", data, address));
      @(posedge hclk);
      if (ready && hresetn !== 1'b1) begin
        // the fabric reset fell between the ready phase and the edge that would complete it
        ahb_aborted = 1'b1;
        ahb_active = 1'b0;
        error = 1'b0;
        read_data = 32'd0;
        done_time = $realtime;
        return;
      end
      if (ready)
        break;
      error_cycle = response;
      waits++;
      if (waits > 500) begin
        fail($sformatf("no response from address %04x", address));
        break;
      end
    end
    done_time = $realtime;
    ahb_active = 1'b0;
    error = response;
    read_data = data;
    if (write && !response && data !== 32'd0)
      fail($sformatf("hrdata %08x on a write to %04x", data, address));
    if (address >= 16'h0100 && !response && settled && !fabric_fresh && resets == core_resets
        && (waits < CORE_WAITS_MIN || waits > CORE_WAITS_MAX))
      fail($sformatf("core address %04x took %0d wait states, expected %0d to %0d", address, waits, CORE_WAITS_MIN,
                     CORE_WAITS_MAX));
    if (address >= 16'h0100)
      fabric_fresh = 1'b0;
    if (address < 16'h0100 && waits != (response ? 1 : 0))
      fail($sformatf("fabric address %04x took %0d wait states", address, waits));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    int waits;
    real address_time;
    real done_time;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error, waits, address_time, done_time);
    if (error)
      fail($sformatf("ERROR on a read of %04x", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    ahb_transfer(1'b1, address, 3'd2, data, read_data, error, waits, address_time, done_time);
    if (error)
      fail($sformatf("ERROR on a write of %04x", address));
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %04x: %08x, expected %08x under mask %08x", address, data, expected, mask));
  endtask

  task automatic check_error(input logic write, input logic [15:0] address, input logic [2:0] size,
                             input logic [31:0] data, input int max_waits);
    logic [31:0] read_data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    ahb_transfer(write, address, size, data, read_data, error, waits, address_time, done_time);
    if (!error)
      fail($sformatf("no ERROR for size %0d at %04x", size, address));
    if (waits > max_waits)
      fail($sformatf("ERROR at %04x after %0d wait states", address, waits));
  endtask

  // Reads the four counters of an output path and checks each against the frames seen.
  task automatic check_output_counters(input int path);
    logic [31:0] data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    for (int register = 0; register < 4; register++) begin
      ahb_transfer(1'b0, 16'(16'h2000 + 16 * path + 4 * register), 3'd2, 32'd0, data, error, waits,
                   address_time, done_time);
      if (error)
        fail($sformatf("ERROR on output counter %0d of path %0d", register, path));
      else if (!counter_allowed(path, register, data, address_time, done_time))
        fail($sformatf("output counter %0d of path %0d reads %0d, bench counts %0d", register, path, data,
                       tally[path][register]));
    end
  endtask

  // Bus monitor: with no data phase open the slave shows OKAY and ready.
  always @(negedge hclk) begin
    if (monitor_on && !ahb_active) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("slave not idle: hreadyout %b hresp %b", hreadyout, hresp));
      if (hresetn !== 1'b1 && hrdata !== 32'd0)
        fail("hrdata not zero in fabric reset");
    end
  end

  // CHECK RECORDS
  real window_beats;
  real window_cycles;

  logic checks_request;
  int   checks_segment;

  always begin
    wait (checks_request === 1'b1);
    run_checks_body(checks_segment);
    checks_request = 1'b0;
  end

  task automatic run_checks(input int segment);
    checks_segment = segment;
    checks_request = 1'b1;
    wait (checks_request === 1'b0);
  endtask

  // idle lanes while frames drain and checks run
  always @(posedge core_clk) begin
    if ((drain_request === 1'b1 || checks_request === 1'b1) && play_request !== 1'b1 && lane_junk !== 1'b1)
      drive_idle();
  end

  task automatic run_checks_body(input int segment);
    logic [95:0] record;
    int op;
    int lane;
    int register;
    int path;
    int reason;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    int expected;
    forever begin
      record = check_memory[check_pointer];
      op = int'(record[95:88]);
      if (op == OP_END || int'(record[87:80]) != segment)
        break;
      check_pointer++;
      address = record[79:64];
      value = record[63:32];
      mask = record[31:0];
      case (op)
        OP_READ: check_read(address, value, mask);
        OP_WRITE: ahb_write(address, value);
        OP_ERROR: check_error(mask[8], address, mask[2:0], value, address < 16'h0100 ? 1 : 100);
        OP_WAIT: repeat (int'(value)) @(posedge core_clk);
        OP_OUTCOUNT: check_output_counters(int'(address));
        OP_DISCARD: begin
          ahb_read(address, data);
          lane = (int'(address) - 'h1000) >> 10;
          register = (int'(address) >> 2) & 'hFF;
          expected = int'(value);
          if (register >= 'h40) begin
            path = (register - 'h40) >> 3;
            reason = register & 7;
            expected += adjust[lane][path][reason];
            if (reason == R_TRUNCATED && int'(data) > expected && int'(data) <= expected + ambiguous[lane][path])
              expected = int'(data);
          end
          if (data !== 32'(expected))
            fail($sformatf("slice %0d register %02x reads %0d, expected %0d", lane, register, data, expected));
        end
        OP_WINDOW: measure_window(record_cycle[int'(value)] + 24, int'(mask));
        OP_STEADY: check_steady(ready_rise, int'(value));
        OP_RATE: measure_rate(int'(value));
        default: fail($sformatf("bad check record %0d", check_pointer - 1));
      endcase
    end
  endtask

  // Beats over a window in which every lane is backlogged, and the worst 100 cycles in it.
  task automatic measure_window(input int start, input int length);
    int beats;
    int worst;
    int run;
    beats = 0;
    worst = 100;
    for (int past = start; past < start + length; past++) begin
      if (beat_log[past % LOG_CYCLES])
        beats++;
      if (past >= start + 99) begin
        run = 0;
        for (int inner = past - 99; inner <= past; inner++)
          if (beat_log[inner % LOG_CYCLES])
            run++;
        if (run < worst)
          worst = run;
      end
    end
    window_beats += beats;
    window_cycles += length;
    $display("window from cycle %0d: %0d beats in %0d cycles, worst 100 cycles %0d", start, beats, length, worst);
    if (worst < 99)
      fail($sformatf("only %0d beats in 100 cycles with every lane backlogged", worst));
  endtask

  // A beat in every cycle from the first beat taken at or after edge start, for length cycles.
  task automatic check_steady(input int start, input int length);
    int first;
    int missed;
    first = start;
    while (first < start + 100 && !beat_log[first % LOG_CYCLES])
      first++;
    missed = 0;
    for (int past = first; past < first + length; past++)
      if (!beat_log[past % LOG_CYCLES])
        missed++;
    $display("steady output from cycle %0d: %0d of %0d cycles without a beat", first, missed, length);
    if (first >= start + 100 || missed > 0)
      fail($sformatf("%0d of %0d cycles without a beat from cycle %0d, with no counter read", missed, length, first));
  endtask

  // backlog window from the first beat after pkt_ready rises
  task automatic measure_rate(input int length);
    int first;
    first = ready_rise;
    while (first < ready_rise + 100 && !beat_log[first % LOG_CYCLES])
      first++;
    if (first >= ready_rise + 100)
      fail("no beat in the 100 cycles after pkt_ready rose");
    else
      measure_window(first, length);
  endtask

  task automatic run_segment(input int segment);
    play_segment();
    drain(segment);
    run_checks(segment);
  endtask

  // RESETS
  task automatic assert_core_reset(input int next_segment);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    scoreboard_core_reset(next_segment);
  endtask

  task automatic power_on();
    logic [31:0] data;
    // Test mode passes both reset pins straight to every flop, so the falling pins clear the
    // whole design before the first clock edge, whatever the start state. Asynchronous
    // clears act in simulation only on a falling edge, which a synchronizer that starts at
    // zero never gives. The release is then taken through the synchronizers in functional
    // mode.
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    ready_mode = READY_HIGH;
    pkt_ready <= 1'b1;
    drive_idle();
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (8) @(posedge core_clk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    monitor_on = 1'b1;
    data = 32'd0;
    for (int poll = 0; poll < 200 && data != 32'h42; poll++)
      ahb_read(16'h0004, data);
    if (data !== 32'h42)
      fail($sformatf("STATUS %08x after power-on", data));
  endtask

  // RUNS
  task automatic run_generic(input int segments);
    for (int segment = 0; segment <= segments; segment++)
      run_segment(segment);
  endtask

  // Each segment leaves its frames open for a while before its checks, which may restart them,
  // and only then waits for its frames. In the pause the idle lanes step through every tag with
  // random data, which the open frames must ignore.
  localparam int PAUSE_CYCLES = 40;

  task automatic run_paused(input int segments);
    for (int segment = 0; segment <= segments; segment++) begin
      play_segment();
      for (int count = 0; count < PAUSE_CYCLES; count++) begin
        @(posedge core_clk);
        drive_idle();
        for (int lane = 0; lane < 4; lane++)
          lane_path[lane] <= 3'(count + lane);
      end
      run_checks(segment);
      drain(segment);
    end
  endtask

  task automatic run_workload();
    window_beats = 0.0;
    window_cycles = 0.0;
    run_generic(2);
    if (window_cycles > 0.0) begin
      $display("FIGURE out_beats_per_cycle %0.4f", window_beats / window_cycles);
      if (window_beats / window_cycles < 0.99)
        fail("output below 0.99 beats per cycle");
    end else begin
      fail("no throughput window");
    end
  endtask

  task automatic run_commit();
    latency_max = 0;
    run_generic(5);
    // Last byte at the lane to the first beat offered, output idle. The commit itself is not
    // seen at the ports; the buffer manager asserts its 9-cycle bound in every run.
    $display("FIGURE first_beat_latency_cycles %0d", latency_max);
    if (gap_misses > 0)
      fail($sformatf("%0d beats left later than the cycle after the beat before them", gap_misses));
  endtask

  task automatic run_cutthrough();
    run_generic(4);
    ready_mode = READY_LOW;
    play_segment();
    repeat (300) @(posedge core_clk);
    ready_mode = READY_HIGH;
    drain(5);
    run_checks(5);
    run_segment(6);
    run_segment(7);
  endtask

  task automatic run_queue();
    run_generic(1);
    ready_mode = READY_LOW;
    play_segment();
    repeat (200) @(posedge core_clk);
    ready_mode = READY_HIGH;
    drain(2);
    run_checks(2);
    run_segment(3);
    run_segment(4);
  endtask

  // counters polled while EOP beats leave, or only written
  logic polling;
  logic poll_writes;
  int   poll_paths [16];
  int   poll_count;
  logic read_distance_seen [16];

  task automatic poll_counters();
    logic [31:0] data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    int path;
    int register;
    int distance;
    int turn;
    turn = 0;
    while (polling) begin
      path = poll_paths[turn % poll_count];
      register = poll_writes ? turn % 4 : ((turn / poll_count) % 2 == 0 ? 0 : 2);
      turn++;
      if (poll_writes) begin
        ahb_transfer(1'b1, 16'(16'h2000 + 16 * path + 4 * register), 3'd2, $urandom, data, error, waits,
                     address_time, done_time);
        if (error)
          fail($sformatf("ERROR on a counter write of path %0d", path));
        repeat ($urandom % 2) @(posedge hclk);
        continue;
      end
      ahb_transfer(1'b0, 16'(16'h2000 + 16 * path + 4 * register), 3'd2, 32'd0, data, error, waits, address_time,
                   done_time);
      if (error)
        fail($sformatf("ERROR on a counter poll of path %0d", path));
      else if (!counter_allowed(path, register, data, address_time, done_time))
        fail($sformatf("poll of counter %0d of path %0d reads %0d, bench counts %0d", register, path, data,
                       tally[path][register]));
      if (history_count[path] > 0) begin
        distance = int'((address_time - history_time[path][(history_count[path] - 1) % HISTORY]) / core_period);
        if (distance >= 0 && distance < 16)
          read_distance_seen[distance] = 1'b1;
      end
      repeat ($urandom % 4) @(posedge hclk);
    end
  endtask

  task automatic set_poll_paths(input int segment);
    poll_count = 0;
    for (int path = 0; path < OUT_PATHS; path++)
      if (next_frame[path] < end_frame[path] && int'(expect_memory[frame_position[next_frame[path]]][15:8]) == segment) begin
        poll_paths[poll_count] = path;
        poll_count++;
      end
    if (poll_count == 0)
      fail($sformatf("segment %0d has no frames to poll", segment));
  endtask

  // Random output counter reads, back to back. Each address phase is at the second hclk edge
  // after the read before it completed, the fastest that the bench's master issues them.
  int poll_reads;

  task automatic poll_random_counters();
    logic [31:0] data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    int path;
    int register;
    while (polling) begin
      path = poll_paths[$urandom % poll_count];
      register = $urandom % 4;
      ahb_transfer(1'b0, 16'(16'h2000 + 16 * path + 4 * register), 3'd2, 32'd0, data, error, waits, address_time,
                   done_time);
      poll_reads++;
      if (error)
        fail($sformatf("ERROR on a counter read of path %0d", path));
      else if (!counter_allowed(path, register, data, address_time, done_time))
        fail($sformatf("read of counter %0d of path %0d reads %0d, bench counts %0d", register, path, data,
                       tally[path][register]));
    end
  endtask

  // The last held burst is met by counter writes only.
  task automatic run_counters();
    run_generic(1);
    for (int phase = 0; phase < 7; phase++) begin
      ready_mode = READY_LOW;
      play_segment();
      repeat (30) @(posedge core_clk);
      set_poll_paths(2 + 2 * phase);
      poll_writes = phase == 6;
      polling = 1'b1;
      fork
        poll_counters();
        begin
          if (poll_writes)
            repeat (20) @(posedge core_clk);
          ready_mode = READY_HIGH;
          drain(2 + 2 * phase);
          polling = 1'b0;
        end
      join
      run_checks(2 + 2 * phase);
      run_segment(3 + 2 * phase);
    end
    set_poll_paths(16);
    poll_writes = 1'b0;
    polling = 1'b1;
    fork
      poll_counters();
      begin
        play_segment();
        drain(16);
        polling = 1'b0;
      end
    join
    run_checks(16);
    run_segment(17);
    // The merge order is the design's, so these distances are reported and not required.
    for (int distance = 1; distance <= 4; distance++)
      $display("EOP events of one path %0d cycles apart with other paths between: %s", distance,
               distance_seen[distance] ? "seen" : "not seen");
    for (int distance = 0; distance < 12; distance++)
      $display("counter read %0d cycles after an event of its path: %s", distance,
               read_distance_seen[distance] ? "seen" : "not seen");
  endtask

  task automatic run_stall();
    run_segment(0);
    ready_mode = READY_RANDOM;
    play_segment();
    drain(1, 40000);
    run_checks(1);
    ready_mode = READY_HIGH;
    run_segment(2);
  endtask

  // Releases core_rst_n just after a rising hclk edge, with a core register read presented
  // for the first hclk edge after the release, and lane words for the first two core edges.
  task automatic release_core_reset(input logic play_ignored, output real release_time);
    real next_core;
    logic [31:0] data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    @(posedge core_clk);
    #2;
    lane_junk = 1'b0;
    // find an hclk edge that leaves the next core edge at least 2 ns after the release
    forever begin
      @(posedge core_clk);
      next_core = $realtime + core_period;
      if (last_hclk_rise + fabric_period + 1.0 < next_core - 2.0 && last_hclk_rise + fabric_period > $realtime + 1.0)
        break;
    end
    #1;
    if (play_ignored)
      drive_record(lane_memory[lane_pointer]);
    else
      drive_idle();
    @(posedge hclk);
    #1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0100;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    ahb_active = 1'b1;
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    if (!(hreadyout === 1'b0 && hresp === 1'b1))
      fail("core register access in the first hclk cycle after the core reset was not ERROR");
    @(negedge hclk);
    if (!(hreadyout === 1'b1 && hresp === 1'b1))
      fail("ERROR response did not complete in two cycles");
    @(posedge hclk);
    ahb_active = 1'b0;
  endtask

  // an output path whose good-frame counter has counted
  task automatic counted_path(output int path);
    path = -1;
    for (int index = OUT_PATHS - 1; index >= 0; index--)
      if (tally[index][0] != 32'd0)
        path = index;
    if (path < 0) begin
      fail("no frame counted before the core reset");
      path = 0;
    end
  endtask

  // The fabric sees the core out of reset within a few hclk edges of the release, and then
  // every counter reads zero and every core access completes with no extra wait. STATUS[1] is
  // taken as the inverse of STATUS[0], as both give the fabric's view of the core reset.
  task automatic check_after_release(input int path);
    logic [31:0] data;
    logic error;
    int waits;
    int polls;
    real address_time;
    real done_time;
    polls = 0;
    data = 32'h1;
    while (data[0] && polls < 10) begin
      ahb_read(16'h0004, data);
      if (data[1] === data[0])
        fail($sformatf("STATUS %08x after the core reset: [1] is not the inverse of [0]", data));
      polls++;
    end
    if (data[0])
      fail("STATUS[0] still set 10 reads after the core reset");
    for (int register = 0; register < 4; register++) begin
      ahb_transfer(1'b0, 16'(16'h2000 + 16 * path + 4 * register), 3'd2, 32'd0, data, error, waits, address_time,
                   done_time);
      if (error)
        fail($sformatf("ERROR on output counter %0d of path %0d after the core reset", register, path));
      else if (!counter_allowed(path, register, data, address_time, done_time))
        fail($sformatf("output counter %0d of path %0d reads %0d right after the core reset, bench counts %0d", register,
                       path, data, tally[path][register]));
      if (waits > CORE_WAITS_MAX)
        fail($sformatf("output counter read took %0d wait states right after the core reset", waits));
    end
    ahb_transfer(1'b0, 16'h0104, 3'd2, 32'd0, data, error, waits, address_time, done_time);
    if (error || data !== 32'd1 || waits > CORE_WAITS_MAX)
      fail($sformatf("CORE_STATUS right after the core reset: %08x, error %b, %0d wait states", data, error, waits));
  endtask

  task automatic run_core_reset();
    real release_time;
    real address_time;
    real done_time;
    logic [31:0] data;
    logic error;
    int waits;
    int counted;
    run_segment(0);

    // reset in mid-traffic
    play_segment();
    counted_path(counted);
    assert_core_reset(2);
    lane_junk = 1'b1;
    repeat (4) @(posedge hclk);
    check_read(16'h0004, 32'h41);
    check_error(1'b0, 16'h0100, 3'd2, 32'd0, 1);
    check_error(1'b1, 16'h2000, 3'd2, 32'd5, 1);
    check_error(1'b0, 16'h1020, 3'd2, 32'd0, 1);
    check_read(16'h0008, 32'hCAFEF00D);
    repeat (20) @(posedge core_clk);

    // release: the access at the first hclk edge gets ERROR, lane words at edges 1 and 2 are
    // ignored, and the word at edge 3 is the first of the next segment
    fork
      begin
        @(posedge core_rst_n);
        @(posedge core_clk);
        #1;
        drive_record(lane_memory[lane_pointer + 1]);
        lane_pointer += 2;
        play_segment();
      end
      begin
        release_core_reset(1'b1, release_time);
        check_after_release(counted);
        check_read(16'h0004, 32'h42);
        check_read(16'h0100, 32'd0);
        check_read(16'h1000 + 4 * 'h0B, 32'h5);
      end
    join
    drain(2);
    run_checks(2);
    run_segment(3);

    // reset during a core register write, in mid-traffic
    play_segment();
    fork
      begin
        ahb_transfer(1'b1, 16'h0100, 3'd2, 32'h5A5AA5A5, data, error, waits, address_time, done_time);
        if (waits > 60)
          fail("write met by a core reset never finished");
        $display("write met by a core reset: %s after %0d wait states", error ? "ERROR" : "OKAY", waits);
      end
      begin
        repeat (3) @(posedge hclk);
        assert_core_reset(5);
        lane_junk = 1'b1;
      end
    join
    repeat (12) @(posedge core_clk);
    release_core_reset(1'b0, release_time);
    play_segment();
    drain(5);
    run_checks(5);
    run_segment(6);
  endtask

  task automatic fabric_reset_release(input logic [15:0] ignored_first, input logic [15:0] ignored_second);
    // transfers sampled at the first two hclk edges after hresetn rises are ignored
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ignored_first;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hwdata = 32'h11111111;
    haddr = ignored_second;
    @(posedge hclk);
    #1;
    hwdata = 32'h22222222;
    haddr = 16'h0008;
    hwrite = 1'b0;
    @(posedge hclk);
    ahb_active = 1'b1;
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0)
      fail($sformatf("read at the third hclk edge after the fabric reset: ready %b resp %b data %08x", hreadyout, hresp,
                     hrdata));
    @(posedge hclk);
    ahb_active = 1'b0;
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    run_segment(0);
    fork
      play_segment();
      begin
        repeat (300) @(posedge core_clk);
        ahb_write(16'h0008, 32'h600DCAFE);
        ahb_write(16'h0100, 32'h0000BEEF);

        // reset during a core register write
        fork
          ahb_transfer(1'b1, 16'h0100, 3'd2, 32'h600DF00D, data, error, waits, address_time, done_time);
          begin
            repeat (3) @(posedge hclk);
            #1;
            hresetn = 1'b0;
          end
        join
        if (!ahb_aborted)
          fail("core register write finished before the fabric reset");
        repeat (2) @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = 16'h0008;
        hwrite = 1'b1;
        hsize = 3'd2;
        repeat (3) @(posedge hclk);
        #1;
        hwdata = 32'hBAD0BAD0;
        fabric_reset_release(16'h0008, 16'h0008);
        ahb_transfer(1'b0, 16'h0100, 3'd2, 32'd0, data, error, waits, address_time, done_time);
        if (error || (data !== 32'h0000BEEF && data !== 32'h600DF00D))
          fail($sformatf("CORE_SCRATCH after a fabric reset in its write: %08x", data));
        ahb_write(16'h0100, 32'h0A0B0C0D);
        check_read(16'h0100, 32'h0A0B0C0D);
        check_read(16'h0008, 32'd0);

        // reset with no access open, then the first access after it
        repeat (200) @(posedge core_clk);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        fabric_reset_release(16'h0100, 16'h2000);
        check_read(16'h0100, 32'h0A0B0C0D);
        check_read(16'h0000, 32'h50470100);
        check_read(16'h0004, 32'h42);
      end
    join
    drain(1);
    run_checks(1);
    run_segment(2);
  endtask

  // AHB cases that the check records cannot express
  task automatic regs_protocol();
    logic [31:0] data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    int start;
    int least;
    int most;

    // IDLE and BUSY with hsel high, a NONSEQ without hsel, and one while another slave holds hready low
    for (int kind = 0; kind < 4; kind++) begin
      @(posedge hclk);
      #1;
      hsel = kind != 2;
      htrans = kind == 0 ? 2'b00 : (kind == 1 ? 2'b01 : 2'b10);
      haddr = 16'h0008;
      hwrite = 1'b1;
      hsize = 3'd2;
      other_slave = kind == 3;
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = 32'hFFFF0000;
      other_slave = 1'b0;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("transfer kind %0d was answered", kind));
    end
    check_read(16'h0008, 32'h13572468);

    // back-to-back fabric reads
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = 16'h0000;
    @(posedge hclk);
    ahb_active = 1'b1;
    #1;
    haddr = 16'h0004;
    for (int index = 0; index < 3; index++) begin
      @(negedge hclk);
      data = hrdata;
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || data !== (index == 0 ? 32'h50470100 : (index == 1 ? 32'h42 : 32'h13572468)))
        fail($sformatf("pipelined read %0d: %08x", index, data));
      @(posedge hclk);
      #1;
      haddr = 16'h0008;
      if (index == 1) begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
    end
    ahb_active = 1'b0;

    // A BADTAG clear that meets counts keeps the words counted after it. We take the count to
    // follow the word's sampling edge by less than 16 cycles, so the result lies between the
    // words sampled after the completion and those sampled from 16 cycles before the address phase.
    fork
      begin
        @(posedge core_clk);
        start = cycle + 2;
        for (int count = 0; count < 240; count++) begin
          lane_valid[2] <= 1'b1;
          lane_path[2] <= 3'(4 + count % 4);
          lane_data[2] <= $urandom;
          @(posedge core_clk);
        end
        drive_idle();
      end
      begin
        repeat (80) @(posedge core_clk);
        ahb_transfer(1'b1, 16'(16'h1000 + 16'h800 + 4), 3'd2, 32'h0, data, error, waits, address_time, done_time);
        if (error)
          fail("ERROR on a BADTAG clear");
      end
    join
    repeat (20) @(posedge core_clk);
    least = 0;
    most = 0;
    for (int sample = start; sample < start + 240; sample++) begin
      if (edge_time[sample % LOG_CYCLES] > done_time)
        least++;
      if (edge_time[sample % LOG_CYCLES] >= address_time - 16.0 * core_period)
        most++;
    end
    ahb_read(16'(16'h1000 + 16'h800 + 4), data);
    if (int'(data) < least || int'(data) > most)
      fail($sformatf("BADTAG cleared among counts reads %0d, allowed %0d to %0d", data, least, most));
    ahb_write(16'(16'h1000 + 16'h800 + 4), 32'hFFFF);
    check_read(16'(16'h1000 + 16'h800 + 4), 32'd0);

    // Bad-tag words on every lane in every cycle saturate the four BADTAG counters. Reads of
    // lane 1 meet its counts, and must lie between the words sampled 16 cycles before the
    // address phase and those sampled before the completion.
    fork
      begin
        @(posedge core_clk);
        start = cycle + 2;
        for (int count = 0; count < 65540; count++) begin
          for (int lane = 0; lane < 4; lane++) begin
            lane_valid[lane] <= 1'b1;
            lane_path[lane] <= 3'(PATHS + (count + lane) % (8 - PATHS));
            lane_data[lane] <= $urandom;
          end
          @(posedge core_clk);
        end
        drive_idle();
      end
      begin
        repeat (200) @(posedge core_clk);
        for (int read = 0; read < 6; read++) begin
          ahb_transfer(1'b0, 16'(16'h1000 + 16'h400 + 4), 3'd2, 32'h0, data, error, waits, address_time, done_time);
          least = 0;
          most = 0;
          for (int sample = start; sample <= cycle; sample++) begin
            if (edge_time[sample % LOG_CYCLES] < address_time - 16.0 * core_period)
              least++;
            if (edge_time[sample % LOG_CYCLES] < done_time)
              most++;
          end
          if (error || int'(data) < least || int'(data) > most)
            fail($sformatf("BADTAG read among counts: %0d, error %b, allowed %0d to %0d", data, error, least, most));
          repeat ($urandom % 40) @(posedge core_clk);
        end
      end
    join
    repeat (20) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      check_read(16'(16'h1000 + 16'h400 * lane + 4), 32'hFFFF);
      ahb_write(16'(16'h1000 + 16'h400 * lane + 4), 32'($urandom));
      check_read(16'(16'h1000 + 16'h400 * lane + 4), 32'h0);
    end
  endtask

  task automatic run_regs();
    run_segment(0);
    regs_protocol();
    for (int segment = 1; segment <= 5; segment++)
      run_segment(segment);
  endtask

  // SHORT FRAMES ACROSS A CORE RESET
  // Lane 0 brings a 32-byte frame every 9.25 cycles from the first word taken after the
  // release, so its 16 descriptors last about 150 cycles unless the merge takes its lines at once.
  task automatic run_reset_short();
    real release_time;
    int counted;
    logic [31:0] data;
    run_segment(0);
    ahb_read(16'h2000 + 16 * 8, data);
    if (data == 32'd0)
      fail("path 8 counted no frame before the core reset");

    play_segment();
    counted_path(counted);
    if (tally[8][0] != 32'd0)
      counted = 8;
    assert_core_reset(2);
    lane_junk = 1'b1;
    repeat (20) @(posedge core_clk);
    fork
      begin
        @(posedge core_rst_n);
        @(posedge core_clk);
        #1;
        drive_record(lane_memory[lane_pointer + 1]);
        lane_pointer += 2;
        play_segment();
      end
      begin
        release_core_reset(1'b1, release_time);
        check_after_release(counted);
      end
    join
    drain(2);
    run_checks(2);
    run_segment(3);
  endtask

  // REGISTER ACCESSES MET BY RESETS
  // The resets are swept in 1 ns steps from the driven address phase to 10 ns past the end of
  // a plain access, half a step off the hclk edges, since an edge and a reset at one instant
  // race in simulation.
  localparam logic [15:0] SWEEP_CFG = 16'h1000 + 16'h400 * 3 + 4 * (8 + 3);   // lane 3 path 3, no traffic

  logic [31:0] sweep_scratch;       // CORE_SCRATCH as the bench knows it
  logic [31:0] sweep_cfg;           // CFG of lane 3 path 3

  // every writable core register, and the slice counters through the segment's checks
  task automatic check_writable();
    check_read(16'h0100, sweep_scratch);
    for (int lane = 0; lane < 4; lane++)
      for (int path = 0; path < PATHS; path++)
        check_read(16'(16'h1000 + 16'h400 * lane + 4 * (8 + path)),
                   16'(16'h1000 + 16'h400 * lane + 4 * (8 + path)) == SWEEP_CFG ? sweep_cfg : 32'h5);
  endtask

  task automatic access_window(input logic write, input logic [15:0] address, input logic [31:0] value,
                               output int window);
    logic [31:0] data;
    logic error;
    int waits;
    real address_time;
    real done_time;
    ahb_transfer(write, address, 3'd2, value, data, error, waits, address_time, done_time);
    if (error)
      fail($sformatf("ERROR on a plain access to %04x", address));
    window = int'(done_time - drive_time) + 10;
  endtask

  task automatic sweep_fabric_reset(input logic [15:0] address, input logic [31:0] flip);
    logic [31:0] value;
    logic [31:0] next;
    logic [31:0] data;
    logic error;
    logic done;
    int waits;
    int window;
    int drives;
    int olds;
    int news;
    real address_time;
    real done_time;
    value = address == 16'h0100 ? sweep_scratch : sweep_cfg;
    access_window(1'b0, address, 32'd0, window);
    olds = 0;
    news = 0;
    for (int step = 0; step <= window; step++) begin
      next = value ^ flip;
      drives = address_drives;
      fork
        ahb_transfer(1'b1, address, 3'd2, next, data, error, waits, address_time, done_time);
        begin
          wait (address_drives != drives);
          #(real'(step) + 0.5);
          hresetn = 1'b0;
        end
      join
      done = !ahb_aborted;
      if (trace)
        $display("fabric reset %0d.5 ns after the address phase of a write of %04x: %s after %0d wait states", step,
                 address, done ? "completed" : "cut off", waits);
      if (error)
        fail($sformatf("ERROR on a write of %04x met by a fabric reset %0d.5 ns after its address phase", address, step));
      repeat (2) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      repeat (3) @(posedge hclk);
      ahb_read(address, data);
      if (data === next) begin
        news++;
        value = next;
      end else if (data === value && !done) begin
        olds++;
      end else begin
        fail($sformatf("%04x reads %08x after a fabric reset %0d.5 ns into a write of %08x over %08x, completed %b", address,
                       data, step, next, value, done));
        value = data;
      end
      if (address == 16'h0100)
        sweep_scratch = value;
      else
        sweep_cfg = value;
      check_read(address == 16'h0100 ? SWEEP_CFG : 16'h0100, address == 16'h0100 ? sweep_cfg : sweep_scratch);
      check_read(16'h0008, 32'd0);
      if (step % 16 == 15)
        check_writable();
    end
    check_writable();
    $display("fabric reset across writes of %04x: %0d offsets to %0d ns, %0d left the old value, %0d wrote the new",
             address, window + 1, window, olds, news);
    if (olds == 0 || news == 0)
      fail($sformatf("fabric reset sweep of %04x did not span the write", address));
  endtask

  task automatic sweep_core_reset();
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    int waits;
    int window;
    int drives;
    int okays;
    int refused;
    real address_time;
    real done_time;
    access_window(1'b0, 16'h0100, 32'd0, window);
    okays = 0;
    refused = 0;
    for (int step = 0; step <= window; step++) begin
      value = 32'hC0DE0000 ^ (32'(step) * 32'h01010101) ^ 32'h00005A5A;
      ahb_write(16'h0100, value);
      drives = address_drives;
      fork
        ahb_transfer(1'b0, 16'h0100, 3'd2, 32'd0, data, error, waits, address_time, done_time);
        begin
          wait (address_drives != drives);
          #(real'(step) + 0.5);
          core_rst_n = 1'b0;
          scoreboard_core_reset(2);
          #(2.0 * fabric_period + 0.5);
          core_rst_n = 1'b1;
        end
      join
      if (error) begin
        refused++;
      end else begin
        okays++;
        if (data !== value)
          fail($sformatf("read of CORE_SCRATCH met by a core reset %0d.5 ns after its address phase: OKAY with %08x, before the reset %08x",
                         step, data, value));
      end
      repeat (4) @(posedge hclk);
      data = 32'h1;
      for (int poll = 0; poll < 10 && data[0]; poll++)
        ahb_read(16'h0004, data);
      if (data[0])
        fail("STATUS[0] still set 10 reads after the core reset");
    end
    $display("core reset across reads of CORE_SCRATCH: %0d offsets to %0d ns, %0d OKAY, %0d ERROR", window + 1, window,
             okays, refused);
    if (okays == 0 || refused == 0)
      fail("core reset sweep did not span the read");
    sweep_scratch = 32'd0;
    sweep_cfg = 32'h5;
    check_writable();
  endtask

  task automatic run_reset_sweep();
    run_segment(0);
    sweep_scratch = 32'h0F1E2D3C;
    sweep_cfg = 32'h5;
    ahb_write(16'h0100, sweep_scratch);
    sweep_fabric_reset(16'h0100, 32'hFFFFFFFF);
    sweep_fabric_reset(SWEEP_CFG, 32'h7);
    ahb_write(SWEEP_CFG, 32'h5);
    sweep_cfg = 32'h5;
    run_segment(1);
    sweep_core_reset();
    run_segment(2);
  endtask

  // COUNTER READS UNDER LOAD
  // Every path holds 16 one-line frames when pkt_ready rises, and counter reads run back to back
  // from before the rise until the frames have left. Each round's checks measure the window.
  localparam int RATE_ROUNDS = 4;

  task automatic run_counter_rate();
    window_beats = 0.0;
    window_cycles = 0.0;
    poll_reads = 0;
    run_segment(0);
    for (int round = 1; round <= RATE_ROUNDS; round++) begin
      ready_mode = READY_LOW;
      play_segment();
      repeat (30) @(posedge core_clk);
      set_poll_paths(round);
      polling = 1'b1;
      fork
        poll_random_counters();
        begin
          repeat (40) @(posedge core_clk);
          ready_mode = READY_HIGH;
          drain(round);
          polling = 1'b0;
        end
      join
      run_checks(round);
    end
    run_segment(RATE_ROUNDS + 1);
    if (window_cycles > 0.0) begin
      $display("counter reads: %0d, %0.4f beats per cycle with every lane backlogged", poll_reads,
               window_beats / window_cycles);
      if (window_beats / window_cycles < 0.99)
        fail("output below 0.99 beats per cycle while counters were read");
    end else begin
      fail("no throughput window");
    end
  endtask

  // Every lane full of one-line frames with pkt_ready high, met by counter reads throughout.
  task automatic run_counter_load();
    int start;
    poll_reads = 0;
    run_segment(0);
    start = cycle;
    set_poll_paths(1);
    polling = 1'b1;
    fork
      poll_random_counters();
      begin
        play_segment();
        drain(1);
        polling = 1'b0;
      end
    join
    $display("counter reads: %0d in %0d cycles of traffic", poll_reads, cycle - start);
    run_checks(1);
    run_segment(2);
  endtask

  // FABRIC RESET WITH THE CORE HELD IN RESET
  // The transfers after the release are given one letter an edge, from the first hclk edge after
  // hresetn rises: S a STATUS read, R a core register read, W a core register write, and - IDLE.
  // The first two edges are ignored. From the third the slave answers, STATUS reads the core in
  // reset and a core access gets ERROR with no wait state. In the first cycle of an ERROR the
  // master turns its next transfer into IDLE.
  localparam logic [31:0] STATUS_HELD = 32'h41;

  task automatic held_fabric_reset(input int cycles, input real fall, input real rise, input string kinds,
                                   input logic [15:0] core_address, input logic core_falls);
    localparam int NONE = 0;
    localparam int STATUS_DATA = 1;
    localparam int ERROR_FIRST = 2;
    localparam int ERROR_SECOND = 3;
    int phase;
    int waits;
    byte kind;
    string label;
    label = $sformatf("fabric reset of %0d cycles (%0.1f to %0.1f ns after hclk edges)%s, transfers %s", cycles, fall,
                      rise, core_falls ? " with the core reset falling with it" : "", kinds);
    @(posedge hclk);
    #(fall);
    hresetn = 1'b0;
    if (core_falls) begin
      core_rst_n = 1'b0;
      scoreboard_core_reset(reset_segment);
    end
    repeat (cycles) @(posedge hclk);
    #(rise);
    hresetn = 1'b1;
    ahb_active = 1'b1;
    phase = NONE;
    for (int edge_number = 1; edge_number <= kinds.len() + 2; edge_number++) begin
      kind = edge_number <= kinds.len() ? kinds[edge_number - 1] : "-";
      if (phase == ERROR_FIRST)
        kind = "-";
      hsel = kind != "-";
      htrans = kind != "-" ? 2'b10 : 2'b00;
      haddr = kind == "S" ? 16'h0004 : core_address;
      hwrite = kind == "W";
      hsize = 3'd2;
      @(posedge hclk);
      if (phase == ERROR_FIRST)
        phase = ERROR_SECOND;
      else if (kind == "-" || edge_number <= 2)
        phase = NONE;
      else if (kind == "S")
        phase = STATUS_DATA;
      else
        phase = ERROR_FIRST;
      #1;
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 16'($urandom);
      hwdata = kind == "W" ? 32'hC0DEC0DE : 32'($urandom);
      @(negedge hclk);
      case (phase)
        NONE:
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("%s: edge %0d answered with ready %b resp %b", label, edge_number, hreadyout, hresp));
        STATUS_DATA:
          if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== STATUS_HELD)
            fail($sformatf("%s: STATUS at edge %0d: ready %b resp %b data %08x, expected %08x", label, edge_number,
                           hreadyout, hresp, hrdata, STATUS_HELD));
        ERROR_FIRST:
          if (hreadyout !== 1'b0 || hresp !== 1'b1 || hrdata !== 32'd0)
            fail($sformatf("%s: %04x at edge %0d: ready %b resp %b data %08x, expected the first ERROR cycle", label,
                           core_address, edge_number, hreadyout, hresp, hrdata));
        default:
          if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'd0)
            fail($sformatf("%s: %04x: ready %b resp %b data %08x, expected the second ERROR cycle", label,
                           core_address, hreadyout, hresp, hrdata));
      endcase
    end
    // a slave that took wait states is let finish before the next step
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 100) begin
      @(negedge hclk);
      waits++;
    end
    @(posedge hclk);
    ahb_active = 1'b0;
  endtask

  task automatic run_reset_held();
    real release_time;
    real offsets [4];
    int counted;
    offsets = '{1.0, 3.5, 6.0, 8.5};
    run_segment(0);
    counted_path(counted);
    assert_core_reset(1);
    lane_junk = 1'b1;
    repeat (4) @(posedge hclk);
    check_read(16'h0004, STATUS_HELD);

    // the core held in reset since long before, fabric resets of 2 to 4 cycles falling and rising
    // at every offset within the hclk cycle
    for (int cycles = 2; cycles <= 4; cycles++)
      for (int variant = 0; variant < 4; variant++) begin
        case (variant)
          0: held_fabric_reset(cycles, offsets[cycles % 4], offsets[(cycles + 1) % 4], "SSSS", 16'h0100, 1'b0);
          1: held_fabric_reset(cycles, offsets[(cycles + 1) % 4], offsets[(cycles + 3) % 4], "SRR-S", 16'h0100, 1'b0);
          2: held_fabric_reset(cycles, offsets[(cycles + 2) % 4], offsets[cycles % 4], "WSSW", 16'h0100, 1'b0);
          default: held_fabric_reset(cycles, offsets[(cycles + 3) % 4], offsets[(cycles + 2) % 4], "RRR-S",
                                     16'h2000 + 16'(16 * cycles), 1'b0);
        endcase
        repeat (variant + cycles) @(posedge core_clk);
      end

    // power-on order: both resets fall together and the fabric is released first
    for (int cycles = 2; cycles <= 4; cycles++) begin
      release_core_reset(1'b0, release_time);
      check_after_release(counted);
      check_read(16'h0004, 32'h42);
      held_fabric_reset(cycles, offsets[(cycles + 1) % 4], offsets[(cycles + 2) % 4], cycles == 3 ? "SSR-S" : "SSSR",
                        cycles == 3 ? 16'h0104 : 16'h1000 + 16'h400 * 16'(cycles - 1) + 16'h20, 1'b1);
      check_read(16'h0004, STATUS_HELD);
    end

    release_core_reset(1'b0, release_time);
    check_after_release(counted);
    play_segment();
    drain(1);
    run_checks(1);
    run_segment(2);
  endtask

  // MAIN
  string tests;                     // +test=NAME, or names separated by commas, each run in turn

  task automatic start_part();
    monitor_on = 1'b0;
    settled_seen = 1'b0;
    ahb_active = 1'b0;
    ahb_aborted = 1'b0;
    fabric_fresh = 1'b0;
    lane_junk = 1'b0;
    polling = 1'b0;
    poll_writes = 1'b0;
    ready_rise = 0;
    other_slave = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    pkt_ready <= 1'b1;
    ready_mode = READY_HIGH;
    ready_run = 0;
    turn_checks = 0;
    gap_misses = 0;
    turn_pending = 0;
    latency_max = 0;
    reset_segment = 0;
    lane_pointer = 0;
    check_pointer = 0;
    window_beats = 0.0;
    window_cycles = 0.0;
    for (int index = 0; index < LOG_CYCLES; index++) begin
      beat_log[index] = 1'b0;
      eop_log[index] = 6'd0;
    end
    for (int index = 0; index < LANE_RECORDS; index++) begin
      lane_memory[index] = 'x;
      record_cycle[index] = 0;
    end
    for (int index = 0; index < EXPECT_RECORDS; index++)
      expect_memory[index] = 'x;
    for (int index = 0; index < CHECK_RECORDS; index++)
      check_memory[index] = 'x;
    for (int lane = 0; lane < 4; lane++)
      for (int path = 0; path < PATHS; path++) begin
        ambiguous[lane][path] = 0;
        for (int reason = 0; reason < 8; reason++)
          adjust[lane][path][reason] = 0;
      end
    clear_scoreboard();
    load_files();
    for (int path = 0; path < OUT_PATHS; path++)
      next_frame[path] = first_frame[path];
    power_on();
  endtask

  task automatic run_part();
    start_part();
    case (test)
      "workload": run_workload();
      "pos": run_generic(4);
      "gfp": run_generic(6);
      "commit": run_commit();
      "cutthrough": run_cutthrough();
      "counters": run_counters();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "queue": run_queue();
      "regs": run_regs();
      "stall": run_stall();
      "release": run_generic(1);
      "long_frames": run_generic(1);
      "fairness": run_generic(2);
      "reset_short": run_reset_short();
      "reset_sweep": run_reset_sweep();
      "long_pairs": run_generic(18);
      "restarts": run_paused(16);
      "region_fill": run_generic(16);
      "counter_rate": run_counter_rate();
      "counter_load": run_counter_load();
      "reset_held": run_reset_held();
      default: fail("unknown test");
    endcase
    if (lane_memory[lane_pointer][147:144] != REC_END)
      fail($sformatf("lane records left at %0d", lane_pointer));
    if (check_memory[check_pointer][95:88] != 8'(OP_END))
      fail($sformatf("check records left at %0d", check_pointer));
    if (outstanding(255) > 0) begin
      fail("frames left undelivered");
      report_missing(255);
    end
    $display("%s: round robin: %0d grant boundaries inside a lane run, %0d with another lane's frame pending", test,
             turn_checks, turn_pending);
  endtask

  initial begin
    failure_limit = 20;
    play_request = 1'b0;
    drain_request = 1'b0;
    ahb_request = 1'b0;
    checks_request = 1'b0;
    errors = 0;
    core_resets = 0;
    core_release_time = 0.0;
    address_drives = 0;
    drive_time = 0.0;
    beats_taken = 0;
    for (int index = 0; index < 5; index++)
      distance_seen[index] = 1'b0;
    for (int index = 0; index < 16; index++)
      read_distance_seen[index] = 1'b0;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("failures=%d", failure_limit))
      failure_limit = 20;

    begin
      int first;
      first = 0;
      for (int index = 0; index <= tests.len(); index++)
        if (index == tests.len() || tests[index] == ",") begin
          test = tests.substr(first, index - 1);
          run_part();
          first = index + 1;
        end
    end

    test = tests;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #3ms;
    fail("watchdog");
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  end

endmodule
