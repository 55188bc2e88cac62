// Register port on reg_clk, the requesting side of the handshake with the ring.
module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,            // reg_rst_n synchronized into reg_clk

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_word_addr,    // byte address bits 11:2
  input  logic [15:0] reg_wdata,        // no register has writable bits above 15
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // RING SIDE
  output logic        request,
  output logic        request_we,
  output logic [9:0]  request_addr,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,      // clk domain
  input  logic [31:0] read_hold,        // clk domain, held while acknowledge is 1
  input  logic        alert             // clk domain
);

  logic acknowledge_sync;
  logic start;
  logic acknowledged;

  // SYNCHRONIZERS
  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_alert_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (alert),
    .q     (reg_irq)
  );

  // HANDSHAKE
  // After a port reset, start does not wait for acknowledge_sync, because the
  // minimum reset length already lets the ring side return to idle.
  assign start        = reg_req & !request & !reg_ack;
  assign acknowledged = request & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // reg_ack stays high until the ring side has dropped its acknowledge, so a
  // request that follows at once can never see the old one.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (acknowledged) begin
      reg_ack <= 1'b1;
    end else if (!reg_req && !acknowledge_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // HELD DATA
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_we    <= reg_we;
      request_addr  <= reg_word_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledged) begin
      reg_rdata <= read_hold;
    end
  end

endmodule
