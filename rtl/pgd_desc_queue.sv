// Frame descriptor queues, one ring of DESC entries in flops for each path.
module pgd_desc_queue
  import pgd_pkg::*;
#(
  parameter  int ENTRY_W = 13,
  localparam int SLOT_BITS = $clog2(DESC)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [PATHS-1:0]   push,
  input  logic [ENTRY_W-1:0] push_entry [PATHS],
  input  logic [PATHS-1:0]   pop,

  output logic [PATHS-1:0]   empty,
  output logic [PATHS-1:0]   full,
  output logic [ENTRY_W-1:0] head_entry [PATHS]
);

  for (genvar p = 0; p < PATHS; p++) begin : gen_path
    logic [SLOT_BITS:0]   tail;
    logic [SLOT_BITS:0]   head;
    logic [ENTRY_W-1:0]   slot [DESC];
    logic                 tail_clk;
    logic                 head_clk;

    // POINTERS
    pgd_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (push[p]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
      end else begin
        tail <= tail + 1'b1;
      end
    end

    pgd_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (pop[p]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
      end else begin
        head <= head + 1'b1;
      end
    end

    assign empty[p] = tail == head;
    assign full[p]  = tail[SLOT_BITS] != head[SLOT_BITS] && tail[SLOT_BITS-1:0] == head[SLOT_BITS-1:0];

    // ENTRIES
    for (genvar s = 0; s < DESC; s++) begin : gen_slot
      logic slot_clk;

      pgd_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push[p] && tail[SLOT_BITS-1:0] == SLOT_BITS'(s)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [ENTRY_W-1:0] entry;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= push_entry[p];
        end
      end

      assign slot[s] = entry;
    end

    assign head_entry[p] = slot[head[SLOT_BITS-1:0]];

    no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n) push[p] |-> !full[p]);
    no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) pop[p] |-> !empty[p]);
  end

endmodule
