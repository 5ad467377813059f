module lp_pgd_slice_env;

  // CLOCK AND RESET
  // core_clk toggles in every step, and core_rst_n is free after a first step held low.
  reg core_clk = 1'b0;
  reg started = 1'b0;

  (* anyseq *) wire core_rst_n;

  always @($global_clock) begin
    core_clk <= !core_clk;
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!core_rst_n);
  end

  // EQUIVALENCE
  // Functional mode: scan and test mode are held off.
  wire trigger;

  miter u_miter (
    .in_core_clk   (core_clk),
    .in_core_rst_n (core_rst_n),
    .in_scan_en    (1'b0),
    .in_test_mode  (1'b0),
    .trigger       (trigger)
  );

  always @*
    assert (!trigger);

endmodule
