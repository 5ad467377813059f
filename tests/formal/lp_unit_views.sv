// Inputs and outputs of a unit in the unit proofs of release 2.1 against release 1.2.

// An input that the unit may read only with its valid bit. Both copies take the shared value
// while valid is set and a free value of their own otherwise, which is every pair of inputs
// that agree under valid.
module lp_unit_input #(
  parameter int BITS = 1
) (
  input  logic            valid,
  input  logic [BITS-1:0] value,
  input  logic [BITS-1:0] idle_gold,
  input  logic [BITS-1:0] idle_gate,
  output logic [BITS-1:0] taken
);

`ifdef LP_SHARED_IDLE
  assign taken = valid ? value : idle_gold;
`elsif LP_GATE
  assign taken = valid ? value : idle_gate;
`else
  assign taken = valid ? value : idle_gold;
`endif

endmodule

// An output that the next unit reads only with its valid bit, compared only then.
module lp_unit_output #(
  parameter int BITS = 1
) (
  input  logic            valid,
  input  logic [BITS-1:0] value,
  output logic [BITS-1:0] masked
);

  assign masked = valid ? value : '0;

endmodule

// A register of the unit that both copies hold alike while valid is set, compared by the proof
// too so that the induction can use it.
module lp_unit_state #(
  parameter int BITS = 1
) (
  input logic            valid,
  input logic [BITS-1:0] value
);

  (* keep *) logic [BITS-1:0] masked;

  assign masked = valid ? value : '0;

endmodule
