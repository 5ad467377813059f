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
      return {13'd0, pos_in_frame[a - SREG_STATUS], gfp_state[a - SREG_STATUS]};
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
      if (s1_req && s1_wr && s1_addr >= SREG_CFG && s1_addr < SREG_CFG + PATHS) begin
        model_cfg[s1_addr - SREG_CFG] = s1_wdata[2:0];
        model_restart_next[s1_addr - SREG_CFG] = 1'b1;
      end
      model_restart = model_restart_next;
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
        if (errors < 10) $display("%0t: rdata %h, expected %h", $time, reg_rdata, model_rdata);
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
  endtask

  initial begin
    for (int a = 0; a < 256; a++) model[a] = 0;
    for (int p = 0; p < PATHS; p++) model_cfg[p] = 3'b101;
    model_rdata = '0;
    model_restart = '0;
    s1_req = 0;
    for (int a = 0; a < 256; a++) s1_step[a] = 0;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20000) drive(30, 20, 0);
    // four counts a cycle on one counter until it saturates, with writes now and then
    repeat (17000) drive(0, 100, 1);
    repeat (2000) drive(5, 100, 1);
    repeat (20000) drive(50, 30, 0);
    @(negedge clk);
    reg_valid = 0;
    repeat (4) @(negedge clk);
    $display("slice_regs: %0d checks, %0d errors, %0d saturating counts, %0d cycles of four counts, %0d clears with a count",
             checks, errors, saturated, triple, clear_with_count);
    if (errors == 0 && saturated > 0 && triple > 0 && clear_with_count > 0) $display("PASS tb_slice_regs");
    else $display("FAIL tb_slice_regs");
    $finish;
  end

endmodule
