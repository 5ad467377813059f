// Stand-in for the slice in the top's unit tests, driven by commands on its lane.
module pgd_slice
  import pgd_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [31:0]   lane_data,
  input  logic [2:0]    lane_path,
  input  logic          lane_valid,
  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic [15:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  output logic          line_valid,
  output logic [127:0]  line_data,
  output logic [2:0]    line_path,
  output logic          line_sop,
  output logic          line_eop,
  output logic [4:0]    line_bytes,
  output logic          line_error,
  input  logic          line_credit
);

  logic rst_n;

  pgd_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  assign scan_out = scan_in;

  // LANE COMMANDS
  // A word with bit 31 set raises a discard event (path = lane_path, reason =
  // bits 2:0). Otherwise bits 13:0 queue a frame of that many bytes, bit 14 is
  // its error flag and bits 29:28 a tag that its lines carry. Each line holds
  // {tag, path, frame number, line number} in bits 127:96 and three copies of
  // it below, with the line number inverted.
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_path;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
      word_path  <= '0;
    end else begin
      word_valid <= lane_valid;
      word_data  <= lane_data;
      word_path  <= lane_path;
    end
  end

  // REGISTER BLOCK
  logic [PATHS-1:0] cfg_enable;
  logic [PATHS-1:0] cfg_gfp;
  logic [PATHS-1:0] cfg_scramble;
  logic [PATHS-1:0] cfg_restart;

  pgd_slice_regs u_regs (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .cfg_enable   (cfg_enable),
    .cfg_gfp      (cfg_gfp),
    .cfg_scramble (cfg_scramble),
    .cfg_restart  (cfg_restart),
    .gfp_state    ('0),
    .pos_in_frame ('0),
    .badtag       (1'b0),
    .correct      ('0),
    .loss         ('0),
    .evh_valid    (word_valid && word_data[31]),
    .evh_path     (word_path),
    .evh_reason   (reason_t'(word_data[2:0])),
    .evs_valid    (1'b0),
    .evs_path     ('0),
    .evs_reason   (R_FCS),
    .ev0_valid    (1'b0),
    .ev0_path     ('0),
    .ev0_reason   (R_FCS),
    .ev1_valid    (1'b0),
    .ev1_path     ('0),
    .ev1_reason   (R_FCS)
  );

  // FRAME QUEUES, ONE PER PATH
  localparam int DEPTH = 4096;

  logic [16:0] frames [8][DEPTH];
  int          head [8];
  int          tail [8];
  int          number [8];
  int          sent [8];                              // lines of the path's current frame already sent
  int          burst;
  int          path;
  int          credits;
  logic        credit_in;
  logic        active;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        head[p]   <= 0;
        tail[p]   <= 0;
        number[p] <= 0;
        sent[p]   <= 0;
      end
      burst      <= 0;
      path       <= 0;
      credits    <= CREDITS;
      credit_in  <= 1'b0;
      active     <= 1'b0;
      line_valid <= 1'b0;
      line_data  <= '0;
      line_path  <= '0;
      line_sop   <= 1'b0;
      line_eop   <= 1'b0;
      line_bytes <= '0;
      line_error <= 1'b0;
    end else begin
      automatic int          credit_now = credits + (credit_in ? 1 : 0);
      automatic int          next_path  = path;
      automatic logic        go         = 1'b0;
      automatic logic [16:0] frame;
      automatic int          length;
      automatic int          lines;
      automatic logic [31:0] label;

      credit_in <= line_credit;

      if (word_valid && !word_data[31]) begin
        frames[word_path][tail[word_path] % DEPTH] <= {word_data[29:28], word_data[14:0]};
        tail[word_path] <= tail[word_path] + 1;
      end

      line_valid <= 1'b0;
      if (!active) begin
        for (int i = 1; i <= 8; i++) begin
          if (!go && (head[(path + i) % 8] != tail[(path + i) % 8])) begin
            go        = 1'b1;
            next_path = (path + i) % 8;
          end
        end
        if (go) begin
          active <= 1'b1;
          path   <= next_path;
          burst  <= 0;
        end
      end else if (credit_now > 0) begin
        frame  = frames[path][head[path] % DEPTH];
        length = int'(frame[13:0]);
        lines  = (length + 15) / 16;
        label  = {frame[16:15], 3'(path), 11'(number[path]), 16'(sent[path])};
        credit_now = credit_now - 1;
        line_valid <= 1'b1;
        line_path  <= 3'(path);
        line_sop   <= (sent[path] == 0);
        line_eop   <= (sent[path] == lines - 1);
        line_bytes <= (sent[path] == lines - 1) ? 5'(length - 16 * (lines - 1)) : 5'd16;
        line_error <= (sent[path] == lines - 1) && frame[14];
        line_data  <= {label, {3{label ^ 32'h0000FFFF}}};
        if (sent[path] == lines - 1) begin
          sent[path]   <= 0;
          head[path]   <= head[path] + 1;
          number[path] <= number[path] + 1;
          active       <= 1'b0;
        end else begin
          sent[path] <= sent[path] + 1;
          if (burst == BURST - 1) begin
            active <= 1'b0;
          end
          burst <= burst + 1;
        end
      end
      credits <= credit_now;
    end
  end

endmodule
