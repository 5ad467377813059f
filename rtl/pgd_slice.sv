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

endmodule
