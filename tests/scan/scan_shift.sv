// Shifts a random pattern through every scan chain and checks it at the chain's far end.
module scan_shift #(
  parameter int CHAINS = 4,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clk,
  output logic              rst_n,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Bits seen after the pattern has filled the chain, so that a wrong length cannot match.
  localparam int WINDOW = 256;

  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // DELAY AT WHICH THE OUTPUT FOLLOWS THE INPUT
  function automatic int follows(int chain);
    for (int delay = 1; delay + WINDOW <= cycles + 1; delay++) begin
      bit match = 1'b1;
      for (int edge_count = delay; edge_count <= cycles && match; edge_count++)
        match = seen[edge_count][chain] === (sent[edge_count - delay + 1][chain] ^ inverted[chain][0]);
      if (match)
        return delay;
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int chains;
    int failed;

    // EXPECTED CHAINS
    failed = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("the netlist's trace gives %0d chains, the testbench drives %0d", chains, CHAINS);
      failed++;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + WINDOW + 8;
    sent = new[cycles + 2];
    seen = new[cycles + 2];

    // SHIFT
    // The reset pins stay high, since test mode hands them straight to every flop.
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    sent[1] = CHAINS'($urandom) ^ (CHAINS'($urandom) << 16);
    scan_in = sent[1];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      seen[edge_count] = scan_out;
      sent[edge_count + 1] = CHAINS'($urandom) ^ (CHAINS'($urandom) << 16);
      scan_in = sent[edge_count + 1];
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong;
      int measured;
      int first;
      unknown = 0;
      wrong = 0;
      first = length[chain] > 0 ? length[chain] : cycles - WINDOW + 1;
      for (int edge_count = first; edge_count <= cycles; edge_count++) begin
        if ($isunknown(seen[edge_count][chain]))
          unknown++;
        else if (length[chain] > 0 && seen[edge_count][chain] !== (sent[edge_count - length[chain] + 1][chain] ^ inverted[chain][0]))
          wrong++;
      end
      measured = follows(chain);
      if (length[chain] > 0 && measured == length[chain] && unknown == 0 && wrong == 0)
        $display("chain %0d: pass, length %0d", chain, measured);
      else begin
        failed++;
        $display("chain %0d: FAIL, length %0d measured (0: the pattern never came out), %0d traced (-1: broken), %0d unknown and %0d wrong bits after it",
                 chain, measured, length[chain], unknown, wrong);
      end
    end

    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
