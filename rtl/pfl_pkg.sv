// ===========================================================================
// pfl_pkg.sv : constants and item fields of the linker
// ===========================================================================

package pfl_pkg;

  // event schedule, in event cycles
  localparam int EVENT_INTERVAL  = 128;
  localparam int INPUT_CYCLES    = 64;
  localparam int WINDOW_DELAY    = 6;                          // cluster input to its window array write
  localparam int ISSUE_START     = INPUT_CYCLES + WINDOW_DELAY; // pick of issue pair 0
  localparam int TRACK_LEAD      = 4;                          // track read ahead of its pick
  localparam int ARRIVE          = 13;                         // pick to link result on arr_*
  localparam int CHARGED_ARRIVAL = 14;                         // pick to charged candidate
  localparam int LINK_READ       = 15;                         // pick to port-A read of the link
  localparam int NEUTRAL_DELAY   = 5;                          // port-B read to neutral arrival
  localparam int CLU_FINAL       = 67;                         // cluster counts of the event final
  localparam int FRAME_FIRST     = 97;
  localparam int FRAME_LAST      = 224;

  // sizes
  localparam int BINS            = 16;
  localparam int EDGES           = 15;
  localparam int TRK_SLOTS       = 32;
  localparam int CLU_SLOTS       = 12;
  localparam int WINDOW          = 36;
  localparam int CHARGED_QUEUE   = 24;
  localparam int NEUTRAL_QUEUE   = 24;
  localparam int COUNTERS        = 9;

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
  localparam int CNT_BANK_CONFLICTS     = 7;
  localparam int CNT_SHARED_CLUSTERS    = 8;

  // cluster store write queue, entries per SRAM
  localparam int CLU_QUEUE      = 4;

  // last store write of an event, in event cycles
  localparam int CLU_WRITE_LAST = 70;
  localparam int TRK_WRITE_LAST = 65;

  // track bin in the spare bits of a stored track
  localparam int TRK_BIN_LSB    = 52;

  // memory test
  localparam int MBIST_MACROS   = 14;

  typedef struct packed {
    logic       run;
    logic       req;
    logic       write;
    logic [7:0] addr;
    logic       value;
    logic       board;
    logic       invert;
  } mbist_cmd_t;

  // read data bits that the function uses, and so the compare covers
  localparam logic [63:0] TRK_READ_BITS = 64'h00FF_003F_FFFF_FFFF;
  localparam logic [63:0] CLU_READ_BITS = 64'h0000_003F_FFFF_FFFF;

  // register defaults
  localparam logic [31:0] BLOCK_ID         = 32'h5046_4C31;
  localparam logic [10:0] WIN_ETA_RESET    = 11'd48;
  localparam logic [10:0] WIN_PHI_RESET    = 11'd48;
  localparam logic [23:0] DR2_MAX_RESET    = 24'd4608;
  localparam logic [3:0]  QUAL_MIN_RESET   = 4'd1;
  localparam logic [15:0] NEU_ET_MIN_RESET = 16'd8;

  // ---------------------------------------------------------------------------
  // Accumulators, neutral pass and formatter
  // ---------------------------------------------------------------------------

  localparam int ACC_WRITE     = 3;                             // port-A read to port-B write of an update
  localparam int NEUTRAL_FIRST = ISSUE_START + LINK_READ + 64;  // port-A read of neutral pair 0
  localparam int READ_LEAD     = 5;                             // cluster reader start ahead of NEUTRAL_FIRST
  localparam int CLUSTER_FIFO  = 16;                            // cluster items read ahead

endpackage
