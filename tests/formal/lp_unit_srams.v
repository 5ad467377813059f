// Stand-ins for the frame buffer's SRAM macro in the unit proofs, one step a clock cycle.

(* blackbox *)
module lp_ram_dout (
  output [31:0] DOUT
);
endmodule

(* blackbox, keep *)
module lp_ram_pins (
  input [9:0]  CONTROL,
  input [8:0]  ADDR,
  input [31:0] DATA,
  input [31:0] MASK,
  input [8:0]  BIST_ADDR,
  input [31:0] BIST_DATA,
  input [31:0] BIST_MASK
);
endmodule

module lp_ram_port #(
  parameter ADDR_BITS = 9
) (
  input                  CLK, MEN, WEN, REN, DLY, BIST_CLK, BIST_EN, BIST_MEN, BIST_WEN, BIST_REN,
  input  [ADDR_BITS-1:0] ADDR, BIST_ADDR,
  input  [31:0]          DIN, BM, BIST_DIN, BIST_BM,
  output [31:0]          DOUT
);

  // READ DATA
  // The read data come from outside the copy, through a box that both copies share. They may
  // change only in the cycle after one in which the port read, as the macro's DOUT does.
  lp_ram_dout u_dout (
    .DOUT (DOUT)
  );

  reg        started = 1'b0;
  reg        read_last;
  reg [31:0] data_last;

  always @(posedge CLK) begin
    started   <= 1'b1;
    read_last <= MEN && REN;
    data_last <= DOUT;
  end

  always @* begin
    if (started && !read_last)
      assume (DOUT == data_last);
  end

  // PINS WHERE THE MACRO TAKES THEM
  // As in lp_srams.v: the address with MEN, the data and bit mask with a write, the rest as
  // they are.
  wire write = MEN && WEN;

  (* keep *) wire [9:0]  compare_control = {MEN, WEN, REN, DLY, BIST_CLK, BIST_EN, BIST_MEN, BIST_WEN, BIST_REN, 1'b0};
  (* keep *) wire [8:0]  compare_address = MEN ? ADDR : 9'd0;
  (* keep *) wire [31:0] compare_data = write ? DIN & BM : 32'd0;
  (* keep *) wire [31:0] compare_mask = write ? BM : 32'd0;
  (* keep *) wire [8:0]  compare_bist_address = BIST_ADDR;
  (* keep *) wire [31:0] compare_bist_data = BIST_DIN;
  (* keep *) wire [31:0] compare_bist_mask = BIST_BM;

  (* keep *)
  lp_ram_pins u_pins (
    .CONTROL   (compare_control),
    .ADDR      (compare_address),
    .DATA      (compare_data),
    .MASK      (compare_mask),
    .BIST_ADDR (compare_bist_address),
    .BIST_DATA (compare_bist_data),
    .BIST_MASK (compare_bist_mask)
  );

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [8:0]  A_ADDR, A_BIST_ADDR,
  input  [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output [31:0] A_DOUT,
  input         B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [8:0]  B_ADDR, B_BIST_ADDR,
  input  [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output [31:0] B_DOUT
);

  lp_ram_port #(.ADDR_BITS(9)) u_a (
    .CLK (A_CLK), .MEN (A_MEN), .WEN (A_WEN), .REN (A_REN), .DLY (A_DLY),
    .BIST_CLK (A_BIST_CLK), .BIST_EN (A_BIST_EN), .BIST_MEN (A_BIST_MEN), .BIST_WEN (A_BIST_WEN),
    .BIST_REN (A_BIST_REN), .ADDR (A_ADDR), .BIST_ADDR (A_BIST_ADDR), .DIN (A_DIN), .BM (A_BM),
    .BIST_DIN (A_BIST_DIN), .BIST_BM (A_BIST_BM), .DOUT (A_DOUT)
  );

  lp_ram_port #(.ADDR_BITS(9)) u_b (
    .CLK (B_CLK), .MEN (B_MEN), .WEN (B_WEN), .REN (B_REN), .DLY (B_DLY),
    .BIST_CLK (B_BIST_CLK), .BIST_EN (B_BIST_EN), .BIST_MEN (B_BIST_MEN), .BIST_WEN (B_BIST_WEN),
    .BIST_REN (B_BIST_REN), .ADDR (B_ADDR), .BIST_ADDR (B_BIST_ADDR), .DIN (B_DIN), .BM (B_BM),
    .BIST_DIN (B_BIST_DIN), .BIST_BM (B_BIST_BM), .DOUT (B_DOUT)
  );

endmodule
