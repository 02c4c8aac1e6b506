// ============================================================================
// igu_pkg.sv : shared sizes of Mullet-IGU
// ============================================================================
package igu_pkg;

  // Unit
  localparam int NUM_SLICES     = 8;
  localparam int NUM_BANKS      = 8;
  localparam int ADDR_W         = 40;
  localparam int SLOT_W         = 8;
  localparam int TAG_W          = 11;
  localparam int DATA_W         = 64;
  localparam int BEAT_W         = 256;

  // Slice
  localparam int WINDOW_DEPTH   = 48;
  localparam int REORDER_SLOTS  = 256;
  localparam int QUEUE_INDICES  = 256;
  localparam int FETCH_MAX_OUT  = 16;
  localparam int STAGING_BEATS  = 2;
  localparam int DRAIN_SKID     = 3;

  // Slice links
  localparam int FETCH_CREDITS  = 2;
  localparam int BEAT_CREDITS   = 2;

  // Top
  localparam int REQ_FIFO_DEPTH = 8;
  localparam int ENTRY_COUNT_W  = 6;

endpackage
