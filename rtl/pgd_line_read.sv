// Frame buffer read side: picks committed lines by bursts in round robin and sends them to the top.
module pgd_line_read
  import pgd_pkg::*;
#(
  localparam int PATH_BITS   = $clog2(PATHS),
  localparam int REGION_W    = $clog2(REGION),
  localparam int PTR_W       = REGION_W + 1,
  localparam int ENTRY_W     = REGION_W + 6,
  localparam int CREDIT_W    = $clog2(CREDITS + 1),
  localparam int BURST_BITS  = $clog2(BURST)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // DESCRIPTORS
  input  logic [PATHS-1:0]     empty,
  input  logic [ENTRY_W-1:0]   head_entry [PATHS],
  output logic [PATHS-1:0]     pop,

  // CUT-THROUGH FRAMES
  input  logic [PATHS-1:0]     through,
  input  logic [PTR_W-1:0]     release_line [PATHS],
  output logic [PTR_W-1:0]     read_line [PATHS],

  // HOLDING LINES
  input  logic                 ahead,                  // read the path's next line into its holding line
  input  logic [PATH_BITS-1:0] ahead_path,
  input  logic [PATHS-1:0]     drop,                   // the held line's frame was discarded
  output logic [PATHS-1:0]     held,

  // FRAME BUFFER READ PORT
  output logic                 ram_read,
  output logic [LINE_W-1:0]    ram_addr,
  input  logic [127:0]         ram_data,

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
  logic [PATHS-1:0] sop_q;

  // BURST STATE
  logic                  in_burst;
  logic [PATH_BITS-1:0]  burst_path;
  logic [BURST_BITS-1:0] burst_count;
  logic [PATH_BITS-1:0]  last_path;
  logic [CREDIT_W-1:0]   credit;
  logic                  credit_return;

  // READY PATHS
  // An open cut-through frame starts a burst only with a whole burst released, so that
  // a burst never waits for the writer.
  logic [PATHS-1:0] ready;

  for (genvar p = 0; p < PATHS; p++) begin : gen_ready
    logic [PTR_W-1:0] released;

    assign released = release_line[p] - read_line[p];
    assign ready[p] = !empty[p] || (through[p] && released >= PTR_W'(BURST));
  end

  // ROUND ROBIN
  logic [PATH_BITS-1:0] pick;
  logic                 found;

  always_comb begin
    pick = last_path;
    found = 1'b0;
    for (int i = 1; i <= PATHS; i++) begin
      if (!found && ready[PATH_BITS'(32'(last_path) + i)]) begin
        pick = PATH_BITS'(32'(last_path) + i);
        found = 1'b1;
      end
    end
  end

  // LINE CHOICE
  logic [PATH_BITS-1:0] sel;
  logic                 go;
  logic [ENTRY_W-1:1]   entry;
  logic [REGION_W-1:0]  end_line;
  logic [3:0]           end_bytes;
  logic                 end_error;
  logic [REGION_W-1:0]  line;
  logic                 eop;
  logic                 burst_done;

  // A read-ahead takes the read port ahead of the line stream and spends no credit.
  assign sel        = in_burst ? burst_path : pick;
  assign go         = credit != '0 && (in_burst || found) && !ahead;
  assign entry      = head_entry[sel][ENTRY_W-1:1];
  assign end_line   = entry[ENTRY_W-1 -: REGION_W];
  assign end_bytes  = entry[5:2];
  assign end_error  = entry[1];
  assign line       = read_line[sel][REGION_W-1:0];
  assign eop        = !held[sel] && !empty[sel] && line == end_line;
  assign burst_done = eop || burst_count == BURST_BITS'(BURST - 1);

  // READ POINTERS
  // Each path steps its own pointer from its own descriptor, so the choice of path only
  // reaches the clock gate's enable.
  for (genvar p = 0; p < PATHS; p++) begin : gen_path
    logic take;
    logic take_ahead;
    logic from_hold;
    logic path_eop;
    logic path_clk;

    assign path_eop   = !held[p] && !empty[p] && read_line[p][REGION_W-1:0] == head_entry[p][ENTRY_W-1 -: REGION_W];
    assign take       = go && sel == PATH_BITS'(p);
    assign take_ahead = ahead && ahead_path == PATH_BITS'(p);
    assign from_hold  = take && held[p];
    assign pop[p]     = take && eop;

    pgd_clock_gate u_gate (
      .clk         (clk),
      .enable      (take || take_ahead || drop[p]),
      .test_enable (scan_en),
      .gated_clk   (path_clk)
    );

    logic [PTR_W-1:0] bank_line;
    logic             bank_sop;
    logic             bank_held;

    // The holding line goes out as the frame's first line and leaves the read pointer alone.
    always_ff @(posedge path_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_line <= '0;
        bank_sop  <= 1'b1;
        bank_held <= 1'b0;
      end else begin
        if (take || take_ahead) begin
          bank_line <= read_line[p] + PTR_W'(!from_hold) + PTR_W'(path_eop && head_entry[p][0]);
        end
        if (take) begin
          bank_sop <= path_eop;
        end
        bank_held <= (bank_held || take_ahead) && !from_hold && !drop[p];
      end
    end

    assign read_line[p] = bank_line;
    assign sop_q[p]     = bank_sop;
    assign held[p]      = bank_held;
  end

  // BURSTS AND CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst      <= 1'b0;
      burst_path    <= '0;
      burst_count   <= '0;
      last_path     <= PATH_BITS'(PATHS - 1);
      credit        <= CREDIT_W'(CREDITS);
      credit_return <= 1'b0;
    end else begin
      credit_return <= line_credit;
      credit        <= credit - CREDIT_W'(go) + CREDIT_W'(credit_return);
      if (go) begin
        in_burst    <= !burst_done;
        burst_path  <= sel;
        burst_count <= burst_done ? '0 : burst_count + 1'b1;
        last_path   <= sel;
      end
    end
  end

  // READ PIPELINE
  logic                 issue_valid;
  logic                 issue_ahead;
  logic                 issue_hold;
  logic                 fetch_ahead;
  logic                 fetch_hold;
  logic [PATH_BITS-1:0] issue_path;
  logic                 issue_sop;
  logic                 issue_eop;
  logic [4:0]           issue_bytes;
  logic                 issue_error;
  logic                 fetch_valid;
  logic [PATH_BITS-1:0] fetch_path;
  logic                 fetch_sop;
  logic                 fetch_eop;
  logic [4:0]           fetch_bytes;
  logic                 fetch_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read    <= 1'b0;
      ram_addr    <= '0;
      issue_valid <= 1'b0;
      issue_ahead <= 1'b0;
      issue_hold  <= 1'b0;
      fetch_ahead <= 1'b0;
      fetch_hold  <= 1'b0;
      issue_path  <= '0;
      issue_sop   <= 1'b0;
      issue_eop   <= 1'b0;
      issue_bytes <= '0;
      issue_error <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_path  <= '0;
      fetch_sop   <= 1'b0;
      fetch_eop   <= 1'b0;
      fetch_bytes <= '0;
      fetch_error <= 1'b0;
    end else begin
      ram_read    <= ahead || (go && !held[sel]);
      ram_addr    <= ahead ? {ahead_path, read_line[ahead_path][REGION_W-1:0]} : {sel, line};
      issue_valid <= go;
      issue_ahead <= ahead;
      issue_hold  <= go && held[sel];
      issue_path  <= ahead ? ahead_path : sel;
      fetch_ahead <= issue_ahead;
      fetch_hold  <= issue_hold;
      issue_sop   <= sop_q[sel];
      issue_eop   <= eop;
      issue_bytes <= (eop && end_bytes != 4'd0) ? {1'b0, end_bytes} : 5'd16;
      issue_error <= eop && end_error;
      fetch_valid <= issue_valid;
      fetch_path  <= issue_path;
      fetch_sop   <= issue_sop;
      fetch_eop   <= issue_eop;
      fetch_bytes <= issue_bytes;
      fetch_error <= issue_error;
    end
  end

  // CAPTURE
  // DOUT feeds only these flops, placed at the SRAM pins, because the macro's clock to DOUT
  // leaves little over a nanosecond of the cycle. The line stream pins are about 1 mm away.
  logic                 capture_valid;
  logic                 capture_ahead;
  logic                 capture_hold;
  logic [127:0]         capture_data;
  logic [PATH_BITS-1:0] capture_path;
  logic                 capture_sop;
  logic                 capture_eop;
  logic [4:0]           capture_bytes;
  logic                 capture_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ahead <= 1'b0;
      capture_hold  <= 1'b0;
      capture_data  <= '0;
      capture_path  <= '0;
      capture_sop   <= 1'b0;
      capture_eop   <= 1'b0;
      capture_bytes <= '0;
      capture_error <= 1'b0;
    end else begin
      capture_valid <= fetch_valid;
      capture_ahead <= fetch_ahead;
      capture_hold  <= fetch_hold;
      capture_data  <= ram_data;
      capture_path  <= fetch_path;
      capture_sop   <= fetch_sop;
      capture_eop   <= fetch_eop;
      capture_bytes <= fetch_bytes;
      capture_error <= fetch_error;
    end
  end

  // HOLDING LINE STORAGE
  // A read-ahead line reaches here in the same number of edges as a line sent to the stream, so a
  // holding line is always loaded before the edge that sends it.
  logic [127:0] hold_data [PATHS];

  for (genvar p = 0; p < PATHS; p++) begin : gen_hold
    logic hold_clk;

    pgd_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_ahead && capture_path == PATH_BITS'(p)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_data[p] <= '0;
      end else begin
        hold_data[p] <= capture_data;
      end
    end
  end

  // LINE OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_data  <= '0;
      line_path  <= '0;
      line_sop   <= 1'b0;
      line_eop   <= 1'b0;
      line_bytes <= '0;
      line_error <= 1'b0;
    end else begin
      line_valid <= capture_valid;
      line_data  <= capture_hold ? hold_data[capture_path] : capture_data;
      line_path  <= 3'(capture_path);
      line_sop   <= capture_sop;
      line_eop   <= capture_eop;
      line_bytes <= capture_bytes;
      line_error <= capture_error;
    end
  end

  // CHECKS
  // A line is on the stream READ_EDGES edges after the cycle that spends its credit.
  localparam int READ_EDGES = 4;

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) 32'(credit) <= CREDITS);
  read_latency: assert property (@(posedge clk) disable iff (!rst_n) line_valid == $past(go && rst_n, READ_EDGES));
  hold_first:   assert property (@(posedge clk) disable iff (!rst_n) go && held[sel] |-> sop_q[sel] && !(!empty[sel] && line == end_line));
  ahead_alone:  assert property (@(posedge clk) disable iff (!rst_n) ahead |-> !held[ahead_path] && empty[ahead_path] && !through[ahead_path]);

endmodule
