// Bidarka-TLK shared parameters and types
package tlk_pkg;

  // size
  localparam int SECTORS = 64;
  localparam int QSECT = SECTORS / 4;
  localparam int STORE = QSECT + 16;
  localparam int LW = $clog2(STORE);
  localparam int WS = $clog2(QSECT);
  localparam int BINW = 8 - WS;

  // segment stream
  localparam int SUPERLAYERS = 5;
  localparam int SLOTS = 4;
  localparam int SEGW = 20;
  localparam int SEED_SL = 2;
  localparam int OUTER = 4;
  localparam int CANDS = OUTER * SLOTS;
  localparam int CONFIG_SECTOR = 255;

  // timing and depth
  localparam int TAGW = 6;
  localparam int ARRW = 9;
  localparam int TIMEW = 14;
  localparam int QDEPTH = 8;
  localparam int HIST = 27;
  localparam int LINK_EARLY = 16;
  localparam int LINK_LATE = 3;
  localparam int RESET_DEPTH = 4;
  localparam int RESET_MIN = 6;

  // partition candidate word: {index, lr, drift, valid}
  localparam int CW = LW + 12;

  // scan chains, set from the first synthesis
  localparam int SCAN_TOP = 11;
  localparam int SCAN_LINKER = 7;
  localparam int NSCAN = SCAN_TOP + 4 * SCAN_LINKER;

  // configuration targets
  localparam logic [1:0] TARGET_WINDOW = 2'd0;
  localparam logic [1:0] TARGET_OFFSET = 2'd1;
  localparam logic [1:0] TARGET_PARAM = 2'd2;
  localparam logic [1:0] TARGET_ENABLE = 2'd3;

  // BIST command to a collar, one per cycle
  typedef struct packed {
    logic       p0_en;
    logic       p0_we;
    logic [8:0] p0_addr;
    logic [1:0] p0_pat;
    logic       p1_en;
    logic [8:0] p1_addr;
    logic [1:0] p1_pat;
  } bist_cmd_t;

  // BIST data backgrounds
  function automatic logic [31:0] bist_pattern(input logic [1:0] pat);
    case (pat)
      2'd0: bist_pattern = 32'h0000_0000;
      2'd1: bist_pattern = 32'hffff_ffff;
      2'd2: bist_pattern = 32'h5555_5555;
      default: bist_pattern = 32'haaaa_aaaa;
    endcase
  endfunction

endpackage
