package ibw_pkg;

  // each unit imports only part of the package
  /* verilator lint_off UNUSEDPARAM */

  // sizing
  localparam int CONTEXTS = 8;
  localparam int CHANNEL_BITS = $clog2(CONTEXTS);
  localparam int PORTS = 8;

  // segment and page store
  localparam int DATA_BITS = 256;
  localparam int BYTE_BITS = 6;
  localparam int PAGES = 128;
  localparam int PAGE_BITS = 7;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int PAGE_INDEX_BITS = 7;
  localparam int MAX_PACKET_BYTES = 9216;
  localparam int LENGTH_BITS = 14;

  // pending-commit log
  localparam int LOG_ENTRIES = 64;
  localparam int ENTRY_BITS = 6;
  localparam int TAG_BITS = 8;

  // verdict fields
  localparam int VERDICT_BITS = 48;
  localparam int PAYLOAD_BITS = 32;
  localparam int REASON_BITS = 4;

  // descriptor fields, port field added by the spine
  localparam int DESC_BITS = 64;
  localparam int PORT_DESC_BITS = 61;
  localparam int DESC_CHANNEL_BITS = 7;

  // quotas and credits
  localparam int QUOTA_BITS = 8;
  localparam int QUOTA_DEFAULT = 96;
  localparam int SPINE_QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = 8;
  localparam int CREDIT_DEFAULT = 16;

  // scan
  localparam int PORT_CHAINS = 4;
  localparam int SPINE_CHAINS = 4;
  localparam int TOP_CHAINS = PORTS * PORT_CHAINS + SPINE_CHAINS;

  // apb
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;

  /* verilator lint_on UNUSEDPARAM */

endpackage
