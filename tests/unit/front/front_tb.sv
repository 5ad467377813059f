// Unit testbench of the slice front end: plays a stimulus file and records every output.
module front_tb;

  import pgd_pkg::*;

  logic                  core_clk;
  logic                  rst_n;
  logic [31:0]           lane_data;
  logic [2:0]            lane_path;
  logic                  lane_valid;
  logic [PATHS-1:0]      cfg_enable;
  logic [PATHS-1:0]      cfg_gfp;
  logic [PATHS-1:0]      cfg_scramble;
  logic [PATHS-1:0]      cfg_restart;
  hunt_word_t            hunt_word;
  logic                  badtag;
  logic [PATHS-1:0]      correct;
  logic [PATHS-1:0]      loss;
  logic [PATHS-1:0][1:0] gfp_state;
  logic [PATHS-1:0]      pos_in_frame;

  pgd_front dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .lane_data    (lane_data),
    .lane_path    (lane_path),
    .lane_valid   (lane_valid),
    .cfg_enable   (cfg_enable),
    .cfg_gfp      (cfg_gfp),
    .cfg_scramble (cfg_scramble),
    .cfg_restart  (cfg_restart),
    .hunt_word    (hunt_word),
    .badtag       (badtag),
    .correct      (correct),
    .loss         (loss),
    .gfp_state    (gfp_state),
    .pos_in_frame (pos_in_frame)
  );

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever begin
      #5 core_clk = ~core_clk;
    end
  end

  // STIMULUS AND RECORD
  // Line i of the stimulus is driven at falling edge i; record line i is taken at falling
  // edge i, before the new stimulus, so it shows the state after rising edge i - 1.
  initial begin
    string stimulus_name;
    string record_name;
    int    stimulus;
    int    record;
    int    fields;
    logic  valid;
    logic [2:0]  path;
    logic [31:0] data;
    logic [7:0]  enable;
    logic [7:0]  gfp;
    logic [7:0]  scramble;
    logic [7:0]  restart;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("record=%s", record_name)) begin
      $fatal(1, "front_tb needs +stimulus= and +record=");
    end
    stimulus = $fopen(stimulus_name, "r");
    record   = $fopen(record_name, "w");
    if (stimulus == 0 || record == 0) begin
      $fatal(1, "front_tb cannot open its files");
    end

    rst_n        = 1'b0;
    lane_data    = '0;
    lane_path    = '0;
    lane_valid   = 1'b0;
    cfg_enable   = '1;
    cfg_gfp      = '0;
    cfg_scramble = '1;
    cfg_restart  = '0;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;

    forever begin
      @(negedge core_clk);
      $fdisplay(record, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                hunt_word.valid, hunt_word.path, hunt_word.data, hunt_word.keep, hunt_word.tail,
                hunt_word.close, hunt_word.kind, hunt_word.has_fcs, hunt_word.gfp,
                hunt_word.drop, hunt_word.drop_reason, hunt_word.drop_second, hunt_word.second_reason,
                badtag, correct, loss, gfp_state, pos_in_frame);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h\n", valid, path, data, enable, gfp, scramble, restart);
      if (fields != 7) begin
        break;
      end
      lane_valid   = valid;
      lane_path    = path;
      lane_data    = data;
      cfg_enable   = enable[PATHS-1:0];
      cfg_gfp      = gfp[PATHS-1:0];
      cfg_scramble = scramble[PATHS-1:0];
      cfg_restart  = restart[PATHS-1:0];
    end

    $fclose(stimulus);
    $fclose(record);
    $finish;
  end

endmodule
