// ===========================================================================
// pfl_pkg.sv : constants and item fields of the linker
// ===========================================================================

package pfl_pkg;

  // event schedule, in event cycles
  localparam int EVENT_INTERVAL = 128;
  localparam int INPUT_CYCLES   = 64;
  localparam int LOAD_START     = 72;
  localparam int ISSUE_START    = 78;
  localparam int LANE_ARRIVAL   = 18;
  localparam int NEUTRAL_DELAY  = 4;
  localparam int FRAME_FIRST    = 97;
  localparam int FRAME_LAST     = 224;

  // sizes
  localparam int BINS           = 16;
  localparam int EDGES          = 15;
  localparam int TRK_SLOTS      = 32;
  localparam int CLU_SLOTS      = 12;
  localparam int WINDOW         = 36;
  localparam int LINK_QUEUE     = 16;
  localparam int RETIRE_QUEUE   = 4;
  localparam int OUT_FIFO       = 64;
  localparam int COUNTERS       = 9;

  // match lane pipeline, entry to result
  localparam int LANE_LATENCY   = 10;

  // item fields
  localparam int PT_LSB         = 0;
  localparam int ETA_LSB        = 16;
  localparam int PHI_LSB        = 27;
  localparam int Z0_LSB         = 38;
  localparam int QUAL_LSB       = 48;
  localparam int EM_LSB         = 38;
  localparam int FLAGS_LSB      = 54;
  localparam int TYPE_LSB       = 38;
  localparam int LINK_LSB       = 41;

  // candidate types
  localparam logic [2:0] TYPE_LINKED   = 3'd1;
  localparam logic [2:0] TYPE_UNLINKED = 3'd2;
  localparam logic [2:0] TYPE_NEUTRAL  = 3'd3;

  // status counter numbers
  localparam int CNT_EVENTS             = 0;
  localparam int CNT_START_IGNORED      = 1;
  localparam int CNT_STRAY_ITEMS        = 2;
  localparam int CNT_TRK_BIN_OVERFLOW   = 3;
  localparam int CNT_CLU_BIN_OVERFLOW   = 4;
  localparam int CNT_LINKS_DROPPED      = 5;
  localparam int CNT_NEUTRALS_DROPPED   = 6;
  localparam int CNT_CANDIDATES_DROPPED = 7;
  localparam int CNT_SHARED_CLUSTERS    = 8;

endpackage
