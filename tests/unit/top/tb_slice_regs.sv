// Unit test of the slice register block against a cycle model of its counters.
`timescale 1ns/1ps
module tb_slice_regs;
  import pgd_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  reg_valid = 1'b0;
  logic                  reg_write = 1'b0;
  logic [7:0]            reg_addr = '0;
  logic [15:0]           reg_wdata = '0;
  logic [15:0]           reg_rdata;
  logic [PATHS-1:0]      cfg_enable;
  logic [PATHS-1:0]      cfg_gfp;
  logic [PATHS-1:0]      cfg_scramble;
  logic [PATHS-1:0]      cfg_restart;
  logic [PATHS-1:0][1:0] gfp_state = '0;
  logic [PATHS-1:0]      pos_in_frame = '0;
  logic [PATHS-1:0]      csf_set = '0;
  logic [PATHS-1:0]      csf_clear = '0;
  logic                  badtag = 1'b0;
  logic [PATHS-1:0]      correct = '0;
  logic [PATHS-1:0]      loss = '0;
  logic [3:0]            ev_valid = '0;
  logic [3:0][2:0]       ev_path = '0;
  logic [3:0][2:0]       ev_reason = '0;

  always #4.2865 clk = !clk;

  pgd_slice_regs dut (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .cfg_enable   (cfg_enable),
    .cfg_gfp      (cfg_gfp),
    .cfg_scramble (cfg_scramble),
    .cfg_restart  (cfg_restart),
    .gfp_state    (gfp_state),
    .pos_in_frame (pos_in_frame),
    .csf_set      (csf_set),
    .csf_clear    (csf_clear),
    .badtag       (badtag),
    .correct      (correct),
    .loss         (loss),
    .evh_valid    (ev_valid[0]),
    .evh_path     (ev_path[0]),
    .evh_reason   (reason_t'(ev_reason[0])),
    .evs_valid    (ev_valid[1]),
    .evs_path     (ev_path[1]),
    .evs_reason   (reason_t'(ev_reason[1])),
    .ev0_valid    (ev_valid[2]),
    .ev0_path     (ev_path[2]),
    .ev0_reason   (reason_t'(ev_reason[2])),
    .ev1_valid    (ev_valid[3]),
    .ev1_path     (ev_path[3]),
    .ev1_reason   (reason_t'(ev_reason[3]))
  );

  // MODEL
  int unsigned model [256];
  logic [2:0]  model_cfg [PATHS];
  logic [15:0] model_rdata;
  logic [PATHS-1:0] model_restart;
  logic [PATHS-1:0] model_restart_next;
  logic [PATHS-1:0] model_csf;
  logic [7:0]       model_raddr;

  // Inputs one and two cycles old, as the block sees them.
  logic        s1_req, s1_wr;
  logic [7:0]  s1_addr;
  logic [15:0] s1_wdata;
  int          s1_step [256];

  int errors = 0;
  int checks = 0;
  int saturated = 0;
  int triple = 0;
  int clear_with_count = 0;

  // client signal fail
  int csf_sets = 0;
  int csf_clears_by_header = 0;
  int csf_clears_by_loss = 0;
  int csf_clears_by_write = 0;
  int csf_clears_by_reset = 0;
  int csf_sets_outside_sync = 0;
  int csf_sets_met_clear = 0;
  int csf_reads_set = 0;
  int csf_writes_set = 0;
  int csf_misses = 0;

  function automatic bit is_counter(input logic [7:0] a);
    if (a == SREG_BADTAG) return 1;
    if (a >= SREG_CORRECT && a < SREG_CORRECT + PATHS) return 1;
    if (a >= SREG_LOSS && a < SREG_LOSS + PATHS) return 1;
    if (a >= SREG_DISCARD && a < SREG_DISCARD + PATHS * REASONS) return 1;
    return 0;
  endfunction

  function automatic logic [15:0] model_read(input logic [7:0] a);
    if (a == SREG_INFO) return 16'(PATHS);
    if (a >= SREG_CFG && a < SREG_CFG + PATHS) return {13'd0, model_cfg[a - SREG_CFG]};
    if (a >= SREG_STATUS && a < SREG_STATUS + PATHS)
      return {12'd0, model_csf[a - SREG_STATUS], pos_in_frame[a - SREG_STATUS], gfp_state[a - SREG_STATUS]};
    if (is_counter(a)) return 16'(model[a]);
    return 16'd0;
  endfunction

  int step_now [256];

  always @(posedge clk) begin
    if (rst_n) begin
      // edge t+2 for requests and events of cycle t (held in s1)
      model_restart_next = '0;
      if (s1_req) begin
        model_rdata = model_read(s1_addr);
        model_raddr = s1_addr;
        if (s1_addr >= SREG_STATUS && s1_addr < SREG_STATUS + PATHS && model_rdata[3]) csf_reads_set++;
      end
      for (int a = 0; a < 256; a++) begin
        if (is_counter(8'(a))) begin
          if (s1_req && s1_wr && s1_addr == 8'(a)) begin
            if (s1_step[a] != 0) clear_with_count++;
            model[a] = s1_step[a];
          end else begin
            model[a] = model[a] + s1_step[a];
            if (model[a] > 16'hFFFF) begin
              model[a] = 16'hFFFF;
              saturated++;
            end
          end
          if (s1_step[a] == 4) triple++;
        end
      end
      // client signal fail
      // A restart or a loss clears the bit, and wins over a set at the same edge. The loss
      // clears it at the edge at which LOSS counts it.
      for (int p = 0; p < PATHS; p++) begin
        if (s1_req && s1_wr && s1_addr == SREG_STATUS + 8'(p) && model_csf[p]) csf_writes_set++;
        if (csf_set[p] && !gfp_state[p][1] && !model_csf[p]) csf_sets_outside_sync++;
        if (model_restart[p] || s1_step[SREG_LOSS + p] != 0) begin
          if (csf_set[p] && gfp_state[p][1]) csf_sets_met_clear++;
          if (model_csf[p] && model_restart[p]) csf_clears_by_write++;
          else if (model_csf[p]) csf_clears_by_loss++;
          model_csf[p] = 1'b0;
        end else if (csf_set[p] && gfp_state[p][1]) begin
          if (!model_csf[p]) csf_sets++;
          model_csf[p] = 1'b1;
        end else if (csf_clear[p]) begin
          if (model_csf[p]) csf_clears_by_header++;
          model_csf[p] = 1'b0;
        end
      end
      if (s1_req && s1_wr && s1_addr >= SREG_CFG && s1_addr < SREG_CFG + PATHS) begin
        model_cfg[s1_addr - SREG_CFG] = s1_wdata[2:0];
        model_restart_next[s1_addr - SREG_CFG] = 1'b1;
      end
      model_restart = model_restart_next;
    end else begin
      // core reset
      if (model_csf != '0) csf_clears_by_reset++;
      for (int a = 0; a < 256; a++) model[a] = 0;
      for (int p = 0; p < PATHS; p++) model_cfg[p] = 3'b101;
      model_rdata = '0;
      model_restart = '0;
      model_csf = '0;
    end
    // capture the inputs of the cycle that ends here
    for (int a = 0; a < 256; a++) step_now[a] = 0;
    if (badtag) step_now[SREG_BADTAG]++;
    for (int p = 0; p < PATHS; p++) begin
      if (correct[p]) step_now[SREG_CORRECT + p]++;
      if (loss[p]) step_now[SREG_LOSS + p]++;
    end
    for (int e = 0; e < 4; e++) begin
      if (ev_valid[e]) step_now[SREG_DISCARD + ev_path[e] * REASONS + ev_reason[e]]++;
    end
    s1_step  = step_now;
    s1_req   = reg_valid && rst_n;
    s1_wr    = reg_write;
    s1_addr  = reg_addr;
    s1_wdata = reg_wdata;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (reg_rdata !== model_rdata) begin
        errors++;
        if (errors < 10) $display("%0t: rdata %h, expected %h, register %h", $time, reg_rdata, model_rdata, model_raddr);
        if (model_raddr >= SREG_STATUS && model_raddr < SREG_STATUS + PATHS && reg_rdata[3] !== model_rdata[3])
          csf_misses++;
      end
      for (int p = 0; p < PATHS; p++) begin
        if ({cfg_scramble[p], cfg_gfp[p], cfg_enable[p]} !== model_cfg[p]) begin
          errors++;
          if (errors < 10) $display("%0t: cfg[%0d] %b", $time, p, {cfg_scramble[p], cfg_gfp[p], cfg_enable[p]});
        end
      end
      if (cfg_restart !== model_restart) begin
        errors++;
        if (errors < 10) $display("%0t: restart %b, expected %b", $time, cfg_restart, model_restart);
      end
    end
  end

  // STIMULUS
  // The client signal fail inputs take numbers of their own, so that the other inputs keep the
  // sequence that they had before release 1.2. The hunt raises a set only on a GFP path, and
  // never a set and a clear of one path together.
  int unsigned csf_state = 32'h2F6B_1D35;

  function automatic int unsigned csf_random(input int unsigned range);
    csf_state ^= csf_state << 13;
    csf_state ^= csf_state >> 17;
    csf_state ^= csf_state << 5;
    return csf_state % range;
  endfunction

  task automatic drive_csf(input int set_pct, input int clear_pct);
    for (int p = 0; p < PATHS; p++) begin
      int unsigned r = csf_random(100);
      csf_set[p]   = model_cfg[p][1] && r < set_pct;
      csf_clear[p] = r >= set_pct && r < set_pct + clear_pct;
    end
  endtask

  task automatic drive(input int request_pct, input int event_pct, input bit one_counter);
    @(negedge clk);
    reg_valid = ($urandom_range(99) < request_pct);
    reg_write = $urandom_range(3) == 0;
    reg_addr  = ($urandom_range(7) == 0) ? 8'($urandom) : 8'($urandom_range(8'h5F));
    if (one_counter) reg_addr = SREG_DISCARD + 8'd10;
    reg_wdata = 16'($urandom);
    badtag    = ($urandom_range(99) < event_pct);
    correct   = PATHS'($urandom) & {PATHS{$urandom_range(99) < event_pct}};
    loss      = PATHS'($urandom) & {PATHS{$urandom_range(99) < event_pct}};
    gfp_state = ($urandom_range(15) == 0) ? 2 * PATHS'($urandom) : gfp_state;
    pos_in_frame = ($urandom_range(15) == 0) ? PATHS'($urandom) : pos_in_frame;
    for (int e = 0; e < 4; e++) begin
      ev_valid[e]  = ($urandom_range(99) < event_pct);
      ev_path[e]   = 3'($urandom_range(PATHS - 1));
      ev_reason[e] = 3'($urandom);
      if (one_counter || $urandom_range(3) == 0) begin
        ev_path[e]   = 3'd1;
        ev_reason[e] = 3'd2;
      end
    end
    drive_csf(4, 4);
  endtask

  task automatic quiet();
    @(negedge clk);
    reg_valid = 0;
    reg_write = 0;
    badtag = 0;
    correct = '0;
    loss = '0;
    ev_valid = '0;
    csf_set = '0;
    csf_clear = '0;
  endtask

  task automatic request(input bit write, input logic [7:0] addr, input logic [15:0] wdata);
    quiet();
    reg_valid = 1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
  endtask

  // every register once, with nothing else going on
  task automatic read_all();
    for (int a = 0; a < 256; a++) request(0, 8'(a), '0);
    repeat (3) quiet();
  endtask

  // Paths go through the delineation states with sets, clears and losses, while PSTATUS is
  // read and written and CFG is written.
  task automatic drive_fail();
    int unsigned r;
    int unsigned p;
    @(negedge clk);
    r = $urandom_range(99);
    p = $urandom_range(PATHS - 1);
    reg_valid = r < 80;
    reg_write = 0;
    reg_addr  = SREG_STATUS + 8'(p);
    reg_wdata = 16'($urandom);
    if (r < 6) begin
      reg_write = 1;
      reg_addr  = SREG_CFG + 8'(p);
      reg_wdata[1:0] = 2'b11;
    end else if (r < 16) begin
      reg_write = 1;
    end else if (r < 22) begin
      reg_addr = SREG_LOSS + 8'(p);
    end
    loss = '0;
    for (int q = 0; q < PATHS; q++) begin
      if ($urandom_range(99) < 2) begin
        loss[q] = 1;
        gfp_state[q] = 2'd0;
      end else if ($urandom_range(15) == 0) begin
        gfp_state[q] = ($urandom_range(3) == 0) ? 2'($urandom_range(1)) : 2'd2;
      end
    end
    pos_in_frame = PATHS'($urandom);
    badtag = 0;
    correct = '0;
    ev_valid = '0;
    drive_csf(12, 8);
  endtask

  initial begin
    for (int a = 0; a < 256; a++) model[a] = 0;
    for (int p = 0; p < PATHS; p++) model_cfg[p] = 3'b101;
    model_rdata = '0;
    model_raddr = '0;
    model_restart = '0;
    model_csf = '0;
    s1_req = 0;
    for (int a = 0; a < 256; a++) s1_step[a] = 0;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    // reset values
    read_all();
    repeat (20000) drive(30, 20, 0);
    // four counts a cycle on one counter until it saturates, with writes now and then
    repeat (17000) drive(0, 100, 1);
    repeat (2000) drive(5, 100, 1);
    repeat (20000) drive(50, 30, 0);
    // client signal fail
    quiet();
    for (int p = 0; p < PATHS; p++) request(1, SREG_CFG + 8'(p), 16'h0003);
    gfp_state = {PATHS{2'd2}};
    repeat (20000) drive_fail();
    // core reset with the bit set on every path
    quiet();
    for (int p = 0; p < PATHS; p++) request(1, SREG_CFG + 8'(p), 16'h0003);
    repeat (3) quiet();
    gfp_state = {PATHS{2'd2}};
    pos_in_frame = '0;
    csf_set = '1;
    for (int p = 0; p < PATHS; p++) request(0, SREG_STATUS + 8'(p), '0);
    repeat (3) quiet();
    gfp_state = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    read_all();
    @(negedge clk);
    reg_valid = 0;
    repeat (4) @(negedge clk);
    $display("slice_regs: %0d checks, %0d errors, %0d saturating counts, %0d cycles of four counts, %0d clears with a count",
             checks, errors, saturated, triple, clear_with_count);
    $display("client signal fail: %0d sets, %0d clears by a type header, %0d by a loss, %0d by a CFG write, %0d by a reset, %0d sets outside SYNC, %0d sets that met a clear, %0d reads of the bit set, %0d writes while set, %0d bit 3 errors",
             csf_sets, csf_clears_by_header, csf_clears_by_loss, csf_clears_by_write, csf_clears_by_reset,
             csf_sets_outside_sync, csf_sets_met_clear, csf_reads_set, csf_writes_set, csf_misses);
    if (errors == 0 && saturated > 0 && triple > 0 && clear_with_count > 0
        && csf_sets > 0 && csf_clears_by_header > 0 && csf_clears_by_loss > 0 && csf_clears_by_write > 0
        && csf_clears_by_reset > 0 && csf_sets_outside_sync > 0 && csf_sets_met_clear > 0
        && csf_reads_set > 0 && csf_writes_set > 0)
      $display("PASS tb_slice_regs");
    else $display("FAIL tb_slice_regs");
    $finish;
  end

endmodule
