// Scan shift testbench of the top's netlist with the slice's netlist in every copy.
module scan_top_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  scan_shift #(.CHAINS(22)) u_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks shift at the same rate, since no chain holds both.
  pgd_top dut (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .hclk        (clk),
    .hresetn     (rst_n),
    .lane0_valid (1'b0),
    .lane0_data  (32'd0),
    .lane0_path  (3'd0),
    .lane1_valid (1'b0),
    .lane1_data  (32'd0),
    .lane1_path  (3'd0),
    .lane2_valid (1'b0),
    .lane2_data  (32'd0),
    .lane2_path  (3'd0),
    .lane3_valid (1'b0),
    .lane3_data  (32'd0),
    .lane3_path  (3'd0),
    .pkt_ready   (1'b0),
    .pkt_valid   (),
    .pkt_sop     (),
    .pkt_eop     (),
    .pkt_error   (),
    .pkt_bytes   (),
    .pkt_data    (),
    .pkt_path    (),
    .hsel        (1'b0),
    .haddr       (16'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd0),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hreadyout   (),
    .hrdata      (),
    .hresp       (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
