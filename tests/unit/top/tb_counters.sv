// Unit test of the counter engine: valid flags after reset, forwarding at every distance, and exact counts.
`timescale 1ns/1ps
module tb_counters;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pkt_valid = 1'b0;
  logic        pkt_ready = 1'b1;
  logic [4:0]  pkt_path = '0;
  logic        pkt_eop = 1'b0;
  logic [4:0]  pkt_bytes = '0;
  logic        pkt_error = 1'b0;
  logic        eop_taken = 1'b0;
  logic        events_full;
  logic        read_request = 1'b0;
  logic [7:0]  read_addr = '0;
  logic        read_bytes = 1'b0;
  logic        read_valid;
  logic [31:0] read_data;

  always #4.2865 clk = !clk;

  pgd_counters dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .pkt_path     (pkt_path),
    .pkt_eop      (pkt_eop),
    .pkt_bytes    (pkt_bytes),
    .pkt_error    (pkt_error),
    .eop_taken    (eop_taken),
    .events_full  (events_full),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_bytes   (read_bytes),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // MODEL
  // Counters change in the order in which the engine issues events, and a read
  // returns the value after every event issued before it.
  longint unsigned frames [64];
  longint unsigned bytes [64];
  int              length [32];
  int              event_addr [$];
  int              event_len [$];
  logic [31:0]     expected [$];
  int              errors = 0;
  int              reads_checked = 0;
  int              forwarded [4];
  int              holds = 0;
  int              issued = 0;
  int              last_issue [64];
  int              distance [10];
  int              now = 0;
  int              stale_before_reset = 0;
  int              masked = 0;                       // flag clear, RAM data non-zero, no write in flight
  int              first_forwarded = 0;              // flag clear, a write in flight forwarded

  always @(posedge clk) begin
    if (rst_n) begin
      // beats taken at this edge
      if (pkt_valid && pkt_ready) begin
        length[pkt_path] += pkt_bytes;
        if (pkt_eop) begin
          event_addr.push_back({pkt_path, pkt_error});
          event_len.push_back(length[pkt_path]);
          length[pkt_path] = 0;
        end
      end
      // port A issue at this edge: a read goes ahead of an event
      now++;
      if (read_request) begin
        if (now - last_issue[read_addr[5:0]] < 10) distance[now - last_issue[read_addr[5:0]]]++;
        expected.push_back(read_bytes ? 32'(bytes[read_addr[5:0]]) : 32'(frames[read_addr[5:0]]));
      end else if (dut.issue_event) begin
        automatic int a = event_addr.pop_front();
        automatic int n = event_len.pop_front();
        if ({2'b00, 6'(a)} != dut.issue_addr) begin
          errors++;
          $display("%0t: event order: engine issues %h, model %h", $time, dut.issue_addr, a);
        end
        frames[a] += 1;
        bytes[a] += n;
        last_issue[a] = now;
        issued++;
      end
      // which write the add stage forwards from
      if (dut.add_stage) begin
        if (dut.hit_pending) forwarded[1]++;
        else if (dut.hit_older) forwarded[2]++;
        else if (dut.hit_oldest) forwarded[3]++;
        else forwarded[0]++;
        if (!dut.add_stage_written && (dut.hit_pending || dut.hit_older || dut.hit_oldest)) first_forwarded++;
        else if (!dut.add_stage_written && dut.frames_read != 0) masked++;
      end
      if (read_valid) begin
        automatic logic [31:0] e = expected.pop_front();
        reads_checked++;
        if (read_data !== e) begin
          errors++;
          if (errors < 20) $display("%0t: read %h, expected %h", $time, read_data, e);
        end
      end
    end
  end

  // DRIVER
  // Beats are taken by a model of the merge, which holds an EOP beat while the
  // engine reports four outstanding events, and appear at the output a cycle later.
  typedef struct {
    int  path;
    int  beats;
    int  last_bytes;
    bit  error;
  } frame_t;

  frame_t plan [$];
  int     plan_beat = 0;
  int     read_plan [$];                              // cycle of each planned read, relative to the start
  int     read_target [$];
  int     cycle = 0;

  task automatic add_frame(input int path, input int beats, input int last_bytes, input bit error);
    frame_t f;
    f.path = path;
    f.beats = beats;
    f.last_bytes = last_bytes;
    f.error = error;
    plan.push_back(f);
  endtask

  task automatic issue_read(input int addr, input bit want_bytes);
    @(negedge clk);
    read_request = 1'b1;
    read_addr    = 8'(addr);
    read_bytes   = want_bytes;
    @(negedge clk);
    read_request = 1'b0;
  endtask

  // Runs the planned frames. gap_pct leaves idle cycles, read_every issues a
  // read of read_path every so many cycles (of every counter in turn when
  // read_path is negative), ready_pct drops pkt_ready.
  task automatic run_plan(input int gap_pct, input int read_every, input int read_path, input int ready_pct);
    logic pending;
    logic [4:0] p_path;
    logic p_eop;
    logic [4:0] p_bytes;
    logic p_error;
    pending = 0;
    while (plan.size() != 0 || pending || pkt_valid) begin
      @(negedge clk);
      cycle++;
      read_request = (read_every != 0) && (cycle % read_every == 0);
      if (read_every != 0 && read_path < 0) begin
        read_addr  = 8'((cycle / read_every) % 64);
        read_bytes = (cycle / read_every / 64) % 2 == 1;
      end else if (read_every != 0) begin
        read_addr  = 8'({5'(read_path), 1'(0)});
        read_bytes = (cycle / read_every / 2) % 2 == 1;
      end
      eop_taken    = 1'b0;
      // output stage: the beat stays until taken
      if (!(pkt_valid && !pkt_ready)) begin
        pkt_valid = pending;
        pkt_path  = p_path;
        pkt_eop   = p_eop;
        pkt_bytes = p_bytes;
        pkt_error = p_error;
        pending   = 0;
      end
      pkt_ready = ($urandom_range(99) < ready_pct);
      // merge stage
      if (!pending && plan.size() != 0 && ($urandom_range(99) >= gap_pct)) begin
        automatic frame_t f = plan[0];
        automatic bit last = (plan_beat == f.beats - 1);
        if (last && events_full) begin
          holds++;
        end else begin
          pending = 1;
          p_path  = 5'(f.path);
          p_eop   = last;
          p_bytes = last ? 5'(f.last_bytes) : 5'd16;
          p_error = last && f.error;
          eop_taken = last;
          if (last) begin
            plan_beat = 0;
            void'(plan.pop_front());
          end else begin
            plan_beat++;
          end
        end
      end
    end
    @(negedge clk);
    read_request = 1'b0;
    eop_taken = 1'b0;
  endtask

  task automatic check_all;
    repeat (12) @(negedge clk);
    for (int a = 0; a < 64; a++) begin
      issue_read(a, 0);
      issue_read(a, 1);
    end
    repeat (6) @(negedge clk);
  endtask

  // RESET
  // The RAMs keep their contents through a core reset, so every counter that
  // counted before it holds a stale value that the valid flags must hide.
  task automatic core_reset;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int a = 0; a < 64; a++) begin
      frames[a] = 0;
      bytes[a] = 0;
      last_issue[a] = -100;
    end
    for (int p = 0; p < 32; p++) length[p] = 0;
    event_addr.delete();
    event_len.delete();
    expected.delete();
  endtask

  function automatic int stale_counters;
    int n = 0;
    for (int a = 0; a < 64; a++) begin
      if (dut.u_frames_ram.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0) n++;
    end
    return n;
  endfunction

  initial begin
    #2ms;
    $display("FAIL tb_counters: time-out at %0d events", issued);
    $finish;
  end

  initial begin
    for (int a = 0; a < 64; a++) begin
      frames[a] = 0;
      bytes[a] = 0;
    end
    for (int p = 0; p < 32; p++) length[p] = 0;
    for (int i = 0; i < 4; i++) forwarded[i] = 0;
    for (int i = 0; i < 10; i++) distance[i] = 0;
    for (int a = 0; a < 64; a++) last_issue[a] = -100;
    // RAMs full of non-zero data before the first reset
    for (int a = 0; a < 256; a++) begin
      dut.u_frames_ram.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'h5A00_0001 + 32'(a);
      dut.u_bytes_ram.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'hA500_0001 + 32'(a);
    end
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every counter reads zero from the first cycle after reset
    for (int a = 0; a < 64; a++) begin
      issue_read(a, a % 2);
    end
    repeat (4) @(negedge clk);
    check_all();

    // one path at distances 1 to 4 with other paths between, one-beat and longer frames
    for (int d = 1; d <= 4; d++) begin
      for (int k = 0; k < 12; k++) begin
        add_frame(5, 1 + (k % 3 == 2 ? 2 : 0), 1 + k, k % 4 == 3);
        for (int o = 1; o < d; o++) add_frame(6 + o, 1, 7, 0);
      end
    end
    run_plan(0, 0, 0, 100);
    check_all();

    // reads of a counter at every distance from its last event
    for (int k = 0; k < 4000; k++) begin
      if ($urandom_range(2) == 0) add_frame(5, $urandom_range(1, 2), 9, 0);
      else add_frame(20 + $urandom_range(3), 1, 3, 0);
    end
    run_plan(0, 9, 5, 100);
    check_all();

    // one-line frames every cycle with polling, so reads steal slots and the merge holds
    for (int k = 0; k < 3000; k++) add_frame(k % 32, 1, 1 + k % 16, k % 5 == 0);
    run_plan(0, 7, 3, 100);
    check_all();

    // random traffic with gaps and stalls
    for (int k = 0; k < 3000; k++) add_frame($urandom_range(31), $urandom_range(1, 6), $urandom_range(1, 16), $urandom_range(1));
    run_plan(20, 11, 12, 70);
    check_all();

    // A reset with every counter in the RAMs non-zero, then events right away.
    // The first write of each address is in flight while later events and
    // reads of it are issued, so the flags meet the forwarding at every distance.
    stale_before_reset = stale_counters();
    core_reset();
    for (int d = 1; d <= 4; d++) begin
      for (int k = 0; k < 6; k++) begin
        add_frame(8 * d + (k % 2), 1, 1 + k, k % 3 == 2);
        for (int o = 1; o < d; o++) add_frame(30, 1, 5, 0);
      end
    end
    for (int k = 0; k < 400; k++) add_frame($urandom_range(31), 1, $urandom_range(1, 16), $urandom_range(1));
    run_plan(0, 3, 17, 100);
    check_all();

    // the same with reads of every counter in turn from the first cycle
    core_reset();
    for (int k = 0; k < 600; k++) add_frame($urandom_range(31), $urandom_range(1, 2), $urandom_range(1, 16), $urandom_range(1));
    run_plan(10, 2, -1, 90);
    check_all();

    $display("counters: %0d events, %0d reads checked, %0d errors, %0d merge holds, forwarded from pending/older/oldest write %0d/%0d/%0d, RAM %0d",
             issued, reads_checked, errors, holds, forwarded[1], forwarded[2], forwarded[3], forwarded[0]);
    $display("reads by cycles since the counter's last event: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             distance[1], distance[2], distance[3], distance[4], distance[5], distance[6], distance[7], distance[8], distance[9]);
    for (int i = 1; i < 10; i++) if (distance[i] == 0) errors++;
    $display("counters non-zero in the RAMs before the last resets: %0d of 64", stale_before_reset);
    $display("reads with the flag clear: %0d of non-zero RAM data masked, %0d forwarded from a first write", masked, first_forwarded);
    if (stale_before_reset < 60 || masked == 0 || first_forwarded == 0) errors++;
    if (errors == 0 && expected.size() == 0 && forwarded[1] > 0 && forwarded[2] > 0 && forwarded[3] > 0 && holds > 0)
      $display("PASS tb_counters");
    else
      $display("FAIL tb_counters");
    $finish;
  end

endmodule
