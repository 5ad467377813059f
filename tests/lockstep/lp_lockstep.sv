// Release 1.2's top run beside the bench's top, with every port of both and of their slices compared.
module lp_lockstep;

  // RELEASE 1.2
  logic         release_pkt_valid;
  logic [127:0] release_pkt_data;
  logic [4:0]   release_pkt_path;
  logic         release_pkt_sop;
  logic         release_pkt_eop;
  logic [4:0]   release_pkt_bytes;
  logic         release_pkt_error;
  logic         release_hreadyout;
  logic [31:0]  release_hrdata;
  logic         release_hresp;
  logic [21:0]  release_scan_out;

  lp_release_pgd_top u_release (
    .core_clk    (pgd_tb.dut.core_clk),
    .core_rst_n  (pgd_tb.dut.core_rst_n),
    .lane0_data  (pgd_tb.dut.lane0_data),
    .lane0_path  (pgd_tb.dut.lane0_path),
    .lane0_valid (pgd_tb.dut.lane0_valid),
    .lane1_data  (pgd_tb.dut.lane1_data),
    .lane1_path  (pgd_tb.dut.lane1_path),
    .lane1_valid (pgd_tb.dut.lane1_valid),
    .lane2_data  (pgd_tb.dut.lane2_data),
    .lane2_path  (pgd_tb.dut.lane2_path),
    .lane2_valid (pgd_tb.dut.lane2_valid),
    .lane3_data  (pgd_tb.dut.lane3_data),
    .lane3_path  (pgd_tb.dut.lane3_path),
    .lane3_valid (pgd_tb.dut.lane3_valid),
    .pkt_ready   (pgd_tb.dut.pkt_ready),
    .hclk        (pgd_tb.dut.hclk),
    .hresetn     (pgd_tb.dut.hresetn),
    .hsel        (pgd_tb.dut.hsel),
    .haddr       (pgd_tb.dut.haddr),
    .htrans      (pgd_tb.dut.htrans),
    .hwrite      (pgd_tb.dut.hwrite),
    .hsize       (pgd_tb.dut.hsize),
    .hwdata      (pgd_tb.dut.hwdata),
    .hready      (pgd_tb.dut.hready),
    .scan_en     (pgd_tb.dut.scan_en),
    .test_mode   (pgd_tb.dut.test_mode),
    .scan_in     (pgd_tb.dut.scan_in),
    .pkt_valid   (release_pkt_valid),
    .pkt_data    (release_pkt_data),
    .pkt_path    (release_pkt_path),
    .pkt_sop     (release_pkt_sop),
    .pkt_eop     (release_pkt_eop),
    .pkt_bytes   (release_pkt_bytes),
    .pkt_error   (release_pkt_error),
    .hreadyout   (release_hreadyout),
    .hrdata      (release_hrdata),
    .hresp       (release_hresp),
    .scan_out    (release_scan_out)
  );

  // COMPARISON
  // The ports are compared at each falling edge of their clock, four-state, so that an x of one
  // release against a value of the other is a difference too.
  int compared;
  int differences;

  task automatic differ(input string name);
    differences++;
    if (differences <= 20) begin
      $display("LOCKSTEP FAIL %s differs at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge pgd_tb.dut.core_clk) begin
    compared++;
    if (pgd_tb.dut.pkt_valid !== release_pkt_valid) differ("pkt_valid");
    if (pgd_tb.dut.pkt_data !== release_pkt_data) differ("pkt_data");
    if (pgd_tb.dut.pkt_path !== release_pkt_path) differ("pkt_path");
    if (pgd_tb.dut.pkt_sop !== release_pkt_sop) differ("pkt_sop");
    if (pgd_tb.dut.pkt_eop !== release_pkt_eop) differ("pkt_eop");
    if (pgd_tb.dut.pkt_bytes !== release_pkt_bytes) differ("pkt_bytes");
    if (pgd_tb.dut.pkt_error !== release_pkt_error) differ("pkt_error");
    if (pgd_tb.dut.scan_out !== release_scan_out) differ("scan_out");
    if (pgd_tb.dut.u_slice0.line_valid !== u_release.u_slice0.line_valid) differ("u_slice0.line_valid");
    if (pgd_tb.dut.u_slice0.line_data !== u_release.u_slice0.line_data) differ("u_slice0.line_data");
    if (pgd_tb.dut.u_slice0.line_path !== u_release.u_slice0.line_path) differ("u_slice0.line_path");
    if (pgd_tb.dut.u_slice0.line_sop !== u_release.u_slice0.line_sop) differ("u_slice0.line_sop");
    if (pgd_tb.dut.u_slice0.line_eop !== u_release.u_slice0.line_eop) differ("u_slice0.line_eop");
    if (pgd_tb.dut.u_slice0.line_bytes !== u_release.u_slice0.line_bytes) differ("u_slice0.line_bytes");
    if (pgd_tb.dut.u_slice0.line_error !== u_release.u_slice0.line_error) differ("u_slice0.line_error");
    if (pgd_tb.dut.u_slice0.reg_rdata !== u_release.u_slice0.reg_rdata) differ("u_slice0.reg_rdata");
    if (pgd_tb.dut.u_slice0.scan_out !== u_release.u_slice0.scan_out) differ("u_slice0.scan_out");
    if (pgd_tb.dut.u_slice0.lane_data !== u_release.u_slice0.lane_data) differ("u_slice0.lane_data");
    if (pgd_tb.dut.u_slice0.lane_path !== u_release.u_slice0.lane_path) differ("u_slice0.lane_path");
    if (pgd_tb.dut.u_slice0.lane_valid !== u_release.u_slice0.lane_valid) differ("u_slice0.lane_valid");
    if (pgd_tb.dut.u_slice0.reg_valid !== u_release.u_slice0.reg_valid) differ("u_slice0.reg_valid");
    if (pgd_tb.dut.u_slice0.reg_write !== u_release.u_slice0.reg_write) differ("u_slice0.reg_write");
    if (pgd_tb.dut.u_slice0.reg_addr !== u_release.u_slice0.reg_addr) differ("u_slice0.reg_addr");
    if (pgd_tb.dut.u_slice0.reg_wdata !== u_release.u_slice0.reg_wdata) differ("u_slice0.reg_wdata");
    if (pgd_tb.dut.u_slice0.line_credit !== u_release.u_slice0.line_credit) differ("u_slice0.line_credit");
    if (pgd_tb.dut.u_slice0.core_rst_n !== u_release.u_slice0.core_rst_n) differ("u_slice0.core_rst_n");
    if (pgd_tb.dut.u_slice1.line_valid !== u_release.u_slice1.line_valid) differ("u_slice1.line_valid");
    if (pgd_tb.dut.u_slice1.line_data !== u_release.u_slice1.line_data) differ("u_slice1.line_data");
    if (pgd_tb.dut.u_slice1.line_path !== u_release.u_slice1.line_path) differ("u_slice1.line_path");
    if (pgd_tb.dut.u_slice1.line_sop !== u_release.u_slice1.line_sop) differ("u_slice1.line_sop");
    if (pgd_tb.dut.u_slice1.line_eop !== u_release.u_slice1.line_eop) differ("u_slice1.line_eop");
    if (pgd_tb.dut.u_slice1.line_bytes !== u_release.u_slice1.line_bytes) differ("u_slice1.line_bytes");
    if (pgd_tb.dut.u_slice1.line_error !== u_release.u_slice1.line_error) differ("u_slice1.line_error");
    if (pgd_tb.dut.u_slice1.reg_rdata !== u_release.u_slice1.reg_rdata) differ("u_slice1.reg_rdata");
    if (pgd_tb.dut.u_slice1.scan_out !== u_release.u_slice1.scan_out) differ("u_slice1.scan_out");
    if (pgd_tb.dut.u_slice1.lane_data !== u_release.u_slice1.lane_data) differ("u_slice1.lane_data");
    if (pgd_tb.dut.u_slice1.lane_path !== u_release.u_slice1.lane_path) differ("u_slice1.lane_path");
    if (pgd_tb.dut.u_slice1.lane_valid !== u_release.u_slice1.lane_valid) differ("u_slice1.lane_valid");
    if (pgd_tb.dut.u_slice1.reg_valid !== u_release.u_slice1.reg_valid) differ("u_slice1.reg_valid");
    if (pgd_tb.dut.u_slice1.reg_write !== u_release.u_slice1.reg_write) differ("u_slice1.reg_write");
    if (pgd_tb.dut.u_slice1.reg_addr !== u_release.u_slice1.reg_addr) differ("u_slice1.reg_addr");
    if (pgd_tb.dut.u_slice1.reg_wdata !== u_release.u_slice1.reg_wdata) differ("u_slice1.reg_wdata");
    if (pgd_tb.dut.u_slice1.line_credit !== u_release.u_slice1.line_credit) differ("u_slice1.line_credit");
    if (pgd_tb.dut.u_slice1.core_rst_n !== u_release.u_slice1.core_rst_n) differ("u_slice1.core_rst_n");
    if (pgd_tb.dut.u_slice2.line_valid !== u_release.u_slice2.line_valid) differ("u_slice2.line_valid");
    if (pgd_tb.dut.u_slice2.line_data !== u_release.u_slice2.line_data) differ("u_slice2.line_data");
    if (pgd_tb.dut.u_slice2.line_path !== u_release.u_slice2.line_path) differ("u_slice2.line_path");
    if (pgd_tb.dut.u_slice2.line_sop !== u_release.u_slice2.line_sop) differ("u_slice2.line_sop");
    if (pgd_tb.dut.u_slice2.line_eop !== u_release.u_slice2.line_eop) differ("u_slice2.line_eop");
    if (pgd_tb.dut.u_slice2.line_bytes !== u_release.u_slice2.line_bytes) differ("u_slice2.line_bytes");
    if (pgd_tb.dut.u_slice2.line_error !== u_release.u_slice2.line_error) differ("u_slice2.line_error");
    if (pgd_tb.dut.u_slice2.reg_rdata !== u_release.u_slice2.reg_rdata) differ("u_slice2.reg_rdata");
    if (pgd_tb.dut.u_slice2.scan_out !== u_release.u_slice2.scan_out) differ("u_slice2.scan_out");
    if (pgd_tb.dut.u_slice2.lane_data !== u_release.u_slice2.lane_data) differ("u_slice2.lane_data");
    if (pgd_tb.dut.u_slice2.lane_path !== u_release.u_slice2.lane_path) differ("u_slice2.lane_path");
    if (pgd_tb.dut.u_slice2.lane_valid !== u_release.u_slice2.lane_valid) differ("u_slice2.lane_valid");
    if (pgd_tb.dut.u_slice2.reg_valid !== u_release.u_slice2.reg_valid) differ("u_slice2.reg_valid");
    if (pgd_tb.dut.u_slice2.reg_write !== u_release.u_slice2.reg_write) differ("u_slice2.reg_write");
    if (pgd_tb.dut.u_slice2.reg_addr !== u_release.u_slice2.reg_addr) differ("u_slice2.reg_addr");
    if (pgd_tb.dut.u_slice2.reg_wdata !== u_release.u_slice2.reg_wdata) differ("u_slice2.reg_wdata");
    if (pgd_tb.dut.u_slice2.line_credit !== u_release.u_slice2.line_credit) differ("u_slice2.line_credit");
    if (pgd_tb.dut.u_slice2.core_rst_n !== u_release.u_slice2.core_rst_n) differ("u_slice2.core_rst_n");
    if (pgd_tb.dut.u_slice3.line_valid !== u_release.u_slice3.line_valid) differ("u_slice3.line_valid");
    if (pgd_tb.dut.u_slice3.line_data !== u_release.u_slice3.line_data) differ("u_slice3.line_data");
    if (pgd_tb.dut.u_slice3.line_path !== u_release.u_slice3.line_path) differ("u_slice3.line_path");
    if (pgd_tb.dut.u_slice3.line_sop !== u_release.u_slice3.line_sop) differ("u_slice3.line_sop");
    if (pgd_tb.dut.u_slice3.line_eop !== u_release.u_slice3.line_eop) differ("u_slice3.line_eop");
    if (pgd_tb.dut.u_slice3.line_bytes !== u_release.u_slice3.line_bytes) differ("u_slice3.line_bytes");
    if (pgd_tb.dut.u_slice3.line_error !== u_release.u_slice3.line_error) differ("u_slice3.line_error");
    if (pgd_tb.dut.u_slice3.reg_rdata !== u_release.u_slice3.reg_rdata) differ("u_slice3.reg_rdata");
    if (pgd_tb.dut.u_slice3.scan_out !== u_release.u_slice3.scan_out) differ("u_slice3.scan_out");
    if (pgd_tb.dut.u_slice3.lane_data !== u_release.u_slice3.lane_data) differ("u_slice3.lane_data");
    if (pgd_tb.dut.u_slice3.lane_path !== u_release.u_slice3.lane_path) differ("u_slice3.lane_path");
    if (pgd_tb.dut.u_slice3.lane_valid !== u_release.u_slice3.lane_valid) differ("u_slice3.lane_valid");
    if (pgd_tb.dut.u_slice3.reg_valid !== u_release.u_slice3.reg_valid) differ("u_slice3.reg_valid");
    if (pgd_tb.dut.u_slice3.reg_write !== u_release.u_slice3.reg_write) differ("u_slice3.reg_write");
    if (pgd_tb.dut.u_slice3.reg_addr !== u_release.u_slice3.reg_addr) differ("u_slice3.reg_addr");
    if (pgd_tb.dut.u_slice3.reg_wdata !== u_release.u_slice3.reg_wdata) differ("u_slice3.reg_wdata");
    if (pgd_tb.dut.u_slice3.line_credit !== u_release.u_slice3.line_credit) differ("u_slice3.line_credit");
    if (pgd_tb.dut.u_slice3.core_rst_n !== u_release.u_slice3.core_rst_n) differ("u_slice3.core_rst_n");
  end

  always @(negedge pgd_tb.dut.hclk) begin
    if (pgd_tb.dut.hreadyout !== release_hreadyout) differ("hreadyout");
    if (pgd_tb.dut.hrdata !== release_hrdata) differ("hrdata");
    if (pgd_tb.dut.hresp !== release_hresp) differ("hresp");
  end

  final begin
    if (compared == 0 || differences != 0) begin
      $display("LOCKSTEP FAIL %0d differences in %0d comparisons", differences, compared);
    end else begin
      $display("LOCKSTEP PASS %0d comparisons", compared);
    end
  end

endmodule

bind pgd_tb lp_lockstep u_lockstep ();
