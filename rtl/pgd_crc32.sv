// CRC-32 (polynomial 0x04C11DB7) advanced over a fixed number of bytes, most significant bit first.
module pgd_crc32 #(
  parameter int BYTES = 4
) (
  input  logic [31:0]          crc,
  input  logic [8*BYTES-1:0]   data,                // first byte in the top bits
  output logic [31:0]          next
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  logic feedback;

  always_comb begin
    next = crc;
    feedback = 1'b0;
    for (int i = 8 * BYTES - 1; i >= 0; i--) begin
      feedback = next[31] ^ data[i];
      next = {next[30:0], 1'b0} ^ (POLY & {32{feedback}});
    end
  end

endmodule
