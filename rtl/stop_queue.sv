// Injection queue of one destination, each entry behind its own clock gate.
module stop_queue
  import ring_pkg::*;
#(
  parameter int DEPTH = 2,
  localparam int ENTRY_WIDTH = PAYLOAD_WIDTH + PAR_WIDTH
) (
  input  logic                   clk,
  input  logic                   entry_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WRITE
  input  logic                   wanted,          // a flit in the skid buffer or at the port is for this queue
  input  logic                   write_request,   // the skid head is written here next cycle
  input  logic                   bypassed,        // this cycle's write left through the bypass
  input  logic [ENTRY_WIDTH-1:0] write_data,
  output logic                   write_pending,

  // READ
  input  logic                   selected,        // registered grant, the queue may pop this cycle
  input  logic                   popped,
  output logic [ENTRY_WIDTH-1:0] head_data,

  // OCCUPANCY
  // Counted at the end of this cycle as if nothing pops and nothing is bypassed.
  output logic                   occupied_any,
  output logic                   occupied_two,
  output logic                   occupied_all
);

  // POINTERS AND FLAGS
  logic [DEPTH-1:0] full;
  logic [DEPTH-1:0] write_entry;     // registered write enable of each entry
  logic [DEPTH-1:0] write_pointer;   // one-hot
  logic [DEPTH-1:0] read_pointer;    // one-hot
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] full_next;
  logic [DEPTH-1:0] write_pointer_next;
  logic [DEPTH-1:0] read_pointer_next;
  logic             written;

  assign write_pending = |write_entry;
  assign written       = write_pending & ~bypassed;
  assign occupied      = full | write_entry;
  assign full_next     = (full & ~({DEPTH{popped}} & read_pointer)) | (write_entry & {DEPTH{~bypassed}});

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      write_pointer_next[entry] = written ? write_pointer[(entry + DEPTH - 1) % DEPTH] : write_pointer[entry];
      read_pointer_next[entry]  = popped ? read_pointer[(entry + DEPTH - 1) % DEPTH] : read_pointer[entry];
    end
  end

  // The pointers and flags change only on a write request, a pending write
  // or a pop, and the gate's enable covers all three and reset. popped is
  // replaced by the registered grant, so that the enable does not wait for
  // the slot decision.
  logic control_clk;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (wanted | write_pending | selected | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      full          <= '0;
      write_entry   <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
    end else begin
      full          <= full_next;
      write_entry   <= write_pointer_next & {DEPTH{write_request}};
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
    end
  end

  always_comb begin
    occupied_any = 1'b0;
    occupied_two = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupied_two = occupied_two | (occupied_any & occupied[entry]);
      occupied_any = occupied_any | occupied[entry];
    end
  end

  assign occupied_all = &occupied;

  // ENTRIES
  // The write bus stays at zero unless this queue has a write pending, so a
  // write elsewhere does not toggle the inputs of these entries. The test
  // leaves out the bypass, which comes from the slot decision and would
  // reach 260 gates in each of the seven queues late in the cycle; a flit
  // that leaves through the bypass toggles the inputs but clocks no entry.
  logic [ENTRY_WIDTH-1:0] isolated_data;
  logic [ENTRY_WIDTH-1:0] entry_data [DEPTH];

  assign isolated_data = write_data & {ENTRY_WIDTH{write_pending}};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                   gated_clk;
    logic [ENTRY_WIDTH-1:0] stored_data;

    clock_gate u_gate (
      .clk       (entry_clk),
      .enable    (write_entry[entry] & ~bypassed),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= isolated_data;
    end

    assign entry_data[entry] = stored_data;
  end

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (entry_data[entry] & {ENTRY_WIDTH{read_pointer[entry]}});
    end
  end

endmodule
