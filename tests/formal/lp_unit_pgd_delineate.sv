// GFP delineation. The lane word's path and data are taken only with its valid bit, and the
// class word's fields are compared only with its valid bit; the status outputs are compared in
// every cycle.
module lp_unit_pgd_delineate
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_in_valid,
  input  logic [34:0]           word_in_fields,
  input  logic [34:0]           word_in_idle_gold,
  input  logic [34:0]           word_in_idle_gate,
  input  logic [PATHS-1:0]      cfg_gfp,
  input  logic [PATHS-1:0]      cfg_restart,
  output logic                  word_out_valid,
  output logic [51:0]           word_out_fields,
  output logic [PATHS-1:0]      correct,
  output logic [PATHS-1:0]      loss,
  output logic [PATHS-1:0][1:0] gfp_state,
  output logic                  rules
);

  logic [34:0] fields;
  class_word_t word_out;

  lp_unit_input #(.BITS(35)) u_word_in (
    .valid     (word_in_valid),
    .value     (word_in_fields),
    .idle_gold (word_in_idle_gold),
    .idle_gate (word_in_idle_gate),
    .taken     (fields)
  );

  pgd_delineate u_unit (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .word_in     ({word_in_valid, fields}),
    .cfg_gfp     (cfg_gfp),
    .cfg_restart (cfg_restart),
    .word_out    (word_out),
    .correct     (correct),
    .loss        (loss),
    .gfp_state   (gfp_state)
  );

  assign word_out_valid = word_out.valid;

  lp_unit_output #(.BITS(52)) u_word_out (.valid(word_out.valid), .value(word_out[51:0]), .masked(word_out_fields));

  assign rules = 1'b1;

endmodule
