// Scan shift testbench of the slice's netlist.
module scan_slice_tb;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(.CHAINS(4)) u_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  pgd_slice dut (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .lane_valid  (1'b0),
    .lane_data   (32'd0),
    .lane_path   (3'd0),
    .line_credit (1'b0),
    .reg_valid   (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (16'd0),
    .line_valid  (),
    .line_sop    (),
    .line_eop    (),
    .line_error  (),
    .line_bytes  (),
    .line_data   (),
    .line_path   (),
    .reg_rdata   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
