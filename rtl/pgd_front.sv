// Front end of a slice: lane register, GFP delineation, descrambler and HDLC/type-header hunt.
module pgd_front
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // LANE
  input  logic [31:0]           lane_data,
  input  logic [2:0]            lane_path,
  input  logic                  lane_valid,

  // CONFIGURATION
  input  logic [PATHS-1:0]      cfg_enable,
  input  logic [PATHS-1:0]      cfg_gfp,
  input  logic [PATHS-1:0]      cfg_scramble,
  input  logic [PATHS-1:0]      cfg_restart,

  // HUNT WORD AND STATUS
  output hunt_word_t            hunt_word,
  output logic                  badtag,
  output logic [PATHS-1:0]      correct,
  output logic [PATHS-1:0]      loss,
  output logic [PATHS-1:0][1:0] gfp_state,
  output logic [PATHS-1:0]      pos_in_frame
);

  lane_word_t  lane_word;
  class_word_t class_word;
  plain_word_t plain_word;

  pgd_lane_in u_lane_in (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .lane_data  (lane_data),
    .lane_path  (lane_path),
    .lane_valid (lane_valid),
    .cfg_enable (cfg_enable),
    .word       (lane_word),
    .badtag     (badtag)
  );

  pgd_delineate u_delineate (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .word_in     (lane_word),
    .cfg_gfp     (cfg_gfp),
    .cfg_restart (cfg_restart),
    .word_out    (class_word),
    .correct     (correct),
    .loss        (loss),
    .gfp_state   (gfp_state)
  );

  pgd_descramble u_descramble (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_in      (class_word),
    .cfg_scramble (cfg_scramble),
    .cfg_restart  (cfg_restart),
    .word_out     (plain_word)
  );

  pgd_hunt u_hunt (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_in      (plain_word),
    .cfg_restart  (cfg_restart),
    .hunt_word    (hunt_word),
    .pos_in_frame (pos_in_frame)
  );

endmodule
