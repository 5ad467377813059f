// Shared sizes, register codes and the hunt-to-compact word of the delineator.
package pgd_pkg;

  // SIZES
  localparam int PATHS      = 4;                     // paths per slice, 2 to 8
  localparam int PATH_W     = 3;                     // path tag width at a lane
  localparam int SLICES     = 4;
  localparam int LINES      = 512;                   // frame buffer lines of 16 bytes
  localparam int LINE_W     = 9;
  localparam int REGION     = LINES / PATHS;         // lines per path
  localparam int DESC       = 64 / PATHS;            // descriptors per path
  localparam int CREDITS    = 8;                     // top FIFO depth per slice
  localparam int BURST      = 4;                     // lines per burst at most
  localparam int MAX_FRAME  = 16383;                 // longest frame, FCS included
  localparam int LEN_W      = 14;
  localparam int RUNT_POS   = 8;                     // shortest POS frame, FCS included
  localparam int SCAN_SLICE = 4;                     // chains per slice
  localparam int SCAN_TOP   = 6;                     // top chains: 5 core, 1 fabric
  localparam int SCAN_CHAINS = SLICES * SCAN_SLICE + SCAN_TOP;

  // DISCARD REASONS
  localparam int REASONS = 8;
  typedef enum logic [2:0] {
    R_FCS       = 3'd0,
    R_ABORT     = 3'd1,
    R_RUNT      = 3'd2,
    R_REGION    = 3'd3,
    R_QUEUE     = 3'd4,
    R_HEADER    = 3'd5,
    R_TRUNCATED = 3'd6,
    R_OVERSIZE  = 3'd7
  } reason_t;

  // FRAME CLOSE KINDS
  typedef enum logic [1:0] {
    CLOSE_END      = 2'd0,                           // normal end, verdict at commit
    CLOSE_ABORT    = 2'd1,
    CLOSE_RUNT     = 2'd2,
    CLOSE_OVERSIZE = 2'd3
  } close_t;

  // HUNT TO COMPACT WORD
  // Byte 0 is the first byte in time and sits in data[31:24]; keep[3] belongs to byte 0.
  // The bytes in tail end the frame that closes in this word, the other kept bytes
  // belong to the next frame of the path.
  typedef struct packed {
    logic              valid;
    logic [PATH_W-1:0] path;
    logic [31:0]       data;
    logic [3:0]        keep;
    logic [3:0]        tail;
    logic              close;
    close_t            kind;
    logic              has_fcs;                      // the closing frame ends in a 4-byte FCS
    logic              gfp;                          // pFCS bit order, else POS FCS-32
    logic              drop;                         // a frame dropped inside hunt, counted only
    reason_t           drop_reason;
    logic              drop_second;                  // a second such frame of the same path
    reason_t           second_reason;
    logic              past_region;                  // the word takes its open frame past the region
  } hunt_word_t;

  // SLICE REGISTER ADDRESSES (16-bit registers)
  localparam logic [7:0] SREG_INFO     = 8'h00;
  localparam logic [7:0] SREG_BADTAG   = 8'h01;
  localparam logic [7:0] SREG_CFG      = 8'h08;      // + path
  localparam logic [7:0] SREG_STATUS   = 8'h10;      // + path
  localparam logic [7:0] SREG_CORRECT  = 8'h18;      // + path
  localparam logic [7:0] SREG_LOSS     = 8'h20;      // + path
  localparam logic [7:0] SREG_DISCARD  = 8'h40;      // + path * 8 + reason

endpackage
