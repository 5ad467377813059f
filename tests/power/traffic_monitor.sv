// Times of the first and last lane word of a bench run, at the top's lane ports and at each slice's.
`timescale 1ns/1ps
module traffic_monitor (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [3:0] lane_valid
);

  // LANE EDGES
  // A word is driven at one rising edge and taken at the next, so the span from the edge that
  // raises lane_valid to the edge that drops it holds exactly the edges that take words.
  real  rise_time [4];
  real  fall_time [4];
  int   words [4];
  logic seen [4];
  logic [3:0] last_valid = 4'b0000;

  initial
    for (int lane = 0; lane < 4; lane++) begin
      seen[lane] = 1'b0;
      words[lane] = 0;
      rise_time[lane] = 0.0;
      fall_time[lane] = 0.0;
    end

  always @(lane_valid) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] === 1'b1 && last_valid[lane] !== 1'b1 && !seen[lane]) begin
        rise_time[lane] = $realtime;
        seen[lane] = 1'b1;
      end
      if (lane_valid[lane] !== 1'b1 && last_valid[lane] === 1'b1)
        fall_time[lane] = $realtime;
    end
    last_valid = lane_valid;
  end

  // CLOCK AND RESET
  real    first_edge = -1.0;
  real    last_edge = 0.0;
  longint edges = 0;
  real    release_time = 0.0;
  real    low_time = 0.0;
  real    low_since = 0.0;

  always @(posedge core_clk) begin
    if (first_edge < 0.0)
      first_edge = $realtime;
    last_edge = $realtime;
    edges++;
    for (int lane = 0; lane < 4; lane++)
      if (lane_valid[lane] === 1'b1)
        words[lane]++;
  end

  always @(negedge core_rst_n)
    low_since = $realtime;

  always @(posedge core_rst_n) begin
    release_time = $realtime;
    low_time += $realtime - low_since;
  end

  // SUMMARY
  final begin
    real first;
    real last;
    first = 1.0e12;
    last = 0.0;
    $display("TRAFFIC clock %0.3f edges %0d first %0.3f last %0.3f", (last_edge - first_edge) / real'(edges - 1),
             edges, first_edge, last_edge);
    $display("TRAFFIC reset released %0.3f high %0.3f end %0.3f", release_time, $realtime - low_time, $realtime);
    for (int lane = 0; lane < 4; lane++) begin
      $display("TRAFFIC lane %0d from %0.3f to %0.3f words %0d", lane, rise_time[lane], fall_time[lane], words[lane]);
      if (seen[lane] && rise_time[lane] < first)
        first = rise_time[lane];
      if (fall_time[lane] > last)
        last = fall_time[lane];
    end
    $display("TRAFFIC top from %0.3f to %0.3f", first, last);
  end

endmodule

bind pgd_top traffic_monitor u_traffic_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .lane_valid ({lane3_valid, lane2_valid, lane1_valid, lane0_valid})
);
