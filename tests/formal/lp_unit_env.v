module lp_unit_env (
  input clk
);

  // RESET
  // rst_n is free after a first cycle held low. At the slice rst_n comes from the reset
  // synchronizer, whose output is one of these sequences.
  reg started = 1'b0;

  (* anyseq *) wire rst_n;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // EQUIVALENCE AND OUTPUT RULES
  // The rules are properties of one copy's outputs that a later unit's proof takes as given.
  wire trigger;
  wire gold_rules;
  wire gate_rules;

  miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .trigger    (trigger),
    .gold_rules (gold_rules),
    .gate_rules (gate_rules)
  );

  always @*
    assert (!trigger && gold_rules && gate_rules);

endmodule
