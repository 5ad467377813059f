// GFP core-header delineation of every path of a lane, and the byte classes of each word.
module pgd_delineate
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  lane_word_t            word_in,
  input  logic [PATHS-1:0]      cfg_gfp,
  input  logic [PATHS-1:0]      cfg_restart,

  output class_word_t           word_out,
  output logic [PATHS-1:0]      correct,
  output logic [PATHS-1:0]      loss,
  output logic [PATHS-1:0][1:0] gfp_state
);

  typedef struct packed {
    logic [1:0]  mode;
    logic [16:0] header_end;                         // last byte of the next core header, from byte 0 of the next word
    logic        used;                               // the open payload area goes to hunt
    logic        area_next;                          // the open payload area starts at byte 0 of the next word
    logic        fresh;                              // no byte of the path since reset or restart
    logic [23:0] history;                            // last three bytes of the path
  } path_state_t;

  localparam path_state_t STATE_RESET = '{mode: GFP_HUNT, header_end: '0, used: 1'b0, area_next: 1'b0, fresh: 1'b1, history: '0};

  path_state_t      state [PATHS];
  path_state_t      current;
  path_state_t      next;
  logic             path_gfp;
  logic [PATHS-1:0] path_hot;

  logic [55:0]      window;
  logic [3:0]       clean;
  logic [3:0]       single;
  logic [3:0][15:0] length;

  logic             expected;
  logic [3:0]       found;
  logic [1:0]       found_at;
  logic             hunt_hit;
  logic [1:0]       at;
  logic             at_clean;
  logic             at_single;
  logic             accept;
  logic             corrected;
  logic             lost;
  logic [15:0]      at_length;
  logic             at_short;
  logic [1:0]       at_reach;

  logic [3:0]       advance;
  logic [3:0]       used;
  logic [3:0]       first;
  logic [3:0]       last;

  // PATH STATE READ
  always_comb begin
    current  = state[0];
    path_gfp = cfg_gfp[0];
    for (int p = 1; p < PATHS; p++) begin
      if (int'(word_in.path) == p) begin
        current  = state[p];
        path_gfp = cfg_gfp[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_hot[p] = int'(word_in.path) == p;
    end
  end

  // CORE HEADER CANDIDATES
  // Candidate k ends at byte k of this word, so it may start in the path's previous word.
  assign window = {current.history, word_in.data};

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    logic [31:0] header;
    logic [15:0] syndrome;
    logic [15:0] pli_flip;
    logic [15:0] hec_flip;

    assign header   = window[55-8*k -: 32] ^ CORE_MASK;
    assign syndrome = hec16(header[31:16]) ^ header[15:0];
    assign clean[k] = syndrome == '0;

    for (genvar j = 0; j < 16; j++) begin : g_bit
      assign pli_flip[j] = syndrome == pli_syndrome(j);
      assign hec_flip[j] = syndrome == 16'(1) << j;
    end

    assign single[k] = |pli_flip || |hec_flip;
    assign length[k] = header[31:16] ^ pli_flip;
  end

  // HEADER DECISION
  assign expected = current.mode != GFP_HUNT && current.header_end < 17'd4;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      found[k] = current.mode == GFP_HUNT && clean[k] && (!current.fresh || k == 3);
    end
  end

  always_comb begin
    found_at = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (found[k]) begin
        found_at = 2'(k);
      end
    end
  end

  assign hunt_hit  = |found;
  assign at        = current.mode == GFP_HUNT ? found_at : current.header_end[1:0];
  assign at_clean  = clean[at];
  assign at_single = single[at];
  assign at_length = length[at];

  assign accept    = hunt_hit || (expected && (at_clean || (current.mode == GFP_SYNC && at_single)));
  assign corrected = expected && current.mode == GFP_SYNC && !at_clean && at_single;
  assign lost      = expected && current.mode == GFP_SYNC && !at_clean && !at_single;

  // Bytes after the header that belong to its payload area, up to the end of the word.
  assign at_short = at_length[15:2] == '0;
  assign at_reach = at_short ? at_length[1:0] : 2'd3;

  // BYTE CLASSES AND NEXT STATE
  always_comb begin
    advance = '0;
    used    = '0;
    first   = '0;
    last    = '0;
    next    = current;
    next.fresh   = 1'b0;
    next.history = word_in.data[23:0];

    if (current.mode != GFP_HUNT && !expected) begin
      for (int j = 0; j < 4; j++) begin
        advance[j] = current.header_end >= 17'(j + 4);
        last[j]    = current.used && current.header_end == 17'(j + 4);
      end
      used     = current.used ? advance : '0;
      first[0] = current.used && current.area_next;
      next.header_end = current.header_end - 17'd4;
      next.area_next  = 1'b0;
    end else if (accept) begin
      for (int j = 0; j < 4; j++) begin
        advance[j] = j > int'(at) && j - int'(at) <= int'(at_reach);
        first[j]   = current.mode != GFP_HUNT && at_reach != 2'd0 && j == int'(at) + 1;
        last[j]    = current.mode != GFP_HUNT && at_short && at_reach != 2'd0 && j == int'(at) + int'(at_reach);
      end
      used = current.mode != GFP_HUNT ? advance : '0;
      next.mode       = current.mode == GFP_HUNT ? GFP_PRESYNC : GFP_SYNC;
      next.header_end = {1'b0, at_length} + 17'(at);
      next.used       = current.mode != GFP_HUNT;
      next.area_next  = at == 2'd3 && at_length != '0;
    end else if (expected) begin
      next.mode = GFP_HUNT;
    end
  end

  // PATH STATE BANKS
  for (genvar p = 0; p < PATHS; p++) begin : g_bank
    logic        write;
    logic        bank_clk;
    path_state_t held;

    assign write = (word_in.valid && path_gfp && path_hot[p]) || cfg_restart[p];

    pgd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= STATE_RESET;
      end else if (cfg_restart[p]) begin
        held <= STATE_RESET;
      end else begin
        held <= next;
      end
    end

    assign state[p] = held;

    assign gfp_state[p] = state[p].mode;
  end

  // STAGE REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_out <= '0;
      correct  <= '0;
      loss     <= '0;
    end else begin
      word_out.valid   <= word_in.valid;
      word_out.path    <= word_in.path;
      word_out.data    <= word_in.data;
      word_out.gfp     <= path_gfp;
      word_out.advance <= path_gfp ? reversed(advance) : 4'hF;
      word_out.used    <= path_gfp ? reversed(used) : 4'hF;
      word_out.first   <= path_gfp ? reversed(first) : 4'h0;
      word_out.last    <= path_gfp ? reversed(last) : 4'h0;
      correct          <= word_in.valid && path_gfp && corrected ? path_hot : '0;
      loss             <= word_in.valid && path_gfp && lost ? path_hot : '0;
    end
  end

  // INVARIANTS
  // The stage register resets to an invalid word, so these need no reset condition.
  // Payload areas are separated by 4-byte core headers, so a word holds one run of payload bytes.
  a_advance_run : assert property (@(posedge core_clk)
    word_out.valid |-> !(word_out.advance inside {4'b1010, 4'b0101, 4'b1001, 4'b1011, 4'b1101}));
  a_one_first : assert property (@(posedge core_clk)
    word_out.valid |-> (word_out.first & (word_out.first - 4'd1)) == '0);
  a_one_last : assert property (@(posedge core_clk)
    word_out.valid |-> (word_out.last & (word_out.last - 4'd1)) == '0);
  a_marks_used : assert property (@(posedge core_clk)
    word_out.valid |-> ((word_out.first | word_out.last) & ~word_out.used) == '0);

endmodule
