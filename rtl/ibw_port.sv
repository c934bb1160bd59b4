module ibw_port
  import ibw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [PORT_CHAINS-1:0]       scan_in,
  output logic [PORT_CHAINS-1:0]       scan_out,

  // segments from the mac tile
  input  logic                         seg_valid,
  output logic                         seg_ready,
  input  logic                         seg_start,
  input  logic                         seg_end,
  input  logic [CHANNEL_BITS-1:0]      seg_channel,
  input  logic [BYTE_BITS-1:0]         seg_bytes,
  input  logic [DATA_BITS-1:0]         seg_data,

  // pages to the buffer transfer engine
  output logic                         drain_valid,
  input  logic                         drain_ready,
  output logic [DATA_BITS-1:0]         drain_data,
  output logic [TAG_BITS-1:0]          drain_tag,
  output logic [CHANNEL_BITS-1:0]      drain_channel,
  output logic [PAGE_INDEX_BITS-1:0]   drain_page,
  output logic [SLOT_BITS-1:0]         drain_beat,
  output logic                         drain_last,
  output logic [BYTE_BITS-1:0]         drain_bytes,
  output logic                         drain_abort,

  // verdicts from the spine
  input  logic                         verdict_valid,
  input  logic [TAG_BITS-1:0]          verdict_tag,
  input  logic                         verdict_drop,
  input  logic [PAYLOAD_BITS-1:0]      verdict_payload,

  // descriptors to the spine
  output logic                         desc_valid,
  output logic [PORT_DESC_BITS-1:0]    desc_data,
  input  logic                         desc_credit,

  // quota and drop events
  input  logic [QUOTA_BITS-1:0]        quota,
  output logic                         drop_quota,
  output logic                         drop_nobuf,
  output logic                         drop_stray,
  output logic [QUOTA_BITS-1:0]        pages
);

endmodule
