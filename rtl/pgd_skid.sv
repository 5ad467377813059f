// Output skid buffer: every packet output from a flop, and pkt_ready into flops only.
module pgd_skid (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // FROM THE MERGE
  input  logic          in_valid,
  input  logic [127:0]  in_data,
  input  logic [4:0]    in_path,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [4:0]    in_bytes,
  input  logic          in_error,
  output logic          in_ready,

  // PACKET OUTPUT
  output logic          pkt_valid,
  output logic [127:0]  pkt_data,
  output logic [4:0]    pkt_path,
  output logic          pkt_sop,
  output logic          pkt_eop,
  output logic [4:0]    pkt_bytes,
  output logic          pkt_error,
  input  logic          pkt_ready
);

  localparam int BEAT_W = 128 + 5 + 1 + 1 + 5 + 1;

  logic [BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0] spare_beat;
  logic              spare_valid;
  logic              out_free;
  logic              out_load;
  logic              spare_load;

  assign in_beat    = {in_error, in_bytes, in_eop, in_sop, in_path, in_data};
  assign in_ready   = !spare_valid;
  assign out_free   = !pkt_valid || pkt_ready;
  assign out_load   = out_free && (spare_valid || in_valid);
  assign spare_load = !out_free && in_valid;

  // VALID FLAGS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        pkt_valid   <= spare_valid || in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // OUTPUT BEAT
  logic out_clk;

  pgd_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      {pkt_error, pkt_bytes, pkt_eop, pkt_sop, pkt_path, pkt_data} <= '0;
    end else begin
      {pkt_error, pkt_bytes, pkt_eop, pkt_sop, pkt_path, pkt_data} <= spare_valid ? spare_beat : in_beat;
    end
  end

  // SPARE BEAT
  // Holds the beat that the merge sent in the cycle pkt_ready fell.
  logic spare_clk;

  pgd_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_beat <= '0;
    end else begin
      spare_beat <= in_beat;
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) !(in_valid && spare_valid))
    else $error("skid buffer overrun");

endmodule
