// Core side of the register handshake: core registers, slice windows and counter reads.
module pgd_core_regs
  import pgd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // HANDSHAKE WITH THE FABRIC
  // The fabric holds address, write flag and data stable while request is up,
  // and this side holds response stable while acknowledge is up.
  input  logic                    request,
  input  logic [15:2]             request_addr,
  input  logic                    request_write,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             response,

  // COUNTERS
  output logic                    counter_read,
  output logic [7:0]              counter_addr,
  output logic                    counter_bytes,
  input  logic                    counter_valid,
  input  logic [31:0]             counter_data,

  // SLICE REGISTER PORTS
  output logic [SLICES-1:0]       slice_valid,
  output logic                    slice_write,
  output logic [7:0]              slice_addr,
  output logic [15:0]             slice_wdata,
  input  logic [SLICES-1:0][15:0] slice_rdata
);

  localparam logic [15:2] ADDR_SCRATCH = 14'h0040;  // 0x0100
  localparam logic [15:2] ADDR_STATUS  = 14'h0041;  // 0x0104

  // REQUEST SYNCHRONIZER
  logic request_seen;

  pgd_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // DECODE
  logic                       start;
  logic                       hit_scratch;
  logic                       hit_status;
  logic                       hit_slice;
  logic                       hit_counter;
  logic [$clog2(SLICES)-1:0]  slice_number;

  assign hit_scratch  = (request_addr == ADDR_SCRATCH);
  assign hit_status   = (request_addr == ADDR_STATUS);
  assign hit_slice    = (request_addr[15:12] == 4'h1);
  assign hit_counter  = (request_addr[15:9] == 7'h10);
  assign slice_number = request_addr[11:10];

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    SLICE,
    COUNTER,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic [$clog2(SLICES)-1:0] slice_selected;

  assign start = (state == IDLE) && request_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      wait_count     <= '0;
      slice_selected <= '0;
      acknowledge    <= 1'b0;
      slice_valid    <= '0;
      counter_read   <= 1'b0;
    end else begin
      slice_valid  <= '0;
      counter_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (hit_slice) begin
              state                     <= SLICE;
              wait_count                <= 2'd2;
              slice_selected            <= slice_number;
              slice_valid[slice_number] <= 1'b1;
            end else if (hit_counter && !request_write) begin
              state        <= COUNTER;
              counter_read <= 1'b1;
            end else begin
              state       <= DONE;
              acknowledge <= 1'b1;
            end
          end
        end
        SLICE: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 2'd0) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        COUNTER: begin
          if (counter_valid) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // SLICE AND COUNTER REQUESTS
  logic slice_clk;

  pgd_clock_gate u_slice_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_write   <= 1'b0;
      slice_addr    <= '0;
      slice_wdata   <= '0;
      counter_addr  <= '0;
      counter_bytes <= 1'b0;
    end else begin
      slice_write   <= request_write;
      slice_addr    <= request_addr[9:2];
      slice_wdata   <= request_wdata[15:0];
      counter_addr  <= {2'b00, request_addr[8:4], request_addr[2]};
      counter_bytes <= request_addr[3];
    end
  end

  // CORE SCRATCH
  logic [31:0] scratch;
  logic        scratch_clk;

  pgd_clock_gate u_scratch_gate (
    .clk         (core_clk),
    .enable      (start && hit_scratch && request_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= request_wdata;
    end
  end

  // RESPONSE
  logic        response_load;
  logic [31:0] response_next;
  logic        response_clk;

  always_comb begin
    response_load = 1'b0;
    response_next = '0;
    if (start && !hit_slice && !(hit_counter && !request_write)) begin
      response_load = 1'b1;
      if (hit_scratch) begin
        response_next = scratch;
      end else if (hit_status) begin
        response_next = 32'd1;                        // counters ready
      end
    end
    if ((state == SLICE) && (wait_count == 2'd0)) begin
      response_load = 1'b1;
      response_next = {16'd0, slice_rdata[slice_selected]};
    end
    if ((state == COUNTER) && counter_valid) begin
      response_load = 1'b1;
      response_next = counter_data;
    end
  end

  pgd_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Not reset: the fabric may still take a response that was acknowledged just
  // before a core reset.
  always_ff @(posedge response_clk) begin
    response <= response_next;
  end

endmodule
