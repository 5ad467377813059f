// Stages 1 to 4 of a slice behind its reset synchronizer, wired as in pgd_slice.
module front_unit
  import pgd_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [31:0]                   lane_data,
  input  logic [2:0]                    lane_path,
  input  logic                          lane_valid,
  input  logic [PATHS-1:0]              cfg_enable,
  input  logic [PATHS-1:0]              cfg_gfp,
  input  logic [PATHS-1:0]              cfg_scramble,
  input  logic [PATHS-1:0]              cfg_restart,
  output logic [$bits(hunt_word_t)-1:0] hunt_word,
  output logic                          badtag,
  output logic [PATHS-1:0]              correct,
  output logic [PATHS-1:0]              loss,
  output logic [2*PATHS-1:0]            gfp_state,
  output logic [PATHS-1:0]              pos_in_frame
);

  logic rst_n;

  pgd_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  pgd_front u_front (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .lane_data    (lane_data),
    .lane_path    (lane_path),
    .lane_valid   (lane_valid),
    .cfg_enable   (cfg_enable),
    .cfg_gfp      (cfg_gfp),
    .cfg_scramble (cfg_scramble),
    .cfg_restart  (cfg_restart),
    .hunt_word    (hunt_word),
    .badtag       (badtag),
    .correct      (correct),
    .loss         (loss),
    .gfp_state    (gfp_state),
    .pos_in_frame (pos_in_frame)
  );

endmodule
