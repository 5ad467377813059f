// POS/GFP receive delineator: four lane slices, the merge, the counters and the AHB-Lite registers.
module pgd_top
  import pgd_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic          core_clk,
  input  logic          core_rst_n,

  // LANES
  input  logic [31:0]   lane0_data,
  input  logic [2:0]    lane0_path,
  input  logic          lane0_valid,
  input  logic [31:0]   lane1_data,
  input  logic [2:0]    lane1_path,
  input  logic          lane1_valid,
  input  logic [31:0]   lane2_data,
  input  logic [2:0]    lane2_path,
  input  logic          lane2_valid,
  input  logic [31:0]   lane3_data,
  input  logic [2:0]    lane3_path,
  input  logic          lane3_valid,

  // PACKET OUTPUT
  output logic          pkt_valid,
  output logic [127:0]  pkt_data,
  output logic [4:0]    pkt_path,
  output logic          pkt_sop,
  output logic          pkt_eop,
  output logic [4:0]    pkt_bytes,
  output logic          pkt_error,
  input  logic          pkt_ready,

  // AHB-LITE
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [15:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  // SCAN
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [21:0]   scan_in,
  output logic [21:0]   scan_out
);

  // RESETS
  // Each slice synchronizes core_rst_n itself.
  logic core_reset_n;
  logic fabric_reset_n;

  pgd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  pgd_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  // LANES
  logic [SLICES-1:0][31:0]       lane_data;
  logic [SLICES-1:0][PATH_W-1:0] lane_path;
  logic [SLICES-1:0]             lane_valid;

  assign lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_path  = {lane3_path, lane2_path, lane1_path, lane0_path};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  // SLICES
  logic [SLICES-1:0]             slice_valid;
  logic                          slice_write;
  logic [7:0]                    slice_addr;
  logic [15:0]                   slice_wdata;
  logic [SLICES-1:0][15:0]       slice_rdata;

  logic [SLICES-1:0]             line_valid;
  logic [SLICES-1:0][127:0]      line_data;
  logic [SLICES-1:0][PATH_W-1:0] line_path;
  logic [SLICES-1:0]             line_sop;
  logic [SLICES-1:0]             line_eop;
  logic [SLICES-1:0][4:0]        line_bytes;
  logic [SLICES-1:0]             line_error;
  logic [SLICES-1:0]             line_credit;

  pgd_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_data   (lane_data[0]),
    .lane_path   (lane_path[0]),
    .lane_valid  (lane_valid[0]),
    .reg_valid   (slice_valid[0]),
    .reg_write   (slice_write),
    .reg_addr    (slice_addr),
    .reg_wdata   (slice_wdata),
    .reg_rdata   (slice_rdata[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .line_valid  (line_valid[0]),
    .line_data   (line_data[0]),
    .line_path   (line_path[0]),
    .line_sop    (line_sop[0]),
    .line_eop    (line_eop[0]),
    .line_bytes  (line_bytes[0]),
    .line_error  (line_error[0]),
    .line_credit (line_credit[0])
  );

  pgd_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_data   (lane_data[1]),
    .lane_path   (lane_path[1]),
    .lane_valid  (lane_valid[1]),
    .reg_valid   (slice_valid[1]),
    .reg_write   (slice_write),
    .reg_addr    (slice_addr),
    .reg_wdata   (slice_wdata),
    .reg_rdata   (slice_rdata[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .line_valid  (line_valid[1]),
    .line_data   (line_data[1]),
    .line_path   (line_path[1]),
    .line_sop    (line_sop[1]),
    .line_eop    (line_eop[1]),
    .line_bytes  (line_bytes[1]),
    .line_error  (line_error[1]),
    .line_credit (line_credit[1])
  );

  pgd_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_data   (lane_data[2]),
    .lane_path   (lane_path[2]),
    .lane_valid  (lane_valid[2]),
    .reg_valid   (slice_valid[2]),
    .reg_write   (slice_write),
    .reg_addr    (slice_addr),
    .reg_wdata   (slice_wdata),
    .reg_rdata   (slice_rdata[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .line_valid  (line_valid[2]),
    .line_data   (line_data[2]),
    .line_path   (line_path[2]),
    .line_sop    (line_sop[2]),
    .line_eop    (line_eop[2]),
    .line_bytes  (line_bytes[2]),
    .line_error  (line_error[2]),
    .line_credit (line_credit[2])
  );

  pgd_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_data   (lane_data[3]),
    .lane_path   (lane_path[3]),
    .lane_valid  (lane_valid[3]),
    .reg_valid   (slice_valid[3]),
    .reg_write   (slice_write),
    .reg_addr    (slice_addr),
    .reg_wdata   (slice_wdata),
    .reg_rdata   (slice_rdata[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .line_valid  (line_valid[3]),
    .line_data   (line_data[3]),
    .line_path   (line_path[3]),
    .line_sop    (line_sop[3]),
    .line_eop    (line_eop[3]),
    .line_bytes  (line_bytes[3]),
    .line_error  (line_error[3]),
    .line_credit (line_credit[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[21:16] = '0;

  // LINE FIFOS
  logic [SLICES-1:0]             head_valid;
  logic [SLICES-1:0]             head_last;
  logic [SLICES-1:0][127:0]      head_data;
  logic [SLICES-1:0][PATH_W-1:0] head_path;
  logic [SLICES-1:0]             head_sop;
  logic [SLICES-1:0]             head_eop;
  logic [SLICES-1:0][4:0]        head_bytes;
  logic [SLICES-1:0]             head_error;
  logic [SLICES-1:0]             pop;

  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    pgd_line_fifo u_fifo (
      .core_clk    (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .line_valid  (line_valid[k]),
      .line_data   (line_data[k]),
      .line_path   (line_path[k]),
      .line_sop    (line_sop[k]),
      .line_eop    (line_eop[k]),
      .line_bytes  (line_bytes[k]),
      .line_error  (line_error[k]),
      .line_credit (line_credit[k]),
      .head_valid  (head_valid[k]),
      .head_last   (head_last[k]),
      .head_data   (head_data[k]),
      .head_path   (head_path[k]),
      .head_sop    (head_sop[k]),
      .head_eop    (head_eop[k]),
      .head_bytes  (head_bytes[k]),
      .head_error  (head_error[k]),
      .pop         (pop[k])
    );
  end

  // MERGE
  logic          events_full;
  logic          eop_taken;
  logic          merge_valid;
  logic [127:0]  merge_data;
  logic [4:0]    merge_path;
  logic          merge_sop;
  logic          merge_eop;
  logic [4:0]    merge_bytes;
  logic          merge_error;
  logic          merge_ready;

  pgd_merge u_merge (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .head_valid  (head_valid),
    .head_last   (head_last),
    .head_data   (head_data),
    .head_path   (head_path),
    .head_sop    (head_sop),
    .head_eop    (head_eop),
    .head_bytes  (head_bytes),
    .head_error  (head_error),
    .pop         (pop),
    .events_full (events_full),
    .eop_taken   (eop_taken),
    .out_ready   (merge_ready),
    .out_valid   (merge_valid),
    .out_data    (merge_data),
    .out_path    (merge_path),
    .out_sop     (merge_sop),
    .out_eop     (merge_eop),
    .out_bytes   (merge_bytes),
    .out_error   (merge_error)
  );

  // OUTPUT SKID BUFFER
  pgd_skid u_skid (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_data   (merge_data),
    .in_path   (merge_path),
    .in_sop    (merge_sop),
    .in_eop    (merge_eop),
    .in_bytes  (merge_bytes),
    .in_error  (merge_error),
    .in_ready  (merge_ready),
    .pkt_valid (pkt_valid),
    .pkt_data  (pkt_data),
    .pkt_path  (pkt_path),
    .pkt_sop   (pkt_sop),
    .pkt_eop   (pkt_eop),
    .pkt_bytes (pkt_bytes),
    .pkt_error (pkt_error),
    .pkt_ready (pkt_ready)
  );

  // COUNTERS
  logic          counter_read;
  logic [7:0]    counter_addr;
  logic          counter_bytes;
  logic          counter_valid;
  logic [31:0]   counter_data;

  pgd_counters u_counters (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .pkt_path     (pkt_path),
    .pkt_eop      (pkt_eop),
    .pkt_bytes    (pkt_bytes),
    .pkt_error    (pkt_error),
    .eop_taken    (eop_taken),
    .events_full  (events_full),
    .read_request (counter_read),
    .read_addr    (counter_addr),
    .read_bytes   (counter_bytes),
    .read_valid   (counter_valid),
    .read_data    (counter_data)
  );

  // REGISTER HANDSHAKE
  logic          request;
  logic [15:2]   request_addr;
  logic          request_write;
  logic [31:0]   request_wdata;
  logic          acknowledge;
  logic [31:0]   response;

  pgd_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (fabric_reset_n),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .core_rst_n    (core_rst_n),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response      (response)
  );

  pgd_core_regs u_core_regs (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response      (response),
    .counter_read  (counter_read),
    .counter_addr  (counter_addr),
    .counter_bytes (counter_bytes),
    .counter_valid (counter_valid),
    .counter_data  (counter_data),
    .slice_valid   (slice_valid),
    .slice_write   (slice_write),
    .slice_addr    (slice_addr),
    .slice_wdata   (slice_wdata),
    .slice_rdata   (slice_rdata)
  );

endmodule
