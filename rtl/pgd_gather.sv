// Stage 6: gathers each path's bytes into stripes and runs its CRC-32 over them.
module pgd_gather
  import pgd_pkg::*;
#(
  localparam int PATH_BITS = $clog2(PATHS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FROM STAGE 5
  input  logic                 in_valid,
  input  logic [PATH_BITS-1:0] in_path,
  input  logic [31:0]          in_data,
  input  logic [2:0]           in_count,
  input  logic [2:0]           in_tail,
  input  logic                 in_close,
  input  close_t               in_kind,
  input  logic                 in_has_fcs,
  input  logic                 in_gfp,
  input  logic                 in_restart,
  input  logic [PATH_BITS-1:0] in_restart_path,

  // TO STAGE 7
  output logic                 out_valid,
  output logic [PATH_BITS-1:0] out_path,
  output logic [63:0]          out_window,          // stripe out_stripe and the next one, first byte in [63:56]
  output logic [1:0]           out_stripe,
  output logic                 out_write_low,       // stripe out_stripe is written
  output logic                 out_write_high,      // the stripe after it is written
  output logic                 out_step,            // the frame moves on to the next line
  output logic [3:0]           out_fill,            // bytes of the frame in its last line after the word
  output logic                 out_arrive,          // the word brings the first byte of the current line
  output logic                 out_arrive_next,     // the word brings the first byte of the next line
  output logic                 out_bytes,           // the word carries bytes of the open frame
  output logic                 out_close,
  output close_t               out_kind,
  output logic                 out_has_fcs,
  output logic                 out_fcs_ok,
  output logic                 out_next_bytes,      // bytes of the next frame follow the close
  output logic                 out_restart,
  output logic [PATH_BITS-1:0] out_restart_path,
  output logic [1:0]           out_restart_stripes  // stripes of the restarted frame in its last line
);

  localparam logic [31:0] RESIDUE = 32'hC704_DD7B;

  // PATH STATE
  logic [31:0] crc_q  [PATHS];
  logic [23:0] hold_q [PATHS];
  logic [3:0]  fill_q [PATHS];

  logic [31:0] crc;
  logic [23:0] hold;
  logic [3:0]  fill;

  assign crc  = crc_q[in_path];
  assign hold = hold_q[in_path];
  assign fill = fill_q[in_path];

  // BYTE COUNTS
  logic [2:0] open_count;
  logic [2:0] next_count;
  logic [1:0] offset;
  logic [2:0] total;

  assign open_count = in_close ? in_tail : in_count;
  assign next_count = in_count - in_tail;
  assign offset     = fill[1:0];
  assign total      = {1'b0, offset} + open_count;

  // CRC INPUT
  // POS sends each byte least significant bit first, so its bytes are mirrored into the
  // MSB-first trees, and its reflected residue 0xDEBB20E3 reads as the GFP residue.
  logic [31:0] crc_data;
  logic [23:0] next_data;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_data[i] = in_gfp ? in_data[i] : in_data[(i & ~7) + 7 - (i & 7)];
    end
  end

  always_comb begin
    case (in_tail)
      3'd0:    next_data = crc_data[31:8];
      3'd1:    next_data = crc_data[23:0];
      3'd2:    next_data = {crc_data[15:0], 8'd0};
      default: next_data = {crc_data[7:0], 16'd0};
    endcase
  end

  // CONTINUING TREE
  logic [31:0] crc_one;
  logic [31:0] crc_two;
  logic [31:0] crc_three;
  logic [31:0] crc_four;
  logic [31:0] crc_cont;

  pgd_crc32 #(.BYTES(1)) u_cont1 (.crc(crc), .data(crc_data[31:24]), .next(crc_one));
  pgd_crc32 #(.BYTES(2)) u_cont2 (.crc(crc), .data(crc_data[31:16]), .next(crc_two));
  pgd_crc32 #(.BYTES(3)) u_cont3 (.crc(crc), .data(crc_data[31:8]),  .next(crc_three));
  pgd_crc32 #(.BYTES(4)) u_cont4 (.crc(crc), .data(crc_data),        .next(crc_four));

  always_comb begin
    case (open_count)
      3'd1:    crc_cont = crc_one;
      3'd2:    crc_cont = crc_two;
      3'd3:    crc_cont = crc_three;
      3'd4:    crc_cont = crc_four;
      default: crc_cont = crc;
    endcase
  end

  // FCS VERDICT
  // Each tree output is compared on its own and the verdicts are selected, to keep the
  // byte count selection off the compare.
  logic fcs_ok;

  always_comb begin
    case (open_count)
      3'd1:    fcs_ok = crc_one == RESIDUE;
      3'd2:    fcs_ok = crc_two == RESIDUE;
      3'd3:    fcs_ok = crc_three == RESIDUE;
      3'd4:    fcs_ok = crc_four == RESIDUE;
      default: fcs_ok = crc == RESIDUE;
    endcase
  end

  // FRESH TREE
  // The bytes after a shared flag start the next frame from all ones and never see the path state.
  logic [31:0] fresh_one;
  logic [31:0] fresh_two;
  logic [31:0] fresh_three;
  logic [31:0] crc_fresh;

  pgd_crc32 #(.BYTES(1)) u_fresh1 (.crc('1), .data(next_data[23:16]), .next(fresh_one));
  pgd_crc32 #(.BYTES(2)) u_fresh2 (.crc('1), .data(next_data[23:8]),  .next(fresh_two));
  pgd_crc32 #(.BYTES(3)) u_fresh3 (.crc('1), .data(next_data),        .next(fresh_three));

  always_comb begin
    case (next_count)
      3'd1:    crc_fresh = fresh_one;
      3'd2:    crc_fresh = fresh_two;
      3'd3:    crc_fresh = fresh_three;
      default: crc_fresh = '1;
    endcase
  end

  // CROSSBAR
  // The window starts at the open stripe: held bytes first, then the word from lane offset on.
  logic [63:0] shifted;
  logic [63:0] window;

  assign shifted = {in_data, 32'd0} >> (8 * offset);

  always_comb begin
    window = shifted;
    for (int j = 0; j < 3; j++) begin
      if (j < 32'(offset)) begin
        window[63 - 8 * j -: 8] = hold[23 - 8 * j -: 8];
      end
    end
  end

  // NEXT PATH STATE
  logic [31:0] crc_next;
  logic [23:0] hold_next;
  logic [3:0]  fill_after;
  logic [3:0]  fill_next;
  logic [23:0] next_hold_data;

  assign fill_after     = fill + {1'b0, open_count};
  assign crc_next       = in_close ? crc_fresh : crc_cont;
  assign fill_next      = in_close ? {1'b0, next_count} : fill_after;

  always_comb begin
    case (in_tail)
      3'd0:    next_hold_data = in_data[31:8];
      3'd1:    next_hold_data = in_data[23:0];
      3'd2:    next_hold_data = {in_data[15:0], 8'd0};
      default: next_hold_data = {in_data[7:0], 16'd0};
    endcase
  end

  always_comb begin
    if (in_close) begin
      hold_next = next_hold_data;
    end else if (total[2]) begin
      hold_next = window[31:8];
    end else begin
      hold_next = window[63:40];
    end
  end

  // PATH BANKS
  for (genvar p = 0; p < PATHS; p++) begin : gen_bank
    logic word_here;
    logic restart_here;
    logic bank_clk;

    assign word_here    = in_valid && in_path == PATH_BITS'(p);
    assign restart_here = in_restart && in_restart_path == PATH_BITS'(p);

    pgd_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_here || restart_here),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [31:0] bank_crc;
    logic [23:0] bank_hold;
    logic [3:0]  bank_fill;

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_crc  <= '1;
        bank_hold <= '0;
        bank_fill <= '0;
      end else if (restart_here) begin
        bank_crc  <= '1;
        bank_hold <= '0;
        bank_fill <= '0;
      end else begin
        bank_crc  <= crc_next;
        bank_hold <= hold_next;
        bank_fill <= fill_next;
      end
    end

    assign crc_q[p]  = bank_crc;
    assign hold_q[p] = bank_hold;
    assign fill_q[p] = bank_fill;
  end

  // STAGE REGISTER
  logic [1:0] restart_stripes;

  assign restart_stripes = (in_valid && in_path == in_restart_path) ? fill_next[3:2] : fill_q[in_restart_path][3:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_path         <= '0;
      out_window       <= '0;
      out_stripe       <= '0;
      out_write_low    <= 1'b0;
      out_write_high   <= 1'b0;
      out_step         <= 1'b0;
      out_fill         <= '0;
      out_arrive       <= 1'b0;
      out_arrive_next  <= 1'b0;
      out_bytes        <= 1'b0;
      out_close        <= 1'b0;
      out_kind         <= CLOSE_END;
      out_has_fcs      <= 1'b0;
      out_fcs_ok       <= 1'b0;
      out_next_bytes   <= 1'b0;
      out_restart      <= 1'b0;
      out_restart_path <= '0;
      out_restart_stripes <= '0;
    end else begin
      out_valid        <= in_valid;
      out_path         <= in_path;
      out_window       <= window;
      out_stripe       <= fill[3:2];
      out_write_low    <= in_valid && (total[2] || (in_close && total != 3'd0));
      out_write_high   <= in_valid && in_close && total > 3'd4;
      out_step         <= in_valid && fill[3:2] == 2'd3 && total[2];
      out_fill         <= fill_after;
      out_arrive       <= in_valid && fill == 4'd0 && open_count != 3'd0;
      out_arrive_next  <= in_valid && fill[3:2] == 2'd3 && total > 3'd4;
      out_bytes        <= in_valid && open_count != 3'd0;
      out_close        <= in_valid && in_close;
      out_kind         <= in_kind;
      out_has_fcs      <= in_has_fcs;
      out_fcs_ok       <= fcs_ok;
      out_next_bytes   <= in_valid && in_close && next_count != 3'd0;
      out_restart      <= in_restart;
      out_restart_path <= in_restart_path;
      out_restart_stripes <= restart_stripes;
    end
  end

  // A close word holds at most three bytes of the next frame, so they never fill a stripe.
  next_frame_short: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_close |-> next_count < 3'd4);

endmodule
