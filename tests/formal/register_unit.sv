// The register path as wired in pgd_top: both reset synchronizers, the AHB-Lite slave, the core
// side of the handshake and the counter engine that answers its counter reads.
module register_unit
  import pgd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [15:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,
  input  logic                    pkt_valid,
  input  logic                    pkt_ready,
  input  logic [4:0]              pkt_path,
  input  logic                    pkt_eop,
  input  logic [4:0]              pkt_bytes,
  input  logic                    pkt_error,
  input  logic                    eop_taken,
  output logic                    events_full,
  output logic [SLICES-1:0]       slice_valid,
  output logic                    slice_write,
  output logic [7:0]              slice_addr,
  output logic [15:0]             slice_wdata,
  input  logic [SLICES-1:0][15:0] slice_rdata
);

  logic core_reset_n;
  logic fabric_reset_n;

  pgd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  pgd_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (1'b0),
    .rst_n_out (fabric_reset_n)
  );

  logic        counter_read;
  logic [7:0]  counter_addr;
  logic        counter_bytes;
  logic        counter_valid;
  logic [31:0] counter_data;

  pgd_counters u_counters (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (1'b0),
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

  logic        request;
  logic [15:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response;

  pgd_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (fabric_reset_n),
    .scan_en       (1'b0),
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
    .scan_en       (1'b0),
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
