// Back end of a slice: compaction, gather and CRC, commit, the frame buffer and the line stream.
module pgd_back
  import pgd_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FROM STAGE 4
  input  hunt_word_t       hunt_word,
  input  logic [PATHS-1:0] cfg_restart,

  // LINE STREAM
  output logic             line_valid,
  output logic [127:0]     line_data,
  output logic [2:0]       line_path,
  output logic             line_sop,
  output logic             line_eop,
  output logic [4:0]       line_bytes,
  output logic             line_error,
  input  logic             line_credit,

  // DISCARD EVENTS
  output logic             ev0_valid,
  output logic [2:0]       ev0_path,
  output reason_t          ev0_reason,
  output logic             ev1_valid,
  output logic [2:0]       ev1_path,
  output reason_t          ev1_reason
);

  localparam int PATH_BITS = $clog2(PATHS);

  // STAGE 5
  logic                 s5_valid;
  logic [PATH_BITS-1:0] s5_path;
  logic [31:0]          s5_data;
  logic [2:0]           s5_count;
  logic [2:0]           s5_tail;
  logic                 s5_close;
  close_t               s5_kind;
  logic                 s5_has_fcs;
  logic                 s5_gfp;
  logic                 s5_restart;
  logic [PATH_BITS-1:0] s5_restart_path;

  pgd_compact u_compact (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .hunt_word        (hunt_word),
    .restart          (cfg_restart),
    .out_valid        (s5_valid),
    .out_path         (s5_path),
    .out_data         (s5_data),
    .out_count        (s5_count),
    .out_tail         (s5_tail),
    .out_close        (s5_close),
    .out_kind         (s5_kind),
    .out_has_fcs      (s5_has_fcs),
    .out_gfp          (s5_gfp),
    .out_restart      (s5_restart),
    .out_restart_path (s5_restart_path)
  );

  // STAGE 6
  logic                 s6_valid;
  logic [PATH_BITS-1:0] s6_path;
  logic [63:0]          s6_window;
  logic [1:0]           s6_stripe;
  logic                 s6_write_low;
  logic                 s6_write_high;
  logic                 s6_step;
  logic [3:0]           s6_fill;
  logic                 s6_arrive;
  logic                 s6_arrive_next;
  logic                 s6_bytes;
  logic                 s6_close;
  close_t               s6_kind;
  logic                 s6_has_fcs;
  logic                 s6_fcs_ok;
  logic                 s6_next_bytes;
  logic                 s6_restart;
  logic [PATH_BITS-1:0] s6_restart_path;
  logic [1:0]           s6_restart_stripes;

  pgd_gather u_gather (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (s5_valid),
    .in_path          (s5_path),
    .in_data          (s5_data),
    .in_count         (s5_count),
    .in_tail          (s5_tail),
    .in_close         (s5_close),
    .in_kind          (s5_kind),
    .in_has_fcs       (s5_has_fcs),
    .in_gfp           (s5_gfp),
    .in_restart       (s5_restart),
    .in_restart_path  (s5_restart_path),
    .out_valid        (s6_valid),
    .out_path         (s6_path),
    .out_window       (s6_window),
    .out_stripe       (s6_stripe),
    .out_write_low    (s6_write_low),
    .out_write_high   (s6_write_high),
    .out_step         (s6_step),
    .out_fill         (s6_fill),
    .out_arrive       (s6_arrive),
    .out_arrive_next  (s6_arrive_next),
    .out_bytes        (s6_bytes),
    .out_close        (s6_close),
    .out_kind         (s6_kind),
    .out_has_fcs      (s6_has_fcs),
    .out_fcs_ok       (s6_fcs_ok),
    .out_next_bytes   (s6_next_bytes),
    .out_restart      (s6_restart),
    .out_restart_path (s6_restart_path),
    .out_restart_stripes (s6_restart_stripes)
  );

  // STAGE 7 AND FRAME BUFFER
  logic                 settle_valid;
  logic [PATH_BITS-1:0] settle_path;

  pgd_fbm u_fbm (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (s6_valid),
    .in_path         (s6_path),
    .in_window       (s6_window),
    .in_stripe       (s6_stripe),
    .in_write_low    (s6_write_low),
    .in_write_high   (s6_write_high),
    .in_step         (s6_step),
    .in_fill         (s6_fill),
    .in_arrive       (s6_arrive),
    .in_arrive_next  (s6_arrive_next),
    .in_bytes        (s6_bytes),
    .in_close        (s6_close),
    .in_kind         (s6_kind),
    .in_has_fcs      (s6_has_fcs),
    .in_fcs_ok       (s6_fcs_ok),
    .in_next_bytes   (s6_next_bytes),
    .in_restart      (s6_restart),
    .in_restart_path (s6_restart_path),
    .in_restart_stripes (s6_restart_stripes),
    .early_valid     (hunt_word.valid && hunt_word.past_region),
    .early_path      (hunt_word.path[PATH_BITS-1:0]),
    .settle_valid    (settle_valid),
    .settle_path     (settle_path),
    .ev0_valid       (ev0_valid),
    .ev0_path        (ev0_path),
    .ev0_reason      (ev0_reason),
    .ev1_valid       (ev1_valid),
    .ev1_path        (ev1_path),
    .ev1_reason      (ev1_reason),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_path       (line_path),
    .line_sop        (line_sop),
    .line_eop        (line_eop),
    .line_bytes      (line_bytes),
    .line_error      (line_error),
    .line_credit     (line_credit)
  );

  // COMMIT BOUND
  // The lane word that ends a frame is sampled FRONT_LATENCY edges before stage 5 takes its hunt
  // word. Stage 7 settles the frame SETTLE_EDGES later and its last stripe reaches the SRAM on the
  // next edge, which must fall within the specification's bound of 9 cycles.
  localparam int FRONT_LATENCY = 4;
  localparam int SETTLE_EDGES  = 2;
  localparam int COMMIT_BOUND  = 9;

  commit_in_time: assert property (@(posedge core_clk) disable iff (!rst_n)
    $past(hunt_word.valid && hunt_word.close, SETTLE_EDGES) |->
      settle_valid && settle_path == $past(hunt_word.path[PATH_BITS-1:0], SETTLE_EDGES)
        && FRONT_LATENCY + SETTLE_EDGES + 1 <= COMMIT_BOUND);

endmodule
