// CRC-32 (polynomial 0x04C11DB7) advanced over a fixed number of bytes, most significant bit first.
module pgd_crc32 #(
  parameter int BYTES = 4
) (
  input  logic [31:0]          crc,
  input  logic [8*BYTES-1:0]   data,                // first byte in the top bits
  output logic [31:0]          next
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;
  localparam int          BITS = 8 * BYTES;

  // BIT-SERIAL REFERENCE
  function automatic logic [31:0] advance(logic [31:0] state, logic [BITS-1:0] bits);
    logic [31:0] r;
    logic        feedback;
    r = state;
    for (int i = BITS - 1; i >= 0; i--) begin
      feedback = r[31] ^ bits[i];
      r = {r[30:0], 1'b0} ^ (POLY & {32{feedback}});
    end
    return r;
  endfunction

  // XOR MASKS
  // The update is linear, so each output bit is the parity of fixed state and data bits. The
  // masks are found by advancing one input bit at a time, and every output bit becomes a
  // balanced XOR tree instead of the serial chain.
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'd1 << j, '0);
      for (int b = 0; b < 32; b++) begin
        masks[b][j] = column[b];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][BITS-1:0] data_masks();
    logic [31:0][BITS-1:0] masks;
    logic [31:0]           column;
    masks = '0;
    for (int j = 0; j < BITS; j++) begin
      column = advance('0, BITS'(1) << j);
      for (int b = 0; b < 32; b++) begin
        masks[b][j] = column[b];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0]     STATE_MASK = state_masks();
  localparam logic [31:0][BITS-1:0] DATA_MASK  = data_masks();

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      next[b] = ^(crc & STATE_MASK[b]) ^ ^(data & DATA_MASK[b]);
    end
  end

endmodule
