// AHB-Lite slave on hclk: fabric registers and the fabric side of the core register handshake.
module pgd_ahb_slave
  import pgd_pkg::*;
(
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          scan_en,

  // AHB-LITE
  input  logic          hsel,
  input  logic [15:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  // CORE RESET, ASYNCHRONOUS
  input  logic          core_rst_n,

  // HANDSHAKE WITH THE CORE
  output logic          request,
  output logic [15:2]   request_addr,
  output logic          request_write,
  output logic [31:0]   request_wdata,
  input  logic          acknowledge,
  input  logic [31:0]   response
);

  localparam logic [31:0] ID_VALUE     = 32'h5047_0100;
  localparam logic [7:2]  ADDR_ID      = 6'h00;
  localparam logic [7:2]  ADDR_STATUS  = 6'h01;
  localparam logic [7:2]  ADDR_SCRATCH = 6'h02;

  // SYNCHRONIZERS
  logic core_in_reset;
  logic acknowledged;

  pgd_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (!core_rst_n),
    .q     (core_in_reset)
  );

  pgd_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledged)
  );

  // SETTLING AFTER RESET
  // The core may still finish an access that it caught before a fabric reset.
  // No new request is raised for 16 cycles after reset, longer than the core
  // takes to see a request and acknowledge it, so a late acknowledge is seen
  // here and waited out.
  logic [3:0] settle;
  logic       settled;

  assign settled = (settle == 4'hF);

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  // ADDRESS PHASE
  logic transfer;
  logic bad_form;
  logic fabric_space;
  logic fabric_read;
  logic [31:0] fabric_value;
  logic [31:0] status_value;

  assign transfer     = hsel && htrans[1] && hready;
  assign bad_form     = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
  assign fabric_space = (haddr[15:8] == 8'h00);
  assign fabric_read  = transfer && !bad_form && fabric_space && !hwrite;
  assign status_value = {24'd0, 4'(PATHS), 2'b00, !core_in_reset, core_in_reset};

  // A read of SCRATCH right behind a write to it takes the data of that write.
  logic        scratch_write;
  logic [31:0] scratch;

  always_comb begin
    fabric_value = '0;
    case (haddr[7:2])
      ADDR_ID:      fabric_value = ID_VALUE;
      ADDR_STATUS:  fabric_value = status_value;
      ADDR_SCRATCH: fabric_value = scratch_write ? hwdata : scratch;
      default:      fabric_value = '0;
    endcase
  end

  // RESPONSE STATE
  typedef enum logic [2:0] {
    READY,
    ERROR_LAST,
    CORE_START,
    CORE_WAIT
  } state_t;

  state_t      state;
  logic [15:2] core_addr;
  logic        core_write;
  logic        raise;
  logic        error_now;
  logic        finish;

  // A request is raised only when the previous handshake has fully returned to zero.
  assign raise     = (state == CORE_START) && !core_in_reset && settled && !acknowledged;
  assign finish    = (state == CORE_WAIT) && acknowledged;
  assign error_now = (state == READY && transfer && (bad_form || (!fabric_space && core_in_reset)))
                  || ((state == CORE_START || state == CORE_WAIT) && !finish && core_in_reset);

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= READY;
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      core_addr     <= '0;
      core_write    <= 1'b0;
      request       <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= 1'b0;
      if (error_now) begin
        state     <= ERROR_LAST;
        hreadyout <= 1'b0;
        hresp     <= 1'b1;
        request   <= 1'b0;
      end else begin
        case (state)
          READY: begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            if (transfer && fabric_space) begin
              scratch_write <= hwrite && (haddr[7:2] == ADDR_SCRATCH);
            end else if (transfer) begin
              state      <= CORE_START;
              hreadyout  <= 1'b0;
              core_addr  <= haddr[15:2];
              core_write <= hwrite;
            end
          end
          ERROR_LAST: begin
            state     <= READY;
            hreadyout <= 1'b1;
            hresp     <= 1'b1;
          end
          CORE_START: begin
            if (raise) begin
              state   <= CORE_WAIT;
              request <= 1'b1;
            end
          end
          default: begin
            if (finish) begin
              state     <= READY;
              hreadyout <= 1'b1;
              request   <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // READ DATA
  // Kept apart from the state above so that the path from the address pins
  // holds only the fabric decode. It is zero on writes and errors.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if ((state == READY) && fabric_read) begin
      hrdata <= fabric_value;
    end else if (finish && !core_write) begin
      hrdata <= response;
    end else begin
      hrdata <= '0;
    end
  end

  // FABRIC SCRATCH
  logic scratch_clk;

  pgd_clock_gate u_scratch_gate (
    .clk         (hclk),
    .enable      (scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= hwdata;
    end
  end

  // HELD REQUEST
  // Not reset: the core may still be reading them when a fabric reset arrives.
  logic hold_clk;

  pgd_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_addr  <= core_addr;
    request_write <= core_write;
    request_wdata <= hwdata;
  end

endmodule
