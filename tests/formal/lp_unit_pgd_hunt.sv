// Hunt. The plain word's fields are taken and the hunt word's fields compared only with their
// valid bits; the path status and CSF outputs are compared in every cycle.
module lp_unit_pgd_hunt
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_in_valid,
  input  logic [47:0]      word_in_fields,
  input  logic [47:0]      word_in_idle_gold,
  input  logic [47:0]      word_in_idle_gate,
  input  logic [PATHS-1:0] cfg_restart,
  output logic             hunt_word_valid,
  output logic [$bits(hunt_word_t)-2:0] hunt_word_fields,
  output logic [PATHS-1:0] pos_in_frame,
  output logic [PATHS-1:0] csf_set,
  output logic [PATHS-1:0] csf_clear,
  output logic             rules
);

  localparam int FIELDS = $bits(hunt_word_t) - 1;

  logic [47:0] fields;
  hunt_word_t  hunt_word;

  lp_unit_input #(.BITS(48)) u_word_in (
    .valid     (word_in_valid),
    .value     (word_in_fields),
    .idle_gold (word_in_idle_gold),
    .idle_gate (word_in_idle_gate),
    .taken     (fields)
  );

  pgd_hunt u_unit (
    .core_clk     (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .word_in      ({word_in_valid, fields}),
    .cfg_restart  (cfg_restart),
    .hunt_word    (hunt_word),
    .pos_in_frame (pos_in_frame),
    .csf_set      (csf_set),
    .csf_clear    (csf_clear)
  );

  assign hunt_word_valid = hunt_word.valid;

  lp_unit_output #(.BITS(FIELDS)) u_hunt_word (
    .valid  (hunt_word.valid),
    .value  (hunt_word[FIELDS-1:0]),
    .masked (hunt_word_fields)
  );

  assign rules = 1'b1;

endmodule

// The header's end and UPI tests are read only with the hunt word that they came with.
bind pgd_hunt lp_unit_state #(.BITS(6)) u_state (.valid(hunt_word.valid), .value({type_end_q, check_fail_q}));
