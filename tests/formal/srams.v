// Port lists of the two SRAM macros, kept as black boxes in the proofs.
(* blackbox *)
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [7:0] A_ADDR, A_BIST_ADDR,
  input [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output [31:0] A_DOUT,
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input [7:0] B_ADDR, B_BIST_ADDR,
  input [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output [31:0] B_DOUT
);
endmodule
