// Slice registers. Each event's path and reason are taken only with its valid bit; every output
// is compared in every cycle.
module lp_unit_pgd_slice_regs
  import pgd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  input  logic [PATHS-1:0][1:0] gfp_state,
  input  logic [PATHS-1:0]      pos_in_frame,
  input  logic [PATHS-1:0]      csf_set,
  input  logic [PATHS-1:0]      csf_clear,
  input  logic                  badtag,
  input  logic [PATHS-1:0]      correct,
  input  logic [PATHS-1:0]      loss,
  input  logic [3:0]            event_valid,
  input  logic [3:0][5:0]       event_fields,
  input  logic [3:0][5:0]       event_idle_gold,
  input  logic [3:0][5:0]       event_idle_gate,
  output logic [15:0]           reg_rdata,
  output logic [PATHS-1:0]      cfg_enable,
  output logic [PATHS-1:0]      cfg_gfp,
  output logic [PATHS-1:0]      cfg_scramble,
  output logic [PATHS-1:0]      cfg_restart,
  output logic                  rules
);

  // Events in the order of the unit's ports: hunt, hunt's second, stage 7's word, restart.
  logic [3:0][5:0] taken;

  for (genvar e = 0; e < 4; e++) begin : gen_event
    lp_unit_input #(.BITS(6)) u_event (
      .valid     (event_valid[e]),
      .value     (event_fields[e]),
      .idle_gold (event_idle_gold[e]),
      .idle_gate (event_idle_gate[e]),
      .taken     (taken[e])
    );
  end

  pgd_slice_regs u_unit (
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
    .evh_valid    (event_valid[0]),
    .evh_path     (taken[0][5:3]),
    .evh_reason   (reason_t'(taken[0][2:0])),
    .evs_valid    (event_valid[1]),
    .evs_path     (taken[1][5:3]),
    .evs_reason   (reason_t'(taken[1][2:0])),
    .ev0_valid    (event_valid[2]),
    .ev0_path     (taken[2][5:3]),
    .ev0_reason   (reason_t'(taken[2][2:0])),
    .ev1_valid    (event_valid[3]),
    .ev1_path     (taken[3][5:3]),
    .ev1_reason   (reason_t'(taken[3][2:0]))
  );

  assign rules = 1'b1;

endmodule

bind pgd_slice_regs lp_unit_state #(.BITS(6)) u_state_event0 (.valid(event_valid[0]), .value({event_path[0], event_reason[0]}));
bind pgd_slice_regs lp_unit_state #(.BITS(6)) u_state_event1 (.valid(event_valid[1]), .value({event_path[1], event_reason[1]}));
bind pgd_slice_regs lp_unit_state #(.BITS(6)) u_state_event2 (.valid(event_valid[2]), .value({event_path[2], event_reason[2]}));
bind pgd_slice_regs lp_unit_state #(.BITS(6)) u_state_event3 (.valid(event_valid[3]), .value({event_path[3], event_reason[3]}));
