module counters_env;

  reg       core_clk = 1'b0;
  reg [2:0] steps = 3'd0;
  wire      trigger;

  (* anyseq *) wire reset_pin;

  // both copies see core_rst_n low over the first two core_clk edges
  wire core_rst_n = steps < 3'd4 ? 1'b0 : reset_pin;

  always @($global_clock) begin
    core_clk <= !core_clk;
    if (steps != 3'd7)
      steps <= steps + 1'b1;
  end

  miter u_miter (
    .in_core_clk   (core_clk),
    .in_core_rst_n (core_rst_n),
    .trigger       (trigger)
  );

  always @*
    assert (!trigger);

endmodule
