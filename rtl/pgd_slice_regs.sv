// Slice register block: path configuration, path status and saturating event counters.
module pgd_slice_regs
  import pgd_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REGISTER PORT
  // A request is registered at the pins, and reg_rdata changes two cycles after
  // reg_valid, then holds until the next request.
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic [15:0]           reg_rdata,

  // CONFIGURATION
  output logic [PATHS-1:0]      cfg_enable,
  output logic [PATHS-1:0]      cfg_gfp,
  output logic [PATHS-1:0]      cfg_scramble,
  output logic [PATHS-1:0]      cfg_restart,

  // PATH STATUS
  input  logic [PATHS-1:0][1:0] gfp_state,
  input  logic [PATHS-1:0]      pos_in_frame,

  // EVENTS
  input  logic                  badtag,
  input  logic [PATHS-1:0]      correct,
  input  logic [PATHS-1:0]      loss,
  input  logic                  evh_valid,
  input  logic [PATH_W-1:0]     evh_path,
  input  reason_t               evh_reason,
  input  logic                  evs_valid,             // a second discard from hunt in the same word
  input  logic [PATH_W-1:0]     evs_path,
  input  reason_t               evs_reason,
  input  logic                  ev0_valid,
  input  logic [PATH_W-1:0]     ev0_path,
  input  reason_t               ev0_reason,
  input  logic                  ev1_valid,
  input  logic [PATH_W-1:0]     ev1_path,
  input  reason_t               ev1_reason
);

  localparam logic [2:0] CFG_RESET = 3'b101;         // enabled, POS, scrambled

  // REQUEST AT THE PINS
  logic              request;
  logic              request_write;
  logic [7:0]        request_addr;
  logic [2:0]        request_wdata;                 // only CFG keeps written bits
  logic              request_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request       <= reg_valid;
      request_write <= reg_write;
    end
  end

  pgd_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata[2:0];
    end
  end

  logic write;

  assign write = request && request_write;

  // EVENT CAPTURE
  // Events are registered first, so the counter adders never sit behind the
  // hunt and commit logic that raises them.
  logic                  badtag_q;
  logic [PATHS-1:0]      correct_q;
  logic [PATHS-1:0]      loss_q;
  logic [3:0]            event_valid;
  logic [3:0][PATH_W-1:0] event_path;
  reason_t               event_reason [4];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      badtag_q        <= 1'b0;
      correct_q       <= '0;
      loss_q          <= '0;
      event_valid     <= '0;
      event_path      <= '0;
      event_reason[0] <= R_FCS;
      event_reason[1] <= R_FCS;
      event_reason[2] <= R_FCS;
      event_reason[3] <= R_FCS;
    end else begin
      badtag_q        <= badtag;
      correct_q       <= correct;
      loss_q          <= loss;
      event_valid     <= {ev1_valid, ev0_valid, evs_valid, evh_valid};
      event_path      <= {ev1_path, ev0_path, evs_path, evh_path};
      event_reason[0] <= evh_reason;
      event_reason[1] <= evs_reason;
      event_reason[2] <= ev0_reason;
      event_reason[3] <= ev1_reason;
    end
  end

  // CONFIGURATION
  logic [PATHS-1:0][2:0] cfg;

  for (genvar p = 0; p < PATHS; p++) begin : g_cfg
    logic cfg_write;

    assign cfg_write = write && (request_addr == SREG_CFG + 8'(p));

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg[p]         <= CFG_RESET;
        cfg_restart[p] <= 1'b0;
      end else begin
        cfg_restart[p] <= cfg_write;
        if (cfg_write) begin
          cfg[p] <= request_wdata;
        end
      end
    end

    assign cfg_enable[p]   = cfg[p][0];
    assign cfg_gfp[p]      = cfg[p][1];
    assign cfg_scramble[p] = cfg[p][2];
  end

  // COUNTERS
  // Index 0 is BADTAG, then CORRECT, LOSS and DISCARD by path and reason.
  localparam int COUNTERS    = 1 + 2 * PATHS + PATHS * REASONS;
  localparam int CORRECT_AT  = 1;
  localparam int LOSS_AT     = 1 + PATHS;
  localparam int DISCARD_AT  = 1 + 2 * PATHS;

  logic [COUNTERS-1:0][7:0]  counter_addr;
  logic [COUNTERS-1:0][2:0]  counter_step;
  logic [15:0]               counter [COUNTERS];

  assign counter_addr[0] = SREG_BADTAG;
  assign counter_step[0] = {2'b00, badtag_q};

  for (genvar p = 0; p < PATHS; p++) begin : g_path_counters
    assign counter_addr[CORRECT_AT + p] = SREG_CORRECT + 8'(p);
    assign counter_step[CORRECT_AT + p] = {2'b00, correct_q[p]};
    assign counter_addr[LOSS_AT + p]    = SREG_LOSS + 8'(p);
    assign counter_step[LOSS_AT + p]    = {2'b00, loss_q[p]};
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_discard_path
    for (genvar r = 0; r < REASONS; r++) begin : g_discard_reason
      logic [3:0] hit;

      for (genvar e = 0; e < 4; e++) begin : g_hit
        assign hit[e] = event_valid[e] && (event_path[e] == PATH_W'(p)) && (event_reason[e] == reason_t'(r));
      end

      assign counter_addr[DISCARD_AT + p * REASONS + r] = SREG_DISCARD + 8'(p * REASONS + r);
      assign counter_step[DISCARD_AT + p * REASONS + r] = {2'b00, hit[0]} + {2'b00, hit[1]} + {2'b00, hit[2]} + {2'b00, hit[3]};
    end
  end

  // A write clears the counter, and a count in the same cycle lands on the
  // cleared value so that no count is lost.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        clear;
    logic        load;
    logic [16:0] sum;
    logic        counter_clk;

    assign clear = write && (request_addr == counter_addr[c]);
    assign load  = clear || (counter_step[c] != 3'd0);
    assign sum   = {1'b0, counter[c]} + {14'd0, counter_step[c]};

    pgd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (clear) begin
        stored <= {13'd0, counter_step[c]};
      end else if (sum[16]) begin
        stored <= 16'hFFFF;
      end else begin
        stored <= sum[15:0];
      end
    end

    assign counter[c] = stored;
  end

  // READ
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (request_addr == SREG_INFO) begin
      read_value = 16'(PATHS);
    end
    for (int p = 0; p < PATHS; p++) begin
      if (request_addr == SREG_CFG + 8'(p)) begin
        read_value = {13'd0, cfg[p]};
      end
      if (request_addr == SREG_STATUS + 8'(p)) begin
        read_value = {13'd0, pos_in_frame[p], gfp_state[p]};
      end
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (request_addr == counter_addr[c]) begin
        read_value = counter[c];
      end
    end
  end

  logic read_clk;

  pgd_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
