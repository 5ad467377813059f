module lp_pgd_top_env;

  // CLOCKS AND RESETS
  // core_clk toggles in every step and hclk is free, so the crossings see every phase. Both
  // resets are held low in the first step and are free after it.
  reg core_clk = 1'b0;
  reg started = 1'b0;

  (* anyseq *) wire hclk;
  (* anyseq *) wire core_rst_n;
  (* anyseq *) wire hresetn;

  always @($global_clock) begin
    core_clk <= !core_clk;
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!core_rst_n && !hresetn);
  end

  // EQUIVALENCE
  // Functional mode: scan and test mode are held off.
  wire trigger;

  miter u_miter (
    .in_core_clk   (core_clk),
    .in_core_rst_n (core_rst_n),
    .in_hclk       (hclk),
    .in_hresetn    (hresetn),
    .in_scan_en    (1'b0),
    .in_test_mode  (1'b0),
    .trigger       (trigger)
  );

  always @*
    assert (!trigger);

endmodule
