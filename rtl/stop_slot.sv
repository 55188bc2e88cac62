// Slot decision and ring stage register of the stop.
module stop_slot
  import ring_pkg::*;
#(
  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + PAR_WIDTH
) (
  input  logic                   clk,
  input  logic                   entry_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             stop_id,

  // RING
  input  logic [SLOT_WIDTH-1:0]  ring_in,
  output logic [SLOT_WIDTH-1:0]  ring_out,

  // EJECTION AND ORDER
  input  logic                   eject_allowed,        // on the registered count
  input  logic                   eject_allowed_popped, // if the head is taken this cycle
  input  logic                   popped,
  output logic                   for_this_stop,
  output logic                   eject_kept,
  output logic                   eject_popped,
  output logic                   eject,
  output logic                   bounced,

  // CANDIDATE
  input  logic                   presented,       // a candidate from the skid buffer or a queue
  input  logic                   candidate_paced, // odd cycle and the destination paced
  input  logic                   candidate_held,  // chosen while its destination was held
  input  logic                   insert_port,     // flow-through insert of the transfer at the port
  input  logic                   port_offered,    // a transfer is offered and the slot is usable
  input  logic [2:0]             candidate_dst,
  input  logic [ENTRY_WIDTH-1:0] candidate_data,
  output logic                   insert,
  output logic                   insert_buffered, // insert of a candidate from the skid buffer or a queue
  output logic                   usable,          // the slot on ring_in can take a flit

  // TOKEN FIELDS FROM THE RESERVATION STATE
  input  logic                   token_held_here, // own claimed token in the token register
  input  logic                   out_tok,
  input  logic                   out_own,
  input  logic [2:0]             out_own_id,

  output logic                   ev_inject
);

  // DECISION
  logic reserved_elsewhere;
  logic reserved_here;
  logic free;
  logic out_valid;

  // A flit ejected only because the agent takes the head in this cycle
  // leaves its slot empty: the slot's free test stays on the registered
  // count, so that the insert does not wait for agent_out_ready.
  assign for_this_stop = ring_in[VALID_BIT] & (ring_in[DST_LSB +: 3] == stop_id);
  assign eject_kept    = for_this_stop & eject_allowed;
  assign eject_popped  = for_this_stop & eject_allowed_popped;
  assign eject         = popped ? eject_popped : eject_kept;
  assign bounced       = for_this_stop & ~eject;
  assign free          = ~ring_in[VALID_BIT] | eject_kept;

  // A slot reserved for this stop is usable whatever the claim state: the
  // claim either releases the token or was already given up. The stop's own
  // token leaving its token register makes the reserved slot too. A paced
  // candidate (odd cycle) and a held one may use only their reserved slot,
  // which is in an odd cycle only after the token left a register late.
  assign reserved_elsewhere = ring_in[TOK_BIT] & ring_in[OWN_BIT] & (ring_in[OWN_ID_LSB +: 3] != stop_id);
  assign reserved_here      = (ring_in[TOK_BIT] & ring_in[OWN_BIT] & (ring_in[OWN_ID_LSB +: 3] == stop_id))
                            | token_held_here;

  assign usable          = free & ~reserved_elsewhere;
  assign insert_buffered = presented & usable & (~(candidate_paced | candidate_held) | reserved_here);
  assign insert          = insert_buffered | insert_port;
  assign out_valid = (ring_in[VALID_BIT] & ~eject) | insert;

  // HEADER STAGE
  logic                 valid_q;        // own flop, placed at the east edge
  logic                 tok_q;
  logic                 own_q;
  logic [2:0]           dst_q;
  logic [2:0]           src_q;
  logic [2:0]           own_id_q;
  logic [PAR_WIDTH-1:0] par_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      tok_q     <= 1'b0;
      own_q     <= 1'b0;
      ev_inject <= 1'b0;
    end else begin
      valid_q   <= out_valid;
      tok_q     <= out_tok;
      own_q     <= out_own;
      ev_inject <= insert;
    end
  end

  always_ff @(posedge clk) begin
    dst_q    <= insert ? candidate_dst : ring_in[DST_LSB +: 3];
    src_q    <= insert ? stop_id : ring_in[SRC_LSB +: 3];
    own_id_q <= out_own_id;
    par_q    <= insert ? candidate_data[PAYLOAD_WIDTH +: PAR_WIDTH] : ring_in[PAR_LSB +: PAR_WIDTH];
  end

  // PAYLOAD STAGE
  // Clocked only when a flit leaves the stop. The select and the gate enable
  // are the slot decision, the tile's critical path. The select passes
  // ring_in only for a flit that stays on the ring, so that a flit ejected
  // here does not toggle the multiplexer and the register inputs. A flit
  // ejected on this cycle's pop is loaded under a clear valid bit.
  logic                     payload_clk;
  logic                     passing;
  logic [PAYLOAD_WIDTH-1:0] payload_q;

  assign passing = ring_in[VALID_BIT] & ~eject_kept;

  // The gate opens for every transfer that is offered a usable slot, without
  // waiting for the destination's test, which is too late for its enable.
  // A transfer that does not flow through then loads the register under a
  // clear valid bit.
  clock_gate u_payload_gate (
    .clk       (entry_clk),
    .enable    (passing | insert_buffered | port_offered),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= passing ? ring_in[PAYLOAD_WIDTH-1:0] : candidate_data[PAYLOAD_WIDTH-1:0];
  end

  assign ring_out = {par_q, own_id_q, own_q, tok_q, src_q, dst_q, valid_q, payload_q};

endmodule
