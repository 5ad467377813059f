// Four-state reset testbench: no control output of the top may be unknown once both resets are applied.
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 8.573;
  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam int HOLD_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;

  logic          core_clk;
  logic          core_rst_n;
  logic          hclk;
  logic          hresetn;
  logic [31:0]   lane_data [4];
  logic [2:0]    lane_path [4];
  logic [3:0]    lane_valid;
  logic          pkt_valid;
  logic [127:0]  pkt_data;
  logic [4:0]    pkt_path;
  logic          pkt_sop;
  logic          pkt_eop;
  logic [4:0]    pkt_bytes;
  logic          pkt_error;
  logic          pkt_ready;
  logic          hsel;
  logic [15:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;
  logic          scan_en;
  logic          test_mode;
  logic [21:0]   scan_in;
  logic [21:0]   scan_out;

  pgd_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_data  (lane_data[0]),
    .lane0_path  (lane_path[0]),
    .lane0_valid (lane_valid[0]),
    .lane1_data  (lane_data[1]),
    .lane1_path  (lane_path[1]),
    .lane1_valid (lane_valid[1]),
    .lane2_data  (lane_data[2]),
    .lane2_path  (lane_path[2]),
    .lane2_valid (lane_valid[2]),
    .lane3_data  (lane_data[3]),
    .lane3_path  (lane_path[3]),
    .lane3_valid (lane_valid[3]),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_path    (pkt_path),
    .pkt_sop     (pkt_sop),
    .pkt_eop     (pkt_eop),
    .pkt_bytes   (pkt_bytes),
    .pkt_error   (pkt_error),
    .pkt_ready   (pkt_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // The fabric clock starts a third of a period late, so that no edges of the two meet.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(FABRIC_PERIOD_NS / 3);
    forever #(FABRIC_PERIOD_NS / 2) hclk = ~hclk;
  end

  // WATCHED OUTPUTS
  // Each domain is watched from its second clock edge after its reset pin falls, at the falling
  // clock edge, so that every output has settled.
  bit core_watch;
  bit fabric_watch;
  int core_samples;
  int fabric_samples;
  int unknown_at_start;
  int unknown [string];
  realtime first_unknown [string];

  function automatic void note(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge core_clk)
    if (core_watch) begin
      core_samples++;
      note("pkt_valid", 128'(pkt_valid));
      note("pkt_sop", 128'(pkt_sop));
      note("pkt_eop", 128'(pkt_eop));
      note("pkt_error", 128'(pkt_error));
      note("pkt_bytes", 128'(pkt_bytes));
      note("pkt_path", 128'(pkt_path));
    end

  always @(negedge hclk)
    if (fabric_watch) begin
      fabric_samples++;
      note("hreadyout", 128'(hreadyout));
      note("hresp", 128'(hresp));
    end

  // SEQUENCE
  // Every input starts unknown. The controls take their functional idle values, the data buses
  // stay unknown throughout, and both resets are held low for HOLD_CYCLES of their clocks.
  // The RTL's assertions are off until both domains have left reset, since before that their
  // operands are unknown by design.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge core_clk);
    #1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    lane_valid = '0;
    pkt_ready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hready = 1'b1;

    // The start must be unknown, or the check below proves nothing.
    @(negedge core_clk);
    unknown_at_start = $countbits({pkt_valid, pkt_sop, pkt_eop, pkt_error, pkt_bytes, pkt_path, hreadyout, hresp}, 1'bx, 1'bz);
    $display("%0d of 16 control output bits unknown before reset", unknown_at_start);

    fork
      begin
        @(posedge core_clk);
        #2;
        core_rst_n = 1'b0;
        $display("core_rst_n falls at %0.3f ns", $realtime);
        repeat (2) @(posedge core_clk);
        core_watch = 1'b1;
        repeat (HOLD_CYCLES - 2) @(posedge core_clk);
        #2;
        core_rst_n = 1'b1;
        $display("core_rst_n rises at %0.3f ns", $realtime);
        repeat (2) @(posedge core_clk);
        wait (hresetn === 1'b1);
        repeat (2) @(posedge hclk);
        $asserton(0, dut);
        repeat (WATCH_CYCLES) @(posedge core_clk);
      end
      begin
        @(posedge hclk);
        #3;
        hresetn = 1'b0;
        $display("hresetn falls at %0.3f ns", $realtime);
        repeat (2) @(posedge hclk);
        fabric_watch = 1'b1;
        repeat (HOLD_CYCLES - 2) @(posedge hclk);
        #3;
        hresetn = 1'b1;
        $display("hresetn rises at %0.3f ns", $realtime);
        repeat (WATCH_CYCLES) @(posedge hclk);
      end
    join

    // VERDICT
    $display("%0d core and %0d fabric samples", core_samples, fabric_samples);
    if (core_samples == 0 || fabric_samples == 0 || unknown_at_start == 0) begin
      $display("RESET FAIL: no samples, or no unknown output before reset");
      $error("reset check could not run");
    end else if (unknown.size() == 0) begin
      $display("RESET PASS: pkt_valid, pkt_sop, pkt_eop, pkt_error, pkt_bytes, pkt_path, hreadyout and hresp known in every sample");
    end else begin
      foreach (unknown[name])
        $display("%s: unknown in %0d samples, first at %0.3f ns", name, unknown[name], first_unknown[name]);
      $display("RESET FAIL: %0d outputs unknown", unknown.size());
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
