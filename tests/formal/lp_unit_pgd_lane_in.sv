// Lane register. Its inputs are the slice's lane pins and the configuration, the same in both
// copies; the word's path and data are compared while the word is valid.
module lp_unit_pgd_lane_in
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       lane_data,
  input  logic [PATH_W-1:0] lane_path,
  input  logic              lane_valid,
  input  logic [PATHS-1:0]  cfg_enable,
  output logic              word_valid,
  output logic [34:0]       word_fields,
  output logic              badtag,
  output logic              rules
);

  lane_word_t word;

  pgd_lane_in u_unit (
    .core_clk   (clk),
    .rst_n      (rst_n),
`ifdef LP_GATE
    .scan_en    (1'b0),
`endif
    .lane_data  (lane_data),
    .lane_path  (lane_path),
    .lane_valid (lane_valid),
    .cfg_enable (cfg_enable),
    .word       (word),
    .badtag     (badtag)
  );

  assign word_valid = word.valid;

  lp_unit_output #(.BITS(35)) u_word (.valid(word.valid), .value({word.path, word.data}), .masked(word_fields));

  assign rules = 1'b1;

endmodule

bind pgd_lane_in lp_unit_state #(.BITS(35)) u_state (.valid(valid_q), .value({path_q, data_q}));
