// Slot format and ring constants of the Altair-RS ring.
package ring_pkg;

  // SLOT FIELDS
  localparam int SLOT_WIDTH    = 272;
  localparam int PAYLOAD_WIDTH = 256;
  localparam int VALID_BIT     = 256;
  localparam int DST_LSB       = 257;
  localparam int SRC_LSB       = 260;
  localparam int TOK_BIT       = 263;
  localparam int OWN_BIT       = 264;
  localparam int OWN_ID_LSB    = 265;
  localparam int PAR_LSB       = 268;
  localparam int PAR_WIDTH     = 4;

  // RING
  localparam int STOPS      = 8;
  localparam int LAP_CYCLES = 16;

endpackage
