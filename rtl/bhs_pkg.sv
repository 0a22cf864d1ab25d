// Gossau-BHS shared sizes and field positions
package bhs_pkg;

  // sizes
  parameter int HOPPERS = 8;
  parameter int FOOTPRINTS = 24;
  parameter int FOOTPRINT_W = 5;
  parameter int DESC_W = 64;
  parameter int HANDLE_W = 16;
  parameter int GROUP_W = 10;
  parameter int SLOT_W = 8;
  parameter int NODE_W = 9;
  parameter int PLAN_INDEX_W = 7;

  // descriptor fields
  parameter int HANDLE_LSB = 48;
  parameter int GROUP_LSB = 38;

  // latencies seen by the top
  parameter int MEMBER_LATENCY = 4;
  parameter int COUNT_LATENCY = 10;
  parameter int BROADCAST_RESERVE = 8;

  // register map, word offsets inside a hopper's space
  parameter logic [11:0] HOP_GROUP_BASE = 12'h000;
  parameter logic [11:0] HOP_PLAN0_BASE = 12'h400;
  parameter logic [11:0] HOP_PLAN1_BASE = 12'h500;
  parameter logic [11:0] HOP_PLAN_CTRL = 12'h600;
  parameter logic [11:0] HOP_DESC_FREE = 12'h601;
  parameter logic [11:0] HOP_NODE_FREE = 12'h602;
  parameter logic [11:0] HOP_CREDITS = 12'h603;
  parameter logic [11:0] HOP_COPY_COUNT = 12'h604;
  parameter logic [11:0] HOP_RELEASE_COUNT = 12'h605;
  parameter logic [11:0] HOP_AGE_THRESHOLD = 12'h606;
  parameter logic [11:0] HOP_AGE_BOOST = 12'h607;
  parameter logic [11:0] HOP_BOOSTED_PICKS = 12'h608;

  // register map, word offsets inside the top's space
  parameter logic [3:0] TOP_SPACE = 4'h8;
  parameter logic [11:0] TOP_ID = 12'h000;
  parameter logic [11:0] TOP_SLOT_CTRL = 12'h001;
  parameter logic [11:0] TOP_SLOT_CYCLES = 12'h002;
  parameter logic [11:0] TOP_SUPERFRAME_SLOTS = 12'h003;
  parameter logic [11:0] TOP_SLOT_STATUS = 12'h004;
  parameter logic [11:0] TOP_DESC_COUNT = 12'h005;
  parameter logic [11:0] TOP_TOKEN_COUNT = 12'h006;
  parameter logic [31:0] ID_VALUE = 32'h4248_5301;
  // revision byte of ID, held by tie cells that a metal-only change can swap
  parameter logic [7:0] REVISION = ID_VALUE[7:0];

endpackage
