// Shared parameters of the Duckweed-DEMOD core
package duckweed_pkg;

  // path lanes; the first synthesis chose this count
  localparam int N_LANES = 1;

  // read latency from a requester's R0 to its X5 register
  localparam int BANK_LATENCY = 5;

  // requesters: input writer, search, lanes
  localparam int NUM_REQ = 2 + N_LANES;
  localparam int REQ_W = 0;
  localparam int REQ_S = 1;
  localparam int REQ_L0 = 2;

  // requesters 0 to NUM_WRITERS - 1 write, FIRST_READER to NUM_REQ - 1 read
  localparam int NUM_WRITERS = REQ_S + 1;
  localparam int FIRST_READER = REQ_S;

  localparam int NUM_BANKS = 8;
  localparam int BANK_WORDS = 512;
  localparam int SLOT_WORDS = 128;
  localparam int WORK_BASE = 384;

  // delay origin, the last bin held in tracking, the first bin of tracking
  // picks never held, and how far after dmin such a pick lies before the origin
  localparam int DELAY_ORIGIN = 16;
  localparam int LAST_TRACK_BIN = 241;
  localparam int FIRST_EARLY_BIN = 242;
  localparam int EARLY_DISTANCE = 225;

  // End of the supported spread of 224 samples. An arrival held from this bin
  // on may instead lie 31 or more samples before the one at the origin, and
  // only its decisions tell the two apart.
  localparam int SPREAD_LIMIT_BIN = DELAY_ORIGIN + 224;

endpackage
