// The counter engine behind the top's core reset synchronizer, wired as in pgd_top.
module counters_unit
  import pgd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pkt_valid,
  input  logic         pkt_ready,
  input  logic [4:0]   pkt_path,
  input  logic         pkt_eop,
  input  logic [4:0]   pkt_bytes,
  input  logic         pkt_error,
  input  logic         eop_taken,
  output logic         events_full,
  input  logic         read_request,
  input  logic [7:0]   read_addr,
  input  logic         read_bytes,
  output logic         read_valid,
  output logic [31:0]  read_data
);

  logic core_reset_n;

  pgd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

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
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_bytes   (read_bytes),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

endmodule
