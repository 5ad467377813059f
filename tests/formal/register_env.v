module register_env;

  // CLOCKS
  // core_clk toggles in every step. hclk is free, except that each of its periods holds one
  // or two rising core_clk edges, as 100 MHz against 116.64 MHz does in any phase.
  reg       core_clk = 1'b0;
  reg       core_last;
  reg       hclk_last;
  reg [1:0] core_rises;

  (* anyseq *) wire hclk;

  wire       core_rise = core_clk && !core_last;
  wire       hclk_rise = hclk && !hclk_last;
  wire [1:0] rises_now = core_rises + core_rise;

  always @($global_clock) begin
    core_clk <= !core_clk;
    core_last <= core_clk;
    hclk_last <= hclk;
    core_rises <= hclk_rise ? 2'd0 : rises_now;
  end

  always @* begin
    assume (rises_now <= 2'd2);
    if (hclk_rise)
      assume (rises_now >= 2'd1);
  end

  // RESETS
  // Both pins start low, and each low pulse takes at least two rising hclk edges.
  (* anyseq *) wire core_rst_n;
  (* anyseq *) wire hresetn;

  reg       started;
  reg       core_pin_last;
  reg       fabric_pin_last;
  reg [1:0] core_low_rises;
  reg [1:0] fabric_low_rises;

  wire [1:0] core_low_now = core_pin_last ? 2'd0 : core_low_rises + (hclk_rise && core_low_rises != 2'd3);
  wire [1:0] fabric_low_now = fabric_pin_last ? 2'd0 : fabric_low_rises + (hclk_rise && fabric_low_rises != 2'd3);

  always @($global_clock) begin
    started <= 1'b1;
    core_pin_last <= core_rst_n;
    fabric_pin_last <= hresetn;
    core_low_rises <= core_low_now;
    fabric_low_rises <= fabric_low_now;
  end

  always @* begin
    if (!started)
      assume (!core_rst_n && !hresetn);
    if (core_rst_n && !core_pin_last)
      assume (core_low_now >= 2'd2);
    if (hresetn && !fabric_pin_last)
      assume (fabric_low_now >= 2'd2);
  end

  // EQUIVALENCE
  wire trigger;

  miter u_miter (
    .in_core_clk   (core_clk),
    .in_core_rst_n (core_rst_n),
    .in_hclk       (hclk),
    .in_hresetn    (hresetn),
    .trigger       (trigger)
  );

  always @*
    assert (!trigger);

endmodule
