// Stage 5: packs the kept bytes of a hunt word into the first byte lanes.
module pgd_compact
  import pgd_pkg::*;
#(
  localparam int PATH_BITS = $clog2(PATHS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  hunt_word_t           hunt_word,
  input  logic [PATHS-1:0]     restart,

  output logic                 out_valid,
  output logic [PATH_BITS-1:0] out_path,
  output logic [31:0]          out_data,            // first byte in [31:24]
  output logic [2:0]           out_count,           // kept bytes, 0 to 4
  output logic [2:0]           out_tail,            // leading bytes that end the closing frame
  output logic                 out_close,
  output close_t               out_kind,
  output logic                 out_has_fcs,
  output logic                 out_gfp,
  output logic                 out_restart,
  output logic [PATH_BITS-1:0] out_restart_path
);

  logic [31:0]          packed_data;
  logic [2:0]           kept;
  logic [2:0]           tail_count;
  logic [PATH_BITS-1:0] restart_path;

  // PACKING
  // Each output lane selects the input byte whose rank among the kept bytes is that lane, so
  // every part-select has a constant index.
  logic [2:0] rank [4];

  always_comb begin
    kept = '0;
    for (int i = 0; i < 4; i++) begin
      rank[i] = kept;
      kept = kept + {2'b00, hunt_word.keep[3 - i]};
    end
  end

  always_comb begin
    packed_data = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = k; i < 4; i++) begin
        if (hunt_word.keep[3 - i] && rank[i] == 3'(k)) begin
          packed_data[31 - 8 * k -: 8] = hunt_word.data[31 - 8 * i -: 8];
        end
      end
    end
  end

  always_comb begin
    tail_count = '0;
    for (int i = 0; i < 4; i++) begin
      tail_count = tail_count + {2'b00, hunt_word.tail[i]};
    end
  end

  // RESTART PATH
  always_comb begin
    restart_path = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (restart[p]) begin
        restart_path = PATH_BITS'(p);
      end
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_path         <= '0;
      out_data         <= '0;
      out_count        <= '0;
      out_tail         <= '0;
      out_close        <= 1'b0;
      out_kind         <= CLOSE_END;
      out_has_fcs      <= 1'b0;
      out_gfp          <= 1'b0;
      out_restart      <= 1'b0;
      out_restart_path <= '0;
    end else begin
      out_valid        <= hunt_word.valid;
      out_path         <= hunt_word.path[PATH_BITS-1:0];
      out_data         <= packed_data;
      out_count        <= kept;
      out_tail         <= tail_count;
      out_close        <= hunt_word.valid && hunt_word.close;
      out_kind         <= hunt_word.kind;
      out_has_fcs      <= hunt_word.has_fcs;
      out_gfp          <= hunt_word.gfp;
      out_restart      <= |restart;
      out_restart_path <= restart_path;
    end
  end

  // INPUT RULES
  // Tail bytes are kept bytes, and they come before the bytes of the next frame.
  tail_is_kept: assert property (@(posedge clk) disable iff (!rst_n)
    hunt_word.valid |-> (hunt_word.tail & ~hunt_word.keep) == 4'b0000);
  tail_leads: assert property (@(posedge clk) disable iff (!rst_n)
    hunt_word.valid && hunt_word.close |-> ((hunt_word.keep & ~hunt_word.tail) >> 1 & hunt_word.tail) == 4'b0000
      && ((hunt_word.keep & ~hunt_word.tail) >> 2 & hunt_word.tail) == 4'b0000
      && ((hunt_word.keep & ~hunt_word.tail) >> 3 & hunt_word.tail) == 4'b0000);
  tail_only_at_close: assert property (@(posedge clk) disable iff (!rst_n)
    hunt_word.valid && !hunt_word.close |-> hunt_word.tail == 4'b0000);
  path_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    hunt_word.valid |-> 32'(hunt_word.path) < PATHS);
  one_restart: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(restart));

endmodule
