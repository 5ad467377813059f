// One lane's delineator: descrambles, finds and checks frames, and holds them in the frame buffer.
module pgd_slice
  import pgd_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  // LANE
  input  logic [31:0]   lane_data,
  input  logic [2:0]    lane_path,
  input  logic          lane_valid,

  // REGISTER PORT
  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic [15:0]   reg_rdata,

  // SCAN
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  // LINE STREAM
  output logic          line_valid,
  output logic [127:0]  line_data,
  output logic [2:0]    line_path,
  output logic          line_sop,
  output logic          line_eop,
  output logic [4:0]    line_bytes,
  output logic          line_error,
  input  logic          line_credit
);

  logic rst_n;

  logic [PATHS-1:0]      cfg_enable;
  logic [PATHS-1:0]      cfg_gfp;
  logic [PATHS-1:0]      cfg_scramble;
  logic [PATHS-1:0]      cfg_restart;

  hunt_word_t            hunt_word;
  logic                  badtag;
  logic [PATHS-1:0]      correct;
  logic [PATHS-1:0]      loss;
  logic [PATHS-1:0][1:0] gfp_state;
  logic [PATHS-1:0]      pos_in_frame;

  logic                  ev0_valid;
  logic [2:0]            ev0_path;
  reason_t               ev0_reason;
  logic                  ev1_valid;
  logic [2:0]            ev1_path;
  reason_t               ev1_reason;

  // RESET
  pgd_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // STAGES 1 TO 4
  pgd_front u_front (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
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

  // STAGES 5 TO 7, FRAME BUFFER AND LINE STREAM
  pgd_back u_back (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hunt_word   (hunt_word),
    .cfg_restart (cfg_restart),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_path   (line_path),
    .line_sop    (line_sop),
    .line_eop    (line_eop),
    .line_bytes  (line_bytes),
    .line_error  (line_error),
    .line_credit (line_credit),
    .ev0_valid   (ev0_valid),
    .ev0_path    (ev0_path),
    .ev0_reason  (ev0_reason),
    .ev1_valid   (ev1_valid),
    .ev1_path    (ev1_path),
    .ev1_reason  (ev1_reason)
  );

  // REGISTERS AND COUNTERS
  pgd_slice_regs u_regs (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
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
    .evh_valid    (hunt_word.valid & hunt_word.drop),
    .evh_path     (hunt_word.path),
    .evh_reason   (hunt_word.drop_reason),
    .evs_valid    (hunt_word.valid & hunt_word.drop_second),
    .evs_path     (hunt_word.path),
    .evs_reason   (hunt_word.second_reason),
    .ev0_valid    (ev0_valid),
    .ev0_path     (ev0_path),
    .ev0_reason   (ev0_reason),
    .ev1_valid    (ev1_valid),
    .ev1_path     (ev1_path),
    .ev1_reason   (ev1_reason)
  );

  // SCAN
  // The chains are stitched after synthesis, so the RTL only reserves their outputs.
  assign scan_out = '0;

endmodule
