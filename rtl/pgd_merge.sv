// Round-robin merge of the four slice FIFOs into one line stream, up to four lines a grant.
module pgd_merge
  import pgd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  // FIFO HEADS
  input  logic [SLICES-1:0]                 head_valid,
  input  logic [SLICES-1:0]                 head_last,
  input  logic [SLICES-1:0][127:0]          head_data,
  input  logic [SLICES-1:0][PATH_W-1:0]     head_path,
  input  logic [SLICES-1:0]                 head_sop,
  input  logic [SLICES-1:0]                 head_eop,
  input  logic [SLICES-1:0][4:0]            head_bytes,
  input  logic [SLICES-1:0]                 head_error,
  output logic [SLICES-1:0]                 pop,

  // COUNTER ENGINE
  input  logic                              events_full,
  output logic                              eop_taken,

  // OUTPUT
  input  logic                              out_ready,
  output logic                              out_valid,
  output logic [127:0]                      out_data,
  output logic [4:0]                        out_path,
  output logic                              out_sop,
  output logic                              out_eop,
  output logic [4:0]                        out_bytes,
  output logic                              out_error
);

  localparam int SLICE_W = $clog2(SLICES);

  // GRANT STATE
  logic               granted;
  logic [SLICE_W-1:0] grant;
  logic [1:0]         beats;                          // beats already sent in this grant

  // CURRENT HEAD
  // A grant runs across EOPs and changes of path. It ends after its fourth
  // beat, or early when the granted FIFO runs empty.
  logic take;
  logic grant_end;
  logic hold;

  assign hold      = head_eop[grant] && events_full;
  assign take      = granted && out_ready && !hold;
  assign grant_end = head_last[grant] || (beats == 2'(BURST - 1));

  always_comb begin
    pop        = '0;
    pop[grant] = take;
  end

  assign eop_taken = take && head_eop[grant];

  assign out_valid = take;
  assign out_data  = head_data[grant];
  assign out_path  = {grant, head_path[grant]};
  assign out_sop   = head_sop[grant];
  assign out_eop   = head_eop[grant];
  assign out_bytes = head_bytes[grant];
  assign out_error = head_error[grant];

  // NEXT GRANT
  // The next grant is chosen in the cycle of the last beat, from the slice
  // after the current one, so that grants follow each other with no gap.
  logic [SLICES-1:0]  waiting;
  logic [SLICE_W-1:0] start;
  logic               found;
  logic [SLICE_W-1:0] choice;

  always_comb begin
    waiting = head_valid;
    if (granted) begin
      waiting[grant] = !head_last[grant];
    end
  end

  assign start = grant + 1'b1;

  always_comb begin
    found  = 1'b0;
    choice = start;
    for (int i = 0; i < SLICES; i++) begin
      if (!found && waiting[start + SLICE_W'(i)]) begin
        found  = 1'b1;
        choice = start + SLICE_W'(i);
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      grant   <= SLICE_W'(SLICES - 1);
      beats   <= '0;
    end else if (!granted || (take && grant_end)) begin
      granted <= found;
      beats   <= '0;
      if (found) begin
        grant <= choice;
      end
    end else if (take) begin
      beats <= beats + 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) !granted || head_valid[grant])
    else $error("merge granted an empty FIFO");

endmodule
