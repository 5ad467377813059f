// HDLC framing of POS paths and type-header checks of GFP paths, one word a cycle.
module pgd_hunt
  import pgd_pkg::*;
  import pgd_front_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  plain_word_t      word_in,
  input  logic [PATHS-1:0] cfg_restart,

  output hunt_word_t       hunt_word,
  output logic [PATHS-1:0] pos_in_frame
);

  localparam logic [13:0] LAST_BYTE = 14'(MAX_FRAME);   // a frame's last byte before OVERSIZE
  localparam logic [13:0] SHORTEST  = 14'(RUNT_POS);

  typedef struct packed {
    logic        in_frame;                           // POS: a flag was seen since reset or restart
    logic        escape;                             // POS: the word ended in an escape
    logic        dropping;                           // rest of an oversize frame or of a discarded area
    logic [13:0] count;                              // bytes of the open frame passed on so far
    logic [2:0]  type_count;                         // GFP: bytes of the open area so far, up to 4
    logic        pfi;                                // GFP: the open frame ends in a pFCS
    logic [23:0] history;                            // GFP: last three bytes of the path
  } path_state_t;

  localparam path_state_t STATE_RESET = '0;

  path_state_t      state [PATHS];
  path_state_t      current;
  path_state_t      next;
  path_state_t      pos_next;
  path_state_t      gfp_next;
  logic [PATHS-1:0] path_hot;

  logic [7:0]       octet [4];
  logic [3:0]       near;                            // near[c]: c more bytes reach the last byte allowed

  // POS
  logic             escape_out;
  logic [3:0]       flag;
  logic [3:0]       abort;
  logic [3:0]       data_byte;
  logic [31:0]      value;
  logic [3:0]       before_flag;
  logic [3:0]       flag_after;
  logic [3:0]       first_flag;
  logic [3:0]       head;
  logic [3:0]       head_over;
  logic [3:0]       head_keep;
  logic [3:0]       trail_keep;
  logic [2:0]       head_count;
  logic [2:0]       trail_count;
  logic [13:0]      head_total;
  logic             pos_live;
  logic             pos_oversize;
  logic             any_flag;
  logic             pos_closes;
  logic             first_abort;
  logic             middle;
  logic             middle_abort;

  logic [3:0]       pos_keep;
  logic [3:0]       pos_tail;
  logic             pos_close;
  close_t           pos_kind;
  logic             pos_drop;
  reason_t          pos_reason;

  // GFP
  logic [3:0]       used;
  logic [3:0]       first;
  logic [3:0]       last;
  logic [2:0]       position [4];
  logic [2:0]       position_next;
  logic [3:0]       type_end;
  logic [3:0]       client;
  logic             type_here;
  logic [55:0]      window;
  logic [3:0]       check_client;
  logic [3:0]       check_management;
  logic [3:0]       check_pfi;
  logic             type_client;
  logic             type_management;
  logic             type_pfi;
  logic [2:0]       new_count;
  logic             new_runt;
  logic             alive;
  logic [3:0]       client_over;
  logic [3:0]       client_keep;
  logic [2:0]       client_count;
  logic [13:0]      client_total;
  logic             gfp_oversize;
  logic             area_end;
  logic [2:0]       end_position;
  logic             frame_end;
  logic             runt;
  logic             gfp_fcs;

  logic [3:0]       gfp_keep;
  logic [3:0]       gfp_tail;
  logic             gfp_close;
  close_t           gfp_kind;
  logic             gfp_drop;
  reason_t          gfp_reason;

  // PATH STATE READ
  always_comb begin
    current = state[0];
    for (int p = 1; p < PATHS; p++) begin
      if (int'(word_in.path) == p) begin
        current = state[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_hot[p] = int'(word_in.path) == p;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      octet[j] = word_in.data[31-8*j -: 8];
      near[j]  = current.count == LAST_BYTE - 14'(j);
    end
  end

  // POS BYTES
  always_comb begin
    logic pending;
    pending = current.escape;
    for (int j = 0; j < 4; j++) begin
      flag[j]      = octet[j] == 8'h7E;
      abort[j]     = flag[j] && pending;
      data_byte[j] = !flag[j] && (pending || octet[j] != 8'h7D);
      value[31-8*j -: 8] = pending ? octet[j] ^ 8'h20 : octet[j];
      pending      = !pending && octet[j] == 8'h7D;
    end
    escape_out = pending;
  end

  // POS SEGMENTS
  // The bytes before the first flag continue the open frame, the bytes after the last flag
  // open a new one, and a frame between two flags of one word is always a runt.
  always_comb begin
    logic open;
    logic later;
    open = 1'b1;
    for (int j = 0; j < 4; j++) begin
      before_flag[j] = open;
      open           = open && !flag[j];
    end
    later = 1'b0;
    for (int j = 3; j >= 0; j--) begin
      flag_after[j] = later;
      later         = later || flag[j];
    end
  end

  assign first_flag = flag & before_flag;
  assign head       = data_byte & before_flag;
  assign trail_keep = data_byte & ~before_flag & ~flag_after;

  assign pos_live = current.in_frame && !current.dropping;
  assign any_flag = flag != '0;

  // The frame's 16,384th byte closes it as OVERSIZE.
  always_comb begin
    int ahead;
    ahead = 0;
    for (int j = 0; j < 4; j++) begin
      head_over[j] = pos_live && head[j] && near[ahead];
      if (head[j]) begin
        ahead = ahead + 1;
      end
    end
  end

  always_comb begin
    logic cut;
    cut = 1'b0;
    for (int j = 0; j < 4; j++) begin
      cut          = cut || head_over[j];
      head_keep[j] = pos_live && head[j] && !cut;
    end
  end

  always_comb begin
    head_count  = '0;
    trail_count = '0;
    for (int j = 0; j < 4; j++) begin
      head_count  = head_count + 3'(head_keep[j]);
      trail_count = trail_count + 3'(trail_keep[j]);
    end
  end

  assign pos_oversize = head_over != '0;
  assign head_total   = current.count + 14'(head_count);
  assign pos_closes   = any_flag && pos_live && !pos_oversize;
  assign first_abort  = (first_flag & abort) != '0;

  // Only one pair of flags in a word can hold a frame between them: (0,2), (0,3) or (1,3).
  always_comb begin
    middle       = 1'b0;
    middle_abort = 1'b0;
    if (flag[0] && !flag[1] && flag[2]) begin
      middle       = 1'b1;
      middle_abort = abort[2];
    end else if (flag[0] && !flag[1] && !flag[2] && flag[3]) begin
      middle       = 1'b1;
      middle_abort = abort[3];
    end else if (flag[1] && !flag[2] && flag[3]) begin
      middle       = 1'b1;
      middle_abort = abort[3];
    end
  end

  // POS EVENTS
  // A frame with no byte passed on yet is dropped here, so the later stages never see it.
  always_comb begin
    pos_keep   = head_keep | trail_keep;
    pos_tail   = '0;
    pos_close  = 1'b0;
    pos_kind   = CLOSE_END;
    pos_drop   = 1'b0;
    pos_reason = R_RUNT;
    if (pos_oversize) begin
      pos_close = 1'b1;
      pos_kind  = CLOSE_OVERSIZE;
      pos_tail  = head_keep;
    end else if (pos_closes && current.count == '0) begin
      pos_keep   = trail_keep;
      pos_drop   = first_abort || head_count != '0;
      pos_reason = first_abort ? R_ABORT : R_RUNT;
    end else if (pos_closes) begin
      pos_close = 1'b1;
      pos_tail  = head_keep;
      if (first_abort) begin
        pos_kind = CLOSE_ABORT;
      end else if (head_total < SHORTEST) begin
        pos_kind = CLOSE_RUNT;
      end
    end
  end

  // POS NEXT STATE
  always_comb begin
    pos_next        = current;
    pos_next.escape = escape_out;
    if (any_flag) begin
      pos_next.in_frame = 1'b1;
      pos_next.dropping = 1'b0;
      pos_next.count    = 14'(trail_count);
    end else begin
      pos_next.dropping = current.dropping || pos_oversize;
      pos_next.count    = head_total;
    end
  end

  // REGION CROSSING
  // The buffer manager learns here, two cycles ahead of the word, that the frame will cut through.
  localparam logic [13:0] REGION_BYTES = 14'(REGION * 16);

  logic pos_past;
  logic gfp_past;

  assign pos_past = current.count <= REGION_BYTES && head_total > REGION_BYTES;

  // GFP AREA POSITIONS
  assign used  = reversed(word_in.used);
  assign first = reversed(word_in.first);
  assign last  = reversed(word_in.last);

  always_comb begin
    logic [2:0] carry;
    carry = current.type_count;
    for (int j = 0; j < 4; j++) begin
      position[j] = first[j] ? 3'd0 : carry;
      carry       = position[j] == 3'd4 ? 3'd4 : position[j] + 3'd1;
      type_end[j] = used[j] && position[j] == 3'd3;
      client[j]   = used[j] && position[j] == 3'd4;
    end
    position_next = carry;
  end

  // GFP TYPE HEADER
  // One check is built for each byte at which the type header can end, so the choice by
  // position is made after the CRC and not ahead of it.
  assign type_here = type_end != '0;
  assign window    = {current.history, word_in.data};

  for (genvar t = 0; t < 4; t++) begin : g_type
    logic [31:0] header;
    logic        good;

    assign header              = window[55-8*t -: 32];
    assign good                = hec16(header[31:16]) == header[15:0] && header[27:24] == 4'd0;
    assign check_client[t]     = good && header[31:29] == 3'b000;
    assign check_management[t] = good && header[31:29] == 3'b100;
    assign check_pfi[t]        = header[28];
  end

  // tHEC is never corrected. PTI 100 is client management, dropped without a count.
  assign type_client     = (type_end & check_client) != '0;
  assign type_management = (type_end & check_management) != '0;
  assign type_pfi        = (type_end & check_pfi) != '0;

  // A frame whose type header ends in this word has passed no byte on, and one that also
  // ends here holds at most 3 bytes.
  always_comb begin
    new_count = '0;
    for (int j = 0; j < 4; j++) begin
      new_count = new_count + 3'(client[j]);
    end
  end

  assign new_runt = type_pfi || client == '0;

  // GFP OPEN FRAME
  assign alive = current.type_count == 3'd4 && !current.dropping;

  always_comb begin
    int ahead;
    ahead = 0;
    for (int j = 0; j < 4; j++) begin
      client_over[j] = alive && client[j] && near[ahead];
      if (client[j]) begin
        ahead = ahead + 1;
      end
    end
  end

  always_comb begin
    logic cut;
    cut          = 1'b0;
    client_count = '0;
    for (int j = 0; j < 4; j++) begin
      cut            = cut || client_over[j];
      client_keep[j] = alive && client[j] && !cut;
      client_count   = client_count + 3'(client_keep[j]);
    end
  end

  always_comb begin
    end_position = '0;
    for (int j = 0; j < 4; j++) begin
      if (last[j]) begin
        end_position = position[j];
      end
    end
  end

  assign gfp_oversize = client_over != '0;
  assign client_total = current.count + 14'(client_count);
  assign area_end     = last != '0;
  assign frame_end    = area_end && end_position == 3'd4 && alive && !gfp_oversize;
  assign runt         = current.pfi ? client_total <= 14'd4 : client_total == '0;
  assign gfp_past     = !type_here && current.count <= REGION_BYTES && client_total > REGION_BYTES;

  // GFP EVENTS
  always_comb begin
    gfp_keep   = client_keep;
    gfp_tail   = '0;
    gfp_close  = 1'b0;
    gfp_kind   = CLOSE_END;
    gfp_drop   = 1'b0;
    gfp_reason = R_HEADER;
    if (type_here) begin
      gfp_keep   = type_client && !(area_end && new_runt) ? client : '0;
      gfp_close  = type_client && area_end && !new_runt;
      gfp_tail   = gfp_close ? client : '0;
      gfp_drop   = type_client ? area_end && new_runt : !type_management;
      gfp_reason = type_client ? R_RUNT : R_HEADER;
    end else if (area_end && end_position < 3'd3) begin
      gfp_drop = 1'b1;
    end else if (gfp_oversize) begin
      gfp_close = 1'b1;
      gfp_kind  = CLOSE_OVERSIZE;
      gfp_tail  = client_keep;
    end else if (frame_end && runt && current.count == '0) begin
      gfp_keep   = '0;
      gfp_drop   = 1'b1;
      gfp_reason = R_RUNT;
    end else if (frame_end) begin
      gfp_close = 1'b1;
      gfp_tail  = client_keep;
      gfp_kind  = runt ? CLOSE_RUNT : CLOSE_END;
    end
  end

  assign gfp_fcs = type_here ? type_pfi : current.pfi;

  // GFP NEXT STATE
  always_comb begin
    gfp_next            = current;
    gfp_next.history    = word_in.data[23:0];
    gfp_next.type_count = position_next;
    gfp_next.count      = type_here ? 14'(new_count) : client_total;
    gfp_next.pfi        = gfp_fcs;
    gfp_next.dropping   = type_here ? !type_client : current.dropping || gfp_oversize;
  end

  assign next = word_in.gfp ? gfp_next : pos_next;

  // PATH STATE BANKS
  for (genvar p = 0; p < PATHS; p++) begin : g_bank
    logic        write;
    logic        bank_clk;
    path_state_t held;

    assign write = (word_in.valid && path_hot[p]) || cfg_restart[p];

    pgd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= STATE_RESET;
      end else if (cfg_restart[p]) begin
        held <= STATE_RESET;
      end else begin
        held <= next;
      end
    end

    assign state[p] = held;

    assign pos_in_frame[p] = state[p].in_frame;
  end

  // STAGE REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_word <= '0;
    end else begin
      hunt_word.valid         <= word_in.valid;
      hunt_word.path          <= word_in.path;
      hunt_word.data          <= word_in.gfp ? word_in.data : value;
      hunt_word.keep          <= reversed(word_in.gfp ? gfp_keep : pos_keep);
      hunt_word.tail          <= reversed(word_in.gfp ? gfp_tail : pos_tail);
      hunt_word.close         <= word_in.gfp ? gfp_close : pos_close;
      hunt_word.kind          <= word_in.gfp ? gfp_kind : pos_kind;
      hunt_word.has_fcs       <= word_in.gfp ? gfp_fcs : 1'b1;
      hunt_word.gfp           <= word_in.gfp;
      hunt_word.drop          <= word_in.gfp ? gfp_drop : pos_drop || middle;
      hunt_word.drop_reason   <= word_in.gfp ? gfp_reason : pos_drop ? pos_reason : middle_abort ? R_ABORT : R_RUNT;
      hunt_word.drop_second   <= !word_in.gfp && pos_drop && middle;
      hunt_word.second_reason <= middle_abort ? R_ABORT : R_RUNT;
      hunt_word.past_region   <= word_in.gfp ? gfp_past : pos_past;
    end
  end

  // INVARIANTS
  // The hunt word resets to an invalid word, so these need no reset condition.
  a_tail_kept : assert property (@(posedge core_clk)
    hunt_word.valid |-> (hunt_word.tail & ~hunt_word.keep) == '0);
  a_tail_closes : assert property (@(posedge core_clk)
    hunt_word.valid && hunt_word.tail != '0 |-> hunt_word.close);
  a_second_after_first : assert property (@(posedge core_clk)
    hunt_word.drop_second |-> hunt_word.drop && !hunt_word.close);

endmodule
