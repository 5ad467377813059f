// Stage 7 and the frame buffer: commits or discards frames, writes stripes and holds the descriptors.
module pgd_fbm
  import pgd_pkg::*;
#(
  localparam int PATH_BITS = $clog2(PATHS),
  localparam int REGION_W  = $clog2(REGION),
  localparam int PTR_W     = REGION_W + 1,
  localparam int ENTRY_W   = REGION_W + 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FROM STAGE 6
  input  logic                 in_valid,
  input  logic [PATH_BITS-1:0] in_path,
  input  logic [63:0]          in_window,
  input  logic [1:0]           in_stripe,
  input  logic                 in_write_low,
  input  logic                 in_write_high,
  input  logic                 in_step,
  input  logic [3:0]           in_fill,
  input  logic                 in_arrive,
  input  logic                 in_arrive_next,
  input  logic                 in_bytes,
  input  logic                 in_close,
  input  close_t               in_kind,
  input  logic                 in_has_fcs,
  input  logic                 in_fcs_ok,
  input  logic                 in_next_bytes,
  input  logic                 in_restart,
  input  logic [PATH_BITS-1:0] in_restart_path,
  input  logic [1:0]           in_restart_stripes,

  // FROM STAGE 4
  input  logic                 early_valid,            // a word two cycles behind takes its frame past the region
  input  logic [PATH_BITS-1:0] early_path,

  // SETTLED CLOSES
  output logic                 settle_valid,
  output logic [PATH_BITS-1:0] settle_path,

  // DISCARD EVENTS
  output logic                 ev0_valid,
  output logic [2:0]           ev0_path,
  output reason_t              ev0_reason,
  output logic                 ev1_valid,
  output logic [2:0]           ev1_path,
  output reason_t              ev1_reason,

  // LINE STREAM
  output logic                 line_valid,
  output logic [127:0]         line_data,
  output logic [2:0]           line_path,
  output logic                 line_sop,
  output logic                 line_eop,
  output logic [4:0]           line_bytes,
  output logic                 line_error,
  input  logic                 line_credit
);

  // PATH STATE
  // wr is the line that takes the next byte, start the first line of the open frame, and
  // rel the first line of a cut-through frame that the read side may not yet take.
  logic [PTR_W-1:0] wr_q      [PATHS];
  logic [PTR_W-1:0] start_q   [PATHS];
  logic [PTR_W-1:0] rel_q     [PATHS];
  logic [PATHS-1:0] through_q;
  logic [PATHS-1:0] dead_q;
  logic [PATHS-1:0] busy_q;
  logic [PATHS-1:0] sure_q;

  // READ SIDE AND QUEUES
  logic [PATHS-1:0]   empty;
  logic [PATHS-1:0]   full;
  logic [ENTRY_W-1:0] head_entry [PATHS];
  logic [PATHS-1:0]   pop;
  logic [PATHS-1:0]   push;
  logic [ENTRY_W-1:0] push_entry [PATHS];
  logic [PTR_W-1:0]   read_line  [PATHS];
  logic [PATHS-1:0]   held;
  logic [PATHS-1:0]   drop;
  logic               ahead;
  logic [PATH_BITS-1:0] ahead_path;

  // SELECTED PATH
  logic [PTR_W-1:0] wr;
  logic [PTR_W-1:0] start;
  logic [PTR_W-1:0] rd;
  logic             through_cur;
  logic             alive;

  assign wr          = wr_q[in_path];
  assign start       = start_q[in_path];
  assign rd          = read_line[in_path];
  assign through_cur = through_q[in_path];
  assign alive       = !dead_q[in_path];

  logic [PTR_W-1:0] line_low;
  logic [PTR_W-1:0] line_high;
  logic [PTR_W-1:0] wr_step;
  logic             alone;
  logic [PTR_W-1:0] wr_plus;
  logic             unread_region;
  logic             unread_short;
  logic             length_region;
  logic             length_short;

  assign line_low  = wr;
  assign line_high = wr + PTR_W'(in_stripe == 2'd3);
  assign wr_step   = wr + PTR_W'(in_step);

  // HOLDING LINE
  // A path's holding line keeps the first line of its oldest unread frame once that line has been
  // read ahead, so the read pointer then stands one line past that frame's start. own marks the
  // open frame as that frame, also in the cycle of its read-ahead.
  logic             held_cur;
  logic [PTR_W-1:0] start_plus;
  logic             own;
  logic [PTR_W-1:0] base;

  assign held_cur   = held[in_path];
  assign start_plus = start + 1'b1;
  assign own        = (held_cur && start_plus == rd) || (ahead && ahead_path == in_path && start == rd);
  assign alone      = start == rd || (held_cur && start_plus == rd);
  assign base       = own ? start_plus : start;

  // A distance of a whole region between two pointers is the same line index on the other lap,
  // so the region tests are equalities on the state with no subtractor ahead of them.
  assign wr_plus       = wr + 1'b1;
  assign unread_region = wr[REGION_W-1:0] == rd[REGION_W-1:0] && wr[REGION_W] != rd[REGION_W];
  assign unread_short  = wr_plus[REGION_W-1:0] == rd[REGION_W-1:0] && wr_plus[REGION_W] != rd[REGION_W];
  assign length_region = wr[REGION_W-1:0] == start[REGION_W-1:0] && wr[REGION_W] != start[REGION_W];
  assign length_short  = wr_plus[REGION_W-1:0] == start[REGION_W-1:0] && wr_plus[REGION_W] != start[REGION_W];

  // CUT-THROUGH
  // A frame alone in its region starts to cut through when a byte for its next line arrives,
  // one or more cycles before that line's first stripe is due, so its first line can be read first.
  logic             enter;
  logic             through_now;

  assign enter       = alive && !through_cur && (alone || sure_q[in_path])
                       && ((in_arrive && length_region) || (in_arrive_next && length_short));
  assign through_now = through_cur || enter;

  // LINE CLAIMS
  // The first stripe written into a line claims it, and the line must have been read by then.
  logic             block_low;
  logic             block_high;
  logic             blocked;
  logic             truncate;
  logic             region_full;
  logic [PTR_W-1:0] cut_line;
  logic             write_low_ok;
  logic             write_high_ok;

  assign block_low     = in_write_low && in_stripe == 2'd0 && unread_region;
  assign block_high    = in_write_high && in_stripe == 2'd3 && unread_short;
  assign blocked       = alive && (block_low || block_high);
  assign truncate      = blocked && (through_now || alone);
  assign region_full   = blocked && !(through_now || alone);
  assign cut_line      = block_low ? line_low : line_high;
  assign write_low_ok  = alive && in_write_low && !block_low && !region_full;
  assign write_high_ok = alive && in_write_high && !block_low && !block_high && !region_full;

  // FRAME END
  logic                strip;
  logic                partial;
  logic [REGION_W-1:0] end_line;
  logic [3:0]          end_bytes;
  logic                end_skip;
  logic [PTR_W-1:0]    next_start;
  logic                runt;
  logic                fcs_bad;

  assign strip      = in_kind == CLOSE_END && in_has_fcs;
  assign partial    = in_fill != 4'd0;
  assign next_start = wr_step + PTR_W'(partial);
  assign fcs_bad    = strip && !in_fcs_ok;
  assign runt       = !through_now && in_kind == CLOSE_END && wr_step == start
                      && (strip ? in_fill <= 4'd4 : !partial);

  // The FCS is stored but not delivered, so a last line holding only FCS bytes is skipped.
  // The last line is the write line after the word or the one before it, both taken from
  // candidates made straight from the state.
  logic [REGION_W-1:0] wr_minus;
  logic                end_on_step;

  assign wr_minus = wr[REGION_W-1:0] - 1'b1;

  always_comb begin
    end_skip = 1'b0;
    if (strip && in_fill >= 4'd5) begin
      end_on_step = 1'b1;
      end_bytes   = in_fill - 4'd4;
    end else if (strip) begin
      end_on_step = 1'b0;
      end_bytes   = partial ? in_fill + 4'd12 : 4'd12;
      end_skip    = partial;
    end else if (partial) begin
      end_on_step = 1'b1;
      end_bytes   = in_fill;
    end else begin
      end_on_step = 1'b0;
      end_bytes   = 4'd0;
    end
  end

  always_comb begin
    case ({end_on_step, in_step})
      2'b00:   end_line = wr_minus;
      2'b11:   end_line = wr_plus[REGION_W-1:0];
      default: end_line = wr[REGION_W-1:0];
    endcase
  end

  // VERDICT
  logic    commit;
  logic    close_event;
  reason_t close_reason;
  reason_t kind_reason;

  always_comb begin
    case (in_kind)
      CLOSE_ABORT: kind_reason = R_ABORT;
      CLOSE_RUNT:  kind_reason = R_RUNT;
      default:     kind_reason = R_OVERSIZE;
    endcase
  end

  always_comb begin
    commit       = 1'b0;
    close_event  = 1'b1;
    close_reason = R_FCS;
    if (through_now) begin
      commit       = 1'b1;
      close_event  = fcs_bad || in_kind != CLOSE_END;
      close_reason = in_kind != CLOSE_END ? kind_reason : R_FCS;
    end else if (in_kind != CLOSE_END) begin
      close_reason = kind_reason;
    end else if (runt) begin
      close_reason = R_RUNT;
    end else if (fcs_bad) begin
      close_reason = R_FCS;
    end else if (full[in_path]) begin
      close_reason = R_QUEUE;
    end else begin
      commit       = 1'b1;
      close_event  = 1'b0;
    end
  end

  // WORD RESULT
  logic               word_push;
  logic [ENTRY_W-1:0] word_entry;
  logic               word_event;
  reason_t            word_reason;
  logic [PTR_W-1:0]   wr_next;
  logic [PTR_W-1:0]   start_next;
  logic [PTR_W-1:0]   rel_next;
  logic               through_next;
  logic               dead_next;
  logic               busy_next;
  logic               word_drop;

  always_comb begin
    word_push    = 1'b0;
    word_drop    = 1'b0;
    word_entry   = {end_line, end_bytes, through_now, end_skip};
    word_event   = 1'b0;
    word_reason  = close_reason;
    wr_next      = wr;
    start_next   = start;
    rel_next     = in_fill >= 4'd5 ? wr_step : wr_step - 1'b1;
    through_next = through_cur;
    dead_next    = !alive;
    busy_next    = busy_q[in_path] || in_bytes;
    if (region_full) begin
      word_event  = 1'b1;
      word_reason = R_REGION;
      wr_next     = start;
      dead_next   = 1'b1;
    end else if (truncate) begin
      word_push    = 1'b1;
      word_entry   = {block_low ? wr_minus : wr[REGION_W-1:0], 4'd0, 1'b1, 1'b0};
      word_event   = 1'b1;
      word_reason  = R_TRUNCATED;
      wr_next      = cut_line;
      start_next   = cut_line;
      through_next = 1'b0;
      dead_next    = 1'b1;
    end else if (alive) begin
      wr_next      = wr_step;
      through_next = through_now;
      if (in_close) begin
        word_push  = commit;
        word_event = close_event;
        word_drop  = !commit && own;
        wr_next    = commit ? next_start : base;
        start_next = commit ? next_start : base;
      end
    end
    if (in_close) begin
      through_next = 1'b0;
      dead_next    = 1'b0;
      busy_next    = in_next_bytes;
    end
  end

  // RESTART
  // A restart is applied after the word of the same cycle, so it sees that word's result.
  logic               restart_same;
  logic [PTR_W-1:0]   mid_wr;
  logic [PTR_W-1:0]   mid_start;
  logic               mid_through;
  logic               mid_live;
  logic               mid_own;
  logic               restart_drop;
  logic [PTR_W-1:0]   restart_next;
  logic [REGION_W-1:0] restart_end;
  logic [PTR_W-1:0]   restart_line;
  logic               restart_push;
  logic [ENTRY_W-1:0] restart_entry;

  assign restart_same  = in_valid && in_path == in_restart_path;
  assign mid_wr        = restart_same ? wr_next : wr_q[in_restart_path];
  assign mid_start     = restart_same ? start_next : start_q[in_restart_path];
  assign mid_through   = restart_same ? through_next : through_q[in_restart_path];
  assign restart_next  = mid_wr + PTR_W'(in_restart_stripes != 2'd0);
  assign mid_live      = restart_same ? busy_next && !dead_next : busy_q[in_restart_path] && !dead_q[in_restart_path];
  assign restart_end   = restart_next[REGION_W-1:0] - 1'b1;
  assign restart_push  = in_restart && mid_live && mid_through;

  // A frame that is discarded by the restart after its first line was read ahead gives up that
  // line, and the path starts again behind it.
  assign mid_own      = restart_same ? own && !in_close
                                     : (held[in_restart_path] && mid_start + 1'b1 == read_line[in_restart_path])
                                       || (ahead && ahead_path == in_restart_path && mid_start == read_line[in_restart_path]);
  assign restart_drop = in_restart && mid_live && !mid_through && mid_own;
  assign restart_entry = {restart_end, in_restart_stripes, 2'b00, 1'b1, 1'b0};

  always_comb begin
    if (mid_live && mid_through) begin
      restart_line = restart_next;
    end else if (mid_live) begin
      restart_line = mid_own ? mid_start + 1'b1 : mid_start;
    end else begin
      restart_line = mid_wr;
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

    logic [PTR_W-1:0] bank_wr;
    logic [PTR_W-1:0] bank_start;
    logic [PTR_W-1:0] bank_rel;
    logic             bank_through;
    logic             bank_dead;
    logic             bank_busy;

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_wr      <= '0;
        bank_start   <= '0;
        bank_rel     <= '0;
        bank_through <= 1'b0;
        bank_dead    <= 1'b0;
        bank_busy    <= 1'b0;
      end else if (restart_here) begin
        bank_wr      <= restart_line;
        bank_start   <= restart_line;
        bank_through <= 1'b0;
        bank_dead    <= 1'b0;
        bank_busy    <= 1'b0;
      end else begin
        bank_wr      <= wr_next;
        bank_start   <= start_next;
        bank_rel     <= rel_next;
        bank_through <= through_next;
        bank_dead    <= dead_next;
        bank_busy    <= busy_next;
      end
    end

    assign wr_q[p]      = bank_wr;
    assign start_q[p]   = bank_start;
    assign rel_q[p]     = bank_rel;
    assign through_q[p] = bank_through;
    assign dead_q[p]    = bank_dead;
    assign busy_q[p]    = bank_busy;

    assign drop[p]       = (word_drop && word_here) || (restart_drop && in_restart_path == PATH_BITS'(p));
    assign push[p]       = (word_push && word_here) || (restart_push && in_restart_path == PATH_BITS'(p));
    assign push_entry[p] = (restart_push && in_restart_path == PATH_BITS'(p)) ? restart_entry : word_entry;
  end

  // READ-AHEAD
  // An open frame alone in its region has its first line read into the holding line once it has
  // filled 127 lines. Its first byte past the region can need that line in the cycle in which the
  // frame learns that it cuts through, so the line must already be free then.
  logic [PATHS-1:0] want;

  for (genvar p = 0; p < PATHS; p++) begin : gen_want
    logic [PTR_W-1:0] length;
    logic             near;

    assign length  = wr_q[p] - start_q[p];
    assign near    = length == PTR_W'(REGION - 1) || length == PTR_W'(REGION);
    assign want[p] = near && busy_q[p] && !dead_q[p] && !through_q[p] && !sure_q[p] && !held[p]
                     && start_q[p] == read_line[p];
  end

  // EARLY CUT-THROUGH
  // A frame alone in its region whose byte past the region is two stages away will cut through
  // whatever comes next, so its lines may be read out from now on. That gains the two cycles that
  // the frame behind it needs when that frame starts in this one's second line.
  for (genvar p = 0; p < PATHS; p++) begin : gen_sure
    logic alone_here;
    logic set;
    logic clear;

    assign alone_here = start_q[p] == read_line[p] || (held[p] && start_q[p] + 1'b1 == read_line[p]);
    assign set        = early_valid && early_path == PATH_BITS'(p) && !dead_q[p] && !through_q[p] && alone_here;
    assign clear      = (in_valid && in_path == PATH_BITS'(p) && (in_close || truncate))
                        || (in_restart && in_restart_path == PATH_BITS'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sure_q[p] <= 1'b0;
      end else if (clear) begin
        sure_q[p] <= 1'b0;
      end else if (set) begin
        sure_q[p] <= 1'b1;
      end
    end
  end

  always_comb begin
    ahead      = 1'b0;
    ahead_path = '0;
    for (int p = PATHS - 1; p >= 0; p--) begin
      if (want[p]) begin
        ahead      = 1'b1;
        ahead_path = PATH_BITS'(p);
      end
    end
  end

  // DISCARD EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev0_valid  <= 1'b0;
      ev0_path   <= '0;
      ev0_reason <= R_FCS;
      ev1_valid  <= 1'b0;
      ev1_path   <= '0;
      ev1_reason <= R_ABORT;
    end else begin
      ev0_valid  <= in_valid && word_event;
      ev0_path   <= 3'(in_path);
      ev0_reason <= word_reason;
      ev1_valid  <= in_restart && mid_live;
      ev1_path   <= 3'(in_restart_path);
      ev1_reason <= R_ABORT;
    end
  end

  assign settle_valid = in_valid && in_close;
  assign settle_path  = in_path;

  // STRIPE WRITES
  // Every SRAM pin is driven straight from a flop.
  logic              ram_write [4];
  logic [LINE_W-1:0] ram_write_addr [4];
  logic [31:0]       ram_write_data [4];

  for (genvar k = 0; k < 4; k++) begin : gen_write
    logic             low_hit;
    logic             high_hit;
    logic [REGION_W-1:0] line;

    assign low_hit  = in_stripe == 2'(k);
    assign high_hit = in_stripe + 2'd1 == 2'(k);
    assign line     = low_hit ? line_low[REGION_W-1:0] : line_high[REGION_W-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_write[k]      <= 1'b0;
        ram_write_addr[k] <= '0;
        ram_write_data[k] <= '0;
      end else begin
        ram_write[k]      <= (low_hit && write_low_ok) || (high_hit && write_high_ok);
        ram_write_addr[k] <= {in_path, line};
        ram_write_data[k] <= low_hit ? in_window[63:32] : in_window[31:0];
      end
    end
  end

  // FRAME BUFFER
  logic              ram_read;
  logic [LINE_W-1:0] ram_read_addr;
  logic [31:0]       ram_read_data [4];

  pgd_sram_512x32 u_stripe0 (
    .clk     (clk),
    .wr_en   (ram_write[0]),
    .wr_addr (ram_write_addr[0]),
    .wr_data (ram_write_data[0]),
    .rd_en   (ram_read),
    .rd_addr (ram_read_addr),
    .rd_data (ram_read_data[0])
  );

  pgd_sram_512x32 u_stripe1 (
    .clk     (clk),
    .wr_en   (ram_write[1]),
    .wr_addr (ram_write_addr[1]),
    .wr_data (ram_write_data[1]),
    .rd_en   (ram_read),
    .rd_addr (ram_read_addr),
    .rd_data (ram_read_data[1])
  );

  pgd_sram_512x32 u_stripe2 (
    .clk     (clk),
    .wr_en   (ram_write[2]),
    .wr_addr (ram_write_addr[2]),
    .wr_data (ram_write_data[2]),
    .rd_en   (ram_read),
    .rd_addr (ram_read_addr),
    .rd_data (ram_read_data[2])
  );

  pgd_sram_512x32 u_stripe3 (
    .clk     (clk),
    .wr_en   (ram_write[3]),
    .wr_addr (ram_write_addr[3]),
    .wr_data (ram_write_data[3]),
    .rd_en   (ram_read),
    .rd_addr (ram_read_addr),
    .rd_data (ram_read_data[3])
  );

  // DESCRIPTORS
  pgd_desc_queue #(.ENTRY_W(ENTRY_W)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry (push_entry),
    .pop        (pop),
    .empty      (empty),
    .full       (full),
    .head_entry (head_entry)
  );

  // READ SIDE
  pgd_line_read u_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .empty        (empty),
    .head_entry   (head_entry),
    .pop          (pop),
    .through      (through_q | sure_q),
    .release_line (rel_q),
    .read_line    (read_line),
    .ahead        (ahead),
    .ahead_path   (ahead_path),
    .drop         (drop),
    .held         (held),
    .ram_read     (ram_read),
    .ram_addr     (ram_read_addr),
    .ram_data     ({ram_read_data[0], ram_read_data[1], ram_read_data[2], ram_read_data[3]}),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_path    (line_path),
    .line_sop     (line_sop),
    .line_eop     (line_eop),
    .line_bytes   (line_bytes),
    .line_error   (line_error),
    .line_credit  (line_credit)
  );

  // BUFFER RULES
  // A cut-through frame starts only once every earlier frame of its path has been read.
  through_starts_alone: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && enter |-> empty[in_path]);
  // A frame marked early closes only once it cuts through, and a restart that reaches stage 7
  // behind the marking word finds it cutting through. Stage 4 applies a restart before any later
  // word, so the marking word itself never follows a restart of its path.
  sure_closes_through: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && sure_q[in_path] && (in_close || truncate) |-> through_now);
  sure_restarts_through: assert property (@(posedge clk) disable iff (!rst_n)
    in_restart && sure_q[in_restart_path] |-> mid_through);
  for (genvar k = 0; k < 4; k++) begin : gen_port_check
    ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
      ram_write[k] && ram_read |-> ram_write_addr[k] != ram_read_addr);
  end

endmodule
