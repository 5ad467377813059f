// Stage 5. The hunt word's fields are taken only with its valid bit. The word's fields are
// compared only with out_valid, and out_close only comes with out_valid.
module lp_unit_pgd_compact
  import pgd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hunt_word_valid,
  input  logic [$bits(hunt_word_t)-2:0] hunt_word_fields,
  input  logic [$bits(hunt_word_t)-2:0] hunt_word_idle_gold,
  input  logic [$bits(hunt_word_t)-2:0] hunt_word_idle_gate,
  input  logic [PATHS-1:0] restart,
  output logic             out_valid,
  output logic [43:0]      out_fields,
  output logic             out_close,
  output logic             out_restart,
  output logic [1:0]       out_restart_path,
  output logic             rules
);

  localparam int FIELDS = $bits(hunt_word_t) - 1;

  logic [FIELDS-1:0] fields;
  logic [1:0]        out_path;
  logic [31:0]       out_data;
  logic [2:0]        out_count;
  logic [2:0]        out_tail;
  close_t            out_kind;
  logic              out_has_fcs;
  logic              out_gfp;

  lp_unit_input #(.BITS(FIELDS)) u_hunt_word (
    .valid     (hunt_word_valid),
    .value     (hunt_word_fields),
    .idle_gold (hunt_word_idle_gold),
    .idle_gate (hunt_word_idle_gate),
    .taken     (fields)
  );

  pgd_compact u_unit (
    .clk              (clk),
    .rst_n            (rst_n),
`ifdef LP_GATE
    .scan_en          (1'b0),
`endif
    .hunt_word        ({hunt_word_valid, fields}),
    .restart          (restart),
    .out_valid        (out_valid),
    .out_path         (out_path),
    .out_data         (out_data),
    .out_count        (out_count),
    .out_tail         (out_tail),
    .out_close        (out_close),
    .out_kind         (out_kind),
    .out_has_fcs      (out_has_fcs),
    .out_gfp          (out_gfp),
    .out_restart      (out_restart),
    .out_restart_path (out_restart_path)
  );

  lp_unit_output #(.BITS(44)) u_out (
    .valid  (out_valid),
    .value  ({out_path, out_data, out_count, out_tail, out_kind, out_has_fcs, out_gfp}),
    .masked (out_fields)
  );

  assign rules = !out_close || out_valid;

endmodule
