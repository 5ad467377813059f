// Line FIFO of one slice at the merge, with a credit back for every line popped.
module pgd_line_fifo
  import pgd_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // LINE STREAM FROM THE SLICE
  input  logic               line_valid,
  input  logic [127:0]       line_data,
  input  logic [PATH_W-1:0]  line_path,
  input  logic               line_sop,
  input  logic               line_eop,
  input  logic [4:0]         line_bytes,
  input  logic               line_error,
  output logic               line_credit,

  // HEAD TO THE MERGE
  output logic               head_valid,
  output logic               head_last,              // no line behind the head in the next cycle
  output logic [127:0]       head_data,
  output logic [PATH_W-1:0]  head_path,
  output logic               head_sop,
  output logic               head_eop,
  output logic [4:0]         head_bytes,
  output logic               head_error,
  input  logic               pop
);

  localparam int ENTRY_W = 128 + PATH_W + 1 + 1 + 5 + 1;
  localparam int PTR_W   = $clog2(CREDITS);

  // INPUT FLOP
  // The stream crosses up to half the block, so it is registered here before
  // any logic sees it.
  logic               in_valid;
  logic [ENTRY_W-1:0] in_line;
  logic               in_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= line_valid;
    end
  end

  pgd_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= '0;
    end else begin
      in_line <= {line_error, line_bytes, line_eop, line_sop, line_path, line_data};
    end
  end

  // POINTERS
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(in_valid) - (PTR_W+1)'(pop);
    end
  end

  // STORAGE
  logic [ENTRY_W-1:0] entry [CREDITS];

  for (genvar i = 0; i < CREDITS; i++) begin : g_entry
    logic entry_clk;

    pgd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (in_valid && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= in_line;
      end
    end

    assign entry[i] = stored;
  end

  // HEAD
  logic [ENTRY_W-1:0] head;

  assign head = entry[read_ptr];

  assign head_valid = (count != '0);
  assign head_last  = (count == (PTR_W+1)'(1)) && !in_valid;
  assign {head_error, head_bytes, head_eop, head_sop, head_path, head_data} = head;

  // CREDIT
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_credit <= 1'b0;
    end else begin
      line_credit <= pop;
    end
  end

  // CHECKS
  // The slice holds CREDITS credits, so a line never arrives at a full FIFO.
  assert property (@(posedge core_clk) !(in_valid && !pop && (count == (PTR_W+1)'(CREDITS))))
    else $error("line FIFO overflow");
  assert property (@(posedge core_clk) !(pop && (count == '0)))
    else $error("line FIFO underflow");

endmodule
