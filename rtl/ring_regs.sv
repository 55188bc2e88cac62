// Register file of the ring and the ring side of the register port handshake.
module ring_regs
  import ring_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,  // reg_rst_n synchronized into clk
  input  logic             scan_en,

  // REQUEST FROM REG_PORT
  input  logic             request,          // reg_clk domain
  input  logic             request_we,       // held while request is 1
  input  logic [9:0]       request_addr,     // word address, byte address bits 11:2
  input  logic [15:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_hold,        // held while acknowledge is 1

  // RING MASTER
  output logic             token_drop,
  input  logic             drop_done,
  input  logic [31:0]      regen_count,

  // STARVATION
  input  logic [STOPS-1:0] starve_flags,
  output logic [STOPS-1:0] flag_clear,
  output logic [15:0]      starve_threshold,
  output logic             irq_enable,

  // COUNTERS AND TILES
  input  logic [31:0]      counter_value,
  output logic [STOPS-1:0] parity_inject
);

  // WORD ADDRESSES
  localparam logic [9:0] CTRL_ADDR             = 10'h000;
  localparam logic [9:0] STARVE_FLAGS_ADDR     = 10'h001;
  localparam logic [9:0] STARVE_THRESHOLD_ADDR = 10'h002;
  localparam logic [9:0] REGEN_COUNT_ADDR      = 10'h003;
  localparam logic [9:0] PARITY_INJECT_ADDR    = 10'h004;
  localparam logic [3:0] COUNTER_PAGE          = 4'h1;    // byte addresses 0x100 to 0x1FC

  logic        request_sync;
  logic        perform;
  logic        write;
  logic [31:0] read_data;

  // HANDSHAKE
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // An access waits while the ring is in reset and is then performed on the
  // reset values. The port reset term stops a second access while that reset
  // clears acknowledge under a request that is still high.
  assign perform = request_sync & !acknowledge & rst_n & handshake_rst_n;
  assign write   = perform & request_we;

  // Acknowledge and read data follow the handshake alone, so a ring reset
  // never cuts an acknowledged transfer short.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // READ DATA HOLD
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (perform),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_data;
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_drop <= 1'b0;
    end else if (write && request_addr == CTRL_ADDR) begin
      token_drop <= request_wdata[0];
    end else if (drop_done) begin
      token_drop <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (write && request_addr == CTRL_ADDR) begin
      irq_enable <= request_wdata[8];
    end
  end

  // STARVE_FLAGS
  assign flag_clear = (write && request_addr == STARVE_FLAGS_ADDR) ? request_wdata[STOPS-1:0] : '0;

  // STARVE_THRESHOLD
  logic threshold_write;
  logic threshold_clk;

  assign threshold_write = write && request_addr == STARVE_THRESHOLD_ADDR;

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_write | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      starve_threshold <= 16'h0400;
    end else begin
      starve_threshold <= request_wdata[15:0];
    end
  end

  // PARITY_INJECT
  // A one-cycle pulse to the stops. It needs no reset because no write is
  // performed during a ring reset, and it is not decoded for reads because
  // it is clear again before another access can be performed.
  always_ff @(posedge clk) begin
    parity_inject <= (write && request_addr == PARITY_INJECT_ADDR) ? request_wdata[STOPS-1:0] : '0;
  end

  // READ MUX
  always_comb begin
    case (request_addr)
      CTRL_ADDR:             read_data = {23'd0, irq_enable, 7'd0, token_drop};
      STARVE_FLAGS_ADDR:     read_data = {{(32 - STOPS){1'b0}}, starve_flags};
      STARVE_THRESHOLD_ADDR: read_data = {16'd0, starve_threshold};
      REGEN_COUNT_ADDR:      read_data = regen_count;
      default:               read_data = (request_addr[9:6] == COUNTER_PAGE) ? counter_value : '0;
    endcase
  end

endmodule
