// Descrambler. The class word's fields are taken and the plain word's fields compared only with
// their valid bits.
module lp_unit_pgd_descramble
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_in_valid,
  input  logic [51:0]      word_in_fields,
  input  logic [51:0]      word_in_idle_gold,
  input  logic [51:0]      word_in_idle_gate,
  input  logic [PATHS-1:0] cfg_scramble,
  input  logic [PATHS-1:0] cfg_restart,
  output logic             word_out_valid,
  output logic [47:0]      word_out_fields,
  output logic             rules
);

  logic [51:0] fields;
  plain_word_t word_out;

  lp_unit_input #(.BITS(52)) u_word_in (
    .valid     (word_in_valid),
    .value     (word_in_fields),
    .idle_gold (word_in_idle_gold),
    .idle_gate (word_in_idle_gate),
    .taken     (fields)
  );

  pgd_descramble u_unit (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .word_in      ({word_in_valid, fields}),
    .cfg_scramble (cfg_scramble),
    .cfg_restart  (cfg_restart),
    .word_out     (word_out)
  );

  assign word_out_valid = word_out.valid;

  lp_unit_output #(.BITS(48)) u_word_out (.valid(word_out.valid), .value(word_out[47:0]), .masked(word_out_fields));

  assign rules = 1'b1;

endmodule
