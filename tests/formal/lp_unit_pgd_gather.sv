// Stage 6. The stage 5 word's fields are taken and the stage 6 word's fields compared only with
// their valid bits. Every flag of the stage 6 word comes only with out_valid, which stage 7's
// proof takes as given.
module lp_unit_pgd_gather
  import pgd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [43:0] in_fields,
  input  logic [43:0] in_idle_gold,
  input  logic [43:0] in_idle_gate,
  input  logic        in_close,
  input  logic        in_restart,
  input  logic [1:0]  in_restart_path,
  output logic        out_valid,
  output logic [75:0] out_fields,
  output logic [7:0]  out_flags,
  output logic        out_restart,
  output logic [1:0]  out_restart_path,
  output logic [1:0]  out_restart_stripes,
  output logic        rules
);

  logic        unit_valid;
  logic [43:0] fields;
  logic [1:0]  in_path;
  logic [31:0] in_data;
  logic [2:0]  in_count;
  logic [2:0]  in_tail;
  close_t      in_kind;
  logic        in_has_fcs;
  logic        in_gfp;
  logic [1:0]  out_path;
  logic [63:0] out_window;
  logic [1:0]  out_stripe;
  logic [3:0]  out_fill;
  close_t      out_kind;
  logic        out_has_fcs;
  logic        out_fcs_ok;

  // LP_NOT_VALID holds the word invalid for the proof that the unit never reads its fields then.
`ifdef LP_NOT_VALID
  assign unit_valid = 1'b0;
`else
  assign unit_valid = in_valid;
`endif

  lp_unit_input #(.BITS(44)) u_in (
    .valid     (unit_valid),
    .value     (in_fields),
    .idle_gold (in_idle_gold),
    .idle_gate (in_idle_gate),
    .taken     (fields)
  );

  assign {in_path, in_data, in_count, in_tail, in_kind, in_has_fcs, in_gfp} = fields;

  pgd_gather u_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .in_valid            (unit_valid),
    .in_path             (in_path),
    .in_data             (in_data),
    .in_count            (in_count),
    .in_tail             (in_tail),
    .in_close            (in_close),
    .in_kind             (in_kind),
    .in_has_fcs          (in_has_fcs),
    .in_gfp              (in_gfp),
    .in_restart          (in_restart),
    .in_restart_path     (in_restart_path),
    .out_valid           (out_valid),
    .out_path            (out_path),
    .out_window          (out_window),
    .out_stripe          (out_stripe),
    .out_write_low       (out_flags[7]),
    .out_write_high      (out_flags[6]),
    .out_step            (out_flags[5]),
    .out_fill            (out_fill),
    .out_arrive          (out_flags[4]),
    .out_arrive_next     (out_flags[3]),
    .out_bytes           (out_flags[2]),
    .out_close           (out_flags[1]),
    .out_kind            (out_kind),
    .out_has_fcs         (out_has_fcs),
    .out_fcs_ok          (out_fcs_ok),
    .out_next_bytes      (out_flags[0]),
    .out_restart         (out_restart),
    .out_restart_path    (out_restart_path),
    .out_restart_stripes (out_restart_stripes)
  );

  lp_unit_output #(.BITS(76)) u_out (
    .valid  (out_valid),
    .value  ({out_path, out_window, out_stripe, out_fill, out_kind, out_has_fcs, out_fcs_ok}),
    .masked (out_fields)
  );

  assign rules = out_flags == '0 || out_valid;

endmodule
