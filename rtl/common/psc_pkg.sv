// Itapua-PSC shared constants

package psc_pkg;

  // sizing
  localparam int SEQUENCER_DEPTH = 24;
  localparam int SLOT_BITS = $clog2(SEQUENCER_DEPTH);

  // ports and cells
  localparam int PORTS = 8;
  localparam int PORT_BITS = 3;
  localparam int CELLS = 256;
  localparam int CELL_BITS = 8;
  localparam int BEAT_BYTES = 16;
  localparam int BEAT_BITS = 128;
  localparam int USER_BITS = 6;

  // arrival tick
  localparam int TICK_BITS = 12;
  localparam int AGE_LIMIT = 1024;

  // descriptor fields
  localparam int LENGTH_BITS = 14;
  localparam int CLASS_BITS = 3;
  localparam int DESCRIPTOR_BITS = 40;

  // read path between the slices and the switch core
  localparam int LANES = 2;
  localparam int FRAME_TAG_BITS = 2;
  localparam int REPORT_BITS = 5;
  localparam int OUTPUT_FIFO_DEPTH = 8;
  localparam int OUTPUT_CREDITS = OUTPUT_FIFO_DEPTH + 1;
  localparam int LINK_ENTRY_BITS = 16;
  localparam int HOLD_SLOTS = 8;

  typedef struct packed {
    logic [CELL_BITS-1:0] head;
    logic [PORT_BITS-1:0] source;
    logic [LENGTH_BITS-1:0] length;
    logic [CLASS_BITS-1:0] class_id;
    logic [TICK_BITS-1:0] tick;
  } descriptor_t;

endpackage
