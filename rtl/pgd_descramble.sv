// Self-synchronous x^43 + 1 descrambler over the payload bytes of each path.
module pgd_descramble
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  class_word_t      word_in,
  input  logic [PATHS-1:0] cfg_scramble,
  input  logic [PATHS-1:0] cfg_restart,

  output plain_word_t      word_out
);

  logic [42:0]      state [PATHS];                   // last 43 received bits, newest in bit 0
  logic [42:0]      current;
  logic [42:0]      next;
  logic             path_scramble;
  logic [PATHS-1:0] path_hot;
  logic [3:0]       advance;
  logic [31:0]      plain;

  // PATH STATE READ
  always_comb begin
    current       = state[0];
    path_scramble = cfg_scramble[0];
    for (int p = 1; p < PATHS; p++) begin
      if (int'(word_in.path) == p) begin
        current       = state[p];
        path_scramble = cfg_scramble[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_hot[p] = int'(word_in.path) == p;
    end
  end

  // DESCRAMBLE
  // Each marked byte takes the oldest 8 bits of the state, then is shifted in. The span of
  // 43 bits is longer than a word, so no output bit depends on a bit of the same word.
  assign advance = reversed(word_in.advance);

  always_comb begin
    next  = current;
    plain = word_in.data;
    for (int j = 0; j < 4; j++) begin
      if (advance[j]) begin
        plain[31-8*j -: 8] = word_in.data[31-8*j -: 8] ^ next[42:35];
        next = {next[34:0], word_in.data[31-8*j -: 8]};
      end
    end
  end

  // PATH STATE BANKS
  for (genvar p = 0; p < PATHS; p++) begin : g_bank
    logic        write;
    logic        bank_clk;
    logic [42:0] held;

    assign write = (word_in.valid && path_scramble && path_hot[p] && advance != '0) || cfg_restart[p];

    pgd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else if (cfg_restart[p]) begin
        held <= '0;
      end else begin
        held <= next;
      end
    end

    assign state[p] = held;
  end

  // STAGE REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_out <= '0;
    end else begin
      word_out.valid <= word_in.valid;
      word_out.path  <= word_in.path;
      word_out.data  <= path_scramble ? plain : word_in.data;
      word_out.gfp   <= word_in.gfp;
      word_out.used  <= word_in.used;
      word_out.first <= word_in.first;
      word_out.last  <= word_in.last;
    end
  end

endmodule
