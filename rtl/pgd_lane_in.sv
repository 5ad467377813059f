// Lane input register, with words of unknown or disabled paths dropped behind it.
module pgd_lane_in
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic [31:0]       lane_data,
  input  logic [PATH_W-1:0] lane_path,
  input  logic              lane_valid,
  input  logic [PATHS-1:0]  cfg_enable,

  output lane_word_t        word,
  output logic              badtag
);

  logic [31:0]       data_q;
  logic [PATH_W-1:0] path_q;
  logic              valid_q;
  logic              known;
  logic              enabled;

  // LANE REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      path_q  <= '0;
      valid_q <= 1'b0;
    end else begin
      data_q  <= lane_data;
      path_q  <= lane_path;
      valid_q <= lane_valid;
    end
  end

  // PATH CHECK
  assign known  = int'(path_q) < PATHS;
  assign badtag = valid_q && !known;

  always_comb begin
    enabled = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (int'(path_q) == p) begin
        enabled = cfg_enable[p];
      end
    end
  end

  assign word.valid = valid_q && enabled;
  assign word.path  = path_q;
  assign word.data  = data_q;

endmodule
