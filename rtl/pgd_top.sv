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

endmodule
