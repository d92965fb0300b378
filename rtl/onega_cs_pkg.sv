// Sizes, formats and register map shared by the Onega-CS units.
package onega_cs_pkg;

  // SIZING
  localparam int DIST_POSITIONS = 3;                         // window positions scored per strip per cycle, 3 to 9
  localparam int DIST_CYCLES = (9 + DIST_POSITIONS - 1) / DIST_POSITIONS;

  // EVENT GEOMETRY
  localparam int STRIPS = 4;
  localparam int STRIP_SLOTS = 32;                           // particles per strip
  localparam int EVENT_SLOTS = STRIPS * STRIP_SLOTS;         // 128
  localparam int WINDOW = 9;
  localparam int BINS = 16;
  localparam int BANDS = 8;
  localparam int UPDATE_BUDGET = 360;                        // issue cycles per event
  localparam int PAIRS_PER_WORD = 6;
  localparam int LIST_WORDS = 64;                            // pair memory words per event

  // BIN EDGES, squared distance in 1/1024 cell^2
  localparam int BIN_STEP = 288;

  // REGISTER MAP, word addresses
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h01;
  localparam logic [7:0] REG_GHOST_AREA      = 8'h02;
  localparam logic [7:0] REG_EVENTS_IN       = 8'h03;
  localparam logic [7:0] REG_EVENTS_OUT      = 8'h04;
  localparam logic [7:0] REG_CAND_DROPPED    = 8'h05;
  localparam logic [7:0] REG_RHO_DROPPED     = 8'h06;
  localparam logic [7:0] REG_RHO_DAMAGED     = 8'h07;
  localparam logic [7:0] REG_UNREACHED_LAST  = 8'h08;
  localparam logic [7:0] REG_UNREACHED_TOTAL = 8'h09;
  localparam logic [7:0] REG_COUNTER_CLEAR   = 8'h0F;

  localparam logic [31:0] ID_VALUE = 32'h4F43_5301;
  localparam logic [15:0] GHOST_AREA_RESET = 16'h4000;

endpackage
