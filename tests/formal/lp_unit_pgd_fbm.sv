// Stage 7, the frame buffer, the descriptor queues and the read side. The stage 6 word's fields
// are taken only with in_valid and its flags come only with in_valid, as stage 6's proof shows;
// the early path is taken only with early_valid. A discard event's path and reason are compared
// only with its valid bit, the settled path only with settle_valid, and the SRAM pins as
// lp_srams.v compares them.
module lp_unit_pgd_fbm
  import pgd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [75:0]  in_fields,
  input  logic [75:0]  in_idle_gold,
  input  logic [75:0]  in_idle_gate,
  input  logic [7:0]   in_flags,
  input  logic         in_restart,
  input  logic [1:0]   in_restart_path,
  input  logic [1:0]   in_restart_stripes,
  input  logic         early_valid,
  input  logic [1:0]   early_path,
  input  logic [1:0]   early_idle_gold,
  input  logic [1:0]   early_idle_gate,
  input  logic         line_credit,
  output logic         settle_valid,
  output logic [1:0]   settle_path,
  output logic         ev0_valid,
  output logic [5:0]   ev0_fields,
  output logic         ev1_valid,
  output logic [2:0]   ev1_path,
  output reason_t      ev1_reason,
  output logic         line_valid,
  output logic [127:0] line_data,
  output logic [2:0]   line_path,
  output logic         line_sop,
  output logic         line_eop,
  output logic [4:0]   line_bytes,
  output logic         line_error,
  output logic         rules
);

  logic [75:0] fields;
  logic [7:0]  flags;
  logic [1:0]  taken_early_path;
  logic [1:0]  in_path;
  logic [63:0] in_window;
  logic [1:0]  in_stripe;
  logic [3:0]  in_fill;
  close_t      in_kind;
  logic        in_has_fcs;
  logic        in_fcs_ok;
  logic [1:0]  settle_path_raw;
  logic [2:0]  ev0_path;
  reason_t     ev0_reason;

  lp_unit_input #(.BITS(76)) u_in (
    .valid     (in_valid),
    .value     (in_fields),
    .idle_gold (in_idle_gold),
    .idle_gate (in_idle_gate),
    .taken     (fields)
  );

  lp_unit_input #(.BITS(2)) u_early (
    .valid     (early_valid),
    .value     (early_path),
    .idle_gold (early_idle_gold),
    .idle_gate (early_idle_gate),
    .taken     (taken_early_path)
  );

  assign {in_path, in_window, in_stripe, in_fill, in_kind, in_has_fcs, in_fcs_ok} = fields;
  assign flags = in_valid ? in_flags : '0;

  pgd_fbm u_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .in_valid           (in_valid),
    .in_path            (in_path),
    .in_window          (in_window),
    .in_stripe          (in_stripe),
    .in_write_low       (flags[7]),
    .in_write_high      (flags[6]),
    .in_step            (flags[5]),
    .in_fill            (in_fill),
    .in_arrive          (flags[4]),
    .in_arrive_next     (flags[3]),
    .in_bytes           (flags[2]),
    .in_close           (flags[1]),
    .in_kind            (in_kind),
    .in_has_fcs         (in_has_fcs),
    .in_fcs_ok          (in_fcs_ok),
    .in_next_bytes      (flags[0]),
    .in_restart         (in_restart),
    .in_restart_path    (in_restart_path),
    .in_restart_stripes (in_restart_stripes),
    .early_valid        (early_valid),
    .early_path         (taken_early_path),
    .settle_valid       (settle_valid),
    .settle_path        (settle_path_raw),
    .ev0_valid          (ev0_valid),
    .ev0_path           (ev0_path),
    .ev0_reason         (ev0_reason),
    .ev1_valid          (ev1_valid),
    .ev1_path           (ev1_path),
    .ev1_reason         (ev1_reason),
    .line_valid         (line_valid),
    .line_data          (line_data),
    .line_path          (line_path),
    .line_sop           (line_sop),
    .line_eop           (line_eop),
    .line_bytes         (line_bytes),
    .line_error         (line_error),
    .line_credit        (line_credit)
  );

  lp_unit_output #(.BITS(2)) u_settle (.valid(settle_valid), .value(settle_path_raw), .masked(settle_path));
  lp_unit_output #(.BITS(6)) u_ev0 (.valid(ev0_valid), .value({ev0_path, ev0_reason}), .masked(ev0_fields));

  assign rules = 1'b1;

endmodule
