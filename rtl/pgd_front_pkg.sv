// Words passed between the front-end stages of a slice, and the GFP header checks.
package pgd_front_pkg;

  import pgd_pkg::*;

  // GFP DELINEATION STATES
  localparam logic [1:0] GFP_HUNT    = 2'd0;
  localparam logic [1:0] GFP_PRESYNC = 2'd1;
  localparam logic [1:0] GFP_SYNC    = 2'd2;

  // Core headers are sent exclusive-or this pattern.
  localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;

  // STAGE WORDS
  // Byte 0 is the first byte in time and sits in data[31:24]; mask bit 3 belongs to byte 0.
  typedef struct packed {
    logic              valid;
    logic [PATH_W-1:0] path;
    logic [31:0]       data;
  } lane_word_t;

  typedef struct packed {
    logic              valid;
    logic [PATH_W-1:0] path;
    logic [31:0]       data;
    logic              gfp;
    logic [3:0]        advance;                      // payload bytes, run through the descrambler
    logic [3:0]        used;                         // payload of an area that hunt takes
    logic [3:0]        first;                        // first byte of a used area
    logic [3:0]        last;                         // last byte of a used area
  } class_word_t;

  typedef struct packed {
    logic              valid;
    logic [PATH_W-1:0] path;
    logic [31:0]       data;
    logic              gfp;
    logic [3:0]        used;
    logic [3:0]        first;
    logic [3:0]        last;
  } plain_word_t;

  // Inside a stage, bit j of a byte mask belongs to byte j, the reverse of the stage words.
  function automatic logic [3:0] reversed(input logic [3:0] mask);
    return {mask[0], mask[1], mask[2], mask[3]};
  endfunction

  // CRC-16 OF G.7041
  // x^16 + x^12 + x^5 + 1, zero start, most significant bit first, over two bytes.
  function automatic logic [15:0] hec16(input logic [15:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // Syndrome of a header whose PLI has only bit j in error.
  function automatic logic [15:0] pli_syndrome(input int j);
    return hec16(16'(1) << j);
  endfunction

endpackage
