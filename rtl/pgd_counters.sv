// Frame and byte counters of every output path, kept in two SRAMs.
module pgd_counters
  import pgd_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PACKET OUTPUT
  input  logic         pkt_valid,
  input  logic         pkt_ready,
  input  logic [4:0]   pkt_path,
  input  logic         pkt_eop,
  input  logic [4:0]   pkt_bytes,
  input  logic         pkt_error,

  // MERGE
  input  logic         eop_taken,
  output logic         events_full,

  // REGISTER READ
  input  logic         read_request,                  // one-cycle pulse
  input  logic [7:0]   read_addr,                     // {2'b00, path, errored}
  input  logic         read_bytes,                    // byte counter, else frame counter
  output logic         read_valid,
  output logic [31:0]  read_data
);

  localparam int OUT_PATHS = SLICES * 8;
  localparam int QUEUE     = 4;
  localparam int COUNTERS  = OUT_PATHS * 2;

  // BEAT CAPTURE
  // pkt_ready may only feed flops, so the taken beat is registered first.
  logic         beat_valid;
  logic [4:0]   beat_path;
  logic         beat_eop;
  logic [4:0]   beat_bytes;
  logic         beat_error;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_path  <= '0;
      beat_eop   <= 1'b0;
      beat_bytes <= '0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= pkt_valid && pkt_ready;
      beat_path  <= pkt_path;
      beat_eop   <= pkt_eop;
      beat_bytes <= pkt_bytes;
      beat_error <= pkt_error;
    end
  end

  // FRAME LENGTHS
  // The path's length so far is picked when the beat is captured, so the add
  // starts from a flop. A beat right behind one of its own path takes the
  // length that beat is writing.
  logic [LEN_W-1:0]                length [OUT_PATHS];
  logic [LEN_W-1:0]                prior;
  logic [LEN_W-1:0]                total;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior <= '0;
    end else if (beat_valid && (beat_path == pkt_path)) begin
      prior <= beat_eop ? '0 : total;
    end else begin
      prior <= length[pkt_path];
    end
  end

  assign total = prior + LEN_W'(beat_bytes);

  for (genvar n = 0; n < OUT_PATHS; n++) begin : g_length
    logic length_clk;

    pgd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (beat_valid && (beat_path == 5'(n))),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    logic [LEN_W-1:0] stored;

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (beat_eop) begin
        stored <= '0;
      end else begin
        stored <= total;
      end
    end

    assign length[n] = stored;
  end

  // EVENT QUEUE
  typedef struct packed {
    logic [4:0]       path;
    logic             error;
    logic [LEN_W-1:0] bytes;
  } event_t;

  event_t             queue [QUEUE];
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [2:0]         queue_count;
  logic               push;
  logic               issue_event;

  assign push = beat_valid && beat_eop;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (issue_event) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(push) - 3'(issue_event);
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else if (push && (queue_tail == 2'(i))) begin
        queue[i] <= '{path: beat_path, error: beat_error, bytes: total};
      end
    end
  end

  // An EOP beat is outstanding from the merge's take until its event leaves the
  // queue. Holding the merge at four outstanding keeps the queue from overflowing
  // even when every outstanding event has reached it.
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  assign outstanding_next = outstanding + 3'(eop_taken) - 3'(issue_event);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      events_full <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      events_full <= (outstanding_next == 3'(QUEUE));
    end
  end

  // PORT A ISSUE
  // A register read takes the slot ahead of a queued event.
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_frames;
  logic [31:0] write_bytes;
  logic        issue;
  logic [7:0]  issue_addr;
  logic        ram_read;
  event_t      head_event;

  assign head_event  = queue[queue_head];
  assign issue_event = !read_request && (queue_count != '0);
  assign issue       = read_request || issue_event;
  assign issue_addr  = read_request ? read_addr : {2'b00, head_event.path, head_event.error};

  // Port A never reads the address that port B writes at the same edge. The
  // value then comes from the write history below.
  assign ram_read = issue && !(write_valid && (write_addr == issue_addr));

  // VALID FLAGS
  // The RAMs are not cleared after a core reset. A counter whose flag is
  // clear reads zero, and its first write sets the flag. The flag is sampled
  // with the RAM read, so it covers exactly the writes that the read sees,
  // and the later ones are forwarded below.
  logic [COUNTERS-1:0] written;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (write_valid) begin
      written[write_addr[5:0]] <= 1'b1;
    end
  end

  // READ STAGE
  logic             read_stage;
  logic             read_stage_event;
  logic [7:0]       read_stage_addr;
  logic [LEN_W-1:0] read_stage_length;
  logic             read_stage_bytes;
  logic             read_stage_written;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage         <= 1'b0;
      read_stage_event   <= 1'b0;
      read_stage_addr    <= '0;
      read_stage_length  <= '0;
      read_stage_bytes   <= 1'b0;
      read_stage_written <= 1'b0;
    end else begin
      read_stage         <= issue;
      read_stage_event   <= issue_event;
      read_stage_addr    <= issue_addr;
      read_stage_length  <= head_event.bytes;
      read_stage_bytes   <= read_bytes;
      read_stage_written <= written[issue_addr[5:0]];
    end
  end

  // RAMS
  logic [31:0] frames_dout;
  logic [31:0] bytes_dout;

  pgd_sram_256x32 u_frames_ram (
    .clk     (core_clk),
    .rd_en   (ram_read),
    .rd_addr (issue_addr),
    .rd_data (frames_dout),
    .wr_en   (write_valid),
    .wr_addr (write_addr),
    .wr_data (write_frames)
  );

  pgd_sram_256x32 u_bytes_ram (
    .clk     (core_clk),
    .rd_en   (ram_read),
    .rd_addr (issue_addr),
    .rd_data (bytes_dout),
    .wr_en   (write_valid),
    .wr_addr (write_addr),
    .wr_data (write_bytes)
  );

  // ADD STAGE
  // DOUT goes straight into flops, since the RAM's clock to DOUT leaves little
  // of the cycle.
  logic             hit_pending;
  logic             hit_older;
  logic             hit_oldest;
  logic             add_stage;
  logic             add_stage_event;
  logic [7:0]       add_stage_addr;
  logic [LEN_W-1:0] add_stage_length;
  logic             add_stage_bytes;
  logic             add_stage_written;
  logic [31:0]      frames_read;
  logic [31:0]      bytes_read;

  // WRITES THE ADD STAGE MUST SEE
  // A read at edge i misses the writes at edges i, i+1 and i+2. In the add
  // stage these are the two history entries and the pending write. Their
  // addresses are compared here, a cycle ahead, to keep the compare out of the add.
  logic        older_valid;
  logic [7:0]  older_addr;
  logic [31:0] older_frames;
  logic [31:0] older_bytes;
  logic [31:0] oldest_frames;
  logic [31:0] oldest_bytes;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_stage         <= 1'b0;
      add_stage_event   <= 1'b0;
      add_stage_addr    <= '0;
      add_stage_length  <= '0;
      add_stage_bytes   <= 1'b0;
      add_stage_written <= 1'b0;
      frames_read       <= '0;
      bytes_read        <= '0;
      hit_pending       <= 1'b0;
      hit_older         <= 1'b0;
      hit_oldest        <= 1'b0;
    end else begin
      hit_pending       <= add_stage_event && (add_stage_addr == read_stage_addr);
      hit_older         <= write_valid && (write_addr == read_stage_addr);
      hit_oldest        <= older_valid && (older_addr == read_stage_addr);
      add_stage         <= read_stage;
      add_stage_event   <= read_stage_event;
      add_stage_addr    <= read_stage_addr;
      add_stage_length  <= read_stage_length;
      add_stage_bytes   <= read_stage_bytes;
      add_stage_written <= read_stage_written;
      frames_read       <= frames_dout;
      bytes_read        <= bytes_dout;
    end
  end

  // WRITE HISTORY
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_valid   <= 1'b0;
      older_addr    <= '0;
      older_frames  <= '0;
      older_bytes   <= '0;
      oldest_frames <= '0;
      oldest_bytes  <= '0;
    end else begin
      older_valid   <= write_valid;
      older_addr    <= write_addr;
      older_frames  <= write_frames;
      older_bytes   <= write_bytes;
      oldest_frames <= older_frames;
      oldest_bytes  <= older_bytes;
    end
  end

  // FORWARDING
  logic [31:0] frames_now;
  logic [31:0] bytes_now;

  always_comb begin
    frames_now = '0;
    bytes_now  = '0;
    if (add_stage_written) begin
      frames_now = frames_read;
      bytes_now  = bytes_read;
    end
    if (hit_oldest) begin
      frames_now = oldest_frames;
      bytes_now  = oldest_bytes;
    end
    if (hit_older) begin
      frames_now = older_frames;
      bytes_now  = older_bytes;
    end
    if (hit_pending) begin
      frames_now = write_frames;
      bytes_now  = write_bytes;
    end
  end

  assign read_valid = add_stage && !add_stage_event;
  assign read_data  = add_stage_bytes ? bytes_now : frames_now;

  // WRITE STAGE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_addr   <= '0;
      write_frames <= '0;
      write_bytes  <= '0;
    end else begin
      write_valid <= add_stage_event;
      if (add_stage_event) begin
        write_addr   <= add_stage_addr;
        write_frames <= frames_now + 32'd1;
        write_bytes  <= bytes_now + 32'(add_stage_length);
      end
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) !(push && !issue_event && (queue_count == 3'(QUEUE))))
    else $error("counter event queue overflow");
  assert property (@(posedge core_clk) !(issue && (issue_addr[7:6] != 2'b00)))
    else $error("counter address beyond the valid flags");
  assert property (@(posedge core_clk) !(beat_valid && (total < LEN_W'(beat_bytes))))
    else $error("frame longer than the length accumulator");

endmodule
