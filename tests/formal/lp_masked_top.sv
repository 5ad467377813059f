// Masked views of the top's gated stage registers, compared as extra points in the proofs of release 2.1.
bind pgd_counters lp_masked #(.BITS(26)) u_masked_beat (
  .valid (beat_valid),
  .value ({beat_path, beat_eop, beat_bytes, beat_error, prior})
);
bind pgd_counters lp_masked #(.BITS(24)) u_masked_read (
  .valid (read_stage),
  .value ({read_stage_addr, read_stage_length, read_stage_bytes, read_stage_written})
);
bind pgd_counters lp_masked #(.BITS(88)) u_masked_add (
  .valid (add_stage),
  .value ({add_stage_addr, add_stage_length, add_stage_bytes, add_stage_written, frames_read, bytes_read})
);
bind pgd_counters lp_masked #(.BITS(72)) u_masked_older (.valid(older_valid), .value({older_addr, older_frames, older_bytes}));
bind pgd_counters lp_masked #(.BITS(64)) u_masked_oldest (.valid(add_stage && hit_oldest), .value({oldest_frames, oldest_bytes}));
