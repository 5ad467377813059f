// Masked views of the stage registers that release 2.1 gates, compared as extra points in its proofs.
module lp_masked #(
  parameter int BITS = 1
) (
  input logic            valid,
  input logic [BITS-1:0] value
);

  // A stage register of release 2.1 holds its last word where release 1.2's takes whatever comes,
  // so the two copies agree on it only while its valid bit is set. Compared through this view,
  // the agreement becomes an equivalence that the induction can use.
  (* keep *) logic [BITS-1:0] masked;

  assign masked = valid ? value : '0;

endmodule

// SLICE
bind pgd_lane_in lp_masked #(.BITS(35)) u_masked (.valid(valid_q), .value({path_q, data_q}));
bind pgd_delineate lp_masked #(.BITS($bits(word_out))) u_masked (.valid(word_out.valid), .value(word_out));
bind pgd_descramble lp_masked #(.BITS($bits(word_out))) u_masked (.valid(word_out.valid), .value(word_out));
bind pgd_hunt lp_masked #(.BITS($bits(hunt_word))) u_masked (.valid(hunt_word.valid), .value(hunt_word));
bind pgd_compact lp_masked #(.BITS(44)) u_masked (
  .valid (out_valid),
  .value ({out_path, out_data, out_count, out_tail, out_kind, out_has_fcs, out_gfp})
);
bind pgd_gather lp_masked #(.BITS(76)) u_masked (
  .valid (out_valid),
  .value ({out_path, out_window, out_stripe, out_fill, out_kind, out_has_fcs, out_fcs_ok})
);
bind pgd_fbm lp_masked #(.BITS(41)) u_masked_write0 (.valid(ram_write[0]), .value({ram_write_addr[0], ram_write_data[0]}));
bind pgd_fbm lp_masked #(.BITS(41)) u_masked_write1 (.valid(ram_write[1]), .value({ram_write_addr[1], ram_write_data[1]}));
bind pgd_fbm lp_masked #(.BITS(41)) u_masked_write2 (.valid(ram_write[2]), .value({ram_write_addr[2], ram_write_data[2]}));
bind pgd_fbm lp_masked #(.BITS(41)) u_masked_write3 (.valid(ram_write[3]), .value({ram_write_addr[3], ram_write_data[3]}));
bind pgd_line_read lp_masked #(.BITS(128)) u_masked (.valid(1'b1), .value(capture_data));
bind pgd_slice_regs lp_masked #(.BITS(6)) u_masked_event0 (.valid(event_valid[0]), .value({event_path[0], event_reason[0]}));
bind pgd_slice_regs lp_masked #(.BITS(6)) u_masked_event1 (.valid(event_valid[1]), .value({event_path[1], event_reason[1]}));
bind pgd_slice_regs lp_masked #(.BITS(6)) u_masked_event2 (.valid(event_valid[2]), .value({event_path[2], event_reason[2]}));
bind pgd_slice_regs lp_masked #(.BITS(6)) u_masked_event3 (.valid(event_valid[3]), .value({event_path[3], event_reason[3]}));
